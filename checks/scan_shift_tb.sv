// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MaxCycles = 65536;
  localparam real HalfPeriod = 5.0;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [MaxCycles];
  int          cycles;
  int          trace;
  string       stimulus_file;
  string       trace_file;

  echo_canceller dut (
    .clk(clk),
    .rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_data(32'd0),
    .rx_tag(8'd0),
    .window_valid(1'b0),
    .window_tag(8'd0),
    .window_offset(12'd0),
    .ref_valid(1'b0),
    .ref_data(32'd0),
    .ref_ready(),
    .clean_valid(),
    .clean_data(),
    .clean_tag(),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(1'b1),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(16'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(16'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift with both clocks at the shift period, and record scan_out before each edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("trace=%s", trace_file) || cycles > MaxCycles) begin
      $display("scan shift: testbench needs +cycles (at most %0d), +stimulus and +trace", MaxCycles);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HalfPeriod);
      $fwrite(trace, "%04h\n", scan_out);
      clk = 1'b1;
      ctl_clk = 1'b1;
      #(HalfPeriod);
      clk = 1'b0;
      ctl_clk = 1'b0;
      if (cycle % 256 == 255) begin
        $display("scan shift: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
