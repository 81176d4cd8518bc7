// Transform engine

module transform_engine #(
  parameter int ENGINE_WIDTH = 4
) (
  input  logic              clk,
  input  logic              rst_n_q,
  input  logic              scan_en,

  input  logic              start,
  input  logic [11:0]       start_offset,
  input  logic [7:0]        start_edge,
  input  logic              abort,
  output logic              busy,
  output logic              done,
  output logic              edge_reads_done,

  input  logic              ring_wr_valid,
  input  logic [9:0]        ring_wr_row,
  input  logic [127:0]      ring_wr_data,
  output logic              ring_wr_ready,

  input  logic              spec_rd_valid,
  input  logic [10:0]       spec_rd_index,
  output logic [31:0]       spec_rd_s,
  output logic [31:0]       spec_rd_r,

  output logic [3:0]        hist_ce,
  output logic [3:0]        hist_we,
  output logic [3:0][7:0]   hist_addr,
  output logic [3:0][127:0] hist_wdata,
  input  logic [3:0][127:0] hist_rdata,

  output logic [3:0]        work_ce,
  output logic [3:0]        work_we,
  output logic [3:0][7:0]   work_addr,
  output logic [3:0][127:0] work_wdata,
  input  logic [3:0][127:0] work_rdata
);

  localparam int UNITS = ENGINE_WIDTH / 4;
  // A row is written WRITE_DELAY cycles after its read, 2 mod 4 so reads and writes use different macros
  localparam int WRITE_DELAY = 18;
  // The sum pass reads A this much later than B, so that A arrives at the sum stage
  localparam int SUM_LAG = 9;
  localparam int PASS_GAP = 2;

  localparam logic [1:0] TRANSFORM_A = 2'd0;
  localparam logic [1:0] TRANSFORM_B = 2'd1;
  localparam logic [1:0] TRANSFORM_R = 2'd2;
  localparam logic [2:0] LAST_PASS = 3'd5;

  // Round a value at a scale of 2^-17 to the nearest sample, ties to even, and saturate
  function automatic logic [15:0] round_sample(input logic [34:0] value);
    logic        up;
    logic [18:0] rounded;
    up = value[16] & ((|value[15:0]) | value[17]);
    rounded = {value[34], value[34:17]} + {18'd0, up};
    if (!rounded[18] && rounded[17:15] != 3'b000) begin
      round_sample = 16'h7FFF;
    end else if (rounded[18] && rounded[17:15] != 3'b111) begin
      round_sample = 16'h8000;
    end else begin
      round_sample = rounded[15:0];
    end
  endfunction

  // Add two samples and saturate
  function automatic logic [15:0] add_sample(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] total;
    total = {first[15], first} + {second[15], second};
    if (total[16] != total[15]) begin
      add_sample = total[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      add_sample = total[15:0];
    end
  endfunction

  // Round a scaled edge product by 2^-8 to the nearest sample, ties to even, and saturate
  function automatic logic [15:0] round_edge(input logic [27:0] value);
    logic        up;
    logic [20:0] rounded;
    up = value[7] & ((|value[6:0]) | value[8]);
    rounded = {value[27], value[27:8]} + {20'd0, up};
    if (!rounded[20] && rounded[19:15] != 5'b00000) begin
      round_edge = 16'h7FFF;
    end else if (rounded[20] && rounded[19:15] != 5'b11111) begin
      round_edge = 16'h8000;
    end else begin
      round_edge = rounded[15:0];
    end
  endfunction

  // Radix-4 Booth digits of a 16-bit multiplier: [0] magnitude one, [1] magnitude two, [2] negative
  function automatic logic [2:0][7:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  triple;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      triple = extended[2 * i +: 3];
      booth_digits[0][i] = triple[1] ^ triple[0];
      booth_digits[1][i] = (triple == 3'b100) | (triple == 3'b011);
      booth_digits[2][i] = triple[2];
    end
  endfunction

  // Partial product row of a Booth digit, with its sign bit inverted so that no row needs sign extension.
  // The row also carries the +1 that completes the previous row's negation.
  function automatic logic [34:0] booth_row(input logic [17:0] multiplicand, input logic [2:0][7:0] digits,
                                            input int i);
    logic [18:0] magnitude;
    logic [18:0] selected;
    logic [34:0] row;
    if (digits[0][i]) begin
      magnitude = {multiplicand[17], multiplicand};
    end else if (digits[1][i]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 19'd0;
    end
    selected = magnitude ^ {19{digits[2][i]}};
    row = 35'({~selected[18], selected[17:0]}) << (2 * i);
    if (i > 0) begin
      row[2 * i - 2] = digits[2][i - 1];
    end
    return row;
  endfunction

  // Full adders across three rows
  function automatic logic [1:0][34:0] carry_save(input logic [34:0] first, input logic [34:0] second,
                                                  input logic [34:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Reduce seventeen rows to a sum and a carry row
  function automatic logic [1:0][34:0] compress_rows(input logic [16:0][34:0] rows);
    logic [11:0][34:0] level1;
    logic [7:0][34:0]  level2;
    logic [5:0][34:0]  level3;
    logic [3:0][34:0]  level4;
    logic [2:0][34:0]  level5;
    for (int i = 0; i < 5; i++) begin
      level1[2 * i +: 2] = carry_save(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[11:10] = rows[16:15];
    for (int i = 0; i < 4; i++) begin
      level2[2 * i +: 2] = carry_save(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[2 * i +: 2] = carry_save(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[5:4] = level2[7:6];
    for (int i = 0; i < 2; i++) begin
      level4[2 * i +: 2] = carry_save(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  // Sum of two 18 x 16 products in carry-save form. The inverted sign bits of the sixteen rows leave a
  // constant of -2^18 (4^8 - 1) / 3 per product, and the last rows' negation bits have no row to ride in.
  localparam logic [34:0] PRODUCT_BIAS = 35'h555580000;

  function automatic logic [1:0][34:0] complex_part(input logic [17:0] first, input logic [2:0][7:0] first_digits,
                                                    input logic [17:0] second, input logic [2:0][7:0] second_digits);
    logic [16:0][34:0] rows;
    logic              first_last;
    logic              second_last;
    for (int i = 0; i < 8; i++) begin
      rows[i] = booth_row(first, first_digits, i);
      rows[8 + i] = booth_row(second, second_digits, i);
    end
    first_last = first_digits[2][7];
    second_last = second_digits[2][7];
    rows[16] = PRODUCT_BIAS | {19'd0, first_last & second_last, first_last ^ second_last, 14'd0};
    return compress_rows(rows);
  endfunction

  // Gate the engine clock
  logic engine_clk;
  logic clock_enable;
  logic running;
  logic spectrum_arrival_valid;

  assign clock_enable = ~rst_n_q | start | running | spec_rd_valid | spectrum_arrival_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Sequence the passes
  logic [1:0]  transform;
  logic [2:0]  pass;
  logic [9:0]  count;
  logic [1:0]  next_transform;
  logic [2:0]  next_pass;
  logic [9:0]  reads;
  logic        last_write;
  logic        pass_end;

  // Pass kinds, registered with the pass because each drives hundreds of data path bits
  logic        sum_pass;
  logic        radix2_pass;
  logic        fold_pass;
  logic        edge_pass;
  logic        final_pass;
  logic        taper_rising;
  logic        matrix_load;
  logic        write_load;

  assign reads = ((UNITS == 1) | sum_pass) ? 10'd512 : 10'd256;
  assign last_write = count == reads + 10'(WRITE_DELAY);
  assign pass_end = count == reads + 10'(WRITE_DELAY + PASS_GAP - 1);

  always_comb begin
    next_transform = transform;
    next_pass = pass;
    if (!running) begin
      next_transform = TRANSFORM_A;
      next_pass = 3'd0;
    end else if (pass_end) begin
      if (pass == LAST_PASS) begin
        next_transform = transform + 2'd1;
        next_pass = 3'd0;
      end else begin
        next_pass = pass + 3'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n_q) begin
      running <= 1'b0;
      done <= 1'b0;
      edge_reads_done <= 1'b0;
      count <= 10'd0;
    end else begin
      done <= running & ~abort & final_pass & (count == reads + 10'(WRITE_DELAY - 1));
      edge_reads_done <= running & ~abort & (transform == TRANSFORM_R) & (pass == 3'd0) & (count == reads - 10'd3);
      if (!running) begin
        running <= start;
        count <= 10'd0;
      end else if (abort || (final_pass && last_write)) begin
        running <= 1'b0;
      end else if (pass_end) begin
        count <= 10'd0;
      end else begin
        count <= count + 10'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    transform <= next_transform;
    pass <= next_pass;
    sum_pass <= (next_transform == TRANSFORM_B) & (next_pass == LAST_PASS);
    radix2_pass <= next_pass == LAST_PASS;
    fold_pass <= next_pass == 3'd4;
    edge_pass <= (next_transform != TRANSFORM_A) & (next_pass == 3'd0);
    final_pass <= (next_transform == TRANSFORM_R) & (next_pass == LAST_PASS);
    taper_rising <= next_transform == TRANSFORM_B;
  end

  // Strobe the group phases a cycle ahead: the pass length is a multiple of 4, so the phase runs on
  always_ff @(posedge engine_clk) begin
    matrix_load <= count[1:0] == 2'd1;
    write_load <= count[1:0] == 2'd3;
  end

  // Capture the window
  logic [11:0] offset;
  logic [7:0]  edge_length;
  logic [1:0]  edge_scale;

  always_ff @(posedge engine_clk) begin
    if (start && !running) begin
      offset <= start_offset;
      edge_length <= start_edge;
      edge_scale <= {start_edge[4] | start_edge[5], start_edge[4] | start_edge[6]};
    end
  end

  assign busy = running;

  // Address the macros
  logic [UNITS-1:0]        arrival_valid;
  logic [UNITS-1:0][1:0]   arrival_slot;
  logic [UNITS-1:0][1:0]   arrival_macro;
  logic                    arrival_history;
  logic [1:0]              arrival_ring_macro;
  logic                    sum_arrival_valid;
  logic [1:0]              sum_arrival_macro;
  logic [1:0]              spectrum_arrival_macro;
  logic [1:0]              spectrum_arrival_lane;
  logic [UNITS-1:0][1:0]   write_select;
  logic [UNITS-1:0][127:0] write_row;

  bank_address #(
    .UNITS       (UNITS),
    .WRITE_DELAY (WRITE_DELAY),
    .SUM_LAG     (SUM_LAG)
  ) u_bank_address (
    .clk                    (engine_clk),
    .rst_n_q                (rst_n_q),
    .active                 (running & ~abort),
    .transform              (transform),
    .pass                   (pass),
    .count                  (count),
    .offset                 (offset),
    .edge_length            (edge_length),
    .ring_wr_valid          (ring_wr_valid),
    .ring_wr_row            (ring_wr_row),
    .ring_wr_data           (ring_wr_data),
    .ring_wr_ready          (ring_wr_ready),
    .spec_rd_valid          (spec_rd_valid),
    .spec_rd_index          (spec_rd_index),
    .arrival_valid          (arrival_valid),
    .arrival_slot           (arrival_slot),
    .arrival_macro          (arrival_macro),
    .arrival_history        (arrival_history),
    .arrival_ring_macro     (arrival_ring_macro),
    .sum_arrival_valid      (sum_arrival_valid),
    .sum_arrival_macro      (sum_arrival_macro),
    .spectrum_arrival_valid (spectrum_arrival_valid),
    .spectrum_arrival_macro (spectrum_arrival_macro),
    .spectrum_arrival_lane  (spectrum_arrival_lane),
    .write_select           (write_select),
    .write_row              (write_row),
    .hist_ce                (hist_ce),
    .hist_we                (hist_we),
    .hist_addr              (hist_addr),
    .hist_wdata             (hist_wdata),
    .work_ce                (work_ce),
    .work_we                (work_we),
    .work_addr              (work_addr),
    .work_wdata             (work_wdata)
  );

  // Take the ring rows of this cycle in ring order
  logic [UNITS:0][127:0] ring_rows;

  always_comb begin
    for (int k = 0; k <= UNITS; k++) begin
      ring_rows[k] = hist_rdata[arrival_ring_macro + 2'(k)];
    end
  end

  // Register the A row of the sum pass as it arrives
  logic [3:0][31:0] sum_row;

  always_ff @(posedge engine_clk) begin
    if (sum_arrival_valid) begin
      sum_row <= work_rdata[sum_arrival_macro];
    end
  end

  // Register the spectrum words as they arrive: the requested lane of each macro, then X and Y
  logic [3:0][31:0] spectrum_words;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      spectrum_words[macro] = work_rdata[macro][32 * spectrum_arrival_lane +: 32];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (spectrum_arrival_valid) begin
      spec_rd_s <= spectrum_words[spectrum_arrival_macro];
      spec_rd_r <= spectrum_words[spectrum_arrival_macro + 2'd1];
    end
  end

  // Count the items behind the reads
  logic [9:0] edge_item;
  logic [9:0] twiddle_item;

  assign edge_item = count - 10'd4;
  assign twiddle_item = count - 10'd5;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit

    // Align the ring rows of a window row
    logic [255:0] ring_pair;
    logic [127:0] aligned_row;
    logic [127:0] arrival_row;

    assign ring_pair = {ring_rows[unit + 1], ring_rows[unit]};
    assign aligned_row = ring_pair[32 * offset[1:0] +: 128];
    assign arrival_row = arrival_history ? aligned_row : work_rdata[arrival_macro[unit]];

    // Permute rows to butterflies and back
    logic [127:0]          low_row;
    logic [127:0]          high_row;
    logic [3:0][31:0]      butterfly_inputs;
    logic [3:0][31:0]      butterfly_outputs;

    row_permutation u_row_permutation (
      .clk               (engine_clk),
      .fold_pass         (fold_pass),
      .last_pass         (radix2_pass),
      .edge_pass         (edge_pass),
      .slot_load         (arrival_valid[unit]),
      .slot_index        (arrival_slot[unit]),
      .arrival_row       (arrival_row),
      .low_row           (low_row),
      .high_row          (high_row),
      .matrix_load       (matrix_load),
      .butterfly_inputs  (butterfly_inputs),
      .butterfly_outputs (butterfly_outputs),
      .write_load        (write_load),
      .write_select      (write_select[unit]),
      .write_row         (write_row[unit])
    );

    // Take the edge differences of a group once both ends are in the slots, then shift one lane out a cycle
    logic [3:0][1:0][16:0] edge_difference;

    always_ff @(posedge engine_clk) begin
      if (write_load) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int part = 0; part < 2; part++) begin
            edge_difference[lane][part] <= {low_row[32 * lane + 16 * part + 15], low_row[32 * lane + 16 * part +: 16]}
                                         - {high_row[32 * lane + 16 * part + 15], high_row[32 * lane + 16 * part +: 16]};
          end
        end
      end else begin
        edge_difference[2:0] <= edge_difference[3:1];
      end
    end

    // Weight one lane a cycle, each just in time for its butterfly
    logic [6:0]      edge_group;
    logic [1:0]      edge_lane;
    logic [9:0]      edge_position;
    logic [6:0]      taper;
    logic [2:0][7:0] taper_digits;
    logic            taper_rows;
    logic            edge_rows;

    if (UNITS == 1) begin : g_narrow_edge
      assign edge_group = edge_item[8:2];
    end else begin : g_wide_edge
      assign edge_group = {edge_item[7:2], 1'(unit)};
    end

    assign edge_lane = edge_item[1:0];
    assign edge_position = {1'b0, edge_group, edge_lane} + {2'b00, edge_length};
    assign taper = taper_rising ? edge_position[6:0] : 7'(edge_length - 8'd1 - {1'b0, edge_position[6:0]});

    // Scale the odd factor here, so that every edge length rounds at the same bit
    always_ff @(posedge engine_clk) begin
      taper_digits <= booth_digits({5'd0, {3'd0, taper, 1'b1} << edge_scale});
      taper_rows <= ({1'b0, edge_group} + {2'b00, edge_length[7:2]}) >= 8'd128;
    end

    logic [1:0][1:0][27:0] edge_product;
    logic [31:0]           edge_input;

    always_ff @(posedge engine_clk) begin
      edge_rows <= taper_rows;
      for (int part = 0; part < 2; part++) begin
        logic [16:0]      difference;
        logic [1:0][34:0] weighted;
        difference = edge_difference[0][part];
        weighted = complex_part({difference[16], difference}, taper_digits, 18'd0, '0);
        edge_product[part][0] <= weighted[0][27:0];
        edge_product[part][1] <= weighted[1][27:0];
      end
    end

    always_ff @(posedge engine_clk) begin
      for (int part = 0; part < 2; part++) begin
        edge_input[16 * part +: 16] <= edge_rows ? round_edge(edge_product[part][0] + edge_product[part][1]) : 16'd0;
      end
    end

    // Generate the twiddle exponents ahead of the tables
    logic [6:0]       twiddle_group;
    logic [1:0]       twiddle_butterfly;
    logic [10:0]      base_exponent;
    logic [3:1][10:0] exponent;

    if (UNITS == 1) begin : g_narrow_twiddle
      assign twiddle_group = twiddle_item[8:2];
    end else begin : g_wide_twiddle
      assign twiddle_group = {twiddle_item[7:2], 1'(unit)};
    end

    assign twiddle_butterfly = twiddle_item[1:0];

    always_comb begin
      case (pass)
        3'd0: base_exponent = {2'b00, twiddle_group, twiddle_butterfly};
        3'd1: base_exponent = {2'b00, twiddle_group[4:0], twiddle_butterfly, 2'b00};
        3'd2: base_exponent = {2'b00, twiddle_group[2:0], twiddle_butterfly, 4'd0};
        3'd3: base_exponent = {2'b00, twiddle_group[0], twiddle_butterfly, 6'd0};
        default: base_exponent = {2'b00, twiddle_butterfly[0], 8'd0};
      endcase
    end

    always_ff @(posedge engine_clk) begin
      exponent[1] <= base_exponent;
      exponent[2] <= {base_exponent[9:0], 1'b0};
      exponent[3] <= base_exponent + {base_exponent[9:0], 1'b0};
    end

    logic [3:1][2:0][7:0] table_real;
    logic [3:1][2:0][7:0] table_imag;

    for (genvar k = 1; k < 4; k++) begin : g_twiddle
      twiddle_table u_twiddle_table (
        .clk         (engine_clk),
        .exponent    (exponent[k]),
        .unity       (radix2_pass),
        .real_digits (table_real[k]),
        .imag_digits (table_imag[k])
      );
    end

    // Add the butterfly inputs in pairs
    logic signed [16:0] pair_real [4];
    logic signed [16:0] pair_imag [4];

    logic [3:0][31:0] inputs;

    always_comb begin
      inputs = butterfly_inputs;
      if (edge_pass) begin
        inputs[3] = edge_input;
      end
    end

    always_ff @(posedge engine_clk) begin
      for (int k = 0; k < 2; k++) begin
        logic signed [15:0] first_real;
        logic signed [15:0] first_imag;
        logic signed [15:0] second_real;
        logic signed [15:0] second_imag;
        first_real = inputs[k][31:16];
        first_imag = inputs[k][15:0];
        second_real = inputs[k + 2][31:16];
        second_imag = inputs[k + 2][15:0];
        pair_real[2 * k] <= 17'(first_real) + 17'(second_real);
        pair_imag[2 * k] <= 17'(first_imag) + 17'(second_imag);
        pair_real[2 * k + 1] <= 17'(first_real) - 17'(second_real);
        pair_imag[2 * k + 1] <= 17'(first_imag) - 17'(second_imag);
      end
    end

    // Combine the pairs; the radix-2 pass keeps them
    logic signed [17:0] combined_real [4];
    logic signed [17:0] combined_imag [4];

    always_ff @(posedge engine_clk) begin
      if (radix2_pass) begin
        for (int k = 0; k < 4; k++) begin
          combined_real[k] <= 18'(pair_real[k]);
          combined_imag[k] <= 18'(pair_imag[k]);
        end
      end else begin
        combined_real[0] <= 18'(pair_real[0]) + 18'(pair_real[2]);
        combined_imag[0] <= 18'(pair_imag[0]) + 18'(pair_imag[2]);
        combined_real[2] <= 18'(pair_real[0]) - 18'(pair_real[2]);
        combined_imag[2] <= 18'(pair_imag[0]) - 18'(pair_imag[2]);
        // Output 1 takes t1 - j t3 and output 3 takes t1 + j t3
        combined_real[1] <= 18'(pair_real[1]) + 18'(pair_imag[3]);
        combined_imag[1] <= 18'(pair_imag[1]) - 18'(pair_real[3]);
        combined_real[3] <= 18'(pair_real[1]) - 18'(pair_imag[3]);
        combined_imag[3] <= 18'(pair_imag[1]) + 18'(pair_real[3]);
      end
    end

    // Multiply by the twiddles into carry-save form; negating the imaginary part flips its digit signs
    logic [1:0][34:0]   partial_real [1:3];
    logic [1:0][34:0]   partial_imag [1:3];
    logic signed [17:0] direct_real [2];
    logic signed [17:0] direct_imag [2];

    always_ff @(posedge engine_clk) begin
      for (int k = 1; k < 4; k++) begin
        logic [2:0][7:0] negated_imag;
        negated_imag = {~table_imag[k][2], table_imag[k][1:0]};
        partial_real[k] <= complex_part(combined_real[k], table_real[k], combined_imag[k], negated_imag);
        partial_imag[k] <= complex_part(combined_real[k], table_imag[k], combined_imag[k], table_real[k]);
      end
      direct_real[0] <= combined_real[0];
      direct_imag[0] <= combined_imag[0];
    end

    // Resolve the carries
    logic [34:0] product_real [1:3];
    logic [34:0] product_imag [1:3];

    always_ff @(posedge engine_clk) begin
      for (int k = 1; k < 4; k++) begin
        product_real[k] <= partial_real[k][0] + partial_real[k][1];
        product_imag[k] <= partial_imag[k][0] + partial_imag[k][1];
      end
      direct_real[1] <= direct_real[0];
      direct_imag[1] <= direct_imag[0];
    end

    // Round and saturate the outputs
    logic [3:0][31:0] rounded;

    always_ff @(posedge engine_clk) begin
      if (radix2_pass) begin
        rounded[0] <= {round_sample({direct_real[1][17], direct_real[1], 16'd0}),
                       round_sample({direct_imag[1][17], direct_imag[1], 16'd0})};
        for (int k = 1; k < 4; k++) begin
          rounded[k] <= {round_sample({product_real[k][32:0], 2'b00}),
                         round_sample({product_imag[k][32:0], 2'b00})};
        end
      end else begin
        rounded[0] <= {round_sample({{2{direct_real[1][17]}}, direct_real[1], 15'd0}),
                       round_sample({{2{direct_imag[1][17]}}, direct_imag[1], 15'd0})};
        for (int k = 1; k < 4; k++) begin
          rounded[k] <= {round_sample(product_real[k]), round_sample(product_imag[k])};
        end
      end
    end

    // Add A in the sum pass
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (sum_pass && unit == 0) begin
          butterfly_outputs[k] = {add_sample(rounded[k][31:16], sum_row[k][31:16]),
                                  add_sample(rounded[k][15:0], sum_row[k][15:0])};
        end else begin
          butterfly_outputs[k] = rounded[k];
        end
      end
    end

  end

endmodule
