// Echo canceller top level

`ifndef ECHO_ENGINE_WIDTH
`define ECHO_ENGINE_WIDTH 4
`endif

module echo_canceller #(
  parameter int ENGINE_WIDTH = `ECHO_ENGINE_WIDTH
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [7:0]  rx_tag,

  input  logic        window_valid,
  input  logic [7:0]  window_tag,
  input  logic [11:0] window_offset,

  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  output logic        ref_ready,

  output logic        clean_valid,
  output logic [31:0] clean_data,
  output logic [7:0]  clean_tag,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic              core_rst_n_q;

  logic              ring_wr_valid;
  logic [9:0]        ring_wr_row;
  logic [127:0]      ring_wr_data;
  logic              ring_wr_ready;

  logic              engine_start;
  logic [11:0]       engine_offset;
  logic [7:0]        engine_edge;
  logic              engine_abort;
  logic              engine_busy;
  logic              engine_done;
  logic              engine_edge_reads_done;

  logic              owner_prepared;
  logic [7:0]        owner_tag;
  logic              flush;
  logic              queue_ready;

  logic              burst_start;
  logic [7:0]        burst_tag;
  logic              burst_cancelled;
  logic              burst_end;
  logic [7:0]        burst_end_tag;
  logic              burst_end_cancelled;
  logic              burst_expires;

  logic              spec_rd_valid;
  logic [10:0]       spec_rd_index;
  logic [31:0]       spec_rd_s;
  logic [31:0]       spec_rd_r;

  logic [3:0]        step;
  logic              freeze;
  logic [7:0]        edge_length;
  logic [9:0][15:0]  counter_values;

  logic              coef_req;
  logic              coef_write;
  logic [10:0]       coef_index;
  logic [31:0]       coef_wdata;
  logic              coef_ack;
  logic              coef_writing;
  logic [31:0]       coef_rdata;

  logic [3:0]        hist_ce;
  logic [3:0]        hist_we;
  logic [3:0][7:0]   hist_addr;
  logic [3:0][127:0] hist_wdata;
  logic [3:0][127:0] hist_rdata;

  logic [3:0]        work_ce;
  logic [3:0]        work_we;
  logic [3:0][7:0]   work_addr;
  logic [3:0][127:0] work_wdata;
  logic [3:0][127:0] work_rdata;

  logic [1:0]        coef_mem_ce;
  logic [1:0]        coef_mem_we;
  logic [1:0][7:0]   coef_mem_addr;
  logic [1:0][127:0] coef_mem_wdata;
  logic [1:0][127:0] coef_mem_rdata;

  // Register the core reset
  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  transform_engine #(
    .ENGINE_WIDTH(ENGINE_WIDTH)
  ) u_transform_engine (
    .clk(clk),
    .rst_n_q(core_rst_n_q),
    .scan_en(scan_en),
    .start(engine_start),
    .start_offset(engine_offset),
    .start_edge(engine_edge),
    .abort(engine_abort),
    .busy(engine_busy),
    .done(engine_done),
    .edge_reads_done(engine_edge_reads_done),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_row(ring_wr_row),
    .ring_wr_data(ring_wr_data),
    .ring_wr_ready(ring_wr_ready),
    .spec_rd_valid(spec_rd_valid),
    .spec_rd_index(spec_rd_index),
    .spec_rd_s(spec_rd_s),
    .spec_rd_r(spec_rd_r),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .work_ce(work_ce),
    .work_we(work_we),
    .work_addr(work_addr),
    .work_wdata(work_wdata),
    .work_rdata(work_rdata)
  );

  canceller u_canceller (
    .clk(clk),
    .rst_n_q(core_rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_tag(rx_tag),
    .clean_valid(clean_valid),
    .clean_data(clean_data),
    .clean_tag(clean_tag),
    .owner_prepared(owner_prepared),
    .owner_tag(owner_tag),
    .flush(flush),
    .queue_ready(queue_ready),
    .burst_start(burst_start),
    .burst_tag(burst_tag),
    .burst_cancelled(burst_cancelled),
    .burst_end(burst_end),
    .burst_end_tag(burst_end_tag),
    .burst_end_cancelled(burst_end_cancelled),
    .burst_expires(burst_expires),
    .spec_rd_valid(spec_rd_valid),
    .spec_rd_index(spec_rd_index),
    .spec_rd_s(spec_rd_s),
    .spec_rd_r(spec_rd_r),
    .step(step),
    .freeze(freeze),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_writing(coef_writing),
    .coef_rdata(coef_rdata),
    .coef_mem_ce(coef_mem_ce),
    .coef_mem_we(coef_mem_we),
    .coef_mem_addr(coef_mem_addr),
    .coef_mem_wdata(coef_mem_wdata),
    .coef_mem_rdata(coef_mem_rdata)
  );

  boundary_tracker u_boundary_tracker (
    .clk(clk),
    .rst_n_q(core_rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window_tag(window_tag),
    .window_offset(window_offset),
    .rx_valid(rx_valid),
    .rx_tag(rx_tag),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_row(ring_wr_row),
    .ring_wr_data(ring_wr_data),
    .ring_wr_ready(ring_wr_ready),
    .engine_start(engine_start),
    .engine_offset(engine_offset),
    .engine_edge(engine_edge),
    .engine_abort(engine_abort),
    .engine_busy(engine_busy),
    .engine_done(engine_done),
    .engine_edge_reads_done(engine_edge_reads_done),
    .owner_prepared(owner_prepared),
    .owner_tag(owner_tag),
    .flush(flush),
    .burst_start(burst_start),
    .burst_tag(burst_tag),
    .burst_cancelled(burst_cancelled),
    .burst_end(burst_end),
    .burst_end_tag(burst_end_tag),
    .burst_end_cancelled(burst_end_cancelled),
    .burst_expires(burst_expires),
    .edge_length(edge_length),
    .counter_values(counter_values)
  );

  control_port u_control_port (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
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
    .core_rst_n(rst_n),
    .core_rst_n_q(core_rst_n_q),
    .counter_values(counter_values),
    .step(step),
    .freeze(freeze),
    .edge_length(edge_length),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_writing(coef_writing),
    .coef_rdata(coef_rdata)
  );

  // History macros
  sram_256x128 u_history_0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[0]),
    .we(hist_we[0]),
    .addr(hist_addr[0]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[0])
  );

  sram_256x128 u_history_1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[1]),
    .we(hist_we[1]),
    .addr(hist_addr[1]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[1])
  );

  sram_256x128 u_history_2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[2]),
    .we(hist_we[2]),
    .addr(hist_addr[2]),
    .wdata(hist_wdata[2]),
    .rdata(hist_rdata[2])
  );

  sram_256x128 u_history_3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(hist_ce[3]),
    .we(hist_we[3]),
    .addr(hist_addr[3]),
    .wdata(hist_wdata[3]),
    .rdata(hist_rdata[3])
  );

  // Working macros
  sram_256x128 u_working_0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(work_ce[0]),
    .we(work_we[0]),
    .addr(work_addr[0]),
    .wdata(work_wdata[0]),
    .rdata(work_rdata[0])
  );

  sram_256x128 u_working_1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(work_ce[1]),
    .we(work_we[1]),
    .addr(work_addr[1]),
    .wdata(work_wdata[1]),
    .rdata(work_rdata[1])
  );

  sram_256x128 u_working_2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(work_ce[2]),
    .we(work_we[2]),
    .addr(work_addr[2]),
    .wdata(work_wdata[2]),
    .rdata(work_rdata[2])
  );

  sram_256x128 u_working_3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(work_ce[3]),
    .we(work_we[3]),
    .addr(work_addr[3]),
    .wdata(work_wdata[3]),
    .rdata(work_rdata[3])
  );

  // Coefficient macros
  sram_256x128 u_coefficient_0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(coef_mem_ce[0]),
    .we(coef_mem_we[0]),
    .addr(coef_mem_addr[0]),
    .wdata(coef_mem_wdata[0]),
    .rdata(coef_mem_rdata[0])
  );

  sram_256x128 u_coefficient_1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(coef_mem_ce[1]),
    .we(coef_mem_we[1]),
    .addr(coef_mem_addr[1]),
    .wdata(coef_mem_wdata[1]),
    .rdata(coef_mem_rdata[1])
  );

endmodule
