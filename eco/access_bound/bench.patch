diff --git a/design.json b/design.json
index fd9a73d..6bfcff7 100644
--- a/design.json
+++ b/design.json
@@ -27,7 +27,8 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=edge0", "+test=lost", "+test=corereset", "+test=refstress",
-                 "+test=axi", "+test=timeout", "+test=w8", "+test=resetaccess"]
+                 "+test=axi", "+test=timeout", "+test=w8", "+test=resetaccess", "+test=stall", "+test=stalledge",
+                 "+test=stalltag"]
   },
   "spec": "doc/specification.rst",
   "model": "model/echo_model.py",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0556fb5..2487ee4 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -157,6 +157,7 @@ class Case:
         self.coefficients = np.zeros((N, 2), dtype=np.int64)
         self.coefficients_known = False
         self.amplitude = 14190
+        self.widths = (4, 8)
 
     # Reference samples
 
@@ -582,10 +583,14 @@ class Schedule:
                 raise Refused(f"access {index} waits across a control reset that it does not own")
             self.abandoned = index
             self.finish_op(index, low, OKAY, None)
+
+        # A register that already holds its reset value does not change, so no capture can race it
+        if self.control != CONTROL_RESET:
+            self.register_changes.append((low + 2, "control"))
+        if self.edge != EDGE_RESET:
+            self.register_changes.append((low + 2, "edge"))
         self.control = CONTROL_RESET
         self.edge = EDGE_RESET
-        self.register_changes.append((low + 2, "control"))
-        self.register_changes.append((low + 2, "edge"))
 
     def on_descriptor(self, descriptor):
         time = self.now
@@ -1012,6 +1017,8 @@ def run_schedules(case):
     prepare(case)
     schedules = []
     for variant in VARIANTS:
+        if variant.width not in case.widths:
+            continue
         schedule = Schedule(case, variant).run()
         problems = margins(schedule)
         if problems:
@@ -1795,6 +1802,144 @@ def build_resetaccess():
     return case
 
 
+def stall_windows(case, count, first_tag, start=200):
+    # Windows at the cadence of the workload, the last one left waiting
+    s = [start + 2145 * w for w in range(count + 1)]
+    tags = [first_tag + w for w in range(count + 1)]
+    case.stream(20, s[count] + N - 1 - 300)
+    d = [cadence_window(case, 0, s[w], tags[w], label=f"window {w}") for w in range(count)]
+    d.append(d[-1] + period(97))
+    case.descriptor(d[count], tags[count], s[count], "last window waits")
+    return s, tags, d
+
+
+def build_stall():
+    case = Case("stall", 1111)
+    case.write(CONTROL, control_word(3, False))
+    case.preload(echo_coefficients(case.rng))
+    s, tags, d = stall_windows(case, 8, 150)
+
+    def value():
+        return int(case.rng.integers(0, 1 << 32))
+
+    # Bursts that stop without a tag change, each with an access that waits for the limit
+    stalls = [(1, True, 1), (1, False, 0), (1000, True, 1000), (1000, False, 999), (2047, True, 2047),
+              (2047, False, 2046)]
+    last = 0
+    for w in range(8):
+        start = d[w + 1] + 500
+        if w >= len(stalls):
+            last = case.burst(tags[w], start, source=(0, s[w]))
+            continue
+        count, write, k = stalls[w]
+        case.burst(tags[w], start, count=count, source=(0, s[w]))
+        limit = start + model.BURST_LIMIT
+        kind = "write" if write else "read"
+        case.access(write, COEFFICIENT + 4 * k, value(), at=start + count + 300, done_window=(limit, limit + 100),
+                    label=f"C[{k}] {kind} waits for burst {w}, stopped after {count} subcarriers")
+        case.read(0x002C, at=limit + 1000, label=f"BURST_LENGTH_ERRORS after burst {w}")
+        case.read(0x0014, at=limit + 1100, label=f"BURSTS_PASSED after burst {w}")
+    case.final_reads(last + 3000, sample_indices([1, 999, 1000, 2046, 2047]))
+    return case
+
+
+def build_stalledge():
+    # Burst 2 passes because its window is not yet ready, which holds at one engine width only
+    case = Case("stalledge", 1212)
+    case.widths = (4,)
+    case.write(CONTROL, control_word(3, False))
+    case.preload(echo_coefficients(case.rng))
+    s, tags, d = stall_windows(case, 4, 170)
+    data = [case.received((0, s[w])) for w in range(4)]
+
+    def value():
+        return int(case.rng.integers(0, 1 << 32))
+
+    # Burst 0 takes a subcarrier 4,096 cycles after its first, and a late one in the cycle of the limit
+    start = d[1] + 500
+    limit = start + model.BURST_LIMIT
+    case.burst(tags[0], start, count=1000, data=data[0])
+    case.burst(tags[0], start + model.BURST_SPAN, count=1, data=data[0], first=1000)
+    case.burst(tags[0], limit, count=41, data=data[0], first=1001)
+    case.read(COEFFICIENT + 4 * 1000, at=start + 2000, done_window=(limit, limit + 100),
+              label="C[1000] waits for the subcarrier at 4,096 cycles")
+    case.read(0x002C, at=limit + model.BURST_LIMIT + 300, label="BURST_LENGTH_ERRORS after the late burst")
+    case.read(0x0014, at=limit + model.BURST_LIMIT + 400, label="BURSTS_PASSED after the late burst")
+
+    # A run of one tag that begins inside a late burst is judged on its own, and counted once
+    first = limit + model.BURST_LIMIT + 700
+    case.burst(101, first, count=1)
+    case.burst(101, first + model.BURST_LIMIT, count=N)
+    case.burst(101, first + model.BURST_LIMIT + N + 55, count=1)
+    case.burst(101, first + 2 * model.BURST_LIMIT + N - 1, count=1)
+    case.burst(101, first + 2 * model.BURST_LIMIT + N + 8, count=1)
+    case.read(0x002C, at=first + 3 * model.BURST_LIMIT + 500, label="BURST_LENGTH_ERRORS after the runs of tag 101")
+
+    # Burst 1 stops after 2,047 and a control reset falls in the cycle of the limit on a waiting write
+    start = d[2] + 501 + (d[2] % 2)
+    limit = start + model.BURST_LIMIT
+    case.burst(tags[1], start, count=N - 1, data=data[1])
+    at = start + N + 300
+    at += at % 2
+    write = case.write(COEFFICIENT + 4 * 2047, value(), at=at, exact=True,
+                       label="C[2047] write abandoned by a control reset at the limit")
+    reset_end = case.reset_after(write, "control", limit - at, 60)
+    case.read(COEFFICIENT + 4 * 2047, at=reset_end, exact=True,
+              label="C[2047] in the first cycle after the control reset")
+    case.read(CONTROL, at=reset_end + 100, label="CONTROL after the control reset")
+    case.write(CONTROL, control_word(3, False), at=reset_end + 200, label="updates again")
+
+    # Burst 2 starts before its window is ready and passes, and its window is ready when the burst stops and a
+    # late subcarrier falls in the cycle of the limit, which releases the window
+    start = limit + 9000
+    case.burst(tags[2], start, count=500, data=data[2])
+    case.burst(tags[2], start + model.BURST_LIMIT, count=20, data=data[2], first=500)
+    case.read(0x0018, at=start + model.BURST_LIMIT + 1000, label="WINDOWS_DROPPED after burst 2")
+    case.write(CONTROL, control_word(3, True), at=start + model.BURST_LIMIT + 1100, label="freeze for burst 3")
+
+    # Burst 3 is frozen and stops after one subcarrier, then a core reset and a late subcarrier fall in the
+    # cycle of the limit
+    start = d[4] + 500
+    limit = start + model.BURST_LIMIT
+    case.burst(tags[3], start, count=1, data=data[3])
+    at = start + 400
+    at += at % 2
+    write = case.write(COEFFICIENT + 4 * 3, value(), at=at, exact=True,
+                       label="C[3] write waits, then the core reset at the limit")
+    reset_end = case.reset_after(write, "core", limit - at, 100 + limit % 2)
+    case.burst(tags[3], limit, count=1, data=data[3], first=1)
+    case.read(COEFFICIENT + 4 * 3, at=reset_end, exact=True, label="C[3] in the first cycle after the core reset")
+    case.write(CONTROL, control_word(3, False), at=reset_end + 300, label="updates again")
+
+    # Windows of the new reference count, burst 4 resumes
+    segment = case.new_segment()
+    s4 = 100
+    case.stream(reset_end - 40, s4 + 2144 + N - 1 - 300)
+    t4 = cadence_window(case, segment, s4, 174, label="window 4 after the core reset")
+    t5 = case.descriptor(t4 + 21440, 175, s4 + 2144, "last window waits")
+    case.descriptors[-1].update(segment=segment, s=s4 + 2144)
+    last = case.burst(174, t5 + 500, source=(segment, s4))
+    case.final_reads(last + 3000, sample_indices([3, 1000, 2046, 2047]))
+    return case
+
+
+def build_stalltag():
+    case = Case("stalltag", 1313)
+    case.write(CONTROL, control_word(3, False))
+    case.preload(echo_coefficients(case.rng))
+    s, tags, d = stall_windows(case, 2, 190)
+
+    # A passing burst of an older tag stops, and burst 0 starts in the cycle of its limit
+    start = d[1] + 500
+    case.burst(100, start - model.BURST_LIMIT, count=1000)
+    case.burst(tags[0], start, source=(0, s[0]))
+    case.read(0x002C, at=start + 3000, label="BURST_LENGTH_ERRORS after a tag change at the limit")
+    case.read(0x0010, at=start + 3100, label="BURSTS_CANCELLED after a tag change at the limit")
+    last = case.burst(tags[1], d[2] + 500, source=(0, s[1]))
+    case.final_reads(last + 3000, sample_indices())
+    return case
+
+
 BUILDERS = {
     "workload": build_workload,
     "edge0": build_edge0,
@@ -1805,6 +1950,9 @@ BUILDERS = {
     "refstress": build_refstress,
     "axi": build_axi,
     "resetaccess": build_resetaccess,
+    "stall": build_stall,
+    "stalledge": build_stalledge,
+    "stalltag": build_stalltag,
 }
 
 
diff --git a/tb/echo_canceller_tb.sv b/tb/echo_canceller_tb.sv
index c9fb2a1..8f379b4 100644
--- a/tb/echo_canceller_tb.sv
+++ b/tb/echo_canceller_tb.sv
@@ -2,6 +2,10 @@
 
 `include "activity_checks.sv"
 
+`ifndef ECHO_CASE_DIR
+`define ECHO_CASE_DIR "tests/cases/"
+`endif
+
 module echo_canceller_tb;
 
   localparam int MAX_REFERENCE = 131072;
@@ -14,6 +18,23 @@ module echo_canceller_tb;
   localparam int RESET_EDGES = 16;
   localparam int CHECK_FROM = 8;
   localparam int ACCESS_LIMIT = 40000;
+
+  // Bound on the wait of a coefficient access
+  // Coefficients are held from the first prefetch of a window, at least one
+  // set of 18 passes after its descriptor, to the last write-back of its
+  // burst, which starts by the time-out and ends by the limit. The 40 cycles
+  // cover the request's way to the core, the write-back drain, the access
+  // itself, its answer on ctl_clk, and an access abandoned by a control reset
+  // that goes ahead of it.
+`ifdef ECHO_ENGINE_WIDTH
+  localparam int ENGINE_WIDTH = `ECHO_ENGINE_WIDTH;
+`else
+  localparam int ENGINE_WIDTH = 4;
+`endif
+  localparam int PREPARED_CYCLES = ENGINE_WIDTH == 8 ? 5224 : 9576;
+  localparam int TIMEOUT_CYCLES = 24640;
+  localparam int LIMIT_CYCLES = 4097;
+  localparam int ACCESS_BOUND = TIMEOUT_CYCLES + LIMIT_CYCLES - PREPARED_CYCLES + 40;
   localparam int ERROR_LIMIT = 30;
 
   localparam int FLAG_WRITE = 32'h001;
@@ -194,6 +215,8 @@ module echo_canceller_tb;
   int read_hold = 0;
   logic [1:0] held_response = '0;
   logic [31:0] held_data = '0;
+  int longest_wait = -1;
+  int longest_access = -1;
 
   function automatic string hex_name(string name);
     return {directory, "/", name};
@@ -233,7 +256,7 @@ module echo_canceller_tb;
       $display("BENCH FAIL: no +test=NAME given");
       $finish;
     end
-    directory = {"tests/cases/", test_name};
+    directory = {`ECHO_CASE_DIR, test_name};
     foreach (names[i]) begin
       if (!file_present(hex_name(names[i]))) begin
         $display("BENCH FAIL: %s is missing", hex_name(names[i]));
@@ -353,6 +376,25 @@ module echo_canceller_tb;
     accesses_done++;
   endfunction
 
+  // Hold every coefficient access to the bound on its wait
+  // The wait counts core cycles from the edge at which the access is first
+  // presented to an idle port to the edge at which its response is first seen.
+  function automatic void record_wait(int index, int started);
+    int wait_cycles;
+    if (!access_address(index)[15]) begin
+      return;
+    end
+    wait_cycles = edge_index - started;
+    if (wait_cycles > longest_wait) begin
+      longest_wait = wait_cycles;
+      longest_access = index;
+    end
+    if (wait_cycles > ACCESS_BOUND) begin
+      fail($sformatf("%s waited %0d cycles for its response, over the bound of %0d", access_text(index),
+                     wait_cycles, ACCESS_BOUND));
+    end
+  endfunction
+
   // Start the next access, or a write and read pair
   function automatic void start_access(int index);
     int flags;
@@ -424,6 +466,9 @@ module echo_canceller_tb;
     axi_rready = 1'b1;
     if (ctl_rst_n && edge_index >= RESET_EDGES + 2) begin
       if (axi_bvalid === 1'b1) begin
+        if (write_access >= 0 && write_hold == 0) begin
+          record_wait(write_access, write_started);
+        end
         if (write_access < 0 || !aw_done || !w_done) begin
           fail("write response without a write");
         end else if ((access_flags(write_access) & FLAG_HOLD) != 0 && write_hold < HOLD_CYCLES) begin
@@ -436,12 +481,20 @@ module echo_canceller_tb;
         end else begin
           finish_access(write_access, axi_bresp, '0);
           write_access = -1;
+
+          // The read of a pair is presented to an idle port only now
+          if (read_access >= 0 && !ar_done) begin
+            read_started = edge_index;
+          end
         end
       end else if (write_access >= 0 && write_hold > 0) begin
         fail($sformatf("%s dropped axi_bvalid before axi_bready", access_text(write_access)));
         write_access = -1;
       end
       if (axi_rvalid === 1'b1) begin
+        if (read_access >= 0 && read_hold == 0) begin
+          record_wait(read_access, read_started);
+        end
         if (read_access < 0 || !ar_done) begin
           fail("read response without a read");
         end else if ((access_flags(read_access) & FLAG_HOLD) != 0 && read_hold < HOLD_CYCLES) begin
@@ -678,6 +731,12 @@ module echo_canceller_tb;
         $display("FIGURE transform_cycles %0d", transform_figure);
       end
     end
+    if (longest_access < 0) begin
+      fail("no coefficient access was answered");
+    end else begin
+      $display("coefficient access: longest wait %0d cycles, %s, bound %0d", longest_wait,
+               access_text(longest_access), ACCESS_BOUND);
+    end
     errors += activity_result::report();
     if (errors != 0) begin
       $display("%0d errors", errors);
diff --git a/tests/unit/canceller_tb.sv b/tests/unit/canceller_tb.sv
index 530973e..f1f5ad4 100644
--- a/tests/unit/canceller_tb.sv
+++ b/tests/unit/canceller_tb.sv
@@ -25,7 +25,7 @@ module canceller_tb;
   logic [79:0]  commands [0:COMMAND_LIMIT-1];
   logic [127:0] operations [0:OPERATION_LIMIT-1];
   logic [39:0]  expected [0:EXPECTED_LIMIT-1];
-  logic [33:0]  events [0:EVENT_LIMIT-1];
+  logic [35:0]  events [0:EVENT_LIMIT-1];
   logic [63:0]  spectra [0:WINDOW_LIMIT*2048-1];
 
   int command_total;
@@ -59,6 +59,7 @@ module canceller_tb;
   logic              burst_end;
   logic [7:0]        burst_end_tag;
   logic              burst_end_cancelled;
+  logic              burst_expires;
   logic              spec_rd_valid;
   logic [10:0]       spec_rd_index;
   logic [31:0]       spec_rd_s;
@@ -98,6 +99,7 @@ module canceller_tb;
     .burst_end(burst_end),
     .burst_end_tag(burst_end_tag),
     .burst_end_cancelled(burst_end_cancelled),
+    .burst_expires(burst_expires),
     .spec_rd_valid(spec_rd_valid),
     .spec_rd_index(spec_rd_index),
     .spec_rd_s(spec_rd_s),
@@ -224,6 +226,8 @@ module canceller_tb;
   logic        release_now;
   logic [4:0]  release_history;
   logic        cancelled_active;
+  logic        expires_before;
+  int          limit_ends;
   logic        timeout_line;
   logic        timeout_now;
   op_state_t   op_state;
@@ -272,6 +276,8 @@ module canceller_tb;
     owner_live = 1'b0;
     release_history = 5'd0;
     cancelled_active = 1'b0;
+    expires_before = 1'b0;
+    limit_ends = 0;
     timeout_line = 1'b0;
     timeout_now = 1'b0;
     op_state = OP_IDLE;
@@ -332,14 +338,28 @@ module canceller_tb;
     end
 
     // Check the burst events, an end before a start
+    // burst_expires comes one cycle ahead of the end that it causes. An end
+    // marked 3 may be missing, because a core reset can cut its burst first.
+    expires_before <= burst_expires === 1'b1;
     begin
       int pointer;
       pointer = event_pointer;
       if (reset_cycles >= 4 && burst_end === 1'b1) begin
         if (pointer >= event_total || events[pointer][9:0] !== {2'b00, burst_end_cancelled, burst_end_tag})
           fail($sformatf("burst end tag %02x cancelled %b, expected event %03x", burst_end_tag, burst_end_cancelled, events[pointer]));
+        else if (events[pointer][35:34] == 2'd0 && expires_before)
+          fail($sformatf("burst end tag %02x follows burst_expires, expected an end without the limit", burst_end_tag));
+        else if (events[pointer][35:34] != 2'd0 && events[pointer][35:34] != 2'd2 && !expires_before)
+          fail($sformatf("burst end tag %02x without burst_expires, expected an end by the limit", burst_end_tag));
+        if (expires_before)
+          limit_ends <= limit_ends + 1;
         pointer = pointer + 1;
+      end else if (reset_cycles >= 4 && expires_before && rst_n_q) begin
+        fail("burst_expires without a burst end");
       end
+      if (reset_cycles >= 4 && burst_start === 1'b1 && pointer < event_total && events[pointer][35:34] == 2'd3
+          && events[pointer][9] == 1'b0)
+        pointer = pointer + 1;
       if (reset_cycles >= 4 && burst_start === 1'b1) begin
         if (pointer >= event_total || events[pointer][9:0] !== {2'b01, burst_cancelled, burst_tag})
           fail($sformatf("burst start tag %02x cancelled %b, expected event %03x", burst_tag, burst_cancelled, events[pointer]));
@@ -514,6 +534,8 @@ module canceller_tb;
           fail($sformatf("%0d cleaned subcarriers, expected %0d", expected_pointer, expected_total));
         if (event_pointer != event_total)
           fail($sformatf("%0d burst events, expected %0d", event_pointer, event_total));
+        if (limit_ends == 0)
+          fail("no burst ended by the limit");
         if (burst_writes < writes_minimum || burst_writes > writes_maximum)
           fail($sformatf("%0d row write-backs in the last cancelled burst, expected %0d to %0d",
                          burst_writes, writes_minimum, writes_maximum));
@@ -521,6 +543,7 @@ module canceller_tb;
                  expected_pointer, event_pointer, cancelled_bursts, partial_bursts, next_op);
         $display("queue ready at most %0d cycles after its window was prepared, %0d row write-backs, %0d slipped row reads",
                  ready_cycles, updater_writes, slipped_reads);
+        $display("%0d bursts ended by the limit", limit_ends);
         if (errors == 0) begin
           $display("BENCH PASS");
         end else begin
diff --git a/tests/unit/gen_canceller_vectors.py b/tests/unit/gen_canceller_vectors.py
index afb1c0d..151307d 100644
--- a/tests/unit/gen_canceller_vectors.py
+++ b/tests/unit/gen_canceller_vectors.py
@@ -12,6 +12,13 @@ import echo_model as model  # noqa: E402
 
 N = 2048
 READY_CYCLES = 64
+LIMIT = model.BURST_LIMIT
+
+# How a burst end shows on burst_expires
+BY_TAG = 0
+BY_LIMIT = 1
+EITHER = 2
+UNSEEN_OR_LIMIT = 3
 
 
 def at_or_before(a, b):
@@ -54,6 +61,8 @@ class Scenario:
                        step=self.step, freeze=self.freeze, op=0, op_index=0, sync=int(sync), timeout=int(timeout))
         if timeout:
             self.time_out()
+        if rst_n:
+            self.expire(rx)
         if self.op_flag is not None:
             command["op"] = 1
             command["op_index"] = self.op_flag
@@ -78,9 +87,20 @@ class Scenario:
             self.cycle()
 
     def sync(self):
+        # A sync waits for the accesses, so the age of a burst across it is unknown
+        if self.burst is not None:
+            self.burst["synced"] = True
         self.cycle(sync=True)
         self.idle(4)
 
+    def expire(self, rx):
+        burst = self.burst
+        if burst is None or burst["synced"]:
+            return
+        age = len(self.commands) - burst["line"]
+        if age >= LIMIT and (rx is None or rx[0] == burst["tag"]):
+            self.end_burst(BY_LIMIT)
+
     # Window owner
     def prepare(self, window, tag):
         self.owner = dict(window=window, tag=tag, line=len(self.commands), used=False)
@@ -132,10 +152,12 @@ class Scenario:
     # Received subcarriers
     def receive(self, tag, data):
         burst = self.burst
+        if burst is not None and burst["synced"] and tag == burst["tag"]:
+            raise ValueError(f"subcarrier of tag {tag:02x} after a sync may or may not start a burst")
         starts = burst is None or tag != burst["tag"]
         if starts:
             if burst is not None:
-                self.end_burst()
+                self.end_burst(EITHER if burst["synced"] else BY_TAG)
             owner = self.owner
             cancelled = (owner is not None and not owner["used"] and owner["tag"] == tag
                          and len(self.commands) - owner["line"] >= READY_CYCLES)
@@ -144,8 +166,8 @@ class Scenario:
             self.burst = burst = dict(tag=tag, count=0, cancelled=cancelled,
                                       updating=cancelled and not self.freeze, step=self.step,
                                       window=owner["window"] if cancelled else None, received=[],
-                                      event=len(self.events))
-            self.events.append([1, int(cancelled), tag, 0, 0])
+                                      event=len(self.events), line=len(self.commands), synced=False)
+            self.events.append([1, int(cancelled), tag, 0, 0, BY_TAG])
         k = burst["count"]
         y = np.array([model.unpack_word(data)], dtype=np.int64)
         if burst["cancelled"]:
@@ -158,7 +180,7 @@ class Scenario:
             self.expected.append((tag, data))
         burst["count"] = k + 1
         if burst["count"] == N:
-            self.end_burst()
+            self.end_burst(BY_TAG)
 
     def count_cases(self, coefficient, spectrum, received):
         c_i, c_q = (int(v) for v in coefficient)
@@ -185,9 +207,11 @@ class Scenario:
         self.cases["saturated coefficients"] += int(np.sum((unsaturated < -32768) | (unsaturated > 32767)))
         return indices, updated
 
-    def end_burst(self):
+    def end_burst(self, how):
         burst = self.burst
-        self.events.append([0, int(burst["cancelled"]), burst["tag"], 0, 0])
+        if burst["synced"] and burst["updating"]:
+            raise ValueError(f"updating burst of tag {burst['tag']:02x} is open across a sync")
+        self.events.append([0, int(burst["cancelled"]), burst["tag"], 0, 0, how])
         if burst["updating"] and burst["received"]:
             indices, updated = self.burst_updates(burst)
             self.coefficients[indices] = updated
@@ -198,6 +222,12 @@ class Scenario:
 
     def reset(self):
         burst = self.burst
+
+        # A burst left open across a sync may have reached its limit before the reset
+        if burst is not None and burst["synced"]:
+            if burst["cancelled"]:
+                raise ValueError(f"cancelled burst of tag {burst['tag']:02x} is open across a sync")
+            self.events.append([0, 0, burst["tag"], 0, 0, UNSEEN_OR_LIMIT])
         if burst is not None and burst["updating"] and burst["received"]:
             indices, updated = self.burst_updates(burst)
             for index, value in zip(indices, updated):
@@ -256,8 +286,8 @@ class Scenario:
                 stream.write(f"{tag << 32 | int(data):010x}\n")
         with open(os.path.join(folder, "events.hex"), "w") as stream:
             stream.write(header)
-            for kind, cancelled, tag, least, most in self.events:
-                stream.write(f"{most << 22 | least << 10 | kind << 9 | cancelled << 8 | tag:09x}\n")
+            for kind, cancelled, tag, least, most, how in self.events:
+                stream.write(f"{how << 34 | most << 22 | least << 10 | kind << 9 | cancelled << 8 | tag:09x}\n")
         with open(os.path.join(folder, "spectra.hex"), "w") as stream:
             stream.write(header)
             for spectrum, residual in self.windows:
@@ -476,6 +506,56 @@ def build(scenario):
     s.idle(30)
     s.sync()
 
+    # Stalled burst ended by the limit, with a subcarrier at 4,096 cycles and a late one at 4,097
+    print("bursts ended by the limit")
+    window = s.add_window(limit=2048)
+    s.step = 4
+    s.prepare(window, 0xC0)
+    s.idle(70)
+    s.send_burst(0xC0, 999, gap_probability=0.05)
+    start = s.burst["line"]
+    s.add_op(True, 999, 0x01230456)
+    s.cycle()
+    s.add_op(False, 998)
+    s.cycle()
+    s.idle(start + model.BURST_SPAN - len(s.commands))
+    s.cycle(rx=(0xC0, 0x00450067))
+    s.cycle(rx=(0xC0, 0x00890012))
+    s.send_burst(0xC0, 20)
+    s.idle(LIMIT)
+    s.read_back([996, 997, 998, 999, 1000])
+    s.sync()
+
+    # Stalled burst of one subcarrier, then a core reset in the cycle of its limit
+    window = s.add_window()
+    s.freeze = 1
+    s.prepare(window, 0xD0)
+    s.idle(70)
+    s.send_burst(0xD0, 1)
+    s.add_op(False, 0, abandon=True)
+    s.cycle()
+    s.idle(s.burst["line"] + LIMIT - len(s.commands))
+    s.cycle(rx=(0xD0, 0x00000001), rst_n=0)
+    s.cycle(rst_n=0)
+    s.freeze = 0
+    s.idle(10)
+    s.sync()
+
+    # Stalled cancelled burst, then another tag in the cycle of its limit, which ends it by the tag
+    print("tag change in the cycle of the limit")
+    window = s.add_window()
+    s.step = 5
+    s.prepare(window, 0xD8)
+    s.idle(70)
+    s.send_burst(0xD8, 300, gap_probability=0.05)
+    s.add_op(True, 299, 0x00560078)
+    s.cycle()
+    s.idle(s.burst["line"] + LIMIT - len(s.commands))
+    s.send_burst(0xD9, 8)
+    s.read_back([296, 297, 298, 299, 300])
+    s.idle(20)
+    s.sync()
+
     # Tag wrap and a full matched burst with gaps
     print("matched burst across the tag wrap")
     window = s.add_window(limit=1024)
diff --git a/tests/unit/tracker_tb.sv b/tests/unit/tracker_tb.sv
index fa13b74..8fa67c0 100644
--- a/tests/unit/tracker_tb.sv
+++ b/tests/unit/tracker_tb.sv
@@ -39,6 +39,7 @@ module tracker_tb;
   logic             burst_end = 1'b0;
   logic [7:0]       burst_end_tag = '0;
   logic             burst_end_cancelled = 1'b0;
+  logic             burst_expires = 1'b0;
   logic [7:0]       edge_length = 8'd64;
   logic [9:0][15:0] counter_values;
 
@@ -694,6 +695,61 @@ module tracker_tb;
     wait_cycles(10);
     check_counter(8, 8, "BURST_TIMING_ERRORS");
 
+    // The canceller raises burst_expires in the cycle that classifies a
+    // subcarrier taken 4,097 edges after the first of its burst
+    $display("tracker_tb: bursts ended by the limit");
+    reset_core(2);
+    send_subcarriers(8'd90, 1, 1);
+    wait_cycles(4097);
+    burst_expires <= 1'b1;
+    step();
+    burst_expires <= 1'b0;
+    wait_cycles(3);
+    check_counter(7, 1, "BURST_LENGTH_ERRORS");
+    send_subcarriers(8'd90, 10, 100);
+    wait_cycles(3);
+    check_counter(7, 1, "BURST_LENGTH_ERRORS after late subcarriers of the run");
+    send_subcarriers(8'd91, 2048, 1);
+    wait_cycles(3);
+    check_counter(7, 1, "BURST_LENGTH_ERRORS after a run of 2,048");
+
+    // A run that begins in the cycle of a limit starts marked long, so only
+    // its own limit counts it again
+    rx_valid <= 1'b1;
+    rx_tag <= 8'd91;
+    step();
+    rx_valid <= 1'b0;
+    burst_expires <= 1'b1;
+    step();
+    burst_expires <= 1'b0;
+    wait_cycles(3);
+    check_counter(7, 2, "BURST_LENGTH_ERRORS with a run that begins at the limit");
+    wait_cycles(4200);
+    send_subcarriers(8'd91, 1, 1);
+    wait_cycles(3);
+    check_counter(7, 2, "BURST_LENGTH_ERRORS after a late subcarrier of the run that began at the limit");
+    burst_expires <= 1'b1;
+    step();
+    burst_expires <= 1'b0;
+    wait_cycles(3);
+    check_counter(7, 3, "BURST_LENGTH_ERRORS at the limit of the run that began at the limit");
+    reset_core(2);
+
+    // Begin a run one cycle after a limit, which leaves it unmarked
+    burst_expires <= 1'b1;
+    rx_valid <= 1'b1;
+    rx_tag <= 8'd92;
+    step();
+    burst_expires <= 1'b0;
+    rx_valid <= 1'b0;
+    wait_cycles(3);
+    check_counter(7, 1, "BURST_LENGTH_ERRORS with a run that begins after the limit");
+    wait_cycles(4200);
+    send_subcarriers(8'd92, 1, 1);
+    wait_cycles(3);
+    check_counter(7, 2, "BURST_LENGTH_ERRORS of the run that began after the limit");
+    reset_core(2);
+
     $display("tracker_tb: burst cut by a core reset");
     send_subcarriers(8'd80, 100, 1);
     reset_core(2);
