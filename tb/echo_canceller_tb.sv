// Echo canceller testbench

`include "activity_checks.sv"

`ifndef ECHO_CASE_DIR
`define ECHO_CASE_DIR "tests/cases/"
`endif

module echo_canceller_tb;

  localparam int MAX_REFERENCE = 131072;
  localparam int MAX_WINDOW = 256;
  localparam int MAX_RECEIVED = 131072;
  localparam int MAX_RESET = 64;
  localparam int MAX_ACCESS = 8192;
  localparam int MAX_CHOICE = 4096;
  localparam int LATENCY = 4;
  localparam int RESET_EDGES = 16;
  localparam int CHECK_FROM = 8;
  localparam int ACCESS_LIMIT = 40000;

  // Bound on the wait of a coefficient access
  // Coefficients are held from the first prefetch of a window, at least one
  // set of 18 passes after its descriptor, to the last write-back of its
  // burst, which starts by the time-out and ends by the limit. The 40 cycles
  // cover the request's way to the core, the write-back drain, the access
  // itself, its answer on ctl_clk, and an access abandoned by a control reset
  // that goes ahead of it.
`ifdef ECHO_ENGINE_WIDTH
  localparam int ENGINE_WIDTH = `ECHO_ENGINE_WIDTH;
`else
  localparam int ENGINE_WIDTH = 4;
`endif
  localparam int PREPARED_CYCLES = ENGINE_WIDTH == 8 ? 5224 : 9576;
  localparam int TIMEOUT_CYCLES = 24640;
  localparam int LIMIT_CYCLES = 4097;
  localparam int ACCESS_BOUND = TIMEOUT_CYCLES + LIMIT_CYCLES - PREPARED_CYCLES + 40;
  localparam int ERROR_LIMIT = 30;

  localparam int FLAG_WRITE = 32'h001;
  localparam int FLAG_SETUP = 32'h002;
  localparam int FLAG_EXACT = 32'h004;
  localparam int FLAG_DATA = 32'h008;
  localparam int FLAG_FIGURE = 32'h010;
  localparam int FLAG_PAIR = 32'h020;
  localparam int FLAG_NO_STROBE = 32'h040;
  localparam int FLAG_DONE_WINDOW = 32'h080;
  localparam int FLAG_HOLD = 32'h100;
  localparam int FLAG_RACE = 32'h200;
  localparam int FLAG_ABANDON = 32'h800;
  localparam int HOLD_CYCLES = 4;

  // Ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic [7:0] rx_tag = '0;
  logic window_valid = 1'b0;
  logic [7:0] window_tag = '0;
  logic [11:0] window_offset = '0;
  logic ref_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic ref_ready;
  logic clean_valid;
  logic [31:0] clean_data;
  logic [7:0] clean_tag;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  echo_canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_tag(rx_tag),
    .window_valid(window_valid),
    .window_tag(window_tag),
    .window_offset(window_offset),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .clean_valid(clean_valid),
    .clean_data(clean_data),
    .clean_tag(clean_tag),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  macro_activity_check u_activity_check (
    .clk(clk),
    .rst_n(rst_n)
  );

  // Vectors
  logic [31:0] parameters [0:15];
  logic [63:0] reference_vectors [0:MAX_REFERENCE-1];
  logic [63:0] window_vectors [0:MAX_WINDOW-1];
  logic [71:0] received_vectors [0:MAX_RECEIVED-1];
  logic [39:0] clean_vectors [0:MAX_RECEIVED-1];
  logic [63:0] reset_vectors [0:MAX_RESET-1];
  logic [287:0] access_vectors [0:MAX_ACCESS-1];
  logic [87:0] choice_vectors [0:MAX_CHOICE-1];

  string test_name = "";
  string directory = "";
  int reference_count = 0;
  int window_count = 0;
  int received_count = 0;
  int clean_count = 0;
  int reset_count = 0;
  int access_count = 0;
  int choice_count = 0;
  int last_stimulus = 0;
  int watchdog = 0;
  int setup_limit = 0;
  int case_flags = 0;

  // Clocks
  real period_ns = 0.9765625;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9765625;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run state
  int edge_index = 0;
  int start_edge = -1;
  int errors = 0;
  bit finished = 1'b0;

  int reference_next = 0;
  int window_next = 0;
  int received_next = 0;
  int reset_next = 0;
  int clean_next = 0;
  int access_next = 0;
  int accesses_done = 0;
  int accepted_total = 0;
  int worst_latency = 0;
  int transform_figure = -1;
  int choice_next = 0;
  int race_served [256];

  int accepted_edge [$];
  logic [7:0] accepted_tag [$];

  int core_reset_until = RESET_EDGES;
  int core_reset_from = 0;
  int control_reset_until = RESET_EDGES;
  int control_reset_from = 0;
  bit reference_fire = 1'b0;

  // Control port state
  int write_access = -1;
  int read_access = -1;
  int write_started = 0;
  int read_started = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit ar_fire = 1'b0;
  int write_hold = 0;
  int read_hold = 0;
  logic [1:0] held_response = '0;
  logic [31:0] held_data = '0;
  int longest_wait = -1;
  int longest_access = -1;

  function automatic string hex_name(string name);
    return {directory, "/", name};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d (traffic %0d): %s", edge_index,
               start_edge < 0 ? -1 : edge_index - start_edge, message);
    end
  endfunction

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int relative();
    return start_edge < 0 ? -1 : edge_index - start_edge;
  endfunction

  function automatic bit control_edge();
    return (edge_index % 2) == 0;
  endfunction

  // Load the case
  task automatic load_case();
    string names [8];
    names = '{"params.hex", "ref.hex", "win.hex", "rx.hex", "clean.hex", "rst.hex", "ops.hex", "alt.hex"};
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    directory = {`ECHO_CASE_DIR, test_name};
    foreach (names[i]) begin
      if (!file_present(hex_name(names[i]))) begin
        $display("BENCH FAIL: %s is missing", hex_name(names[i]));
        $finish;
      end
    end
    foreach (parameters[i]) begin
      parameters[i] = '0;
    end
    foreach (race_served[i]) begin
      race_served[i] = 0;
    end
    $readmemh(hex_name("params.hex"), parameters);
    reference_count = parameters[0];
    window_count = parameters[1];
    received_count = parameters[2];
    clean_count = parameters[3];
    reset_count = parameters[4];
    access_count = parameters[5];
    last_stimulus = parameters[6];
    watchdog = parameters[7];
    setup_limit = parameters[8];
    case_flags = parameters[9];
    choice_count = parameters[10];
    if (reference_count > MAX_REFERENCE || window_count > MAX_WINDOW || received_count > MAX_RECEIVED ||
        clean_count > MAX_RECEIVED || reset_count > MAX_RESET || access_count > MAX_ACCESS ||
        choice_count > MAX_CHOICE) begin
      $display("BENCH FAIL: case %s is larger than the bench's arrays", test_name);
      $finish;
    end
    $readmemh(hex_name("ref.hex"), reference_vectors);
    $readmemh(hex_name("win.hex"), window_vectors);
    $readmemh(hex_name("rx.hex"), received_vectors);
    $readmemh(hex_name("clean.hex"), clean_vectors);
    $readmemh(hex_name("rst.hex"), reset_vectors);
    $readmemh(hex_name("ops.hex"), access_vectors);
    $readmemh(hex_name("alt.hex"), choice_vectors);
    $display("case %s: %0d reference samples, %0d descriptors, %0d subcarriers, %0d resets, %0d accesses",
             test_name, reference_count, window_count, received_count, reset_count, access_count);
`ifdef ECHO_ENGINE_WIDTH
    $display("case %s: engine width %0d", test_name, `ECHO_ENGINE_WIDTH);
`endif
  endtask

  // Fields of an access record
  function automatic int access_flags(int index);
    return int'(access_vectors[index][287:256]);
  endfunction

  function automatic int access_time(int index);
    return int'(access_vectors[index][255:224]);
  endfunction

  function automatic logic [15:0] access_address(int index);
    return access_vectors[index][207:192];
  endfunction

  function automatic logic [31:0] access_value(int index);
    return access_vectors[index][191:160];
  endfunction

  function automatic logic [1:0] access_response(int index);
    return access_vectors[index][129:128];
  endfunction

  function automatic logic [31:0] access_data(int index);
    return access_vectors[index][127:96];
  endfunction

  function automatic logic [31:0] access_high(int index);
    return access_vectors[index][95:64];
  endfunction

  function automatic int access_done_low(int index);
    return int'(access_vectors[index][63:32]);
  endfunction

  function automatic int access_done_high(int index);
    return int'(access_vectors[index][31:0]);
  endfunction

  function automatic string access_text(int index);
    if ((access_flags(index) & FLAG_WRITE) != 0) begin
      return $sformatf("access %0d (write 0x%04h)", index, access_address(index));
    end
    return $sformatf("access %0d (read 0x%04h)", index, access_address(index));
  endfunction

  // Check a finished access against its record
  function automatic void finish_access(int index, logic [1:0] response, logic [31:0] data);
    int flags;
    int done;
    flags = access_flags(index);
    done = relative();
    if (response !== access_response(index)) begin
      fail($sformatf("%s answered %0d, expected %0d", access_text(index), response, access_response(index)));
    end else if ((flags & FLAG_DATA) != 0 && data !== access_data(index)) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", access_text(index), data, access_data(index)));
    end
    if ((flags & FLAG_FIGURE) != 0 && response == 2'd0) begin
      if (data < access_data(index) || data > access_high(index)) begin
        fail($sformatf("TRANSFORM_CYCLES reads %0d, outside the schedule's %0d .. %0d", data,
                       access_data(index), access_high(index)));
      end
      if (int'(data) > transform_figure) begin
        transform_figure = int'(data);
      end
      $display("cycle %0d: TRANSFORM_CYCLES %0d (target 19296)", edge_index, data);
    end
    if ((flags & FLAG_RACE) != 0 && response == 2'd0) begin
      race_served[access_high(index) & 255]++;
    end
    if ((flags & FLAG_DONE_WINDOW) != 0 && (done < access_done_low(index) || done > access_done_high(index))) begin
      fail($sformatf("%s completed at traffic cycle %0d, expected %0d .. %0d", access_text(index), done,
                     access_done_low(index), access_done_high(index)));
    end
    accesses_done++;
  endfunction

  // Hold every coefficient access to the bound on its wait
  // The wait counts core cycles from the edge at which the access is first
  // presented to an idle port to the edge at which its response is first seen.
  function automatic void record_wait(int index, int started);
    int wait_cycles;
    if (!access_address(index)[15]) begin
      return;
    end
    wait_cycles = edge_index - started;
    if (wait_cycles > longest_wait) begin
      longest_wait = wait_cycles;
      longest_access = index;
    end
    if (wait_cycles > ACCESS_BOUND) begin
      fail($sformatf("%s waited %0d cycles for its response, over the bound of %0d", access_text(index),
                     wait_cycles, ACCESS_BOUND));
    end
  endfunction

  // Start the next access, or a write and read pair
  function automatic void start_access(int index);
    int flags;
    flags = access_flags(index);
    if ((flags & FLAG_WRITE) != 0) begin
      write_access = index;
      write_started = edge_index;
      write_hold = 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      axi_awaddr = access_address(index);
      axi_wdata = access_value(index);
      axi_wstrb = (flags & FLAG_NO_STROBE) != 0 ? 4'h0 : 4'hF;
    end else begin
      read_access = index;
      read_started = edge_index;
      read_hold = 0;
      ar_done = 1'b0;
      axi_araddr = access_address(index);
    end
  endfunction

  function automatic bit access_due(int index);
    int flags;
    flags = access_flags(index);
    if ((flags & FLAG_SETUP) != 0) begin
      return start_edge < 0;
    end
    if (start_edge < 0) begin
      return 1'b0;
    end
    if ((flags & FLAG_EXACT) != 0) begin
      return relative() == access_time(index);
    end
    return relative() >= access_time(index);
  endfunction

  // Control port, once per control cycle
  task automatic drive_control();
    // Apply the handshakes of the last control edge
    if (aw_fire) aw_done = 1'b1;
    if (w_fire) w_done = 1'b1;
    if (ar_fire) ar_done = 1'b1;

    // Drop an access that a control reset abandons
    if (!ctl_rst_n && edge_index == control_reset_from && start_edge >= 0) begin
      for (int index = 0; index < 2; index++) begin
        int held = index == 0 ? write_access : read_access;
        if (held >= 0 && (access_flags(held) & FLAG_ABANDON) == 0) begin
          fail($sformatf("%s abandoned by a control reset", access_text(held)));
        end else if (held >= 0) begin
          $display("cycle %0d: %s abandoned by the control reset", edge_index, access_text(held));
          accesses_done++;
        end
      end
      write_access = -1;
      read_access = -1;
    end

    // Control reset holds every ready and response low
    if (!ctl_rst_n && edge_index >= control_reset_from + 8) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("an AXI ready or response output is high during the control reset");
      end
    end

    // Responses seen now are taken at the coming edge, unless the access holds them off
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    if (ctl_rst_n && edge_index >= RESET_EDGES + 2) begin
      if (axi_bvalid === 1'b1) begin
        if (write_access >= 0 && write_hold == 0) begin
          record_wait(write_access, write_started);
        end
        if (write_access < 0 || !aw_done || !w_done) begin
          fail("write response without a write");
        end else if ((access_flags(write_access) & FLAG_HOLD) != 0 && write_hold < HOLD_CYCLES) begin
          if (write_hold > 0 && axi_bresp !== held_response) begin
            fail($sformatf("%s changed its held response", access_text(write_access)));
          end
          held_response = axi_bresp;
          write_hold++;
          axi_bready = 1'b0;
        end else begin
          finish_access(write_access, axi_bresp, '0);
          write_access = -1;

          // The read of a pair is presented to an idle port only now
          if (read_access >= 0 && !ar_done) begin
            read_started = edge_index;
          end
        end
      end else if (write_access >= 0 && write_hold > 0) begin
        fail($sformatf("%s dropped axi_bvalid before axi_bready", access_text(write_access)));
        write_access = -1;
      end
      if (axi_rvalid === 1'b1) begin
        if (read_access >= 0 && read_hold == 0) begin
          record_wait(read_access, read_started);
        end
        if (read_access < 0 || !ar_done) begin
          fail("read response without a read");
        end else if ((access_flags(read_access) & FLAG_HOLD) != 0 && read_hold < HOLD_CYCLES) begin
          if (read_hold > 0 && (axi_rresp !== held_response || axi_rdata !== held_data)) begin
            fail($sformatf("%s changed its held response", access_text(read_access)));
          end
          held_response = axi_rresp;
          held_data = axi_rdata;
          read_hold++;
          axi_rready = 1'b0;
        end else begin
          finish_access(read_access, axi_rresp, axi_rdata);
          read_access = -1;
        end
      end else if (read_access >= 0 && read_hold > 0) begin
        fail($sformatf("%s dropped axi_rvalid before axi_rready", access_text(read_access)));
        read_access = -1;
      end
    end

    // Start accesses in order
    if (write_access < 0 && read_access < 0 && access_next < access_count && ctl_rst_n) begin
      if (start_edge >= 0 && (access_flags(access_next) & FLAG_EXACT) != 0 &&
          relative() > access_time(access_next)) begin
        fail($sformatf("%s could not start at its exact cycle %0d", access_text(access_next),
                       access_time(access_next)));
        access_next++;
      end else if (access_due(access_next)) begin
        start_access(access_next);
        if ((access_flags(access_next) & FLAG_PAIR) != 0) begin
          access_next++;
          start_access(access_next);
        end
        access_next++;
      end
    end else if (access_next < access_count && start_edge >= 0 &&
                 (access_flags(access_next) & FLAG_EXACT) != 0 && relative() == access_time(access_next)) begin
      fail($sformatf("%s found the port busy at its exact cycle", access_text(access_next)));
    end

    // Hang check
    if (write_access >= 0 && edge_index - write_started > ACCESS_LIMIT) begin
      fail($sformatf("%s hangs", access_text(write_access)));
      write_access = -1;
    end
    if (read_access >= 0 && edge_index - read_started > ACCESS_LIMIT) begin
      fail($sformatf("%s hangs", access_text(read_access)));
      read_access = -1;
    end

    // Drive the channels for the coming edge
    axi_awvalid = write_access >= 0 && !aw_done;
    axi_wvalid = write_access >= 0 && !w_done;
    axi_arvalid = read_access >= 0 && !ar_done;
    if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready) begin
      fail("axi_awready and axi_wready differ while both channels are valid");
    end
    aw_fire = axi_awvalid && axi_awready === 1'b1;
    w_fire = axi_wvalid && axi_wready === 1'b1;
    ar_fire = axi_arvalid && axi_arready === 1'b1;
  endtask

  // Resets of the traffic phase
  task automatic drive_resets();
    int time_of;
    int length;
    bit control;
    if (start_edge < 0) begin
      rst_n = edge_index >= RESET_EDGES;
      ctl_rst_n = edge_index >= RESET_EDGES;
      return;
    end
    while (reset_next < reset_count && int'(reset_vectors[reset_next][63:32]) == relative()) begin
      time_of = int'(reset_vectors[reset_next][63:32]);
      control = reset_vectors[reset_next][31:28] != 4'h0;
      length = int'(reset_vectors[reset_next][27:0]);
      if (control) begin
        control_reset_from = edge_index;
        control_reset_until = edge_index + length;
        $display("cycle %0d: control reset for %0d cycles", edge_index, length);
      end else begin
        core_reset_from = edge_index;
        core_reset_until = edge_index + length;
        $display("cycle %0d: core reset for %0d cycles", edge_index, length);
      end
      reset_next++;
    end
    rst_n = !(edge_index >= core_reset_from && edge_index < core_reset_until);
    ctl_rst_n = !(edge_index >= control_reset_from && edge_index < control_reset_until);
  endtask

  // Stream inputs
  task automatic drive_streams();
    int rel;
    rel = relative();
    rx_valid = 1'b0;
    window_valid = 1'b0;
    if (start_edge < 0) begin
      ref_valid = 1'b0;
      return;
    end

    // Received subcarriers
    if (received_next < received_count && int'(received_vectors[received_next][71:40]) == rel) begin
      rx_valid = 1'b1;
      rx_tag = received_vectors[received_next][39:32];
      rx_data = received_vectors[received_next][31:0];
      if (rst_n) begin
        accepted_edge.push_back(edge_index);
        accepted_tag.push_back(rx_tag);
        accepted_total++;
      end
      received_next++;
    end else begin
      rx_data = 32'hDEAD_BEEF;
    end

    // Descriptors
    if (window_next < window_count && int'(window_vectors[window_next][63:32]) == rel) begin
      window_valid = 1'b1;
      window_tag = window_vectors[window_next][31:24];
      window_offset = window_vectors[window_next][11:0];
      window_next++;
    end

    // Reference samples, valid held until ready
    if (reference_fire) begin
      reference_next++;
    end
    ref_valid = 1'b0;
    if (reference_next < reference_count && int'(reference_vectors[reference_next][59:32]) <= rel) begin
      ref_valid = 1'b1;
      ref_data = reference_vectors[reference_next][31:0];
    end
    reference_fire = ref_valid && ref_ready === 1'b1;
    if (reference_next < reference_count && reference_vectors[reference_next][60]) begin
      if (reference_fire != (int'(reference_vectors[reference_next][59:32]) == rel)) begin
        fail($sformatf("reference sample %0d must be taken exactly at traffic cycle %0d",
                       reference_next, reference_vectors[reference_next][59:32]));
      end
    end
  endtask

  // Pick the expected word of a subcarrier whose coefficient depends on how many racing writes came first
  function automatic logic [39:0] chosen(int index, logic [39:0] expected);
    bit listed;
    int group;
    listed = 1'b0;
    while (choice_next < choice_count && int'(choice_vectors[choice_next][87:56]) < index) begin
      choice_next++;
    end
    for (int i = choice_next; i < choice_count && int'(choice_vectors[i][87:56]) == index; i++) begin
      listed = 1'b1;
      group = int'(choice_vectors[i][55:48]);
      if (int'(choice_vectors[i][47:32]) == race_served[group]) begin
        $display("cycle %0d: subcarrier %0d follows %0d racing writes of train %0d", edge_index, index,
                 race_served[group], group);
        return {expected[39:32], choice_vectors[i][31:0]};
      end
    end
    if (listed) begin
      fail($sformatf("subcarrier %0d has no expected value after %0d racing writes of train %0d", index,
                     race_served[group], group));
    end
    return expected;
  endfunction

  // Cleaned output
  task automatic check_output();
    int latency;
    logic [39:0] expected;
    if (edge_index < CHECK_FROM) begin
      return;
    end
    if (clean_valid === 1'b1) begin
      if (accepted_edge.size() == 0) begin
        fail($sformatf("clean_valid without an accepted subcarrier (tag 0x%02h data 0x%08h)", clean_tag,
                       clean_data));
      end else begin
        latency = edge_index - accepted_edge[0];
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency != LATENCY) begin
          fail($sformatf("subcarrier %0d left after %0d cycles, expected %0d", clean_next, latency, LATENCY));
        end
        expected = clean_next < clean_count ? chosen(clean_next, clean_vectors[clean_next]) : 40'hFF_FFFF_FFFF;
        if (clean_tag !== accepted_tag[0] || clean_tag !== expected[39:32] || clean_data !== expected[31:0]) begin
          fail($sformatf("subcarrier %0d: tag 0x%02h data 0x%08h, expected tag 0x%02h data 0x%08h", clean_next,
                         clean_tag, clean_data, expected[39:32], expected[31:0]));
        end
        clean_next++;
        void'(accepted_edge.pop_front());
        void'(accepted_tag.pop_front());
      end
    end else if (clean_valid !== 1'b0) begin
      fail("clean_valid is unknown");
    end
    while (accepted_edge.size() != 0 && edge_index - accepted_edge[0] > LATENCY) begin
      latency = edge_index - accepted_edge[0];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      fail($sformatf("subcarrier %0d accepted at cycle %0d never left", clean_next, accepted_edge[0]));
      clean_next++;
      void'(accepted_edge.pop_front());
      void'(accepted_tag.pop_front());
    end
  endtask

  // Reference ready must fall in every cycle after a reset edge
  task automatic check_reference_ready();
    if (edge_index >= 4 && !rst_n && ref_ready !== 1'b0) begin
      fail("ref_ready is high in the cycle after an edge with rst_n low");
    end
  endtask

  task automatic finish_run();
    $display("cycle %0d: %0d subcarriers checked, %0d reference samples taken, %0d accesses done",
             edge_index, clean_next, reference_next, accesses_done);
    if (clean_next != clean_count) begin
      fail($sformatf("%0d cleaned subcarriers seen, %0d expected", clean_next, clean_count));
    end
    if (accepted_total != clean_count) begin
      fail($sformatf("%0d subcarriers accepted, %0d expected", accepted_total, clean_count));
    end
    if ((case_flags & 1) != 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if ((case_flags & 2) != 0) begin
      if (transform_figure < 0) begin
        fail("no TRANSFORM_CYCLES read answered");
      end else begin
        $display("FIGURE transform_cycles %0d", transform_figure);
      end
    end
    if (longest_access < 0) begin
      fail("no coefficient access was answered");
    end else begin
      $display("coefficient access: longest wait %0d cycles, %s, bound %0d", longest_wait,
               access_text(longest_access), ACCESS_BOUND);
    end
    errors += activity_result::report();
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Main loop, once per core cycle at the falling edge
  initial begin
    load_case();
    forever begin
      @(negedge clk);
      edge_index++;

      // Observe the outputs sampled at the coming edge
      check_output();
      check_reference_ready();

      // Drive the inputs for the coming edge
      drive_resets();
      drive_streams();
      if (control_edge()) begin
        drive_control();
      end

      // Start the traffic once every setup access is done
      if (start_edge < 0 && edge_index > RESET_EDGES && write_access < 0 && read_access < 0 &&
          (access_next >= access_count || (access_flags(access_next) & FLAG_SETUP) == 0)) begin
        start_edge = edge_index + 16 + (edge_index % 2);
        $display("cycle %0d: setup done with %0d accesses, traffic starts at cycle %0d", edge_index,
                 accesses_done, start_edge);
      end

      // Progress, end and watchdogs
      if (start_edge >= 0 && relative() > 0 && relative() % 20000 == 0) begin
        $display("cycle %0d: %0d subcarriers checked, %0d reference samples taken, %0d accesses done, %0d errors",
                 edge_index, clean_next, reference_next, accesses_done, errors);
      end
      if (errors > ERROR_LIMIT) begin
        $display("too many errors, stopping");
        finish_run();
      end
      if (start_edge < 0 && edge_index > setup_limit) begin
        fail("setup accesses did not finish");
        finish_run();
      end
      if (start_edge >= 0 && relative() > last_stimulus && access_next >= access_count && write_access < 0 &&
          read_access < 0 && received_next >= received_count && accepted_edge.size() == 0 &&
          reference_next >= reference_count) begin
        finish_run();
      end
      if (start_edge >= 0 && relative() > watchdog) begin
        fail($sformatf("watchdog: run not finished by traffic cycle %0d (%0d of %0d accesses, %0d of %0d reference samples)",
                       watchdog, access_next, access_count, reference_next, reference_count));
        finish_run();
      end
    end
  end

endmodule
