// Four-state reset testbench

`timescale 1ps/1fs

module reset_xcheck_tb;

  // A control output must be known from this edge of its own clock at which its reset is sampled low
  localparam int Allowance = 4;
  localparam int ResetCycles = 16;
  localparam int IdleCycles = 64;
  localparam int AccessTimeout = 64;
  localparam real CoreHalfPeriod = 488.28125;
  localparam int Outputs = 7;
  localparam int CoreOutputs = 2;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;
  logic        axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = 16'd0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = 32'd0;
  logic        axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = 16'd0;

  wire         ref_ready;
  wire         clean_valid;
  wire [31:0]  clean_data;
  wire [7:0]   clean_tag;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire [15:0]  scan_out;
  wire [Outputs-1:0] outputs = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, clean_valid, ref_ready};
  string       output_names [Outputs] = '{"ref_ready", "clean_valid", "axi_awready", "axi_wready", "axi_bvalid",
                                          "axi_arready", "axi_rvalid"};

  int          core_cycle = 0;
  int          core_reset_edges = 0;
  int          control_reset_edges = 0;
  bit          core_checked = 1'b0;
  bit          control_checked = 1'b0;
  int          known_from [Outputs];
  bit          watched [Outputs];
  int          reported_phase [Outputs + 2];
  int          x_samples = 0;
  int          failures = 0;
  string       phase = "power-up";
  int          phase_number = 0;
  string       order;

  echo_canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(1'b0),
    .rx_data(32'd0),
    .rx_tag(8'd0),
    .window_valid(1'b0),
    .window_tag(8'd0),
    .window_offset(12'd0),
    .ref_valid(1'b0),
    .ref_data(32'd0),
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
    .axi_wstrb(4'hf),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Run both clocks from one source, with the control clock at half the core rate
  initial begin
    forever begin
      #(CoreHalfPeriod);
      clk = 1'b1;
      ctl_clk = (core_cycle % 2 == 0);
      #(CoreHalfPeriod);
      clk = 1'b0;
      core_cycle++;
    end
  end

  // Count the edges at which each reset is sampled low
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges == Allowance) begin
        core_checked = 1'b1;
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0) begin
      control_reset_edges++;
      if (control_reset_edges == Allowance) begin
        control_checked = 1'b1;
      end
    end
  end

  // Sample the control outputs in the middle of every core cycle
  task automatic judge(input int index, input string name, input logic [1:0] value, input int width,
                       input bit checked);
    if (checked && $isunknown(value)) begin
      x_samples++;
      if (reported_phase[index] != phase_number) begin
        reported_phase[index] = phase_number;
        if (width == 1) begin
          $display("FAIL %s is %b in core cycle %0d (%s)", name, value[0], core_cycle, phase);
        end else begin
          $display("FAIL %s is %b in core cycle %0d (%s)", name, value, core_cycle, phase);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    for (int index = 0; index < Outputs; index++) begin
      judge(index, output_names[index], {1'b0, outputs[index]}, 1,
            index < CoreOutputs ? core_checked : control_checked);
      if (watched[index] && known_from[index] < 0 && !$isunknown(outputs[index])) begin
        known_from[index] = index < CoreOutputs ? core_reset_edges : control_reset_edges;
      end
    end
    judge(Outputs, "axi_bresp", axi_bresp, 2, control_checked && axi_bvalid === 1'b1);
    judge(Outputs + 1, "axi_rresp", axi_rresp, 2, control_checked && axi_rvalid === 1'b1);
  end

  // Apply one or both resets, then idle
  task automatic apply_reset(input bit core, input bit control, input string name);
    phase = name;
    phase_number++;
    $display("reset xcheck: %s asserted at core cycle %0d", name, core_cycle);
    @(negedge clk);
    core_reset_edges = 0;
    control_reset_edges = 0;
    for (int index = 0; index < Outputs; index++) begin
      watched[index] = index < CoreOutputs ? core : control;
      known_from[index] = -1;
    end
    if (core) rst_n = 1'b0;
    if (control) ctl_rst_n = 1'b0;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    for (int index = 0; index < Outputs; index++) begin
      if (watched[index]) begin
        if (known_from[index] < 0) begin
          $display("reset xcheck: %s: %s still unknown at the end of the reset", name, output_names[index]);
        end else begin
          $display("reset xcheck: %s: %s known from edge %0d of the reset", name, output_names[index],
                   known_from[index]);
        end
      end
      watched[index] = 1'b0;
    end
    phase = {name, " released"};
    phase_number++;
    $display("reset xcheck: %s released at core cycle %0d", name, core_cycle);
  endtask

  task automatic idle();
    repeat (IdleCycles) @(negedge clk);
  endtask

  task automatic report_outputs(input string name);
    $display("reset xcheck: %0d cycles after %s: ref_ready=%b clean_valid=%b axi_awready=%b axi_wready=%b axi_bvalid=%b axi_arready=%b axi_rvalid=%b",
             IdleCycles, name, ref_ready, clean_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
  endtask

  // Make one AXI access, sampling the outputs in the middle of each control cycle
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < AccessTimeout);
    @(posedge ctl_clk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < AccessTimeout);
    if (waited >= AccessTimeout) begin
      failures++;
      $display("FAIL write to 0x%04h got no response in %0d control cycles", address, AccessTimeout);
    end else begin
      $display("reset xcheck: write to 0x%04h answered %b after %0d control cycles", address, axi_bresp, waited);
    end
    @(posedge ctl_clk);
    #1;
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AccessTimeout);
    @(posedge ctl_clk);
    #1;
    axi_arvalid = 1'b0;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < AccessTimeout);
    if (waited >= AccessTimeout) begin
      failures++;
      $display("FAIL read of 0x%04h got no response in %0d control cycles", address, AccessTimeout);
    end else begin
      $display("reset xcheck: read of 0x%04h answered %b with data %h after %0d control cycles",
               address, axi_rresp, axi_rdata, waited);
    end
    @(posedge ctl_clk);
    #1;
  endtask

  // Reset each domain alone, in the given order, then both together
  initial begin
    if (!$value$plusargs("order=%s", order) || (order != "core" && order != "control")) begin
      $display("FAIL testbench needs +order=core or +order=control");
      $finish;
    end
    $display("reset xcheck: every flop starts unknown; %s reset first", order);
    repeat (4) @(negedge clk);
    if (order == "core") begin
      apply_reset(1'b1, 1'b0, "rst_n alone");
      idle();
      report_outputs("rst_n alone");
      apply_reset(1'b0, 1'b1, "ctl_rst_n alone");
      idle();
      report_outputs("ctl_rst_n alone");
    end else begin
      apply_reset(1'b0, 1'b1, "ctl_rst_n alone");
      idle();
      report_outputs("ctl_rst_n alone");
      apply_reset(1'b1, 1'b0, "rst_n alone");
      idle();
      report_outputs("rst_n alone");
    end
    apply_reset(1'b1, 1'b1, "both resets");
    idle();
    report_outputs("both resets");

    // Access registers, a counter, an unmapped address and a coefficient
    phase = "accesses after both resets";
    phase_number++;
    axi_write(16'h0004, 32'd32);
    axi_read(16'h0000);
    axi_read(16'h0004);
    axi_read(16'h0010);
    axi_read(16'hfff0);
    axi_write(16'h8000, 32'h00004000);
    axi_read(16'h8000);
    idle();
    report_outputs("the accesses");
    $display("reset xcheck: done, %0d unknown samples of control outputs, %0d access failures", x_samples, failures);
    $finish;
  end

endmodule
