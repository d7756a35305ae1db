// Switch tile top: six port partitions, crossbar, allocator, uplink, register node and power control.
module swt_tile (
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           pcs0_rx_valid,
  input  logic [255:0]   pcs0_rx_data,
  input  logic [33:0]    pcs0_rx_hdr,
  input  logic [31:0]    pcs0_rx_crc,
  output logic           pcs0_tx_valid,
  output logic [255:0]   pcs0_tx_data,
  output logic [33:0]    pcs0_tx_hdr,
  output logic [31:0]    pcs0_tx_crc,
  input  logic           pcs1_rx_valid,
  input  logic [255:0]   pcs1_rx_data,
  input  logic [33:0]    pcs1_rx_hdr,
  input  logic [31:0]    pcs1_rx_crc,
  output logic           pcs1_tx_valid,
  output logic [255:0]   pcs1_tx_data,
  output logic [33:0]    pcs1_tx_hdr,
  output logic [31:0]    pcs1_tx_crc,
  input  logic           pcs2_rx_valid,
  input  logic [255:0]   pcs2_rx_data,
  input  logic [33:0]    pcs2_rx_hdr,
  input  logic [31:0]    pcs2_rx_crc,
  output logic           pcs2_tx_valid,
  output logic [255:0]   pcs2_tx_data,
  output logic [33:0]    pcs2_tx_hdr,
  output logic [31:0]    pcs2_tx_crc,
  input  logic           pcs3_rx_valid,
  input  logic [255:0]   pcs3_rx_data,
  input  logic [33:0]    pcs3_rx_hdr,
  input  logic [31:0]    pcs3_rx_crc,
  output logic           pcs3_tx_valid,
  output logic [255:0]   pcs3_tx_data,
  output logic [33:0]    pcs3_tx_hdr,
  output logic [31:0]    pcs3_tx_crc,
  input  logic           pcs4_rx_valid,
  input  logic [255:0]   pcs4_rx_data,
  input  logic [33:0]    pcs4_rx_hdr,
  input  logic [31:0]    pcs4_rx_crc,
  output logic           pcs4_tx_valid,
  output logic [255:0]   pcs4_tx_data,
  output logic [33:0]    pcs4_tx_hdr,
  output logic [31:0]    pcs4_tx_crc,
  input  logic           pcs5_rx_valid,
  input  logic [255:0]   pcs5_rx_data,
  input  logic [33:0]    pcs5_rx_hdr,
  input  logic [31:0]    pcs5_rx_crc,
  output logic           pcs5_tx_valid,
  output logic [255:0]   pcs5_tx_data,
  output logic [33:0]    pcs5_tx_hdr,
  output logic [31:0]    pcs5_tx_crc,
  input  logic           up_rx_valid,
  output logic           up_rx_ready,
  input  logic [255:0]   up_rx_data,
  input  logic [1:0]     up_rx_vc,
  input  logic           up_rx_sop,
  input  logic           up_rx_eop,
  input  logic           up_rx_err,
  input  logic [2:0]     up_rx_dport,
  output logic           up_tx_valid,
  input  logic           up_tx_ready,
  output logic [255:0]   up_tx_data,
  output logic [1:0]     up_tx_vc,
  output logic           up_tx_sop,
  output logic           up_tx_eop,
  output logic           up_tx_err,
  output logic           vddp_en,
  input  logic           vddp_pgood,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // RESETS AND POWER-GOOD
  logic                    tile_rst_n;
  logic                    power_good;
  logic [5:0]              port_rst_n;     // tile_portctl register, registered again in the partition

  // Each unit registers tile_rst_n once before its flops, as the partition does with its pin, so the
  // synchronizer drives only those registers, the power-good synchronizer and the clock gates below.
  cell_sync2 u_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (tile_rst_n)
  );

  // Power-good reads high until synchronized, so the sequencer sees a low level before a first power-up.
  cell_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_pgood_sync (
    .clk      (clk_core),
    .rst_n    (tile_rst_n),
    .data_in  (vddp_pgood),
    .data_out (power_good)
  );

  // SWITCHED PORT CLOCKS
  logic                    clock_on;
  logic [5:3]              switched_clk;

  cell_icg u_clock_gate3 (
    .clk         (clk_core),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (switched_clk[3])
  );

  cell_icg u_clock_gate4 (
    .clk         (clk_core),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (switched_clk[4])
  );

  cell_icg u_clock_gate5 (
    .clk         (clk_core),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (switched_clk[5])
  );

  // PORT SIGNALS
  // Signals named raw_ come straight from the partitions, and port_ the same after the clamps of ports 3 to 5.
  logic [5:0]              raw_link_up;
  logic [5:0]              raw_pcs_tx_valid;
  logic [5:0][255:0]       raw_pcs_tx_data;
  logic [5:0][33:0]        raw_pcs_tx_hdr;
  logic [5:0][31:0]        raw_pcs_tx_crc;
  logic [5:0][3:0]         raw_xbi_req0_valid;
  logic [5:0][3:0]         raw_xbi_req0_sop;
  logic [5:0][3:0]         raw_xbi_req0_eop;
  logic [5:0][11:0]        raw_xbi_req0_dport;
  logic [5:0][3:0]         raw_xbi_req1_valid;
  logic [5:0][3:0]         raw_xbi_req1_sop;
  logic [5:0][3:0]         raw_xbi_req1_eop;
  logic [5:0][11:0]        raw_xbi_req1_dport;
  logic [5:0][3:0]         raw_xbi_req2_valid;
  logic [5:0][3:0]         raw_xbi_req2_sop;
  logic [5:0][3:0]         raw_xbi_req2_eop;
  logic [5:0][11:0]        raw_xbi_req2_dport;
  logic [5:0]              raw_xbi_valid;
  logic [5:0][255:0]       raw_xbi_data;
  logic [5:0][1:0]         raw_xbi_vc;
  logic [5:0]              raw_xbi_sop;
  logic [5:0]              raw_xbi_eop;
  logic [5:0]              raw_xbi_err;
  logic [5:0]              raw_xbo_hold;
  logic [5:0]              raw_xbo_acked;
  logic [5:0]              raw_xbo_credit_valid;
  logic [5:0][1:0]         raw_xbo_credit_vc;
  logic [5:0][6:0]         raw_xbo_credit_inc;
  logic [5:0]              raw_cfg_rvalid;
  logic [5:0][31:0]        raw_cfg_rdata;
  logic [5:0][7:0]         raw_scan_out;
  logic [5:0]              port_link_up;
  logic [5:0]              port_pcs_tx_valid;
  logic [5:0][255:0]       port_pcs_tx_data;
  logic [5:0][33:0]        port_pcs_tx_hdr;
  logic [5:0][31:0]        port_pcs_tx_crc;
  logic [5:0][3:0]         port_xbi_req0_valid;
  logic [5:0][3:0]         port_xbi_req0_sop;
  logic [5:0][3:0]         port_xbi_req0_eop;
  logic [5:0][11:0]        port_xbi_req0_dport;
  logic [5:0][3:0]         port_xbi_req1_valid;
  logic [5:0][3:0]         port_xbi_req1_sop;
  logic [5:0][3:0]         port_xbi_req1_eop;
  logic [5:0][11:0]        port_xbi_req1_dport;
  logic [5:0][3:0]         port_xbi_req2_valid;
  logic [5:0][3:0]         port_xbi_req2_sop;
  logic [5:0][3:0]         port_xbi_req2_eop;
  logic [5:0][11:0]        port_xbi_req2_dport;
  logic [5:0]              port_xbi_valid;
  logic [5:0][255:0]       port_xbi_data;
  logic [5:0][1:0]         port_xbi_vc;
  logic [5:0]              port_xbi_sop;
  logic [5:0]              port_xbi_eop;
  logic [5:0]              port_xbi_err;
  logic [5:0]              port_xbo_hold;
  logic [5:0]              port_xbo_acked;
  logic [5:0]              port_xbo_credit_valid;
  logic [5:0][1:0]         port_xbo_credit_vc;
  logic [5:0][6:0]         port_xbo_credit_inc;
  logic [5:0]              port_cfg_rvalid;
  logic [5:0][31:0]        port_cfg_rdata;
  logic [2:0][7:0]         clamped_scan_out;
  logic [5:0]              port_drain;
  logic [5:0]              xbi_gnt_valid;
  logic [5:0][1:0]         xbi_gnt_vc;
  logic [5:0]              xbo_valid;
  logic [5:0][255:0]       xbo_data;
  logic [5:0][1:0]         xbo_vc;
  logic [5:0]              xbo_sop;
  logic [5:0]              xbo_eop;
  logic [5:0]              xbo_err;
  logic [5:0]              cfg_valid;
  logic [5:0]              cfg_write;
  logic [5:0][11:0]        cfg_addr;
  logic [5:0][31:0]        cfg_wdata;

  // PORT PARTITIONS
  swt_port u_port0 (
    .clk_core         (clk_core),
    .rst_n            (port_rst_n[0]),
    .link_up          (raw_link_up[0]),
    .pcs_rx_valid     (pcs0_rx_valid),
    .pcs_rx_data      (pcs0_rx_data),
    .pcs_rx_hdr       (pcs0_rx_hdr),
    .pcs_rx_crc       (pcs0_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[0]),
    .pcs_tx_data      (raw_pcs_tx_data[0]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[0]),
    .pcs_tx_crc       (raw_pcs_tx_crc[0]),
    .xbi_req0_valid   (raw_xbi_req0_valid[0]),
    .xbi_req0_sop     (raw_xbi_req0_sop[0]),
    .xbi_req0_eop     (raw_xbi_req0_eop[0]),
    .xbi_req0_dport   (raw_xbi_req0_dport[0]),
    .xbi_req1_valid   (raw_xbi_req1_valid[0]),
    .xbi_req1_sop     (raw_xbi_req1_sop[0]),
    .xbi_req1_eop     (raw_xbi_req1_eop[0]),
    .xbi_req1_dport   (raw_xbi_req1_dport[0]),
    .xbi_req2_valid   (raw_xbi_req2_valid[0]),
    .xbi_req2_sop     (raw_xbi_req2_sop[0]),
    .xbi_req2_eop     (raw_xbi_req2_eop[0]),
    .xbi_req2_dport   (raw_xbi_req2_dport[0]),
    .xbi_valid        (raw_xbi_valid[0]),
    .xbi_data         (raw_xbi_data[0]),
    .xbi_vc           (raw_xbi_vc[0]),
    .xbi_sop          (raw_xbi_sop[0]),
    .xbi_eop          (raw_xbi_eop[0]),
    .xbi_err          (raw_xbi_err[0]),
    .xbi_drain        (port_drain[0]),
    .xbi_gnt_valid    (xbi_gnt_valid[0]),
    .xbi_gnt_vc       (xbi_gnt_vc[0]),
    .xbo_valid        (xbo_valid[0]),
    .xbo_data         (xbo_data[0]),
    .xbo_vc           (xbo_vc[0]),
    .xbo_sop          (xbo_sop[0]),
    .xbo_eop          (xbo_eop[0]),
    .xbo_err          (xbo_err[0]),
    .xbo_hold         (raw_xbo_hold[0]),
    .xbo_acked        (raw_xbo_acked[0]),
    .xbo_credit_valid (raw_xbo_credit_valid[0]),
    .xbo_credit_vc    (raw_xbo_credit_vc[0]),
    .xbo_credit_inc   (raw_xbo_credit_inc[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_rvalid       (raw_cfg_rvalid[0]),
    .cfg_rdata        (raw_cfg_rdata[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (raw_scan_out[0])
  );

  swt_port u_port1 (
    .clk_core         (clk_core),
    .rst_n            (port_rst_n[1]),
    .link_up          (raw_link_up[1]),
    .pcs_rx_valid     (pcs1_rx_valid),
    .pcs_rx_data      (pcs1_rx_data),
    .pcs_rx_hdr       (pcs1_rx_hdr),
    .pcs_rx_crc       (pcs1_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[1]),
    .pcs_tx_data      (raw_pcs_tx_data[1]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[1]),
    .pcs_tx_crc       (raw_pcs_tx_crc[1]),
    .xbi_req0_valid   (raw_xbi_req0_valid[1]),
    .xbi_req0_sop     (raw_xbi_req0_sop[1]),
    .xbi_req0_eop     (raw_xbi_req0_eop[1]),
    .xbi_req0_dport   (raw_xbi_req0_dport[1]),
    .xbi_req1_valid   (raw_xbi_req1_valid[1]),
    .xbi_req1_sop     (raw_xbi_req1_sop[1]),
    .xbi_req1_eop     (raw_xbi_req1_eop[1]),
    .xbi_req1_dport   (raw_xbi_req1_dport[1]),
    .xbi_req2_valid   (raw_xbi_req2_valid[1]),
    .xbi_req2_sop     (raw_xbi_req2_sop[1]),
    .xbi_req2_eop     (raw_xbi_req2_eop[1]),
    .xbi_req2_dport   (raw_xbi_req2_dport[1]),
    .xbi_valid        (raw_xbi_valid[1]),
    .xbi_data         (raw_xbi_data[1]),
    .xbi_vc           (raw_xbi_vc[1]),
    .xbi_sop          (raw_xbi_sop[1]),
    .xbi_eop          (raw_xbi_eop[1]),
    .xbi_err          (raw_xbi_err[1]),
    .xbi_drain        (port_drain[1]),
    .xbi_gnt_valid    (xbi_gnt_valid[1]),
    .xbi_gnt_vc       (xbi_gnt_vc[1]),
    .xbo_valid        (xbo_valid[1]),
    .xbo_data         (xbo_data[1]),
    .xbo_vc           (xbo_vc[1]),
    .xbo_sop          (xbo_sop[1]),
    .xbo_eop          (xbo_eop[1]),
    .xbo_err          (xbo_err[1]),
    .xbo_hold         (raw_xbo_hold[1]),
    .xbo_acked        (raw_xbo_acked[1]),
    .xbo_credit_valid (raw_xbo_credit_valid[1]),
    .xbo_credit_vc    (raw_xbo_credit_vc[1]),
    .xbo_credit_inc   (raw_xbo_credit_inc[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_rvalid       (raw_cfg_rvalid[1]),
    .cfg_rdata        (raw_cfg_rdata[1]),
    .scan_en          (scan_en),
    .scan_in          (raw_scan_out[0]),
    .scan_out         (raw_scan_out[1])
  );

  swt_port u_port2 (
    .clk_core         (clk_core),
    .rst_n            (port_rst_n[2]),
    .link_up          (raw_link_up[2]),
    .pcs_rx_valid     (pcs2_rx_valid),
    .pcs_rx_data      (pcs2_rx_data),
    .pcs_rx_hdr       (pcs2_rx_hdr),
    .pcs_rx_crc       (pcs2_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[2]),
    .pcs_tx_data      (raw_pcs_tx_data[2]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[2]),
    .pcs_tx_crc       (raw_pcs_tx_crc[2]),
    .xbi_req0_valid   (raw_xbi_req0_valid[2]),
    .xbi_req0_sop     (raw_xbi_req0_sop[2]),
    .xbi_req0_eop     (raw_xbi_req0_eop[2]),
    .xbi_req0_dport   (raw_xbi_req0_dport[2]),
    .xbi_req1_valid   (raw_xbi_req1_valid[2]),
    .xbi_req1_sop     (raw_xbi_req1_sop[2]),
    .xbi_req1_eop     (raw_xbi_req1_eop[2]),
    .xbi_req1_dport   (raw_xbi_req1_dport[2]),
    .xbi_req2_valid   (raw_xbi_req2_valid[2]),
    .xbi_req2_sop     (raw_xbi_req2_sop[2]),
    .xbi_req2_eop     (raw_xbi_req2_eop[2]),
    .xbi_req2_dport   (raw_xbi_req2_dport[2]),
    .xbi_valid        (raw_xbi_valid[2]),
    .xbi_data         (raw_xbi_data[2]),
    .xbi_vc           (raw_xbi_vc[2]),
    .xbi_sop          (raw_xbi_sop[2]),
    .xbi_eop          (raw_xbi_eop[2]),
    .xbi_err          (raw_xbi_err[2]),
    .xbi_drain        (port_drain[2]),
    .xbi_gnt_valid    (xbi_gnt_valid[2]),
    .xbi_gnt_vc       (xbi_gnt_vc[2]),
    .xbo_valid        (xbo_valid[2]),
    .xbo_data         (xbo_data[2]),
    .xbo_vc           (xbo_vc[2]),
    .xbo_sop          (xbo_sop[2]),
    .xbo_eop          (xbo_eop[2]),
    .xbo_err          (xbo_err[2]),
    .xbo_hold         (raw_xbo_hold[2]),
    .xbo_acked        (raw_xbo_acked[2]),
    .xbo_credit_valid (raw_xbo_credit_valid[2]),
    .xbo_credit_vc    (raw_xbo_credit_vc[2]),
    .xbo_credit_inc   (raw_xbo_credit_inc[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_rvalid       (raw_cfg_rvalid[2]),
    .cfg_rdata        (raw_cfg_rdata[2]),
    .scan_en          (scan_en),
    .scan_in          (raw_scan_out[1]),
    .scan_out         (raw_scan_out[2])
  );

  swt_port u_port3 (
    .clk_core         (switched_clk[3]),
    .rst_n            (port_rst_n[3]),
    .link_up          (raw_link_up[3]),
    .pcs_rx_valid     (pcs3_rx_valid),
    .pcs_rx_data      (pcs3_rx_data),
    .pcs_rx_hdr       (pcs3_rx_hdr),
    .pcs_rx_crc       (pcs3_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[3]),
    .pcs_tx_data      (raw_pcs_tx_data[3]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[3]),
    .pcs_tx_crc       (raw_pcs_tx_crc[3]),
    .xbi_req0_valid   (raw_xbi_req0_valid[3]),
    .xbi_req0_sop     (raw_xbi_req0_sop[3]),
    .xbi_req0_eop     (raw_xbi_req0_eop[3]),
    .xbi_req0_dport   (raw_xbi_req0_dport[3]),
    .xbi_req1_valid   (raw_xbi_req1_valid[3]),
    .xbi_req1_sop     (raw_xbi_req1_sop[3]),
    .xbi_req1_eop     (raw_xbi_req1_eop[3]),
    .xbi_req1_dport   (raw_xbi_req1_dport[3]),
    .xbi_req2_valid   (raw_xbi_req2_valid[3]),
    .xbi_req2_sop     (raw_xbi_req2_sop[3]),
    .xbi_req2_eop     (raw_xbi_req2_eop[3]),
    .xbi_req2_dport   (raw_xbi_req2_dport[3]),
    .xbi_valid        (raw_xbi_valid[3]),
    .xbi_data         (raw_xbi_data[3]),
    .xbi_vc           (raw_xbi_vc[3]),
    .xbi_sop          (raw_xbi_sop[3]),
    .xbi_eop          (raw_xbi_eop[3]),
    .xbi_err          (raw_xbi_err[3]),
    .xbi_drain        (port_drain[3]),
    .xbi_gnt_valid    (xbi_gnt_valid[3]),
    .xbi_gnt_vc       (xbi_gnt_vc[3]),
    .xbo_valid        (xbo_valid[3]),
    .xbo_data         (xbo_data[3]),
    .xbo_vc           (xbo_vc[3]),
    .xbo_sop          (xbo_sop[3]),
    .xbo_eop          (xbo_eop[3]),
    .xbo_err          (xbo_err[3]),
    .xbo_hold         (raw_xbo_hold[3]),
    .xbo_acked        (raw_xbo_acked[3]),
    .xbo_credit_valid (raw_xbo_credit_valid[3]),
    .xbo_credit_vc    (raw_xbo_credit_vc[3]),
    .xbo_credit_inc   (raw_xbo_credit_inc[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_rvalid       (raw_cfg_rvalid[3]),
    .cfg_rdata        (raw_cfg_rdata[3]),
    .scan_en          (scan_en),
    .scan_in          (raw_scan_out[2]),
    .scan_out         (raw_scan_out[3])
  );

  swt_port u_port4 (
    .clk_core         (switched_clk[4]),
    .rst_n            (port_rst_n[4]),
    .link_up          (raw_link_up[4]),
    .pcs_rx_valid     (pcs4_rx_valid),
    .pcs_rx_data      (pcs4_rx_data),
    .pcs_rx_hdr       (pcs4_rx_hdr),
    .pcs_rx_crc       (pcs4_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[4]),
    .pcs_tx_data      (raw_pcs_tx_data[4]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[4]),
    .pcs_tx_crc       (raw_pcs_tx_crc[4]),
    .xbi_req0_valid   (raw_xbi_req0_valid[4]),
    .xbi_req0_sop     (raw_xbi_req0_sop[4]),
    .xbi_req0_eop     (raw_xbi_req0_eop[4]),
    .xbi_req0_dport   (raw_xbi_req0_dport[4]),
    .xbi_req1_valid   (raw_xbi_req1_valid[4]),
    .xbi_req1_sop     (raw_xbi_req1_sop[4]),
    .xbi_req1_eop     (raw_xbi_req1_eop[4]),
    .xbi_req1_dport   (raw_xbi_req1_dport[4]),
    .xbi_req2_valid   (raw_xbi_req2_valid[4]),
    .xbi_req2_sop     (raw_xbi_req2_sop[4]),
    .xbi_req2_eop     (raw_xbi_req2_eop[4]),
    .xbi_req2_dport   (raw_xbi_req2_dport[4]),
    .xbi_valid        (raw_xbi_valid[4]),
    .xbi_data         (raw_xbi_data[4]),
    .xbi_vc           (raw_xbi_vc[4]),
    .xbi_sop          (raw_xbi_sop[4]),
    .xbi_eop          (raw_xbi_eop[4]),
    .xbi_err          (raw_xbi_err[4]),
    .xbi_drain        (port_drain[4]),
    .xbi_gnt_valid    (xbi_gnt_valid[4]),
    .xbi_gnt_vc       (xbi_gnt_vc[4]),
    .xbo_valid        (xbo_valid[4]),
    .xbo_data         (xbo_data[4]),
    .xbo_vc           (xbo_vc[4]),
    .xbo_sop          (xbo_sop[4]),
    .xbo_eop          (xbo_eop[4]),
    .xbo_err          (xbo_err[4]),
    .xbo_hold         (raw_xbo_hold[4]),
    .xbo_acked        (raw_xbo_acked[4]),
    .xbo_credit_valid (raw_xbo_credit_valid[4]),
    .xbo_credit_vc    (raw_xbo_credit_vc[4]),
    .xbo_credit_inc   (raw_xbo_credit_inc[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_write        (cfg_write[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_wdata        (cfg_wdata[4]),
    .cfg_rvalid       (raw_cfg_rvalid[4]),
    .cfg_rdata        (raw_cfg_rdata[4]),
    .scan_en          (scan_en),
    .scan_in          (clamped_scan_out[0]),
    .scan_out         (raw_scan_out[4])
  );

  swt_port u_port5 (
    .clk_core         (switched_clk[5]),
    .rst_n            (port_rst_n[5]),
    .link_up          (raw_link_up[5]),
    .pcs_rx_valid     (pcs5_rx_valid),
    .pcs_rx_data      (pcs5_rx_data),
    .pcs_rx_hdr       (pcs5_rx_hdr),
    .pcs_rx_crc       (pcs5_rx_crc),
    .pcs_tx_valid     (raw_pcs_tx_valid[5]),
    .pcs_tx_data      (raw_pcs_tx_data[5]),
    .pcs_tx_hdr       (raw_pcs_tx_hdr[5]),
    .pcs_tx_crc       (raw_pcs_tx_crc[5]),
    .xbi_req0_valid   (raw_xbi_req0_valid[5]),
    .xbi_req0_sop     (raw_xbi_req0_sop[5]),
    .xbi_req0_eop     (raw_xbi_req0_eop[5]),
    .xbi_req0_dport   (raw_xbi_req0_dport[5]),
    .xbi_req1_valid   (raw_xbi_req1_valid[5]),
    .xbi_req1_sop     (raw_xbi_req1_sop[5]),
    .xbi_req1_eop     (raw_xbi_req1_eop[5]),
    .xbi_req1_dport   (raw_xbi_req1_dport[5]),
    .xbi_req2_valid   (raw_xbi_req2_valid[5]),
    .xbi_req2_sop     (raw_xbi_req2_sop[5]),
    .xbi_req2_eop     (raw_xbi_req2_eop[5]),
    .xbi_req2_dport   (raw_xbi_req2_dport[5]),
    .xbi_valid        (raw_xbi_valid[5]),
    .xbi_data         (raw_xbi_data[5]),
    .xbi_vc           (raw_xbi_vc[5]),
    .xbi_sop          (raw_xbi_sop[5]),
    .xbi_eop          (raw_xbi_eop[5]),
    .xbi_err          (raw_xbi_err[5]),
    .xbi_drain        (port_drain[5]),
    .xbi_gnt_valid    (xbi_gnt_valid[5]),
    .xbi_gnt_vc       (xbi_gnt_vc[5]),
    .xbo_valid        (xbo_valid[5]),
    .xbo_data         (xbo_data[5]),
    .xbo_vc           (xbo_vc[5]),
    .xbo_sop          (xbo_sop[5]),
    .xbo_eop          (xbo_eop[5]),
    .xbo_err          (xbo_err[5]),
    .xbo_hold         (raw_xbo_hold[5]),
    .xbo_acked        (raw_xbo_acked[5]),
    .xbo_credit_valid (raw_xbo_credit_valid[5]),
    .xbo_credit_vc    (raw_xbo_credit_vc[5]),
    .xbo_credit_inc   (raw_xbo_credit_inc[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_write        (cfg_write[5]),
    .cfg_addr         (cfg_addr[5]),
    .cfg_wdata        (cfg_wdata[5]),
    .cfg_rvalid       (raw_cfg_rvalid[5]),
    .cfg_rdata        (raw_cfg_rdata[5]),
    .scan_en          (scan_en),
    .scan_in          (clamped_scan_out[1]),
    .scan_out         (raw_scan_out[5])
  );

  // CLAMPS
  logic                    clamp_close;

  tile_clamp u_clamp (
    .clk                      (clk_core),
    .rst_n                    (tile_rst_n),
    .test_mode                (test_mode),
    .clamp_close              (clamp_close),
    .raw_link_up              (raw_link_up[5:3]),
    .raw_pcs_tx_valid         (raw_pcs_tx_valid[5:3]),
    .raw_pcs_tx_data          (raw_pcs_tx_data[5:3]),
    .raw_pcs_tx_hdr           (raw_pcs_tx_hdr[5:3]),
    .raw_pcs_tx_crc           (raw_pcs_tx_crc[5:3]),
    .raw_xbi_req0_valid       (raw_xbi_req0_valid[5:3]),
    .raw_xbi_req0_sop         (raw_xbi_req0_sop[5:3]),
    .raw_xbi_req0_eop         (raw_xbi_req0_eop[5:3]),
    .raw_xbi_req0_dport       (raw_xbi_req0_dport[5:3]),
    .raw_xbi_req1_valid       (raw_xbi_req1_valid[5:3]),
    .raw_xbi_req1_sop         (raw_xbi_req1_sop[5:3]),
    .raw_xbi_req1_eop         (raw_xbi_req1_eop[5:3]),
    .raw_xbi_req1_dport       (raw_xbi_req1_dport[5:3]),
    .raw_xbi_req2_valid       (raw_xbi_req2_valid[5:3]),
    .raw_xbi_req2_sop         (raw_xbi_req2_sop[5:3]),
    .raw_xbi_req2_eop         (raw_xbi_req2_eop[5:3]),
    .raw_xbi_req2_dport       (raw_xbi_req2_dport[5:3]),
    .raw_xbi_valid            (raw_xbi_valid[5:3]),
    .raw_xbi_data             (raw_xbi_data[5:3]),
    .raw_xbi_vc               (raw_xbi_vc[5:3]),
    .raw_xbi_sop              (raw_xbi_sop[5:3]),
    .raw_xbi_eop              (raw_xbi_eop[5:3]),
    .raw_xbi_err              (raw_xbi_err[5:3]),
    .raw_xbo_hold             (raw_xbo_hold[5:3]),
    .raw_xbo_acked            (raw_xbo_acked[5:3]),
    .raw_xbo_credit_valid     (raw_xbo_credit_valid[5:3]),
    .raw_xbo_credit_vc        (raw_xbo_credit_vc[5:3]),
    .raw_xbo_credit_inc       (raw_xbo_credit_inc[5:3]),
    .raw_cfg_rvalid           (raw_cfg_rvalid[5:3]),
    .raw_cfg_rdata            (raw_cfg_rdata[5:3]),
    .raw_scan_out             (raw_scan_out[5:3]),
    .clamped_link_up          (port_link_up[5:3]),
    .clamped_pcs_tx_valid     (port_pcs_tx_valid[5:3]),
    .clamped_pcs_tx_data      (port_pcs_tx_data[5:3]),
    .clamped_pcs_tx_hdr       (port_pcs_tx_hdr[5:3]),
    .clamped_pcs_tx_crc       (port_pcs_tx_crc[5:3]),
    .clamped_xbi_req0_valid   (port_xbi_req0_valid[5:3]),
    .clamped_xbi_req0_sop     (port_xbi_req0_sop[5:3]),
    .clamped_xbi_req0_eop     (port_xbi_req0_eop[5:3]),
    .clamped_xbi_req0_dport   (port_xbi_req0_dport[5:3]),
    .clamped_xbi_req1_valid   (port_xbi_req1_valid[5:3]),
    .clamped_xbi_req1_sop     (port_xbi_req1_sop[5:3]),
    .clamped_xbi_req1_eop     (port_xbi_req1_eop[5:3]),
    .clamped_xbi_req1_dport   (port_xbi_req1_dport[5:3]),
    .clamped_xbi_req2_valid   (port_xbi_req2_valid[5:3]),
    .clamped_xbi_req2_sop     (port_xbi_req2_sop[5:3]),
    .clamped_xbi_req2_eop     (port_xbi_req2_eop[5:3]),
    .clamped_xbi_req2_dport   (port_xbi_req2_dport[5:3]),
    .clamped_xbi_valid        (port_xbi_valid[5:3]),
    .clamped_xbi_data         (port_xbi_data[5:3]),
    .clamped_xbi_vc           (port_xbi_vc[5:3]),
    .clamped_xbi_sop          (port_xbi_sop[5:3]),
    .clamped_xbi_eop          (port_xbi_eop[5:3]),
    .clamped_xbi_err          (port_xbi_err[5:3]),
    .clamped_xbo_hold         (port_xbo_hold[5:3]),
    .clamped_xbo_acked        (port_xbo_acked[5:3]),
    .clamped_xbo_credit_valid (port_xbo_credit_valid[5:3]),
    .clamped_xbo_credit_vc    (port_xbo_credit_vc[5:3]),
    .clamped_xbo_credit_inc   (port_xbo_credit_inc[5:3]),
    .clamped_cfg_rvalid       (port_cfg_rvalid[5:3]),
    .clamped_cfg_rdata        (port_cfg_rdata[5:3]),
    .clamped_scan_out         (clamped_scan_out)
  );

  assign port_link_up[2:0] = raw_link_up[2:0];
  assign port_pcs_tx_valid[2:0] = raw_pcs_tx_valid[2:0];
  assign port_pcs_tx_data[2:0] = raw_pcs_tx_data[2:0];
  assign port_pcs_tx_hdr[2:0] = raw_pcs_tx_hdr[2:0];
  assign port_pcs_tx_crc[2:0] = raw_pcs_tx_crc[2:0];
  assign port_xbi_req0_valid[2:0] = raw_xbi_req0_valid[2:0];
  assign port_xbi_req0_sop[2:0] = raw_xbi_req0_sop[2:0];
  assign port_xbi_req0_eop[2:0] = raw_xbi_req0_eop[2:0];
  assign port_xbi_req0_dport[2:0] = raw_xbi_req0_dport[2:0];
  assign port_xbi_req1_valid[2:0] = raw_xbi_req1_valid[2:0];
  assign port_xbi_req1_sop[2:0] = raw_xbi_req1_sop[2:0];
  assign port_xbi_req1_eop[2:0] = raw_xbi_req1_eop[2:0];
  assign port_xbi_req1_dport[2:0] = raw_xbi_req1_dport[2:0];
  assign port_xbi_req2_valid[2:0] = raw_xbi_req2_valid[2:0];
  assign port_xbi_req2_sop[2:0] = raw_xbi_req2_sop[2:0];
  assign port_xbi_req2_eop[2:0] = raw_xbi_req2_eop[2:0];
  assign port_xbi_req2_dport[2:0] = raw_xbi_req2_dport[2:0];
  assign port_xbi_valid[2:0] = raw_xbi_valid[2:0];
  assign port_xbi_data[2:0] = raw_xbi_data[2:0];
  assign port_xbi_vc[2:0] = raw_xbi_vc[2:0];
  assign port_xbi_sop[2:0] = raw_xbi_sop[2:0];
  assign port_xbi_eop[2:0] = raw_xbi_eop[2:0];
  assign port_xbi_err[2:0] = raw_xbi_err[2:0];
  assign port_xbo_hold[2:0] = raw_xbo_hold[2:0];
  assign port_xbo_acked[2:0] = raw_xbo_acked[2:0];
  assign port_xbo_credit_valid[2:0] = raw_xbo_credit_valid[2:0];
  assign port_xbo_credit_vc[2:0] = raw_xbo_credit_vc[2:0];
  assign port_xbo_credit_inc[2:0] = raw_xbo_credit_inc[2:0];
  assign port_cfg_rvalid[2:0] = raw_cfg_rvalid[2:0];
  assign port_cfg_rdata[2:0] = raw_cfg_rdata[2:0];

  // ALLOCATOR, CROSSBAR AND UPLINK
  logic                    up_req0_valid;
  logic [1:0]              up_req0_vc;
  logic                    up_req0_sop;
  logic                    up_req0_eop;
  logic [2:0]              up_req0_dport;
  logic [3:0]              up_vc_held;
  logic                    up_req1_valid;
  logic [1:0]              up_req1_vc;
  logic                    up_req1_sop;
  logic                    up_req1_eop;
  logic [2:0]              up_req1_dport;
  logic                    up_req2_valid;
  logic [1:0]              up_req2_vc;
  logic                    up_req2_sop;
  logic                    up_req2_eop;
  logic [2:0]              up_req2_dport;
  logic                    up_gnt;
  logic                    up_tx_sent;
  logic                    up_xbi_valid;
  logic [255:0]            up_xbi_data;
  logic [1:0]              up_xbi_vc;
  logic                    up_xbi_sop;
  logic                    up_xbi_eop;
  logic                    up_xbi_err;
  logic                    up_xbo_valid;
  logic [255:0]            up_xbo_data;
  logic [1:0]              up_xbo_vc;
  logic                    up_xbo_sop;
  logic                    up_xbo_eop;
  logic                    up_xbo_err;
  logic                    rn_req_valid;
  logic [1:0]              rn_req_vc;
  logic                    rn_gnt;
  logic                    rn_valid;
  logic [255:0]            rn_data;
  logic [1:0]              rn_vc;
  logic [6:0]              out_down;
  logic [7:0]              in_flush;
  logic [7:0]              in_stop;
  logic [7:0]              cut;
  logic [6:0]              out_reset;
  logic [5:0][3:0]         out_stall;
  logic [5:0][3:0]         stall_wait;
  logic [6:0][3:0]         owner_release;
  logic [6:0][3:0]         owner_wait;
  logic [5:0]              port_stall;
  logic [15:0]             stall_limit;
  logic [7:0]              in_open;
  logic [6:0]              out_open;
  logic [7:0]              in_pending;
  logic [3:0]              null_beat;
  logic [2:0]              cut_cell;
  logic [6:0][7:0]         out_grant;
  logic [7:0][1:0]         in_grant_vc;
  logic [7:0]              in_grant_poison;

  tile_alloc u_alloc (
    .clk              (clk_core),
    .rst_n            (tile_rst_n),
    .xbi_req0_valid   (port_xbi_req0_valid),
    .xbi_req0_sop     (port_xbi_req0_sop),
    .xbi_req0_eop     (port_xbi_req0_eop),
    .xbi_req0_dport   (port_xbi_req0_dport),
    .xbi_req1_valid   (port_xbi_req1_valid),
    .xbi_req1_sop     (port_xbi_req1_sop),
    .xbi_req1_eop     (port_xbi_req1_eop),
    .xbi_req1_dport   (port_xbi_req1_dport),
    .xbi_req2_valid   (port_xbi_req2_valid),
    .xbi_req2_sop     (port_xbi_req2_sop),
    .xbi_req2_eop     (port_xbi_req2_eop),
    .xbi_req2_dport   (port_xbi_req2_dport),
    .xbi_gnt_valid    (xbi_gnt_valid),
    .xbi_gnt_vc       (xbi_gnt_vc),
    .xbo_hold         (port_xbo_hold),
    .xbo_credit_valid (port_xbo_credit_valid),
    .xbo_credit_vc    (port_xbo_credit_vc),
    .xbo_credit_inc   (port_xbo_credit_inc),
    .up_req0_valid    (up_req0_valid),
    .up_req0_vc       (up_req0_vc),
    .up_req0_sop      (up_req0_sop),
    .up_req0_eop      (up_req0_eop),
    .up_req0_dport    (up_req0_dport),
    .up_req1_valid    (up_req1_valid),
    .up_req1_vc       (up_req1_vc),
    .up_req1_sop      (up_req1_sop),
    .up_req1_eop      (up_req1_eop),
    .up_req1_dport    (up_req1_dport),
    .up_req2_valid    (up_req2_valid),
    .up_req2_vc       (up_req2_vc),
    .up_req2_sop      (up_req2_sop),
    .up_req2_eop      (up_req2_eop),
    .up_req2_dport    (up_req2_dport),
    .up_gnt           (up_gnt),
    .up_vc_held       (up_vc_held),
    .up_tx_sent       (up_tx_sent),
    .rn_req_valid     (rn_req_valid),
    .rn_req_vc        (rn_req_vc),
    .rn_gnt           (rn_gnt),
    .out_down         (out_down),
    .in_flush         (in_flush),
    .in_stop          (in_stop),
    .cut              (cut),
    .out_reset        (out_reset),
    .out_stall        (out_stall),
    .owner_release    (owner_release),
    .stall_wait       (stall_wait),
    .owner_wait       (owner_wait),
    .in_open          (in_open),
    .out_open         (out_open),
    .in_pending       (in_pending),
    .null_beat        (null_beat),
    .cut_cell         (cut_cell),
    .out_grant        (out_grant),
    .in_grant_vc      (in_grant_vc),
    .in_grant_poison  (in_grant_poison)
  );

  tile_stall u_stall (
    .clk           (clk_core),
    .rst_n         (tile_rst_n),
    .stall_limit   (stall_limit),
    .stall_wait    (stall_wait),
    .owner_wait    (owner_wait),
    .out_reset     (out_reset[5:0]),
    .out_stall     (out_stall),
    .owner_release (owner_release),
    .port_stall    (port_stall)
  );

  tile_xbar u_xbar (
    .clk             (clk_core),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .out_grant       (out_grant),
    .in_grant_vc     (in_grant_vc),
    .in_grant_poison (in_grant_poison),
    .xbi_valid       (port_xbi_valid),
    .xbi_data        (port_xbi_data),
    .xbi_vc          (port_xbi_vc),
    .xbi_sop         (port_xbi_sop),
    .xbi_eop         (port_xbi_eop),
    .xbi_err         (port_xbi_err),
    .up_xbi_valid    (up_xbi_valid),
    .up_xbi_data     (up_xbi_data),
    .up_xbi_vc       (up_xbi_vc),
    .up_xbi_sop      (up_xbi_sop),
    .up_xbi_eop      (up_xbi_eop),
    .up_xbi_err      (up_xbi_err),
    .rn_valid        (rn_valid),
    .rn_data         (rn_data),
    .rn_vc           (rn_vc),
    .xbo_valid       (xbo_valid),
    .xbo_data        (xbo_data),
    .xbo_vc          (xbo_vc),
    .xbo_sop         (xbo_sop),
    .xbo_eop         (xbo_eop),
    .xbo_err         (xbo_err),
    .up_xbo_valid    (up_xbo_valid),
    .up_xbo_data     (up_xbo_data),
    .up_xbo_vc       (up_xbo_vc),
    .up_xbo_sop      (up_xbo_sop),
    .up_xbo_eop      (up_xbo_eop),
    .up_xbo_err      (up_xbo_err)
  );

  logic                    cfg_cell_valid;
  logic [255:0]            cfg_cell_data;
  logic [1:0]              cfg_cell_vc;
  logic                    cfg_cell_err;
  logic                    cfg_cell_ready;
  logic                    up_drop;

  tile_uplink u_uplink (
    .clk            (clk_core),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .up_rx_valid    (up_rx_valid),
    .up_rx_ready    (up_rx_ready),
    .up_rx_data     (up_rx_data),
    .up_rx_vc       (up_rx_vc),
    .up_rx_sop      (up_rx_sop),
    .up_rx_eop      (up_rx_eop),
    .up_rx_err      (up_rx_err),
    .up_rx_dport    (up_rx_dport),
    .up_tx_valid    (up_tx_valid),
    .up_tx_ready    (up_tx_ready),
    .up_tx_data     (up_tx_data),
    .up_tx_vc       (up_tx_vc),
    .up_tx_sop      (up_tx_sop),
    .up_tx_eop      (up_tx_eop),
    .up_tx_err      (up_tx_err),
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
    .up_tx_sent     (up_tx_sent),
    .up_xbi_valid   (up_xbi_valid),
    .up_xbi_data    (up_xbi_data),
    .up_xbi_vc      (up_xbi_vc),
    .up_xbi_sop     (up_xbi_sop),
    .up_xbi_eop     (up_xbi_eop),
    .up_xbi_err     (up_xbi_err),
    .up_xbo_valid   (up_xbo_valid),
    .up_xbo_data    (up_xbo_data),
    .up_xbo_vc      (up_xbo_vc),
    .up_xbo_sop     (up_xbo_sop),
    .up_xbo_eop     (up_xbo_eop),
    .up_xbo_err     (up_xbo_err),
    .cfg_cell_valid (cfg_cell_valid),
    .cfg_cell_data  (cfg_cell_data),
    .cfg_cell_vc    (cfg_cell_vc),
    .cfg_cell_err   (cfg_cell_err),
    .cfg_cell_ready (cfg_cell_ready),
    .up_drop        (up_drop)
  );

  // REGISTER NODE
  logic [5:0]              port_busy;
  logic [5:0]              link_status;
  logic [5:0]              port_reset_request;
  logic [15:0]             drain_limit;
  logic                    power_request_write;
  logic                    power_request_data;
  logic                    power_request;
  logic [3:0]              power_state;
  logic                    clamps_closed;

  tile_regnode u_regnode (
    .clk                 (clk_core),
    .rst_n               (tile_rst_n),
    .scan_en             (scan_en),
    .cfg_cell_valid      (cfg_cell_valid),
    .cfg_cell_data       (cfg_cell_data),
    .cfg_cell_vc         (cfg_cell_vc),
    .cfg_cell_err        (cfg_cell_err),
    .cfg_cell_ready      (cfg_cell_ready),
    .rn_req_valid        (rn_req_valid),
    .rn_req_vc           (rn_req_vc),
    .rn_gnt              (rn_gnt),
    .rn_valid            (rn_valid),
    .rn_data             (rn_data),
    .rn_vc               (rn_vc),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (port_cfg_rvalid),
    .cfg_rdata           (port_cfg_rdata),
    .port_busy           (port_busy),
    .link_status         (link_status),
    .out_down            (out_down[5:0]),
    .port_stall          (port_stall),
    .port_reset_request  (port_reset_request),
    .drain_limit         (drain_limit),
    .stall_limit         (stall_limit),
    .power_request_write (power_request_write),
    .power_request_data  (power_request_data),
    .power_request       (power_request),
    .power_state         (power_state),
    .vddp_en             (vddp_en),
    .power_good          (power_good),
    .clamps_closed       (clamps_closed),
    .up_drop             (up_drop),
    .null_beat           (null_beat),
    .cut_cell            (cut_cell)
  );

  // POWER SEQUENCER AND PORT CONTROL
  logic                    switch_drained;
  logic                    switch_off;
  logic                    switch_down;
  logic                    switch_fault;
  logic                    switch_ready;

  tile_pwrseq u_pwrseq (
    .clk            (clk_core),
    .rst_n          (tile_rst_n),
    .test_mode      (test_mode),
    .power_good     (power_good),
    .request_write  (power_request_write),
    .request_data   (power_request_data),
    .switch_drained (switch_drained),
    .switch_off     (switch_off),
    .request        (power_request),
    .state          (power_state),
    .vddp_en        (vddp_en),
    .clock_on       (clock_on),
    .clamp_close    (clamp_close),
    .clamps_closed  (clamps_closed),
    .switch_down    (switch_down),
    .switch_fault   (switch_fault),
    .switch_ready   (switch_ready)
  );

  tile_portctl u_portctl (
    .clk            (clk_core),
    .rst_n          (tile_rst_n),
    .link_up        (port_link_up),
    .reset_request  (port_reset_request),
    .drain_limit    (drain_limit),
    .switch_down    (switch_down),
    .switch_fault   (switch_fault),
    .switch_ready   (switch_ready),
    .in_open        (in_open[5:0]),
    .out_open       (out_open[5:0]),
    .in_pending     (in_pending[5:0]),
    .port_stall     (port_stall),
    .out_acked      (port_xbo_acked),
    .port_drain     (port_drain),
    .out_down       (out_down),
    .in_flush       (in_flush),
    .in_stop        (in_stop),
    .cut            (cut),
    .out_reset      (out_reset),
    .port_rst_n     (port_rst_n),
    .port_busy      (port_busy),
    .link_status    (link_status),
    .switch_drained (switch_drained),
    .switch_off     (switch_off)
  );

  // PCS TRANSMIT PINS
  assign pcs0_tx_valid = port_pcs_tx_valid[0];
  assign pcs0_tx_data = port_pcs_tx_data[0];
  assign pcs0_tx_hdr = port_pcs_tx_hdr[0];
  assign pcs0_tx_crc = port_pcs_tx_crc[0];
  assign pcs1_tx_valid = port_pcs_tx_valid[1];
  assign pcs1_tx_data = port_pcs_tx_data[1];
  assign pcs1_tx_hdr = port_pcs_tx_hdr[1];
  assign pcs1_tx_crc = port_pcs_tx_crc[1];
  assign pcs2_tx_valid = port_pcs_tx_valid[2];
  assign pcs2_tx_data = port_pcs_tx_data[2];
  assign pcs2_tx_hdr = port_pcs_tx_hdr[2];
  assign pcs2_tx_crc = port_pcs_tx_crc[2];
  assign pcs3_tx_valid = port_pcs_tx_valid[3];
  assign pcs3_tx_data = port_pcs_tx_data[3];
  assign pcs3_tx_hdr = port_pcs_tx_hdr[3];
  assign pcs3_tx_crc = port_pcs_tx_crc[3];
  assign pcs4_tx_valid = port_pcs_tx_valid[4];
  assign pcs4_tx_data = port_pcs_tx_data[4];
  assign pcs4_tx_hdr = port_pcs_tx_hdr[4];
  assign pcs4_tx_crc = port_pcs_tx_crc[4];
  assign pcs5_tx_valid = port_pcs_tx_valid[5];
  assign pcs5_tx_data = port_pcs_tx_data[5];
  assign pcs5_tx_hdr = port_pcs_tx_hdr[5];
  assign pcs5_tx_crc = port_pcs_tx_crc[5];

  // Chain k: the top's segment k, stitched in by the flow, then chain k of ports 0 to 5
  assign scan_out = clamped_scan_out[2];

endmodule
