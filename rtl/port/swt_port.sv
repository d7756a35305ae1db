// Switch tile port partition: link receive and transmit, framing, ingress buffer, replay and registers.
module swt_port #(
  parameter int ROUTE_ENTRIES = 128,
  localparam int INDEX_BITS = $clog2(ROUTE_ENTRIES)
) (
  input  logic         clk_core,
  input  logic         rst_n,
  output logic         link_up,

  // PCS receive
  input  logic         pcs_rx_valid,
  input  logic [255:0] pcs_rx_data,
  input  logic [33:0]  pcs_rx_hdr,
  input  logic [31:0]  pcs_rx_crc,

  // PCS transmit
  output logic         pcs_tx_valid,
  output logic [255:0] pcs_tx_data,
  output logic [33:0]  pcs_tx_hdr,
  output logic [31:0]  pcs_tx_crc,

  // Crossbar requests
  output logic [3:0]   xbi_req0_valid,
  output logic [3:0]   xbi_req0_sop,
  output logic [3:0]   xbi_req0_eop,
  output logic [11:0]  xbi_req0_dport,
  output logic [3:0]   xbi_req1_valid,
  output logic [3:0]   xbi_req1_sop,
  output logic [3:0]   xbi_req1_eop,
  output logic [11:0]  xbi_req1_dport,
  output logic [3:0]   xbi_req2_valid,
  output logic [3:0]   xbi_req2_sop,
  output logic [3:0]   xbi_req2_eop,
  output logic [11:0]  xbi_req2_dport,

  // Drain, crossbar grant and input beat
  input  logic         xbi_drain,
  input  logic         xbi_gnt_valid,
  input  logic [1:0]   xbi_gnt_vc,
  output logic         xbi_valid,
  output logic [255:0] xbi_data,
  output logic [1:0]   xbi_vc,
  output logic         xbi_sop,
  output logic         xbi_eop,
  output logic         xbi_err,

  // Crossbar output beat, hold and credits
  input  logic         xbo_valid,
  input  logic [255:0] xbo_data,
  input  logic [1:0]   xbo_vc,
  input  logic         xbo_sop,
  input  logic         xbo_eop,
  input  logic         xbo_err,
  output logic         xbo_hold,
  output logic         xbo_acked,
  output logic         xbo_credit_valid,
  output logic [1:0]   xbo_credit_vc,
  output logic [6:0]   xbo_credit_inc,

  // Configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow, which drives these pins
  assign scan_out = 8'd0;

  // RESET REGISTER
  // The units take their reset from this register rather than from the pin, which gives the reset tree of about
  // 6,800 flops a whole cycle. The top allows for the extra edge.
  logic         rst_n_q;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  // RECEIVE SIDE SIGNALS
  logic         rx_quiet;
  logic [1:0]   rx_link_state;
  logic [7:0]   rx_ack;
  logic         rx_retry_send;
  logic         rx_retry_pending;
  logic         rx_peer_ack_valid;
  logic [7:0]   rx_peer_ack;
  logic         rx_peer_retry;
  logic [15:0]  lookup_dest;
  logic         lookup_hit;
  logic [2:0]   lookup_port;
  logic         rx_beat_valid;
  logic [255:0] rx_beat_data;
  logic [1:0]   rx_beat_vc;
  logic         rx_beat_sop;
  logic         rx_beat_eop;
  logic         rx_beat_err;
  logic         crc_error;
  logic         seq_error;

  // INGRESS SIGNALS
  logic [3:0]   queue_full;
  logic         ingress_write;
  logic [1:0]   ingress_write_vc;
  logic [255:0] ingress_write_data;
  logic         ingress_write_sop;
  logic         ingress_write_eop;
  logic         ingress_write_err;
  logic [2:0]   ingress_write_dport;
  logic         drop_credit;
  logic [1:0]   drop_vc;
  logic         route_miss;
  logic         frame_error;
  logic [31:0]  credit_count;

  // REGISTER SIGNALS
  logic [15:0]           retry_timeout;
  logic [15:0]           link_quiet;
  logic                  route_write;
  logic [INDEX_BITS-1:0] route_index;
  logic [3:0]            route_write_data;
  logic [3:0]            route_read_data;

  // TRANSMIT SIDE SIGNALS
  logic         egress_valid;
  logic [255:0] egress_data;
  logic [1:0]   egress_vc;
  logic         egress_sop;
  logic         egress_eop;
  logic         egress_err;
  logic [7:0]   egress_seq;
  logic         egress_send_next;
  logic         replay_valid_next;
  logic [255:0] replay_data;
  logic [1:0]   replay_vc;
  logic         replay_sop;
  logic         replay_eop;
  logic         replay_err;
  logic [7:0]   replay_seq;
  logic [7:0]   idle_seq;
  logic         tx_replay_start;
  logic         tx_replay_active;
  logic         tx_retry_sent;

  // LINK RECEIVE
  port_rx_link u_rx_link (
    .clk               (clk_core),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .pcs_rx_valid      (pcs_rx_valid),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_hdr        (pcs_rx_hdr),
    .pcs_rx_crc        (pcs_rx_crc),
    .link_quiet        (link_quiet),
    .rx_quiet          (rx_quiet),
    .drain             (xbi_drain),
    .rx_link_state     (rx_link_state),
    .link_up           (link_up),
    .rx_ack            (rx_ack),
    .rx_retry_send     (rx_retry_send),
    .rx_retry_pending  (rx_retry_pending),
    .rx_peer_ack_valid (rx_peer_ack_valid),
    .rx_peer_ack       (rx_peer_ack),
    .rx_peer_retry     (rx_peer_retry),
    .xbo_credit_valid  (xbo_credit_valid),
    .xbo_credit_vc     (xbo_credit_vc),
    .xbo_credit_inc    (xbo_credit_inc),
    .lookup_dest       (lookup_dest),
    .beat_valid        (rx_beat_valid),
    .beat_data         (rx_beat_data),
    .beat_vc           (rx_beat_vc),
    .beat_sop          (rx_beat_sop),
    .beat_eop          (rx_beat_eop),
    .beat_err          (rx_beat_err),
    .crc_error         (crc_error),
    .seq_error         (seq_error)
  );

  // ROUTE TABLE
  port_route_table #(
    .ROUTE_ENTRIES (ROUTE_ENTRIES)
  ) u_route_table (
    .clk              (clk_core),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .lookup_dest      (lookup_dest),
    .lookup_hit       (lookup_hit),
    .lookup_port      (lookup_port),
    .route_write      (route_write),
    .route_index      (route_index),
    .route_write_data (route_write_data),
    .route_read_data  (route_read_data)
  );

  // FRAMER
  port_framer u_framer (
    .clk         (clk_core),
    .rst_n       (rst_n_q),
    .beat_valid  (rx_beat_valid),
    .beat_data   (rx_beat_data),
    .beat_vc     (rx_beat_vc),
    .beat_sop    (rx_beat_sop),
    .beat_eop    (rx_beat_eop),
    .beat_err    (rx_beat_err),
    .lookup_hit  (lookup_hit),
    .lookup_port (lookup_port),
    .queue_full  (queue_full),
    .write       (ingress_write),
    .write_vc    (ingress_write_vc),
    .write_data  (ingress_write_data),
    .write_sop   (ingress_write_sop),
    .write_eop   (ingress_write_eop),
    .write_err   (ingress_write_err),
    .write_dport (ingress_write_dport),
    .drop_credit (drop_credit),
    .drop_vc     (drop_vc),
    .route_miss  (route_miss),
    .frame_error (frame_error)
  );

  // INGRESS BUFFER
  port_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .write          (ingress_write),
    .write_vc       (ingress_write_vc),
    .write_data     (ingress_write_data),
    .write_sop      (ingress_write_sop),
    .write_eop      (ingress_write_eop),
    .write_err      (ingress_write_err),
    .write_dport    (ingress_write_dport),
    .drop_credit    (drop_credit),
    .drop_vc        (drop_vc),
    .queue_full     (queue_full),
    .xbi_req0_valid (xbi_req0_valid),
    .xbi_req0_sop   (xbi_req0_sop),
    .xbi_req0_eop   (xbi_req0_eop),
    .xbi_req0_dport (xbi_req0_dport),
    .xbi_req1_valid (xbi_req1_valid),
    .xbi_req1_sop   (xbi_req1_sop),
    .xbi_req1_eop   (xbi_req1_eop),
    .xbi_req1_dport (xbi_req1_dport),
    .xbi_req2_valid (xbi_req2_valid),
    .xbi_req2_sop   (xbi_req2_sop),
    .xbi_req2_eop   (xbi_req2_eop),
    .xbi_req2_dport (xbi_req2_dport),
    .xbi_gnt_valid  (xbi_gnt_valid),
    .xbi_gnt_vc     (xbi_gnt_vc),
    .xbi_valid      (xbi_valid),
    .xbi_data       (xbi_data),
    .xbi_vc         (xbi_vc),
    .xbi_sop        (xbi_sop),
    .xbi_eop        (xbi_eop),
    .xbi_err        (xbi_err),
    .credit_count   (credit_count)
  );

  // LINK TRANSMIT
  port_tx_link u_tx_link (
    .clk               (clk_core),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .xbo_valid         (xbo_valid),
    .xbo_data          (xbo_data),
    .xbo_vc            (xbo_vc),
    .xbo_sop           (xbo_sop),
    .xbo_eop           (xbo_eop),
    .xbo_err           (xbo_err),
    .rx_quiet          (rx_quiet),
    .rx_link_state     (rx_link_state),
    .rx_ack            (rx_ack),
    .rx_retry_send     (rx_retry_send),
    .credit_count      (credit_count),
    .beat_valid        (egress_valid),
    .beat_data         (egress_data),
    .beat_vc           (egress_vc),
    .beat_sop          (egress_sop),
    .beat_eop          (egress_eop),
    .beat_err          (egress_err),
    .beat_seq          (egress_seq),
    .beat_send_next    (egress_send_next),
    .replay_valid_next (replay_valid_next),
    .replay_data       (replay_data),
    .replay_vc         (replay_vc),
    .replay_sop        (replay_sop),
    .replay_eop        (replay_eop),
    .replay_err        (replay_err),
    .replay_seq        (replay_seq),
    .idle_seq          (idle_seq),
    .replay_started    (tx_replay_start),
    .tx_retry_sent     (tx_retry_sent),
    .pcs_tx_valid      (pcs_tx_valid),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_hdr        (pcs_tx_hdr),
    .pcs_tx_crc        (pcs_tx_crc)
  );

  // REPLAY BUFFER
  port_replay u_replay (
    .clk               (clk_core),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .rx_link_state     (rx_link_state),
    .rx_peer_ack_valid (rx_peer_ack_valid),
    .rx_peer_ack       (rx_peer_ack),
    .rx_peer_retry     (rx_peer_retry),
    .retry_timeout     (retry_timeout),
    .beat_valid        (egress_valid),
    .beat_data         (egress_data),
    .beat_vc           (egress_vc),
    .beat_sop          (egress_sop),
    .beat_eop          (egress_eop),
    .beat_err          (egress_err),
    .beat_seq          (egress_seq),
    .beat_send_next    (egress_send_next),
    .replay_valid_next (replay_valid_next),
    .replay_data       (replay_data),
    .replay_vc         (replay_vc),
    .replay_sop        (replay_sop),
    .replay_eop        (replay_eop),
    .replay_err        (replay_err),
    .replay_seq        (replay_seq),
    .idle_seq          (idle_seq),
    .xbo_hold          (xbo_hold),
    .xbo_acked         (xbo_acked),
    .tx_replay_start   (tx_replay_start),
    .tx_replay_active  (tx_replay_active)
  );

  // REGISTERS
  port_regs #(
    .ROUTE_ENTRIES (ROUTE_ENTRIES)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .rx_link_state    (rx_link_state),
    .rx_quiet         (rx_quiet),
    .rx_retry_pending (rx_retry_pending),
    .tx_replay_active (tx_replay_active),
    .tx_hold          (xbo_hold),
    .crc_error        (crc_error),
    .seq_error        (seq_error),
    .route_miss       (route_miss),
    .frame_error      (frame_error),
    .tx_replay_start  (tx_replay_start),
    .tx_retry_sent    (tx_retry_sent),
    .retry_timeout    (retry_timeout),
    .link_quiet       (link_quiet),
    .route_write      (route_write),
    .route_index      (route_index),
    .route_write_data (route_write_data),
    .route_read_data  (route_read_data)
  );

endmodule
