// Row permutation

module row_permutation (
  input  logic         clk,

  input  logic         fold_pass,
  input  logic         last_pass,
  input  logic         edge_pass,

  input  logic         slot_load,
  input  logic [1:0]   slot_index,
  input  logic [127:0] arrival_row,
  output logic [127:0] low_row,
  output logic [127:0] high_row,

  input  logic         matrix_load,
  output logic [127:0] butterfly_inputs,

  input  logic [127:0] butterfly_outputs,
  input  logic         write_load,
  input  logic [1:0]   write_select,
  output logic [127:0] write_row
);

  // Slots, by row index within the group (by macro in the last pass)
  logic [3:0][3:0][31:0] slot;
  // Butterfly inputs of one group, by butterfly and input
  logic [3:0][3:0][31:0] matrix;
  // Butterfly outputs of one group, by butterfly and output
  logic [3:0][3:0][31:0] collection;
  // Rows to write, by row index within the group (by macro in the last pass)
  logic [3:0][3:0][31:0] write_matrix;
  logic [127:0]          select_row;

  // Capture each arriving row
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (slot_load && slot_index == 2'(index)) begin
        slot[index] <= arrival_row;
      end
    end
  end

  assign low_row = slot[0];
  assign high_row = slot[1];

  // Gather the butterfly inputs of a group, then shift one butterfly out each cycle
  logic [3:0][3:0][31:0] gathered;

  always_comb begin
    for (int butterfly = 0; butterfly < 4; butterfly++) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        // The first pass of an edge transform has zero rows; its one nonzero input joins at the butterfly
        if (edge_pass) begin
          gathered[butterfly][input_index] = 32'd0;
        end else if (last_pass) begin
          // Radix-2 pairs (0, 1) and (2, 3) enter as inputs (0, 2) and (1, 3)
          gathered[butterfly][input_index] = slot[butterfly][{input_index[0], input_index[1]}];
        end else if (fold_pass) begin
          gathered[butterfly][input_index] = slot[{butterfly[1], input_index[1]}][{input_index[0], butterfly[0]}];
        end else begin
          gathered[butterfly][input_index] = slot[input_index][butterfly];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (matrix_load) begin
      matrix <= gathered;
    end else begin
      matrix[2:0] <= matrix[3:1];
    end
  end

  assign butterfly_inputs = matrix[0];

  // Collect the outputs of a group
  always_ff @(posedge clk) begin
    collection <= {butterfly_outputs, collection[3:1]};
  end

  // Scatter the outputs back into rows
  logic [3:0][3:0][31:0] scattered;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (last_pass) begin
          scattered[index][lane] = collection[index][lane];
        end else if (fold_pass) begin
          scattered[index][lane] = collection[{index[1], lane[0]}][{index[0], lane[1]}];
        end else begin
          scattered[index][lane] = collection[lane][index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_matrix <= scattered;
    end
  end

  // Pick the row of each write, then hold it one more cycle toward the macros
  always_ff @(posedge clk) begin
    select_row <= write_matrix[write_select];
    write_row <= select_row;
  end

endmodule
