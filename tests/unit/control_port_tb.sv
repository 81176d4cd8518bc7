// Control port unit testbench

`timescale 1ns / 1ps

module control_port_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic             clk = 1'b0;
  logic             ctl_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             rst_n_q;
  logic             ctl_rst_n = 1'b0;
  logic             scan_en = 1'b0;

  logic             axi_awvalid = 1'b0;
  logic             axi_awready;
  logic [15:0]      axi_awaddr = '0;
  logic             axi_wvalid = 1'b0;
  logic             axi_wready;
  logic [31:0]      axi_wdata = '0;
  logic             axi_bvalid;
  logic             axi_bready = 1'b0;
  logic [1:0]       axi_bresp;
  logic             axi_arvalid = 1'b0;
  logic             axi_arready;
  logic [15:0]      axi_araddr = '0;
  logic             axi_rvalid;
  logic             axi_rready = 1'b0;
  logic [31:0]      axi_rdata;
  logic [1:0]       axi_rresp;

  logic             core_in_reset;
  logic             core_rst_n_q;
  logic [9:0][15:0] counter_values;
  logic [3:0]       step;
  logic             freeze;
  logic [7:0]       edge_length;
  logic             coef_req;
  logic             coef_write;
  logic [10:0]      coef_index;
  logic [31:0]      coef_wdata;
  logic             coef_ack;
  logic             coef_writing;
  logic [31:0]      coef_rdata;

  control_port dut (
    .core_rst_n(rst_n),
    .*
  );

  // Core clock at twice the control clock, rising edges aligned
  // Both clocks toggle in one process, so that their common edges fall in
  // the same scheduling step.
  initial begin
    forever begin
      #0.5;
      clk = ~clk;
      if (clk) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign core_rst_n_q = rst_n_q;
  // A write is in its SRAM cycle in the last run cycle.
  assign coef_writing = access == ACCESS_RUN && access_count == 1 && taken_write;
  assign core_in_reset = ~rst_n | ~rst_n_q;

  int errors = 0;

  // Report a failed check
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("control_port_tb: FAIL at %0t: %s", $time, message);
    end
  endtask

  // Wait for a control edge and let the registers settle
  task automatic step_control();
    @(posedge ctl_clk);
    #0.1;
  endtask

  // Counters as the core would show them
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      counter_values[i] = rst_n_q ? 16'(16'h1000 * i + 16'h0101) : 16'd0;
    end
  end

  // Coefficient side of the canceller
  typedef enum {ACCESS_IDLE, ACCESS_RUN, ACCESS_DONE, ACCESS_HOLD} access_t;
  access_t     access = ACCESS_IDLE;
  logic [31:0] coefficients [2048];
  logic        canceller_busy = 1'b0;
  int          access_count = 0;
  int          served = 0;
  int          ack_release_delay = 0;
  int          ack_release_count = 0;
  logic        taken_write;
  logic [10:0] taken_index;
  logic [31:0] taken_data;
  logic [11:0] served_log [$];
  int          served_time [$];

  always @(posedge clk) begin
    if (!rst_n_q) begin
      // An access made before the reset keeps its acknowledge until the
      // request falls; any other is abandoned.
      if (access != ACCESS_DONE || !coef_req) begin
        coef_ack <= 1'b0;
        access = coef_req ? ACCESS_HOLD : ACCESS_IDLE;
      end
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (coef_req && !canceller_busy) begin
            access = ACCESS_RUN;
            access_count = 3;
            taken_write = coef_write;
            taken_index = coef_index;
            taken_data = coef_wdata;
          end
        end
        ACCESS_RUN: begin
          access_count--;
          // The access is made at this edge whatever the reset port, as the
          // canceller decides it from the registered reset.
          if (access_count == 0) begin
            if (taken_write) begin
              coefficients[taken_index] = taken_data;
            end
            coef_rdata <= coefficients[taken_index];
            coef_ack <= 1'b1;
            served++;
            served_log.push_back({taken_write, taken_index});
            served_time.push_back(int'($time));
            access = ACCESS_DONE;
          end
        end
        ACCESS_DONE: begin
          if (coef_req) begin
            ack_release_count = ack_release_delay;
          end else if (ack_release_count > 0) begin
            ack_release_count--;
          end else begin
            coef_ack <= 1'b0;
            access = ACCESS_IDLE;
          end
        end
        default: begin
          if (!coef_req) begin
            access = ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Check the request handshake on every core edge
  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic        last_in_reset = 1'b0;
  logic        last_rst_n = 1'b0;
  logic [43:0] last_payload;

  always @(posedge clk) begin
    if (coef_req && !last_req) begin
      check(!last_ack, "coefficient request raised while the acknowledge is high");
      check(last_rst_n, "coefficient request raised while the core reset was low");
    end
    if (coef_req && last_req) begin
      check({coef_write, coef_index, coef_wdata} == last_payload, "coefficient request changed while raised");
    end
    if (!coef_req && last_req && !last_in_reset) begin
      check(last_ack, "coefficient request dropped before its acknowledge");
    end
    last_req = coef_req;
    last_ack = coef_ack;
    last_in_reset = core_in_reset;
    last_rst_n = rst_n;
    last_payload = {coef_write, coef_index, coef_wdata};
  end

  // Check the AXI outputs on every control edge
  logic       reset_seen = 1'b1;
  logic       held_bvalid = 1'b0;
  logic       held_rvalid = 1'b0;
  logic       held_bready = 1'b0;
  logic       held_rready = 1'b0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  int         write_handshakes = 0;
  int         read_handshakes = 0;
  int         last_write_time = 0;
  int         last_read_time = 0;

  always @(posedge ctl_clk) begin
    if (reset_seen) begin
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
            "AXI ready or response high after an edge with ctl_rst_n low");
    end
    if (ctl_rst_n && !reset_seen) begin
      if (held_bvalid && !held_bready) begin
        check(axi_bvalid && axi_bresp == held_bresp, "write response withdrawn or changed");
      end
      if (held_rvalid && !held_rready) begin
        check(axi_rvalid && axi_rresp == held_rresp && axi_rdata == held_rdata, "read response withdrawn or changed");
      end
    end
    check(axi_awready == axi_wready, "awready and wready differ");
    if (axi_awvalid && axi_awready) begin
      write_handshakes++;
      last_write_time = int'($time);
    end
    if (axi_arvalid && axi_arready) begin
      read_handshakes++;
      last_read_time = int'($time);
    end
    reset_seen = !ctl_rst_n;
    held_bvalid = axi_bvalid;
    held_rvalid = axi_rvalid;
    held_bready = axi_bready;
    held_rready = axi_rready;
    held_bresp = axi_bresp;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
  end

  // Present a write and wait for its response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response,
                           input int limit = 200);
    int waited;
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    waited = 0;
    do begin
      step_control();
      waited++;
    end while (!(axi_awready && axi_wready) && waited < limit);
    check(axi_awready && axi_wready, $sformatf("write to %h not accepted", address));
    step_control();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    waited = 0;
    while (!axi_bvalid && waited < limit) begin
      step_control();
      waited++;
    end
    check(axi_bvalid, $sformatf("no response to the write to %h", address));
    check(axi_bresp == response, $sformatf("write to %h answered %0d, expected %0d", address, axi_bresp, response));
    step_control();
    axi_bready <= 1'b0;
  endtask

  // Present a write and return its response
  task automatic axi_write_response(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= data;
    do begin
      step_control();
    end while (!(axi_awready && axi_wready));
    step_control();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    while (!axi_bvalid) step_control();
    response = axi_bresp;
    step_control();
    axi_bready <= 1'b0;
  endtask

  // Present a read and check its response
  task automatic axi_read(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response,
                          input int limit = 200);
    int waited;
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    waited = 0;
    do begin
      step_control();
      waited++;
    end while (!axi_arready && waited < limit);
    check(axi_arready, $sformatf("read of %h not accepted", address));
    step_control();
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    waited = 0;
    while (!axi_rvalid && waited < limit) begin
      step_control();
      waited++;
    end
    check(axi_rvalid, $sformatf("no response to the read of %h", address));
    check(axi_rresp == response, $sformatf("read of %h answered %0d, expected %0d", address, axi_rresp, response));
    check(axi_rdata == data, $sformatf("read of %h returned %h, expected %h", address, axi_rdata, data));
    step_control();
    axi_rready <= 1'b0;
  endtask

  // Present an access and return its response and the control edges to its handshake and to its response
  // Edges count from the first control edge at which the port samples the access. An access not accepted
  // within the limit is withdrawn and returns -1 for both.
  task automatic axi_access(input logic write, input logic [15:0] address, input logic [31:0] data, input int limit,
                            output logic [1:0] response, output logic [31:0] read_data, output int accept_edges,
                            output int response_edges);
    int edges;
    response = 2'bxx;
    read_data = 'x;
    accept_edges = -1;
    response_edges = -1;
    if (write) begin
      axi_awvalid <= 1'b1;
      axi_awaddr <= address;
      axi_wvalid <= 1'b1;
      axi_wdata <= data;
    end else begin
      axi_arvalid <= 1'b1;
      axi_araddr <= address;
    end
    edges = 0;
    do begin
      step_control();
      edges++;
    end while (!(write ? (axi_awready && axi_wready) : axi_arready) && edges < limit);
    if (!(write ? (axi_awready && axi_wready) : axi_arready)) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      return;
    end

    // Take the handshake, then wait for the response
    step_control();
    edges++;
    accept_edges = edges;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= write;
    axi_rready <= !write;
    while (!(write ? axi_bvalid : axi_rvalid) && edges < accept_edges + limit) begin
      step_control();
      edges++;
    end
    if (write ? axi_bvalid : axi_rvalid) begin
      response = write ? axi_bresp : axi_rresp;
      read_data = axi_rdata;
      step_control();
      edges++;
      response_edges = edges;
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
  endtask

  // Present a coefficient access that the port must refuse at once
  // A refused access is answered as a register access is: every ready and response output comes from a
  // register, so the handshake falls at the second control edge and the response is taken at the third. An
  // access that the port lets wait instead is followed until it is answered, so that what it changed shows.
  task automatic refused_access(input logic write, input int k, input logic [31:0] data, input string what);
    logic [1:0]  response;
    logic [31:0] read_data;
    int          accept_edges;
    int          response_edges;
    int          served_before;
    logic [43:0] raised;
    string       access;

    served_before = served;
    raised = {coef_write, coef_index, coef_wdata};
    access = $sformatf("%s: %s of %0d", what, access_name(write), k);
    axi_access(write, coefficient_address(k), data, 400, response, read_data, accept_edges, response_edges);
    if (response_edges < 0) begin
      check(1'b0, $sformatf("%s not answered within 400 control cycles", access));
      abandon_access();
      repeat (4) step_control();
      return;
    end
    check(accept_edges <= 2 && response_edges <= 3,
          $sformatf("%s accepted after %0d and answered after %0d control edges, expected 2 and 3 as a register access",
                    access, accept_edges, response_edges));
    check(response == SLVERR, $sformatf("%s answered %0d, expected SLVERR", access, response));
    if (!write) begin
      check(read_data == 32'd0, $sformatf("%s returned %h, expected 0", access, read_data));
    end
    check(served == served_before, $sformatf("%s: %0d accesses made before its response", access,
                                             served - served_before));
    check(coef_req && {coef_write, coef_index, coef_wdata} == raised,
          $sformatf("%s: request to the core changed before its response", access));
  endtask

  // Present a register read and check that it is answered in the edges that a refused access takes
  task automatic register_read_timed(input string what);
    logic [1:0]  response;
    logic [31:0] read_data;
    int          accept_edges;
    int          response_edges;

    axi_access(1'b0, 16'h0004, 32'd0, 20, response, read_data, accept_edges, response_edges);
    check(accept_edges == 2 && response_edges == 3 && response == OKAY && read_data == 32'd64,
          $sformatf("%s: EDGE read accepted after %0d and answered after %0d control edges, %0d, %h", what,
                    accept_edges, response_edges, response, read_data));
  endtask

  function automatic logic [15:0] coefficient_address(input int k);
    return 16'(16'h8000 + 4 * k);
  endfunction

  function automatic string access_name(input logic write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string edge_name(input int phase);
    string name;
    name = "on a control edge";
    if (phase == 0) begin
      name = "between control edges";
    end
    return name;
  endfunction

  function automatic string burst_name(input logic release_at_reset);
    string name;
    name = "held on";
    if (release_at_reset) begin
      name = "ended by the reset";
    end
    return name;
  endfunction

  function automatic logic [31:0] initial_coefficient(input int k);
    return 32'(k * 32'h00010003);
  endfunction

  // Find an access in the served log, from a given entry on
  function automatic int served_position(input int from, input logic write, input int k);
    for (int i = from; i < served_log.size(); i++) begin
      if (served_log[i] == {write, 11'(k)}) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Present a coefficient access and leave it presented
  task automatic present_coefficient(input logic write, input int k, input logic [31:0] data);
    if (write) begin
      axi_awvalid <= 1'b1;
      axi_awaddr <= coefficient_address(k);
      axi_wvalid <= 1'b1;
      axi_wdata <= data;
    end else begin
      axi_arvalid <= 1'b1;
      axi_araddr <= coefficient_address(k);
    end
  endtask

  // Check that the port neither accepts nor answers for some control cycles
  task automatic hold_waiting(input int cycles, input string what);
    repeat (cycles) begin
      step_control();
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
            $sformatf("%s: awready %b, wready %b, arready %b, bvalid %b, rvalid %b", what,
                      axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endtask

  // Count control edges and note each edge at which the port first samples an acknowledge
  int   control_edges = 0;
  int   ack_edges [$];
  logic ack_sampled = 1'b0;

  always @(posedge ctl_clk) begin
    control_edges++;
    if (coef_ack === 1'b1 && !ack_sampled) begin
      ack_edges.push_back(control_edges);
    end
    ack_sampled = coef_ack === 1'b1;
  end

  // Find the first acknowledge sampled after a control edge
  function automatic int ack_after(input int edge_number);
    foreach (ack_edges[i]) begin
      if (ack_edges[i] > edge_number) begin
        return ack_edges[i];
      end
    end
    return -1;
  endfunction

  // Leave an abandoned read of 1800 raised to the canceller and an abandoned write of 1600 in the pending slot
  task automatic abandon_read_and_write(input string what);
    coefficients[1600] = initial_coefficient(1600);
    coefficients[1800] = initial_coefficient(1800);
    canceller_busy = 1'b1;
    present_coefficient(1'b0, 1800, 32'd0);
    hold_waiting(40, $sformatf("%s: abandoned read", what));
    abandon_access();
    hold_waiting(10, $sformatf("%s: after the first control reset", what));
    present_coefficient(1'b1, 1600, 32'h2AAA_6000);
    hold_waiting(20, $sformatf("%s: abandoned write", what));
    abandon_access();
    hold_waiting(10, $sformatf("%s: after the second control reset", what));
  endtask

  // End the burst at the given core edge and return the control edge at which the write of 1600 is raised
  task automatic end_burst_to_launch(input int phase, output int burst_edge, output int launch_edge);
    repeat (phase) @(posedge clk);
    #0.1;
    canceller_busy = 1'b0;
    burst_edge = control_edges;
    launch_edge = -1;
    for (int waited = 0; waited < 100 && launch_edge < 0; waited++) begin
      step_control();
      if (coef_req && coef_write && coef_index == 11'd1600) begin
        launch_edge = control_edges;
      end
    end
  endtask

  // Abandon the presented access by one control cycle of control reset
  // The master drops its valids while the AXI side is in reset.
  task automatic abandon_access();
    ctl_rst_n <= 1'b0;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    step_control();
    ctl_rst_n <= 1'b1;
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("control_port_tb: FAIL watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int served_before;
    int outcomes [2];

    for (int k = 0; k < 2048; k++) begin
      coefficients[k] = 32'(k * 32'h00010003);
    end
    repeat (4) step_control();
    rst_n <= 1'b1;
    step_control();

    $display("control_port_tb: access in the first cycle after the control reset");
    axi_arvalid <= 1'b1;
    axi_araddr <= 16'h0000;
    ctl_rst_n <= 1'b1;
    axi_read(16'h0000, 32'h0000_0301, OKAY);

    $display("control_port_tb: register defaults");
    check(freeze == 1'b1 && step == 4'd3 && edge_length == 8'd64, "control outputs not at their defaults");
    axi_read(16'h0004, 32'd64, OKAY);
    for (int i = 0; i < 10; i++) begin
      axi_read(16'(16'h0010 + 4 * i), 32'(16'h1000 * i + 16'h0101), OKAY);
    end

    $display("control_port_tb: register writes and decoding");
    axi_write(16'h0000, 32'hFFFF_FFFE, OKAY);
    axi_read(16'h0000, 32'h0000_0F00, OKAY);
    check(freeze == 1'b0 && step == 4'd15, "CONTROL write not applied");
    axi_write(16'h0003, 32'h0000_0501, OKAY);
    axi_read(16'h0000, 32'h0000_0501, OKAY);
    axi_write(16'h0014, 32'h1234_5678, OKAY);
    axi_read(16'h0014, 32'h0000_1101, OKAY);
    axi_write(16'h0008, 32'd1, SLVERR);
    axi_read(16'h0008, 32'd0, SLVERR);
    axi_read(16'h0038, 32'd0, SLVERR);
    axi_read(16'h4000, 32'd0, SLVERR);
    axi_write(16'hA000, 32'd1, SLVERR);
    axi_read(16'hFFFC, 32'd0, SLVERR);

    $display("control_port_tb: edge length values");
    axi_write(16'h0004, 32'd48, SLVERR);
    axi_read(16'h0004, 32'd64, OKAY);
    axi_write(16'h0004, 32'h0000_0110, SLVERR);
    axi_write(16'h0004, 32'h0100_0010, SLVERR);
    axi_write(16'h0004, 32'd32, OKAY);
    check(edge_length == 8'd32, "EDGE write not applied");
    axi_write(16'h0004, 32'd0, OKAY);
    axi_write(16'h0004, 32'd16, OKAY);
    axi_write(16'h0004, 32'd128, OKAY);
    axi_read(16'h0004, 32'd128, OKAY);
    axi_write(16'h0004, 32'd256, SLVERR);
    axi_read(16'h0004, 32'd128, OKAY);

    $display("control_port_tb: write before read");
    fork
      axi_write(16'h0004, 32'd16, OKAY);
      axi_read(16'h0004, 32'd16, OKAY);
    join
    check(last_write_time < last_read_time, "read accepted before the write");
    fork
      axi_write(coefficient_address(7), 32'h0707_0707, OKAY);
      axi_read(coefficient_address(7), 32'h0707_0707, OKAY);
    join
    check(last_write_time < last_read_time, "coefficient read accepted before the write");
    axi_write(16'h0004, 32'd64, OKAY);

    $display("control_port_tb: write channels presented apart");
    axi_awvalid <= 1'b1;
    axi_awaddr <= 16'h0004;
    repeat (6) begin
      step_control();
      check(!axi_awready && !axi_wready, "write accepted without its data");
    end
    axi_read(16'h0004, 32'd64, OKAY);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'd32;
    repeat (6) begin
      step_control();
      check(!axi_awready && !axi_wready, "write accepted without its address");
    end
    axi_write(16'h0004, 32'd32, OKAY);
    axi_read(16'h0004, 32'd32, OKAY);
    axi_write(16'h0004, 32'd64, OKAY);

    $display("control_port_tb: payload without valid");
    axi_awaddr <= 16'h0004;
    axi_wdata <= 32'd16;
    axi_araddr <= 16'h0000;
    repeat (8) step_control();
    check(edge_length == 8'd64, "EDGE written without a valid write");
    axi_awaddr <= 16'h0000;
    axi_wdata <= 32'h0000_0F00;
    repeat (8) step_control();
    check(freeze == 1'b1 && step == 4'd5, "CONTROL written without a valid write");

    $display("control_port_tb: coefficient access");
    axi_read(coefficient_address(5), 32'(5 * 32'h00010003), OKAY);
    axi_write(coefficient_address(5), 32'hCAFE_0005, OKAY);
    check(coefficients[5] == 32'hCAFE_0005, "coefficient write not made");
    axi_read(coefficient_address(5), 32'hCAFE_0005, OKAY);
    axi_read(coefficient_address(2047), 32'(2047 * 32'h00010003), OKAY);
    canceller_busy = 1'b1;
    axi_awvalid <= 1'b1;
    axi_awaddr <= coefficient_address(9);
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h0BAD_0009;
    repeat (40) begin
      step_control();
      check(!axi_awready && !axi_wready, "coefficient write accepted while the canceller is busy");
    end
    canceller_busy = 1'b0;
    axi_write(coefficient_address(9), 32'h0BAD_0009, OKAY);
    check(coefficients[9] == 32'h0BAD_0009, "waiting coefficient write not made");

    $display("control_port_tb: slow acknowledge release");
    ack_release_delay = 5;
    for (int k = 20; k < 24; k++) begin
      axi_write(coefficient_address(k), 32'h2000_0000 + 32'(k), OKAY);
      axi_read(coefficient_address(k), 32'h2000_0000 + 32'(k), OKAY);
    end
    ack_release_delay = 0;

    $display("control_port_tb: core reset");
    rst_n <= 1'b0;
    repeat (2) step_control();
    axi_write(coefficient_address(11), 32'h1111_1111, SLVERR);
    check(coefficients[11] == 32'(11 * 32'h00010003), "coefficient written during the core reset");
    axi_read(coefficient_address(11), 32'd0, SLVERR);
    axi_read(16'h0018, 32'd0, SLVERR);
    axi_read(16'h0000, 32'h0000_0501, OKAY);
    axi_write(16'h0018, 32'd1, OKAY);
    rst_n <= 1'b1;
    axi_read(16'h0018, 32'h0000_2101, OKAY);
    rst_n <= 1'b0;
    step_control();
    rst_n <= 1'b1;
    axi_write(coefficient_address(12), 32'h1212_1212, OKAY);
    check(coefficients[12] == 32'h1212_1212, "coefficient write after the core reset not made");

    $display("control_port_tb: accesses in the first cycle after a core reset");
    for (int kind = 0; kind < 3; kind++) begin
      rst_n <= 1'b0;
      repeat (3) step_control();
      @(posedge clk);
      #0.1;
      rst_n <= 1'b1;
      case (kind)
        0: axi_read(coefficient_address(30), 32'(30 * 32'h00010003), OKAY);
        1: axi_write(coefficient_address(31), 32'h3131_3131, OKAY);
        default: axi_read(16'h0024, 32'h0000_5101, OKAY);
      endcase
    end
    check(coefficients[31] == 32'h3131_3131, "coefficient write in the first cycle after the core reset not made");

    $display("control_port_tb: counter read accepted at the edge the core reset ends");
    rst_n <= 1'b0;
    repeat (3) step_control();
    axi_arvalid <= 1'b1;
    axi_araddr <= 16'h0024;
    while (!axi_arready) step_control();
    @(posedge clk);
    #0.1;
    rst_n <= 1'b1;
    step_control();
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    while (!axi_rvalid) step_control();
    check(axi_rresp == SLVERR, "counter read accepted with the registered core reset low answered OKAY");
    step_control();
    axi_rready <= 1'b0;
    repeat (4) step_control();

    $display("control_port_tb: core reset while a read response waits");
    axi_arvalid <= 1'b1;
    axi_araddr <= 16'h0028;
    while (!axi_arready) step_control();
    step_control();
    axi_arvalid <= 1'b0;
    step_control();
    check(axi_rvalid && axi_rdata == 32'h0000_6101, "counter read response missing");
    rst_n <= 1'b0;
    repeat (3) step_control();
    rst_n <= 1'b1;
    repeat (3) step_control();
    check(axi_rvalid && axi_rdata == 32'h0000_6101 && axi_rresp == OKAY, "read response changed by a core reset");
    axi_rready <= 1'b1;
    step_control();
    axi_rready <= 1'b0;
    repeat (2) step_control();

    $display("control_port_tb: core reset during a waiting access");
    canceller_busy = 1'b1;
    served_before = served;
    fork
      axi_write(coefficient_address(13), 32'h1313_1313, SLVERR);
      begin
        repeat (10) step_control();
        rst_n <= 1'b0;
        step_control();
        rst_n <= 1'b1;
        canceller_busy = 1'b0;
      end
    join
    repeat (10) step_control();
    check(coefficients[13] == 32'(13 * 32'h00010003), "coefficient write answered SLVERR was made");
    check(served == served_before, "canceller served a request abandoned by the core reset");

    $display("control_port_tb: one-cycle core resets against a waiting access");
    for (int phase = 0; phase < 12; phase++) begin
      logic [1:0] response;
      canceller_busy = 1'b1;
      fork
        axi_write_response(coefficient_address(100 + phase), 32'h5A5A_0000 + 32'(phase), response);
        begin
          repeat (3) step_control();
          canceller_busy = 1'b0;
          repeat (phase) @(posedge clk);
          #0.1;
          rst_n <= 1'b0;
          @(posedge clk);
          #0.1;
          rst_n <= 1'b1;
        end
      join
      outcomes[response == OKAY]++;
      if (response == OKAY) begin
        check(coefficients[100 + phase] == 32'h5A5A_0000 + 32'(phase), "write answered OKAY was not made");
      end else begin
        check(coefficients[100 + phase] == 32'((100 + phase) * 32'h00010003), "write answered SLVERR was made");
      end
      repeat (4) step_control();
    end
    check(outcomes[0] > 0 && outcomes[1] > 0, "one-cycle core resets gave only one outcome");

    $display("control_port_tb: control reset during a waiting access");
    canceller_busy = 1'b1;
    axi_awvalid <= 1'b1;
    axi_awaddr <= coefficient_address(14);
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h1414_1414;
    repeat (10) step_control();
    ctl_rst_n <= 1'b0;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    repeat (3) step_control();
    check(freeze == 1'b1 && step == 4'd3 && edge_length == 8'd64, "control reset did not restore the registers");
    check(coef_req, "control reset dropped a request before its acknowledge");
    ctl_rst_n <= 1'b1;
    axi_arvalid <= 1'b1;
    axi_araddr <= coefficient_address(15);
    repeat (10) step_control();
    check(!axi_arready, "read accepted before the abandoned request was answered");
    canceller_busy = 1'b0;
    axi_read(coefficient_address(15), 32'(15 * 32'h00010003), OKAY);
    check(coefficients[14] == 32'h1414_1414, "request already raised was not completed");

    $display("control_port_tb: control reset in the cycle a request would start");
    served_before = served;
    axi_awvalid <= 1'b1;
    axi_awaddr <= coefficient_address(16);
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h1616_1616;
    ctl_rst_n <= 1'b0;
    step_control();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    repeat (3) step_control();
    ctl_rst_n <= 1'b1;
    repeat (10) step_control();
    check(served == served_before, "request started at the edge of a control reset");
    check(coefficients[16] == 32'(16 * 32'h00010003), "coefficient written by an access cut by a control reset");

    $display("control_port_tb: control reset with a response pending");
    axi_awvalid <= 1'b1;
    axi_awaddr <= 16'h0000;
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h0000_0700;
    while (!axi_awready) step_control();
    step_control();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    repeat (3) step_control();
    check(axi_bvalid, "write response missing");
    ctl_rst_n <= 1'b0;
    step_control();
    check(!axi_bvalid, "write response kept after an edge with ctl_rst_n low");
    step_control();
    ctl_rst_n <= 1'b1;
    axi_awvalid <= 1'b1;
    axi_awaddr <= 16'h0000;
    axi_wvalid <= 1'b1;
    axi_wdata <= 32'h0000_0200;
    axi_write(16'h0000, 32'h0000_0200, OKAY);
    axi_read(16'h0000, 32'h0000_0200, OKAY);

    $display("control_port_tb: control reset during a read response");
    axi_arvalid <= 1'b1;
    axi_araddr <= 16'h0010;
    while (!axi_arready) step_control();
    step_control();
    axi_arvalid <= 1'b0;
    step_control();
    ctl_rst_n <= 1'b0;
    step_control();
    ctl_rst_n <= 1'b1;
    axi_read(coefficient_address(14), 32'h1414_1414, OKAY);

    $display("control_port_tb: write abandoned behind an abandoned access");
    for (int variant = 0; variant < 3; variant++) begin
      logic first_write;
      int   first_index;
      int   wait_cycles;
      int   start;
      int   first_position;
      int   second_position;
      string what;

      // Variant 1 lets the second write wait longer, and variant 2 abandons a write first
      first_write = variant == 2;
      first_index = first_write ? 1600 : 1800;
      wait_cycles = variant == 1 ? 800 : 40;
      what = $sformatf("%s of %0d then write of 1700 abandoned after %0d cycles", access_name(first_write),
                       first_index, wait_cycles);
      coefficients[first_index] = initial_coefficient(first_index);
      coefficients[1700] = initial_coefficient(1700);
      start = served_log.size();

      // Abandon the first access while it waits for the burst
      canceller_busy = 1'b1;
      present_coefficient(first_write, first_index, 32'h2AAA_6000);
      hold_waiting(150, $sformatf("%s: first access", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the first control reset", what));

      // Abandon the second write while it waits behind the first
      present_coefficient(1'b1, 1700, 32'h7FFF_4000);
      hold_waiting(wait_cycles / 2, $sformatf("%s: second write", what));
      abandon_access();
      hold_waiting(20, $sformatf("%s: after the second control reset", what));

      // End the burst and expect both to be served without a response
      canceller_busy = 1'b0;
      hold_waiting(40, $sformatf("%s: after the burst end", what));
      first_position = served_position(start, first_write, first_index);
      second_position = served_position(start, 1'b1, 1700);
      check(first_position >= 0, $sformatf("%s: first access not served, %0d accesses served", what,
                                           served_log.size() - start));
      check(second_position >= 0, $sformatf("%s: second write not served, %0d accesses served", what,
                                            served_log.size() - start));
      check(second_position < 0 || first_position < second_position,
            $sformatf("%s: served out of order, first at %0d, second at %0d", what, first_position, second_position));
      check(served_log.size() - start == 2, $sformatf("%s: %0d accesses served, expected 2", what,
                                                      served_log.size() - start));
      check(coefficients[1700] == 32'h7FFF_4000, $sformatf("%s: coefficients[1700] holds %h, expected 7fff4000", what,
                                                           coefficients[1700]));
      if (first_write) begin
        check(coefficients[first_index] == 32'h2AAA_6000,
              $sformatf("%s: coefficients[%0d] holds %h, expected 2aaa6000", what, first_index,
                        coefficients[first_index]));
      end
      axi_read(coefficient_address(1700), 32'h7FFF_4000, OKAY);
    end

    $display("control_port_tb: access presented behind two abandoned accesses");
    for (int variant = 0; variant < 4; variant++) begin
      logic        third_write;
      int          phase;
      int          start;
      int          positions [2];
      string       what;

      // Vary the third access and the core edge at which the burst ends
      third_write = variant[0];
      phase = variant[1];
      what = $sformatf("%s of 1900 behind an abandoned read of 1800 and write of 1600, burst end seen at a core edge %s",
                       access_name(third_write), edge_name(phase));
      coefficients[1600] = initial_coefficient(1600);
      coefficients[1800] = initial_coefficient(1800);
      coefficients[1900] = initial_coefficient(1900);
      start = served_log.size();

      // Abandon a read, then a write behind it
      canceller_busy = 1'b1;
      present_coefficient(1'b0, 1800, 32'd0);
      hold_waiting(150, $sformatf("%s: first access", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the first control reset", what));
      present_coefficient(1'b1, 1600, 32'h2AAA_6000);
      hold_waiting(20, $sformatf("%s: second access", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the second control reset", what));

      // Expect the third access refused at once, while the burst holds the coefficients for 100 control cycles more
      fork
        begin
          refused_access(third_write, 1900, 32'h5A5A_1900, what);
          hold_waiting(20, $sformatf("%s: after the refused access", what));
        end
        begin
          repeat (100) step_control();
          repeat (phase) @(posedge clk);
          #0.1;
          canceller_busy = 1'b0;
        end
      join

      // Expect the two abandoned accesses made in order, without a response
      hold_waiting(40, $sformatf("%s: after the burst end", what));
      positions[0] = served_position(start, 1'b0, 1800);
      positions[1] = served_position(start, 1'b1, 1600);
      check(positions[0] >= 0 && positions[1] > positions[0],
            $sformatf("%s: abandoned accesses served at %0d and %0d of %0d accesses", what, positions[0],
                      positions[1], served_log.size() - start));
      check(served_log.size() - start == 2, $sformatf("%s: %0d accesses served, expected 2", what,
                                                      served_log.size() - start));
      check(coefficients[1600] == 32'h2AAA_6000, $sformatf("%s: coefficients[1600] holds %h, expected 2aaa6000", what,
                                                           coefficients[1600]));
      check(coefficients[1900] == initial_coefficient(1900),
            $sformatf("%s: coefficients[1900] holds %h, expected %h", what, coefficients[1900],
                      initial_coefficient(1900)));
      axi_read(coefficient_address(1900), initial_coefficient(1900), OKAY);
      repeat (4) step_control();
    end

    $display("control_port_tb: access presented around the launch of an abandoned write from the pending slot");
    for (int phase = 0; phase < 2; phase++) begin
      int burst_edge;
      int launch_edge;
      int launch_delay;
      int hits;
      int refusals;
      int waits;
      int answer_lead;
      string where;

      // Find the launch of the slot after the burst end, with no access behind it
      where = $sformatf("burst end seen at a core edge %s", edge_name(phase));
      abandon_read_and_write($sformatf("launch, %s", where));
      end_burst_to_launch(phase, burst_edge, launch_edge);
      check(launch_edge >= 0, $sformatf("launch, %s: abandoned write of 1600 never raised", where));
      launch_delay = launch_edge - burst_edge;
      $display("control_port_tb: %s: slot launches at control edge %0d after the burst end", where, launch_delay);
      hold_waiting(20, $sformatf("launch, %s: after the launch", where));
      hits = 0;
      refusals = 0;
      waits = 0;

      for (int variant = 0; variant < 18; variant++) begin
        logic        last_write;
        int          offset;
        int          start;
        int          presented_edge;
        int          answer_edge;
        int          accept_edges;
        int          response_edges;
        int          positions [3];
        logic [1:0]  response;
        logic [31:0] read_data;
        logic [31:0] last_data;
        string       what;

        // Present the access from 4 control cycles before the launch to 4 after
        last_write = variant[0];
        offset = variant / 2 - 4;
        last_data = 32'h1900_0000 + 32'(variant + 32 * phase);
        what = $sformatf("%s of 1900 presented %0d control cycles from the slot's launch, %s", access_name(last_write),
                         offset, where);
        coefficients[1900] = last_write ? initial_coefficient(1900) : last_data;
        start = served_log.size();
        abandon_read_and_write(what);
        launch_edge = -1;
        presented_edge = -1;
        fork
          begin
            repeat (4) step_control();
            end_burst_to_launch(phase, burst_edge, launch_edge);
          end
          begin
            repeat (3 + launch_delay + offset) step_control();
            presented_edge = control_edges + 1;
            axi_access(last_write, coefficient_address(1900), last_data, 100, response, read_data, accept_edges,
                       response_edges);
          end
        join
        hold_waiting(20, $sformatf("%s: after the access", what));

        // Check that the sweep met the launch where it meant to
        check(launch_edge >= 0 && presented_edge - launch_edge == offset,
              $sformatf("%s: presented at control edge %0d, slot launched at %0d", what, presented_edge, launch_edge));
        if (launch_edge >= 0 && presented_edge == launch_edge) begin
          hits++;
        end

        // Expect a refusal before the core answers the read, and a wait once the slot has moved on
        // Between the two, either outcome is allowed, but it must be kept.
        answer_edge = ack_after(burst_edge);
        answer_lead = launch_edge - answer_edge;
        check(answer_edge >= 0 && answer_edge < launch_edge,
              $sformatf("%s: read of 1800 answered at control edge %0d, slot launched at %0d", what, answer_edge,
                        launch_edge));
        if (presented_edge < answer_edge) begin
          check(response == SLVERR,
                $sformatf("%s: presented %0d control edges before the read of 1800 was answered, answered %0d, %s",
                          what, answer_edge - presented_edge, response, "expected SLVERR"));
        end
        if (presented_edge >= launch_edge) begin
          check(response == OKAY, $sformatf("%s: presented after the slot moved on, answered %0d, expected OKAY", what,
                                            response));
        end
        if (response == SLVERR) begin
          refusals++;
        end else if (response == OKAY) begin
          waits++;
        end

        // Check the order and the outcome
        positions[0] = served_position(start, 1'b0, 1800);
        positions[1] = served_position(start, 1'b1, 1600);
        positions[2] = served_position(start, last_write, 1900);
        check(positions[0] >= 0 && positions[1] > positions[0],
              $sformatf("%s: abandoned accesses served at %0d and %0d of %0d accesses", what, positions[0],
                        positions[1], served_log.size() - start));
        check(coefficients[1600] == 32'h2AAA_6000, $sformatf("%s: coefficients[1600] holds %h, expected 2aaa6000", what,
                                                             coefficients[1600]));
        if (response == SLVERR) begin
          check(accept_edges >= 0 && accept_edges <= 2 && response_edges >= 0 && response_edges <= 3,
                $sformatf("%s: refused access accepted after %0d and answered after %0d control edges, expected 2 and 3",
                          what, accept_edges, response_edges));
          check(served_log.size() - start == 2, $sformatf("%s: %0d accesses served after a refusal, expected 2", what,
                                                          served_log.size() - start));
          if (last_write) begin
            check(coefficients[1900] == initial_coefficient(1900),
                  $sformatf("%s: refused write changed coefficients[1900] to %h", what, coefficients[1900]));
          end else begin
            check(read_data == 32'd0, $sformatf("%s: refused read returned %h, expected 0", what, read_data));
          end
        end else begin
          check(response == OKAY, $sformatf("%s: answered %0d, expected OKAY or SLVERR", what, response));
          check(positions[2] > positions[1], $sformatf("%s: served at %0d, %0d and %0d of %0d accesses", what,
                                                       positions[0], positions[1], positions[2],
                                                       served_log.size() - start));
          check(served_log.size() - start == 3, $sformatf("%s: %0d accesses served, expected 3", what,
                                                          served_log.size() - start));
          if (positions[2] >= 0) begin
            if (last_write) begin
              check(last_write_time > served_time[positions[2]],
                    $sformatf("%s: write accepted at %0d ns, made at %0d ns", what, last_write_time,
                              served_time[positions[2]]));
            end else begin
              check(last_read_time > served_time[positions[2]],
                    $sformatf("%s: read accepted at %0d ns, made at %0d ns", what, last_read_time,
                              served_time[positions[2]]));
            end
          end
          check(coefficients[1900] == last_data, $sformatf("%s: coefficients[1900] holds %h, expected %h", what,
                                                           coefficients[1900], last_data));
          if (!last_write) begin
            check(read_data == last_data, $sformatf("%s: read returned %h, expected %h", what, read_data, last_data));
          end
        end

        // Clear an access that the port never answered
        if (response_edges < 0) begin
          abandon_access();
        end
        repeat (4) step_control();
      end
      check(hits == 2, $sformatf("%s: %0d accesses presented in the cycle of the slot's launch, expected 2", where,
                                 hits));
      $display("control_port_tb: %s: the port sees the answer to the read of 1800 %0d control cycles before the launch; %0d accesses refused, %0d let wait",
               where, answer_lead, refusals, waits);
    end

    $display("control_port_tb: third access refused behind two abandoned accesses, then one let wait once the slot moves on");
    for (int variant = 0; variant < 2; variant++) begin
      logic  third_write;
      int    start;
      int    positions [3];
      string what;

      // Refuse a third write, then a third read, while a read and a write behind it are abandoned
      third_write = variant == 0;
      what = $sformatf("third %s of 1700 behind an abandoned read of 1800 and write of 1600", access_name(third_write));
      coefficients[1600] = initial_coefficient(1600);
      coefficients[1700] = initial_coefficient(1700);
      coefficients[1800] = initial_coefficient(1800);
      start = served_log.size();
      canceller_busy = 1'b1;
      present_coefficient(1'b0, 1800, 32'd0);
      hold_waiting(150, $sformatf("%s: read of 1800", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the first control reset", what));
      present_coefficient(1'b1, 1600, 32'h2AAA_6000);
      hold_waiting(20, $sformatf("%s: write of 1600", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the second control reset", what));
      // Expect the third refused at once and a control reset after it to find nothing to abandon, while the burst
      // holds the coefficients for 100 control cycles more
      fork
        begin
          refused_access(third_write, 1700, 32'h7FFF_4000, what);
          register_read_timed(what);
          hold_waiting(20, $sformatf("%s: after the refused access", what));
          abandon_access();
          hold_waiting(20, $sformatf("%s: after the third control reset", what));
        end
        begin
          repeat (100) step_control();
          canceller_busy = 1'b0;
        end
      join

      // Expect the first two made in order and the third nowhere
      hold_waiting(60, $sformatf("%s: after the burst end", what));
      positions[0] = served_position(start, 1'b0, 1800);
      positions[1] = served_position(start, 1'b1, 1600);
      positions[2] = served_position(start, third_write, 1700);
      check(positions[0] >= 0 && positions[1] > positions[0] && positions[2] < 0,
            $sformatf("%s: served at %0d, %0d and %0d of %0d accesses", what, positions[0], positions[1],
                      positions[2], served_log.size() - start));
      check(served_log.size() - start == 2, $sformatf("%s: %0d accesses served, expected 2", what,
                                                      served_log.size() - start));
      check(coefficients[1600] == 32'h2AAA_6000,
            $sformatf("%s: coefficients[1600] holds %h, expected 2aaa6000", what, coefficients[1600]));
      check(coefficients[1700] == initial_coefficient(1700),
            $sformatf("%s: coefficients[1700] holds %h, expected %h", what, coefficients[1700],
                      initial_coefficient(1700)));
      axi_read(coefficient_address(1700), initial_coefficient(1700), OKAY);
      repeat (4) step_control();
    end

    for (int variant = 0; variant < 2; variant++) begin
      logic        next_write;
      int          start;
      int          positions [3];
      logic [31:0] next_data;
      string       what;

      // Abandon a read and a write behind it, and hold the write once the core has answered the read
      next_write = variant == 0;
      next_data = next_write ? 32'h7FFF_4000 : initial_coefficient(1700);
      what = $sformatf("%s of 1700 presented once the slot has moved on to the abandoned write of 1600",
                       access_name(next_write));
      coefficients[1600] = initial_coefficient(1600);
      coefficients[1700] = initial_coefficient(1700);
      coefficients[1800] = initial_coefficient(1800);
      start = served_log.size();
      canceller_busy = 1'b1;
      present_coefficient(1'b0, 1800, 32'd0);
      hold_waiting(150, $sformatf("%s: read of 1800", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the first control reset", what));
      present_coefficient(1'b1, 1600, 32'h2AAA_6000);
      hold_waiting(20, $sformatf("%s: write of 1600", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the second control reset", what));
      canceller_busy = 1'b0;
      for (int waited = 0; waited < 200 && served_log.size() == start; waited++) begin
        @(posedge clk);
        #0.1;
      end
      canceller_busy = 1'b1;
      hold_waiting(20, $sformatf("%s: after the read of 1800", what));
      check(served_log.size() - start == 1 && served_position(start, 1'b0, 1800) == start,
            $sformatf("%s: %0d accesses served before the second hold, expected the read of 1800", what,
                      served_log.size() - start));
      check(coef_req && coef_write && coef_index == 11'd1600,
            $sformatf("%s: abandoned write of 1600 not raised to the core once the read was answered", what));

      // Expect the new access to wait, behind the raised write, and be made after it
      fork
        if (next_write) begin
          axi_write(coefficient_address(1700), next_data, OKAY, 400);
        end else begin
          axi_read(coefficient_address(1700), next_data, OKAY, 400);
        end
        begin
          hold_waiting(100, $sformatf("%s: waiting access", what));
          canceller_busy = 1'b0;
        end
      join
      positions[0] = served_position(start, 1'b0, 1800);
      positions[1] = served_position(start, 1'b1, 1600);
      positions[2] = served_position(start, next_write, 1700);
      check(positions[0] >= 0 && positions[1] > positions[0] && positions[2] > positions[1],
            $sformatf("%s: served at %0d, %0d and %0d of %0d accesses", what, positions[0], positions[1],
                      positions[2], served_log.size() - start));
      check(served_log.size() - start == 3, $sformatf("%s: %0d accesses served, expected 3", what,
                                                      served_log.size() - start));
      if (positions[2] >= 0) begin
        if (next_write) begin
          check(last_write_time > served_time[positions[2]],
                $sformatf("%s: write accepted at %0d ns, made at %0d ns", what, last_write_time,
                          served_time[positions[2]]));
        end else begin
          check(last_read_time > served_time[positions[2]],
                $sformatf("%s: read accepted at %0d ns, made at %0d ns", what, last_read_time,
                          served_time[positions[2]]));
        end
      end
      check(coefficients[1600] == 32'h2AAA_6000,
            $sformatf("%s: coefficients[1600] holds %h, expected 2aaa6000", what, coefficients[1600]));
      check(coefficients[1700] == next_data,
            $sformatf("%s: coefficients[1700] holds %h, expected %h", what, coefficients[1700], next_data));
      repeat (4) step_control();
    end

    $display("control_port_tb: one-cycle core reset against an access waiting behind an abandoned one");
    for (int variant = 0; variant < 8; variant++) begin
      logic       second_write;
      int         phase;
      logic       release_at_reset;
      string      what;

      // Vary the access, the core edge of the reset and whether the reset ends the burst
      second_write = variant[0];
      phase = variant[1];
      release_at_reset = variant[2];
      what = $sformatf("%s of 1700 behind an abandoned read, reset low at a core edge %s, burst %s",
                       access_name(second_write), edge_name(phase),
                       burst_name(release_at_reset));
      coefficients[1700] = initial_coefficient(1700);
      coefficients[1800] = initial_coefficient(1800);

      // Abandon a read while it waits for the burst
      canceller_busy = 1'b1;
      present_coefficient(1'b0, 1800, 32'd0);
      hold_waiting(150, $sformatf("%s: abandoned read", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the control reset", what));
      served_before = served;

      // Reset the core for one core cycle 500 cycles after the access is presented
      fork
        if (second_write) begin
          axi_write(coefficient_address(1700), 32'h7FFF_4000, SLVERR, 400);
        end else begin
          axi_read(coefficient_address(1700), 32'd0, SLVERR, 400);
        end
        begin
          hold_waiting(250, $sformatf("%s: waiting access", what));
          repeat (phase) @(posedge clk);
          #0.1;
          rst_n <= 1'b0;
          @(posedge clk);
          #0.1;
          rst_n <= 1'b1;
          if (release_at_reset) begin
            canceller_busy = 1'b0;
          end
        end
      join

      // End the burst and expect nothing made after the reset
      canceller_busy = 1'b0;
      repeat (40) step_control();
      check(coefficients[1700] == initial_coefficient(1700),
            $sformatf("%s: coefficients[1700] holds %h, expected %h", what, coefficients[1700],
                      initial_coefficient(1700)));
      check(served == served_before, $sformatf("%s: %0d accesses served after the core reset", what,
                                               served - served_before));

      // Clear any response left by a failed variant
      abandon_access();
      repeat (4) step_control();
    end

    $display("control_port_tb: write waiting behind an abandoned access");
    for (int variant = 0; variant < 4; variant++) begin
      logic  first_write;
      int    first_index;
      int    phase;
      int    start;
      int    first_position;
      int    second_position;
      string what;

      // Vary the abandoned access and the core edge at which the burst ends
      first_write = variant[0];
      first_index = first_write ? 1600 : 1800;
      phase = variant[1];
      what = $sformatf("write of 1700 behind an abandoned %s of %0d, burst end seen at a core edge %s",
                       access_name(first_write), first_index,
                       edge_name(phase));
      coefficients[first_index] = initial_coefficient(first_index);
      coefficients[1700] = initial_coefficient(1700);
      start = served_log.size();

      // Abandon the first access while it waits for the burst
      canceller_busy = 1'b1;
      present_coefficient(first_write, first_index, 32'h2AAA_6000);
      hold_waiting(150, $sformatf("%s: first access", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the control reset", what));

      // Present the write and end the burst while it waits
      fork
        axi_write(coefficient_address(1700), 32'h7FFF_4000, OKAY, 400);
        begin
          hold_waiting(100, $sformatf("%s: waiting write", what));
          repeat (phase) @(posedge clk);
          #0.1;
          canceller_busy = 1'b0;
        end
      join

      // Check the order and that the write was accepted only once made
      first_position = served_position(start, first_write, first_index);
      second_position = served_position(start, 1'b1, 1700);
      check(first_position >= 0 && second_position > first_position,
            $sformatf("%s: served at %0d and %0d of %0d accesses", what, first_position, second_position,
                      served_log.size() - start));
      check(served_log.size() - start == 2, $sformatf("%s: %0d accesses served, expected 2", what,
                                                      served_log.size() - start));
      if (second_position >= 0) begin
        check(last_write_time > served_time[second_position],
              $sformatf("%s: write accepted at %0d ns, made at %0d ns", what, last_write_time,
                        served_time[second_position]));
      end
      check(coefficients[1700] == 32'h7FFF_4000, $sformatf("%s: coefficients[1700] holds %h, expected 7fff4000", what,
                                                           coefficients[1700]));
      if (first_write) begin
        check(coefficients[first_index] == 32'h2AAA_6000,
              $sformatf("%s: coefficients[%0d] holds %h, expected 2aaa6000", what, first_index,
                        coefficients[first_index]));
      end
      repeat (4) step_control();
    end

    $display("control_port_tb: core reset with a write abandoned behind an abandoned access");
    for (int variant = 0; variant < 2; variant++) begin
      logic  first_write;
      int    first_index;
      string what;

      first_write = variant[0];
      first_index = first_write ? 1600 : 1800;
      what = $sformatf("write of 1700 abandoned behind an abandoned %s of %0d", access_name(first_write),
                       first_index);
      coefficients[first_index] = initial_coefficient(first_index);
      coefficients[1700] = initial_coefficient(1700);
      served_before = served;

      // Abandon both accesses while they wait for the burst
      canceller_busy = 1'b1;
      present_coefficient(first_write, first_index, 32'h2AAA_6000);
      hold_waiting(150, $sformatf("%s: first access", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the first control reset", what));
      present_coefficient(1'b1, 1700, 32'h7FFF_4000);
      hold_waiting(20, $sformatf("%s: second write", what));
      abandon_access();
      hold_waiting(10, $sformatf("%s: after the second control reset", what));

      // Reset the core for three control cycles, then end the burst
      rst_n <= 1'b0;
      repeat (3) step_control();
      rst_n <= 1'b1;
      hold_waiting(10, $sformatf("%s: after the core reset", what));
      canceller_busy = 1'b0;
      hold_waiting(40, $sformatf("%s: after the burst end", what));
      check(served == served_before, $sformatf("%s: %0d accesses served after the core reset", what,
                                               served - served_before));
      check(coefficients[1700] == initial_coefficient(1700),
            $sformatf("%s: coefficients[1700] holds %h, expected %h", what, coefficients[1700],
                      initial_coefficient(1700)));
      check(coefficients[first_index] == initial_coefficient(first_index),
            $sformatf("%s: coefficients[%0d] holds %h, expected %h", what, first_index, coefficients[first_index],
                      initial_coefficient(first_index)));
      axi_read(coefficient_address(1700), initial_coefficient(1700), OKAY);
    end

    repeat (10) step_control();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("control_port_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
