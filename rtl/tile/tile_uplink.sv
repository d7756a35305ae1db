// Uplink to the central fabric: input queue as requester 6 and output FIFO behind crossbar output 6.
module tile_uplink #(
  parameter int UPLINK_TX_SLOTS = 7                   // must match the allocator's parameter
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // UPLINK INPUT
  input  logic         up_rx_valid,
  output logic         up_rx_ready,
  input  logic [255:0] up_rx_data,
  input  logic [1:0]   up_rx_vc,
  input  logic         up_rx_sop,
  input  logic         up_rx_eop,
  input  logic         up_rx_err,
  input  logic [2:0]   up_rx_dport,

  // UPLINK OUTPUT
  output logic         up_tx_valid,
  input  logic         up_tx_ready,
  output logic [255:0] up_tx_data,
  output logic [1:0]   up_tx_vc,
  output logic         up_tx_sop,
  output logic         up_tx_eop,
  output logic         up_tx_err,

  // ALLOCATOR
  output logic         up_req0_valid,
  output logic [1:0]   up_req0_vc,
  output logic         up_req0_sop,
  output logic         up_req0_eop,
  output logic [2:0]   up_req0_dport,
  output logic         up_req1_valid,
  output logic [1:0]   up_req1_vc,
  output logic         up_req1_sop,
  output logic         up_req1_eop,
  output logic [2:0]   up_req1_dport,
  output logic         up_req2_valid,
  output logic [1:0]   up_req2_vc,
  output logic         up_req2_sop,
  output logic         up_req2_eop,
  output logic [2:0]   up_req2_dport,
  input  logic         up_gnt,
  output logic [3:0]   up_vc_held,
  output logic         up_tx_sent,

  // CROSSBAR
  output logic         up_xbi_valid,
  output logic [255:0] up_xbi_data,
  output logic [1:0]   up_xbi_vc,
  output logic         up_xbi_sop,
  output logic         up_xbi_eop,
  output logic         up_xbi_err,
  input  logic         up_xbo_valid,
  input  logic [255:0] up_xbo_data,
  input  logic [1:0]   up_xbo_vc,
  input  logic         up_xbo_sop,
  input  logic         up_xbo_eop,
  input  logic         up_xbo_err,

  // REGISTER NODE
  output logic         cfg_cell_valid,
  output logic [255:0] cfg_cell_data,
  output logic [1:0]   cfg_cell_vc,
  output logic         cfg_cell_err,
  input  logic         cfg_cell_ready,
  output logic         up_drop
);

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge. Both
  // queues take it from here, so up_rx_ready rises only when the allocator and the register node behind it are
  // out of reset too.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // QUEUES
  tile_uplink_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .up_rx_valid    (up_rx_valid),
    .up_rx_ready    (up_rx_ready),
    .up_rx_data     (up_rx_data),
    .up_rx_vc       (up_rx_vc),
    .up_rx_sop      (up_rx_sop),
    .up_rx_eop      (up_rx_eop),
    .up_rx_err      (up_rx_err),
    .up_rx_dport    (up_rx_dport),
    .up_req0_valid  (up_req0_valid),
    .up_req0_vc     (up_req0_vc),
    .up_req0_sop    (up_req0_sop),
    .up_req0_eop    (up_req0_eop),
    .up_req0_dport  (up_req0_dport),
    .up_req1_valid  (up_req1_valid),
    .up_req1_vc     (up_req1_vc),
    .up_req1_sop    (up_req1_sop),
    .up_req1_eop    (up_req1_eop),
    .up_req1_dport  (up_req1_dport),
    .up_req2_valid  (up_req2_valid),
    .up_req2_vc     (up_req2_vc),
    .up_req2_sop    (up_req2_sop),
    .up_req2_eop    (up_req2_eop),
    .up_req2_dport  (up_req2_dport),
    .up_gnt         (up_gnt),
    .up_vc_held     (up_vc_held),
    .up_xbi_valid   (up_xbi_valid),
    .up_xbi_data    (up_xbi_data),
    .up_xbi_vc      (up_xbi_vc),
    .up_xbi_sop     (up_xbi_sop),
    .up_xbi_eop     (up_xbi_eop),
    .up_xbi_err     (up_xbi_err),
    .cfg_cell_valid (cfg_cell_valid),
    .cfg_cell_data  (cfg_cell_data),
    .cfg_cell_vc    (cfg_cell_vc),
    .cfg_cell_err   (cfg_cell_err),
    .cfg_cell_ready (cfg_cell_ready),
    .up_drop        (up_drop)
  );

  tile_uplink_tx #(
    .SLOTS (UPLINK_TX_SLOTS)
  ) u_tx (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .up_xbo_valid (up_xbo_valid),
    .up_xbo_data  (up_xbo_data),
    .up_xbo_vc    (up_xbo_vc),
    .up_xbo_sop   (up_xbo_sop),
    .up_xbo_eop   (up_xbo_eop),
    .up_xbo_err   (up_xbo_err),
    .up_tx_valid  (up_tx_valid),
    .up_tx_ready  (up_tx_ready),
    .up_tx_data   (up_tx_data),
    .up_tx_vc     (up_tx_vc),
    .up_tx_sop    (up_tx_sop),
    .up_tx_eop    (up_tx_eop),
    .up_tx_err    (up_tx_err),
    .up_tx_sent   (up_tx_sent)
  );

endmodule
