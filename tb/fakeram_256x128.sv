// SRAM macro simulation model

// Pins of each macro at its last clock edge, its edge count and its present chip enable, for the testbench's activity checks
// Icarus runs only the four-state reset check, which needs no record, and crashes on the name search.
`ifndef __ICARUS__
package macro_activity;

  localparam int MACROS = 10;

  string             names [MACROS];
  bit [MACROS-1:0]   known = '0;
  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] we;
  logic [7:0]        addr [MACROS];
  longint            edges [MACROS] = '{default: 0};
  logic [MACROS-1:0] ce_now = '0;
  int                unknown = 0;

  // Number a macro from its instance name: history_N is 0 to 3, working_N 4 to 7, coefficient_N 8 and 9
  function automatic int enrol(string path);
    string kind;
    int    first;
    int    count;
    for (int choice = 0; choice < 3; choice++) begin
      kind = (choice == 0) ? "history_" : (choice == 1) ? "working_" : "coefficient_";
      first = 4 * choice;
      count = (choice == 2) ? 2 : 4;
      for (int position = 0; position + kind.len() < path.len(); position++) begin
        if (path.substr(position, position + kind.len() - 1) == kind) begin
          for (int digit = 0; digit < count; digit++) begin
            if (path.substr(position + kind.len(), position + kind.len()) == $sformatf("%0d", digit)
                && !known[first + digit]) begin
              known[first + digit] = 1'b1;
              names[first + digit] = path;
              return first + digit;
            end
          end
        end
      end
    end
    unknown++;
    return -1;
  endfunction

  function automatic void record(int id, logic enable, logic write, logic [7:0] address);
    ce[id] = enable;
    we[id] = write;
    addr[id] = address;
    edges[id]++;
  endfunction

  // Follow the chip enable between edges, since a gated macro has none in an idle cycle
  function automatic void follow(int id, logic enable);
    ce_now[id] = enable;
  endfunction

endpackage
`endif

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Replace the row on a write, return it the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

`ifndef __ICARUS__
  // Record the pins for the activity checks
  import macro_activity::*;

  int activity_id = -1;

  initial begin
    activity_id = enrol($sformatf("%m"));
    if (activity_id >= 0) begin
      follow(activity_id, ce_in);
    end
  end

  always @(ce_in) begin
    if (activity_id >= 0) begin
      follow(activity_id, ce_in);
    end
  end

  always @(posedge clk) begin
    if (activity_id >= 0) begin
      record(activity_id, ce_in, we_in, addr_in);
    end
  end
`endif

endmodule
