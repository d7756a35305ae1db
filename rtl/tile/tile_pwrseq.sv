// Always-on sequencer for the switched rail of ports 3 to 5.
module tile_pwrseq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       power_good,       // synchronized
  input  logic       request_write,
  input  logic       request_data,
  input  logic       switch_drained,   // no switched port in service or drain
  input  logic       switch_off,       // every switched port held in reset
  output logic       request,
  output logic [3:0] state,
  output logic       vddp_en,
  output logic       clock_on,
  output logic       clamp_close,      // next value of the clamp registers
  output logic       clamps_closed,
  output logic       switch_down,
  output logic       switch_fault,
  output logic       switch_ready
);

  localparam logic [3:0] OFF        = 4'd0;
  localparam logic [3:0] UP_WAIT    = 4'd1;
  localparam logic [3:0] UP_CLOCK   = 4'd2;
  localparam logic [3:0] UP_RELEASE = 4'd3;
  localparam logic [3:0] ON         = 4'd4;
  localparam logic [3:0] DRAIN      = 4'd5;
  localparam logic [3:0] DOWN_CLOSE = 4'd6;
  localparam logic [3:0] CLAMP      = 4'd7;
  localparam logic [3:0] FAULT      = 4'd8;

  localparam logic [3:0] RESET_CYCLES   = 4'd15;  // 16 cycles of reset with the clock running
  localparam logic [3:0] RELEASE_CYCLES = 4'd3;   // reset release reaches the port flops
  localparam logic [3:0] FAULT_CYCLES   = 4'd4;   // stop through the allocator, last granted beat into the crossbar
  localparam logic [3:0] SETTLE_CYCLES  = 4'd3;   // reset applied before the clock stops

  logic       rst_n_q;
  logic [3:0] state_q;
  logic [3:0] state_next;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       faulted_q;
  logic       faulted_next;
  logic       request_q;
  logic       vddp_en_q;
  logic       clock_on_q;
  logic       clamps_closed_q;
  logic       switch_down_q;
  logic       switch_ready_q;
  logic       fault;
  logic       powered_next;
  logic       clocked_next;

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // POWER-GOOD FALL
  // A fall counts once power-good was seen high, up to the close that follows it.
  always_comb begin
    fault = 1'b0;
    case (state_q)
      UP_CLOCK   : fault = !power_good;
      UP_RELEASE : fault = !power_good;
      ON         : fault = !power_good;
      DRAIN      : fault = !power_good;
      DOWN_CLOSE : fault = !power_good && !faulted_q;
      default    : fault = 1'b0;
    endcase
    if (test_mode) begin
      fault = 1'b0;
    end
  end

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    count_next = count_q + 4'd1;
    faulted_next = faulted_q;
    case (state_q)
      OFF : begin
        faulted_next = 1'b0;
        if (request_q && !power_good) begin
          state_next = UP_WAIT;
        end
      end
      UP_WAIT : begin
        if (power_good) begin
          state_next = UP_CLOCK;
        end
      end
      UP_CLOCK : begin
        if (fault) begin
          state_next = FAULT;
        end else if (count_q == RESET_CYCLES) begin
          state_next = UP_RELEASE;
        end
      end
      UP_RELEASE : begin
        if (fault) begin
          state_next = FAULT;
        end else if (count_q == RELEASE_CYCLES) begin
          state_next = ON;
        end
      end
      ON : begin
        if (fault) begin
          state_next = FAULT;
        end else if (!request_q) begin
          state_next = DRAIN;
        end
      end
      DRAIN : begin
        if (fault) begin
          state_next = FAULT;
        end else if (switch_drained) begin
          state_next = DOWN_CLOSE;
        end
      end
      DOWN_CLOSE : begin
        if (!switch_off) begin
          count_next = 4'd0;
        end
        if (fault) begin
          state_next = FAULT;
        end else if (switch_off && count_q == SETTLE_CYCLES) begin
          state_next = CLAMP;
        end
      end
      FAULT : begin
        if (count_q == FAULT_CYCLES) begin
          state_next = DOWN_CLOSE;
          faulted_next = 1'b1;
        end
      end
      CLAMP : begin
        if (!power_good && !vddp_en_q) begin
          state_next = OFF;
        end
      end
      default : begin
        state_next = OFF;
      end
    endcase

    if (test_mode) begin
      state_next = ON;
      faulted_next = 1'b0;
    end

    if (state_next != state_q) begin
      count_next = 4'd0;
    end
  end

  // CLAMP REQUEST
  // The clamp registers sit in tile_clamp, so this is their next value, aligned with state_q. Power-good
  // enters only to keep the clamps shut when it falls in the last cycle of UP_RELEASE.
  always_comb begin
    case (state_q)
      UP_RELEASE : clamp_close = count_q != RELEASE_CYCLES || !power_good;
      ON         : clamp_close = 1'b0;
      DRAIN      : clamp_close = 1'b0;
      DOWN_CLOSE : clamp_close = faulted_q || (switch_off && count_q == SETTLE_CYCLES);
      FAULT      : clamp_close = clamps_closed_q || count_q == FAULT_CYCLES;
      default    : clamp_close = 1'b1;
    endcase
    if (test_mode) begin
      clamp_close = 1'b0;
    end
  end

  // RAIL AND CLOCK
  // vddp_en falls one edge after the clamps have closed.
  always_comb begin
    case (state_next)
      UP_WAIT    : powered_next = 1'b1;
      UP_CLOCK   : powered_next = 1'b1;
      UP_RELEASE : powered_next = 1'b1;
      ON         : powered_next = 1'b1;
      DRAIN      : powered_next = 1'b1;
      DOWN_CLOSE : powered_next = 1'b1;
      FAULT      : powered_next = 1'b1;
      CLAMP      : powered_next = state_q != CLAMP;
      default    : powered_next = 1'b0;
    endcase
  end

  always_comb begin
    case (state_next)
      UP_CLOCK   : clocked_next = 1'b1;
      UP_RELEASE : clocked_next = 1'b1;
      ON         : clocked_next = 1'b1;
      DRAIN      : clocked_next = 1'b1;
      DOWN_CLOSE : clocked_next = 1'b1;
      FAULT      : clocked_next = 1'b1;
      default    : clocked_next = 1'b0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q <= OFF;
      count_q <= 4'd0;
      faulted_q <= 1'b0;
      request_q <= 1'b1;
      vddp_en_q <= 1'b0;
      clock_on_q <= 1'b1;                  // switched ports reset with the tile
      clamps_closed_q <= 1'b1;
      switch_down_q <= 1'b1;
      switch_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
      faulted_q <= faulted_next;
      if (request_write) begin
        request_q <= request_data;
      end
      vddp_en_q <= powered_next;
      clock_on_q <= clocked_next || test_mode;
      clamps_closed_q <= clamp_close;
      switch_down_q <= state_next != UP_RELEASE && state_next != ON;
      switch_ready_q <= state_next == ON;
    end
  end

  // OUTPUTS
  // Test mode holds the rail on through scan shift, when vddp_en_q takes scan data.
  assign request = request_q;
  assign state = state_q;
  assign vddp_en = vddp_en_q || test_mode;
  assign clock_on = clock_on_q;
  assign clamps_closed = clamps_closed_q;
  assign switch_down = switch_down_q;
  assign switch_fault = fault;
  assign switch_ready = switch_ready_q;

endmodule
