// Bank addressing

module bank_address #(
  parameter int UNITS = 1,
  parameter int WRITE_DELAY = 18,
  parameter int SUM_LAG = 9
) (
  input  logic                    clk,
  input  logic                    rst_n_q,

  input  logic                    active,
  input  logic [1:0]              transform,
  input  logic [2:0]              pass,
  input  logic [9:0]              count,
  input  logic [11:0]             offset,
  input  logic [7:0]              edge_length,

  input  logic                    ring_wr_valid,
  input  logic [9:0]              ring_wr_row,
  input  logic [127:0]            ring_wr_data,
  output logic                    ring_wr_ready,

  input  logic                    spec_rd_valid,
  input  logic [10:0]             spec_rd_index,

  output logic [UNITS-1:0]        arrival_valid,
  output logic [UNITS-1:0][1:0]   arrival_slot,
  output logic [UNITS-1:0][1:0]   arrival_macro,
  output logic                    arrival_history,
  output logic [1:0]              arrival_ring_macro,
  output logic                    sum_arrival_valid,
  output logic [1:0]              sum_arrival_macro,
  output logic                    spectrum_arrival_valid,
  output logic [1:0]              spectrum_arrival_macro,
  output logic [1:0]              spectrum_arrival_lane,
  output logic [UNITS-1:0][1:0]   write_select,

  input  logic [UNITS-1:0][127:0] write_row,

  output logic [3:0]              hist_ce,
  output logic [3:0]              hist_we,
  output logic [3:0][7:0]         hist_addr,
  output logic [3:0][127:0]       hist_wdata,

  output logic [3:0]              work_ce,
  output logic [3:0]              work_we,
  output logic [3:0][7:0]         work_addr,
  output logic [3:0][127:0]       work_wdata
);

  localparam logic [1:0] TRANSFORM_A = 2'd0;
  localparam logic [1:0] TRANSFORM_B = 2'd1;
  localparam logic [2:0] LAST_PASS = 3'd5;
  localparam logic [10:0] SELECT_LEAD = 11'(WRITE_DELAY - 2);

  // Row of a pass group: the two index bits sit at the group's stride
  function automatic logic [8:0] group_row(input logic [2:0] pass_number, input logic [6:0] group,
                                           input logic [1:0] index);
    case (pass_number)
      3'd0: group_row = {index, group};
      3'd1: group_row = {group[6:5], index, group[4:0]};
      3'd2: group_row = {group[6:3], index, group[2:0]};
      3'd3: group_row = {group[6:1], index, group[0]};
      default: group_row = {group, index};
    endcase
  endfunction

  // Sum of the base-4 digits of a row, mod 4
  function automatic logic [1:0] digit_sum(input logic [8:0] row);
    digit_sum = row[1:0] + row[3:2] + row[5:4] + row[7:6] + {1'b0, row[8]};
  endfunction

  // Index within its group of the row that lies in a macro
  function automatic logic [1:0] row_index(input logic [2:0] pass_number, input logic [6:0] group,
                                           input logic [1:0] macro, input logic buffer);
    logic [1:0] rotation;
    rotation = macro - {1'b0, buffer} - digit_sum(group_row(pass_number, group, 2'd0));
    // The strided passes place index i at digit offset {i[0], i[1]}
    if (pass_number < 3'd4) begin
      row_index = {rotation[0], rotation[1]};
    end else begin
      row_index = rotation;
    end
  endfunction

  typedef struct packed {
    logic       valid;
    logic [6:0] group;
    logic [1:0] cycle;
    logic [1:0] macro;
    logic [1:0] index;
    logic [8:0] row;
  } item_t;

  // Decode one item of the pass for a unit
  function automatic item_t decode_item(input logic [10:0] item, input logic narrow, input logic unit,
                                        input logic [2:0] pass_number, input logic buffer);
    item_t decoded;
    logic [9:0] reads;
    reads = narrow ? 10'd512 : 10'd256;
    decoded.valid = ~item[10] & (item[9:0] < reads) & (narrow ? ~unit : 1'b1);
    decoded.group = narrow ? item[8:2] : {item[7:2], unit};
    decoded.cycle = item[1:0];
    decoded.macro = item[1:0] + (narrow ? 2'd0 : {1'b0, unit});
    decoded.index = row_index(pass_number, decoded.group, decoded.macro, buffer);
    decoded.row = group_row(pass_number, decoded.group, decoded.index);
    return decoded;
  endfunction

  // Pass kinds
  logic       history_pass;
  logic       edge_pass;
  logic       sum_pass;
  logic       narrow;
  logic       buffer;
  logic [1:0] unaligned_row;

  assign history_pass = (transform == TRANSFORM_A) & (pass == 3'd0);
  assign edge_pass = (transform != TRANSFORM_A) & (pass == 3'd0);
  assign sum_pass = (transform == TRANSFORM_B) & (pass == LAST_PASS);
  assign narrow = (UNITS == 1) | sum_pass;
  assign buffer = (transform != TRANSFORM_A) & ~sum_pass;
  assign unaligned_row = (offset[1:0] != 2'b00) ? 2'd1 : 2'd0;

  // Items served in this cycle
  logic [10:0] read_item;
  logic [10:0] write_item;
  logic [10:0] select_item;
  logic [10:0] sum_item;

  assign read_item = {1'b0, count};
  assign write_item = {1'b0, count} - 11'(WRITE_DELAY);
  assign select_item = {1'b0, count} - SELECT_LEAD;
  assign sum_item = {1'b0, count} - 11'(SUM_LAG);

  item_t [UNITS-1:0] read_target;
  item_t [UNITS-1:0] write_target;
  item_t [UNITS-1:0] select_target;
  item_t             sum_target;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      read_target[unit] = decode_item(read_item, narrow, unit[0], pass, buffer);
      write_target[unit] = decode_item(write_item, narrow, unit[0], pass, buffer);
      select_target[unit] = decode_item(select_item, narrow, unit[0], pass, buffer);
    end
    sum_target = decode_item(sum_item, 1'b1, 1'b0, pass, 1'b0);
  end

  // Working requests for the next cycle
  logic [3:0]       next_work_read;
  logic [3:0]       next_work_write;
  logic [3:0]       next_work_sum;
  logic [3:0][7:0]  next_work_addr;
  logic [3:0]       next_work_unit;
  logic [3:0]       request_count_error;

  always_comb begin
    next_work_read = '0;
    next_work_write = '0;
    next_work_sum = '0;
    next_work_addr = '0;
    next_work_unit = '0;
    request_count_error = '0;

    for (int unit = 0; unit < UNITS; unit++) begin
      // Read the group row of this cycle
      if (active & ~history_pass & ~edge_pass & read_target[unit].valid) begin
        if (sum_pass) begin
          request_count_error[read_target[unit].macro + 2'd1] |= next_work_read[read_target[unit].macro + 2'd1];
          next_work_read[read_target[unit].macro + 2'd1] = 1'b1;
          next_work_addr[read_target[unit].macro + 2'd1] = {1'b1, read_target[unit].row[8:2]};
        end else begin
          request_count_error[read_target[unit].macro] |= next_work_read[read_target[unit].macro];
          next_work_read[read_target[unit].macro] = 1'b1;
          next_work_addr[read_target[unit].macro] = {buffer, read_target[unit].row[8:2]};
        end
      end

      // Write the row read WRITE_DELAY cycles ago
      if (active & write_target[unit].valid) begin
        request_count_error[write_target[unit].macro] |= next_work_read[write_target[unit].macro]
                                                     | next_work_write[write_target[unit].macro];
        next_work_write[write_target[unit].macro] = 1'b1;
        next_work_addr[write_target[unit].macro] = {buffer, write_target[unit].row[8:2]};
        next_work_unit[write_target[unit].macro] = unit[0];
      end
    end

    // Read the A row that meets its B row at the sum
    if (active & sum_pass & sum_target.valid) begin
      request_count_error[sum_target.macro] |= next_work_read[sum_target.macro] | next_work_write[sum_target.macro];
      next_work_sum[sum_target.macro] = 1'b1;
      next_work_addr[sum_target.macro] = {1'b0, sum_target.row[8:2]};
    end
  end

  // History reads of the first passes
  logic        edge_group;
  logic [8:0]  window_row;
  logic [9:0]  ring_row;
  logic        history_read;
  logic [1:0]  ring_rows;
  logic [3:0]  next_hist_read;
  logic [3:0][7:0] next_hist_addr;
  logic [9:0]  ring_next;

  always_comb begin
    edge_group = ({1'b0, read_target[0].group} + {2'b00, edge_length[7:2]}) >= 8'd128;
    if (history_pass) begin
      window_row = read_target[0].row;
      history_read = active & read_target[0].valid;
    end else begin
      window_row = {2'b11, read_target[0].group};
      history_read = active & edge_pass & read_target[0].valid & ~read_target[0].cycle[1] & edge_group;
    end

    // The low end of an edge row lies 512 ring rows before the high end
    ring_row = offset[11:2] + {edge_pass & ~read_target[0].cycle[0], window_row};
    ring_rows = 2'(UNITS) + unaligned_row;

    next_hist_read = '0;
    next_hist_addr = '0;
    for (int k = 0; k < 3; k++) begin
      ring_next = ring_row + 10'(k);
      if (history_read & (k < ring_rows)) begin
        next_hist_read[ring_next[1:0]] = 1'b1;
        next_hist_addr[ring_next[1:0]] = ring_next[9:2];
      end
    end
  end

  // Register the macro requests
  logic [3:0]       work_read_q;
  logic [3:0]       work_write_q;
  logic [3:0]       work_sum_q;
  logic [3:0][7:0]  work_addr_q;
  logic [3:0]       work_unit_q;
  logic [3:0]       hist_read_q;
  logic [3:0][7:0]  hist_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      work_read_q <= '0;
      work_write_q <= '0;
      work_sum_q <= '0;
      hist_read_q <= '0;
    end else begin
      work_read_q <= next_work_read;
      work_write_q <= next_work_write;
      work_sum_q <= next_work_sum;
      hist_read_q <= next_hist_read;
    end
  end

  always_ff @(posedge clk) begin
    work_addr_q <= next_work_addr;
    work_unit_q <= next_work_unit;
    hist_addr_q <= next_hist_addr;
  end

  // Follow each read to the cycle its data arrives
  logic [UNITS-1:0]      request_valid;
  logic [UNITS-1:0][1:0] request_slot;
  logic [UNITS-1:0][1:0] request_macro;
  logic                  request_history;
  logic [1:0]            request_ring_macro;
  logic                  sum_request_valid;
  logic [1:0]            sum_request_macro;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      request_valid <= '0;
      arrival_valid <= '0;
      sum_request_valid <= 1'b0;
      sum_arrival_valid <= 1'b0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        request_valid[unit] <= (history_pass | edge_pass) ? history_read
                                                          : active & read_target[unit].valid;
      end
      arrival_valid <= request_valid;
      sum_request_valid <= active & sum_pass & sum_target.valid;
      sum_arrival_valid <= sum_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      request_slot[unit] <= (edge_pass | (pass == LAST_PASS)) ? read_target[unit].cycle : read_target[unit].index;
      request_macro[unit] <= read_target[unit].macro + {1'b0, sum_pass};
    end
    request_history <= history_pass | edge_pass;
    request_ring_macro <= ring_row[1:0];
    sum_request_macro <= sum_target.macro;

    arrival_slot <= request_slot;
    arrival_macro <= request_macro;
    arrival_history <= request_history;
    arrival_ring_macro <= request_ring_macro;
    sum_arrival_macro <= sum_request_macro;
  end

  // Select the write matrix row two cycles ahead of its write
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      write_select[unit] <= (pass == LAST_PASS) ? select_target[unit].cycle : select_target[unit].index;
    end
  end

  // Map the spectrum request to its X and Y rows
  logic [10:0] spectrum_position;
  logic [8:0]  spectrum_row;
  logic [1:0]  spectrum_macro;
  logic [3:0]  spectrum_read;

  assign spectrum_position = {spec_rd_index[1:0], spec_rd_index[3:2], spec_rd_index[5:4], spec_rd_index[7:6],
                              spec_rd_index[9:8], spec_rd_index[10]};
  assign spectrum_row = spectrum_position[10:2];
  assign spectrum_macro = digit_sum(spectrum_row);

  always_comb begin
    spectrum_read = '0;
    if (spec_rd_valid) begin
      spectrum_read[spectrum_macro] = 1'b1;
      spectrum_read[spectrum_macro + 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spectrum_arrival_valid <= 1'b0;
    end else begin
      spectrum_arrival_valid <= spec_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_arrival_macro <= spectrum_macro;
    spectrum_arrival_lane <= spectrum_position[1:0];
  end

  // Drive the working macros
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      work_ce[macro] = work_read_q[macro] | work_write_q[macro] | work_sum_q[macro] | spectrum_read[macro];
      work_we[macro] = work_write_q[macro];
      if (spectrum_read[macro]) begin
        work_addr[macro] = {macro[1:0] != spectrum_macro, spectrum_row[8:2]};
      end else begin
        work_addr[macro] = work_addr_q[macro];
      end
      work_wdata[macro] = write_row[(UNITS > 1) ? work_unit_q[macro] : 1'b0];
    end
  end

  // Grant a ring write to a history macro the engine does not read
  logic [3:0] ring_write;

  assign ring_wr_ready = ~hist_read_q[ring_wr_row[1:0]];

  always_comb begin
    ring_write = '0;
    ring_write[ring_wr_row[1:0]] = ring_wr_valid & ring_wr_ready;
    for (int macro = 0; macro < 4; macro++) begin
      hist_ce[macro] = hist_read_q[macro] | ring_write[macro];
      hist_we[macro] = ring_write[macro];
      hist_addr[macro] = hist_read_q[macro] ? hist_addr_q[macro] : ring_wr_row[9:2];
      hist_wdata[macro] = ring_wr_data;
    end
  end

  // Check one access per macro and cycle, and read data used only in the cycle after its read
  logic [3:0] work_read_last;
  logic [3:0] hist_read_last;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      work_read_last <= '0;
      hist_read_last <= '0;
    end else begin
      work_read_last <= work_ce & ~work_we;
      hist_read_last <= hist_ce & ~hist_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_q) begin
      assert (request_count_error == '0);
      assert (!(spec_rd_valid && (work_read_q | work_write_q | work_sum_q) != '0));
      for (int unit = 0; unit < UNITS; unit++) begin
        if (arrival_valid[unit] && !arrival_history) begin
          assert (work_read_last[arrival_macro[unit]]);
        end
      end
      if (arrival_valid[0] && arrival_history) begin
        for (int k = 0; k < 3; k++) begin
          if (k < ring_rows) begin
            assert (hist_read_last[arrival_ring_macro + 2'(k)]);
          end
        end
      end
      if (sum_arrival_valid) begin
        assert (work_read_last[sum_arrival_macro]);
      end
      if (spectrum_arrival_valid) begin
        assert (work_read_last[spectrum_arrival_macro] && work_read_last[spectrum_arrival_macro + 2'd1]);
      end
    end
  end

endmodule
