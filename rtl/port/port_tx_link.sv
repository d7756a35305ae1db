// Link transmit: egress input register, flit selection, header, CRC-32 and output register.
module port_tx_link
  import swt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Crossbar output beat
  input  logic         xbo_valid,
  input  logic [255:0] xbo_data,
  input  logic [1:0]   xbo_vc,
  input  logic         xbo_sop,
  input  logic         xbo_eop,
  input  logic         xbo_err,

  // Receive side state for the header
  input  logic         rx_quiet,
  input  logic [1:0]   rx_link_state,
  input  logic [7:0]   rx_ack,
  input  logic         rx_retry_send,
  input  logic [31:0]  credit_count,

  // Egress beat to the replay buffer
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_vc,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_err,
  input  logic [7:0]   beat_seq,
  input  logic         beat_send_next,

  // Replayed flit
  input  logic         replay_valid_next,
  input  logic [255:0] replay_data,
  input  logic [1:0]   replay_vc,
  input  logic         replay_sop,
  input  logic         replay_eop,
  input  logic         replay_err,
  input  logic [7:0]   replay_seq,
  input  logic [7:0]   idle_seq,
  input  logic         replay_started,   // registered at the restart edge

  // Status
  output logic         tx_retry_sent,

  // PCS transmit
  output logic         pcs_tx_valid,
  output logic [255:0] pcs_tx_data,
  output logic [33:0]  pcs_tx_hdr,
  output logic [31:0]  pcs_tx_crc
);

  // EGRESS INPUT REGISTER
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= xbo_valid;
  end

  cell_icg u_beat_icg (
    .clk         (clk),
    .enable      (xbo_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_vc <= 2'd0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_err <= 1'b0;
    end else begin
      beat_data <= xbo_data;
      beat_vc <= xbo_vc;
      beat_sop <= xbo_sop;
      beat_eop <= xbo_eop;
      beat_err <= xbo_err;
    end
  end

  // HEADER INPUTS
  // Local copies near the output so that the acknowledgment path crosses the partition in a stage of its own
  logic [1:0]  link_state;
  logic [7:0]  ack_local;
  logic        retry_pending;
  logic [31:0] credit_local;
  logic        link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_INIT;
      ack_local <= ACK_AFTER_INIT;
      credit_local <= {NUM_VC{CREDIT_AFTER_RESET}};
    end else begin
      link_state <= rx_link_state;
      ack_local <= rx_ack;
      credit_local <= credit_count;
    end
  end

  assign link_up = (link_state == LINK_UP);

  // Every cycle carries a flit, so the request rides on the next one
  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_pending <= 1'b0;
    else
      retry_pending <= rx_retry_send;
  end

  // SELECTION
  // The choice is registered next to the beat so that the wide multiplexer and the CRC tree start from flops
  localparam int SEL_COPIES = 16;
  localparam int SEL_SLICE = BEAT_BITS / SEL_COPIES;

  logic         send_replay;
  logic         send_beat;
  logic         send_data;
  logic [SEL_COPIES-1:0] send_replay_copy;   // one copy of the choice for each 16 data bits
  logic [SEL_COPIES-1:0] send_beat_copy;
  logic [255:0] next_data;
  logic [1:0]   next_kind;
  logic [1:0]   next_vc;
  logic         next_sop;
  logic         next_eop;
  logic         next_err;
  logic [7:0]   next_seq;
  logic [1:0]   next_credit_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_replay <= 1'b0;
      send_beat <= 1'b0;
    end else begin
      send_replay <= (rx_link_state == LINK_UP) && replay_valid_next;
      send_beat <= (rx_link_state == LINK_UP) && xbo_valid && beat_send_next && !replay_valid_next;
    end
  end

  // The data multiplexer takes the choice from copies of its registers, one copy for each 16 bits: a single
  // register drove 512 gates through a buffer tree ahead of the CRC tree. Each copy has a kept process of its own,
  // since synthesis merges equal registers, and equal bits of one register even when kept.
  for (genvar slice = 0; slice < SEL_COPIES; slice++) begin : gen_send_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_replay_copy[slice] <= 1'b0;
        send_beat_copy[slice] <= 1'b0;
      end else begin
        send_replay_copy[slice] <= (rx_link_state == LINK_UP) && replay_valid_next;
        send_beat_copy[slice] <= (rx_link_state == LINK_UP) && xbo_valid && beat_send_next && !replay_valid_next;
      end
    end
  end

  assign send_data = send_replay || send_beat;

  // At most one source is picked, so the data needs no priority
  always_comb begin
    for (int slice = 0; slice < SEL_COPIES; slice++)
      next_data[SEL_SLICE * slice +: SEL_SLICE] =
        ({SEL_SLICE{send_replay_copy[slice]}} & replay_data[SEL_SLICE * slice +: SEL_SLICE]) |
        ({SEL_SLICE{send_beat_copy[slice]}} & beat_data[SEL_SLICE * slice +: SEL_SLICE]);
  end

  always_comb begin
    next_kind = KIND_IDLE;
    next_vc = 2'd0;
    next_sop = 1'b0;
    next_eop = 1'b0;
    next_err = 1'b0;
    next_seq = idle_seq;
    if (send_replay) begin
      next_kind = KIND_DATA;
      next_vc = replay_vc;
      next_sop = replay_sop;
      next_eop = replay_eop;
      next_err = replay_err;
      next_seq = replay_seq;
    end else if (send_beat) begin
      next_kind = KIND_DATA;
      next_vc = beat_vc;
      next_sop = beat_sop;
      next_eop = beat_eop;
      next_err = beat_err;
      next_seq = beat_seq;
    end else if (link_state == LINK_INIT) begin
      next_kind = KIND_INIT;
    end else if (link_state == LINK_SEEN) begin
      next_kind = KIND_INIT;
      next_sop = 1'b1;
    end
  end

  // SELECTION REGISTER
  logic [1:0]   sel_kind;
  logic [1:0]   sel_vc;
  logic         sel_sop;
  logic         sel_eop;
  logic         sel_err;
  logic [7:0]   sel_seq;
  logic [7:0]   sel_ack;
  logic         sel_retry;
  logic [1:0]   sel_credit_vc;
  logic [7:0]   sel_credit;
  logic [255:0] sel_data;
  logic [31:0]  sel_crc_data;
  logic         sel_is_data;
  logic         sel_clk;

  // Reset leaves an init flit with seen clear in the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_kind <= KIND_INIT;
      sel_vc <= 2'd0;
      sel_sop <= 1'b0;
      sel_eop <= 1'b0;
      sel_err <= 1'b0;
      sel_seq <= 8'd0;
      sel_ack <= ACK_AFTER_INIT;
      sel_retry <= 1'b0;
      sel_credit_vc <= 2'd0;
      sel_credit <= CREDIT_AFTER_RESET;
    end else begin
      sel_kind <= next_kind;
      sel_vc <= next_vc;
      sel_sop <= next_sop;
      sel_eop <= next_eop;
      sel_err <= next_err;
      sel_seq <= next_seq;
      sel_ack <= ack_local;
      sel_retry <= retry_pending && link_up;
      sel_credit_vc <= next_credit_vc;
      sel_credit <= credit_local[8 * next_credit_vc +: 8];
    end
  end

  assign next_credit_vc = sel_credit_vc + 2'd1;
  assign sel_is_data = (sel_kind == KIND_DATA);

  // Idle and init flits carry zero data, so the gate stays closed between data flits
  cell_icg u_sel_icg (
    .clk         (clk),
    .enable      (send_data || sel_is_data || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    if (!rst_n) begin
      sel_data <= '0;
      sel_crc_data <= 32'd0;
    end else begin
      sel_data <= next_data;
      sel_crc_data <= crc_data_term(next_data);
    end
  end

  assign tx_retry_sent = sel_retry;

  // OUTPUT REGISTER
  // A restart cancels the flit that entered the selection register at the restart edge. It leaves as an idle
  // flit, because the selection register cannot be cleared at that edge without lengthening the CRC path.
  logic [33:0] sel_hdr;
  logic [33:0] cancel_hdr;
  logic [33:0] out_hdr;
  logic [31:0] out_crc_data;
  logic        out_is_data;
  logic        out_clk;

  assign sel_hdr = {sel_credit, sel_credit_vc, sel_retry, sel_ack, sel_seq, sel_err, sel_eop, sel_sop, sel_vc, sel_kind};
  assign cancel_hdr = {sel_credit, sel_credit_vc, sel_retry, sel_ack, idle_seq, 5'd0, KIND_IDLE};
  assign out_hdr = replay_started ? cancel_hdr : sel_hdr;
  assign out_crc_data = replay_started ? 32'd0 : sel_crc_data;

  // Valid stays 0 in the quiet time after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_hdr <= '0;
      pcs_tx_crc <= 32'd0;
    end else begin
      pcs_tx_valid <= !rx_quiet;
      pcs_tx_hdr <= out_hdr;
      pcs_tx_crc <= out_crc_data ^ crc_hdr_term(out_hdr);
    end
  end

  assign out_is_data = (pcs_tx_hdr[HDR_KIND_MSB:HDR_KIND_LSB] == KIND_DATA);

  cell_icg u_out_icg (
    .clk         (clk),
    .enable      (sel_is_data || out_is_data || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n)
      pcs_tx_data <= '0;
    else if (replay_started)
      pcs_tx_data <= '0;
    else
      pcs_tx_data <= sel_data;
  end

endmodule
