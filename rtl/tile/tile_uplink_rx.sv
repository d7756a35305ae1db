// Uplink input queue: input register, cell filter, flop FIFO, requester 6 and the register node handoff.
module tile_uplink_rx (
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

  // REQUESTER 6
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
  output logic [3:0]   up_vc_held,                     // the fabric has a beat of the VC here or held back

  // GRANTED BEAT, TWO EDGES AFTER ITS GRANT
  output logic         up_xbi_valid,
  output logic [255:0] up_xbi_data,
  output logic [1:0]   up_xbi_vc,
  output logic         up_xbi_sop,
  output logic         up_xbi_eop,
  output logic         up_xbi_err,

  // REGISTER NODE
  output logic         cfg_cell_valid,
  output logic [255:0] cfg_cell_data,
  output logic [1:0]   cfg_cell_vc,
  output logic         cfg_cell_err,
  input  logic         cfg_cell_ready,
  output logic         up_drop
);

  // Five entries: at line rate a beat stays three edges in the queue (write, then request, the
  // allocator's request register and grant), one more can be in the input register, and ready is decided
  // one edge ahead of the beat it admits.
  localparam int DEPTH = 5;
  localparam logic [DEPTH-1:0] FIRST = DEPTH'(1);

  // Pointers are one-hot, so that every read of an entry is an AND-OR.
  function automatic logic [DEPTH-1:0] following(input logic [DEPTH-1:0] index);
    return {index[DEPTH-2:0], index[DEPTH-1]};
  endfunction

  // INPUT REGISTER
  logic         accept;
  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic [1:0]   in_vc_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic         in_err_q;
  logic [2:0]   in_dport_q;
  logic         in_clk;

  assign accept = up_rx_valid & up_rx_ready;

  cell_icg u_in_icg (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // The beat's data is read only while in_valid_q is set, so it has no reset.
  always_ff @(posedge in_clk) begin
    in_data_q <= up_rx_data;
  end

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      in_vc_q <= 2'd0;
      in_sop_q <= 1'b0;
      in_eop_q <= 1'b0;
      in_err_q <= 1'b0;
      in_dport_q <= 3'd0;
    end else begin
      in_vc_q <= up_rx_vc;
      in_sop_q <= up_rx_sop;
      in_eop_q <= up_rx_eop;
      in_err_q <= up_rx_err;
      in_dport_q <= up_rx_dport;
    end
  end

  // CELL FILTER
  // Cells for output 6 are dropped and counted. The register node takes head beats only, and beats that
  // break the framing on a VC are dropped as the port framer drops them.
  logic [3:0]      open_q;
  logic [3:0]      dropping_q;
  logic [3:0]      open_next;
  logic [3:0]      dropping_next;
  logic            keep;
  logic            keep_config;
  logic            keep_head;
  logic            drop_output6;
  logic [3:0][2:0] cell_dport_q;                      // output of the open cell per VC
  logic [2:0]      beat_dport;

  always_comb begin
    open_next = open_q;
    dropping_next = dropping_q;
    keep = 1'b0;
    keep_config = 1'b0;
    keep_head = 1'b0;
    drop_output6 = 1'b0;
    if (in_valid_q) begin
      if (dropping_q[in_vc_q]) begin
        dropping_next[in_vc_q] = !in_eop_q;
      end else if (in_sop_q) begin
        if (open_q[in_vc_q]) begin
          dropping_next[in_vc_q] = !in_eop_q;
        end else if (in_dport_q == 3'd7) begin
          keep = 1'b1;
          keep_config = 1'b1;
          dropping_next[in_vc_q] = !in_eop_q;
        end else if (in_dport_q == 3'd6) begin
          drop_output6 = 1'b1;
          dropping_next[in_vc_q] = !in_eop_q;
        end else begin
          keep = 1'b1;
          keep_head = 1'b1;
          open_next[in_vc_q] = !in_eop_q;
        end
      end else if (open_q[in_vc_q]) begin
        keep = 1'b1;
        open_next[in_vc_q] = !in_eop_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
      dropping_q <= 4'd0;
      cell_dport_q <= '0;
      up_drop <= 1'b0;
    end else begin
      open_q <= open_next;
      dropping_q <= dropping_next;
      if (keep_head) begin
        cell_dport_q[in_vc_q] <= in_dport_q;
      end
      up_drop <= drop_output6;
    end
  end

  // Body beats follow their head, whatever the dport pins carry.
  assign beat_dport = in_sop_q ? in_dport_q : cell_dport_q[in_vc_q];

  // QUEUE ENTRIES
  // Entry data is never read before it is written, so it has no reset.
  logic [DEPTH-1:0]        entry_valid_q;
  logic [DEPTH-1:0][1:0]   entry_vc_q;
  logic [DEPTH-1:0]        entry_sop_q;
  logic [DEPTH-1:0]        entry_eop_q;
  logic [DEPTH-1:0]        entry_err_q;
  logic [DEPTH-1:0][2:0]   entry_dport_q;
  logic [DEPTH-1:0]        entry_config_q;
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0]        write_pointer_q;
  logic [DEPTH-1:0]        head_q;
  logic [DEPTH-1:0]        write_entry;
  logic                    config_free;
  logic                    divert;
  logic                    pop;
  logic [DEPTH-1:0]        head_next;
  logic [DEPTH-1:0]        entry_valid_next;

  assign config_free = !cfg_cell_valid || cfg_cell_ready;
  assign divert = !up_gnt && (entry_valid_q & entry_config_q & head_q) != '0 && config_free;
  assign pop = up_gnt | divert;
  assign head_next = pop ? following(head_q) : head_q;
  assign write_entry = keep ? write_pointer_q : '0;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_valid_next[j] = (entry_valid_q[j] && !(pop && head_q[j])) || write_entry[j];
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] data_q;

    cell_icg u_entry_icg (
      .clk         (clk),
      .enable      (write_entry[j] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data_q;
    end

    assign entry_data[j] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_vc_q <= '0;
      entry_sop_q <= '0;
      entry_eop_q <= '0;
      entry_err_q <= '0;
      entry_dport_q <= '0;
      entry_config_q <= '0;
      write_pointer_q <= FIRST;
      head_q <= FIRST;
    end else begin
      entry_valid_q <= entry_valid_next;
      for (int j = 0; j < DEPTH; j++) begin
        if (write_entry[j]) begin
          entry_vc_q[j] <= in_vc_q;
          entry_sop_q[j] <= in_sop_q;
          entry_eop_q[j] <= in_eop_q;
          entry_err_q[j] <= in_err_q;
          entry_dport_q[j] <= beat_dport;
          entry_config_q[j] <= keep_config;
        end
      end
      if (keep) begin
        write_pointer_q <= following(write_pointer_q);
      end
      head_q <= head_next;
    end
  end

  // INPUT READY
  // Ready at edge e admits a beat at e + 1 that is written at e + 2, so it counts the beat that ready at
  // e - 1 may have admitted and ignores the pops still to come.
  logic [2:0] fill_next;
  logic       ready_next;

  always_comb begin
    fill_next = 3'd0;
    for (int j = 0; j < DEPTH; j++) begin
      fill_next = fill_next + 3'(entry_valid_next[j]);
    end
  end

  assign ready_next = fill_next + 3'(up_rx_ready) <= 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rx_ready <= 1'b0;
    end else begin
      up_rx_ready <= ready_next;
    end
  end

  // HELD VCS
  // For the owner watch: the fabric counts as sending on VC v while a beat of v is offered, in the input register
  // or in a data entry, and on every VC while a beat is offered and not taken behind a data beat at the FIFO's
  // head, since the fabric may not offer another beat before the head moves. A configuration cell at the head does
  // not count, so reads that fill the FIFO cannot keep a cell that the fabric left open from being cut.
  logic       head_data;
  logic [3:0] held_next;

  assign head_data = (entry_valid_q & head_q & ~entry_config_q) != '0;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      held_next[v] = (up_rx_valid && (up_rx_vc == 2'(v) || (!up_rx_ready && head_data)))
                  || (in_valid_q && in_vc_q == 2'(v));
      for (int j = 0; j < DEPTH; j++) begin
        held_next[v] = held_next[v] || (entry_valid_q[j] && !entry_config_q[j] && entry_vc_q[j] == 2'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_vc_held <= 4'd0;
    end else begin
      up_vc_held <= held_next;
    end
  end

  // REQUESTS
  // The request registered at edge k shows the three oldest entries after the pops for grants up to
  // k - 1, and includes the entry written at edge k.
  logic [DEPTH-1:0][1:0]   view_vc;
  logic [DEPTH-1:0]        view_sop;
  logic [DEPTH-1:0]        view_eop;
  logic [DEPTH-1:0][2:0]   view_dport;
  logic [DEPTH-1:0]        view_forward;
  logic [DEPTH-1:0]        second_next;
  logic [DEPTH-1:0]        third_next;
  logic [2:0]              first_forward;
  logic [2:0][1:0]         first_vc;
  logic [2:0]              first_sop;
  logic [2:0]              first_eop;
  logic [2:0][2:0]         first_dport;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (write_entry[j]) begin
        view_vc[j] = in_vc_q;
        view_sop[j] = in_sop_q;
        view_eop[j] = in_eop_q;
        view_dport[j] = beat_dport;
        view_forward[j] = !keep_config;
      end else begin
        view_vc[j] = entry_vc_q[j];
        view_sop[j] = entry_sop_q[j];
        view_eop[j] = entry_eop_q[j];
        view_dport[j] = entry_dport_q[j];
        view_forward[j] = entry_valid_q[j] && !entry_config_q[j] && !(pop && head_q[j]);
      end
    end
  end

  assign second_next = following(head_next);
  assign third_next = following(second_next);

  // Three oldest entries
  always_comb begin
    logic [2:0][DEPTH-1:0] place;
    place = {third_next, second_next, head_next};
    for (int n = 0; n < 3; n++) begin
      first_forward[n] = 1'b0;
      first_vc[n] = 2'd0;
      first_sop[n] = 1'b0;
      first_eop[n] = 1'b0;
      first_dport[n] = 3'd0;
      for (int j = 0; j < DEPTH; j++) begin
        first_forward[n] = first_forward[n] | (place[n][j] & view_forward[j]);
        first_vc[n] = first_vc[n] | ({2{place[n][j]}} & view_vc[j]);
        first_sop[n] = first_sop[n] | (place[n][j] & view_sop[j]);
        first_eop[n] = first_eop[n] | (place[n][j] & view_eop[j]);
        first_dport[n] = first_dport[n] | ({3{place[n][j]}} & view_dport[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req0_valid <= 1'b0;
      up_req0_vc <= 2'd0;
      up_req0_sop <= 1'b0;
      up_req0_eop <= 1'b0;
      up_req0_dport <= 3'd0;
      up_req1_valid <= 1'b0;
      up_req1_vc <= 2'd0;
      up_req1_sop <= 1'b0;
      up_req1_eop <= 1'b0;
      up_req1_dport <= 3'd0;
      up_req2_valid <= 1'b0;
      up_req2_vc <= 2'd0;
      up_req2_sop <= 1'b0;
      up_req2_eop <= 1'b0;
      up_req2_dport <= 3'd0;
    end else begin
      up_req0_valid <= first_forward[0];
      up_req0_vc <= first_vc[0];
      up_req0_sop <= first_sop[0];
      up_req0_eop <= first_eop[0];
      up_req0_dport <= first_dport[0];
      up_req1_valid <= first_forward[0] && first_forward[1];
      up_req1_vc <= first_vc[1];
      up_req1_sop <= first_sop[1];
      up_req1_eop <= first_eop[1];
      up_req1_dport <= first_dport[1];
      up_req2_valid <= first_forward[0] && first_forward[1] && first_forward[2];
      up_req2_vc <= first_vc[2];
      up_req2_sop <= first_sop[2];
      up_req2_eop <= first_eop[2];
      up_req2_dport <= first_dport[2];
    end
  end

  // GRANTED BEAT
  // A grant registered at edge k is for the head entry; its slot is freed at k + 1 and is not written
  // again before the read at k + 2.
  logic             read_valid_q;
  logic [DEPTH-1:0] read_entry_q;
  logic             out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_entry_q <= '0;
      up_xbi_valid <= 1'b0;
    end else begin
      read_valid_q <= up_gnt;
      read_entry_q <= head_q;
      up_xbi_valid <= read_valid_q;
    end
  end

  cell_icg u_out_icg (
    .clk         (clk),
    .enable      (read_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // READ SELECTS
  // Reset clears the selects, so the two data registers load 0 in reset without a reset term per bit.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] config_select;
  logic [255:0]     read_data;
  logic [1:0]       read_vc;
  logic             read_sop;
  logic             read_eop;
  logic             read_err;
  logic [255:0]     config_data;
  logic [1:0]       config_vc;
  logic             config_err;

  assign read_select = rst_n ? read_entry_q : '0;
  assign config_select = rst_n ? head_q : '0;

  always_comb begin
    read_data = 256'd0;
    read_vc = 2'd0;
    read_sop = 1'b0;
    read_eop = 1'b0;
    read_err = 1'b0;
    config_data = 256'd0;
    config_vc = 2'd0;
    config_err = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      read_data = read_data | ({256{read_select[j]}} & entry_data[j]);
      read_vc = read_vc | ({2{read_select[j]}} & entry_vc_q[j]);
      read_sop = read_sop | (read_select[j] & entry_sop_q[j]);
      read_eop = read_eop | (read_select[j] & entry_eop_q[j]);
      read_err = read_err | (read_select[j] & entry_err_q[j]);
      config_data = config_data | ({256{config_select[j]}} & entry_data[j]);
      config_vc = config_vc | ({2{config_select[j]}} & entry_vc_q[j]);
      config_err = config_err | (config_select[j] & entry_err_q[j]);
    end
  end

  always_ff @(posedge out_clk) begin
    up_xbi_data <= read_data;
    up_xbi_vc <= read_vc;
    up_xbi_sop <= read_sop;
    up_xbi_eop <= read_eop;
    up_xbi_err <= read_err;
  end

  // REGISTER NODE HANDOFF
  logic config_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cell_valid <= 1'b0;
    end else begin
      cfg_cell_valid <= divert || (cfg_cell_valid && !cfg_cell_ready);
    end
  end

  cell_icg u_config_icg (
    .clk         (clk),
    .enable      (divert | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_cell_data <= config_data;
    cfg_cell_vc <= config_vc;
    cfg_cell_err <= config_err;
  end

endmodule
