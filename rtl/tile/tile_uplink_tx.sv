// Uplink output FIFO behind crossbar output 6, with the up_tx output register as its last slot.
module tile_uplink_tx #(
  parameter int SLOTS = 7                             // FIFO entries plus the output register
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CROSSBAR OUTPUT 6
  input  logic         up_xbo_valid,
  input  logic [255:0] up_xbo_data,
  input  logic [1:0]   up_xbo_vc,
  input  logic         up_xbo_sop,
  input  logic         up_xbo_eop,
  input  logic         up_xbo_err,

  // UPLINK OUTPUT
  output logic         up_tx_valid,
  input  logic         up_tx_ready,
  output logic [255:0] up_tx_data,
  output logic [1:0]   up_tx_vc,
  output logic         up_tx_sop,
  output logic         up_tx_eop,
  output logic         up_tx_err,
  output logic         up_tx_sent                     // one slot returned to the allocator
);

  localparam int DEPTH = SLOTS - 1;
  localparam logic [DEPTH-1:0] FIRST = DEPTH'(1);

  // HANDSHAKE
  // up_tx_ready reaches only register enables and the slot return, because it arrives late in the cycle.
  // Both pointers are one-hot, so that the read is an AND-OR of the entries.
  logic             load;
  logic             empty;
  logic             pop;
  logic             bypass;
  logic             write;
  logic [DEPTH-1:0] read_pointer_q;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] entry_valid_q;
  logic [DEPTH-1:0] take;

  assign take = entry_valid_q & read_pointer_q;
  assign load = !up_tx_valid || up_tx_ready;
  assign empty = take == '0;
  assign pop = load && !empty;
  assign bypass = load && empty && up_xbo_valid;
  assign write = up_xbo_valid && !bypass;

  // ENTRIES
  // Entry data is never read before it is written, so it has no reset.
  logic [DEPTH-1:0]        write_entry;
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0][1:0]   entry_vc_q;
  logic [DEPTH-1:0]        entry_sop_q;
  logic [DEPTH-1:0]        entry_eop_q;
  logic [DEPTH-1:0]        entry_err_q;

  assign write_entry = write ? write_pointer_q : '0;

  // The data of a beat that bypasses the FIFO is also written into the free entry at the write pointer, where it
  // is never read. The clock gates' enables then leave out up_tx_ready, which arrives after the gates' clock.
  for (genvar j = 0; j < DEPTH; j++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] data_q;

    cell_icg u_entry_icg (
      .clk         (clk),
      .enable      ((up_xbo_valid & write_pointer_q[j]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= up_xbo_data;
    end

    assign entry_data[j] = data_q;
  end

  // A write into the slot being popped keeps it valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_vc_q <= '0;
      entry_sop_q <= '0;
      entry_eop_q <= '0;
      entry_err_q <= '0;
      read_pointer_q <= FIRST;
      write_pointer_q <= FIRST;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (write_entry[j]) begin
          entry_valid_q[j] <= 1'b1;
          entry_vc_q[j] <= up_xbo_vc;
          entry_sop_q[j] <= up_xbo_sop;
          entry_eop_q[j] <= up_xbo_eop;
          entry_err_q[j] <= up_xbo_err;
        end else if (pop && read_pointer_q[j]) begin
          entry_valid_q[j] <= 1'b0;
        end
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
      end
      if (write) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
    end
  end

  // OUTPUT SELECT
  // Reset clears the selects, so the data register loads 0 in reset without a reset term per bit.
  logic             bypass_select;
  logic [DEPTH-1:0] take_select;
  logic [255:0]     next_data;
  logic [1:0]       next_vc;
  logic             next_sop;
  logic             next_eop;
  logic             next_err;

  assign bypass_select = empty & rst_n;
  assign take_select = rst_n ? take : '0;

  always_comb begin
    next_data = bypass_select ? up_xbo_data : 256'd0;
    next_vc = empty ? up_xbo_vc : 2'd0;
    next_sop = empty & up_xbo_sop;
    next_eop = empty & up_xbo_eop;
    next_err = empty & up_xbo_err;
    for (int j = 0; j < DEPTH; j++) begin
      next_data = next_data | ({256{take_select[j]}} & entry_data[j]);
      next_vc = next_vc | ({2{take[j]}} & entry_vc_q[j]);
      next_sop = next_sop | (take[j] & entry_sop_q[j]);
      next_eop = next_eop | (take[j] & entry_eop_q[j]);
      next_err = next_err | (take[j] & entry_err_q[j]);
    end
  end

  // OUTPUT REGISTER
  // load, which carries up_tx_ready, selects the data registers' inputs rather than gating their clock.
  logic tx_clk;

  cell_icg u_tx_icg (
    .clk         (clk),
    .enable      (!empty || up_xbo_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_tx_valid <= 1'b0;
      up_tx_sent <= 1'b0;
    end else begin
      if (load) begin
        up_tx_valid <= !empty || up_xbo_valid;
      end
      up_tx_sent <= up_tx_valid && up_tx_ready;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (load || !rst_n) begin
      up_tx_data <= next_data;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      up_tx_vc <= 2'd0;
      up_tx_sop <= 1'b0;
      up_tx_eop <= 1'b0;
      up_tx_err <= 1'b0;
    end else if (load) begin
      up_tx_vc <= next_vc;
      up_tx_sop <= next_sop;
      up_tx_eop <= next_eop;
      up_tx_err <= next_err;
    end
  end

endmodule
