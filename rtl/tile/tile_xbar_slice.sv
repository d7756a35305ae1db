// One crossbar output: local select copy, 7:1 beat multiplexer, poisoned-tail source and output register.
module tile_xbar_slice (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // GRANT REGISTERED BY THE ALLOCATOR
  input  logic [6:0]      grant,                      // one-hot over the sources
  input  logic [6:0][1:0] grant_vc,
  input  logic [6:0]      grant_poison,

  // SOURCES, TWO EDGES AFTER THEIR GRANT
  input  logic [6:0]        source_valid,
  input  logic [6:0][255:0] source_data,
  input  logic [6:0][1:0]   source_vc,
  input  logic [6:0]        source_sop,
  input  logic [6:0]        source_eop,
  input  logic [6:0]        source_err,

  // OUTPUT REGISTER
  output logic            out_valid,
  output logic [255:0]    out_data,
  output logic [1:0]      out_vc,
  output logic            out_sop,
  output logic            out_eop,
  output logic            out_err
);

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge. Each
  // slice has its own, since the slices stand apart along the spine.
  logic       rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SELECT DECODE
  logic       grant_any;
  logic       poison_any;
  logic [1:0] vc_any;

  always_comb begin
    grant_any = 1'b0;
    poison_any = 1'b0;
    vc_any = 2'd0;
    for (int j = 0; j < 7; j++) begin
      grant_any = grant_any | grant[j];
      poison_any = poison_any | (grant[j] & grant_poison[j]);
      vc_any = vc_any | ({2{grant[j]}} & grant_vc[j]);
    end
  end

  // SELECT COPIES
  // The first copy takes the long wires from the allocator and the second drives the multiplexer.
  logic       first_valid_q;
  logic [6:0] first_source_q;
  logic       first_poison_q;
  logic [1:0] first_vc_q;
  logic       select_valid_q;
  logic [6:0] select_source_q;
  logic       select_poison_q;
  logic [1:0] select_vc_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      first_valid_q <= 1'b0;
      first_source_q <= 7'd0;
      first_poison_q <= 1'b0;
      first_vc_q <= 2'd0;
      select_valid_q <= 1'b0;
      select_source_q <= 7'd0;
      select_poison_q <= 1'b0;
      select_vc_q <= 2'd0;
    end else begin
      first_valid_q <= grant_any;
      first_source_q <= grant & ~grant_poison;
      first_poison_q <= poison_any;
      first_vc_q <= vc_any;
      select_valid_q <= first_valid_q;
      select_source_q <= first_source_q;
      select_poison_q <= first_poison_q;
      select_vc_q <= first_vc_q;
    end
  end

  // MULTIPLEXER
  logic         beat_valid;
  logic         source_present;
  logic [255:0] beat_data;
  logic [1:0]   beat_vc;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_err;

  always_comb begin
    source_present = 1'b0;
    beat_data = 256'd0;
    beat_vc = 2'd0;
    beat_sop = 1'b0;
    beat_eop = 1'b0;
    beat_err = 1'b0;
    for (int j = 0; j < 7; j++) begin
      source_present = source_present | (select_source_q[j] & source_valid[j]);
      beat_data = beat_data | ({256{select_source_q[j]}} & source_data[j]);
      beat_vc = beat_vc | ({2{select_source_q[j]}} & source_vc[j]);
      beat_sop = beat_sop | (select_source_q[j] & source_sop[j]);
      beat_eop = beat_eop | (select_source_q[j] & source_eop[j]);
      beat_err = beat_err | (select_source_q[j] & source_err[j]);
    end

    // Poisoned tail: zero data, eop and err on the VC of the cut cell
    if (select_poison_q) begin
      beat_vc = select_vc_q;
      beat_eop = 1'b1;
      beat_err = 1'b1;
    end
    beat_valid = select_valid_q & (select_poison_q | source_present);
  end

  // OUTPUT REGISTER
  // The data registers are clocked on every granted beat, whether its source is present or not, so the gate's
  // enable comes from a register. A source's valid arrives late, from a partition or through its clamp. The data
  // of a beat without its source is loaded with out_valid low, and is never read.
  logic beat_clk;

  cell_icg u_beat_icg (
    .clk         (clk),
    .enable      (select_valid_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n_q) begin
      out_data <= 256'd0;
      out_vc <= 2'd0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_err <= 1'b0;
    end else begin
      out_data <= beat_data;
      out_vc <= beat_vc;
      out_sop <= beat_sop;
      out_eop <= beat_eop;
      out_err <= beat_err;
    end
  end

endmodule
