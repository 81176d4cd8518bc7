diff --git a/rtl/boundary_tracker.sv b/rtl/boundary_tracker.sv
index 8ede6f1..20260cd 100644
--- a/rtl/boundary_tracker.sv
+++ b/rtl/boundary_tracker.sv
@@ -40,6 +40,7 @@ module boundary_tracker (
   input  logic             burst_end,
   input  logic [7:0]       burst_end_tag,
   input  logic             burst_end_cancelled,
+  input  logic             burst_expires,
 
   input  logic [7:0]       edge_length,
   output logic [9:0][15:0] counter_values
@@ -453,6 +454,9 @@ module boundary_tracker (
   end
 
   // Follow the received bursts for the length condition
+  // A burst that the canceller ends at the limit is counted there, and its
+  // run of one tag is marked long so that a late subcarrier is not counted
+  // again. The mark is kept also when a run begins in that cycle.
   always_ff @(posedge clk) begin
     tap_valid <= rx_valid & port_rst_n;
     if (rx_valid) begin
@@ -469,10 +473,12 @@ module boundary_tracker (
       stream_long <= 1'b0;
     end else if (stream_begins) begin
       stream_active <= 1'b1;
-      stream_long <= 1'b0;
-    end else if (tap_valid) begin
-      stream_active <= stream_index != LAST_INDEX;
-      stream_long <= stream_long | stream_too_long;
+      stream_long <= burst_expires;
+    end else begin
+      if (tap_valid) begin
+        stream_active <= stream_index != LAST_INDEX;
+      end
+      stream_long <= stream_long | stream_too_long | burst_expires;
     end
   end
 
@@ -558,7 +564,7 @@ module boundary_tracker (
       counter_values[WINDOWS_TIMED_OUT] <= saturating_add(counter_values[WINDOWS_TIMED_OUT], 2'(timed_out_event));
       counter_values[DESCRIPTORS_DROPPED] <= saturating_add(counter_values[DESCRIPTORS_DROPPED], 2'(descriptor_lost));
       counter_values[LEAD_ERRORS] <= saturating_add(counter_values[LEAD_ERRORS], 2'(lead_event));
-      counter_values[BURST_LENGTH_ERRORS] <= saturating_add(counter_values[BURST_LENGTH_ERRORS], 2'(stream_too_long));
+      counter_values[BURST_LENGTH_ERRORS] <= saturating_add(counter_values[BURST_LENGTH_ERRORS], 2'(stream_too_long | burst_expires));
       counter_values[BURST_TIMING_ERRORS] <= saturating_add(counter_values[BURST_TIMING_ERRORS], 2'(watch_expired));
       if (owner_done & (transform_cycles > counter_values[TRANSFORM_CYCLES])) begin
         counter_values[TRANSFORM_CYCLES] <= transform_cycles;
diff --git a/rtl/canceller.sv b/rtl/canceller.sv
index 9bc6c0e..119a945 100644
--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -24,6 +24,7 @@ module canceller (
   output logic              burst_end,
   output logic [7:0]        burst_end_tag,
   output logic              burst_end_cancelled,
+  output logic              burst_expires,
 
   output logic              spec_rd_valid,
   output logic [10:0]       spec_rd_index,
@@ -84,11 +85,13 @@ module canceller (
   logic        current_cancelled;
   logic        current_updating;
   logic [3:0]  burst_step;
+  logic [12:0] burst_age;
 
   logic        tag_changed;
   logic        starts;
   logic        ends_by_tag;
   logic        ends_by_count;
+  logic        ends_by_age;
   logic [10:0] index;
   logic        releases;
   logic        owner_matches;
@@ -233,13 +236,16 @@ module canceller (
   // Classify the burst
   // An end that releases the owner window closes it at once, because the
   // tracker's flush comes later than a burst that starts in the same cycle.
+  // A burst that has not ended 4,096 cycles after its first subcarrier ends
+  // in the next cycle, so that a stalled burst cannot hold the coefficients.
   always_comb begin
     tag_changed = receive_tag != current_tag;
-    starts = receive_valid & (~in_burst | tag_changed);
+    ends_by_age = in_burst & burst_age[12];
+    starts = receive_valid & (~in_burst | tag_changed | ends_by_age);
     ends_by_tag = receive_valid & in_burst & tag_changed;
     index = starts ? 11'd0 : burst_count;
     ends_by_count = receive_valid & (index == 11'd2047);
-    releases = (ends_by_tag | ends_by_count) & (8'(current_tag - owner_tag) < 8'd128);
+    releases = (ends_by_tag | ends_by_count | ends_by_age) & (8'(current_tag - owner_tag) < 8'd128);
     owner_matches = owner_prepared & queue_ready & ~flush & ~releases & (owner_tag == receive_tag);
     cancels = starts ? owner_matches : current_cancelled;
     updates = starts ? (owner_matches & ~freeze) : current_updating;
@@ -255,15 +261,30 @@ module canceller (
       burst_end <= 1'b0;
     end else begin
       burst_start <= starts;
-      burst_end <= ends_by_tag | ends_by_count;
+      burst_end <= ends_by_tag | ends_by_count | ends_by_age;
       if (receive_valid) begin
         in_burst <= ~ends_by_count;
         current_cancelled <= cancels;
         current_updating <= updates;
+      end else if (ends_by_age) begin
+        in_burst <= 1'b0;
       end
     end
   end
 
+  // Count the age of the burst
+  // The count is 0 in the cycle after the first subcarrier is classified, so
+  // bit 12 is set where a subcarrier taken 4,097 edges after it is classified.
+  always_ff @(posedge clk) begin
+    if (starts)
+      burst_age <= 13'd0;
+    else
+      burst_age <= burst_age + 13'd1;
+  end
+
+  // Report an end by the limit, unless another tag ends the burst in that cycle
+  assign burst_expires = ends_by_age & ~ends_by_tag;
+
   // Report burst events
   // An end caused by a tag change comes in the same cycle as the next start.
   // burst_tag and burst_cancelled describe the starting burst and the
@@ -304,7 +325,7 @@ module canceller (
       classify_end <= 1'b0;
     end else begin
       classify_update <= receive_valid & updates;
-      classify_end <= ends_by_tag & current_updating;
+      classify_end <= (ends_by_tag | ends_by_age) & current_updating;
     end
   end
 
diff --git a/rtl/echo_canceller.sv b/rtl/echo_canceller.sv
index d2172e8..62ae5fb 100644
--- a/rtl/echo_canceller.sv
+++ b/rtl/echo_canceller.sv
@@ -77,6 +77,7 @@ module echo_canceller #(
   logic              burst_end;
   logic [7:0]        burst_end_tag;
   logic              burst_end_cancelled;
+  logic              burst_expires;
 
   logic              spec_rd_valid;
   logic [10:0]       spec_rd_index;
@@ -176,6 +177,7 @@ module echo_canceller #(
     .burst_end(burst_end),
     .burst_end_tag(burst_end_tag),
     .burst_end_cancelled(burst_end_cancelled),
+    .burst_expires(burst_expires),
     .spec_rd_valid(spec_rd_valid),
     .spec_rd_index(spec_rd_index),
     .spec_rd_s(spec_rd_s),
@@ -229,6 +231,7 @@ module echo_canceller #(
     .burst_end(burst_end),
     .burst_end_tag(burst_end_tag),
     .burst_end_cancelled(burst_end_cancelled),
+    .burst_expires(burst_expires),
     .edge_length(edge_length),
     .counter_values(counter_values)
   );
