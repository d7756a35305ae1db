// Receive side of the link, from the PCS pins to accepted beats.
module port_rx_link
  import swt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PCS receive
  input  logic         pcs_rx_valid,
  input  logic [255:0] pcs_rx_data,
  input  logic [33:0]  pcs_rx_hdr,
  input  logic [31:0]  pcs_rx_crc,

  // Quiet time after reset, and the drain
  input  logic [15:0]  link_quiet,
  output logic         rx_quiet,
  input  logic         drain,

  // Link state and acknowledgment
  output logic [1:0]   rx_link_state,
  output logic         link_up,
  output logic [7:0]   rx_ack,
  output logic         rx_retry_send,
  output logic         rx_retry_pending,  // retry request outstanding
  output logic         rx_peer_ack_valid,
  output logic [7:0]   rx_peer_ack,
  output logic         rx_peer_retry,

  // Credits returned by the partner
  output logic         xbo_credit_valid,
  output logic [1:0]   xbo_credit_vc,
  output logic [6:0]   xbo_credit_inc,

  // Route lookup key, stage 2
  output logic [15:0]  lookup_dest,

  // Accepted beats, stage 3
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_vc,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic         beat_err,

  // Error events
  output logic         crc_error,
  output logic         seq_error
);

  // QUIET TIME
  // LINK_QUIET resets with the port, so every quiet time starts against 256 cycles. A write during the quiet
  // time takes effect at once.
  logic [15:0] quiet_count;
  logic [15:0] quiet_count_next;

  assign quiet_count_next = quiet_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      rx_quiet <= 1'b1;
    end else if (rx_quiet) begin
      quiet_count <= quiet_count_next;
      rx_quiet <= quiet_count_next < link_quiet;
    end
  end

  // STAGE 1: INPUT REGISTER
  logic         s1_load;
  logic         s1_clk;
  logic         s1_valid;
  logic [255:0] s1_data;
  logic [33:0]  s1_hdr;
  logic [31:0]  s1_crc;
  logic         pins_valid;

  assign pins_valid = pcs_rx_valid & ~rx_quiet;
  assign s1_load = pins_valid | ~rst_n;

  cell_icg u_s1_icg (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Pins ignored in reset and in the quiet time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pins_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_data <= '0;
      s1_hdr <= '0;
      s1_crc <= '0;
    end else begin
      s1_data <= pcs_rx_data;
      s1_hdr <= pcs_rx_hdr;
      s1_crc <= pcs_rx_crc;
    end
  end

  // STAGE 2: CRC CHECK
  logic         s2_load;
  logic         s2_clk;
  logic         s2_valid;
  logic [255:0] s2_data;
  logic [33:0]  s2_hdr;
  logic [31:0]  s2_syndrome;              // zero for a good CRC
  logic [7:0]   s2_offset;                // seq minus expected
  logic [7:0]   s2_offset_after;          // the same after one more accepted flit
  logic [31:0]  s1_syndrome;
  logic [7:0]   s1_seq;

  assign s2_load = s1_valid | ~rst_n;
  assign s1_seq = s1_hdr[HDR_SEQ_MSB:HDR_SEQ_LSB];

  // Each CRC bit is written as the parity of a fixed set of message bits, so that synthesis builds balanced
  // XOR trees rather than the 290-step chain of the reference loop. The start value folds into CRC_OFFSET.
  function automatic logic [MSG_BITS-1:0] crc_mask(input logic [4:0] crc_bit);
    logic [31:0]         column;
    logic [MSG_BITS-1:0] mask;
    column = CRC_POLY;
    for (int index = 0; index < MSG_BITS; index++) begin
      mask[index] = column[crc_bit];
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLY : 32'd0);
    end
    return mask;
  endfunction

  localparam logic [31:0] CRC_OFFSET = crc32_290('0);

  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : g_crc
    localparam logic [MSG_BITS-1:0] MASK = crc_mask(5'(crc_bit));

    assign s1_syndrome[crc_bit] = ^({s1_hdr, s1_data} & MASK) ^ CRC_OFFSET[crc_bit] ^ s1_crc[crc_bit];
  end

  cell_icg u_s2_icg (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The syndrome is reduced in the next stage to keep the XOR trees alone in this one. The sequence offset is
  // taken here against the current acknowledgment and against the one after the flit ahead is accepted.
  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_data <= '0;
      s2_hdr <= '0;
      s2_syndrome <= '0;
      s2_offset <= '0;
      s2_offset_after <= '0;
    end else begin
      s2_data <= s1_data;
      s2_hdr <= s1_hdr;
      s2_syndrome <= s1_syndrome;
      s2_offset <= s1_seq - rx_ack - 8'd1;
      s2_offset_after <= s1_seq - rx_ack - 8'd2;
    end
  end

  assign lookup_dest = s2_data[255:240];

  // FLIT CLASSIFICATION
  logic [1:0] kind;
  logic       flit_good;
  logic       flit_bad;
  logic       is_init;
  logic       is_data;
  logic       seen;
  logic [7:0] seq;
  logic [7:0] seq_offset;                 // beat_valid marks the flit ahead accepted
  logic       in_order;
  logic       ahead;

  assign kind = s2_hdr[HDR_KIND_MSB:HDR_KIND_LSB];
  assign flit_good = s2_valid & ~|s2_syndrome & (kind != KIND_RESERVED);
  assign flit_bad = s2_valid & ~flit_good;
  assign is_init = kind == KIND_INIT;
  assign is_data = kind == KIND_DATA;
  assign seen = s2_hdr[HDR_SEEN];
  assign seq = s2_hdr[HDR_SEQ_MSB:HDR_SEQ_LSB];
  assign seq_offset = beat_valid ? s2_offset_after : s2_offset;
  assign in_order = seq_offset == 8'd0;
  assign ahead = ~seq_offset[7] & ~in_order;

  // DRAIN
  // A data flit that arrives during a drain is neither accepted nor taken as a loss, so the partner keeps it
  // unacknowledged. Its acknowledgment, credit and retry bit are still used.
  logic drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= drain;
    end
  end

  // LINK STATE
  // An idle or data flit in SEEN comes from a partner already up, so it is handled as in UP
  logic       link_active;
  logic       traffic;
  logic       accept;
  logic       early;
  logic       peer_update;
  logic       loss;
  logic [1:0] state_next;

  assign link_active = (rx_link_state == LINK_UP) | (rx_link_state == LINK_SEEN);
  assign traffic = flit_good & ~is_init & link_active;
  assign accept = traffic & is_data & in_order & ~drain_q;
  assign early = traffic & is_data & ahead & ~drain_q;
  assign peer_update = traffic & ~early;
  assign loss = early | (flit_bad & (rx_link_state == LINK_UP));

  always_comb begin
    state_next = rx_link_state;
    case (rx_link_state)
      LINK_INIT: begin
        if (flit_good & is_init)
          state_next = LINK_SEEN;
      end
      LINK_SEEN: begin
        if (traffic | (flit_good & is_init & seen))
          state_next = LINK_UP;
      end
      LINK_UP: begin
        if (flit_good & is_init & ~seen)
          state_next = LINK_LOST;
      end
      default: begin
        state_next = LINK_LOST;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_link_state <= LINK_INIT;
      link_up <= 1'b0;
    end else begin
      rx_link_state <= state_next;
      link_up <= state_next == LINK_UP;
    end
  end

  // ACKNOWLEDGMENT AND RETRY REQUEST
  logic retry_request;

  assign retry_request = loss & ~rx_retry_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack <= ACK_AFTER_INIT;
      rx_retry_send <= 1'b0;
      rx_retry_pending <= 1'b0;
      crc_error <= 1'b0;
      seq_error <= 1'b0;
    end else begin
      if (accept)
        rx_ack <= seq;
      rx_retry_send <= retry_request;
      if (accept)
        rx_retry_pending <= 1'b0;
      else if (retry_request)
        rx_retry_pending <= 1'b1;
      crc_error <= flit_bad;
      seq_error <= early;
    end
  end

  // PARTNER ACKNOWLEDGMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_peer_ack_valid <= 1'b0;
      rx_peer_ack <= '0;
      rx_peer_retry <= 1'b0;
    end else begin
      rx_peer_ack_valid <= peer_update;
      rx_peer_ack <= s2_hdr[HDR_ACK_MSB:HDR_ACK_LSB];
      rx_peer_retry <= peer_update & s2_hdr[HDR_RETRY];
    end
  end

  // PARTNER CREDITS
  logic [7:0] last_credit [4];
  logic [1:0] credit_vc;
  logic [7:0] credit;
  logic [7:0] credit_inc;

  assign credit_vc = s2_hdr[HDR_CREDIT_VC_MSB:HDR_CREDIT_VC_LSB];
  assign credit = s2_hdr[HDR_CREDIT_MSB:HDR_CREDIT_LSB];
  assign credit_inc = credit - last_credit[credit_vc];

  // The increment is at most 64, so its seven low bits carry it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int vc = 0; vc < 4; vc++)
        last_credit[vc] <= '0;
      xbo_credit_valid <= 1'b0;
      xbo_credit_vc <= '0;
      xbo_credit_inc <= '0;
    end else begin
      if (peer_update)
        last_credit[credit_vc] <= credit;
      xbo_credit_valid <= peer_update & (credit_inc != 8'd0);
      xbo_credit_vc <= credit_vc;
      xbo_credit_inc <= credit_inc[6:0];
    end
  end

  // STAGE 3: ACCEPTED BEAT
  logic s3_load;
  logic s3_clk;

  assign s3_load = (s2_valid & is_data) | ~rst_n;

  cell_icg u_s3_icg (
    .clk         (clk),
    .enable      (s3_load),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_vc <= '0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
      beat_err <= 1'b0;
    end else begin
      beat_data <= s2_data;
      beat_vc <= s2_hdr[HDR_VC_MSB:HDR_VC_LSB];
      beat_sop <= s2_hdr[HDR_SOP];
      beat_eop <= s2_hdr[HDR_EOP];
      beat_err <= s2_hdr[HDR_ERR];
    end
  end

endmodule
