// Per-port drain and reset control for configuration resets, link loss and the power sequencer.
module tile_portctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  link_up,          // from the ports, after the clamps
  input  logic [5:0]  reset_request,    // PORT_RESET write
  input  logic [15:0] drain_limit,
  input  logic        switch_down,
  input  logic        switch_fault,
  input  logic        switch_ready,
  input  logic [5:0]  in_open,
  input  logic [5:0]  out_open,
  input  logic [5:0]  in_pending,
  input  logic [5:0]  port_stall,       // the output stalled: down until the port's reset
  input  logic [5:0]  out_acked,        // from the ports, after the clamps
  output logic [5:0]  port_drain,       // the port takes no data flits from its link
  output logic [6:0]  out_down,
  output logic [7:0]  in_flush,
  output logic [7:0]  in_stop,
  output logic [7:0]  cut,
  output logic [6:0]  out_reset,
  output logic [5:0]  port_rst_n,       // synchronous reset of the port, active low
  output logic [5:0]  port_busy,        // off, in reset or draining: no configuration access
  output logic [5:0]  link_status,
  output logic        switch_drained,
  output logic        switch_off
);

  localparam int FIRST_SWITCHED = 3;

  localparam logic [2:0] RUN   = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] STOP  = 3'd2;
  localparam logic [2:0] CUT   = 3'd3;
  localparam logic [2:0] EMPTY = 3'd4;
  localparam logic [2:0] RESET = 3'd5;
  localparam logic [2:0] OFF   = 3'd6;

  // The allocator registers the control outputs once more before it uses them, so the settle times that wait for
  // its open and pending flags count that edge. The stop still leads the cut by the same three edges.
  localparam logic [15:0] STOP_CYCLES    = 16'd2;   // grants from the port stopped before the cut
  localparam logic [15:0] CUT_SETTLE     = 16'd10;  // open and pending flags follow the cut
  localparam logic [15:0] EMPTY_CYCLES   = 16'd7;   // eight quiet cycles empty the pipeline
  localparam logic [15:0] RESET_CYCLES   = 16'd15;  // reset held for 16 cycles

  // A drain ends early once its flags have read quiet for this many cycles in a row. They can read quiet for up
  // to eight cycles too early, since the last head granted to the port shows in its acknowledged flag here
  // seven edges after the drain starts.
  localparam logic [3:0]  DRAIN_SETTLE   = 4'd12;

  logic       unit_rst_n_q;
  logic [5:0] link_q;
  logic [5:0] acked_q;
  logic       drain_limit_zero;
  logic [5:0] link_previous_q;
  logic [5:FIRST_SWITCHED] active_next;
  logic [5:FIRST_SWITCHED] off_next;

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge. The name
  // keeps it apart from each port's own reset register below.
  always_ff @(posedge clk) begin
    unit_rst_n_q <= rst_n;
  end

  // LINK STATUS
  always_ff @(posedge clk) begin
    if (!unit_rst_n_q) begin
      link_q <= 6'd0;
      link_previous_q <= 6'd0;
      acked_q <= 6'd0;
    end else begin
      link_q <= link_up;
      link_previous_q <= link_q;
      acked_q <= out_acked;
    end
  end

  assign drain_limit_zero = drain_limit == 16'd0;

  // PORT SEQUENCERS
  for (genvar port = 0; port < 6; port++) begin : gen_port
    localparam logic SWITCHED = port >= FIRST_SWITCHED;

    // Kept in its own encoding: synthesis would recode it one-hot under new register names.
    (* fsm_encoding = "none" *)
    logic [2:0]  state_q;
    logic [2:0]  state_next;
    logic [15:0] count_q;
    logic [15:0] count_next;
    logic        expired_q;     // count_q is zero
    logic        expired_next;
    logic        salvage_q;     // the beats left after the drain go to the null sink
    logic        salvage_next;
    logic [3:0]  quiet_age_q;
    logic        link_fall;
    logic        reset_allowed;
    logic        quiet;
    logic        flushing;
    logic        powering_down;
    logic        down_q;
    logic        drain_q;
    logic        flush_q;
    logic        stop_q;
    logic        cut_q;
    logic        out_reset_q;
    logic        rst_n_q;
    logic        busy_q;

    assign link_fall = link_previous_q[port] && !link_q[port];
    assign reset_allowed = !SWITCHED || switch_ready;

    // Cells open on a stalled output and flits its partner has not acknowledged may never finish, so the drain
    // of a stalled port waits only for the cells it sends and its ingress buffer
    assign quiet = !in_open[port] && !in_pending[port] && (port_stall[port] || (!out_open[port] && acked_q[port]));

    assign powering_down = SWITCHED && switch_down;

    always_comb begin
      state_next = state_q;
      count_next = count_q - 16'd1;
      expired_next = count_q == 16'd1;
      salvage_next = salvage_q;
      case (state_q)
        RUN : begin
          count_next = drain_limit;
          expired_next = drain_limit_zero;
          salvage_next = 1'b1;
          if (SWITCHED && switch_fault) begin
            state_next = STOP;
            count_next = STOP_CYCLES;
            expired_next = 1'b0;
          end else if (powering_down) begin
            state_next = DRAIN;
          end else if (link_fall) begin
            state_next = DRAIN;
            count_next = 16'd0;
            expired_next = 1'b1;
          end else if (reset_request[port] && reset_allowed) begin
            state_next = DRAIN;
          end
        end
        DRAIN : begin
          if (SWITCHED && switch_fault) begin
            state_next = STOP;
            count_next = STOP_CYCLES;
            expired_next = 1'b0;
          end else if (link_fall || expired_q || quiet_age_q == DRAIN_SETTLE) begin
            state_next = STOP;
            count_next = STOP_CYCLES;
            expired_next = 1'b0;
          end
        end
        STOP : begin
          if (expired_q) begin
            state_next = CUT;
          end
        end
        CUT : begin
          state_next = EMPTY;
          count_next = CUT_SETTLE;
          expired_next = 1'b0;
        end
        EMPTY : begin
          if (in_pending[port]) begin
            count_next = EMPTY_CYCLES;
            expired_next = 1'b0;
          end else if (expired_q) begin
            state_next = powering_down ? OFF : RESET;
            count_next = RESET_CYCLES;
            expired_next = 1'b0;
          end
        end
        RESET : begin
          if (powering_down) begin
            state_next = OFF;
          end else if (expired_q) begin
            state_next = RUN;
          end
        end
        OFF : begin
          if (!switch_down) begin
            state_next = RUN;
          end
        end
        default : begin
          state_next = RUN;
        end
      endcase

      // A falling power-good leaves no time to empty the port, so its stop holds
      if (SWITCHED && switch_fault) begin
        salvage_next = 1'b0;
      end
    end

    // The allocator registers the flush one edge later than the stop, so the stop is lifted one edge after the
    // flush is set, and no head can reach a real output in between.
    assign flushing = flush_q && salvage_next && state_next == EMPTY;

    // rst_n_q drives the partition's rst_n pin directly, so it also holds ports 0 to 2 in the tile reset. The
    // partition registers it once more: the port's flops see a decision here two edges later.
    always_ff @(posedge clk) begin
      if (!unit_rst_n_q) begin
        state_q <= SWITCHED ? OFF : RUN;
        count_q <= 16'd0;
        expired_q <= 1'b1;
        salvage_q <= 1'b0;
        quiet_age_q <= 4'd0;
        down_q <= 1'b1;
        drain_q <= 1'b0;
        flush_q <= 1'b0;
        stop_q <= 1'b1;
        cut_q <= 1'b0;
        out_reset_q <= SWITCHED;
        rst_n_q <= 1'b0;
        busy_q <= SWITCHED;
      end else begin
        state_q <= state_next;
        count_q <= count_next;
        expired_q <= expired_next;
        salvage_q <= salvage_next;
        if (state_next != DRAIN || !quiet) begin
          quiet_age_q <= 4'd0;
        end else if (quiet_age_q != DRAIN_SETTLE) begin
          quiet_age_q <= quiet_age_q + 4'd1;
        end
        down_q <= state_next != RUN || !link_q[port] || port_stall[port];
        drain_q <= state_next == DRAIN || state_next == STOP || state_next == CUT || state_next == EMPTY;
        flush_q <= salvage_next && state_next == EMPTY;
        stop_q <= ((state_next != RUN && state_next != DRAIN) || !link_q[port]) && !flushing;
        cut_q <= state_next == CUT;
        out_reset_q <= state_next != RUN && state_next != DRAIN;
        rst_n_q <= state_next != RESET && state_next != OFF;
        busy_q <= state_next != RUN || (SWITCHED && !switch_ready);
      end
    end

    if (SWITCHED) begin : gen_switched
      assign active_next[port] = state_next == RUN || state_next == DRAIN;
      assign off_next[port] = state_next == OFF;
    end

    assign out_down[port] = down_q;
    assign port_drain[port] = drain_q;
    assign in_flush[port] = flush_q;
    assign in_stop[port] = stop_q;
    assign cut[port] = cut_q;
    assign out_reset[port] = out_reset_q;
    assign port_rst_n[port] = rst_n_q;
    assign port_busy[port] = busy_q;
  end

  // UPLINK AND REGISTER NODE
  // Requesters 6 and 7 and output 6 are never drained from here.
  assign out_down[6] = 1'b0;
  assign in_flush[7:6] = 2'b00;
  assign in_stop[7:6] = 2'b00;
  assign cut[7:6] = 2'b00;
  assign out_reset[6] = 1'b0;

  // SWITCHED PORTS SUMMARY
  always_ff @(posedge clk) begin
    if (!unit_rst_n_q) begin
      switch_drained <= 1'b1;
      switch_off <= 1'b1;
    end else begin
      switch_drained <= active_next == 3'b000;
      switch_off <= off_next == 3'b111;
    end
  end

  assign link_status = link_q;

endmodule
