// Boundary tracker unit testbench

`timescale 1ns / 1ps

module tracker_tb;

  localparam int N = 2048;
  localparam int TIMEOUT = 24640;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             rst_n_q;
  logic             scan_en = 1'b0;
  logic             window_valid = 1'b0;
  logic [7:0]       window_tag = '0;
  logic [11:0]      window_offset = '0;
  logic             rx_valid = 1'b0;
  logic [7:0]       rx_tag = '0;
  logic             ref_valid = 1'b0;
  logic [31:0]      ref_data = '0;
  logic             ref_ready;
  logic             ring_wr_valid;
  logic [9:0]       ring_wr_row;
  logic [127:0]     ring_wr_data;
  logic             ring_wr_ready = 1'b1;
  logic             engine_start;
  logic [11:0]      engine_offset;
  logic [7:0]       engine_edge;
  logic             engine_abort;
  logic             engine_busy;
  logic             engine_done;
  logic             engine_edge_reads_done;
  logic             owner_prepared;
  logic [7:0]       owner_tag;
  logic             flush;
  logic             burst_start = 1'b0;
  logic [7:0]       burst_tag = '0;
  logic             burst_cancelled = 1'b0;
  logic             burst_end = 1'b0;
  logic [7:0]       burst_end_tag = '0;
  logic             burst_end_cancelled = 1'b0;
  logic             burst_expires = 1'b0;
  logic [7:0]       edge_length = 8'd64;
  logic [9:0][15:0] counter_values;

  boundary_tracker dut (
    .port_rst_n(rst_n),
    .*
  );

  always #0.5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  int errors = 0;
  int cycle = 0;
  int epoch = 0;

  // Wait for an edge and let the registers settle
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Report a failed check
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("tracker_tb: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Give each reference sample a value from its epoch and index
  function automatic logic [31:0] sample_value(input int sample_epoch, input int index);
    return {sample_epoch[7:0], index[23:0]} ^ 32'h5A3C_0F96;
  endfunction

  // Reference source
  int  sample_count = 0;
  int  sample_target = 0;
  int  sample_gap = 0;
  int  gap_counter = 0;

  always @(posedge clk) begin
    int next_count;
    next_count = sample_count;
    if (!rst_n) begin
      next_count = 0;
    end else if (ref_valid && ref_ready) begin
      next_count = sample_count + 1;
    end
    sample_count = next_count;
    if (ref_valid && ref_ready) begin
      gap_counter = sample_gap;
    end else if (gap_counter > 0) begin
      gap_counter--;
    end
    ref_valid <= (next_count < sample_target) && (gap_counter == 0);
    ref_data <= sample_value(epoch, next_count);
  end

  // Engine model
  int engine_cycles = 600;
  int engine_read_cycles = 300;
  int engine_counter = 0;
  int engine_drain = 0;
  logic engine_running = 1'b0;

  always @(posedge clk) begin
    engine_done <= 1'b0;
    engine_edge_reads_done <= 1'b0;
    if (!rst_n_q) begin
      engine_busy <= 1'b0;
      engine_running <= 1'b0;
      engine_drain = 0;
    end else if (engine_start) begin
      engine_busy <= 1'b1;
      engine_running <= 1'b1;
      engine_counter = 0;
    end else if (engine_abort) begin
      engine_running <= 1'b0;
      engine_drain = 5;
    end else if (engine_drain > 0) begin
      engine_drain--;
      if (engine_drain == 0) begin
        engine_busy <= 1'b0;
      end
    end else if (engine_running) begin
      engine_counter++;
      if (engine_counter == engine_read_cycles) begin
        engine_edge_reads_done <= 1'b1;
      end
      if (engine_counter == engine_cycles) begin
        engine_done <= 1'b1;
        engine_running <= 1'b0;
        engine_busy <= 1'b0;
      end
    end
  end

  // Scoreboard of windows, rows and events
  int  window_start [int];
  int  window_cycle [int];
  int  ring_epoch [1024];
  int  ring_row [1024];
  int  rows_written = 0;
  int  computing = 0;
  int  computing_start = 0;
  int  computing_edge = 0;
  int  computing_cycle = 0;
  int  starts = 0;
  int  total_starts = 0;
  int  aborts = 0;
  int  flushes = 0;
  int  last_start_offset = -1;
  int  last_start_cycle = 0;
  int  last_flush_cycle = 0;
  int  last_descriptor_cycle = 0;
  int  expected_transform = 0;
  int  ready_low_cycles = 0;
  logic previous_rst_n = 1'b0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      ring_epoch[i] = -1;
      ring_row[i] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // Check ref_ready after an edge with rst_n low
    check(previous_rst_n || !ref_ready, "ref_ready high after an edge with rst_n low");
    previous_rst_n = rst_n;

    // Restart the ring rows with the reset
    if (!rst_n_q) begin
      rows_written = 0;
      computing = 0;
    end

    if (window_valid && rst_n) begin
      last_descriptor_cycle = cycle;
      window_cycle[int'(window_offset)] = cycle;
    end

    if (rst_n_q && !ref_ready) begin
      ready_low_cycles++;
    end

    // Check every ring write against the staged samples and the protection
    if (rst_n_q && ring_wr_valid && ring_wr_ready) begin
      check(int'(ring_wr_row) == rows_written % 1024, "ring row out of order");
      for (int lane = 0; lane < 4; lane++) begin
        check(ring_wr_data[32*lane +: 32] == sample_value(epoch, 4 * rows_written + lane), "ring data differs from the samples");
      end
      if (computing != 0) begin
        check(rows_written - 1024 < (computing_start - computing_edge) / 4, "ring write overwrites a row of the computing window");
      end
      ring_epoch[rows_written % 1024] = epoch;
      ring_row[rows_written % 1024] = rows_written;
      rows_written++;
    end

    // Check that a started window has all its samples
    if (rst_n_q && engine_start) begin
      int start;
      int first_row;
      int last_row;
      starts++;
      total_starts++;
      last_start_offset = int'(engine_offset);
      last_start_cycle = cycle;
      check(window_start.exists(int'(engine_offset)), "engine started a window that was never sent");
      start = window_start[int'(engine_offset)];
      computing_cycle = window_cycle[int'(engine_offset)];
      check(int'(engine_edge) == int'(edge_length), "engine edge differs from EDGE");
      check(start - int'(engine_edge) >= 0, "window needs a sample from before the reset");
      first_row = (start - int'(engine_edge)) / 4;
      last_row = (start + N - 1) / 4;
      for (int row = first_row; row <= last_row; row++) begin
        if (ring_epoch[row % 1024] != epoch || ring_row[row % 1024] != row) begin
          check(1'b0, $sformatf("window at %0d started without ring row %0d", start, row));
          break;
        end
      end
      computing = 1;
      computing_start = start;
      computing_edge = int'(engine_edge);
    end

    if (rst_n_q && (engine_edge_reads_done || engine_abort)) begin
      computing = 0;
    end
    if (rst_n_q && engine_abort) begin
      aborts++;
    end
    if (rst_n_q && engine_done) begin
      if (cycle - computing_cycle > expected_transform) begin
        expected_transform = cycle - computing_cycle;
      end
    end
    if (rst_n_q && flush) begin
      flushes++;
      last_flush_cycle = cycle;
    end
  end

  // Automatic burst for each prepared window
  logic auto_bursts = 1'b0;
  int   auto_delay = 20;

  initial begin
    forever begin
      step();
      if (auto_bursts && owner_prepared) begin
        logic [7:0] tag;
        tag = owner_tag;
        repeat (auto_delay) step();
        pulse_burst_start(tag);
        repeat (50) step();
        pulse_burst_end(tag, owner_prepared && owner_tag == tag);
      end
    end
  end

  // Apply a core reset
  task automatic reset_core(input int length);
    step();
    rst_n <= 1'b0;
    repeat (length) step();
    epoch++;
    rst_n <= 1'b1;
    sample_target = 0;
    expected_transform = 0;
    starts = 0;
    aborts = 0;
    flushes = 0;
    window_start.delete();
    window_cycle.delete();
    step();
  endtask

  // Send reference samples until the count reaches a target
  task automatic stream_to(input int target);
    sample_target = target;
    while (sample_count < target) step();
    repeat (4) step();
  endtask

  // Send a window descriptor for an absolute start
  task automatic send_descriptor(input logic [7:0] tag, input int start);
    int offset;
    offset = ((start % 4096) + 4096) % 4096;
    window_start[offset] = start;
    step();
    window_valid <= 1'b1;
    window_tag <= tag;
    window_offset <= 12'(offset);
    step();
    window_valid <= 1'b0;
  endtask

  // Send a descriptor for a lead against the current count
  task automatic send_lead(input logic [7:0] tag, input int lead);
    send_descriptor(tag, sample_count - N - lead);
  endtask

  // Pulse the burst events of the canceller
  task automatic pulse_burst_start(input logic [7:0] tag);
    burst_start <= 1'b1;
    burst_tag <= tag;
    burst_cancelled <= owner_prepared && (owner_tag == tag);
    step();
    burst_start <= 1'b0;
    burst_cancelled <= 1'b0;
  endtask

  task automatic pulse_burst_end(input logic [7:0] tag, input logic cancelled);
    burst_end <= 1'b1;
    burst_end_tag <= tag;
    burst_end_cancelled <= cancelled;
    step();
    burst_end <= 1'b0;
    burst_end_cancelled <= 1'b0;
  endtask

  // Send a burst of received subcarriers with a fixed spacing
  task automatic send_subcarriers(input logic [7:0] tag, input int count, input int spacing);
    for (int k = 0; k < count; k++) begin
      rx_valid <= 1'b1;
      rx_tag <= tag;
      step();
      rx_valid <= 1'b0;
      repeat (spacing - 1) step();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  // Step until the next edge is the given one
  task automatic wait_for_edge(input int edge_number);
    check(cycle < edge_number, $sformatf("schedule reached edge %0d late, at edge %0d", edge_number, cycle));
    while (cycle < edge_number - 1) step();
  endtask

  // Send one subcarrier sampled at the given edge
  task automatic send_subcarrier_at(input logic [7:0] tag, input int edge_number);
    wait_for_edge(edge_number);
    send_subcarriers(tag, 1, 1);
  endtask

  // Send a descriptor sampled at the given edge
  task automatic send_descriptor_at(input logic [7:0] tag, input int edge_number);
    wait_for_edge(edge_number - 1);
    send_descriptor(tag, 0);
  endtask

  // Pulse the canceller's limit for a burst whose first subcarrier was
  // sampled at the given edge, in the cycle that classifies a subcarrier
  // taken 4,097 edges later
  task automatic expire_burst(input int first_edge);
    wait_for_edge(first_edge + 4098);
    burst_expires <= 1'b1;
    step();
    burst_expires <= 1'b0;
  endtask

  task automatic wait_prepared(input int limit);
    int waited;
    waited = 0;
    while (!owner_prepared && waited < limit) begin
      step();
      waited++;
    end
    check(owner_prepared, "window never became prepared");
  endtask

  task automatic check_counter(input int index, input int expected, input string name);
    check(int'(counter_values[index]) == expected,
          $sformatf("%s is %0d, expected %0d", name, counter_values[index], expected));
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("tracker_tb: FAIL watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int count;
    int starts_before;
    int origin;
    int resumed;
    int resume_offsets [2] = '{12500, 13990};
    int spacings [3] = '{800, 100, 1599};

    $display("tracker_tb: reset and ref_ready");
    reset_core(3);
    check(ref_ready, "ref_ready low in the first cycle after the reset");
    stream_to(40);
    sample_target = 1000;
    wait_cycles(5);
    rst_n <= 1'b0;
    step();
    check(!ref_ready, "ref_ready high after an edge with rst_n low");
    step();
    check(!ref_ready, "ref_ready high during the reset");
    epoch++;
    window_start.delete();
    window_cycle.delete();
    sample_target = 0;
    rst_n <= 1'b1;
    step();
    check(ref_ready, "ref_ready low in the first cycle after the reset");
    stream_to(16);
    check(rows_written == 4, $sformatf("%0d rows written after 16 samples", rows_written));
    check_counter(3, 0, "WINDOWS_STALE");

    $display("tracker_tb: stale before the reset");
    stream_to(100);
    send_descriptor(8'd1, -10);
    send_descriptor(8'd2, 30);
    wait_cycles(20);
    check_counter(3, 2, "WINDOWS_STALE");
    check(starts == 0, "a stale window started");

    $display("tracker_tb: waiting window");
    send_descriptor(8'd3, 64);
    stream_to(2111);
    wait_cycles(50);
    check(starts == 0, "window started before its last sample was written");
    stream_to(2112);
    wait_cycles(5);
    check(starts == 1 && last_start_offset == 64, "waiting window did not start on its last sample");
    wait_prepared(1000);
    check(owner_tag == 8'd3, "prepared window has the wrong tag");
    pulse_burst_start(8'd3);
    wait_cycles(30);
    pulse_burst_end(8'd3, 1'b1);
    wait_cycles(3);
    check(!owner_prepared, "cancelled burst did not release its window");
    check_counter(0, 1, "BURSTS_CANCELLED");
    check_counter(2, 0, "WINDOWS_DROPPED");

    $display("tracker_tb: reference lead");
    stream_to(3000);
    send_lead(8'd4, 600);
    send_lead(8'd5, 512);
    wait_cycles(10);
    check_counter(6, 1, "LEAD_ERRORS");
    auto_bursts = 1'b1;
    wait_cycles(2000);
    check(starts == 3, $sformatf("%0d windows started, expected 3", starts));
    check_counter(0, 3, "BURSTS_CANCELLED");

    $display("tracker_tb: stale overwritten window");
    stream_to(6000);
    send_lead(8'd6, 1985);
    wait_cycles(10);
    check_counter(3, 3, "WINDOWS_STALE");
    send_lead(8'd7, 1984);
    sample_target = 6100;
    wait_cycles(100);
    check(starts == 4, "window at the ring limit did not start");
    check(sample_count <= 6008 && !ref_ready, "reference not stalled for the window at the ring limit");
    wait_cycles(1000);
    stream_to(6100);
    check_counter(6, 3, "LEAD_ERRORS");
    check_counter(3, 3, "WINDOWS_STALE");

    $display("tracker_tb: offsets across the ring and count wraps");
    sample_gap = 1;
    for (int w = 0; w < 9; w++) begin
      int start;
      start = 6100 + w * 2150 + 7 * w;
      stream_to(start + N + 40);
      send_descriptor(8'(10 + w), start);
      wait_cycles(1500);
    end
    sample_gap = 0;
    check(starts == 13, $sformatf("%0d windows started, expected 13", starts));
    check(sample_count > 16384 + 2048, "count did not pass its wrap");
    check_counter(3, 3, "WINDOWS_STALE");
    check_counter(9, expected_transform, "TRANSFORM_CYCLES");
    auto_bursts = 1'b0;
    wait_cycles(200);

    $display("tracker_tb: release at a burst end");
    reset_core(2);
    engine_cycles = 3000;
    engine_read_cycles = 100;
    stream_to(5000);
    send_lead(8'd250, 100);
    wait_cycles(10);
    send_lead(8'd252, 90);
    send_lead(8'd254, 80);
    wait_cycles(10);
    check(starts == 1 && owner_tag == 8'd250, "first window did not start");
    pulse_burst_start(8'd253);
    pulse_burst_end(8'd253, 1'b0);
    wait_cycles(3);
    check(aborts == 1, "computing window at or before the burst was not aborted");
    check_counter(2, 2, "WINDOWS_DROPPED");
    check_counter(1, 1, "BURSTS_PASSED");
    wait_cycles(20);
    check(starts == 2 && owner_tag == 8'd254, "later window did not start after the release");
    send_lead(8'd2, 70);
    wait_cycles(10);
    pulse_burst_start(8'd1);
    pulse_burst_end(8'd1, 1'b0);
    wait_cycles(3);
    check(aborts == 2, "window 254 not released by burst 1 across the tag wrap");
    check_counter(2, 3, "WINDOWS_DROPPED");
    wait_cycles(20);
    check(starts == 3 && owner_tag == 8'd2, "window after the wrapped tag was released");
    wait_prepared(4000);
    pulse_burst_start(8'd0);
    pulse_burst_end(8'd0, 1'b0);
    wait_cycles(3);
    check(owner_prepared, "burst before the owner released it");
    pulse_burst_start(8'd2);
    wait_cycles(40);
    pulse_burst_end(8'd2, 1'b1);
    wait_cycles(3);
    check(!owner_prepared, "own burst did not release the window");
    check_counter(0, 1, "BURSTS_CANCELLED");
    check_counter(1, 3, "BURSTS_PASSED");
    check_counter(2, 3, "WINDOWS_DROPPED");

    $display("tracker_tb: pending overflow");
    engine_cycles = 5000;
    send_lead(8'd20, 60);
    wait_cycles(10);
    send_lead(8'd21, 50);
    send_lead(8'd22, 40);
    send_lead(8'd23, 30);
    wait_cycles(10);
    check_counter(5, 1, "DESCRIPTORS_DROPPED");
    pulse_burst_start(8'd22);
    pulse_burst_end(8'd22, 1'b0);
    wait_cycles(3);
    check_counter(2, 6, "WINDOWS_DROPPED");

    $display("tracker_tb: time-out");
    reset_core(2);
    engine_cycles = 600;
    engine_read_cycles = 300;
    stream_to(3000);
    send_lead(8'd30, 100);
    count = last_descriptor_cycle;
    wait_prepared(1000);
    while (flushes == 0 && cycle < count + TIMEOUT + 100) step();
    check(last_flush_cycle - count == TIMEOUT + 2,
          $sformatf("time-out flush %0d cycles after the descriptor", last_flush_cycle - count));
    check_counter(4, 1, "WINDOWS_TIMED_OUT");
    check(!owner_prepared, "timed-out window still prepared");
    send_lead(8'd31, 100);
    wait_prepared(1000);
    pulse_burst_start(8'd31);
    wait_cycles(TIMEOUT + 100);
    check(owner_prepared, "window timed out after its burst started");
    pulse_burst_end(8'd31, 1'b1);
    wait_cycles(3);
    check_counter(4, 1, "WINDOWS_TIMED_OUT");
    check_counter(2, 0, "WINDOWS_DROPPED");

    $display("tracker_tb: reference protection for the computing window");
    reset_core(2);
    edge_length = 8'd128;
    engine_cycles = 8000;
    engine_read_cycles = 6000;
    stream_to(2300);
    send_lead(8'd40, 100);
    sample_target = 1000000;
    wait_cycles(3000);
    check(!ref_ready, "ref_ready high while a needed row is next");
    check(rows_written == (152 - 128) / 4 + 1024, $sformatf("ring stopped at row %0d", rows_written));
    wait_cycles(4000);
    check(rows_written > 1100, "reference did not resume after the edge reads");

    $display("tracker_tb: reference protection for a pending window");
    wait_prepared(3000);
    starts_before = starts;
    sample_target = sample_count;
    wait_cycles(10);
    count = sample_count - N - 100;
    send_lead(8'd41, 100);
    send_lead(8'd47, 90);
    sample_target = 1000000;
    wait_cycles(6000);
    check(!ref_ready, "ref_ready high while the pending window's oldest row is next");
    check(rows_written == (count - 128) / 4 + 1024,
          $sformatf("ring stopped at row %0d, expected %0d", rows_written, (count - 128) / 4 + 1024));
    while (starts == starts_before) step();
    check_counter(4, 1, "WINDOWS_TIMED_OUT");
    check_counter(3, 0, "WINDOWS_STALE");

    $display("tracker_tb: unprotected second window");
    engine_cycles = 30000;
    engine_read_cycles = 100;
    wait_cycles(200);
    sample_target = sample_count;
    wait_cycles(10);
    pulse_burst_start(8'd47);
    pulse_burst_end(8'd47, 1'b0);
    wait_cycles(20);
    send_lead(8'd42, 8);
    wait_cycles(10);
    count = sample_count;
    send_lead(8'd43, -2048);
    send_lead(8'd44, 1900);
    wait_cycles(10);
    sample_target = 1000000;
    wait_cycles(3000);
    check_counter(3, 1, "WINDOWS_STALE");
    check(sample_count > count + 2100, "reference stalled behind the unprotected window");
    pulse_burst_start(8'd42);
    pulse_burst_end(8'd42, 1'b0);
    wait_cycles(20);
    check(owner_tag == 8'd43 && starts == starts_before + 3, "waiting window did not start after its samples");
    sample_target = sample_count;
    edge_length = 8'd64;

    $display("tracker_tb: edge length raised before a window starts");
    reset_core(2);
    engine_cycles = 600;
    engine_read_cycles = 300;
    stream_to(100);
    send_descriptor(8'd45, 100);
    wait_cycles(10);
    edge_length = 8'd128;
    stream_to(2200);
    wait_cycles(10);
    check(starts == 0, "window started with a sample from before the reset");
    check_counter(3, 1, "WINDOWS_STALE");
    send_descriptor(8'd46, 130);
    stream_to(2300);
    wait_cycles(10);
    check(starts == 1, "window clear of the reset did not start");
    edge_length = 8'd64;

    $display("tracker_tb: burst length and timing");
    reset_core(2);
    send_subcarriers(8'd50, 2048, 2);
    check_counter(7, 0, "BURST_LENGTH_ERRORS");
    send_subcarriers(8'd51, 1400, 3);
    send_subcarriers(8'd51, 648, 3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS");
    send_subcarriers(8'd52, 2047, 2);
    wait_cycles(2);
    send_subcarriers(8'd52, 1, 1);
    wait_cycles(3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS");
    send_subcarriers(8'd53, 2047, 2);
    wait_cycles(3);
    send_subcarriers(8'd53, 1, 1);
    wait_cycles(3);
    check_counter(7, 2, "BURST_LENGTH_ERRORS");
    wait_cycles(2000);
    check_counter(8, 4, "BURST_TIMING_ERRORS");
    reset_core(2);
    send_descriptor(8'd60, 0);
    wait_cycles(1000);
    send_subcarriers(8'd60, 16, 1);
    wait_cycles(3000);
    send_subcarriers(8'd61, 16, 1);
    wait_cycles(1000);
    send_descriptor(8'd62, 0);
    wait_cycles(3000);
    send_subcarriers(8'd62, 16, 1);
    wait_cycles(2000);
    check_counter(8, 1, "BURST_TIMING_ERRORS");
    send_subcarriers(8'd63, 16, 1);
    wait_cycles(484);
    send_subcarriers(8'd64, 16, 1);
    wait_cycles(1284);
    send_descriptor(8'd65, 0);
    wait_cycles(2000);
    check_counter(8, 2, "BURST_TIMING_ERRORS");
    send_subcarriers(8'd66, 16, 1);
    wait_cycles(484);
    send_subcarriers(8'd67, 16, 1);
    wait_cycles(1500);
    check_counter(8, 3, "BURST_TIMING_ERRORS");
    wait_cycles(600);
    check_counter(8, 4, "BURST_TIMING_ERRORS");
    send_descriptor(8'd68, 0);
    wait_cycles(1599);
    send_subcarriers(8'd68, 16, 1);
    wait_cycles(3000);
    check_counter(8, 4, "BURST_TIMING_ERRORS");
    send_descriptor(8'd69, 0);
    wait_cycles(1600);
    send_subcarriers(8'd69, 1, 1);
    wait_cycles(1598);
    send_descriptor(8'd70, 0);
    wait_cycles(3000);
    check_counter(8, 4, "BURST_TIMING_ERRORS");
    send_subcarriers(8'd71, 1, 1);
    wait_cycles(1599);
    send_descriptor(8'd72, 0);
    wait_cycles(10);
    check_counter(8, 5, "BURST_TIMING_ERRORS");

    wait_cycles(2000);
    send_subcarriers(8'd73, 1, 1);
    wait_cycles(499);
    send_subcarriers(8'd74, 1, 1);
    wait_cycles(1598);
    send_descriptor(8'd75, 0);
    wait_cycles(10);
    check_counter(8, 6, "BURST_TIMING_ERRORS");
    wait_cycles(2000);
    send_subcarriers(8'd76, 1, 1);
    wait_cycles(499);
    send_subcarriers(8'd77, 1, 1);
    wait_cycles(1599);
    send_descriptor(8'd78, 0);
    wait_cycles(10);
    check_counter(8, 8, "BURST_TIMING_ERRORS");

    // The canceller raises burst_expires in the cycle that classifies a
    // subcarrier taken 4,097 edges after the first of its burst
    $display("tracker_tb: bursts ended by the limit");
    reset_core(2);
    send_subcarriers(8'd90, 1, 1);
    wait_cycles(4097);
    burst_expires <= 1'b1;
    step();
    burst_expires <= 1'b0;
    wait_cycles(3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS");
    send_subcarriers(8'd90, 10, 100);
    wait_cycles(3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS after late subcarriers of the run");
    send_subcarriers(8'd91, 2048, 1);
    wait_cycles(3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS after a run of 2,048");

    // A run that begins in the cycle of a limit starts marked long, so only
    // its own limit counts it again
    rx_valid <= 1'b1;
    rx_tag <= 8'd91;
    step();
    rx_valid <= 1'b0;
    burst_expires <= 1'b1;
    step();
    burst_expires <= 1'b0;
    wait_cycles(3);
    check_counter(7, 2, "BURST_LENGTH_ERRORS with a run that begins at the limit");
    wait_cycles(4200);
    send_subcarriers(8'd91, 1, 1);
    wait_cycles(3);
    check_counter(7, 2, "BURST_LENGTH_ERRORS after a late subcarrier of the run that began at the limit");
    burst_expires <= 1'b1;
    step();
    burst_expires <= 1'b0;
    wait_cycles(3);
    check_counter(7, 3, "BURST_LENGTH_ERRORS at the limit of the run that began at the limit");
    reset_core(2);

    // Begin a run one cycle after a limit, which leaves it unmarked
    burst_expires <= 1'b1;
    rx_valid <= 1'b1;
    rx_tag <= 8'd92;
    step();
    burst_expires <= 1'b0;
    rx_valid <= 1'b0;
    wait_cycles(3);
    check_counter(7, 1, "BURST_LENGTH_ERRORS with a run that begins after the limit");
    wait_cycles(4200);
    send_subcarriers(8'd92, 1, 1);
    wait_cycles(3);
    check_counter(7, 2, "BURST_LENGTH_ERRORS of the run that began after the limit");
    reset_core(2);

    $display("tracker_tb: burst cut by a core reset");
    send_subcarriers(8'd80, 100, 1);
    reset_core(2);
    wait_cycles(5000);
    send_subcarriers(8'd80, 1948, 1);
    wait_cycles(10);
    check_counter(7, 0, "BURST_LENGTH_ERRORS");

    $display("tracker_tb: runs of one tag past 2,048 subcarriers");
    reset_core(2);
    origin = cycle + 10;
    wait_for_edge(origin);
    send_subcarriers(8'd7, 2048, 1);
    send_subcarrier_at(8'd7, origin + 3000);
    send_subcarrier_at(8'd7, origin + 4200);
    send_subcarrier_at(8'd7, origin + 4300);
    expire_burst(origin + 3000);
    wait_for_edge(origin + 7300);
    check_counter(7, 2, "BURST_LENGTH_ERRORS with subcarriers 4,200 and 4,300 cycles into a run of tag 7 and the limit of its second burst");
    check_counter(8, 1, "BURST_TIMING_ERRORS with one run of tag 7 and no descriptor");

    // Resume a run of tag 95 well after the limit ended its first burst
    foreach (resume_offsets[i]) begin
      reset_core(2);
      origin = cycle + 10;
      send_descriptor_at(8'd95, origin);
      wait_for_edge(origin + 400);
      send_subcarriers(8'd95, 300, 1);
      expire_burst(origin + 400);
      send_descriptor_at(8'd96, origin + 12400);
      wait_for_edge(origin + resume_offsets[i]);
      send_subcarriers(8'd95, 2048, 1);
      wait_cycles(3000);
      check_counter(8, 0, $sformatf("BURST_TIMING_ERRORS with a run of tag 95 resumed %0d cycles after the first descriptor", resume_offsets[i]));
      check_counter(7, 1, $sformatf("BURST_LENGTH_ERRORS with a run of tag 95 resumed %0d cycles after the first descriptor", resume_offsets[i]));
    end

    // Keep the mark of the limit over every later subcarrier of the run
    reset_core(2);
    origin = cycle + 10;
    wait_for_edge(origin);
    send_subcarriers(8'd95, 184, 1);
    expire_burst(origin);
    resumed = origin + 12000;
    wait_for_edge(resumed);
    send_subcarriers(8'd95, 2048, 1);
    wait_for_edge(resumed + 15260);
    send_subcarriers(8'd95, 900, 2);
    send_subcarriers(8'd96, 2048, 1);
    wait_cycles(2000);
    check_counter(7, 1, "BURST_LENGTH_ERRORS with a run of tag 95 marked by the limit and resumed twice");
    check_counter(8, 2, "BURST_TIMING_ERRORS with runs of tags 95 and 96 and no descriptor");

    $display("tracker_tb: many late bursts judged at once");
    reset_core(2);
    for (int k = 0; k < 200; k++) begin
      send_subcarriers(8'(k), 1, 3);
    end
    wait_cycles(2400);
    check_counter(8, 200, "BURST_TIMING_ERRORS after 200 late bursts 3 cycles apart");

    foreach (spacings[i]) begin
      reset_core(2);
      for (int k = 0; k < 10; k++) begin
        send_subcarriers(8'(10 + k), 1, spacings[i]);
      end
      wait_cycles(1700);
      check_counter(8, 10, $sformatf("BURST_TIMING_ERRORS after ten late bursts %0d cycles apart", spacings[i]));
    end

    $display("tracker_tb: a descriptor against many late bursts");
    // Clear 50 late starts 10 cycles apart with a descriptor 1,000 cycles
    // after the first
    reset_core(2);
    origin = cycle + 10;
    for (int k = 0; k < 50; k++) begin
      send_subcarrier_at(8'(100 + k), origin + 10 * k);
    end
    send_descriptor_at(8'd150, origin + 1000);
    wait_for_edge(origin + 2700);
    check_counter(8, 0, "BURST_TIMING_ERRORS after 50 late bursts and a descriptor 1,000 cycles after the first");

    // Put the descriptor 1,845 cycles after the first start, so that the
    // 25 starts up to 1,605 cycles before it count
    reset_core(2);
    origin = cycle + 10;
    for (int k = 0; k < 50; k++) begin
      send_subcarrier_at(8'(100 + k), origin + 10 * k);
    end
    send_descriptor_at(8'd150, origin + 1845);
    wait_for_edge(origin + 3545);
    check_counter(8, 25, "BURST_TIMING_ERRORS after 50 late bursts and a descriptor 1,845 cycles after the first");

    // Put the descriptor 1,600 and then 1,601 cycles after the 21st of 42
    // late starts, with the 22nd one cycle later
    for (int late = 0; late < 2; late++) begin
      reset_core(2);
      origin = cycle + 10;
      for (int k = 0; k < 20; k++) begin
        send_subcarrier_at(8'(100 + k), origin + 10 * k);
      end
      send_subcarrier_at(8'd120, origin + 300);
      send_subcarrier_at(8'd121, origin + 301);
      for (int k = 0; k < 20; k++) begin
        send_subcarrier_at(8'(122 + k), origin + 310 + 10 * k);
      end
      send_descriptor_at(8'd150, origin + 1900 + late);
      wait_for_edge(origin + 3600 + late);
      check_counter(8, 20 + late,
                    $sformatf("BURST_TIMING_ERRORS with a descriptor %0d cycles after the 21st of 42 late starts", 1600 + late));
    end

    $display("tracker_tb: late bursts cut by a core reset");
    reset_core(2);
    origin = cycle + 10;
    for (int k = 0; k < 10; k++) begin
      send_subcarrier_at(8'(30 + k), origin + 100 * k);
    end
    wait_for_edge(origin + 1000);
    rst_n <= 1'b0;
    repeat (2) step();
    epoch++;
    window_start.delete();
    window_cycle.delete();

    // Start a late burst at the first edge that samples rst_n high
    rst_n <= 1'b1;
    rx_valid <= 1'b1;
    rx_tag <= 8'd40;
    step();
    rx_valid <= 1'b0;
    origin = cycle;
    wait_for_edge(origin + 1700);
    check_counter(8, 1, "BURST_TIMING_ERRORS after ten late starts cut by a core reset and one in the first cycle after it");

    $display("tracker_tb: %0d windows started, %0d cycles of ref_ready low", total_starts, ready_low_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tracker_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
