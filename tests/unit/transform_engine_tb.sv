// Transform engine unit testbench

`timescale 1ns/1ps

module transform_engine_tb #(
  parameter int ENGINE_WIDTH = 4
);

  localparam int N = 2048;
  localparam int RING_ROWS = 1024;
  localparam int CASE_FIELDS = 8;
  localparam int MAX_CASES = 64;
  localparam int MAX_WRITES = 4096;
  localparam int NO_ABORT = 'hFFFF;
  localparam int UNITS = ENGINE_WIDTH / 4;
  localparam int PASS_LENGTH = 512 / UNITS + 20;
  localparam int SUM_PASS_LENGTH = 532;
  localparam int SUM_PASS = 11;

  logic clk = 1'b0;
  logic rst_n_q = 1'b0;

  always #0.5 clk = ~clk;

  // Engine ports
  logic              start = 1'b0;
  logic [11:0]       start_offset = '0;
  logic [7:0]        start_edge = '0;
  logic              abort = 1'b0;
  logic              busy;
  logic              done;
  logic              edge_reads_done;
  logic              ring_wr_valid = 1'b0;
  logic [9:0]        ring_wr_row = '0;
  logic [127:0]      ring_wr_data = '0;
  logic              ring_wr_ready;
  logic              spec_rd_valid = 1'b0;
  logic [10:0]       spec_rd_index = '0;
  logic [31:0]       spec_rd_s;
  logic [31:0]       spec_rd_r;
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

  transform_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) dut (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .scan_en         (1'b0),
    .start           (start),
    .start_offset    (start_offset),
    .start_edge      (start_edge),
    .abort           (abort),
    .busy            (busy),
    .done            (done),
    .edge_reads_done (edge_reads_done),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_row     (ring_wr_row),
    .ring_wr_data    (ring_wr_data),
    .ring_wr_ready   (ring_wr_ready),
    .spec_rd_valid   (spec_rd_valid),
    .spec_rd_index   (spec_rd_index),
    .spec_rd_s       (spec_rd_s),
    .spec_rd_r       (spec_rd_r),
    .hist_ce         (hist_ce),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .hist_rdata      (hist_rdata),
    .work_ce         (work_ce),
    .work_we         (work_we),
    .work_addr       (work_addr),
    .work_wdata      (work_wdata),
    .work_rdata      (work_rdata)
  );

  // Macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_256x128 u_history (
      .clk   (clk),
      .ce    (hist_ce[macro]),
      .we    (hist_we[macro]),
      .addr  (hist_addr[macro]),
      .wdata (hist_wdata[macro]),
      .rdata (hist_rdata[macro])
    );

    sram_256x128 u_working (
      .clk   (clk),
      .ce    (work_ce[macro]),
      .we    (work_we[macro]),
      .addr  (work_addr[macro]),
      .wdata (work_wdata[macro]),
      .rdata (work_rdata[macro])
    );
  end

  // Vectors
  logic [127:0] ring_image [RING_ROWS];
  logic [31:0]  case_words [MAX_CASES * CASE_FIELDS];
  logic [31:0]  write_rows [MAX_WRITES];
  logic [127:0] write_data [MAX_WRITES];
  logic [31:0]  expected [MAX_CASES * 2 * N];
  logic [31:0]  case_count [1];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors > 20) begin
      $finish;
    end
  endtask

  // Ring writer: presents its queue and advances on each grant
  int  write_next = 0;
  int  write_end = 0;
  int  writes_made = 0;
  int  writes_waited = 0;

  always @(negedge clk) begin
    if (write_next < write_end) begin
      ring_wr_valid = 1'b1;
      ring_wr_row = write_rows[write_next][9:0];
      ring_wr_data = write_data[write_next];
      #0.1;
      if (ring_wr_ready) begin
        write_next++;
        writes_made++;
      end else begin
        writes_waited++;
      end
    end else begin
      ring_wr_valid = 1'b0;
    end
  end

  // Check that the engine touches no macro while it is not busy
  always @(negedge clk) begin
    #0.2;
    if (rst_n_q && !busy) begin
      if (work_we != '0 || (!spec_rd_valid && work_ce != '0)) begin
        fail("working macro access while idle");
      end
      if ((hist_ce & ~hist_we) != '0) begin
        fail("history read while idle");
      end
    end
  end

  // Count the engine's pulses
  int dones = 0;
  int edge_pulses = 0;
  int done_cycle = 0;
  int edge_cycle = 0;

  always @(negedge clk) begin
    if (done) begin
      dones++;
      done_cycle = cycle;
    end
    if (edge_reads_done) begin
      edge_pulses++;
      edge_cycle = cycle;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Load the whole ring while the engine is idle
  task automatic load_ring();
    for (int row = 0; row < RING_ROWS; row++) begin
      write_rows[MAX_WRITES - 1] = 32'(row);
      write_data[MAX_WRITES - 1] = ring_image[row];
      write_next = MAX_WRITES - 1;
      write_end = MAX_WRITES;
      @(negedge clk);
      #0.3;
      while (write_next < write_end) begin
        @(negedge clk);
        #0.3;
      end
    end
  endtask

  // Read every S[k] and R[k] in a shuffled order and check each two cycles after its request
  task automatic read_spectra(input int number);
    int order [N];
    int mismatches = 0;
    logic       pending_valid [3];
    int         pending_index [3];
    int         issued = 0;

    for (int k = 0; k < N; k++) begin
      order[k] = k;
    end
    order.shuffle();
    for (int stage = 0; stage < 3; stage++) begin
      pending_valid[stage] = 1'b0;
    end

    while (issued < N || pending_valid[0] || pending_valid[1]) begin
      @(negedge clk);
      if (pending_valid[1]) begin
        if (spec_rd_s !== expected[number * 2 * N + pending_index[1]]
            || spec_rd_r !== expected[number * 2 * N + N + pending_index[1]]) begin
          if (mismatches < 5) begin
            $display("  k %0d: S %h R %h, expected S %h R %h", pending_index[1], spec_rd_s, spec_rd_r,
                     expected[number * 2 * N + pending_index[1]], expected[number * 2 * N + N + pending_index[1]]);
          end
          mismatches++;
        end
      end
      pending_valid[1] = pending_valid[0];
      pending_index[1] = pending_index[0];
      if (issued < N && $urandom_range(7) != 0) begin
        spec_rd_valid = 1'b1;
        spec_rd_index = 11'(order[issued]);
        pending_valid[0] = 1'b1;
        pending_index[0] = order[issued];
        issued++;
      end else begin
        spec_rd_valid = 1'b0;
        pending_valid[0] = 1'b0;
      end
    end
    spec_rd_valid = 1'b0;

    if (mismatches != 0) begin
      fail($sformatf("window %0d: %0d of %0d spectrum pairs differ from the model", number, mismatches, N));
    end else begin
      $display("  window %0d: all %0d S and R values match the model", number, N);
    end
  endtask

  // Run one window
  int window_cycles = -1;

  task automatic run_window(input int number);
    int offset;
    int edge_length;
    int stop_pass;
    int stop_cycle;
    int stop_is_reset;
    int first_write;
    int write_count;
    int check;
    int start_cycle;
    int stop_after;
    int dones_before;
    int edges_before;
    int elapsed;

    offset = case_words[number * CASE_FIELDS + 0];
    edge_length = case_words[number * CASE_FIELDS + 1];
    stop_pass = case_words[number * CASE_FIELDS + 2];
    stop_cycle = case_words[number * CASE_FIELDS + 3];
    stop_is_reset = case_words[number * CASE_FIELDS + 4];
    first_write = case_words[number * CASE_FIELDS + 5];
    write_count = case_words[number * CASE_FIELDS + 6];
    check = case_words[number * CASE_FIELDS + 7];
    $display("window %0d: offset %0d, edge %0d", number, offset, edge_length);

    // Start it
    dones_before = dones;
    edges_before = edge_pulses;
    @(negedge clk);
    start = 1'b1;
    start_offset = 12'(offset);
    start_edge = 8'(edge_length);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      fail("busy did not rise after start");
    end
    write_next = first_write;
    write_end = first_write + write_count;

    if (stop_pass != NO_ABORT) begin
      // Stop it part way
      stop_after = stop_pass * PASS_LENGTH + stop_cycle;
      if (stop_pass > SUM_PASS) begin
        stop_after += SUM_PASS_LENGTH - PASS_LENGTH;
      end
      wait_cycles(stop_after - 1);
      if (stop_is_reset != 0) begin
        $display("  core reset %0d cycles after start", cycle - start_cycle);
        rst_n_q = 1'b0;
        wait_cycles(3);
        rst_n_q = 1'b1;
      end else begin
        $display("  abort %0d cycles after start", cycle - start_cycle);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
      end
      if (busy) begin
        fail("busy still high after the stop");
      end
      wait_cycles(30);
      if (dones != dones_before) begin
        fail("done after a stop");
      end
      return;
    end

    // Wait for the last write
    while (dones == dones_before) begin
      @(negedge clk);
      if (cycle - start_cycle > 20000) begin
        fail("no done");
        return;
      end
    end
    elapsed = done_cycle - start_cycle;
    @(negedge clk);
    if (busy) begin
      fail("busy still high after done");
    end
    if (dones != dones_before + 1) begin
      fail("more than one done");
    end
    if (edge_pulses != edges_before + 1 || edge_cycle >= done_cycle) begin
      fail("edge reads done missing, repeated or late");
    end
    if (window_cycles >= 0 && elapsed != window_cycles) begin
      fail($sformatf("window took %0d cycles, earlier ones %0d", elapsed, window_cycles));
    end
    window_cycles = elapsed;
    $display("  done %0d cycles after start, edge reads done after %0d; %0d ring writes, %0d cycles waited",
             elapsed, edge_cycle - start_cycle, write_next - first_write, writes_waited);
    writes_waited = 0;

    // Finish the ring writes, then read the spectra
    while (write_next < write_end) begin
      @(negedge clk);
    end
    wait_cycles(2);
    if (check != 0) begin
      read_spectra(number);
    end
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/engine/vectors";
    end
    $display("transform engine bench, ENGINE_WIDTH %0d, vectors from %s", ENGINE_WIDTH, path);
    $readmemh({path, "/ring.hex"}, ring_image);
    $readmemh({path, "/cases.hex"}, case_words);
    $readmemh({path, "/write_rows.hex"}, write_rows);
    $readmemh({path, "/write_data.hex"}, write_data);
    $readmemh({path, "/expected.hex"}, expected);
    $readmemh({path, "/count.hex"}, case_count);

    wait_cycles(4);
    rst_n_q = 1'b1;
    wait_cycles(2);

    $display("loading the history ring");
    load_ring();

    for (int number = 0; number < int'(case_count[0]); number++) begin
      run_window(number);
    end

    $display("transform cycles per window at ENGINE_WIDTH %0d: %0d", ENGINE_WIDTH, window_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
