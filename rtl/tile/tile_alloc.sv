// Separable VC and switch allocator with a request register stage and a registered grant for the seven crossbar outputs.
module tile_alloc #(
  parameter int UPLINK_TX_SLOTS = 7                   // beats the uplink output path holds
) (
  input  logic             clk,
  input  logic             rst_n,

  // PORT REQUESTS AND GRANTS
  input  logic [5:0][3:0]  xbi_req0_valid,
  input  logic [5:0][3:0]  xbi_req0_sop,
  input  logic [5:0][3:0]  xbi_req0_eop,
  input  logic [5:0][11:0] xbi_req0_dport,
  input  logic [5:0][3:0]  xbi_req1_valid,
  input  logic [5:0][3:0]  xbi_req1_sop,
  input  logic [5:0][3:0]  xbi_req1_eop,
  input  logic [5:0][11:0] xbi_req1_dport,
  input  logic [5:0][3:0]  xbi_req2_valid,
  input  logic [5:0][3:0]  xbi_req2_sop,
  input  logic [5:0][3:0]  xbi_req2_eop,
  input  logic [5:0][11:0] xbi_req2_dport,
  output logic [5:0]       xbi_gnt_valid,
  output logic [5:0][1:0]  xbi_gnt_vc,

  // PORT OUTPUT STATE
  input  logic [5:0]       xbo_hold,
  input  logic [5:0]       xbo_credit_valid,
  input  logic [5:0][1:0]  xbo_credit_vc,
  input  logic [5:0][6:0]  xbo_credit_inc,

  // UPLINK INPUT AS REQUESTER 6
  input  logic             up_req0_valid,
  input  logic [1:0]       up_req0_vc,
  input  logic             up_req0_sop,
  input  logic             up_req0_eop,
  input  logic [2:0]       up_req0_dport,
  input  logic             up_req1_valid,
  input  logic [1:0]       up_req1_vc,
  input  logic             up_req1_sop,
  input  logic             up_req1_eop,
  input  logic [2:0]       up_req1_dport,
  input  logic             up_req2_valid,
  input  logic [1:0]       up_req2_vc,
  input  logic             up_req2_sop,
  input  logic             up_req2_eop,
  input  logic [2:0]       up_req2_dport,
  output logic             up_gnt,
  input  logic [3:0]       up_vc_held,                // the fabric has a beat of the VC queued, offered or held back

  // UPLINK OUTPUT SLOTS
  input  logic             up_tx_sent,                // a beat left on up_tx

  // REGISTER NODE AS REQUESTER 7
  input  logic             rn_req_valid,
  input  logic [1:0]       rn_req_vc,
  output logic             rn_gnt,

  // DRAIN AND RESET CONTROL
  input  logic [6:0]       out_down,
  input  logic [7:0]       in_flush,                  // every head of the requester goes to the null sink
  input  logic [7:0]       in_stop,
  input  logic [7:0]       cut,
  input  logic [6:0]       out_reset,
  input  logic [5:0][3:0]  out_stall,                 // stalled output VCs: cells open there are released
  input  logic [6:0][3:0]  owner_release,             // cut the cell open on (o, v), whose owner sent nothing
  output logic [5:0][3:0]  stall_wait,                // a beat waits for (o, v), which has no credit or is held
  output logic [6:0][3:0]  owner_wait,                // a beat waits for (o, v), whose owner has no beat for it
  output logic [7:0]       in_open,
  output logic [6:0]       out_open,
  output logic [7:0]       in_pending,                // beats queued or granted and not yet read
  output logic [3:0]       null_beat,                 // beats sent to the null sink
  output logic [2:0]       cut_cell,                  // poisoned tails sent

  // CROSSBAR SELECT
  output logic [6:0][7:0]  out_grant,                 // output o carries the beat of requester i
  output logic [7:0][1:0]  in_grant_vc,
  output logic [7:0]       in_grant_poison            // the beat is a poisoned tail, not the requester's
);

  localparam int REQUESTERS = 8;
  localparam int OUTPUTS = 7;
  localparam int TARGETS = 8;
  localparam int VCS = 4;
  localparam int PORTS = 6;
  localparam int UPLINK = 6;
  localparam int GROUPS = 4;                           // pairs of requesters, each with its own output flags
  localparam int REGNODE = 7;
  localparam logic [2:0] NULL_SINK = 3'd7;
  localparam logic [3:0] POOL_RESET = 4'(UPLINK_TX_SLOTS);

  // Outputs each requester may reach
  localparam logic [7:0][6:0] LEGAL = {7'b100_0000, 7'b011_1111, {6{7'b111_1111}}};

  // FUNCTIONS
  // Round robin in matrix form: entry [j][i] is set when j goes before i, starting after the last winner.
  // The matrix comes from registers early in the cycle, so each arbiter is a few gates deep.
  function automatic logic [7:0][7:0] order_after(input logic [7:0] last);
    logic [7:0]      after_last;
    logic [7:0][7:0] order;
    after_last[0] = 1'b0;
    for (int j = 1; j < 8; j++) begin
      after_last[j] = after_last[j-1] | last[j-1];
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (j < i) begin
          order[j][i] = after_last[j] | ~after_last[i];
        end else if (j > i) begin
          order[j][i] = after_last[j] & ~after_last[i];
        end else begin
          order[j][i] = 1'b0;
        end
      end
    end
    return order;
  endfunction

  function automatic logic [3:0][3:0] order_after_vc(input logic [3:0] last);
    logic [3:0]      after_last;
    logic [3:0][3:0] order;
    after_last[0] = 1'b0;
    for (int j = 1; j < 4; j++) begin
      after_last[j] = after_last[j-1] | last[j-1];
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (j < i) begin
          order[j][i] = after_last[j] | ~after_last[i];
        end else if (j > i) begin
          order[j][i] = after_last[j] & ~after_last[i];
        end else begin
          order[j][i] = 1'b0;
        end
      end
    end
    return order;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (one_hot[j]) begin
        index = index | 3'(j);
      end
    end
    return index;
  endfunction

  // RESET REGISTERS
  // Every top unit registers the synchronized reset, so all of them leave reset at the same edge. The allocator
  // keeps one copy for each register group below, since a single copy reached the groups through twelve buffer
  // stages (963 ps). Each copy is its own kept block: synthesis would merge equal registers of one block.
  localparam int RESET_COPIES = 12;
  logic [RESET_COPIES-1:0] rst_n_q;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : gen_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_q[k] <= rst_n;
    end
  end

  // STAGE R: PORT CONTROL REGISTER
  // Port control sits at the west end of the spine, so its bits are registered here before any use and act one
  // edge after port control sets them. Its drain counters and the sequencer's clamp timing allow for that edge.
  // The grant stage reads stop, down, output reset and hold only through the eligibility registers below,
  // which take the same bits at the same edge. In reset every port reads as drained.
  logic [6:0]             out_down_q;
  logic [7:0]             flush_q;
  logic [7:0]             cut_q;
  logic [6:0]             out_reset_q;
  logic [6:0][3:0]        release_q;                  // output reset or stall: open cells there are released

  always_ff @(posedge clk) begin
    if (!rst_n_q[0]) begin
      out_down_q <= 7'h3F;
      flush_q <= 8'h00;
      cut_q <= 8'h00;
      out_reset_q <= 7'h3F;
      release_q <= {4'h0, {6{4'hF}}};
    end else begin
      out_down_q <= out_down;
      flush_q <= in_flush;
      cut_q <= cut;
      out_reset_q <= out_reset;
      for (int o = 0; o < PORTS; o++) begin
        release_q[o] <= out_stall[o] | {VCS{out_reset[o]}};
      end
      release_q[UPLINK] <= {VCS{out_reset[UPLINK]}};
    end
  end

  // STAGE R: OUTPUT BLOCKS
  // Hold, output reset and down as the grant stage must see them one edge from now
  logic [6:0]             body_block;
  logic [6:0]             head_block;

  assign body_block = {1'b0, xbo_hold} | out_reset;
  assign head_block = body_block | out_down;

  // REGISTERED GRANT
  logic [7:0]             gnt_q;
  logic [7:0]             transfer_q;                 // grant of one of the requester's own beats
  logic [7:0]             transfer_d_q;
  logic [7:0][3:0]        pick_q;
  logic [7:0][1:0]        pick_vc_q;
  logic [7:0]             pick_sop_q;
  logic [7:0]             pick_eop_q;
  logic [7:0]             pick_poison_q;
  logic [7:0][2:0]        pick_target_q;
  logic [6:0][7:0]        win_q;
  logic [7:0][3:0]        vc_last_q;                  // before the grant of the previous edge
  logic [6:0][7:0]        target_last_q;

  // STATE
  logic [7:0][3:0]        own_q;                      // open cell on a real output
  logic [7:0][3:0][2:0]   own_out_q;
  logic [7:0][3:0][6:0]   own_at_q;                   // own_out_q one-hot, for the grant stage
  logic [7:0][3:0]        discard_q;
  logic [7:0][3:0]        owed_q;                     // poisoned tail still to be sent
  logic [6:0][3:0]        open_q;
  logic [5:0][3:0][6:0]   credit_q;
  logic [3:0]             pool_q;
  logic [6:0][3:0]        credit_one_q;
  logic [6:0][3:0]        credit_two_q;
  logic [6:0][3:0]        credit_three_q;

  // EFFECTS OF THE GRANT OF THE PREVIOUS EDGE
  // Registered with the grant, so that both stages start from flops.
  logic [6:0][3:0]        out_taken_q;                // beat granted on (o, v)
  logic [6:0][3:0]        out_opening_q;              // head that opens a cell on (o, v)
  logic [6:0][3:0]        out_closing_q;              // tail on (o, v)
  logic [7:0][3:0]        in_shift_q;                 // entries of (i, v) move up by one

  // ENTRY AND OWNER SELECTS FOR THE GRANT STAGE
  // Taken from the grant and the state update of the previous edge, so the grant stage starts from flops.
  logic [7:0][3:0][1:0]   keep_head_q;                // entry e of (i, v) is the next to send
  logic [7:0][3:0][1:0]   keep_body_q;                // also the requester owns a cell on (i, v) not discarded
  logic [7:0][3:0][1:0]   keep_null_q;                // also the bodies of (i, v) go to the null sink
  logic [7:0][3:0]        owed_tail_q;                // a poisoned tail is owed and not yet granted

  // OUTPUT FLAGS FOR THE GRANT STAGE
  // Each requester pair reads its own copy, so that every flag drives two gates next to its users.
  logic [3:0][6:0][3:0]   head_go_q;                  // a head may open a cell on (o, v)
  logic [3:0][6:0][3:0]   body_go_q;                  // a body or tail may go on (o, v)
  logic [3:0][6:0][3:0]   body_ok_q;                  // a poisoned tail may go on (o, v)

  // CREDIT TAKEN BY THE GRANT OF THE PREVIOUS EDGE
  // On output 6 every VC shares the slots.
  logic [6:0][3:0]        credit_taken;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        credit_taken[o][v] = (o == UPLINK) ? out_taken_q[o] != 4'd0 : out_taken_q[o][v];
      end
    end
  end

  // STAGE R: TABLES AFTER THE GRANT OF THE PREVIOUS EDGE
  // The grant registered at the start of this cycle is applied here, so that the grant stage a cycle later
  // only corrects for the one grant registered in between. Uplink slots returned in this cycle count at once.
  logic [6:0][3:0]        ahead_credit_one;
  logic [6:0][3:0]        ahead_credit_two;
  logic [6:0][3:0]        ahead_free;
  logic [6:0][3:0]        open_next;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        if (o == UPLINK) begin
          case ({up_tx_sent, credit_taken[o][v]})
            2'b10 : begin
              ahead_credit_one[o][v] = 1'b1;
              ahead_credit_two[o][v] = credit_one_q[o][v];
            end
            2'b01 : begin
              ahead_credit_one[o][v] = credit_two_q[o][v];
              ahead_credit_two[o][v] = credit_three_q[o][v];
            end
            default : begin
              ahead_credit_one[o][v] = credit_one_q[o][v];
              ahead_credit_two[o][v] = credit_two_q[o][v];
            end
          endcase
        end else begin
          ahead_credit_one[o][v] = credit_two_q[o][v] | (credit_one_q[o][v] & ~credit_taken[o][v]);
          ahead_credit_two[o][v] = credit_three_q[o][v] | (credit_two_q[o][v] & ~credit_taken[o][v]);
        end
        open_next[o][v] = ((open_q[o][v] & ~out_closing_q[o][v]) | out_opening_q[o][v]) & ~out_reset_q[o];
        ahead_free[o][v] = ~open_next[o][v];
      end
    end
  end

  // STAGE R: REQUEST ENTRIES
  logic [7:0][3:0][2:0]      given_valid;
  logic [7:0][3:0][2:0]      given_sop;
  logic [7:0][3:0][2:0]      given_eop;
  logic [7:0][3:0][2:0][2:0] given_dport;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        given_valid[p][v] = {xbi_req2_valid[p][v], xbi_req1_valid[p][v], xbi_req0_valid[p][v]};
        given_sop[p][v] = {xbi_req2_sop[p][v], xbi_req1_sop[p][v], xbi_req0_sop[p][v]};
        given_eop[p][v] = {xbi_req2_eop[p][v], xbi_req1_eop[p][v], xbi_req0_eop[p][v]};
        given_dport[p][v] = {xbi_req2_dport[p][3*v +: 3], xbi_req1_dport[p][3*v +: 3], xbi_req0_dport[p][3*v +: 3]};
      end
    end
    for (int v = 0; v < VCS; v++) begin
      given_valid[UPLINK][v][0] = up_req0_valid && up_req0_vc == 2'(v);
      given_valid[UPLINK][v][1] = up_req1_valid && up_req1_vc == 2'(v);
      given_valid[UPLINK][v][2] = up_req2_valid && up_req2_vc == 2'(v);
      given_sop[UPLINK][v] = {up_req2_sop, up_req1_sop, up_req0_sop};
      given_eop[UPLINK][v] = {up_req2_eop, up_req1_eop, up_req0_eop};
      given_dport[UPLINK][v] = {up_req2_dport, up_req1_dport, up_req0_dport};
      given_valid[REGNODE][v] = {2'b00, rn_req_valid && rn_req_vc == 2'(v)};
      given_sop[REGNODE][v] = 3'b111;
      given_eop[REGNODE][v] = 3'b111;
      given_dport[REGNODE][v] = {3{3'd6}};
    end
  end

  // STAGE R: PORTS WITH BEATS QUEUED
  logic [5:0]                queued;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      queued[p] = xbi_req0_valid[p] != 4'd0;
    end
  end

  // STAGE R: ENTRIES AFTER THE GRANT OF THE PREVIOUS EDGE
  // The request is one edge old here, so a grant registered at the start of this cycle skips its entry now.
  // The grant stage then chooses between the two entries kept, for the grant registered in between.
  logic [7:0][3:0][1:0]      req_valid;
  logic [7:0][3:0][1:0]      req_sop;
  logic [7:0][3:0][1:0]      req_eop;
  logic [7:0][3:0][1:0][2:0] req_dport;

  always_comb begin
    logic shift;
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        shift = in_shift_q[i][v];
        for (int e = 0; e < 2; e++) begin
          req_valid[i][v][e] = shift ? given_valid[i][v][e+1] : given_valid[i][v][e];
          req_sop[i][v][e] = shift ? given_sop[i][v][e+1] : given_sop[i][v][e];
          req_eop[i][v][e] = shift ? given_eop[i][v][e+1] : given_eop[i][v][e];
          req_dport[i][v][e] = shift ? given_dport[i][v][e+1] : given_dport[i][v][e];
        end
      end
    end
  end

  // STAGE R: OUTPUT PORT
  // A head for port 7, an output the requester may not reach or a down output, or any head of a flushed
  // requester, goes to the null sink (target bit 7). A body keeps its output here; the grant stage sends it to
  // the null sink on a discard.
  logic [7:0][3:0][1:0][7:0] entry_target;

  always_comb begin
    logic [7:0] closed;
    logic [6:0] reach;
    logic       null_head;
    for (int i = 0; i < REQUESTERS; i++) begin
      closed = {1'b1, ~LEGAL[i] | out_down_q | {OUTPUTS{flush_q[i]}}};
      for (int v = 0; v < VCS; v++) begin
        for (int e = 0; e < 2; e++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            reach[o] = req_dport[i][v][e] == 3'(o) && LEGAL[i][o];
          end
          null_head = req_sop[i][v][e] && closed[req_dport[i][v][e]];
          entry_target[i][v][e] = {null_head, reach & {7{!null_head}}};
        end
      end
    end
  end

  // STAGE R: ENTRIES THE REQUESTER MAY SEND
  // A stopped requester sends none of its own beats. Poisoned tails owed are not entries, so they still go.
  logic [7:0][3:0][1:0]      entry_allowed;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int e = 0; e < 2; e++) begin
          entry_allowed[i][v][e] = req_valid[i][v][e] & ~in_stop[i];
        end
      end
    end
  end

  // STAGE R: REQUEST REGISTER
  // Entries are registered with their output bits already split by kind: a head's bits include the null sink,
  // a body's do not. Of an entry only these masked bits reset, because the rest is read only while they are set.
  logic [7:0][3:0][1:0][7:0] entry_head_q;            // allowed head entry, one bit per target
  logic [7:0][3:0][1:0][6:0] entry_body_q;            // allowed body entry, one bit per output
  logic [7:0][3:0][1:0]      entry_body_valid_q;
  logic [7:0][3:0][1:0]      entry_sop_q;
  logic [7:0][3:0][1:0]      entry_eop_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q[1]) begin
      entry_head_q <= '0;
      entry_body_q <= '0;
      entry_body_valid_q <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int e = 0; e < 2; e++) begin
            entry_head_q[i][v][e] <= entry_target[i][v][e] & {8{entry_allowed[i][v][e] & req_sop[i][v][e]}};
            entry_body_q[i][v][e] <= entry_target[i][v][e][6:0] & {7{entry_allowed[i][v][e] & ~req_sop[i][v][e]}};
            entry_body_valid_q[i][v][e] <= entry_allowed[i][v][e] & ~req_sop[i][v][e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_sop_q <= req_sop;
    entry_eop_q <= req_eop;
  end

  // STAGE R: CREDIT REGISTER
  // Hold and credit increments cross the spine with the requests and are registered with them, so a hold
  // stops grants from the second edge after the port registers it. Hold is registered only in the output
  // blocks above. An increment that arrives while its output is in reset is dropped here, so that none counts
  // after the reset ends.
  logic [5:0]             xbo_credit_valid_q;
  logic [5:0][1:0]        xbo_credit_vc_q;
  logic [5:0][6:0]        xbo_credit_inc_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q[2]) begin
      xbo_credit_valid_q <= 6'd0;
    end else begin
      xbo_credit_valid_q <= xbo_credit_valid & ~out_reset_q[5:0];
    end
  end

  always_ff @(posedge clk) begin
    xbo_credit_vc_q <= xbo_credit_vc;
    xbo_credit_inc_q <= xbo_credit_inc;
  end

  // STAGE G: CANDIDATES PER REQUESTER AND VC
  // The entry after the one granted at the previous edge is kept, or neither when a poisoned tail is owed. The
  // candidate is then eligible per target, so that the two arbiters below read one-hot requests directly.
  logic [7:0][3:0][7:0]   candidate_ready;            // eligible, and bound for this target
  logic [7:0][3:0]        candidate_eligible;
  logic [7:0][3:0]        candidate_sop;
  logic [7:0][3:0]        candidate_eop;
  logic [7:0][3:0]        candidate_poison;

  always_comb begin
    logic [7:0] head_target;
    logic [6:0] body_target;
    logic       body_null;
    logic [6:0] owed_target;
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        head_target = ({8{keep_head_q[i][v][0]}} & entry_head_q[i][v][0]) |
                      ({8{keep_head_q[i][v][1]}} & entry_head_q[i][v][1]);
        body_target = ({7{keep_body_q[i][v][0]}} & entry_body_q[i][v][0]) |
                      ({7{keep_body_q[i][v][1]}} & entry_body_q[i][v][1]);
        body_null = (keep_null_q[i][v][0] & entry_body_valid_q[i][v][0]) |
                    (keep_null_q[i][v][1] & entry_body_valid_q[i][v][1]);
        owed_target = {7{owed_tail_q[i][v]}} & own_at_q[i][v];
        for (int o = 0; o < OUTPUTS; o++) begin
          candidate_ready[i][v][o] = (head_target[o] & head_go_q[i / 2][o][v]) |
                                     (body_target[o] & body_go_q[i / 2][o][v]) |
                                     (owed_target[o] & body_ok_q[i / 2][o][v]);
        end
        candidate_ready[i][v][7] = head_target[7] | body_null;
        candidate_eligible[i][v] = candidate_ready[i][v] != 8'd0;
        candidate_sop[i][v] = (keep_head_q[i][v][0] & entry_sop_q[i][v][0]) |
                              (keep_head_q[i][v][1] & entry_sop_q[i][v][1]);
        candidate_eop[i][v] = owed_tail_q[i][v] | (keep_head_q[i][v][0] & entry_eop_q[i][v][0]) |
                              (keep_head_q[i][v][1] & entry_eop_q[i][v][1]);
        candidate_poison[i][v] = owed_tail_q[i][v];
      end
    end
  end

  // STAGE G: ROUND ROBIN POINTERS
  // The pointers are registered one edge late and the grant of the previous edge is applied here, away from
  // the end of the grant cycle.
  logic [7:0][3:0]        vc_last;
  logic [6:0][7:0]        target_last;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      vc_last[i] = gnt_q[i] ? pick_q[i] : vc_last_q[i];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      target_last[o] = (win_q[o] != 8'd0) ? win_q[o] : target_last_q[o];
    end
  end

  // STAGE G: ONE VC PER REQUESTER
  // A requester asks for the target of its first eligible VC, found without forming the pick first.
  logic [7:0][3:0]        first;
  logic [7:0][3:0]        pick;
  logic [7:0][7:0]        request_target;
  logic [7:0][1:0]        pick_vc;
  logic [7:0]             pick_sop;
  logic [7:0]             pick_eop;
  logic [7:0]             pick_poison;
  logic [7:0][2:0]        pick_target;
  logic [7:0]             picked_own;                 // the pick is one of the requester's own beats

  always_comb begin
    logic [3:0][3:0] order;
    for (int i = 0; i < REQUESTERS; i++) begin
      order = order_after_vc(vc_last[i]);
      for (int v = 0; v < VCS; v++) begin
        first[i][v] = 1'b1;
        for (int u = 0; u < VCS; u++) begin
          first[i][v] = first[i][v] & ~(candidate_eligible[i][u] & order[u][v]);
        end
      end
      pick[i] = candidate_eligible[i] & first[i];
      request_target[i] = 8'd0;
      pick_sop[i] = 1'b0;
      pick_eop[i] = 1'b0;
      pick_poison[i] = 1'b0;
      for (int v = 0; v < VCS; v++) begin
        request_target[i] = request_target[i] | ({8{first[i][v]}} & candidate_ready[i][v]);
        pick_sop[i] = pick_sop[i] | (pick[i][v] & candidate_sop[i][v]);
        pick_eop[i] = pick_eop[i] | (pick[i][v] & candidate_eop[i][v]);
        pick_poison[i] = pick_poison[i] | (pick[i][v] & candidate_poison[i][v]);
      end
      picked_own[i] = (pick[i] & ~candidate_poison[i]) != 4'd0;
      pick_vc[i] = {pick[i][3] | pick[i][2], pick[i][3] | pick[i][1]};
      pick_target[i] = encode(request_target[i]);
    end
  end

  // STAGE G: ONE REQUESTER PER OUTPUT
  // A requester's grant waits only for whether a requester before it asked for the same output, not for the
  // winner itself. The null sink takes every requester that picked it, so it needs no arbiter. Every result of
  // the grant is formed from the pick and then selected by won, the last bit to settle. A port's VC that is not
  // picked keeps its state whichever way its select goes, so each VC of a port reads its own copy of won, taken
  // from its own candidate, which spreads the load. The uplink and the register node shift every VC on a grant,
  // so all their VCs read the requester's result.
  logic [7:0][7:0]        target_request;
  logic [6:0][7:0]        win;
  logic [7:0][3:0]        won;                        // the pick of requester i is granted, one copy per VC
  logic [6:0][7:0]        behind;                     // a requester before i asked for output o
  logic [7:0]             gnt;
  logic [7:0]             transfer;
  logic [3:0]             null_count;

  always_comb begin
    logic [7:0][7:0] order;
    logic            lose;
    for (int t = 0; t < TARGETS; t++) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        target_request[t][i] = request_target[i][t];
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      order = order_after(target_last[o]);
      for (int i = 0; i < REQUESTERS; i++) begin
        behind[o][i] = 1'b0;
        for (int k = 0; k < REQUESTERS; k++) begin
          behind[o][i] = behind[o][i] | (target_request[o][k] & order[k][i]);
        end
        win[o][i] = target_request[o][i] & ~behind[o][i];
      end
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        lose = 1'b0;
        for (int o = 0; o < OUTPUTS; o++) begin
          if (i == UPLINK || i == REGNODE) begin
            lose = lose | (target_request[o][i] & behind[o][i]);
          end else begin
            lose = lose | (candidate_ready[i][v][o] & behind[o][i]);
          end
        end
        won[i][v] = ~lose;
      end
      gnt[i] = (pick[i] & won[i]) != 4'd0;
      transfer[i] = (pick[i] & ~candidate_poison[i] & won[i]) != 4'd0;
    end
    null_count = 4'd0;
    for (int i = 0; i < REQUESTERS; i++) begin
      null_count = null_count + 4'(target_request[NULL_SINK][i]);
    end
  end

  // Effects of this grant for the next grant cycle and the state update
  logic [7:0][3:0]        opens;                      // the pick is a head that opens a cell
  logic [7:0][3:0]        closes;                     // the pick is a tail
  logic [7:0][3:0]        shifts;                     // the entries of (i, v) move up if the pick is granted
  logic [6:0][3:0]        out_taken;
  logic [6:0][3:0]        out_opening;
  logic [6:0][3:0]        out_closing;
  logic [7:0][3:0]        in_shift;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      opens[i] = pick[i] & candidate_sop[i] & ~candidate_eop[i];
      closes[i] = pick[i] & candidate_eop[i] & ~candidate_sop[i];
      shifts[i] = (i == UPLINK || i == REGNODE) ? {VCS{picked_own[i]}} : pick[i] & ~candidate_poison[i];
      in_shift[i] = shifts[i] & won[i];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        out_taken[o][v] = 1'b0;
        out_opening[o][v] = 1'b0;
        out_closing[o][v] = 1'b0;
        for (int i = 0; i < REQUESTERS; i++) begin
          out_taken[o][v] = out_taken[o][v] | (win[o][i] & pick[i][v]);
          out_opening[o][v] = out_opening[o][v] | (win[o][i] & opens[i][v]);
          out_closing[o][v] = out_closing[o][v] | (win[o][i] & closes[i][v]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q[3]) begin
      gnt_q <= 8'd0;
      transfer_d_q <= 8'd0;
      pick_q <= '0;
      pick_vc_q <= '0;
      pick_sop_q <= 8'd0;
      pick_eop_q <= 8'd0;
      pick_poison_q <= 8'd0;
      pick_target_q <= '0;
      win_q <= '0;
      out_taken_q <= '0;
      out_opening_q <= '0;
      out_closing_q <= '0;
      vc_last_q <= '0;
      target_last_q <= '0;
      in_pending <= 8'd0;
      null_beat <= 4'd0;
    end else begin
      gnt_q <= gnt;
      transfer_d_q <= transfer_q;
      pick_q <= pick;
      pick_vc_q <= pick_vc;
      pick_sop_q <= pick_sop;
      pick_eop_q <= pick_eop;
      pick_poison_q <= pick_poison;
      pick_target_q <= pick_target;
      win_q <= win;
      out_taken_q <= out_taken;
      out_opening_q <= out_opening;
      out_closing_q <= out_closing;
      vc_last_q <= vc_last;
      target_last_q <= target_last;
      in_pending <= transfer | transfer_q | transfer_d_q | {2'b00, queued};
      null_beat <= null_count;
    end
  end

  // Kept apart: for the uplink and the register node every VC's in_shift_q equals transfer_q, and each copy
  // drives only its own VC's entry multiplexers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_q[4]) begin
      transfer_q <= 8'd0;
      in_shift_q <= '0;
    end else begin
      transfer_q <= transfer;
      in_shift_q <= in_shift;
    end
  end

  // GRANT OUTPUTS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      xbi_gnt_valid[p] = transfer_q[p];
      xbi_gnt_vc[p] = pick_vc_q[p];
    end
  end

  assign up_gnt = transfer_q[UPLINK];
  assign rn_gnt = transfer_q[REGNODE];
  assign out_grant = win_q;
  assign in_grant_vc = pick_vc_q;
  assign in_grant_poison = pick_poison_q;

  // OWNER RELEASE
  // A release names an output VC and cuts the cell that the owner table shows there. It is dropped when a beat
  // was granted on that VC at the previous edge, which the table does not show yet, so that a cell opened after
  // the counted wait is never cut. The release and the watch below read the owner's output as a number, which keeps
  // their loads off the one-hot copy that the grant loop starts from.
  logic [7:0][3:0]        owner_cut_q;

  always_ff @(posedge clk) begin
    logic released;
    if (!rst_n_q[5]) begin
      owner_cut_q <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          released = 1'b0;
          for (int o = 0; o < OUTPUTS; o++) begin
            released = released | ((own_out_q[i][v] == 3'(o)) & owner_release[o][v] & ~out_taken_q[o][v]);
          end
          owner_cut_q[i][v] <= own_q[i][v] & released;
        end
      end
    end
  end

  // STATE UPDATE FROM THE REGISTERED GRANT
  logic [7:0][3:0]        own_next;
  logic [7:0][3:0][2:0]   own_out_next;
  logic [7:0][3:0]        discard_next;
  logic [7:0][3:0]        owed_next;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        own_next[i][v] = own_q[i][v];
        own_out_next[i][v] = own_out_q[i][v];
        discard_next[i][v] = discard_q[i][v];
        owed_next[i][v] = owed_q[i][v];

        // Granted beat
        if (gnt_q[i] && pick_vc_q[i] == 2'(v)) begin
          if (pick_poison_q[i]) begin
            own_next[i][v] = 1'b0;
            owed_next[i][v] = 1'b0;
          end else if (pick_target_q[i] == NULL_SINK) begin
            if (pick_sop_q[i]) begin
              discard_next[i][v] = !pick_eop_q[i];
            end else if (pick_eop_q[i]) begin
              discard_next[i][v] = 1'b0;
            end
          end else if (pick_sop_q[i]) begin
            discard_next[i][v] = 1'b0;
            own_next[i][v] = !pick_eop_q[i];
            own_out_next[i][v] = pick_target_q[i];
          end else if (pick_eop_q[i]) begin
            own_next[i][v] = 1'b0;
            owed_next[i][v] = 1'b0;
          end
        end

        // Cut or owner release
        if ((cut_q[i] || owner_cut_q[i][v]) && own_next[i][v]) begin
          owed_next[i][v] = 1'b1;
          discard_next[i][v] = 1'b1;
        end

        // Reset or stall of the output under an open cell
        if (own_next[i][v] && release_q[own_out_next[i][v]][v]) begin
          own_next[i][v] = 1'b0;
          owed_next[i][v] = 1'b0;
          discard_next[i][v] = 1'b1;
        end
      end
    end
  end

  // CREDITS
  logic [5:0][3:0][6:0]   credit_next;
  logic [3:0]             pool_next;
  logic [6:0][3:0]        credit_one_next;
  logic [6:0][3:0]        credit_two_next;
  logic [6:0][3:0]        credit_three_next;

  // One adder per output serves the VC that the increment is for.
  always_comb begin
    logic [6:0] credited;
    logic [6:0] raised;
    logic [6:0] base;
    for (int o = 0; o < PORTS; o++) begin
      credited = credit_q[o][xbo_credit_vc_q[o]];
      raised = credited + xbo_credit_inc_q[o];
      for (int v = 0; v < VCS; v++) begin
        base = (xbo_credit_valid_q[o] && xbo_credit_vc_q[o] == 2'(v)) ? raised : credit_q[o][v];
        if (out_reset_q[o]) begin
          credit_next[o][v] = 7'd0;
        end else begin
          credit_next[o][v] = base - 7'(out_taken_q[o][v]);
        end
        credit_one_next[o][v] = credit_next[o][v] != 7'd0;
        credit_two_next[o][v] = credit_next[o][v][6:1] != 6'd0;
        credit_three_next[o][v] = credit_next[o][v] > 7'd2;
      end
    end
    pool_next = pool_q + 4'(up_tx_sent) - 4'(credit_taken[UPLINK][0]);
    for (int v = 0; v < VCS; v++) begin
      credit_one_next[UPLINK][v] = pool_next != 4'd0;
      credit_two_next[UPLINK][v] = pool_next[3:1] != 3'd0;
      credit_three_next[UPLINK][v] = pool_next > 4'd2;
    end
  end

  // OUTPUT FLAGS AFTER THIS GRANT
  // The tables of stage R take the grant of the previous edge and this grant enters last, as one of three
  // exclusive cases per (o, v): no beat taken, a beat that neither opened nor closed a cell, or a tail. A head
  // that opened a cell leaves no head flag set. Bodies read the tables, poisoned tails the credit flags that
  // include this cycle's increment. The blocks enter after the grant, since port control and hold arrive over
  // long wires.
  logic [6:0][3:0]        credit_taken_now;
  logic [6:0][3:0]        head_go_next;
  logic [6:0][3:0]        body_go_next;
  logic [6:0][3:0]        body_ok_next;

  always_comb begin
    logic plain;
    logic reopen;
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        credit_taken_now[o][v] = (o == UPLINK) ? win[o] != 8'd0 : out_taken[o][v];

        // The winner's own term is formed ahead of win. On output 6 every VC shares the slots.
        reopen = 1'b0;
        for (int i = 0; i < REQUESTERS; i++) begin
          plain = (o == UPLINK || pick[i][v]) && !opens[i][v] && !closes[i][v];
          reopen = reopen | (win[o][i] & ahead_credit_two[o][v] & ((ahead_free[o][v] & plain) | closes[i][v]));
        end
        head_go_next[o][v] = ((ahead_credit_one[o][v] & ahead_free[o][v] & ~credit_taken_now[o][v]) | reopen) &
                             ~head_block[o];
        body_go_next[o][v] = (ahead_credit_two[o][v] | (ahead_credit_one[o][v] & ~credit_taken_now[o][v])) &
                             ~body_block[o];
        body_ok_next[o][v] = (credit_two_next[o][v] | (credit_one_next[o][v] & ~credit_taken_now[o][v])) &
                             ~body_block[o];
      end
    end
  end

  // Kept apart: synthesis would merge the equal copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_q[6]) begin
      head_go_q <= '0;
      body_go_q <= '0;
      body_ok_q <= '0;
    end else begin
      head_go_q <= {GROUPS{head_go_next}};
      body_go_q <= {GROUPS{body_go_next}};
      body_ok_q <= {GROUPS{body_ok_next}};
    end
  end

  // ENTRY AND OWNER SELECTS
  // Each is the present state with this cycle's pick applied or not, selected by won last. A head granted now
  // clears a discard bit left by a cut only at the next edge, so its grant overrides the bit; otherwise the first
  // body of the new cell would go to the null sink. A flushed requester sends every beat to the null sink, so its
  // entries go ahead of an owed poisoned tail, which may wait for a credit that never comes; the tail is owed
  // again once the flush ends.
  always_ff @(posedge clk) begin
    logic [1:0] shift;                                // index 1: the pick is granted
    logic [1:0] owed;
    logic [1:0] owned;
    logic [1:0] body_null;
    logic       opening_real;
    logic       opening_null;
    logic       sel;
    if (!rst_n_q[7]) begin
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          keep_head_q[i][v] <= 2'b01;
        end
      end
      keep_body_q <= '0;
      keep_null_q <= '0;
      owed_tail_q <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          opening_real = opens[i][v] & ~candidate_ready[i][v][7];
          opening_null = opens[i][v] & candidate_ready[i][v][7];
          shift = {shifts[i][v], 1'b0};
          owed[0] = owed_next[i][v] & ~flush_q[i];
          owed[1] = owed[0] & ~(pick[i][v] & candidate_eop[i][v]);
          owned[0] = own_next[i][v];
          owned[1] = own_next[i][v] | opening_real;
          body_null[0] = discard_next[i][v];
          body_null[1] = (discard_next[i][v] & ~opening_real) | opening_null;
          sel = won[i][v];
          keep_head_q[i][v] <= {shift[sel], ~shift[sel]} & {2{~owed[sel]}};
          keep_body_q[i][v] <= {shift[sel], ~shift[sel]} & {2{~owed[sel] & owned[sel] & ~body_null[sel]}};
          keep_null_q[i][v] <= {shift[sel], ~shift[sel]} & {2{~owed[sel] & body_null[sel]}};
          owed_tail_q[i][v] <= owed[sel];
        end
      end
    end
  end

  // STATE REGISTERS
  logic [2:0] cut_count;

  always_comb begin
    cut_count = 3'd0;
    for (int i = 0; i < REQUESTERS; i++) begin
      cut_count = cut_count + 3'(gnt_q[i] & pick_poison_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q[8]) begin
      own_q <= '0;
      own_out_q <= '0;
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          own_at_q[i][v] <= 7'd1;
        end
      end
      discard_q <= '0;
      owed_q <= '0;
      open_q <= '0;
      credit_q <= '0;
      pool_q <= POOL_RESET;
      credit_one_q <= '0;
      credit_two_q <= '0;
      credit_three_q <= '0;
      in_open <= 8'd0;
      out_open <= 7'd0;
      cut_cell <= 3'd0;
    end else begin
      own_q <= own_next;
      own_out_q <= own_out_next;
      for (int i = 0; i < REQUESTERS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int o = 0; o < OUTPUTS; o++) begin
            own_at_q[i][v][o] <= own_out_next[i][v] == 3'(o);
          end
        end
      end
      discard_q <= discard_next;
      owed_q <= owed_next;
      open_q <= open_next;
      credit_q <= credit_next;
      pool_q <= pool_next;
      credit_one_q <= credit_one_next;
      credit_two_q <= credit_two_next;
      credit_three_q <= credit_three_next;
      for (int i = 0; i < REQUESTERS; i++) begin
        in_open[i] <= (own_next[i] | owed_next[i]) != 4'd0;
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        out_open[o] <= open_next[o] != 4'd0;
      end
      cut_cell <= cut_count;
    end
  end

  // STALL WATCH
  // The oldest beat of each requester and VC, each poisoned tail owed and each response of the register node
  // marks its output VC as wanted. The request pins and hold are registered here a second time, apart from the
  // request register, so the watch adds no gate to the request or grant stage. A wanted output VC that is
  // watched, has no credit or is held, and had no beat granted at the previous edge is registered as a wait for
  // tile_stall to count.
  logic [6:0][3:0]        oldest_valid_q;
  logic [5:0][3:0][2:0]   oldest_dport_q;
  logic [2:0]             up_oldest_dport_q;
  logic [3:0]             rn_oldest_valid_q;
  logic [5:0]             hold_q;
  logic [6:0][3:0]        wanted;

  always_ff @(posedge clk) begin
    if (!rst_n_q[9]) begin
      oldest_valid_q <= '0;
      rn_oldest_valid_q <= 4'd0;
      hold_q <= 6'd0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        oldest_valid_q[p] <= xbi_req0_valid[p];
      end
      for (int v = 0; v < VCS; v++) begin
        oldest_valid_q[UPLINK][v] <= up_req0_valid && up_req0_vc == 2'(v);
        rn_oldest_valid_q[v] <= rn_req_valid && rn_req_vc == 2'(v);
      end
      hold_q <= xbo_hold;
    end
  end

  // The output ports are read only with their valid bits, so they have no reset.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        oldest_dport_q[p][v] <= xbi_req0_dport[p][3*v +: 3];
      end
    end
    up_oldest_dport_q <= up_req0_dport;
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        wanted[o][v] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          wanted[o][v] = wanted[o][v] | (oldest_valid_q[p][v] & oldest_dport_q[p][v] == 3'(o));
        end
        if (o == UPLINK) begin
          wanted[o][v] = wanted[o][v] | rn_oldest_valid_q[v];
        end else begin
          wanted[o][v] = wanted[o][v] | (oldest_valid_q[UPLINK][v] & up_oldest_dport_q == 3'(o));
        end
        for (int i = 0; i < REQUESTERS; i++) begin
          wanted[o][v] = wanted[o][v] | (owed_q[i][v] & own_out_q[i][v] == 3'(o));
        end
      end
    end
  end

  // An output is watched while it is up, and also while it is down with a stalled VC. A stall makes its output
  // down, and a cell open on another VC with no credit must still wait out the limit and stall that VC in turn;
  // otherwise it holds its requester (for the uplink, the whole FIFO) until the port's reset.
  logic [5:0]             watched;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      watched[o] = ~out_down_q[o] | (out_stall[o] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q[10]) begin
      stall_wait <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          stall_wait[o][v] <= wanted[o][v] & watched[o] & (~credit_one_q[o][v] | hold_q[o]) & ~out_taken_q[o][v];
        end
      end
    end
  end

  // OWNER WATCH
  // A partner may stop in mid-cell with its link up, and its open cell would then hold the output VC for good,
  // on the uplink output too. An owner sends while it has a beat or an owed tail on the cell's VC. The uplink
  // sends on VC v while a beat of VC v is at the head of its FIFO, an owed tail is on v, or tile_uplink_rx holds a
  // beat of v (offered, in its input register or in a data entry) or holds every VC back (a beat offered and not
  // taken behind a data beat at the head). Configuration cells and the register node's responses do not count, so
  // a cell that the fabric leaves open is cut while the fabric goes on sending reads or beats of other VCs. A
  // wanted output VC that is up, whose owner does not send and which had no beat granted at the previous edge, is
  // registered as a wait for tile_stall to count.
  logic [6:0][3:0]        sending;
  logic [6:0][3:0]        owner_idle;

  always_comb begin
    for (int i = 0; i < UPLINK; i++) begin
      sending[i] = oldest_valid_q[i] | owed_q[i];
    end
    sending[UPLINK] = oldest_valid_q[UPLINK] | up_vc_held | owed_q[UPLINK];
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        owner_idle[o][v] = 1'b0;
        for (int i = 0; i <= UPLINK; i++) begin
          owner_idle[o][v] = owner_idle[o][v] | (own_q[i][v] & (own_out_q[i][v] == 3'(o)) & ~sending[i][v]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q[11]) begin
      owner_wait <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          owner_wait[o][v] <= wanted[o][v] & ~out_down_q[o] & owner_idle[o][v] & ~out_taken_q[o][v];
        end
      end
    end
  end

endmodule
