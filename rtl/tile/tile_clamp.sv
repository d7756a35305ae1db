// AND clamps to 0 on every output of the switched ports 3 to 5.
module tile_clamp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              clamp_close,
  input  logic [2:0]        raw_link_up,
  input  logic [2:0]        raw_pcs_tx_valid,
  input  logic [2:0][255:0] raw_pcs_tx_data,
  input  logic [2:0][33:0]  raw_pcs_tx_hdr,
  input  logic [2:0][31:0]  raw_pcs_tx_crc,
  input  logic [2:0][3:0]   raw_xbi_req0_valid,
  input  logic [2:0][3:0]   raw_xbi_req0_sop,
  input  logic [2:0][3:0]   raw_xbi_req0_eop,
  input  logic [2:0][11:0]  raw_xbi_req0_dport,
  input  logic [2:0][3:0]   raw_xbi_req1_valid,
  input  logic [2:0][3:0]   raw_xbi_req1_sop,
  input  logic [2:0][3:0]   raw_xbi_req1_eop,
  input  logic [2:0][11:0]  raw_xbi_req1_dport,
  input  logic [2:0][3:0]   raw_xbi_req2_valid,
  input  logic [2:0][3:0]   raw_xbi_req2_sop,
  input  logic [2:0][3:0]   raw_xbi_req2_eop,
  input  logic [2:0][11:0]  raw_xbi_req2_dport,
  input  logic [2:0]        raw_xbi_valid,
  input  logic [2:0][255:0] raw_xbi_data,
  input  logic [2:0][1:0]   raw_xbi_vc,
  input  logic [2:0]        raw_xbi_sop,
  input  logic [2:0]        raw_xbi_eop,
  input  logic [2:0]        raw_xbi_err,
  input  logic [2:0]        raw_xbo_hold,
  input  logic [2:0]        raw_xbo_acked,
  input  logic [2:0]        raw_xbo_credit_valid,
  input  logic [2:0][1:0]   raw_xbo_credit_vc,
  input  logic [2:0][6:0]   raw_xbo_credit_inc,
  input  logic [2:0]        raw_cfg_rvalid,
  input  logic [2:0][31:0]  raw_cfg_rdata,
  input  logic [2:0][7:0]   raw_scan_out,
  output logic [2:0]        clamped_link_up,
  output logic [2:0]        clamped_pcs_tx_valid,
  output logic [2:0][255:0] clamped_pcs_tx_data,
  output logic [2:0][33:0]  clamped_pcs_tx_hdr,
  output logic [2:0][31:0]  clamped_pcs_tx_crc,
  output logic [2:0][3:0]   clamped_xbi_req0_valid,
  output logic [2:0][3:0]   clamped_xbi_req0_sop,
  output logic [2:0][3:0]   clamped_xbi_req0_eop,
  output logic [2:0][11:0]  clamped_xbi_req0_dport,
  output logic [2:0][3:0]   clamped_xbi_req1_valid,
  output logic [2:0][3:0]   clamped_xbi_req1_sop,
  output logic [2:0][3:0]   clamped_xbi_req1_eop,
  output logic [2:0][11:0]  clamped_xbi_req1_dport,
  output logic [2:0][3:0]   clamped_xbi_req2_valid,
  output logic [2:0][3:0]   clamped_xbi_req2_sop,
  output logic [2:0][3:0]   clamped_xbi_req2_eop,
  output logic [2:0][11:0]  clamped_xbi_req2_dport,
  output logic [2:0]        clamped_xbi_valid,
  output logic [2:0][255:0] clamped_xbi_data,
  output logic [2:0][1:0]   clamped_xbi_vc,
  output logic [2:0]        clamped_xbi_sop,
  output logic [2:0]        clamped_xbi_eop,
  output logic [2:0]        clamped_xbi_err,
  output logic [2:0]        clamped_xbo_hold,
  output logic [2:0]        clamped_xbo_acked,
  output logic [2:0]        clamped_xbo_credit_valid,
  output logic [2:0][1:0]   clamped_xbo_credit_vc,
  output logic [2:0][6:0]   clamped_xbo_credit_inc,
  output logic [2:0]        clamped_cfg_rvalid,
  output logic [2:0][31:0]  clamped_cfg_rdata,
  output logic [2:0][7:0]   clamped_scan_out
);

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CLAMPS
  // Each port's close register is copied, one copy beside each 32-bit slice of its data clamps and one for the
  // rest, on the spine side and on the PCS side. One register for 300 clamps took 470 ps from its clock to the
  // last clamp through its buffer tree (-186 ps at the crossbar's output register, tile_cts_6).
  localparam int SLICES = 8;

  for (genvar index = 0; index < 3; index++) begin : gen_clamp
    for (genvar copy = 0; copy <= SLICES; copy++) begin : gen_copy
      logic close_q;      // spine side
      logic close_pcs_q;  // PCS side
      logic open;
      logic open_pcs;

      // Keep the registers apart, since synthesis would merge them.
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          close_q <= 1'b1;
        end else begin
          close_q <= clamp_close;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          close_pcs_q <= 1'b1;
        end else begin
          close_pcs_q <= clamp_close;
        end
      end

      // Test mode holds the clamps open through scan shift, when the close registers take scan data.
      assign open = !close_q || test_mode;
      assign open_pcs = !close_pcs_q || test_mode;

      if (copy < SLICES) begin : gen_slice
        assign clamped_xbi_data[index][32*copy +: 32] = raw_xbi_data[index][32*copy +: 32] & {32{open}};
        assign clamped_pcs_tx_data[index][32*copy +: 32] = raw_pcs_tx_data[index][32*copy +: 32] & {32{open_pcs}};
      end else begin : gen_rest
        assign clamped_link_up[index] = raw_link_up[index] & open;
        assign clamped_pcs_tx_valid[index] = raw_pcs_tx_valid[index] & open_pcs;
        assign clamped_pcs_tx_hdr[index] = raw_pcs_tx_hdr[index] & {34{open_pcs}};
        assign clamped_pcs_tx_crc[index] = raw_pcs_tx_crc[index] & {32{open_pcs}};
        assign clamped_xbi_req0_valid[index] = raw_xbi_req0_valid[index] & {4{open}};
        assign clamped_xbi_req0_sop[index] = raw_xbi_req0_sop[index] & {4{open}};
        assign clamped_xbi_req0_eop[index] = raw_xbi_req0_eop[index] & {4{open}};
        assign clamped_xbi_req0_dport[index] = raw_xbi_req0_dport[index] & {12{open}};
        assign clamped_xbi_req1_valid[index] = raw_xbi_req1_valid[index] & {4{open}};
        assign clamped_xbi_req1_sop[index] = raw_xbi_req1_sop[index] & {4{open}};
        assign clamped_xbi_req1_eop[index] = raw_xbi_req1_eop[index] & {4{open}};
        assign clamped_xbi_req1_dport[index] = raw_xbi_req1_dport[index] & {12{open}};
        assign clamped_xbi_req2_valid[index] = raw_xbi_req2_valid[index] & {4{open}};
        assign clamped_xbi_req2_sop[index] = raw_xbi_req2_sop[index] & {4{open}};
        assign clamped_xbi_req2_eop[index] = raw_xbi_req2_eop[index] & {4{open}};
        assign clamped_xbi_req2_dport[index] = raw_xbi_req2_dport[index] & {12{open}};
        assign clamped_xbi_valid[index] = raw_xbi_valid[index] & open;
        assign clamped_xbi_vc[index] = raw_xbi_vc[index] & {2{open}};
        assign clamped_xbi_sop[index] = raw_xbi_sop[index] & open;
        assign clamped_xbi_eop[index] = raw_xbi_eop[index] & open;
        assign clamped_xbi_err[index] = raw_xbi_err[index] & open;
        assign clamped_xbo_hold[index] = raw_xbo_hold[index] & open;
        assign clamped_xbo_acked[index] = raw_xbo_acked[index] & open;
        assign clamped_xbo_credit_valid[index] = raw_xbo_credit_valid[index] & open;
        assign clamped_xbo_credit_vc[index] = raw_xbo_credit_vc[index] & {2{open}};
        assign clamped_xbo_credit_inc[index] = raw_xbo_credit_inc[index] & {7{open}};
        assign clamped_cfg_rvalid[index] = raw_cfg_rvalid[index] & open;
        assign clamped_cfg_rdata[index] = raw_cfg_rdata[index] & {32{open}};
        assign clamped_scan_out[index] = raw_scan_out[index] & {8{open}};
      end
    end
  end

endmodule
