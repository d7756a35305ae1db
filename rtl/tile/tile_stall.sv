// Output stall watch: a beat that waits STALL_LIMIT cycles on an output VC without a credit stalls that output.
module tile_stall (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     stall_limit,                // 0 turns the watch off
  input  logic [5:0][3:0] stall_wait,                 // from the allocator's request stage
  input  logic [5:0]      out_reset,
  output logic [5:0][3:0] out_stall,                  // to the allocator: cells open here are released
  output logic [5:0]      port_stall                  // to port control and the register node
);

  localparam int PORTS = 6;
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

endmodule
