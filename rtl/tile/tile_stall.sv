// Output stall watch: a beat that waits STALL_LIMIT cycles on an output VC stalls it or cuts its idle owner's cell.
module tile_stall (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     stall_limit,                // 0 turns the watch off
  input  logic [5:0][3:0] stall_wait,                 // from the allocator's request stage
  input  logic [6:0][3:0] owner_wait,                 // the owner of (o, v) has no beat for it
  input  logic [5:0]      out_reset,
  output logic [5:0][3:0] out_stall,                  // to the allocator: cells open here are released
  output logic [6:0][3:0] owner_release,              // one pulse per wait, to cut the owner's cell
  output logic [5:0]      port_stall                  // to port control and the register node
);

  localparam int PORTS = 6;
  localparam int OUTPUTS = 7;
  localparam int VCS = 4;

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // OUTPUT RESET REGISTER
  // Port control sits at the west end of the spine, so its bit is registered before use. A stall clears one
  // edge after the output's reset starts, while the allocator still holds the output in reset.
  logic [5:0] out_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_reset_q <= 6'h3F;
    end else begin
      out_reset_q <= out_reset;
    end
  end

  // WAIT COUNTERS
  // Each counter is loaded with the limit in every cycle without a wait, so a new limit applies from the next
  // wait. A limit of 0 loads 0, which never counts down to the stall.
  logic [5:0][3:0][15:0] count_q;
  logic [5:0][3:0]       stall_next;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        stall_next[o][v] = out_stall[o][v] | (stall_wait[o][v] & count_q[o][v] == 16'd1);
        if (out_reset_q[o]) begin
          stall_next[o][v] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count_q <= '0;
      out_stall <= '0;
      port_stall <= 6'd0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          if (out_reset_q[o] || !stall_wait[o][v]) begin
            count_q[o][v] <= stall_limit;
          end else if (count_q[o][v] != 16'd0) begin
            count_q[o][v] <= count_q[o][v] - 16'd1;
          end
        end
        port_stall[o] <= stall_next[o] != 4'd0;
      end
      out_stall <= stall_next;
    end
  end

  // OWNER WAIT COUNTERS
  // Loaded and counted as the wait counters are, on every output and the uplink's too. A counter stays at 0
  // after its release until the wait ends, so each wait releases its owner once.
  logic [6:0]            owner_reset;
  logic [6:0][3:0][15:0] owner_count_q;

  assign owner_reset = {1'b0, out_reset_q};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      owner_count_q <= '0;
      owner_release <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          if (owner_reset[o] || !owner_wait[o][v]) begin
            owner_count_q[o][v] <= stall_limit;
          end else if (owner_count_q[o][v] != 16'd0) begin
            owner_count_q[o][v] <= owner_count_q[o][v] - 16'd1;
          end
          owner_release[o][v] <= owner_wait[o][v] && owner_count_q[o][v] == 16'd1 && !owner_reset[o];
        end
      end
    end
  end

endmodule
