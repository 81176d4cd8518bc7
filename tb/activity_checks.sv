// Working macro activity checks

package activity_result;

  int     errors = 0;
  longint working_reads = 0;
  longint spectrum_pairs = 0;
  longint engine_reads = 0;
  longint stopped_reads = 0;
  int     prefetches = 0;

  // Accesses and clock edges of each macro over the judged cycles
  longint judged_cycles = 0;
  longint macro_reads [macro_activity::MACROS] = '{default: 0};
  longint macro_writes [macro_activity::MACROS] = '{default: 0};
  longint macro_edges [macro_activity::MACROS] = '{default: 0};
  longint idle_edges [macro_activity::MACROS] = '{default: 0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR activity: %s", message);
    end
  endfunction

  // Name a macro by the level of its path that enrolled it (u_working_0)
  function automatic string instance_name(int id);
    string path = macro_activity::names[id];
    string kind = (id < 4) ? "history_" : (id < 8) ? "working_" : "coefficient_";
    string segment;
    string name = "";
    int    start = 0;
    for (int position = 0; position <= path.len(); position++) begin
      if (position == path.len() || path[position] == ".") begin
        segment = path.substr(start, position - 1);
        for (int offset = 0; offset + kind.len() <= segment.len(); offset++) begin
          if (segment.substr(offset, offset + kind.len() - 1) == kind) begin
            name = segment;
          end
        end
        start = position + 1;
      end
    end

    // Drop the marks of an escaped netlist name
    if (name.len() > 0 && name[0] == "\\") begin
      name = name.substr(1, name.len() - 1);
    end
    if (name.len() > 0 && name[name.len() - 1] == " ") begin
      name = name.substr(0, name.len() - 2);
    end
    return (name.len() > 0) ? name : $sformatf("macro %0d", id);
  endfunction

  // Print the summary at the end of a run and return the number of errors
  function automatic int report();
    int known = 0;
    foreach (macro_activity::known[id]) begin
      known += int'(macro_activity::known[id]);
    end
    if (known != macro_activity::MACROS || macro_activity::unknown != 0) begin
      fail($sformatf("%0d of %0d macros named, %0d unknown: the activity checks did not run", known,
                     macro_activity::MACROS, macro_activity::unknown));
    end
    $display("activity: %0d working macro reads, %0d in %0d spectrum pairs over %0d prefetches, %0d written back, %0d cut by a stop",
             working_reads, 2 * spectrum_pairs, spectrum_pairs, prefetches, engine_reads, stopped_reads);
    for (int id = 0; id < macro_activity::MACROS; id++) begin
      $display("activity: %s %0d reads %0d writes %0d edges %0d idle edges of %0d cycles, access duty %0.2f%%",
               instance_name(id), macro_reads[id], macro_writes[id], macro_edges[id], idle_edges[id], judged_cycles,
               (judged_cycles > 0) ? 100.0 * real'(macro_reads[id] + macro_writes[id]) / real'(judged_cycles) : 0.0);
    end
    if (errors != 0) begin
      $display("activity: %0d errors", errors);
    end
    return errors;
  endfunction

endpackage

// Judge every working macro read from the pins that the macro models record, half a cycle after each edge
// A macro whose clock had no edge in a cycle is idle in it, whatever its pins hold.
module macro_activity_check (
  input logic clk,
  input logic rst_n
);

  import activity_result::*;

  localparam int MACROS = macro_activity::MACROS;
  localparam int FIRST_WORKING = 4;
  localparam int WRITE_DELAY = 18;
  localparam int SUM_LAG = 9;
  localparam int ROW_READS = 4;
  localparam int DEPTH = 32;

  // Recent working accesses, by cycle
  bit [3:0]        recent_read [DEPTH];
  bit [3:0]        recent_write [DEPTH];
  logic [3:0][7:0] recent_addr [DEPTH];

  longint cycle = 0;
  longint judged_from = -1;
  bit     reset_seen = 1'b0;
  int     high_cycles = 0;

  // Spectrum row reads of the window in the buffers, counted afresh after every engine write
  int     row_reads [4][128];
  int     row_window [4][128];
  int     window = 1;
  bit     prefetching = 1'b0;

  // Edge counts as last seen, and the chip enables presented for the coming edge
  longint            seen_edges [MACROS] = '{default: 0};
  bit [MACROS-1:0]   clocked = '0;
  bit [MACROS-1:0]   accessed = '0;
  bit [MACROS-1:0]   presented = '0;

  // Clear the counts here: gate-level runs fill uninitialised variables at random
  initial begin
    foreach (row_window[macro, address]) begin
      row_window[macro][address] = 0;
      row_reads[macro][address] = 0;
    end
  end

  function automatic bit wrote(longint at, int macro, logic [7:0] address);
    int slot = int'(at % DEPTH);
    return recent_write[slot][macro] && recent_addr[slot][macro] == address;
  endfunction

  // The same row of X and Y, read together from neighbouring macros
  function automatic bit paired(longint at, int macro);
    int         slot = int'(at % DEPTH);
    logic [7:0] address = recent_addr[slot][macro];
    if (!address[7]) begin
      return recent_read[slot][(macro + 1) % 4] && recent_addr[slot][(macro + 1) % 4] == {1'b1, address[6:0]};
    end
    return recent_read[slot][(macro + 3) % 4] && recent_addr[slot][(macro + 3) % 4] == {1'b0, address[6:0]};
  endfunction

  // Accept a read as a spectrum pair, a row written back in place, an A or B row of the sum, or one cut by a stop
  function automatic void judge(longint at);
    int slot = int'(at % DEPTH);
    bit later_writes = 1'b0;
    bit last_writes = recent_write[int'((at + WRITE_DELAY) % DEPTH)] != '0;
    for (longint step = at; step < at + WRITE_DELAY; step++) begin
      later_writes |= recent_write[int'(step % DEPTH)] != '0;
    end
    for (int macro = 0; macro < 4; macro++) begin
      logic [7:0] address = recent_addr[slot][macro];
      if (!recent_read[slot][macro] || paired(at, macro)) begin
        continue;
      end
      if (wrote(at + WRITE_DELAY, macro, address) || wrote(at + SUM_LAG, macro, address)
          || (address[7] && wrote(at + WRITE_DELAY, (macro + 3) % 4, {1'b0, address[6:0]}))) begin
        engine_reads++;
      end else if (!last_writes && later_writes) begin
        stopped_reads++;
      end else begin
        fail($sformatf("working macro %0d read at address %0d in cycle %0d is not used: no spectrum partner, no write-back %0d or %0d cycles later",
                       macro, address, at, SUM_LAG, WRITE_DELAY));
      end
    end
  endfunction

  always @(negedge clk) begin
    int         slot;
    logic [7:0] address;
    longint     moved;

    // Number the cycles as the testbench does
    cycle++;

    // Judge from a few cycles after the first core reset, when the macro pins are driven
    if (!rst_n) begin
      reset_seen = 1'b1;
      high_cycles = 0;
    end else if (reset_seen) begin
      high_cycles++;
    end
    if (judged_from < 0 && reset_seen && high_cycles >= 4) begin
      judged_from = cycle;
      $display("activity: judging working macro reads from cycle %0d", cycle);
    end

    // Take a macro as accessed only when its edge count moved in this cycle
    if (judged_from >= 0) begin
      judged_cycles++;
    end
    for (int id = 0; id < MACROS; id++) begin
      moved = macro_activity::edges[id] - seen_edges[id];
      seen_edges[id] = macro_activity::edges[id];
      clocked[id] = moved != 0;
      accessed[id] = clocked[id] && macro_activity::ce[id] === 1'b1;

      // Count the macro's accesses and edges, and fail an access that got no edge
      if (judged_from >= 0) begin
        macro_reads[id] += longint'(accessed[id] && macro_activity::we[id] === 1'b0);
        macro_writes[id] += longint'(accessed[id] && macro_activity::we[id] === 1'b1);
        macro_edges[id] += moved;
        idle_edges[id] += moved - longint'(accessed[id]);
        if (presented[id] && !clocked[id]) begin
          fail($sformatf("macro %0d: access in cycle %0d got no clock edge", id, cycle));
        end
      end

      // Sample the chip enable for the coming edge
      presented[id] = macro_activity::ce_now[id] === 1'b1;
    end

    slot = int'(cycle % DEPTH);
    for (int macro = 0; macro < 4; macro++) begin
      recent_read[slot][macro] = accessed[FIRST_WORKING + macro] && macro_activity::we[FIRST_WORKING + macro] === 1'b0;
      recent_write[slot][macro] = accessed[FIRST_WORKING + macro] && macro_activity::we[FIRST_WORKING + macro] === 1'b1;
      recent_addr[slot][macro] = macro_activity::addr[FIRST_WORKING + macro];
    end

    if (judged_from >= 0) begin
      for (int macro = 0; macro < 4; macro++) begin
        working_reads += longint'(recent_read[slot][macro]);
      end

      // Count the spectrum reads: one prefetch reads every X and Y row four times, once for each of its subcarriers
      if (recent_write[slot] != '0) begin
        window++;
        prefetching = 1'b0;
      end
      for (int macro = 0; macro < 4; macro++) begin
        address = recent_addr[slot][macro];
        if (recent_read[slot][macro] && !address[7] && paired(cycle, macro)) begin
          spectrum_pairs++;
          if (!prefetching) begin
            prefetching = 1'b1;
            prefetches++;
          end
          if (row_window[macro][address[6:0]] != window) begin
            row_window[macro][address[6:0]] = window;
            row_reads[macro][address[6:0]] = 0;
          end
          row_reads[macro][address[6:0]]++;
          if (row_reads[macro][address[6:0]] > ROW_READS) begin
            fail($sformatf("spectrum row at working macro %0d address %0d read %0d times for one window in cycle %0d, at most %0d expected",
                           macro, address, row_reads[macro][address[6:0]], cycle, ROW_READS));
          end
        end
      end

      if (cycle - WRITE_DELAY >= judged_from) begin
        judge(cycle - WRITE_DELAY);
      end
    end
  end

endmodule
