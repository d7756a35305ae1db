module tiny_top (clk, scan_en, open, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input open;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] leaf_in;
  wire [1:0] raw_out;
  wire [1:0] clamped_out;
  wire middle;
  wire middle_n;
  wire q0;

  BUFx2_ASAP7_75t_R inbuf0 (.A(scan_in[0]), .Y(leaf_in[0]));
  BUFx2_ASAP7_75t_R inbuf1 (.A(scan_in[1]), .Y(leaf_in[1]));
  tiny_port u_leaf0 (.clk(clk), .scan_en(scan_en), .d(d), .q(middle), .scan_in(leaf_in), .scan_out(raw_out),
    .address({d, d}));
  AND2x2_ASAP7_75t_R clamp0 (.A(raw_out[0]), .B(open), .Y(clamped_out[0]));
  OA21x2_ASAP7_75t_R clamp1 (.A1(open), .A2(scan_en), .B(raw_out[1]), .Y(clamped_out[1]));
  tiny_port u_leaf1 (.clk(clk), .scan_en(scan_en), .d(middle), .q(q), .scan_in(clamped_out), .scan_out(scan_out),
    .address({d, d}));
endmodule
