// Coefficient updater

module coefficient_updater (
  input  logic              clk,
  input  logic              rst_n_q,

  input  logic              update_valid,
  input  logic              update_end,
  input  logic [31:0]       update_error,
  input  logic [33:0]       update_regressor,
  input  logic [31:0]       update_coefficient,
  input  logic [10:0]       update_index,
  input  logic [3:0]        update_step,

  input  logic [1:0][127:0] coef_mem_rdata,
  output logic              access_valid,
  output logic              access_write,
  output logic [8:0]        access_row,
  output logic [127:0]      access_data,
  output logic              busy
);

  // Saturate a coefficient sum to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'h0 || value[18:15] == 4'hf)
      saturate = value[15:0];
    else if (value[18])
      saturate = 16'h8000;
    else
      saturate = 16'h7fff;
  endfunction

  // Clamp a shifted product to 18 bits
  // Any value beyond 18 bits saturates the coefficient whatever its old
  // value, so the final adder needs only 19 bits.
  function automatic logic [17:0] clamp(input logic [29:0] value);
    if (value[29:17] == 13'h0000 || value[29:17] == 13'h1fff)
      clamp = value[17:0];
    else if (value[29])
      clamp = 18'h20000;
    else
      clamp = 18'h1ffff;
  endfunction

  logic signed [7:0]  error_i_high;
  logic signed [8:0]  error_i_low;
  logic signed [7:0]  error_q_high;
  logic signed [8:0]  error_q_low;
  logic signed [16:0] regressor_i;
  logic signed [16:0] regressor_q;

  logic               stage_1_valid;
  logic               stage_1_end;
  logic signed [24:0] product_ii_high;
  logic signed [24:0] product_ii_low;
  logic signed [24:0] product_qq_high;
  logic signed [24:0] product_qq_low;
  logic signed [24:0] product_qi_high;
  logic signed [24:0] product_qi_low;
  logic signed [24:0] product_iq_high;
  logic signed [24:0] product_iq_low;
  logic [31:0]        stage_1_coefficient;
  logic [10:0]        stage_1_index;

  logic               stage_2_valid;
  logic               stage_2_end;
  logic signed [34:0] product_i;
  logic signed [34:0] product_q;
  logic [31:0]        stage_2_coefficient;
  logic [10:0]        stage_2_index;

  logic signed [34:0] partial_i;
  logic signed [34:0] partial_q;
  logic [14:0]        below_mask;
  logic               sticky_i;
  logic               sticky_q;

  logic               stage_3_valid;
  logic               stage_3_end;
  logic [17:0]        floor_i;
  logic [17:0]        floor_q;
  logic               round_i;
  logic               round_q;
  logic [31:0]        stage_3_coefficient;
  logic [10:0]        stage_3_index;

  logic [18:0]        new_i;
  logic [18:0]        new_q;
  logic [31:0]        new_word;

  logic [2:0]         lanes_updated;
  logic [8:0]         current_row;
  logic               partial_data;
  logic [127:0]       write_row;
  logic [127:0]       stored_row;
  logic [127:0]       read_row;

  // Split the error into signed high and unsigned low bytes
  assign error_i_high = update_error[31:24];
  assign error_i_low = {1'b0, update_error[23:16]};
  assign error_q_high = update_error[15:8];
  assign error_q_low = {1'b0, update_error[7:0]};
  assign regressor_i = update_regressor[33:17];
  assign regressor_q = update_regressor[16:0];

  // Follow the stage flags
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_1_valid <= 1'b0;
      stage_1_end <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_2_end <= 1'b0;
      stage_3_valid <= 1'b0;
      stage_3_end <= 1'b0;
    end else begin
      stage_1_valid <= update_valid;
      stage_1_end <= update_end;
      stage_2_valid <= stage_1_valid;
      stage_2_end <= stage_1_end;
      stage_3_valid <= stage_2_valid;
      stage_3_end <= stage_2_end;
    end
  end

  // Multiply E by U in byte halves
  always_ff @(posedge clk) begin
    product_ii_high <= error_i_high * regressor_i;
    product_ii_low <= error_i_low * regressor_i;
    product_qq_high <= error_q_high * regressor_q;
    product_qq_low <= error_q_low * regressor_q;
    product_qi_high <= error_q_high * regressor_i;
    product_qi_low <= error_q_low * regressor_i;
    product_iq_high <= error_i_high * regressor_q;
    product_iq_low <= error_i_low * regressor_q;
    stage_1_coefficient <= update_coefficient;
    stage_1_index <= update_index;
  end

  // Sum the halves into P = E conj(U)
  always_ff @(posedge clk) begin
    product_i <= ((35'(product_ii_high) + 35'(product_qq_high)) <<< 8) + (35'(product_ii_low) + 35'(product_qq_low));
    product_q <= ((35'(product_qi_high) - 35'(product_iq_high)) <<< 8) + (35'(product_qi_low) - 35'(product_iq_low));
    stage_2_coefficient <= stage_1_coefficient;
    stage_2_index <= stage_1_index;
  end

  // Shift right by 5 + step, rounding to nearest even
  // The shift stops one bit short so that the half bit stays visible. The
  // step is held for the whole burst, so it is not carried down the stages.
  assign partial_i = product_i >>> (5'd4 + {1'b0, update_step});
  assign partial_q = product_q >>> (5'd4 + {1'b0, update_step});

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++)
      below_mask[bit_index] = 4'(bit_index) < update_step;
  end

  assign sticky_i = (|product_i[3:0]) | (|(product_i[18:4] & below_mask));
  assign sticky_q = (|product_q[3:0]) | (|(product_q[18:4] & below_mask));

  always_ff @(posedge clk) begin
    floor_i <= clamp(partial_i[30:1]);
    floor_q <= clamp(partial_q[30:1]);
    round_i <= partial_i[0] & (sticky_i | partial_i[1]);
    round_q <= partial_q[0] & (sticky_q | partial_q[1]);
    stage_3_coefficient <= stage_2_coefficient;
    stage_3_index <= stage_2_index;
  end

  // Add to the coefficient and saturate
  assign new_i = {{3{stage_3_coefficient[31]}}, stage_3_coefficient[31:16]} + {floor_i[17], floor_i} + {18'd0, round_i};
  assign new_q = {{3{stage_3_coefficient[15]}}, stage_3_coefficient[15:0]} + {floor_q[17], floor_q} + {18'd0, round_q};
  assign new_word = {saturate(new_i), saturate(new_q)};

  // Merge lanes that an early end left unchanged
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < lanes_updated)
        stored_row[32 * lane +: 32] = write_row[32 * lane +: 32];
      else
        stored_row[32 * lane +: 32] = read_row[32 * lane +: 32];
    end
  end

  // Build the row and write it back once
  // A row is written after its fourth lane. When the burst ends early, the
  // row is read again and its remaining lanes are kept, then written.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      partial_data <= 1'b0;
      lanes_updated <= 3'd0;
    end else begin
      access_valid <= 1'b0;
      partial_data <= access_valid & ~access_write;
      if (stage_3_valid) begin
        if (stage_3_index[1:0] == 2'd3) begin
          access_valid <= 1'b1;
          access_write <= 1'b1;
          lanes_updated <= 3'd0;
        end else begin
          lanes_updated <= {1'b0, stage_3_index[1:0]} + 3'd1;
        end
      end
      if (stage_3_end && lanes_updated != 3'd0) begin
        access_valid <= 1'b1;
        access_write <= 1'b0;
      end
      if (partial_data) begin
        access_valid <= 1'b1;
        access_write <= 1'b1;
        lanes_updated <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_3_valid) begin
      current_row <= stage_3_index[10:2];
    end
  end

  // Place each updated word in its lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (partial_data)
        write_row[32 * lane +: 32] <= stored_row[32 * lane +: 32];
      else if (stage_3_valid && stage_3_index[1:0] == lane)
        write_row[32 * lane +: 32] <= new_word;
    end
  end

  assign read_row = coef_mem_rdata[current_row[0]];

  assign access_row = current_row;
  assign access_data = write_row;

  // Busy until the last write-back
  assign busy = stage_1_valid
              | stage_2_valid
              | stage_3_valid
              | stage_1_end
              | stage_2_end
              | stage_3_end
              | access_valid
              | partial_data;

endmodule
