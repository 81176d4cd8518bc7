// Canceller unit testbench

`timescale 1ns/1ps

module canceller_tb;

  localparam int COMMAND_LIMIT = 65536;
  localparam int OPERATION_LIMIT = 16384;
  localparam int EXPECTED_LIMIT = 65536;
  localparam int EVENT_LIMIT = 1024;
  localparam int WINDOW_LIMIT = 16;
  localparam int CYCLE_LIMIT = 400000;
  localparam int WAIT_LIMIT = 30000;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_WAIT,
    OP_DROP,
    OP_DROP_WAIT,
    OP_ABANDON,
    OP_RELEASE
  } op_state_t;

  // Vectors
  logic [79:0]  commands [0:COMMAND_LIMIT-1];
  logic [127:0] operations [0:OPERATION_LIMIT-1];
  logic [39:0]  expected [0:EXPECTED_LIMIT-1];
  logic [35:0]  events [0:EVENT_LIMIT-1];
  logic [63:0]  spectra [0:WINDOW_LIMIT*2048-1];

  int command_total;
  int operation_total;
  int expected_total;
  int event_total;
  int window_total;
  int flush_delay;
  int prepared_hold;
  int abandon_delay;
  string folder;
  real period_ns;

  // Device ports
  logic              clk;
  logic              rst_n;
  logic              rst_n_q;
  logic              rx_valid;
  logic [31:0]       rx_data;
  logic [7:0]        rx_tag;
  logic              clean_valid;
  logic [31:0]       clean_data;
  logic [7:0]        clean_tag;
  logic              owner_prepared;
  logic [7:0]        owner_tag;
  wire               flush;
  logic              queue_ready;
  logic              burst_start;
  logic [7:0]        burst_tag;
  logic              burst_cancelled;
  logic              burst_end;
  logic [7:0]        burst_end_tag;
  logic              burst_end_cancelled;
  logic              burst_expires;
  logic              spec_rd_valid;
  logic [10:0]       spec_rd_index;
  logic [31:0]       spec_rd_s;
  logic [31:0]       spec_rd_r;
  logic [3:0]        step;
  logic              freeze;
  logic              coef_req;
  logic              coef_write;
  logic [10:0]       coef_index;
  logic [31:0]       coef_wdata;
  logic              coef_ack;
  logic [31:0]       coef_rdata;
  logic [1:0]        coef_mem_ce;
  logic [1:0]        coef_mem_we;
  logic [1:0][7:0]   coef_mem_addr;
  logic [1:0][127:0] coef_mem_wdata;
  logic [1:0][127:0] coef_mem_rdata;

  canceller dut (
    .clk(clk),
    .rst_n_q(rst_n_q),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_tag(rx_tag),
    .clean_valid(clean_valid),
    .clean_data(clean_data),
    .clean_tag(clean_tag),
    .owner_prepared(owner_prepared),
    .owner_tag(owner_tag),
    .flush(flush),
    .queue_ready(queue_ready),
    .burst_start(burst_start),
    .burst_tag(burst_tag),
    .burst_cancelled(burst_cancelled),
    .burst_end(burst_end),
    .burst_end_tag(burst_end_tag),
    .burst_end_cancelled(burst_end_cancelled),
    .burst_expires(burst_expires),
    .spec_rd_valid(spec_rd_valid),
    .spec_rd_index(spec_rd_index),
    .spec_rd_s(spec_rd_s),
    .spec_rd_r(spec_rd_r),
    .step(step),
    .freeze(freeze),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_rdata(coef_rdata),
    .coef_mem_ce(coef_mem_ce),
    .coef_mem_we(coef_mem_we),
    .coef_mem_addr(coef_mem_addr),
    .coef_mem_wdata(coef_mem_wdata),
    .coef_mem_rdata(coef_mem_rdata)
  );

  // Coefficient macros
  sram_256x128 u_coefficient_0 (
    .clk(clk),
    .ce(coef_mem_ce[0]),
    .we(coef_mem_we[0]),
    .addr(coef_mem_addr[0]),
    .wdata(coef_mem_wdata[0]),
    .rdata(coef_mem_rdata[0])
  );

  sram_256x128 u_coefficient_1 (
    .clk(clk),
    .ce(coef_mem_ce[1]),
    .we(coef_mem_we[1]),
    .addr(coef_mem_addr[1]),
    .wdata(coef_mem_wdata[1]),
    .rdata(coef_mem_rdata[1])
  );

  // Load the vectors
  initial begin
    int file;
    int count;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/canceller/vectors";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9765625;
    file = $fopen({folder, "/sizes.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $fatal(1);
    end
    count = $fscanf(file, "%d %d %d %d %d", command_total, operation_total, expected_total, event_total, window_total);
    $fclose(file);
    if (count != 5 || command_total > COMMAND_LIMIT || operation_total > OPERATION_LIMIT
        || expected_total > EXPECTED_LIMIT || event_total > EVENT_LIMIT || window_total > WINDOW_LIMIT) begin
      $display("BENCH FAIL: vector sizes unreadable or too large");
      $fatal(1);
    end
    $readmemh({folder, "/commands.hex"}, commands, 0, command_total - 1);
    $readmemh({folder, "/operations.hex"}, operations, 0, operation_total - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, expected_total - 1);
    $readmemh({folder, "/events.hex"}, events, 0, event_total - 1);
    $readmemh({folder, "/spectra.hex"}, spectra, 0, window_total * 2048 - 1);
    $display("loaded %0d cycles, %0d accesses, %0d subcarriers, %0d burst events, %0d windows",
             command_total, operation_total, expected_total, event_total, window_total);
    if (!$value$plusargs("flush_delay=%d", flush_delay))
      flush_delay = 1;
    if (!$value$plusargs("prepared_hold=%d", prepared_hold))
      prepared_hold = 0;
    if (!$value$plusargs("abandon_delay=%d", abandon_delay))
      abandon_delay = 0;
    if (flush_delay > 2 || prepared_hold > 2 || abandon_delay > 3) begin
      $display("BENCH FAIL: delays out of range");
      $fatal(1);
    end
    $display("tracker flushes %0d cycles after a burst end and drops the window %0d cycles later", flush_delay, prepared_hold);
    $display("control port withdraws an abandoned request %0d cycles after a reset", abandon_delay);
  end

  // Clock
  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Spectrum port: data two cycles after the request, noise otherwise
  logic        request_1;
  logic        request_2;
  logic [10:0] request_index_1;
  logic [10:0] request_index_2;
  logic [3:0]  spectrum_window;
  logic [63:0] noise;
  logic [63:0] spectrum_word;

  assign spectrum_word = spectra[{spectrum_window, request_index_2}];
  assign spec_rd_s = request_2 ? spectrum_word[63:32] : noise[63:32];
  assign spec_rd_r = request_2 ? spectrum_word[31:0] : noise[31:0];

  // Bench state
  int          cycle;
  int          command_pointer;
  int          issued_ops;
  int          next_op;
  int          expected_pointer;
  int          event_pointer;
  int          errors;
  int          wait_cycles;
  int          drain;
  int          cancelled_bursts;
  int          partial_bursts;
  int          prepared_at;
  int          ready_cycles;
  logic        ready_seen;
  logic        prepared_before;
  int          reset_cycles;
  int          updater_writes;
  int          slipped_reads;
  int          burst_writes;
  int          writes_minimum;
  int          writes_maximum;
  int          abandon_count;
  logic        owner_live;
  logic        release_now;
  logic [4:0]  release_history;
  logic        cancelled_active;
  logic        expires_before;
  int          limit_ends;
  logic        timeout_line;
  logic        timeout_now;
  op_state_t   op_state;
  logic [3:0]  accept_history;
  logic [127:0] op_word;

  initial begin
    rst_n = 1'b0;
    rst_n_q = 1'b0;
    rx_valid = 1'b0;
    rx_data = 32'd0;
    rx_tag = 8'd0;
    owner_prepared = 1'b0;
    owner_tag = 8'd0;
    step = 4'd3;
    freeze = 1'b1;
    coef_req = 1'b0;
    coef_write = 1'b0;
    coef_index = 11'd0;
    coef_wdata = 32'd0;
    request_1 = 1'b0;
    request_2 = 1'b0;
    spectrum_window = 4'd0;
    cycle = 0;
    command_pointer = 0;
    issued_ops = 0;
    next_op = 0;
    expected_pointer = 0;
    event_pointer = 0;
    errors = 0;
    wait_cycles = 0;
    drain = 0;
    cancelled_bursts = 0;
    partial_bursts = 0;
    prepared_at = 0;
    ready_cycles = 0;
    ready_seen = 1'b1;
    prepared_before = 1'b0;
    reset_cycles = 0;
    updater_writes = 0;
    slipped_reads = 0;
    burst_writes = 0;
    writes_minimum = 0;
    writes_maximum = 0;
    abandon_count = 0;
    owner_live = 1'b0;
    release_history = 5'd0;
    cancelled_active = 1'b0;
    expires_before = 1'b0;
    limit_ends = 0;
    timeout_line = 1'b0;
    timeout_now = 1'b0;
    op_state = OP_IDLE;
    accept_history = 4'd0;
  end

  function automatic logic at_or_before(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] distance;
    distance = second - first;
    at_or_before = distance < 8'd128;
  endfunction

  // Fake tracker: release the owner at a burst end at or after its tag
  assign release_now = rst_n_q && owner_live && burst_end === 1'b1 && at_or_before(owner_tag, burst_end_tag);
  // A time-out flushes at once, in the cycle that classifies the marked subcarrier
  assign flush = timeout_now | ((flush_delay == 0) ? release_now : release_history[flush_delay - 1]);

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    logic [79:0] line;
    logic        take_line;
    logic        line_op;
    int          available;

    cycle <= cycle + 1;
    noise <= {$urandom, $urandom};

    // Register the core reset as the top does
    rst_n_q <= rst_n;

    // Follow the spectrum reads
    request_1 <= spec_rd_valid;
    request_index_1 <= spec_rd_index;
    request_2 <= request_1;
    request_index_2 <= request_index_1;

    // Judge the outputs only once the first reset has emptied the pipeline
    if (!rst_n_q && reset_cycles < 4)
      reset_cycles <= reset_cycles + 1;

    // Check the latency and the cleaned subcarriers
    accept_history <= {accept_history[2:0], rx_valid & rst_n};
    if (reset_cycles >= 4 && clean_valid !== accept_history[3])
      fail($sformatf("clean_valid %b, expected %b", clean_valid, accept_history[3]));
    if (reset_cycles >= 4 && clean_valid === 1'b1) begin
      if (expected_pointer >= expected_total) begin
        fail("more cleaned subcarriers than expected");
      end else if ({clean_tag, clean_data} !== expected[expected_pointer]) begin
        fail($sformatf("subcarrier %0d: got tag %02x data %08x, expected tag %02x data %08x", expected_pointer,
                       clean_tag, clean_data, expected[expected_pointer][39:32], expected[expected_pointer][31:0]));
      end
      expected_pointer <= expected_pointer + 1;
    end

    // Check the burst events, an end before a start
    // burst_expires comes one cycle ahead of the end that it causes. An end
    // marked 3 may be missing, because a core reset can cut its burst first.
    expires_before <= burst_expires === 1'b1;
    begin
      int pointer;
      pointer = event_pointer;
      if (reset_cycles >= 4 && burst_end === 1'b1) begin
        if (pointer >= event_total || events[pointer][9:0] !== {2'b00, burst_end_cancelled, burst_end_tag})
          fail($sformatf("burst end tag %02x cancelled %b, expected event %03x", burst_end_tag, burst_end_cancelled, events[pointer]));
        else if (events[pointer][35:34] == 2'd0 && expires_before)
          fail($sformatf("burst end tag %02x follows burst_expires, expected an end without the limit", burst_end_tag));
        else if (events[pointer][35:34] != 2'd0 && events[pointer][35:34] != 2'd2 && !expires_before)
          fail($sformatf("burst end tag %02x without burst_expires, expected an end by the limit", burst_end_tag));
        if (expires_before)
          limit_ends <= limit_ends + 1;
        pointer = pointer + 1;
      end else if (reset_cycles >= 4 && expires_before && rst_n_q) begin
        fail("burst_expires without a burst end");
      end
      if (reset_cycles >= 4 && burst_start === 1'b1 && pointer < event_total && events[pointer][35:34] == 2'd3
          && events[pointer][9] == 1'b0)
        pointer = pointer + 1;
      if (reset_cycles >= 4 && burst_start === 1'b1) begin
        if (pointer >= event_total || events[pointer][9:0] !== {2'b01, burst_cancelled, burst_tag})
          fail($sformatf("burst start tag %02x cancelled %b, expected event %03x", burst_tag, burst_cancelled, events[pointer]));
        if (burst_cancelled) begin
          cancelled_bursts <= cancelled_bursts + 1;
          if (burst_writes < writes_minimum || burst_writes > writes_maximum)
            fail($sformatf("%0d row write-backs in the last cancelled burst, expected %0d to %0d",
                           burst_writes, writes_minimum, writes_maximum));
          burst_writes <= 0;
          writes_minimum <= int'(events[pointer][21:10]);
          writes_maximum <= int'(events[pointer][33:22]);
        end
        pointer = pointer + 1;
      end
      event_pointer <= pointer;
    end
    if (reset_cycles >= 4 && dut.u_coefficient_updater.partial_data === 1'b1)
      partial_bursts <= partial_bursts + 1;

    // Measure the time from a prepared window to a ready queue
    prepared_before <= owner_prepared;
    if (owner_prepared && !prepared_before) begin
      prepared_at <= cycle;
      ready_seen <= 1'b0;
    end
    if (queue_ready === 1'b1 && !ready_seen) begin
      ready_seen <= 1'b1;
      if (cycle - prepared_at > ready_cycles)
        ready_cycles <= cycle - prepared_at;
    end

    // Drop the released window after the flush and the hold
    release_history <= {release_history[3:0], release_now};
    timeout_now <= timeout_line;
    if (!rst_n_q) begin
      owner_live <= 1'b0;
      owner_prepared <= 1'b0;
      release_history <= 5'd0;
    end else begin
      if (release_now || timeout_now)
        owner_live <= 1'b0;
      if (timeout_now)
        owner_prepared <= 1'b0;
      if (flush_delay + prepared_hold == 0 ? release_now : release_history[flush_delay + prepared_hold - 1])
        owner_prepared <= 1'b0;
    end

    // Check that the queue is not ready while its window is in use
    if (burst_start === 1'b1 && burst_cancelled === 1'b1)
      cancelled_active <= 1'b1;
    if (flush || !rst_n_q)
      cancelled_active <= 1'b0;
    if (cancelled_active && queue_ready === 1'b1)
      fail("queue ready while its window is in use");

    // Check that the coefficient macros rest while the canceller is idle
    if (reset_cycles >= 4 && coef_mem_ce != 2'b00 && dut.busy !== 1'b1 && dut.access_read_now !== 1'b1
        && dut.access_write_now !== 1'b1)
      fail("coefficient macro enabled while idle");

    // Count the slipped row reads and the write-backs
    if (reset_cycles >= 4 && dut.slipped_valid === 1'b1)
      slipped_reads <= slipped_reads + 1;
    if (reset_cycles >= 4 && dut.updater_valid === 1'b1 && dut.updater_write === 1'b1) begin
      updater_writes <= updater_writes + 1;
      burst_writes <= burst_writes + 1;
    end

    // Take the next command line unless a sync waits for the accesses
    line = '0;
    take_line = 1'b0;
    if (command_pointer < command_total) begin
      line = commands[command_pointer];
      take_line = !(line[77] && (next_op != issued_ops || op_state != OP_IDLE));
    end
    if (take_line) begin
      command_pointer <= command_pointer + 1;
      rst_n <= line[0];
      rx_valid <= line[1];
      rx_tag <= line[9:2];
      rx_data <= line[41:10];
      step <= line[58:55];
      freeze <= line[59];
      timeout_line <= line[78];
      if (line[42]) begin
        owner_live <= 1'b1;
        owner_prepared <= 1'b1;
        owner_tag <= line[54:47];
        spectrum_window <= line[46:43];
      end
    end else begin
      rx_valid <= 1'b0;
      timeout_line <= 1'b0;
    end
    line_op = take_line && line[60];
    if (line_op && int'(line[76:61]) != issued_ops)
      fail("access numbering out of step");
    available = issued_ops + (line_op ? 1 : 0);
    issued_ops <= available;

    // Control port model: one access at a time, 4-phase handshake
    op_word = operations[next_op];
    case (op_state)
      OP_IDLE: begin
        wait_cycles <= 0;
        if (next_op < available && rst_n && !coef_ack) begin
          coef_req <= 1'b1;
          coef_write <= op_word[0];
          coef_index <= op_word[15:5];
          coef_wdata <= op_word[47:16];
          op_state <= op_word[1] ? OP_DROP : OP_WAIT;
        end
      end
      OP_WAIT: begin
        wait_cycles <= wait_cycles + 1;
        if (coef_ack) begin
          if (op_word[2])
            fail($sformatf("access %0d completed, expected it abandoned by the reset", next_op));
          if (op_word[4] && coef_rdata !== op_word[79:48] && !(op_word[3] && coef_rdata === op_word[111:80]))
            fail($sformatf("access %0d: read %08x at %0d, expected %08x", next_op, coef_rdata, op_word[15:5], op_word[79:48]));
          coef_req <= 1'b0;
          op_state <= OP_RELEASE;
        end else if (!rst_n_q) begin
          if (!op_word[2])
            fail($sformatf("access %0d abandoned by the reset", next_op));
          abandon_count <= 0;
          op_state <= OP_ABANDON;
          if (abandon_delay == 0)
            coef_req <= 1'b0;
        end else if (wait_cycles > WAIT_LIMIT) begin
          fail($sformatf("access %0d never acknowledged", next_op));
          $display("BENCH FAIL");
          $finish;
        end
      end
      OP_ABANDON: begin
        if (coef_ack)
          fail($sformatf("access %0d served after the reset abandoned it", next_op));
        abandon_count <= abandon_count + 1;
        if (abandon_count + 1 >= abandon_delay) begin
          coef_req <= 1'b0;
          op_state <= OP_RELEASE;
        end
      end
      OP_DROP: begin
        coef_req <= 1'b0;
        op_state <= OP_DROP_WAIT;
      end
      OP_DROP_WAIT: begin
        wait_cycles <= wait_cycles + 1;
        if (coef_ack)
          op_state <= OP_RELEASE;
        else if (wait_cycles > 100)
          fail($sformatf("withdrawn access %0d never completed", next_op));
      end
      default: begin
        if (!coef_ack) begin
          next_op <= next_op + 1;
          op_state <= OP_IDLE;
        end
      end
    endcase

    // Report progress and finish
    if (take_line && command_pointer % 5000 == 0 && command_pointer > 0)
      $display("cycle %0d: command line %0d of %0d, %0d subcarriers checked, %0d accesses done",
               cycle, command_pointer, command_total, expected_pointer, next_op);
    if (command_pointer >= command_total && op_state == OP_IDLE && next_op == issued_ops) begin
      drain <= drain + 1;
      if (drain == 20) begin
        if (expected_pointer != expected_total)
          fail($sformatf("%0d cleaned subcarriers, expected %0d", expected_pointer, expected_total));
        if (event_pointer != event_total)
          fail($sformatf("%0d burst events, expected %0d", event_pointer, event_total));
        if (limit_ends == 0)
          fail("no burst ended by the limit");
        if (burst_writes < writes_minimum || burst_writes > writes_maximum)
          fail($sformatf("%0d row write-backs in the last cancelled burst, expected %0d to %0d",
                         burst_writes, writes_minimum, writes_maximum));
        $display("%0d subcarriers at latency 4, %0d burst events, %0d cancelled bursts, %0d partial rows, %0d accesses",
                 expected_pointer, event_pointer, cancelled_bursts, partial_bursts, next_op);
        $display("queue ready at most %0d cycles after its window was prepared, %0d row write-backs, %0d slipped row reads",
                 ready_cycles, updater_writes, slipped_reads);
        $display("%0d bursts ended by the limit", limit_ends);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("%0d errors", errors);
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("watchdog at cycle %0d, command line %0d", cycle, command_pointer);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
