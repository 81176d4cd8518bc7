// Control port

module control_port (
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,
  input  logic             scan_en,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [15:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [15:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  input  logic             core_rst_n,
  input  logic             core_rst_n_q,
  input  logic [9:0][15:0] counter_values,
  output logic [3:0]       step,
  output logic             freeze,
  output logic [7:0]       edge_length,

  output logic             coef_req,
  output logic             coef_write,
  output logic [10:0]      coef_index,
  output logic [31:0]      coef_wdata,
  input  logic             coef_ack,
  input  logic             coef_writing,
  input  logic [31:0]      coef_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WRITE_WAIT,
    PORT_WRITE_ACCEPT,
    PORT_WRITE_RESPONSE,
    PORT_READ_WAIT,
    PORT_READ_ACCEPT,
    PORT_READ_RESPONSE
  } port_state_t;

  typedef enum logic [2:0] {
    TARGET_CONTROL,
    TARGET_EDGE,
    TARGET_COUNTER,
    TARGET_COEFFICIENT,
    TARGET_NONE
  } target_t;

  // Decode a byte address
  function automatic target_t decode(input logic [15:0] address);
    if (address[15:13] == 3'b100) begin
      decode = TARGET_COEFFICIENT;
    end else if (address[15:6] != 10'd0) begin
      decode = TARGET_NONE;
    end else begin
      case (address[5:2])
        4'd0: decode = TARGET_CONTROL;
        4'd1: decode = TARGET_EDGE;
        4'd2: decode = TARGET_NONE;
        4'd3: decode = TARGET_NONE;
        4'd14: decode = TARGET_NONE;
        4'd15: decode = TARGET_NONE;
        default: decode = TARGET_COUNTER;
      endcase
    end
  endfunction

  // Accept only the defined edge lengths
  function automatic logic legal_edge(input logic [31:0] value);
    case (value)
      32'd0: legal_edge = 1'b1;
      32'd16: legal_edge = 1'b1;
      32'd32: legal_edge = 1'b1;
      32'd64: legal_edge = 1'b1;
      32'd128: legal_edge = 1'b1;
      default: legal_edge = 1'b0;
    endcase
  endfunction

  logic        ctl_rst_n_q;
  logic        core_reset;
  logic        core_reset_seen;
  logic        core_reset_any;
  port_state_t state;
  port_state_t state_next;
  logic        coefficient_error;
  logic        coefficient_error_next;

  logic        write_request;
  target_t     write_target;
  target_t     read_target;
  logic        handshake_idle;
  logic        launch_write;
  logic        launch_read;
  logic        launch;
  logic        coefficient_finish;
  logic        queued;
  logic        queued_next;
  logic        queue_full;
  logic        wait_finish;
  logic        wait_ack;
  logic        pend_valid;
  logic        pend_load;
  logic        pend_launch;
  logic        pend_write;
  logic [10:0] pend_index;
  logic [31:0] pend_wdata;
  logic        queue_enter;
  logic        control_write;
  logic        edge_write;
  logic        read_load;
  logic [3:0]  counter_index;
  logic [31:0] read_value;
  logic [1:0]  write_response;
  logic [1:0]  read_response;

  logic        register_enable;
  logic        register_clk;

  // Register the control reset
  always_ff @(posedge ctl_clk) begin
    ctl_rst_n_q <= ctl_rst_n;
  end

  // Follow the core reset
  // A new access is refused only while the reset port is low, so that one
  // presented in the first cycle after the reset is served. A waiting request
  // also ends on the registered reset, because the canceller drops any
  // request that its reset finds, except a write in its SRAM cycle: the
  // canceller makes that write at the first edge of the reset and keeps its
  // acknowledge up, so the port waits for the acknowledge.
  assign core_reset = ~core_rst_n;
  assign core_reset_seen = (~core_rst_n & ~coef_writing) | ~core_rst_n_q;
  assign core_reset_any = ~core_rst_n | ~core_rst_n_q;

  // Decode the presented accesses
  assign write_request = axi_awvalid & axi_wvalid;
  assign write_target = decode(axi_awaddr);
  assign read_target = decode(axi_araddr);
  assign handshake_idle = ~coef_req & ~coef_ack;

  // Queue an access behind an abandoned one
  // A request abandoned by a control reset stays raised until the canceller
  // answers it, so a coefficient access presented meanwhile waits in the
  // pending slot. The slot keeps its access through a control reset, which
  // then reaches the SRAM after the first, and loses it to a core reset,
  // which finds it not made. An access presented while the slot holds
  // another abandoned access, behind a raised one, could not be kept, so it
  // is refused at once. A core reset clears the slot, so one presented in
  // its cycles takes the slot.
  assign pend_launch = pend_valid & handshake_idle & ~core_reset_any;
  assign wait_finish = queued ? core_reset_any : coefficient_finish;
  assign wait_ack = ~queued & coef_ack;
  assign queue_full = pend_valid & ~handshake_idle & ~core_reset_any;
  assign counter_index = axi_araddr[5:2] - 4'd4;

  // Choose the next access step
  // A write presented with a read in the same idle cycle goes first.
  always_comb begin
    state_next = state;
    coefficient_error_next = coefficient_error;
    launch_write = 1'b0;
    launch_read = 1'b0;
    queued_next = queued & ~pend_launch;
    queue_enter = 1'b0;
    case (state)
      PORT_IDLE: begin
        queued_next = 1'b0;
        if (!ctl_rst_n | !ctl_rst_n_q) begin
          state_next = PORT_IDLE;
        end else if (write_request) begin
          if (write_target != TARGET_COEFFICIENT) begin
            state_next = PORT_WRITE_ACCEPT;
          end else if (core_reset | queue_full) begin
            state_next = PORT_WRITE_ACCEPT;
            coefficient_error_next = 1'b1;
          end else begin
            state_next = PORT_WRITE_WAIT;
            launch_write = handshake_idle & ~pend_valid;
            queued_next = ~launch_write;
            queue_enter = ~launch_write;
          end
        end else if (axi_arvalid) begin
          if (read_target != TARGET_COEFFICIENT) begin
            state_next = PORT_READ_ACCEPT;
          end else if (core_reset | queue_full) begin
            state_next = PORT_READ_ACCEPT;
            coefficient_error_next = 1'b1;
          end else begin
            state_next = PORT_READ_WAIT;
            launch_read = handshake_idle & ~pend_valid;
            queued_next = ~launch_read;
            queue_enter = ~launch_read;
          end
        end
      end
      PORT_WRITE_WAIT: begin
        if (wait_finish) begin
          state_next = PORT_WRITE_ACCEPT;
          queued_next = 1'b0;
          coefficient_error_next = ~wait_ack;
        end
      end
      PORT_WRITE_ACCEPT: begin
        state_next = PORT_WRITE_RESPONSE;
      end
      PORT_WRITE_RESPONSE: begin
        if (axi_bready) begin
          state_next = PORT_IDLE;
        end
      end
      PORT_READ_WAIT: begin
        if (wait_finish) begin
          state_next = PORT_READ_ACCEPT;
          queued_next = 1'b0;
          coefficient_error_next = ~wait_ack;
        end
      end
      PORT_READ_ACCEPT: begin
        state_next = PORT_READ_RESPONSE;
      end
      PORT_READ_RESPONSE: begin
        if (axi_rready) begin
          state_next = PORT_IDLE;
        end
      end
      default: begin
        state_next = PORT_IDLE;
      end
    endcase
  end

  assign launch = launch_write | launch_read | pend_launch;

  // Fill the pending slot on entry
  assign pend_load = queue_enter;

  // An acknowledge seen together with the core reset wins, because the
  // canceller acknowledges only an access that it has made.
  assign coefficient_finish = coef_ack | core_reset_seen;

  // Answer a write
  always_comb begin
    case (write_target)
      TARGET_CONTROL: write_response = OKAY;
      TARGET_EDGE: write_response = legal_edge(axi_wdata) ? OKAY : SLVERR;
      TARGET_COUNTER: write_response = OKAY;
      TARGET_COEFFICIENT: write_response = coefficient_error ? SLVERR : OKAY;
      default: write_response = SLVERR;
    endcase
  end

  assign control_write = (state == PORT_WRITE_ACCEPT) & (write_target == TARGET_CONTROL);
  assign edge_write = (state == PORT_WRITE_ACCEPT) & (write_target == TARGET_EDGE) & legal_edge(axi_wdata);

  // Answer a read
  // Counters are read straight from the core domain, one core period away.
  always_comb begin
    read_value = 32'd0;
    read_response = OKAY;
    case (read_target)
      TARGET_CONTROL: begin
        read_value = {20'd0, step, 7'd0, freeze};
      end
      TARGET_EDGE: begin
        read_value = {24'd0, edge_length};
      end
      TARGET_COUNTER: begin
        if (core_reset_seen) begin
          read_response = SLVERR;
        end else begin
          read_value = {16'd0, counter_values[counter_index]};
        end
      end
      TARGET_COEFFICIENT: begin
        read_value = coefficient_error ? 32'd0 : axi_rdata;
        read_response = coefficient_error ? SLVERR : OKAY;
      end
      default: begin
        read_response = SLVERR;
      end
    endcase
  end

  assign read_load = ((state == PORT_READ_WAIT) & wait_finish) | (state == PORT_READ_ACCEPT);

  // Step the access
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      state <= PORT_IDLE;
      coefficient_error <= 1'b0;
      queued <= 1'b0;
    end else begin
      state <= state_next;
      coefficient_error <= coefficient_error_next;
      queued <= queued_next;
    end
  end

  // Drive the handshake outputs from registers
  // They fall at the first edge of a control reset, one cycle before the
  // registered reset reaches the access state.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_q) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      axi_awready <= ctl_rst_n & (state_next == PORT_WRITE_ACCEPT);
      axi_wready <= ctl_rst_n & (state_next == PORT_WRITE_ACCEPT);
      axi_bvalid <= ctl_rst_n & (state_next == PORT_WRITE_RESPONSE);
      axi_arready <= ctl_rst_n & (state_next == PORT_READ_ACCEPT);
      axi_rvalid <= ctl_rst_n & (state_next == PORT_READ_RESPONSE);
      if (!ctl_rst_n) begin
        axi_bresp <= OKAY;
        axi_rresp <= OKAY;
      end else begin
        if (state == PORT_WRITE_ACCEPT) begin
          axi_bresp <= write_response;
        end
        if (state == PORT_READ_ACCEPT) begin
          axi_rresp <= read_response;
        end
      end
    end
  end

  // Hold the coefficient request until the canceller answers
  // A control reset leaves a raised request up until its acknowledge, so
  // that an acknowledge is never taken for a later request.
  always_ff @(posedge ctl_clk) begin
    coef_req <= launch | (coef_req & ~coef_ack & ~core_reset_seen);
  end

  always_ff @(posedge ctl_clk) begin
    pend_valid <= pend_load | (pend_valid & ~pend_launch & ~core_reset_any);
  end

  // Gate the register and data flops
  // The enable covers every cycle that can load them, from the AXI valids and
  // the state alone, so that the core reset input stays off the gate's enable.
  assign register_enable = ~ctl_rst_n_q | axi_awvalid | axi_arvalid | (state != PORT_IDLE) | pend_valid;

  clock_gate u_register_gate (
    .clk(ctl_clk),
    .enable(register_enable),
    .scan_en(scan_en),
    .gated_clk(register_clk)
  );

  // Hold the control registers and read data
  always_ff @(posedge register_clk) begin
    if (!ctl_rst_n_q) begin
      freeze <= 1'b1;
      step <= 4'd3;
      edge_length <= 8'd64;
      axi_rdata <= 32'd0;
    end else begin
      if (control_write) begin
        freeze <= axi_wdata[0];
        step <= axi_wdata[11:8];
      end
      if (edge_write) begin
        edge_length <= axi_wdata[7:0];
      end
      if (read_load) begin
        if (state == PORT_READ_WAIT) begin
          axi_rdata <= wait_ack ? coef_rdata : 32'd0;
        end else begin
          axi_rdata <= read_value;
        end
      end
    end
  end

  // Latch the coefficient request
  always_ff @(posedge register_clk) begin
    if (pend_launch) begin
      coef_write <= pend_write;
      coef_index <= pend_index;
      coef_wdata <= pend_wdata;
    end else if (launch) begin
      coef_write <= launch_write;
      coef_index <= launch_write ? axi_awaddr[12:2] : axi_araddr[12:2];
      coef_wdata <= axi_wdata;
    end
  end

  always_ff @(posedge register_clk) begin
    if (pend_load) begin
      pend_write <= write_request;
      pend_index <= write_request ? axi_awaddr[12:2] : axi_araddr[12:2];
      pend_wdata <= axi_wdata;
    end
  end

endmodule
