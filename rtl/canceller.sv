// Echo canceller

module canceller (
  input  logic              clk,
  input  logic              rst_n_q,
  input  logic              port_rst_n,
  input  logic              scan_en,

  input  logic              rx_valid,
  input  logic [31:0]       rx_data,
  input  logic [7:0]        rx_tag,
  output logic              clean_valid,
  output logic [31:0]       clean_data,
  output logic [7:0]        clean_tag,

  input  logic              owner_prepared,
  input  logic [7:0]        owner_tag,
  input  logic              flush,
  output logic              queue_ready,

  output logic              burst_start,
  output logic [7:0]        burst_tag,
  output logic              burst_cancelled,
  output logic              burst_end,
  output logic [7:0]        burst_end_tag,
  output logic              burst_end_cancelled,
  output logic              burst_expires,

  output logic              spec_rd_valid,
  output logic [10:0]       spec_rd_index,
  input  logic [31:0]       spec_rd_s,
  input  logic [31:0]       spec_rd_r,

  input  logic [3:0]        step,
  input  logic              freeze,

  input  logic              coef_req,
  input  logic              coef_write,
  input  logic [10:0]       coef_index,
  input  logic [31:0]       coef_wdata,
  output logic              coef_ack,
  output logic              coef_writing,
  output logic [31:0]       coef_rdata,

  output logic [1:0]        coef_mem_ce,
  output logic [1:0]        coef_mem_we,
  output logic [1:0][7:0]   coef_mem_addr,
  output logic [1:0][127:0] coef_mem_wdata,
  input  logic [1:0][127:0] coef_mem_rdata
);

  // The queue covers the six cycles from a spectrum read to its estimate at
  // the queue head and the cycle in which a pop returns its credit, with one
  // entry to spare.
  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DATA,
    ACCESS_WRITE,
    ACCESS_DONE
  } access_state_t;

  // Saturate a difference to 16 bits
  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
      saturate = value[15:0];
    else if (value[19])
      saturate = 16'h8000;
    else
      saturate = 16'h7fff;
  endfunction

  logic        gated_clk;
  logic        gate_enable;

  logic        receive_valid;
  logic [31:0] receive_data;
  logic [7:0]  receive_tag;

  logic        in_burst;
  logic [10:0] burst_count;
  logic [7:0]  current_tag;
  logic        current_cancelled;
  logic        current_updating;
  logic [3:0]  burst_step;
  logic [12:0] burst_age;

  logic        tag_changed;
  logic        starts;
  logic        ends_by_tag;
  logic        ends_by_count;
  logic        ends_by_age;
  logic [10:0] index;
  logic        releases;
  logic        owner_matches;
  logic        cancels;
  logic        updates;

  logic        classify_valid;
  logic        classify_cancel;
  logic        classify_update;
  logic        classify_end;
  logic [31:0] classify_data;
  logic [7:0]  classify_tag;
  logic [10:0] classify_index;

  logic        align_valid;
  logic        align_cancel;
  logic        align_update;
  logic        align_end;
  logic [31:0] align_data;
  logic [7:0]  align_tag;
  logic [10:0] align_index;
  logic [19:0] align_difference_i;
  logic [19:0] align_difference_q;
  logic [33:0] align_regressor;
  logic [31:0] align_coefficient;

  logic [18:0] head_estimate_i;
  logic [18:0] head_estimate_q;
  logic [19:0] difference_i;
  logic [19:0] difference_q;

  logic        update_valid;
  logic        update_end;
  logic [31:0] update_error;
  logic [31:0] cleaned;
  logic [33:0] update_regressor;
  logic [31:0] update_coefficient;
  logic [10:0] update_index;

  logic        prefetch_active;
  logic        prefetch_done;
  logic        prefetch_start;
  logic        flush_block;
  logic        window_closed;
  logic [10:0] prefetch_index;
  logic [3:0]  credit;
  logic        issue;
  logic        pop;
  logic        push;

  logic        request_valid_1;
  logic        request_valid_2;
  logic [2:0]  request_lane_1;
  logic [2:0]  request_lane_2;

  logic        row_request;
  logic [8:0]  row_number;
  logic        row_blocked;
  logic        row_read_now;
  logic        row_read_macro;
  logic [7:0]  row_read_address;
  logic        slipped_valid;
  logic [8:0]  slipped_row;
  logic [1:0]  row_loaded;
  logic [1:0][127:0] row_buffer;

  logic        spectrum_valid;
  logic [31:0] spectrum_s;
  logic [31:0] spectrum_r;
  logic [31:0] spectrum_coefficient;
  logic [127:0] coefficient_row;
  logic [31:0] coefficient_word;

  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic signed [7:0]  spectrum_i_high;
  logic signed [8:0]  spectrum_i_low;
  logic signed [7:0]  spectrum_q_high;
  logic signed [8:0]  spectrum_q_low;
  logic signed [16:0] regressor_i;
  logic signed [16:0] regressor_q;

  logic               product_valid;
  logic signed [23:0] product_ii_high;
  logic signed [23:0] product_ii_low;
  logic signed [23:0] product_qq_high;
  logic signed [23:0] product_qq_low;
  logic signed [23:0] product_iq_high;
  logic signed [23:0] product_iq_low;
  logic signed [23:0] product_qi_high;
  logic signed [23:0] product_qi_low;
  logic [33:0]        product_regressor;
  logic [31:0]        product_coefficient;

  logic               sum_valid;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic [33:0]        sum_regressor;
  logic [31:0]        sum_coefficient;

  logic        tie_i;
  logic        tie_q;
  logic [18:0] estimate_i;
  logic [18:0] estimate_q;

  logic [QUEUE_DEPTH-1:0][18:0] queue_estimate_i;
  logic [QUEUE_DEPTH-1:0][18:0] queue_estimate_q;
  logic [QUEUE_DEPTH-1:0][33:0] queue_regressor;
  logic [QUEUE_DEPTH-1:0][31:0] queue_coefficient;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;

  access_state_t access_state;
  logic          wait_release;
  logic        access_take;
  logic        access_write;
  logic [10:0] access_index;
  logic [31:0] access_data;
  logic        access_macro;
  logic        access_read_now;
  logic        access_write_now;
  logic        access_active;
  logic [127:0] access_row;

  logic        updater_valid;
  logic        updater_write;
  logic [8:0]  updater_row;
  logic [127:0] updater_data;
  logic        updater_busy;
  logic        busy;

  // Register the input
  always_ff @(posedge clk) begin
    receive_valid <= rx_valid & port_rst_n;
    if (rx_valid) begin
      receive_data <= rx_data;
      receive_tag <= rx_tag;
    end
  end

  // Classify the burst
  // An end that releases the owner window closes it at once, because the
  // tracker's flush comes later than a burst that starts in the same cycle.
  // A burst that has not ended 4,096 cycles after its first subcarrier ends
  // in the next cycle, so that a stalled burst cannot hold the coefficients.
  always_comb begin
    tag_changed = receive_tag != current_tag;
    ends_by_age = in_burst & burst_age[12];
    starts = receive_valid & (~in_burst | tag_changed | ends_by_age);
    ends_by_tag = receive_valid & in_burst & tag_changed;
    index = starts ? 11'd0 : burst_count;
    ends_by_count = receive_valid & (index == 11'd2047);
    releases = (ends_by_tag | ends_by_count | ends_by_age) & (8'(current_tag - owner_tag) < 8'd128);
    owner_matches = owner_prepared & queue_ready & ~flush & ~releases & (owner_tag == receive_tag);
    cancels = starts ? owner_matches : current_cancelled;
    updates = starts ? (owner_matches & ~freeze) : current_updating;
  end

  // Track the burst in progress
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_burst <= 1'b0;
      current_cancelled <= 1'b0;
      current_updating <= 1'b0;
      burst_start <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      burst_start <= starts;
      burst_end <= ends_by_tag | ends_by_count | ends_by_age;
      if (receive_valid) begin
        in_burst <= ~ends_by_count;
        current_cancelled <= cancels;
        current_updating <= updates;
      end else if (ends_by_age) begin
        in_burst <= 1'b0;
      end
    end
  end

  // Count the age of the burst
  // The count is 0 in the cycle after the first subcarrier is classified, so
  // bit 12 is set where a subcarrier taken 4,097 edges after it is classified.
  always_ff @(posedge clk) begin
    if (starts)
      burst_age <= 13'd0;
    else
      burst_age <= burst_age + 13'd1;
  end

  // Report an end by the limit, unless another tag ends the burst in that cycle
  assign burst_expires = ends_by_age & ~ends_by_tag;

  // Report burst events
  // An end caused by a tag change comes in the same cycle as the next start.
  // burst_tag and burst_cancelled describe the starting burst and the
  // burst_end_* signals the ending one, so both are given in one cycle.
  always_ff @(posedge clk) begin
    if (receive_valid) begin
      burst_count <= index + 11'd1;
      current_tag <= receive_tag;
    end
    burst_tag <= receive_tag;
    burst_cancelled <= owner_matches;
    burst_end_tag <= current_tag;
    burst_end_cancelled <= current_cancelled;
  end

  // Capture step for a cancelled burst
  // Only one cancelled burst is ever in flight, so later bursts cannot
  // disturb the step that its last updates use.
  always_ff @(posedge clk) begin
    if (starts & owner_matches)
      burst_step <= step;
  end

  // Register the classification
  always_ff @(posedge clk) begin
    classify_valid <= receive_valid;
    classify_cancel <= receive_valid & cancels;
    if (receive_valid) begin
      classify_data <= receive_data;
      classify_tag <= receive_tag;
      classify_index <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      classify_update <= 1'b0;
      classify_end <= 1'b0;
    end else begin
      classify_update <= receive_valid & updates;
      classify_end <= (ends_by_tag | ends_by_age) & current_updating;
    end
  end

  // Subtract the estimate at the queue head
  assign pop = classify_cancel;
  assign head_estimate_i = queue_estimate_i[read_pointer];
  assign head_estimate_q = queue_estimate_q[read_pointer];
  assign difference_i = {{4{classify_data[31]}}, classify_data[31:16]} - {head_estimate_i[18], head_estimate_i};
  assign difference_q = {{4{classify_data[15]}}, classify_data[15:0]} - {head_estimate_q[18], head_estimate_q};

  // Register the aligned estimate
  always_ff @(posedge clk) begin
    align_valid <= classify_valid;
    align_cancel <= classify_cancel;
    if (classify_valid) begin
      align_data <= classify_data;
      align_tag <= classify_tag;
      align_index <= classify_index;
    end
    if (pop) begin
      align_difference_i <= difference_i;
      align_difference_q <= difference_q;
      align_regressor <= queue_regressor[read_pointer];
      align_coefficient <= queue_coefficient[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      align_update <= 1'b0;
      align_end <= 1'b0;
    end else begin
      align_update <= classify_update;
      align_end <= classify_end;
    end
  end

  // Register the output
  assign cleaned = align_cancel ? {saturate(align_difference_i), saturate(align_difference_q)} : align_data;

  always_ff @(posedge clk) begin
    clean_valid <= align_valid;
    if (align_valid) begin
      clean_tag <= align_tag;
      clean_data <= cleaned;
    end
  end

  // Hand over to the updater
  // The error gets its own register, so that the output port register
  // drives only the port.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      update_valid <= 1'b0;
      update_end <= 1'b0;
    end else begin
      update_valid <= align_update;
      update_end <= align_end;
    end
  end

  // Load the operands on the updater's gated clock, which the gate passes
  // whenever align_update is high. The products that they feed then launch
  // and capture on one branch of the clock tree.
  always_ff @(posedge gated_clk) begin
    if (align_update) begin
      update_error <= cleaned;
      update_regressor <= align_regressor;
      update_coefficient <= align_coefficient;
      update_index <= align_index;
    end
  end

  // Gate the prefetch, queue, updater and coefficient access
  // The stream stages above stay on the free-running clock. The prefetch
  // pipeline drains only at a flush, so busy covers it, and a flush matters
  // only while a window is prepared or loaded.
  assign gate_enable = ~rst_n_q
                     | owner_prepared
                     | flush_block
                     | coef_req
                     | (access_state != ACCESS_IDLE)
                     | busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Busy from the first prefetch to the last write-back
  // The flush comes no earlier than the burst end, so the prefetch still
  // covers the classification stage.
  assign busy = prefetch_active
              | align_update
              | align_end
              | update_valid
              | update_end
              | updater_busy;

  // Start the prefetch
  // A coefficient access presented in the same cycle is served first. The
  // start also waits for the last write-back, so that row 0 is never delayed.
  assign access_active = (access_state == ACCESS_READ) | (access_state == ACCESS_DATA) | (access_state == ACCESS_WRITE);
  assign prefetch_start = owner_prepared & ~busy & ~flush_block & ~flush & ~access_take & ~access_active;

  // Issue spectrum reads against queue credit
  assign issue = prefetch_active & ~prefetch_done & (credit != 4'(QUEUE_DEPTH));
  assign spec_rd_valid = issue;
  assign spec_rd_index = prefetch_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      prefetch_active <= 1'b0;
      prefetch_done <= 1'b0;
      prefetch_index <= 11'd0;
      flush_block <= 1'b0;
      window_closed <= 1'b0;
      credit <= 4'd0;
    end else begin
      if (flush)
        prefetch_active <= 1'b0;
      else if (prefetch_start)
        prefetch_active <= 1'b1;

      if (flush)
        flush_block <= 1'b1;
      else if (!owner_prepared)
        flush_block <= 1'b0;

      if (prefetch_start)
        window_closed <= 1'b0;
      else if ((starts & owner_matches) | releases)
        window_closed <= 1'b1;

      if (prefetch_start) begin
        prefetch_index <= 11'd0;
        prefetch_done <= 1'b0;
      end else if (issue) begin
        prefetch_index <= prefetch_index + 11'd1;
        if (prefetch_index == 11'd2047)
          prefetch_done <= 1'b1;
      end

      if (flush)
        credit <= 4'd0;
      else
        credit <= credit + {3'd0, issue} - {3'd0, pop};
    end
  end

  // Read each coefficient row one subcarrier ahead of its first lane
  // Row 0 is read with subcarrier 0 and row j with subcarrier 4j - 1. A
  // write-back takes the macro first and the read slips one cycle. Two
  // write-backs to one macro are never in consecutive cycles, so one slip is
  // enough and the row still arrives before its first lane is selected.
  assign row_number = (prefetch_index == 11'd0) ? 9'd0 : prefetch_index[10:2] + 9'd1;
  assign row_request = issue & ((prefetch_index == 11'd0) | ((prefetch_index[1:0] == 2'd3) & (prefetch_index != 11'd2047)));
  assign row_blocked = updater_valid & (updater_row[0] == row_number[0]);
  assign row_read_now = (row_request & ~row_blocked) | slipped_valid;
  assign row_read_macro = slipped_valid ? slipped_row[0] : row_number[0];
  assign row_read_address = slipped_valid ? slipped_row[8:1] : row_number[8:1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q)
      slipped_valid <= 1'b0;
    else
      slipped_valid <= row_request & row_blocked;
  end

  always_ff @(posedge gated_clk) begin
    if (row_request)
      slipped_row <= row_number;
  end

  // Register coefficient rows on arrival
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      row_loaded <= 2'b00;
    end else begin
      row_loaded[0] <= (row_read_now & ~row_read_macro) | (access_read_now & ~access_macro);
      row_loaded[1] <= (row_read_now & row_read_macro) | (access_read_now & access_macro);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_loaded[0])
      row_buffer[0] <= coef_mem_rdata[0];
    if (row_loaded[1])
      row_buffer[1] <= coef_mem_rdata[1];
  end

  // Follow the spectrum read
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      request_valid_1 <= 1'b0;
      request_valid_2 <= 1'b0;
      spectrum_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      request_valid_1 <= issue & ~flush;
      request_valid_2 <= request_valid_1 & ~flush;
      spectrum_valid <= request_valid_2 & ~flush;
      product_valid <= spectrum_valid & ~flush;
      sum_valid <= product_valid & ~flush;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_lane_1 <= prefetch_index[2:0];
    request_lane_2 <= request_lane_1;
    if (request_valid_2) begin
      spectrum_s <= spec_rd_s;
      spectrum_r <= spec_rd_r;
      spectrum_coefficient <= coefficient_word;
    end
  end

  // Select the coefficient lane
  assign coefficient_row = request_lane_2[2] ? row_buffer[1] : row_buffer[0];

  always_comb begin
    case (request_lane_2[1:0])
      2'd0: coefficient_word = coefficient_row[31:0];
      2'd1: coefficient_word = coefficient_row[63:32];
      2'd2: coefficient_word = coefficient_row[95:64];
      default: coefficient_word = coefficient_row[127:96];
    endcase
  end

  // Split the spectrum into signed high and unsigned low bytes
  assign coefficient_i = spectrum_coefficient[31:16];
  assign coefficient_q = spectrum_coefficient[15:0];
  assign spectrum_i_high = spectrum_s[31:24];
  assign spectrum_i_low = {1'b0, spectrum_s[23:16]};
  assign spectrum_q_high = spectrum_s[15:8];
  assign spectrum_q_low = {1'b0, spectrum_s[7:0]};

  // Form the regressor S + R
  assign regressor_i = {spectrum_s[31], spectrum_s[31:16]} + {spectrum_r[31], spectrum_r[31:16]};
  assign regressor_q = {spectrum_s[15], spectrum_s[15:0]} + {spectrum_r[15], spectrum_r[15:0]};

  // Multiply C by S in byte halves
  always_ff @(posedge gated_clk) begin
    product_ii_high <= coefficient_i * spectrum_i_high;
    product_ii_low <= coefficient_i * spectrum_i_low;
    product_qq_high <= coefficient_q * spectrum_q_high;
    product_qq_low <= coefficient_q * spectrum_q_low;
    product_iq_high <= coefficient_i * spectrum_q_high;
    product_iq_low <= coefficient_i * spectrum_q_low;
    product_qi_high <= coefficient_q * spectrum_i_high;
    product_qi_low <= coefficient_q * spectrum_i_low;
    product_regressor <= {regressor_i, regressor_q};
    product_coefficient <= spectrum_coefficient;
  end

  // Sum the halves, adding half an output step
  always_ff @(posedge gated_clk) begin
    sum_i <= ((33'(product_ii_high) - 33'(product_qq_high)) <<< 8) + (33'(product_ii_low) - 33'(product_qq_low)) + 33'sh2000;
    sum_q <= ((33'(product_iq_high) + 33'(product_qi_high)) <<< 8) + (33'(product_iq_low) + 33'(product_qi_low)) + 33'sh2000;
    sum_regressor <= product_regressor;
    sum_coefficient <= product_coefficient;
  end

  // Turn the rounding half up into ties to even
  // A tie leaves zeros below the output step, and its half-up result is
  // made even by clearing the lowest bit.
  assign tie_i = sum_i[13:0] == 14'd0;
  assign tie_q = sum_q[13:0] == 14'd0;
  assign estimate_i = {sum_i[32:15], sum_i[14] & ~tie_i};
  assign estimate_q = {sum_q[32:15], sum_q[14] & ~tie_q};
  assign push = sum_valid & ~flush;

  // Write the entry even in a flush cycle, which empties the queue anyway
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      queue_estimate_i[write_pointer] <= estimate_i;
      queue_estimate_q[write_pointer] <= estimate_q;
      queue_regressor[write_pointer] <= sum_regressor;
      queue_coefficient[write_pointer] <= sum_coefficient;
    end
  end

  // Keep the queue pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n_q || flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
      queue_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
      queue_ready <= prefetch_active & ~window_closed & ~(starts & owner_matches) & ~releases & (occupancy == 4'(QUEUE_DEPTH));
    end
  end

  // Coefficient access from the control port
  assign access_take = (access_state == ACCESS_IDLE) & coef_req & ~wait_release & ~busy & rst_n_q;
  assign access_macro = access_index[2];
  assign access_read_now = access_state == ACCESS_READ;
  // A write in its SRAM cycle is made whenever the registered reset is high,
  // also at the first edge of a core reset, so that no SRAM input depends on
  // the reset port through logic. The control port waits for its acknowledge,
  // which the core reset leaves up until the request falls.
  assign access_write_now = (access_state == ACCESS_WRITE) & rst_n_q;
  assign coef_writing = access_state == ACCESS_WRITE;

  // Abandon an access at a core reset, and wait for its request to fall so
  // that the abandoned request is not served after the reset. The wait is a
  // flag of its own, because a state reset taken from coef_req gave a loop
  // that stayed unknown in four-state simulation of the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wait_release <= coef_req;
    end else if (!coef_req) begin
      wait_release <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      // An access made before the reset keeps its acknowledge until the
      // request falls; any other is abandoned.
      if (access_state != ACCESS_DONE || !coef_req) begin
        access_state <= ACCESS_IDLE;
        coef_ack <= 1'b0;
      end
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_take)
            access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DATA;
        end
        ACCESS_DATA: begin
          if (access_write) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_DONE;
            coef_ack <= 1'b1;
          end
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_DONE;
          coef_ack <= 1'b1;
        end
        ACCESS_DONE: begin
          if (!coef_req) begin
            access_state <= ACCESS_IDLE;
            coef_ack <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_take) begin
      access_write <= coef_write;
      access_index <= coef_index;
      access_data <= coef_wdata;
    end
  end

  // Return the addressed lane
  always_ff @(posedge gated_clk) begin
    if (access_state == ACCESS_DATA) begin
      case (access_index[1:0])
        2'd0: coef_rdata <= coef_mem_rdata[access_macro][31:0];
        2'd1: coef_rdata <= coef_mem_rdata[access_macro][63:32];
        2'd2: coef_rdata <= coef_mem_rdata[access_macro][95:64];
        default: coef_rdata <= coef_mem_rdata[access_macro][127:96];
      endcase
    end
  end

  // Replace the addressed lane in the row
  always_comb begin
    access_row = row_buffer[access_macro];
    case (access_index[1:0])
      2'd0: access_row[31:0] = access_data;
      2'd1: access_row[63:32] = access_data;
      2'd2: access_row[95:64] = access_data;
      default: access_row[127:96] = access_data;
    endcase
  end

  // Drive the coefficient macros
  // Write-backs come first, then control port accesses, which never meet a
  // window, then prefetch reads.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      coef_mem_ce[m] = 1'b0;
      coef_mem_we[m] = 1'b0;
      coef_mem_addr[m] = row_read_address;
      coef_mem_wdata[m] = updater_valid ? updater_data : access_row;
      if (updater_valid && updater_row[0] == 1'(m)) begin
        coef_mem_ce[m] = 1'b1;
        coef_mem_we[m] = updater_write;
        coef_mem_addr[m] = updater_row[8:1];
      end else if ((access_read_now || access_write_now) && access_macro == 1'(m)) begin
        coef_mem_ce[m] = 1'b1;
        coef_mem_we[m] = access_write_now;
        coef_mem_addr[m] = access_index[10:3];
      end else if (row_read_now && row_read_macro == 1'(m)) begin
        coef_mem_ce[m] = 1'b1;
      end
    end
  end

  // Update the coefficients
  coefficient_updater u_coefficient_updater (
    .clk(gated_clk),
    .rst_n_q(rst_n_q),
    .update_valid(update_valid),
    .update_end(update_end),
    .update_error(update_error),
    .update_regressor(update_regressor),
    .update_coefficient(update_coefficient),
    .update_index(update_index),
    .update_step(burst_step),
    .coef_mem_rdata(coef_mem_rdata),
    .access_valid(updater_valid),
    .access_write(updater_write),
    .access_row(updater_row),
    .access_data(updater_data),
    .busy(updater_busy)
  );

  // Check the queue and the slipped read
  // The checks also wait for the reset port, because rst_n_q is a flip-flop
  // that holds its start value until the first reset edge: from all ones, the
  // slip check failed at time 0.
  always_ff @(posedge clk) begin
    if (rst_n_q && port_rst_n && !flush) begin
      assert (!(pop && occupancy == 4'd0))
        else $error("canceller: estimate queue popped while empty");
      assert (!(push && !pop && occupancy == 4'(QUEUE_DEPTH)))
        else $error("canceller: estimate queue pushed while full");
    end
    if (rst_n_q && port_rst_n) begin
      assert (!(slipped_valid && row_blocked && row_request))
        else $error("canceller: second coefficient row read in a slip cycle");
      assert (!(slipped_valid && updater_valid && updater_row[0] == slipped_row[0]))
        else $error("canceller: slipped coefficient row read blocked again");
    end
  end

endmodule
