// Boundary tracker

module boundary_tracker (
  input  logic             clk,
  input  logic             rst_n_q,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             window_valid,
  input  logic [7:0]       window_tag,
  input  logic [11:0]      window_offset,

  input  logic             rx_valid,
  input  logic [7:0]       rx_tag,

  input  logic             ref_valid,
  input  logic [31:0]      ref_data,
  output logic             ref_ready,

  output logic             ring_wr_valid,
  output logic [9:0]       ring_wr_row,
  output logic [127:0]     ring_wr_data,
  input  logic             ring_wr_ready,

  output logic             engine_start,
  output logic [11:0]      engine_offset,
  output logic [7:0]       engine_edge,
  output logic             engine_abort,
  input  logic             engine_busy,
  input  logic             engine_done,
  input  logic             engine_edge_reads_done,

  output logic             owner_prepared,
  output logic [7:0]       owner_tag,
  output logic             flush,

  input  logic             burst_start,
  input  logic [7:0]       burst_tag,
  input  logic             burst_cancelled,
  input  logic             burst_end,
  input  logic [7:0]       burst_end_tag,
  input  logic             burst_end_cancelled,
  input  logic             burst_expires,

  input  logic [7:0]       edge_length,
  output logic [9:0][15:0] counter_values
);

  localparam logic [13:0] WINDOW_LENGTH = 14'd2048;
  localparam logic [11:0] LEAD_LIMIT_DISTANCE = 12'd2560;
  localparam logic [12:0] RING_SAMPLES = 13'd4096;
  localparam logic [11:0] RING_ROWS = 12'd1024;
  localparam logic [15:0] TIMEOUT_CYCLES = 16'd24640;
  localparam logic [12:0] BURST_LENGTH_LIMIT = 13'd4096;
  localparam logic [10:0] BURST_SKEW_LIMIT = 11'd1600;
  localparam logic [10:0] LAST_INDEX = 11'd2047;
  localparam int HISTORY_LENGTH = 1601;

  localparam int BURSTS_CANCELLED = 0;
  localparam int BURSTS_PASSED = 1;
  localparam int WINDOWS_DROPPED = 2;
  localparam int WINDOWS_STALE = 3;
  localparam int WINDOWS_TIMED_OUT = 4;
  localparam int DESCRIPTORS_DROPPED = 5;
  localparam int LEAD_ERRORS = 6;
  localparam int BURST_LENGTH_ERRORS = 7;
  localparam int BURST_TIMING_ERRORS = 8;
  localparam int TRANSFORM_CYCLES = 9;

  typedef struct packed {
    logic [7:0]  tag;
    logic [13:0] start;
    logic        near_reset;
    logic [15:0] age;
  } window_entry_t;

  // Tag a is at or before tag b
  function automatic logic at_or_before(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = b - a;
    at_or_before = ~difference[7];
  endfunction

  // Add with saturation at 0xFFFF
  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, increment};
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Find the row whose write replaces the oldest sample of a window
  function automatic logic [11:0] protected_limit(input logic [13:0] start, input logic [7:0] edge_samples);
    logic [13:0] oldest;
    oldest = start - {6'd0, edge_samples};
    protected_limit = oldest[13:2] + RING_ROWS;
  endfunction

  logic              descriptor_valid;
  logic [7:0]        descriptor_tag;
  logic [11:0]       descriptor_offset;

  logic [13:0]       sample_count;
  logic              reference_transfer;
  logic              classify_due;
  logic [7:0]        classify_due_tag;
  logic [11:0]       classify_due_offset;
  logic              reference_taken;
  logic [31:0]       reference_data;
  logic              count_wrapped;
  logic [11:0]       ring_rows;
  logic [3:0]        occupancy;
  logic [3:0]        occupancy_next;
  logic              sample_accept;
  logic              ring_write;
  logic              write_blocked;
  logic              staging_clk;
  logic [1:0][3:0][31:0] staging_rows;

  logic [11:0]       distance;
  logic [13:0]       descriptor_start;
  logic              count_small;
  logic [14:0]       absolute_start;
  logic [14:0]       absolute_oldest;
  logic [12:0]       distance_with_edge;
  logic              descriptor_stale;
  logic              descriptor_near;

  logic              classify_valid;
  logic [7:0]        classify_tag;
  logic [13:0]       classify_start;
  logic              classify_near;
  logic              classify_stale;
  logic              classify_lead_error;

  logic [1:0]        pending_valid;
  window_entry_t [1:0] pending;
  logic [1:0][11:0]  pending_limit;
  logic [7:0]        edge_used;

  logic [1:0][11:0]  limit_difference;
  logic [1:0]        entry_stale;
  logic [1:0]        entry_released;
  logic [1:0]        keep;
  logic [13:0]       head_difference;
  logic              head_ready;
  logic              start_window;
  logic              insert;
  logic              insert_stale;
  logic              admit;
  logic              descriptor_lost;
  window_entry_t     new_entry;
  window_entry_t [1:0] aged;
  window_entry_t [1:0] pending_next;
  logic [1:0]        pending_valid_next;

  logic              owner_valid;
  logic              owner_ready;
  logic              owner_started;
  logic              owner_protect;
  logic [15:0]       owner_age;
  logic [11:0]       owner_limit;
  logic              owner_released;
  logic              owner_own_burst;
  logic              owner_timed_out;
  logic              owner_burst_begins;
  logic              owner_release;
  logic              owner_done;
  logic              abort_window;
  logic [15:0]       transform_cycles;

  logic              tap_valid;
  logic [7:0]        tap_tag;
  logic              stream_active;
  logic [7:0]        stream_tag;
  logic [12:0]       stream_age;
  logic              stream_long;
  logic              stream_begins;
  logic              stream_too_long;
  logic              segment_active;
  logic [10:0]       segment_index;
  logic              segment_begins;

  logic [10:0]       since_descriptor;
  logic              burst_late;
  logic [HISTORY_LENGTH-1:0] late_history;
  logic [10:0]       history_fill;
  logic              history_valid;
  logic              late_expired;

  logic              cancelled_event;
  logic              passed_event;
  logic              owner_dropped;
  logic [1:0]        pending_stale;
  logic              timed_out_event;
  logic              lead_event;
  logic [1:0]        dropped_increment;
  logic [1:0]        stale_increment;

  // Register the descriptor
  always_ff @(posedge clk) begin
    descriptor_valid <= window_valid & port_rst_n;
    if (window_valid) begin
      descriptor_tag <= window_tag;
      descriptor_offset <= window_offset;
    end
  end

  // Hold it a cycle, so that the count includes a sample transferred at the
  // descriptor's own edge, which the reference input register holds a cycle
  always_ff @(posedge clk) begin
    classify_due <= descriptor_valid;
    if (descriptor_valid) begin
      classify_due_tag <= descriptor_tag;
      classify_due_offset <= descriptor_offset;
    end
  end

  // Register each reference sample at the port
  // The port's budget leaves too little of the cycle for the count and the
  // staging behind ref_valid, so a sample is counted in the cycle after its
  // transfer. A transfer at the edge at which rst_n is first low is dropped.
  assign reference_transfer = ref_valid & ref_ready;

  always_ff @(posedge clk) begin
    reference_taken <= reference_transfer & port_rst_n;
    reference_data <= ref_data;
  end

  // Count reference samples and ring rows
  assign sample_accept = reference_taken;
  assign occupancy = 4'(sample_count - {ring_rows, 2'b00});
  assign ring_wr_valid = (occupancy >= 4'd4) & ~write_blocked;
  assign ring_write = ring_wr_valid & ring_wr_ready;
  assign ring_wr_row = ring_rows[9:0];
  assign ring_wr_data = staging_rows[ring_rows[0]];
  assign occupancy_next = occupancy + {3'd0, sample_accept} - {ring_write, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sample_count <= '0;
    end else if (sample_accept) begin
      sample_count <= sample_count + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_wrapped <= 1'b0;
      ring_rows <= '0;
      ref_ready <= port_rst_n;
    end else begin
      count_wrapped <= count_wrapped | sample_count[13];
      ring_rows <= ring_rows + 12'(ring_write);
      // Leave room for the sample in the input register
      ref_ready <= port_rst_n & ((occupancy_next + {3'd0, reference_transfer}) < 4'd8);
    end
  end

  // Stage samples into two ring rows
  clock_gate u_staging_gate (
    .clk(clk),
    .enable(sample_accept),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (sample_accept) begin
      staging_rows[sample_count[2]][sample_count[1:0]] <= reference_data;
    end
  end

  // Unwrap the offset against the sample count
  // The distance c - s lies in 0 .. 4095, so the lead is the distance less N.
  assign distance = sample_count[11:0] - classify_due_offset;
  assign descriptor_start = sample_count - {2'b00, distance};
  assign count_small = ~count_wrapped & ~sample_count[13];
  assign absolute_start = {2'b00, sample_count[12:0]} - {3'b000, distance};
  assign absolute_oldest = absolute_start - {7'd0, edge_length};
  assign distance_with_edge = {1'b0, distance} + {5'd0, edge_length};
  assign descriptor_stale = (count_small & absolute_oldest[14]) | (distance_with_edge > RING_SAMPLES);
  assign descriptor_near = count_small & (absolute_start < 15'd128);

  // Classify the descriptor
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= classify_due;
    end
  end

  always_ff @(posedge clk) begin
    if (classify_due) begin
      classify_tag <= classify_due_tag;
      classify_start <= descriptor_start;
      classify_near <= descriptor_near;
      classify_stale <= descriptor_stale;
      classify_lead_error <= distance > LEAD_LIMIT_DISTANCE;
    end
  end

  // Check the pending windows
  // A row limit is the ring row whose write would replace x[s-G]. A window
  // whose limit row has already been written is stale.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      limit_difference[k] = ring_rows - pending_limit[k];
      entry_stale[k] = pending_valid[k] & (((~limit_difference[k][11]) & (limit_difference[k] != 12'd0))
                     | (pending[k].near_reset & ({1'b0, pending[k].start[6:0]} < edge_used)));
      entry_released[k] = pending_valid[k] & burst_end & at_or_before(pending[k].tag, burst_end_tag);
    end
  end

  assign head_difference = {ring_rows, 2'b00} - pending[0].start - WINDOW_LENGTH;
  assign head_ready = ~head_difference[13];

  // Protect x[s-G] of the computing window and of the pending windows
  // The second pending window is left unprotected while the first waits for
  // its samples, because its protection could then stall them for good.
  assign write_blocked = (owner_protect & (ring_rows == owner_limit))
                       | (pending_valid[0] & (ring_rows == pending_limit[0]))
                       | (pending_valid[1] & head_ready & (ring_rows == pending_limit[1]));

  // Start the oldest pending window
  assign start_window = pending_valid[0]
                      & head_ready
                      & ~entry_stale[0]
                      & ~entry_released[0]
                      & ~owner_valid
                      & ~engine_busy;

  // Update the pending queue
  always_comb begin
    keep[0] = pending_valid[0] & ~entry_stale[0] & ~entry_released[0] & ~start_window;
    keep[1] = pending_valid[1] & ~entry_stale[1] & ~entry_released[1];
    insert = classify_valid & ~classify_stale;
    insert_stale = classify_valid & classify_stale;
    admit = insert & ~(keep[0] & keep[1]);
    descriptor_lost = insert & keep[0] & keep[1];

    new_entry.tag = classify_tag;
    new_entry.start = classify_start;
    new_entry.near_reset = classify_near;
    new_entry.age = 16'd3;

    for (int k = 0; k < 2; k++) begin
      aged[k] = pending[k];
      aged[k].age = saturating_add(pending[k].age, 2'd1);
    end

    pending_next[0] = new_entry;
    pending_next[1] = new_entry;
    if (keep[0]) begin
      pending_next[0] = aged[0];
      if (keep[1]) begin
        pending_next[1] = aged[1];
      end
    end else if (keep[1]) begin
      pending_next[0] = aged[1];
    end

    pending_valid_next[0] = keep[0] | keep[1] | admit;
    pending_valid_next[1] = (keep[0] & keep[1]) | ((keep[0] | keep[1]) & admit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending_valid <= 2'b00;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  // Limits follow the edge length until the window starts
  always_ff @(posedge clk) begin
    pending <= pending_next;
    edge_used <= edge_length;
    for (int k = 0; k < 2; k++) begin
      pending_limit[k] <= protected_limit(pending_next[k].start, edge_length);
    end
  end

  // Release the owner at a burst end or a time-out
  assign owner_released = owner_valid & burst_end & at_or_before(owner_tag, burst_end_tag);
  assign owner_own_burst = owner_ready & burst_end_cancelled & (owner_tag == burst_end_tag);
  // The owner's burst counts as started in the cycle after its first subcarrier
  // is accepted, a cycle before the canceller reports it. A burst at the last
  // cycle that the time-out allows is then never flushed under the canceller.
  assign owner_burst_begins = owner_ready & segment_begins & (tap_tag == owner_tag);
  assign owner_timed_out = owner_ready & ~owner_started & ~owner_burst_begins & (owner_age >= TIMEOUT_CYCLES);
  assign owner_release = owner_released | owner_timed_out;
  assign owner_done = owner_valid & ~owner_ready & engine_done;
  assign abort_window = owner_released & ~owner_ready & ~engine_done;
  assign transform_cycles = saturating_add(owner_age, 2'd1);

  // Track the window that owns the buffers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      owner_valid <= 1'b0;
      owner_ready <= 1'b0;
      owner_started <= 1'b0;
      owner_protect <= 1'b0;
    end else if (owner_release) begin
      owner_valid <= 1'b0;
      owner_ready <= 1'b0;
      owner_protect <= 1'b0;
    end else if (start_window) begin
      owner_valid <= 1'b1;
      owner_ready <= 1'b0;
      owner_started <= 1'b0;
      owner_protect <= 1'b1;
    end else if (owner_valid) begin
      if (engine_edge_reads_done | owner_done) begin
        owner_protect <= 1'b0;
      end
      if (owner_done) begin
        owner_ready <= 1'b1;
      end
      if (owner_burst_begins | (owner_ready & burst_start & (burst_tag == owner_tag))) begin
        owner_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_window) begin
      owner_tag <= pending[0].tag;
      owner_age <= saturating_add(pending[0].age, 2'd1);
      owner_limit <= pending_limit[0];
    end else begin
      owner_age <= saturating_add(owner_age, 2'd1);
    end
  end

  assign owner_prepared = owner_ready;

  // Command the engine and the canceller
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      engine_start <= 1'b0;
      engine_abort <= 1'b0;
      flush <= 1'b0;
    end else begin
      engine_start <= start_window;
      engine_abort <= abort_window;
      flush <= owner_release;
    end
  end

  always_ff @(posedge clk) begin
    if (start_window) begin
      engine_offset <= pending[0].start[11:0];
      engine_edge <= edge_used;
    end
  end

  // Follow the received bursts for the length condition
  // A burst that the canceller ends at the limit is counted there, and its
  // run of one tag is marked long so that a late subcarrier is not counted
  // again. The mark is kept also when a run begins in that cycle. A run ends
  // only at a subcarrier of another tag or at a core reset.
  always_ff @(posedge clk) begin
    tap_valid <= rx_valid & port_rst_n;
    if (rx_valid) begin
      tap_tag <= rx_tag;
    end
  end

  assign stream_begins = tap_valid & (~stream_active | (tap_tag != stream_tag));
  assign stream_too_long = tap_valid & ~stream_begins & ~stream_long & (stream_age > BURST_LENGTH_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stream_active <= 1'b0;
      stream_long <= 1'b0;
    end else if (stream_begins) begin
      stream_active <= 1'b1;
      stream_long <= burst_expires;
    end else begin
      stream_long <= stream_long | stream_too_long | burst_expires;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_begins) begin
      stream_tag <= tap_tag;
      stream_age <= 13'd1;
    end else if (stream_active & (stream_age != 13'h1FFF)) begin
      stream_age <= stream_age + 13'd1;
    end
  end

  // Follow the canceller's bursts of 2,048 subcarriers for the time-out
  // A segment ends after its 2,048th subcarrier, as the canceller's burst
  // does, so that the owner sees its burst begin a cycle before the canceller
  // reports it.
  assign segment_begins = tap_valid & (~segment_active | (tap_tag != stream_tag));

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      segment_active <= 1'b0;
    end else if (segment_begins) begin
      segment_active <= 1'b1;
    end else if (tap_valid) begin
      segment_active <= segment_index != LAST_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_begins) begin
      segment_index <= 11'd1;
    end else if (tap_valid) begin
      segment_index <= segment_index + 11'd1;
    end
  end

  // Judge every burst start against the descriptors
  // A late start is counted 1,601 cycles later if no descriptor came in
  // between. A shift register keeps the starts of the last 1,601 cycles, and
  // its top bit counts once that many cycles have passed since the reset.
  assign burst_late = stream_begins & ~descriptor_valid & (since_descriptor > BURST_SKEW_LIMIT);
  assign history_valid = history_fill == 11'(HISTORY_LENGTH);
  assign late_expired = history_valid & late_history[HISTORY_LENGTH-1] & (since_descriptor > BURST_SKEW_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      since_descriptor <= 11'h7FF;
      history_fill <= 11'd0;
    end else begin
      if (descriptor_valid) begin
        since_descriptor <= 11'd1;
      end else if (since_descriptor != 11'h7FF) begin
        since_descriptor <= since_descriptor + 11'd1;
      end
      if (!history_valid) begin
        history_fill <= history_fill + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    late_history <= {late_history[HISTORY_LENGTH-2:0], burst_late};
  end

  // Count events
  assign cancelled_event = burst_start & burst_cancelled;
  assign passed_event = burst_start & ~burst_cancelled;
  assign owner_dropped = owner_released & ~owner_own_burst;
  assign pending_stale = entry_stale & ~entry_released;
  assign timed_out_event = owner_timed_out & ~owner_released;
  assign lead_event = classify_valid & classify_lead_error;
  assign dropped_increment = 2'(owner_dropped) + 2'(entry_released[0]) + 2'(entry_released[1]);
  assign stale_increment = 2'(insert_stale) + 2'(pending_stale[0]) + 2'(pending_stale[1]);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      counter_values <= '0;
    end else begin
      counter_values[BURSTS_CANCELLED] <= saturating_add(counter_values[BURSTS_CANCELLED], 2'(cancelled_event));
      counter_values[BURSTS_PASSED] <= saturating_add(counter_values[BURSTS_PASSED], 2'(passed_event));
      counter_values[WINDOWS_DROPPED] <= saturating_add(counter_values[WINDOWS_DROPPED], dropped_increment);
      counter_values[WINDOWS_STALE] <= saturating_add(counter_values[WINDOWS_STALE], stale_increment);
      counter_values[WINDOWS_TIMED_OUT] <= saturating_add(counter_values[WINDOWS_TIMED_OUT], 2'(timed_out_event));
      counter_values[DESCRIPTORS_DROPPED] <= saturating_add(counter_values[DESCRIPTORS_DROPPED], 2'(descriptor_lost));
      counter_values[LEAD_ERRORS] <= saturating_add(counter_values[LEAD_ERRORS], 2'(lead_event));
      counter_values[BURST_LENGTH_ERRORS] <= saturating_add(counter_values[BURST_LENGTH_ERRORS], 2'(stream_too_long | burst_expires));
      counter_values[BURST_TIMING_ERRORS] <= saturating_add(counter_values[BURST_TIMING_ERRORS], 2'(late_expired));
      if (owner_done & (transform_cycles > counter_values[TRANSFORM_CYCLES])) begin
        counter_values[TRANSFORM_CYCLES] <= transform_cycles;
      end
    end
  end

endmodule
