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

  function automatic logic [15:0] coefficient_address(input int k);
    return 16'(16'h8000 + 4 * k);
  endfunction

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
