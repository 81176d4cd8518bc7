// SRAM activity checks unit testbench

`timescale 1ns / 1ps

module activity_checks_tb;

  localparam int MACROS = 10;
  localparam int FIRST_WORKING = 4;
  localparam int FIRST_COEFFICIENT = 8;
  localparam int WRITE_DELAY = 18;
  localparam int LATE_MACRO = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Macro pins, changed just after each rising edge like register outputs
  logic [MACROS-1:0] ce = '0;
  logic [MACROS-1:0] we = '0;
  logic [7:0]        addr [MACROS];
  logic [127:0]      wdata = '0;
  logic [127:0]      rdata [MACROS];

  initial begin
    foreach (addr[macro]) begin
      addr[macro] = '0;
    end
  end

  // Gate each macro clock with a latch that is open while the clock is low
  // A late gate takes the chip enable of the cycle before, as a gate enabled one cycle after its access would.
  logic [MACROS-1:0] late = '0;
  logic [MACROS-1:0] ce_before = '0;
  logic [MACROS-1:0] gate_enable;
  logic [MACROS-1:0] enable_latched;
  logic [MACROS-1:0] gated_clk;

  always_ff @(posedge clk) begin
    ce_before <= ce;
  end

  assign gate_enable = (ce & ~late) | (ce_before & late);

  always_latch begin
    if (!clk) begin
      enable_latched = gate_enable;
    end
  end

  assign gated_clk = {MACROS{clk}} & enable_latched;

  // Macros, named so that they enrol as history 0-3, working 0-3 and coefficient 0-1
  fakeram_256x128 u_history_0 (.rd_out(rdata[0]), .addr_in(addr[0]), .we_in(we[0]), .wd_in(wdata), .clk(gated_clk[0]), .ce_in(ce[0]));
  fakeram_256x128 u_history_1 (.rd_out(rdata[1]), .addr_in(addr[1]), .we_in(we[1]), .wd_in(wdata), .clk(gated_clk[1]), .ce_in(ce[1]));
  fakeram_256x128 u_history_2 (.rd_out(rdata[2]), .addr_in(addr[2]), .we_in(we[2]), .wd_in(wdata), .clk(gated_clk[2]), .ce_in(ce[2]));
  fakeram_256x128 u_history_3 (.rd_out(rdata[3]), .addr_in(addr[3]), .we_in(we[3]), .wd_in(wdata), .clk(gated_clk[3]), .ce_in(ce[3]));
  fakeram_256x128 u_working_0 (.rd_out(rdata[4]), .addr_in(addr[4]), .we_in(we[4]), .wd_in(wdata), .clk(gated_clk[4]), .ce_in(ce[4]));
  fakeram_256x128 u_working_1 (.rd_out(rdata[5]), .addr_in(addr[5]), .we_in(we[5]), .wd_in(wdata), .clk(gated_clk[5]), .ce_in(ce[5]));
  fakeram_256x128 u_working_2 (.rd_out(rdata[6]), .addr_in(addr[6]), .we_in(we[6]), .wd_in(wdata), .clk(gated_clk[6]), .ce_in(ce[6]));
  fakeram_256x128 u_working_3 (.rd_out(rdata[7]), .addr_in(addr[7]), .we_in(we[7]), .wd_in(wdata), .clk(gated_clk[7]), .ce_in(ce[7]));
  fakeram_256x128 u_coefficient_0 (.rd_out(rdata[8]), .addr_in(addr[8]), .we_in(we[8]), .wd_in(wdata), .clk(gated_clk[8]), .ce_in(ce[8]));
  fakeram_256x128 u_coefficient_1 (.rd_out(rdata[9]), .addr_in(addr[9]), .we_in(we[9]), .wd_in(wdata), .clk(gated_clk[9]), .ce_in(ce[9]));

  macro_activity_check u_activity_check (
    .clk(clk),
    .rst_n(rst_n)
  );

  string  test_name = "good";
  int     errors = 0;
  longint expected_reads [MACROS];
  longint expected_writes [MACROS];
  longint expected_edges [MACROS];

  initial begin
    foreach (expected_reads[macro]) begin
      expected_reads[macro] = 0;
      expected_writes[macro] = 0;
      expected_edges[macro] = 0;
    end
  end

  // Present one access to a macro for the coming rising edge
  task automatic access(input int macro, input bit write, input int address);
    ce[macro] = 1'b1;
    we[macro] = write;
    addr[macro] = 8'(address);
    wdata = {4{32'(address) ^ 32'h5A3C_0F96}};
    expected_edges[macro]++;
    if (late[macro]) begin
      return;
    end
    if (write) begin
      expected_writes[macro]++;
    end else begin
      expected_reads[macro]++;
    end
  endtask

  // Let the prepared accesses take their edge and clear the pins
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      ce = '0;
      we = '0;
    end
  endtask

  // Read one row of X and Y together from neighbouring working macros
  task automatic spectrum_pair(input int macro, input int row);
    access(FIRST_WORKING + macro, 1'b0, row);
    access(FIRST_WORKING + (macro + 1) % 4, 1'b0, 128 + row);
  endtask

  // Compare the checks' counts with the accesses presented
  task automatic check_counts();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (activity_result::macro_reads[macro] != expected_reads[macro]
          || activity_result::macro_writes[macro] != expected_writes[macro]
          || activity_result::macro_edges[macro] != expected_edges[macro]
          || activity_result::idle_edges[macro] != expected_edges[macro] - expected_reads[macro] - expected_writes[macro]) begin
        errors++;
        $display("BENCH ERROR counts: macro %0d counted %0d reads %0d writes %0d edges %0d idle, expected %0d %0d %0d %0d",
                 macro, activity_result::macro_reads[macro], activity_result::macro_writes[macro],
                 activity_result::macro_edges[macro], activity_result::idle_edges[macro], expected_reads[macro],
                 expected_writes[macro], expected_edges[macro],
                 expected_edges[macro] - expected_reads[macro] - expected_writes[macro]);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("activity_checks_tb: case %s", test_name);
    if (test_name != "good" && test_name != "unused" && test_name != "fiveread" && test_name != "lategate") begin
      $display("BENCH FAIL: unknown case %s", test_name);
      $finish;
    end
    if (test_name == "lategate") begin
      late[LATE_MACRO] = 1'b1;
    end

    // Hold the reset, then wait until the checks judge
    step(6);
    rst_n = 1'b1;
    step(8);

    // Clock the history and coefficient macros, one of them in two cycles in a row
    $display("activity_checks_tb: history and coefficient accesses");
    access(0, 1'b1, 3);
    access(2, 1'b0, 40);
    step();
    access(1, 1'b0, 41);
    access(3, 1'b1, 4);
    access(FIRST_COEFFICIENT, 1'b0, 7);
    step();
    access(FIRST_COEFFICIENT, 1'b1, 7);
    step(3);
    access(LATE_MACRO, 1'b0, 12);
    step(3);

    // Read two spectrum rows four times each in one window
    $display("activity_checks_tb: spectrum pair reads");
    for (int read = 0; read < 4; read++) begin
      spectrum_pair(1, 5);
      step();
      spectrum_pair(3, 6);
      step(2);
    end

    // Read one of them a fifth time
    if (test_name == "fiveread") begin
      $display("activity_checks_tb: fifth read of a spectrum row");
      spectrum_pair(1, 5);
      step();
    end

    // Read a row for the engine and write it back in place
    $display("activity_checks_tb: engine read and write-back");
    access(FIRST_WORKING + 3, 1'b0, 17);
    step(WRITE_DELAY);
    access(FIRST_WORKING + 3, 1'b1, 17);
    step(2);

    // Read a working row that nothing uses
    if (test_name == "unused") begin
      $display("activity_checks_tb: working read without partner or write-back");
      access(FIRST_WORKING, 1'b0, 9);
      step();
    end

    // Let the checks judge the last reads
    step(2 * WRITE_DELAY);
    errors += activity_result::report();
    check_counts();
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
