`timescale 1ns/1ps

module swt_port_tb;

  import swt_port_link_pkg::*;

  // REGISTER ADDRESSES
  localparam int ADDR_PORT_ID = 'h000;
  localparam int ADDR_PORT_STATUS = 'h001;
  localparam int ADDR_RETRY_TIMEOUT = 'h002;
  localparam int ADDR_CRC_ERRORS = 'h003;
  localparam int ADDR_SEQ_ERRORS = 'h004;
  localparam int ADDR_ROUTE_MISSES = 'h005;
  localparam int ADDR_FRAME_ERRORS = 'h006;
  localparam int ADDR_REPLAYS = 'h007;
  localparam int ADDR_RETRY_REQUESTS = 'h008;
  localparam int ADDR_LINK_QUIET = 'h009;
  localparam int ADDR_ROUTE = 'h800;

  localparam int STATE_INIT = 0;
  localparam int STATE_SEEN = 1;
  localparam int STATE_UP = 2;
  localparam int STATE_LOST = 3;

  localparam int RING = 64;
  localparam int PORT_RESET_CYCLES = 16;
  localparam int ACK_LATENCY = 6;        // edges from sampling a flit to its acknowledgment on the pins
  localparam int REQUEST_LATENCY = 3;    // edges from sampling a flit to its ingress write and request
  localparam int TIMER_SLACK = 20;       // edges a timer replay may take from expiry to its first flit on the pins
  localparam int ACK_REPLAY_LIMIT = 10;  // edges from sampling an acknowledgment to the last flit it covers on the pins

  // CLOCK
  real period_ns;
  logic clk_core;
  int cycle;
  string test_name;
  int watchdog_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // PINS
  logic         rst_n;
  logic         link_up;
  logic         pcs_rx_valid;
  logic [255:0] pcs_rx_data;
  logic [33:0]  pcs_rx_hdr;
  logic [31:0]  pcs_rx_crc;
  logic         pcs_tx_valid;
  logic [255:0] pcs_tx_data;
  logic [33:0]  pcs_tx_hdr;
  logic [31:0]  pcs_tx_crc;
  logic [3:0]   req_valid [3];
  logic [3:0]   req_sop [3];
  logic [3:0]   req_eop [3];
  logic [11:0]  req_dport [3];
  logic         xbi_gnt_valid;
  logic [1:0]   xbi_gnt_vc;
  logic         xbi_valid;
  logic [255:0] xbi_data;
  logic [1:0]   xbi_vc;
  logic         xbi_sop;
  logic         xbi_eop;
  logic         xbi_err;
  logic         xbo_valid;
  logic [255:0] xbo_data;
  logic [1:0]   xbo_vc;
  logic         xbo_sop;
  logic         xbo_eop;
  logic         xbo_err;
  logic         xbo_hold;
  logic         xbo_credit_valid;
  logic [1:0]   xbo_credit_vc;
  logic [6:0]   xbo_credit_inc;
  logic         cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [7:0]   scan_out;

  swt_port dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .pcs_rx_valid     (pcs_rx_valid),
    .pcs_rx_data      (pcs_rx_data),
    .pcs_rx_hdr       (pcs_rx_hdr),
    .pcs_rx_crc       (pcs_rx_crc),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_data      (pcs_tx_data),
    .pcs_tx_hdr       (pcs_tx_hdr),
    .pcs_tx_crc       (pcs_tx_crc),
    .xbi_req0_valid   (req_valid[0]),
    .xbi_req0_sop     (req_sop[0]),
    .xbi_req0_eop     (req_eop[0]),
    .xbi_req0_dport   (req_dport[0]),
    .xbi_req1_valid   (req_valid[1]),
    .xbi_req1_sop     (req_sop[1]),
    .xbi_req1_eop     (req_eop[1]),
    .xbi_req1_dport   (req_dport[1]),
    .xbi_req2_valid   (req_valid[2]),
    .xbi_req2_sop     (req_sop[2]),
    .xbi_req2_eop     (req_eop[2]),
    .xbi_req2_dport   (req_dport[2]),
    .xbi_drain        (1'b0),
    .xbi_gnt_valid    (xbi_gnt_valid),
    .xbi_gnt_vc       (xbi_gnt_vc),
    .xbi_valid        (xbi_valid),
    .xbi_data         (xbi_data),
    .xbi_vc           (xbi_vc),
    .xbi_sop          (xbi_sop),
    .xbi_eop          (xbi_eop),
    .xbi_err          (xbi_err),
    .xbo_valid        (xbo_valid),
    .xbo_data         (xbo_data),
    .xbo_vc           (xbo_vc),
    .xbo_sop          (xbo_sop),
    .xbo_eop          (xbo_eop),
    .xbo_err          (xbo_err),
    .xbo_hold         (xbo_hold),
    .xbo_acked        (),
    .xbo_credit_valid (xbo_credit_valid),
    .xbo_credit_vc    (xbo_credit_vc),
    .xbo_credit_inc   (xbo_credit_inc),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  event cycle_done;
  link_end partner;
  int route_entries;
  int route_rows;                        // ROUTE_ENTRIES rounded up to a power of two
  logic [3:0] route_table [512];
  int random_state;

  function automatic int random_below(int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  function automatic void fail(string message);
    report_error($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // The port's reset register has no value before the first edge, so outputs at that edge are not judged
  function automatic void output_fail(string message);
    if (cycle > 1)
      fail(message);
  endfunction

  // Outputs away from their reset value of 0, by name
  function automatic string outputs_not_reset();
    string names;
    names = "";
    if (link_up !== 1'b0)
      names = {names, " link_up"};
    if ({pcs_tx_valid, pcs_tx_data, pcs_tx_hdr, pcs_tx_crc} !== '0)
      names = {names, " pcs_tx"};
    for (int d = 0; d < 3; d++)
      if ({req_valid[d], req_sop[d], req_eop[d], req_dport[d]} !== '0)
        names = {names, $sformatf(" xbi_req%0d", d)};
    if ({xbi_valid, xbi_data, xbi_vc, xbi_sop, xbi_eop, xbi_err} !== '0)
      names = {names, " xbi"};
    if (xbo_hold !== 1'b0)
      names = {names, " xbo_hold"};
    if ({xbo_credit_valid, xbo_credit_vc, xbo_credit_inc} !== '0)
      names = {names, " xbo_credit"};
    if ({cfg_rvalid, cfg_rdata} !== '0)
      names = {names, " cfg_rvalid/cfg_rdata"};
    if (scan_out !== '0)
      names = {names, " scan_out"};
    return names;
  endfunction

  // LINK WIRES
  int line_to_port;                      // delay of each direction in cycles
  int line_to_partner;
  flit_t wire_to_port[$];
  flit_t wire_to_partner[$];
  int tamper_init_unseen;                // corrupt the port's next N init flits with seen 0 on the wire
  int corrupt_rx_from;                   // flits the port samples from this edge on have a bad CRC
  int corrupt_rx_until;                  // first edge after the corrupted span
  flit_t driven_flit;
  bit tx_log_enable;
  flit_record_t tx_log[$];               // flits on the pcs_tx pins while the log is enabled

  // PORT RESET BY THE TOP
  int reset_countdown;                   // cycles until the reset is asserted
  int reset_remaining;
  bit reset_on_loss;
  int reset_count;
  int reset_assert_cycle;                // first edge that samples rst_n low
  int reset_release_cycle;               // first edge that samples rst_n high
  bit pin_low_previous;                  // rst_n sampled low at the edge before, held in the port's reset register

  // PORT RECEIVE REFERENCE (spec rules, from the pins)
  int ref_state;
  logic [7:0] ref_expected;
  bit ref_retry_outstanding;
  logic [7:0] ref_last_credit [4];
  logic [7:0] ack_history [RING];
  bit retry_history [RING];
  int ref_state_history [RING];
  int ref_crc_errors;
  int ref_seq_errors;
  int ref_route_misses;
  int ref_frame_errors;
  int ref_retry_requests;
  int ref_retries_heard;
  int heard_first_cycle;

  // Credit increments toward the top
  typedef struct {
    int cycle;
    logic [1:0] vc;
    int increment;
  } credit_event_t;

  credit_event_t credit_expected[$];
  int top_credit [4];
  int credit_received_total [4];

  // FRAMER AND INGRESS REFERENCE
  typedef struct {
    int due;
    beat_t beat;
  } pending_write_t;

  typedef struct {
    beat_t beat;
    logic [2:0] dport;
  } ingress_entry_t;

  pending_write_t pending_writes[$];
  ingress_entry_t ingress_queue [4][$];
  bit frame_open [4];
  bit frame_dropping [4];
  bit frame_counted [4];
  logic [2:0] frame_dport [4];
  int released [4];                      // credits the port owes the partner since its reset
  int xbi_seen;

  // TOP: REQUESTS AND GRANTS
  logic [3:0] request_valid_history [RING][3];
  logic [3:0] request_sop_history [RING][3];
  logic [3:0] request_eop_history [RING][3];
  logic [11:0] request_dport_history [RING][3];
  bit grant_history [RING];
  logic [1:0] grant_vc_history [RING];
  bit xbi_expect_valid [RING];
  ingress_entry_t xbi_expect [RING];
  bit grant_enable;
  int grant_percent;
  logic [3:0] grant_vc_mask;
  int grant_pointer;
  int grants_total;
  int xbi_latency_probe;                 // edge that sampled a probed head, -1 when none
  int xbi_latency_seen;
  logic [255:0] xbi_latency_data;

  // TOP: EGRESS GRANTS TOWARD THE PORT
  beat_t egress_queue[$];
  bit egress_enable;
  bit egress_credit_check;
  int xbo_delay;                         // edges from the grant register to the port's sampling edge
  bit xbo_slot_valid [RING];
  beat_t xbo_slot [RING];
  bit hold_previous;
  bit hold_two_before;                   // xbo_hold registered two edges before, through the top's register
  int egress_grants;
  beat_t egress_sent[$];                 // beats the port sampled since its reset, in order
  int egress_sample_cycle[$];
  int egress_first_sent[$];
  int egress_checked;
  int acked_total;                       // beats the port has had acknowledged, from the pins
  int window_worst;
  bit window_check;
  bit egress_latency_check;
  int hold_rise_cycle;
  int hold_rise_written;
  int hold_rise_granted;
  bit link_up_previous;
  int link_up_rises;
  int link_up_rise_cycle;

  // CONFIGURATION BUS
  bit cfg_due [RING];
  bit cfg_due_write [RING];
  bit cfg_response_seen;
  logic [31:0] cfg_response_data;
  int cfg_response_cycle;

  // STATISTICS
  int partner_beats_checked;

  // SCRIPTED ACTIONS AT GIVEN EDGES
  localparam int ACTION_EGRESS = 0;      // queue an egress beat ahead of the others
  localparam int ACTION_RETRY = 1;       // partner's next flit carries a retry request
  localparam int ACTION_ACK = 2;         // partner's acknowledgment field from this flit on

  typedef struct {
    int at;
    int kind;
    int value;
  } action_t;

  action_t actions[$];
  bit reset_output_checks;               // every output judged against its reset value while the port is in reset
  logic [255:0] probe_data;              // head whose latency to xbi is measured
  bit probe_armed;

  task automatic schedule(int at, int kind, int value);
    action_t action;
    action.at = at;
    action.kind = kind;
    action.value = value;
    actions.push_back(action);
  endtask

  // ROUTE TABLE REFERENCE
  function automatic void route_lookup(logic [15:0] dest, output bit hit, output logic [2:0] dport);
    int index;
    logic [3:0] entry;
    index = int'(dest) % route_rows;
    entry = (index < route_entries) ? route_table[index] : 4'd0;
    hit = entry[3] && entry[2:0] != 3'd7;
    dport = entry[2:0];
  endfunction

  // FRAMER REFERENCE
  function automatic void frame_beat(beat_t beat);
    int v;
    bit hit;
    logic [2:0] dport;
    ingress_entry_t entry;
    v = int'(beat.vc);
    if (frame_dropping[v]) begin
      released[v]++;
      if (beat.sop) begin
        ref_frame_errors++;
        if (!beat.eop)
          frame_counted[v] = 1;
      end else begin
        if (frame_counted[v])
          ref_frame_errors++;
        if (beat.eop)
          frame_dropping[v] = 0;
      end
      return;
    end
    if (beat.sop && frame_open[v]) begin
      released[v]++;
      ref_frame_errors++;
      if (!beat.eop) begin
        frame_dropping[v] = 1;
        frame_counted[v] = 1;
      end
      return;
    end
    if (!beat.sop && !frame_open[v]) begin
      released[v]++;
      ref_frame_errors++;
      return;
    end
    if (ingress_queue[v].size() >= 64) begin
      ref_frame_errors++;
      return;
    end
    if (beat.sop) begin
      route_lookup(beat.data[255:240], hit, dport);
      if (!hit) begin
        released[v]++;
        ref_route_misses++;
        if (!beat.eop) begin
          frame_dropping[v] = 1;
          frame_counted[v] = 0;
        end
        return;
      end
      frame_dport[v] = dport;
    end
    frame_open[v] = !beat.eop;
    entry.beat = beat;
    entry.dport = frame_dport[v];
    ingress_queue[v].push_back(entry);
  endfunction

  // RECEIVE REFERENCE
  function automatic void reference_loss();
    if (!ref_retry_outstanding) begin
      ref_retry_outstanding = 1;
      retry_history[cycle % RING] = 1;
      ref_retry_requests++;
    end
  endfunction

  function automatic void reference_ack(logic [7:0] ack);
    int advance;
    int written;
    written = egress_sent.size();
    advance = int'(8'(ack - 8'(acked_total - 1)));
    if (advance > 0 && advance <= written - acked_total)
      acked_total += advance;
  endfunction

  function automatic void reference_receive(flit_t flit);
    header_t header;
    bit good;
    logic [7:0] distance;
    bit accept;
    pending_write_t write;
    credit_event_t credit;
    logic [7:0] increment;
    header = flit.header;
    good = (flit.crc == link_crc(flit.header, flit.data)) && header.kind != KIND_RESERVED;
    if (!good) begin
      ref_crc_errors++;
      if (ref_state == STATE_UP)
        reference_loss();
      return;
    end
    case (ref_state)
      STATE_INIT: begin
        if (header.kind == KIND_INIT)
          ref_state = STATE_SEEN;
        return;
      end
      STATE_SEEN: begin
        if (header.kind == KIND_INIT && !header.sop)
          return;
        ref_state = STATE_UP;
        if (header.kind == KIND_INIT)
          return;
      end
      STATE_UP: begin
        if (header.kind == KIND_INIT) begin
          if (!header.sop)
            ref_state = STATE_LOST;
          return;
        end
      end
      default:
        return;
    endcase

    accept = 0;
    if (header.kind == KIND_DATA) begin
      distance = 8'(header.seq - ref_expected);
      if (distance != 0 && distance < 8'd128) begin
        ref_seq_errors++;
        reference_loss();
        return;
      end
      accept = (distance == 0);
    end

    reference_ack(header.ack);
    if (header.retry)
      ref_retries_heard++;
    increment = 8'(header.credit - ref_last_credit[header.credit_vc]);
    ref_last_credit[header.credit_vc] = header.credit;
    if (increment != 0) begin
      credit.cycle = cycle;
      credit.vc = header.credit_vc;
      credit.increment = int'(increment);
      credit_expected.push_back(credit);
    end
    if (accept) begin
      ref_expected = 8'(ref_expected + 1);
      ref_retry_outstanding = 0;
      write.due = cycle + REQUEST_LATENCY;
      write.beat.data = flit.data;
      write.beat.vc = header.vc;
      write.beat.sop = header.sop;
      write.beat.eop = header.eop;
      write.beat.err = header.err;
      pending_writes.push_back(write);
    end
  endfunction

  function automatic void reference_reset();
    ref_state = STATE_INIT;
    ref_expected = 8'd0;
    ref_retry_outstanding = 0;
    for (int v = 0; v < 4; v++) begin
      ref_last_credit[v] = 8'd0;
      top_credit[v] = 0;
      credit_received_total[v] = 0;
      ingress_queue[v].delete();
      frame_open[v] = 0;
      frame_dropping[v] = 0;
      frame_counted[v] = 0;
      frame_dport[v] = 3'd0;
      released[v] = 0;
    end
    ref_crc_errors = 0;
    ref_seq_errors = 0;
    ref_route_misses = 0;
    ref_frame_errors = 0;
    ref_retry_requests = 0;
    ref_retries_heard = 0;
    heard_first_cycle = -1;
    for (int i = 0; i < 512; i++)
      route_table[i] = 4'd0;
    credit_expected.delete();
    pending_writes.delete();
    for (int i = 0; i < RING; i++) begin
      xbi_expect_valid[i] = 0;
      xbo_slot_valid[i] = 0;
      cfg_due[i] = 0;
    end
    egress_sent.delete();
    egress_sample_cycle.delete();
    egress_first_sent.delete();
    egress_checked = 0;
    acked_total = 0;
    partner.received.delete();
    hold_previous = 0;
    hold_two_before = 0;
  endfunction

  // PER-CYCLE STEP
  // Runs at every falling edge: outputs registered at the last rising edge are read, the inputs sampled at it are
  // known, and the inputs for the next rising edge are driven.
  task automatic step();
    flit_t sampled;
    flit_t from_port;
    flit_t to_port;
    header_t header;
    bit pin_low;
    bit in_reset;
    int n;
    int k;
    int chosen;
    credit_event_t credit;
    ingress_entry_t entry;
    beat_t beat;
    flit_record_t record;

    // The units take their reset from the register on rst_n, one edge after the pin
    pin_low = (rst_n === 1'b0);
    in_reset = pin_low_previous;
    pin_low_previous = pin_low;
    sampled = driven_flit;

    // Scripted actions
    for (int i = actions.size() - 1; i >= 0; i--)
      if (actions[i].at == cycle) begin
        case (actions[i].kind)
          ACTION_EGRESS: egress_queue.push_front(egress_beat(actions[i].value, 0, 1, 1));
          ACTION_RETRY: partner.retry_next = 1;
          default: partner.manual_ack_value = 8'(actions[i].value);
        endcase
        actions.delete(i);
      end

    // Reset: the outputs are those of a port in reset from the second edge that samples rst_n low to the first
    // edge that samples it high
    if (in_reset) begin
      if (pcs_tx_valid !== 1'b0)
        output_fail("pcs_tx_valid is not 0 with the port in reset");
      if (reset_output_checks && outputs_not_reset() != "")
        output_fail($sformatf("outputs not at their reset value with the port in reset:%s", outputs_not_reset()));
      reference_reset();
      ref_state = -1;
    end else if (ref_state == -1) begin
      ref_state = STATE_INIT;
    end

    // Receive reference: the pins are heard exactly when the port is not quiet
    ack_history[cycle % RING] = ack_history[(cycle + RING - 1) % RING];
    retry_history[cycle % RING] = 0;
    if (!in_reset && pcs_tx_valid === 1'b1 && heard_first_cycle < 0)
      heard_first_cycle = cycle;
    if (!in_reset && pcs_tx_valid === 1'b1 && sampled.valid)
      reference_receive(sampled);
    if (in_reset)
      ack_history[cycle % RING] = 8'd255;
    else
      ack_history[cycle % RING] = 8'(ref_expected - 1);
    ref_state_history[cycle % RING] = ref_state;

    // Ingress writes due at this edge
    while (pending_writes.size() > 0 && pending_writes[0].due <= cycle) begin
      frame_beat(pending_writes[0].beat);
      void'(pending_writes.pop_front());
    end

    // Requests: the three oldest beats not yet granted, per VC
    for (int d = 0; d < 3; d++) begin
      logic [3:0] valid_expected;
      logic [3:0] sop_expected;
      logic [3:0] eop_expected;
      logic [11:0] dport_expected;
      valid_expected = '0;
      sop_expected = '0;
      eop_expected = '0;
      dport_expected = '0;
      for (int v = 0; v < 4; v++)
        if (ingress_queue[v].size() > d) begin
          valid_expected[v] = 1;
          sop_expected[v] = ingress_queue[v][d].beat.sop;
          eop_expected[v] = ingress_queue[v][d].beat.eop;
          dport_expected[3*v +: 3] = ingress_queue[v][d].dport;
        end
      if (req_valid[d] !== valid_expected)
        output_fail($sformatf("xbi_req%0d_valid %b, expected %b", d, req_valid[d], valid_expected));
      for (int v = 0; v < 4; v++)
        if (valid_expected[v] && (req_sop[d][v] !== sop_expected[v] || req_eop[d][v] !== eop_expected[v] ||
                                  req_dport[d][3*v +: 3] !== dport_expected[3*v +: 3]))
          output_fail($sformatf("xbi_req%0d vc %0d: sop %b eop %b dport %0d, expected %b %b %0d", d, v, req_sop[d][v],
                         req_eop[d][v], req_dport[d][3*v +: 3], sop_expected[v], eop_expected[v],
                         dport_expected[3*v +: 3]));
      request_valid_history[cycle % RING][d] = req_valid[d];
      request_sop_history[cycle % RING][d] = req_sop[d];
      request_eop_history[cycle % RING][d] = req_eop[d];
      request_dport_history[cycle % RING][d] = req_dport[d];
    end

    // Granted beat on xbi, two edges after its grant
    k = cycle % RING;
    if (xbi_expect_valid[k]) begin
      entry = xbi_expect[k];
      if (xbi_valid !== 1'b1)
        output_fail("xbi_valid missing two edges after a grant");
      else if (xbi_data !== entry.beat.data || xbi_vc !== entry.beat.vc || xbi_sop !== entry.beat.sop ||
               xbi_eop !== entry.beat.eop || xbi_err !== entry.beat.err)
        output_fail($sformatf("xbi beat vc %0d sop %b eop %b err %b differs from the beat granted (vc %0d sop %b eop %b err %b)",
                       xbi_vc, xbi_sop, xbi_eop, xbi_err, entry.beat.vc, entry.beat.sop, entry.beat.eop,
                       entry.beat.err));
      else if (xbi_latency_probe >= 0 && entry.beat.data == xbi_latency_data) begin
        xbi_latency_seen = cycle - xbi_latency_probe + 1;
        xbi_latency_probe = -1;
      end
      xbi_seen++;
      xbi_expect_valid[k] = 0;
    end else if (xbi_valid !== 1'b0) begin
      output_fail("xbi_valid without a grant two edges before");
    end

    // Credit increments toward the top
    if (xbo_credit_valid === 1'b1) begin
      if (credit_expected.size() == 0) begin
        output_fail($sformatf("xbo_credit vc %0d +%0d with no credit field that gives it", xbo_credit_vc, xbo_credit_inc));
      end else begin
        credit = credit_expected.pop_front();
        if (xbo_credit_vc !== credit.vc || int'(xbo_credit_inc) != credit.increment)
          output_fail($sformatf("xbo_credit vc %0d +%0d, expected vc %0d +%0d", xbo_credit_vc, xbo_credit_inc, credit.vc,
                         credit.increment));
        if (cycle - credit.cycle > 4)
          output_fail($sformatf("xbo_credit %0d edges after its flit", cycle - credit.cycle));
      end
      if (xbo_credit_inc == 0 || xbo_credit_inc > 64)
        output_fail($sformatf("xbo_credit_inc %0d outside 1 to 64", xbo_credit_inc));
      top_credit[xbo_credit_vc] += int'(xbo_credit_inc);
      credit_received_total[xbo_credit_vc] += int'(xbo_credit_inc);
      if (egress_credit_check && top_credit[xbo_credit_vc] > CREDITS_PER_VC)
        output_fail($sformatf("top credit count of vc %0d reaches %0d", xbo_credit_vc, top_credit[xbo_credit_vc]));
    end
    if (credit_expected.size() > 0 && cycle - credit_expected[0].cycle > 4) begin
      output_fail($sformatf("xbo_credit vc %0d +%0d missing", credit_expected[0].vc, credit_expected[0].increment));
      void'(credit_expected.pop_front());
    end

    // Configuration response, two edges after the access
    k = cycle % RING;
    if (cfg_rvalid !== cfg_due[k])
      output_fail($sformatf("cfg_rvalid %b, expected %b", cfg_rvalid, cfg_due[k]));
    if (cfg_rvalid === 1'b1) begin
      cfg_response_seen = 1;
      cfg_response_data = cfg_rdata;
      cfg_response_cycle = cycle;
      if (cfg_due_write[k] && cfg_rdata !== 32'd0)
        output_fail($sformatf("cfg_rdata 0x%h for a write", cfg_rdata));
    end
    cfg_due[k] = 0;
    if (!in_reset && cfg_valid === 1'b1) begin
      cfg_due[(cycle + 1) % RING] = 1;
      cfg_due_write[(cycle + 1) % RING] = cfg_write;
    end

    // Link state
    if (link_up === 1'b1 && !link_up_previous) begin
      link_up_rises++;
      link_up_rise_cycle = cycle;
    end
    if (!in_reset && ref_state_history[(cycle + RING - 2) % RING] != -1 &&
        (link_up === 1'b1) != (ref_state_history[(cycle + RING - 2) % RING] == STATE_UP))
      output_fail($sformatf("link_up %b, link state two edges before %0d", link_up, ref_state_history[(cycle + RING - 2) % RING]));

    // Transmit flit: acknowledgment, retry request and data
    if (pcs_tx_valid === 1'b1) begin
      header = pcs_tx_hdr;
      if (tx_log_enable) begin
        record.cycle = cycle;
        record.header = header;
        record.data = pcs_tx_data;
        tx_log.push_back(record);
      end
      if (header.kind == KIND_IDLE || header.kind == KIND_DATA) begin
        if (header.ack !== ack_history[(cycle + RING - ACK_LATENCY + 1) % RING])
          output_fail($sformatf("acknowledgment %0d on the pins, expected %0d from the flits sampled %0d edges before",
                         header.ack, ack_history[(cycle + RING - ACK_LATENCY + 1) % RING], ACK_LATENCY - 1));
        if (header.retry !== retry_history[(cycle + RING - ACK_LATENCY + 1) % RING])
          output_fail($sformatf("retry bit %b on the pins, expected %b", header.retry,
                         retry_history[(cycle + RING - ACK_LATENCY + 1) % RING]));
      end else if (retry_history[(cycle + RING - ACK_LATENCY + 1) % RING]) begin
        output_fail("retry request due on an init flit");
      end
      if (header.kind == KIND_DATA) begin
        k = egress_sent.size() - 1 - int'(8'(8'(egress_sent.size() - 1) - header.seq));
        if (k < 0) begin
          output_fail($sformatf("data flit %0d sent with no beat written under that number", header.seq));
        end else begin
          beat = egress_sent[k];
          if (pcs_tx_data !== beat.data || header.vc !== beat.vc || header.sop !== beat.sop ||
              header.eop !== beat.eop || header.err !== beat.err)
            output_fail($sformatf("data flit %0d differs from beat %0d taken on xbo", header.seq, k));
          if (egress_first_sent[k] < 0) begin
            egress_first_sent[k] = cycle;
            if (egress_latency_check && cycle != egress_sample_cycle[k] + 2)
              output_fail($sformatf("beat %0d on the pins %0d edges after xbo, expected 2", k, cycle - egress_sample_cycle[k]));
          end
        end
      end
    end

    // Beats taken from xbo at this edge
    if (!in_reset && xbo_valid === 1'b1) begin
      beat.data = xbo_data;
      beat.vc = xbo_vc;
      beat.sop = xbo_sop;
      beat.eop = xbo_eop;
      beat.err = xbo_err;
      egress_sent.push_back(beat);
      egress_sample_cycle.push_back(cycle);
      egress_first_sent.push_back(-1);
    end
    if (window_check && egress_sent.size() - acked_total > WINDOW_LIMIT)
      fail($sformatf("window of %0d unacknowledged beats", egress_sent.size() - acked_total));
    if (egress_sent.size() - acked_total > window_worst)
      window_worst = egress_sent.size() - acked_total;
    if (xbo_hold === 1'b1 && !hold_previous && hold_rise_cycle < 0) begin
      hold_rise_cycle = cycle;
      hold_rise_written = egress_sent.size();
      hold_rise_granted = egress_grants;
    end

    // Partner's accepted beats against the beats taken on xbo
    while (partner.received.size() > 0) begin
      beat = partner.received.pop_front();
      if (egress_checked >= egress_sent.size())
        fail("partner accepted a beat that the port never took");
      else if (!beats_equal(beat, egress_sent[egress_checked]))
        fail($sformatf("partner's beat %0d differs from the beat taken on xbo: %p / %p", egress_checked, beat,
                       egress_sent[egress_checked]));
      egress_checked++;
      partner_beats_checked++;
    end

    // Credits seen by the partner never pass what the port has released
    if (partner.is_up() && ref_state == STATE_UP)
      for (int v = 0; v < 4; v++)
        if (partner.credit_total[v] > CREDITS_PER_VC + released[v])
          fail($sformatf("vc %0d: partner has %0d credits from the port, which has released %0d", v,
                         partner.credit_total[v], CREDITS_PER_VC + released[v]));

    // TOP: ingress grant from the request registered two edges before, entry n after n grants since
    chosen = -1;
    if (!pin_low && reset_countdown < 0 && grant_enable && random_below(100) < grant_percent) begin
      for (int i = 0; i < 4 && chosen < 0; i++) begin
        int v;
        v = (grant_pointer + i) % 4;
        n = 0;
        for (int back = 1; back <= 2; back++)
          if (grant_history[(cycle + RING - back) % RING] && grant_vc_history[(cycle + RING - back) % RING] == 2'(v))
            n++;
        if (grant_vc_mask[v] && n < 3 && request_valid_history[(cycle + RING - 2) % RING][n][v])
          chosen = v;
      end
    end
    grant_history[cycle % RING] = (chosen >= 0);
    grant_vc_history[cycle % RING] = 2'(chosen);
    xbi_gnt_valid <= (chosen >= 0);
    xbi_gnt_vc <= 2'(chosen);
    if (chosen >= 0) begin
      grant_pointer = (chosen + 1) % 4;
      grants_total++;
      if (ingress_queue[chosen].size() == 0) begin
        fail($sformatf("granted vc %0d from a request entry that the reference does not hold", chosen));
      end else begin
        xbi_expect[(cycle + 2) % RING] = ingress_queue[chosen].pop_front();
        xbi_expect_valid[(cycle + 2) % RING] = 1;
        released[chosen]++;
      end
    end

    // TOP: egress grant, stopped by the hold registered two edges before
    if (!pin_low && reset_countdown < 0 && egress_enable && link_up === 1'b1 && !hold_two_before &&
        egress_queue.size() > 0 && (!egress_credit_check || top_credit[egress_queue[0].vc] > 0)) begin
      beat = egress_queue.pop_front();
      if (egress_credit_check)
        top_credit[beat.vc]--;
      xbo_slot[(cycle + xbo_delay - 1) % RING] = beat;
      xbo_slot_valid[(cycle + xbo_delay - 1) % RING] = 1;
      egress_grants++;
    end
    hold_two_before = hold_previous;
    hold_previous = (xbo_hold === 1'b1);
    k = cycle % RING;
    xbo_valid <= xbo_slot_valid[k];
    xbo_data <= xbo_slot_valid[k] ? xbo_slot[k].data : '0;
    xbo_vc <= xbo_slot_valid[k] ? xbo_slot[k].vc : 2'd0;
    xbo_sop <= xbo_slot_valid[k] && xbo_slot[k].sop;
    xbo_eop <= xbo_slot_valid[k] && xbo_slot[k].eop;
    xbo_err <= xbo_slot_valid[k] && xbo_slot[k].err;
    xbo_slot_valid[k] = 0;

    // Link partner behind its wires
    from_port.valid = (pcs_tx_valid === 1'b1);
    from_port.data = pcs_tx_data;
    from_port.header = pcs_tx_hdr;
    from_port.crc = pcs_tx_crc;
    from_port.tampered = 0;
    if (from_port.valid && from_port.header[1:0] == KIND_INIT && !from_port.header[4] && tamper_init_unseen > 0) begin
      tamper_init_unseen--;
      from_port.crc ^= 32'h0000_0400;
      from_port.tampered = 1;
    end
    wire_to_partner.push_back(from_port);
    while (wire_to_partner.size() > line_to_partner + 1)
      void'(wire_to_partner.pop_front());
    if (wire_to_partner.size() == line_to_partner + 1)
      from_port = wire_to_partner.pop_front();
    else
      from_port = no_flit();
    to_port = partner.step(cycle, from_port);
    wire_to_port.push_back(to_port);
    if (wire_to_port.size() == line_to_port + 1)
      to_port = wire_to_port.pop_front();
    else
      to_port = no_flit();
    if (to_port.valid && cycle + 1 >= corrupt_rx_from && cycle + 1 < corrupt_rx_until)
      to_port.crc ^= 32'h0000_0100;
    driven_flit = to_port;
    if (probe_armed && to_port.valid && to_port.header[1:0] == KIND_DATA && to_port.data == probe_data) begin
      xbi_latency_probe = cycle + 1;
      xbi_latency_data = probe_data;
      probe_armed = 0;
    end
    pcs_rx_valid <= to_port.valid;
    pcs_rx_data <= to_port.data;
    pcs_rx_hdr <= to_port.header;
    pcs_rx_crc <= to_port.crc;

    // Top's reset of the port: the loss of the link asks for it, and the drain is done by then
    if (reset_on_loss && link_up_previous && link_up !== 1'b1 && !pin_low && reset_countdown < 0)
      reset_countdown = 10;
    link_up_previous = (link_up === 1'b1);
    if (reset_countdown == 0) begin
      reset_countdown = -1;
      reset_remaining = PORT_RESET_CYCLES;
      reset_count++;
    end else if (reset_countdown > 0) begin
      reset_countdown--;
    end
    if (reset_remaining > 0) begin
      if (reset_remaining == PORT_RESET_CYCLES)
        reset_assert_cycle = cycle + 1;
      rst_n <= 1'b0;
      reset_remaining--;
      if (reset_remaining == 0)
        reset_release_cycle = cycle + 2;
    end else begin
      rst_n <= 1'b1;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_bench();
    end
  endtask

  always @(negedge clk_core) begin
    step();
    ->cycle_done;
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic finish_bench();
    if (credit_expected.size() > 0)
      fail($sformatf("%0d credit increments never reached xbo_credit", credit_expected.size()));
    $display("checked: %0d beats through xbi, %0d beats through the link, %0d ingress grants, %0d egress grants",
             xbi_seen, partner_beats_checked, grants_total, egress_grants);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Access on the configuration bus: driven for one edge, the response taken two edges later
  task automatic cfg_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
    int issue;
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= 12'(address);
    cfg_wdata <= wdata;
    cfg_response_seen = 0;
    issue = cycle;
    @(cycle_done);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    cfg_addr <= '0;
    cfg_wdata <= '0;
    @(cycle_done);
    @(cycle_done);
    if (!cfg_response_seen || cfg_response_cycle != issue + 2)
      fail($sformatf("no response to the access at 0x%03h two edges after it", address));
    rdata = cfg_response_data;
  endtask

  task automatic cfg_write_register(int address, logic [31:0] wdata);
    logic [31:0] rdata;
    cfg_access(1, address, wdata, rdata);
  endtask

  task automatic cfg_read(int address, output logic [31:0] rdata);
    cfg_access(0, address, '0, rdata);
  endtask

  task automatic cfg_expect(int address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%h, expected 0x%h", what, address, rdata, expected));
  endtask

  task automatic route_write(int index, logic [3:0] entry);
    cfg_write_register(ADDR_ROUTE + index, {28'd0, entry});
    route_table[index] = entry;
  endtask

  task automatic wait_until_up(int limit, string what);
    int start;
    start = cycle;
    while (!(link_up === 1'b1 && partner.is_up() && ref_state == STATE_UP)) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: link not up after %0d cycles (port %b, partner state %0d)", what, limit, link_up,
                       partner.state));
        return;
      end
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  // The top stops its grants, then holds the port in reset for 16 cycles
  task automatic port_reset();
    reset_countdown = 4;
    while (reset_countdown >= 0 || reset_remaining > 0)
      @(cycle_done);
    wait_cycles(2);
  endtask

  function automatic bit ingress_empty();
    if (pending_writes.size() > 0)
      return 0;
    for (int v = 0; v < 4; v++)
      if (ingress_queue[v].size() > 0)
        return 0;
    for (int i = 0; i < RING; i++)
      if (xbi_expect_valid[i])
        return 0;
    return 1;
  endfunction

  // Both directions delivered and acknowledged
  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (!(partner.send_queue.size() == 0 && partner.unacknowledged() == 0 && ingress_empty() &&
             egress_queue.size() == 0 && egress_checked == egress_sent.size() &&
             acked_total == egress_sent.size() && xbo_hold !== 1'b1)) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not delivered after %0d cycles (partner queue %0d unacknowledged %0d, egress %0d/%0d/%0d)",
                       what, limit, partner.send_queue.size(), partner.unacknowledged(), egress_checked,
                       acked_total, egress_sent.size()));
        return;
      end
      @(cycle_done);
    end
    wait_cycles(8);
  endtask

  function automatic beat_t egress_beat(int tag, int vc, bit sop, bit eop);
    beat_t beat;
    beat.data = beat_pattern(tag + 50000, 0, vc);
    beat.vc = 2'(vc);
    beat.sop = sop;
    beat.eop = eop;
    beat.err = 0;
    return beat;
  endfunction

  task automatic egress_cells(int count, int beats);
    for (int c = 0; c < count; c++)
      for (int b = 0; b < beats; b++)
        egress_queue.push_back(egress_beat(egress_grants + egress_queue.size(), c % 4, b == 0, b == beats - 1));
  endtask

  task automatic check_counter(int address, int expected, string what);
    cfg_expect(address, 32'(expected), what);
  endtask

  task automatic check_counters(string what);
    check_counter(ADDR_CRC_ERRORS, ref_crc_errors, {what, ": CRC_ERRORS"});
    check_counter(ADDR_SEQ_ERRORS, ref_seq_errors, {what, ": SEQ_ERRORS"});
    check_counter(ADDR_ROUTE_MISSES, ref_route_misses, {what, ": ROUTE_MISSES"});
    check_counter(ADDR_FRAME_ERRORS, ref_frame_errors, {what, ": FRAME_ERRORS"});
    check_counter(ADDR_RETRY_REQUESTS, ref_retry_requests, {what, ": RETRY_REQUESTS"});
  endtask

  task automatic check_full_credit(string what);
    for (int v = 0; v < 4; v++) begin
      if (partner.credit_total[v] != CREDITS_PER_VC + released[v])
        fail($sformatf("%s: vc %0d partner holds %0d credits from the port, expected %0d", what, v,
                       partner.credit_total[v], CREDITS_PER_VC + released[v]));
    end
  endtask

  task automatic read_route_entries();
    logic [31:0] id;
    cfg_read(ADDR_PORT_ID, id);
    if (id[31:16] != 16'h5350 || id[15:0] < 128 || id[15:0] > 512)
      fail($sformatf("PORT_ID 0x%h", id));
    route_entries = int'(id[15:0]);
    if (route_entries < 128 || route_entries > 512)
      route_entries = 128;
    route_rows = 1;
    while (route_rows < route_entries)
      route_rows *= 2;
  endtask

  // Default routes: index i to port i % 7, a few left invalid or naming port 7
  task automatic program_routes(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 8 == 5)
        route_write(i, 4'b0000 | 4'(i % 7));
      else if (i % 8 == 6)
        route_write(i, 4'b1111);
      else
        route_write(i, {1'b1, 3'(i % 7)});
    end
  endtask

  // Start of every test: reset, first link bring-up
  task automatic start_link(int partner_quiet);
    partner.quiet_cycles = partner_quiet;
    partner.restart();
    reset_remaining = PORT_RESET_CYCLES;
    wait_cycles(PORT_RESET_CYCLES + 4);
    read_route_entries();
  endtask

  // PASS CHECKS ON THE PARTNER'S LOG

  // Data flits that left the port at edges from `from` on, as numbers counted from `base`
  function automatic void data_after(int from, int base, output int numbers[$]);
    numbers.delete();
    foreach (partner.log[i])
      if (partner.log[i].cycle >= from && partner.log[i].header.kind == KIND_DATA)
        numbers.push_back(int'(8'(partner.log[i].header.seq - 8'(base))));
  endfunction

  // The flits sent from `from` on are exactly first to last, in order, each once
  function automatic void check_sequence(int from, int base, int first, int last, string what);
    int numbers[$];
    string text;
    bit good;
    data_after(from, base, numbers);
    good = (numbers.size() == last - first + 1);
    for (int i = 0; i < numbers.size() && good; i++)
      good = (numbers[i] == first + i);
    if (!good) begin
      text = "";
      foreach (numbers[i])
        text = {text, $sformatf(" %0d", numbers[i])};
      fail($sformatf("%s: flits sent from edge %0d are base +%s, expected base + %0d to %0d", what, from, text,
                     first, last));
    end
  endfunction

  task automatic wait_sent(int count, int limit, string what);
    int start;
    start = cycle;
    while (egress_first_sent.size() < count || egress_first_sent[count - 1] < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: beat %0d not sent after %0d cycles", what, count - 1, limit));
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_window_empty(int limit, string what);
    int start;
    start = cycle;
    while (!(acked_total == egress_sent.size() && egress_queue.size() == 0 && xbo_hold !== 1'b1 &&
             egress_checked == egress_sent.size())) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: window not empty after %0d cycles (%0d of %0d acknowledged)", what, limit, acked_total,
                       egress_sent.size()));
        return;
      end
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  // Egress tests: a short link, no retry timer, the partner acknowledges only what the test says
  task automatic egress_setup();
    start_link(40);
    wait_until_up(2000, "bring-up");
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd0);
    partner.manual_ack = 1;
    partner.manual_ack_value = 8'd255;
    partner.auto_retry = 0;
    partner.retry_timeout = 0;
  endtask

  // TEST: STALE INIT AFTER RESET
  task automatic test_stale_init();
    int stale_quiet;
    int stale;
    int losses_before;
    int ups_before;
    header_t header;
    // LINK_QUIET above the round trip of about 420 cycles; +quiet=N shows the fault with a short one
    if (!$value$plusargs("quiet=%d", stale_quiet))
      stale_quiet = 1000;
    line_to_port = 200;
    line_to_partner = 200;
    partner.lost_cycles = 30;
    start_link(560);
    partner.quiet_cycles = 1000;
    while (partner.state != END_UP)
      @(cycle_done);
    partner.enqueue_cell(0, 16'h0001, 1, 1);
    program_routes(8);
    while (partner.next_seq != 8'd1) begin
      if (partner.state != END_UP) begin
        fail("partner left UP before its beat was sent");
        return;
      end
      @(cycle_done);
    end
    wait_cycles(4);

    // Reset while the partner's last init flits with seen = 1 are on the wire
    losses_before = partner.losses;
    ups_before = link_up_rises;
    port_reset();
    cfg_write_register(ADDR_LINK_QUIET, 32'(stale_quiet));
    stale = 0;
    foreach (wire_to_port[i]) begin
      header = wire_to_port[i].header;
      if (wire_to_port[i].valid && header.kind == KIND_INIT && header.sop)
        stale++;
    end
    $display("cycle %0d: reset released with %0d init flits (seen = 1) of the old session on the wire", cycle, stale);
    if (stale == 0)
      fail("stimulus: no init flit with seen = 1 on the wire after the reset");

    while (link_up_rises == ups_before) begin
      if (partner.losses == losses_before && link_up === 1'b1)
        fail("port up again before the partner has reset");
      if (cycle > watchdog_cycles - 100)
        return;
      @(cycle_done);
    end
    if (partner.losses == losses_before)
      fail("port came up on the old session");
    $display("cycle %0d: port up again, partner reset %0d times", cycle, partner.losses - losses_before);
    wait_until_up(3000, "new session");
    wait_cycles(800);

    if (xbi_seen != 0)
      fail($sformatf("%0d beats reached xbi, none of the new session was sent", xbi_seen));
    header = pcs_tx_hdr;
    if (header.ack != 8'd255 || partner.expected != 8'd0)
      fail($sformatf("acknowledgments %0d from the port and %0d from the partner, expected 255", header.ack,
                     8'(partner.expected - 1)));
    for (int v = 0; v < 4; v++) begin
      if (top_credit[v] != CREDITS_PER_VC)
        fail($sformatf("vc %0d: top holds %0d credits toward the partner, expected 64", v, top_credit[v]));
      if (partner.credits[v] != CREDITS_PER_VC)
        fail($sformatf("vc %0d: partner holds %0d credits toward the port, expected 64", v, partner.credits[v]));
    end

    // The new session carries traffic both ways
    program_routes(8);
    for (int c = 0; c < 8; c++)
      partner.enqueue_cell(c % 4, 16'(c % 8 == 5 ? 1 : c % 8), 100 + c, 1 + c % 3);
    egress_cells(8, 2);
    wait_idle(4000, "new session");
    check_full_credit("new session");
  endtask

  // TEST: LOST INIT AFTER RESET
  task automatic test_lost_init();
    int losses_before;
    int ups_before;
    int rises_before;
    logic [31:0] rdata;
    line_to_port = 20;
    line_to_partner = 20;
    partner.lost_cycles = 30;
    start_link(100);
    wait_until_up(2000, "bring-up");
    program_routes(8);
    for (int c = 0; c < 12; c++)
      partner.enqueue_cell(c % 4, 16'(c % 5), c, 1 + c % 4);
    egress_cells(12, 3);
    wait_idle(3000, "first session");

    // The port's first three init flits are lost
    losses_before = partner.losses;
    rises_before = link_up_rises;
    tamper_init_unseen = 3;
    port_reset();
    while (link_up_rises == rises_before) begin
      if (link_up === 1'b1 && partner.losses == losses_before)
        fail("port up before the partner has reset");
      if (partner.losses != losses_before && tamper_init_unseen != 0)
        fail("partner lost the link on a corrupted init flit");
      if (cycle > watchdog_cycles - 100)
        return;
      @(cycle_done);
    end
    if (partner.losses != losses_before + 1)
      fail($sformatf("partner lost the link %0d times, expected once", partner.losses - losses_before));
    wait_until_up(3000, "after the port's reset");
    program_routes(8);
    wait_cycles(200);
    for (int v = 0; v < 4; v++)
      if (credit_received_total[v] != CREDITS_PER_VC)
        fail($sformatf("vc %0d: %0d credits forwarded after the reset, expected 64", v, credit_received_total[v]));
    for (int c = 0; c < 12; c++)
      partner.enqueue_cell(c % 4, 16'(c % 5), 200 + c, 1 + c % 4);
    egress_cells(12, 2);
    wait_idle(3000, "second session");
    check_full_credit("second session");

    // The partner's first three init flits are lost; the port goes LOST and the top resets it
    rises_before = link_up_rises;
    ups_before = partner.link_ups;
    partner.corrupt_init_unseen = 3;
    partner.restart();
    while (link_up === 1'b1)
      @(cycle_done);
    if (partner.corrupt_init_unseen != 0)
      fail("port dropped the link before the corrupted init flits arrived");
    cfg_read(ADDR_PORT_STATUS, rdata);
    if (rdata[1:0] != 2'(STATE_LOST))
      fail($sformatf("PORT_STATUS 0x%h after an init flit with seen = 0 in UP, expected state LOST", rdata));
    check_counter(ADDR_CRC_ERRORS, 3, "CRC_ERRORS after three corrupted init flits");
    wait_until_up(4000, "after the partner's reset");
    if (reset_count < 2)
      fail("the link loss did not lead to a reset of the port");
    program_routes(8);
    wait_cycles(200);
    for (int v = 0; v < 4; v++)
      if (credit_received_total[v] != CREDITS_PER_VC)
        fail($sformatf("vc %0d: %0d credits forwarded after the reset, expected 64", v, credit_received_total[v]));
    for (int c = 0; c < 12; c++)
      partner.enqueue_cell(c % 4, 16'(c % 5), 300 + c, 1 + c % 4);
    egress_cells(12, 2);
    wait_idle(3000, "third session");
    check_full_credit("third session");
  endtask

  // TEST: REPLAY WITH A BEAT BEHIND IT
  // Grants at g and g + 3; the first beat is written at g + 5. The retry reaches the replay logic three edges
  // after the port samples it, so offset 0 lands on that write.
  task automatic test_replay_behind();
    int base;
    int grant;
    int sampled;
    egress_setup();
    for (int offset = -3; offset <= 8; offset++) begin
      base = egress_sent.size();
      grant = cycle + 6;
      sampled = grant + 2 + offset;
      schedule(grant, ACTION_EGRESS, 2 * base);
      schedule(grant + 3, ACTION_EGRESS, 2 * base + 1);
      schedule(sampled - 1, ACTION_RETRY, 0);
      wait_cycles(60);
      check_sequence(sampled + 4, base, 0, 1, $sformatf("retry %0d edges from the first write", offset));
      if (egress_checked != base + 2)
        fail($sformatf("offset %0d: partner took %0d of 2 beats", offset, egress_checked - base));
      partner.manual_ack_value = 8'(base + 1);
      wait_window_empty(100, "replay with a beat behind it");
    end
  endtask

  // TEST: RETRY DURING A REPLAY
  task automatic test_retry_restart();
    int base;
    int first;
    int second;
    int advance;
    egress_setup();
    for (int gap = 1; gap <= 4; gap++)
      for (int step_index = 0; step_index < 3; step_index++) begin
        advance = 1 + 3 * step_index;
        base = egress_sent.size();
        for (int b = 0; b < 8; b++)
          egress_queue.push_back(egress_beat(100 + base + b, b % 4, 1, 1));
        wait_sent(base + 8, 100, "first pass");
        wait_cycles(4);
        first = cycle + 2;
        second = first + gap;
        schedule(first - 1, ACTION_RETRY, 0);
        schedule(second - 1, ACTION_RETRY, 0);
        schedule(second - 1, ACTION_ACK, base - 1 + advance);
        wait_cycles(60);
        check_sequence(second + 4, base, advance, 7, $sformatf("second retry %0d edges after the first, ack +%0d",
                                                               gap, advance));
        partner.manual_ack_value = 8'(base + 7);
        wait_window_empty(100, "retry during a replay");
      end
    check_counter(ADDR_REPLAYS, 24, "REPLAYS");
  endtask

  // TEST: ACKNOWLEDGMENT DURING A REPLAY
  task automatic test_ack_replay();
    int base;
    int retry;
    int acked;
    int numbers[$];
    int previous;
    string text;
    egress_setup();
    for (int delay = 0; delay <= 8; delay++) begin
      base = egress_sent.size();
      for (int b = 0; b < 6; b++)
        egress_queue.push_back(egress_beat(300 + base + b, b % 4, b % 2 == 0, b % 2 == 1));
      wait_sent(base + 6, 100, "first pass");
      wait_cycles(4);
      retry = cycle + 2;
      acked = retry + delay;
      schedule(retry - 1, ACTION_RETRY, 0);
      schedule(acked - 1, ACTION_ACK, base + 3);
      wait_cycles(60);
      data_after(retry + 4, base, numbers);
      text = "";
      foreach (numbers[i])
        text = {text, $sformatf(" %0d", numbers[i])};
      if (numbers.size() == 0 || numbers[numbers.size() - 1] != 5)
        fail($sformatf("ack %0d edges into the replay: replay base +%s does not end at the newest", delay, text));
      previous = -1;
      foreach (numbers[i]) begin
        if (numbers[i] <= previous)
          fail($sformatf("ack %0d edges into the replay: replay base +%s out of order", delay, text));
        else if (numbers[i] > previous + 1 && numbers[i] > 4)
          fail($sformatf("ack %0d edges into the replay: replay base +%s skips an unacknowledged flit", delay, text));
        if (numbers[i] < previous + 1 && previous >= 4)
          fail($sformatf("ack %0d edges into the replay: replay base +%s", delay, text));
        previous = numbers[i];
      end
      foreach (partner.log[i])
        if (partner.log[i].cycle >= acked + 10 && partner.log[i].header.kind == KIND_DATA &&
            int'(8'(partner.log[i].header.seq - 8'(base))) <= 3)
          fail($sformatf("ack %0d edges into the replay: acknowledged flit base + %0d sent %0d edges after the ack",
                         delay, int'(8'(partner.log[i].header.seq - 8'(base))), partner.log[i].cycle - acked));
      partner.manual_ack_value = 8'(base + 5);
      wait_window_empty(100, "acknowledgment during a replay");
    end
  endtask

  // TEST: WINDOW LIMIT
  task automatic fill_window(string what);
    int last_count;
    int still;
    hold_rise_cycle = -1;
    for (int b = 0; b < 300; b++)
      egress_queue.push_back(egress_beat(1000 + egress_grants + b, b % 4, 1, 1));
    last_count = -1;
    still = 0;
    while (still < 40) begin
      still = (egress_sent.size() == last_count) ? still + 1 : 0;
      last_count = egress_sent.size();
      @(cycle_done);
    end
    $display("%s: hold rose at edge %0d with %0d beats written and %0d granted; %0d unacknowledged at the end",
             what, hold_rise_cycle, hold_rise_written - acked_total, hold_rise_granted - acked_total,
             egress_sent.size() - acked_total);
    if (hold_rise_cycle < 0)
      fail($sformatf("%s: xbo_hold never rose", what));
    if (egress_sent.size() - acked_total > WINDOW_LIMIT)
      fail($sformatf("%s: window of %0d", what, egress_sent.size() - acked_total));
    if (egress_sent.size() - acked_total < WINDOW_LIMIT - 8)
      fail($sformatf("%s: hold stopped the window at %0d, below 248 - 8", what, egress_sent.size() - acked_total));
  endtask

  task automatic test_window();
    int base;
    int retry;
    int counts[256];
    int target;
    egress_setup();
    egress_credit_check = 0;

    // Grants at every edge with no acknowledgment
    fill_window("grant delay 4");
    foreach (counts[i])
      counts[i] = 0;
    foreach (partner.log[i])
      if (partner.log[i].header.kind == KIND_DATA)
        counts[partner.log[i].header.seq]++;
    for (int s = 0; s < egress_sent.size(); s++)
      if (counts[s] != 1)
        fail($sformatf("flit %0d sent %0d times before any retry", s, counts[s]));

    // Replay the whole window: every entry still holds its own beat
    retry = cycle + 2;
    schedule(retry - 1, ACTION_RETRY, 0);
    wait_cycles(400);
    check_sequence(retry + 4, 0, 0, egress_sent.size() - 1, "replay of the full window");

    // Acknowledgment lagging by up to 230 across the sequence wrap
    egress_queue.delete();
    for (int b = 0; b < 700; b++)
      egress_queue.push_back(egress_beat(5000 + b, b % 4, 1, 1));
    while (egress_queue.size() > 0) begin
      target = egress_checked - 230 - random_below(20);
      if (target > acked_total)
        partner.manual_ack_value = 8'(target - 1);
      wait_cycles(8);
      if (cycle > watchdog_cycles - 1000)
        return;
    end
    partner.manual_ack = 0;
    wait_window_empty(1000, "after the wrap");

    // Grants arriving the longest time after the hold that the interface allows
    partner.manual_ack = 1;
    partner.manual_ack_value = 8'(acked_total - 1);
    xbo_delay = 8;
    fill_window("grant delay 8");
    partner.manual_ack = 0;
    wait_window_empty(1000, "after the long grant delay");
    $display("largest window %0d", window_worst);
  endtask

  // TEST: INGRESS PATH
  task automatic test_ingress();
    logic [31:0] rdata;
    int issue;
    int streak;
    int best_streak;
    int misses_before;
    start_link(40);
    wait_until_up(2000, "bring-up");
    program_routes(16);

    // Requests fill with no grant, then drain
    grant_enable = 0;
    for (int c = 0; c < 40; c++)
      partner.enqueue_cell(c % 4, 16'(c % 8 == 5 ? 0 : c % 8 == 6 ? 1 : c % 16), c, 1 + (c / 4) % 4, c % 7 == 3);
    wait_cycles(300);
    grant_enable = 1;
    wait_idle(2000, "requests with no grant");

    // One VC alone is granted at every edge
    grant_vc_mask = 4'b0100;
    for (int c = 0; c < 12; c++)
      partner.enqueue_cell(2, 16'(c % 5), 100 + c, 2);
    streak = 0;
    best_streak = 0;
    for (int i = 0; i < 200; i++) begin
      streak = (xbi_gnt_valid === 1'b1) ? streak + 1 : 0;
      if (streak > best_streak)
        best_streak = streak;
      @(cycle_done);
    end
    if (best_streak < 8)
      fail($sformatf("one VC granted on at most %0d edges in a row", best_streak));
    grant_vc_mask = 4'hF;
    wait_idle(2000, "one VC");

    // Cut-through: flit sampled at edge 1, head on xbi at edge 8; egress beat on the pins two edges after xbo
    for (int c = 0; c < 4; c++) begin
      partner.enqueue_cell(c, 16'(c), 200 + c, 1);
      probe_data = head_data(16'(c), 200 + c, c, 1);
      probe_armed = 1;
      xbi_latency_seen = -1;
      wait_cycles(30);
      if (xbi_latency_seen != 8)
        fail($sformatf("head sampled at edge 1 on xbi at edge %0d, expected 8", xbi_latency_seen));
    end
    egress_latency_check = 1;
    for (int c = 0; c < 6; c++) begin
      egress_cells(1, 1);
      wait_cycles(20);
    end
    egress_latency_check = 0;

    // Route write, then a head sampled at the edge after the response
    for (int round = 0; round < 4; round++) begin
      logic [3:0] entry;
      entry = (round == 2) ? 4'b0011 : {1'b1, 3'(round + 3)};
      wait_cycles(4);
      issue = cycle;
      route_table[9] = entry;
      fork
        cfg_write_register(ADDR_ROUTE + 9, {28'd0, entry});
        begin
          while (cycle < issue + 1)
            @(cycle_done);
          partner.enqueue_cell(round % 4, 16'h0009 + 16'(route_rows * round), 300 + round, 2);
        end
      join
      wait_cycles(20);
    end
    wait_idle(2000, "route writes");

    // Framing: a head inside an open cell, a body beat with no cell, a cell with no route
    misses_before = ref_route_misses;
    begin
      beat_t beat;
      partner.enqueue_cell(3, 16'd2, 400, 1);
      beat.vc = 2'd3;
      beat.err = 0;
      beat.data = head_data(16'd3, 401, 3, 3);
      beat.sop = 1;
      beat.eop = 0;
      partner.enqueue(beat);
      beat.data = head_data(16'd4, 402, 3, 1);
      beat.eop = 1;
      partner.enqueue(beat);
      beat.data = beat_pattern(401, 1, 3);
      beat.sop = 0;
      beat.eop = 0;
      partner.enqueue(beat);
      beat.eop = 1;
      partner.enqueue(beat);
      beat.vc = 2'd1;
      beat.data = beat_pattern(403, 1, 1);
      partner.enqueue(beat);
      partner.enqueue_cell(0, 16'd5, 404, 3);
      partner.enqueue_cell(1, 16'd6, 405, 2);
      partner.enqueue_cell(1, 16'd13, 406, 1);
    end
    wait_idle(2000, "framing");
    check_counter(ADDR_ROUTE_MISSES, ref_route_misses, "ROUTE_MISSES");
    check_counter(ADDR_FRAME_ERRORS, ref_frame_errors, "FRAME_ERRORS");
    if (ref_route_misses - misses_before != 3 || ref_frame_errors != 2)
      fail($sformatf("stimulus: %0d route misses and %0d framing errors, expected 3 and 2",
                     ref_route_misses - misses_before, ref_frame_errors));

    // Link errors: a corrupted flit, a flit ahead, a reserved kind, a flit lost toward the partner
    partner.corrupt_new_data = 1;
    for (int c = 0; c < 4; c++)
      partner.enqueue_cell(c, 16'(c), 500 + c, 2);
    wait_idle(2000, "corrupted flit");
    partner.skip_new_data = 1;
    for (int c = 0; c < 4; c++)
      partner.enqueue_cell(c, 16'(c), 510 + c, 2);
    wait_idle(2000, "flit ahead");
    partner.reserved_next = 1;
    wait_cycles(20);
    cfg_read(ADDR_PORT_STATUS, rdata);
    if (rdata !== 32'h0000_000A)
      fail($sformatf("PORT_STATUS 0x%h after a lost flit, expected 0x0a (up, retry request outstanding)", rdata));
    partner.enqueue_cell(0, 16'd1, 520, 1);
    wait_idle(2000, "after the reserved kind");
    cfg_read(ADDR_PORT_STATUS, rdata);
    if (rdata !== 32'h0000_0002)
      fail($sformatf("PORT_STATUS 0x%h after a flit in order, expected 0x02", rdata));
    partner.lose_received = 1;
    egress_cells(4, 2);
    wait_idle(2000, "flit lost toward the partner");
    check_counters("link errors");
    check_counter(ADDR_REPLAYS, ref_retries_heard, "REPLAYS");
    if (ref_crc_errors != 2 || ref_seq_errors == 0 || ref_retry_requests != 3 || ref_retries_heard != 1)
      fail($sformatf("stimulus: %0d CRC errors, %0d ahead, %0d retry requests, %0d heard", ref_crc_errors,
                     ref_seq_errors, ref_retry_requests, ref_retries_heard));

    // A partner past its credits: the beats that find the queue full are dropped without credit
    grant_enable = 0;
    partner.obey_credits = 0;
    for (int c = 0; c < 66; c++)
      partner.enqueue_cell(0, 16'd2, 600 + c, 1);
    wait_cycles(120);
    partner.obey_credits = 1;
    grant_enable = 1;
    wait_idle(2000, "full queue");
    check_counter(ADDR_FRAME_ERRORS, ref_frame_errors, "FRAME_ERRORS after a full queue");
    wait_cycles(20);
    check_full_credit("ingress");
  endtask

  // TEST: REGISTERS
  task automatic clear_counter(int address, string what);
    logic [31:0] rdata;
    cfg_access(1, address, 32'hA5A5_0000 | 32'(address), rdata);
    check_counter(address, 0, {what, " after a write"});
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    int states[$];
    bit seen_replay;
    int start;
    int first_copy;
    int second_copy;
    int sent_cycle;
    int low;
    int high;
    int middle;
    int unmapped[5] = '{'h00A, 'h00F, 'h100, 'h7FF, 'hFFF};
    line_to_port = 30;
    line_to_partner = 30;
    start_link(100000);

    // Reset values, read in the quiet time
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0020, "PORT_STATUS in the quiet time");
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd512, "RETRY_TIMEOUT");
    for (int a = ADDR_CRC_ERRORS; a <= ADDR_RETRY_REQUESTS; a++)
      cfg_expect(a, 32'd0, "counter after reset");
    cfg_expect(ADDR_LINK_QUIET, 32'd256, "LINK_QUIET");
    cfg_expect(ADDR_ROUTE, 32'd0, "ROUTE[0]");
    cfg_expect(ADDR_ROUTE + route_entries - 1, 32'd0, "last ROUTE entry");
    foreach (unmapped[i])
      cfg_expect(unmapped[i], 32'd0, "address with no register");

    // Read-only registers ignore writes
    cfg_write_register(ADDR_PORT_ID, 32'hFFFF_FFFF);
    cfg_expect(ADDR_PORT_ID, 32'h5350_0000 + 32'(route_entries), "PORT_ID after a write");
    cfg_write_register(ADDR_PORT_STATUS, 32'hFFFF_FFFF);
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0020, "PORT_STATUS after a write");

    // First init flit LINK_QUIET cycles after the reset ends; the exact edge is judged in reset_edges
    while (heard_first_cycle < 0)
      @(cycle_done);
    if (heard_first_cycle - reset_release_cycle < 256 || heard_first_cycle - reset_release_cycle > 257)
      fail($sformatf("first init flit %0d edges after the reset ends, LINK_QUIET is 256",
                     heard_first_cycle - reset_release_cycle));
    wait_cycles(4);
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0000, "PORT_STATUS after the quiet time, nothing received");

    // INIT, SEEN, UP as the partner starts
    partner.state_timer = 2;
    partner.quiet_cycles = 100;
    start = cycle;
    while (!(link_up === 1'b1) && cycle - start < 1000) begin
      cfg_read(ADDR_PORT_STATUS, rdata);
      if (states.size() == 0 || states[states.size() - 1] != int'(rdata))
        states.push_back(int'(rdata));
    end
    wait_until_up(1000, "bring-up");
    cfg_read(ADDR_PORT_STATUS, rdata);
    states.push_back(int'(rdata));
    if (states.size() < 3 || states[0] != 0 || states[1] != 1 || states[states.size() - 1] != 2)
      fail($sformatf("PORT_STATUS went through %p, expected 0, 1 and 2", states));

    // Read-write registers keep bits 15:0
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'hFFFF_1234);
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'h0000_1234, "RETRY_TIMEOUT");
    cfg_write_register(ADDR_LINK_QUIET, 32'h5A5A_0140);
    cfg_expect(ADDR_LINK_QUIET, 32'h0000_0140, "LINK_QUIET");

    // Route table: entries past ROUTE_ENTRIES read 0, PORT_ID gives their number
    low = 1;
    high = 512;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      cfg_write_register(ADDR_ROUTE + middle - 1, 32'h0000_000B);
      cfg_read(ADDR_ROUTE + middle - 1, rdata);
      if (rdata == 32'h0000_000B)
        low = middle;
      else
        high = middle - 1;
      cfg_write_register(ADDR_ROUTE + middle - 1, 32'd0);
    end
    if (low != route_entries)
      fail($sformatf("route table holds %0d entries, PORT_ID says %0d", low, route_entries));
    for (int i = 0; i < route_entries; i++)
      cfg_write_register(ADDR_ROUTE + i, 32'hFFFF_FFF0 | 32'((i * 7) % 16));
    for (int i = 0; i < route_entries; i++)
      cfg_expect(ADDR_ROUTE + i, 32'((i * 7) % 16), $sformatf("ROUTE[%0d]", i));
    cfg_write_register(ADDR_ROUTE + route_entries, 32'h0000_000F);
    cfg_expect(ADDR_ROUTE + route_entries, 32'd0, "ROUTE past the table");
    for (int i = 0; i < route_entries; i++)
      route_table[i] = 4'((i * 7) % 16);

    // Counters: events counted, any write clears
    partner.corrupt_next = 5;
    wait_cycles(10);
    partner.enqueue_cell(0, 16'd1, 1, 1);
    partner.skip_new_data = 1;
    partner.enqueue_cell(1, 16'd1, 2, 2);
    partner.enqueue_cell(2, 16'd5, 3, 2);
    begin
      beat_t beat;
      beat.data = beat_pattern(4, 1, 3);
      beat.vc = 2'd3;
      beat.sop = 0;
      beat.eop = 1;
      beat.err = 0;
      partner.enqueue(beat);
    end
    partner.lose_received = 1;
    egress_cells(3, 1);
    wait_idle(3000, "counter events");
    check_counters("counters");
    check_counter(ADDR_REPLAYS, ref_retries_heard, "REPLAYS");
    if (ref_crc_errors == 0 || ref_seq_errors == 0 || ref_route_misses == 0 || ref_frame_errors == 0 ||
        ref_retries_heard == 0 || ref_retry_requests == 0)
      fail("stimulus: a counter has no event");
    clear_counter(ADDR_CRC_ERRORS, "CRC_ERRORS");
    clear_counter(ADDR_SEQ_ERRORS, "SEQ_ERRORS");
    clear_counter(ADDR_ROUTE_MISSES, "ROUTE_MISSES");
    clear_counter(ADDR_FRAME_ERRORS, "FRAME_ERRORS");
    clear_counter(ADDR_REPLAYS, "REPLAYS");
    clear_counter(ADDR_RETRY_REQUESTS, "RETRY_REQUESTS");
    ref_crc_errors = 0;
    ref_seq_errors = 0;
    ref_route_misses = 0;
    ref_frame_errors = 0;
    ref_retry_requests = 0;
    ref_retries_heard = 0;

    // Replay active and hold while a long replay runs
    partner.manual_ack = 1;
    partner.manual_ack_value = 8'(acked_total - 1);
    partner.auto_retry = 0;
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd0);
    for (int b = 0; b < 120; b++)
      egress_queue.push_back(egress_beat(2000 + b, b % 4, 1, 1));
    wait_sent(egress_sent.size() + egress_queue.size(), 1000, "long window");
    schedule(cycle + 1, ACTION_RETRY, 0);
    seen_replay = 0;
    for (int i = 0; i < 30; i++) begin
      cfg_read(ADDR_PORT_STATUS, rdata);
      if (rdata == 32'h0000_0016)
        seen_replay = 1;
      else if (rdata != 32'h0000_0002)
        fail($sformatf("PORT_STATUS 0x%h around a replay", rdata));
    end
    if (!seen_replay)
      fail("PORT_STATUS never showed the replay and its hold (0x16)");
    wait_cycles(200);
    partner.manual_ack_value = 8'(egress_checked - 1);
    wait_window_empty(1000, "long replay");
    partner.manual_ack = 0;
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0002, "PORT_STATUS after the replay");

    // Retry timer: a replay RETRY_TIMEOUT cycles after the acknowledgment stops, none with 0
    partner.log.delete();
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd150);
    partner.lose_received = 1;
    egress_cells(1, 1);
    wait_cycles(300);
    first_copy = -1;
    second_copy = -1;
    foreach (partner.log[i])
      if (partner.log[i].header.kind == KIND_DATA) begin
        if (first_copy < 0)
          first_copy = partner.log[i].cycle;
        else if (second_copy < 0)
          second_copy = partner.log[i].cycle;
      end
    if (first_copy < 0 || second_copy < 0 || second_copy - first_copy < 150 || second_copy - first_copy > 150 + 20)
      fail($sformatf("timer replay %0d edges after the lost flit, RETRY_TIMEOUT 150", second_copy - first_copy));
    wait_idle(1000, "timer replay");
    partner.log.delete();
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd0);
    partner.lose_received = 1;
    egress_cells(1, 1);
    wait_cycles(1500);
    sent_cycle = 0;
    foreach (partner.log[i])
      if (partner.log[i].header.kind == KIND_DATA)
        sent_cycle++;
    if (sent_cycle != 1)
      fail($sformatf("flit sent %0d times with the retry timer off", sent_cycle));
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd150);
    wait_idle(1000, "timer back on");
    check_counter(ADDR_REPLAYS, 3, "REPLAYS after a requested replay and two timer replays");

    // LOST, then the reset by the top; LINK_QUIET written in the quiet time takes effect
    partner.restart();
    while (link_up === 1'b1)
      @(cycle_done);
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0003, "PORT_STATUS after the link is lost");
    while (!(reset_remaining == 0 && reset_countdown < 0 && rst_n === 1'b1))
      @(cycle_done);
    wait_cycles(4);
    cfg_write_register(ADDR_LINK_QUIET, 32'd100);
    cfg_expect(ADDR_PORT_STATUS, 32'h0000_0020, "PORT_STATUS in the quiet time");
    while (heard_first_cycle < 0)
      @(cycle_done);
    if (heard_first_cycle - reset_release_cycle < 100 || heard_first_cycle - reset_release_cycle > 101)
      fail($sformatf("first init flit %0d edges after the reset ends, LINK_QUIET written to 100",
                     heard_first_cycle - reset_release_cycle));
    wait_until_up(2000, "after the loss");
    cfg_write_register(ADDR_LINK_QUIET, 32'd300);
    port_reset();
    cfg_expect(ADDR_LINK_QUIET, 32'd256, "LINK_QUIET after a reset");
    wait_until_up(3000, "after the last reset");
  endtask

  // TEST: THE EDGES AROUND A PORT RESET
  task automatic check_first_init(string what);
    header_t header;
    while (heard_first_cycle < 0)
      @(cycle_done);
    header = pcs_tx_hdr;
    if (heard_first_cycle - reset_release_cycle != 256 + 1)
      fail($sformatf("%s: first flit %0d edges after the first edge that samples rst_n high, expected LINK_QUIET + 1",
                     what, heard_first_cycle - reset_release_cycle));
    if (header.kind != KIND_INIT)
      fail($sformatf("%s: first flit after the quiet time has kind %0d, not init", what, header.kind));
  endtask

  task automatic test_reset_edges();
    logic [31:0] port_id;
    line_to_port = 5;
    line_to_partner = 5;
    reset_output_checks = 1;
    start_link(20);
    port_id = 32'h5350_0000 + 32'(route_entries);
    check_first_init("bring-up");
    wait_until_up(2000, "bring-up");
    program_routes(8);

    for (int round = 0; round < 2; round++) begin
      grant_enable = 0;
      for (int c = 0; c < 8; c++)
        partner.enqueue_cell(c % 4, 16'(c % 4), 10 * round + c, 2);
      egress_cells(6, 2);
      wait_cycles(60 + 3 * round);

      // First edge that samples rst_n low: the port still runs and takes an access, whose response would fall at
      // the next edge, the first with the units in reset
      reset_countdown = 1;
      while (reset_assert_cycle != cycle + 1)
        @(cycle_done);
      cfg_valid <= 1'b1;
      cfg_write <= 1'b0;
      cfg_addr <= 12'(ADDR_PORT_ID);
      cfg_response_seen = 0;
      @(cycle_done);
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      if (link_up !== 1'b1 || pcs_tx_valid !== 1'b1 || req_valid[0] !== 4'hF)
        fail($sformatf("reset at the first edge that samples rst_n low: link_up %b, pcs_tx_valid %b, xbi_req0_valid %b",
                       link_up, pcs_tx_valid, req_valid[0]));
      @(cycle_done);
      if (cfg_response_seen)
        fail("response to an access sampled at the first edge that samples rst_n low");
      if (outputs_not_reset() != "")
        fail($sformatf("outputs not at their reset value at the second edge that samples rst_n low:%s",
                       outputs_not_reset()));

      // An access sampled at the first edge that samples rst_n high is lost; the one at the next edge is served
      while (reset_release_cycle != cycle + 1)
        @(cycle_done);
      cfg_valid <= 1'b1;
      cfg_addr <= 12'(ADDR_LINK_QUIET);
      cfg_response_seen = 0;
      @(cycle_done);
      cfg_addr <= 12'(ADDR_PORT_ID);
      @(cycle_done);
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      if (cfg_response_seen)
        fail("response to an access sampled at the first edge that samples rst_n high");
      @(cycle_done);
      if (!cfg_response_seen || cfg_response_cycle != reset_release_cycle + 2 || cfg_response_data !== port_id)
        fail($sformatf("access at the second edge that samples rst_n high: response %b at %0d, 0x%h, not 0x%h at %0d",
                       cfg_response_seen, cfg_response_cycle, cfg_response_data, port_id, reset_release_cycle + 2));

      grant_enable = 1;
      check_first_init($sformatf("reset %0d", round + 1));
      wait_until_up(2000, "after the reset");
      program_routes(8);
    end
    for (int c = 0; c < 8; c++)
      partner.enqueue_cell(c % 4, 16'(c % 4), 100 + c, 2);
    egress_cells(6, 2);
    wait_idle(2000, "after the resets");
  endtask

  // TEST: RANDOM TRAFFIC WITH LOSSES BOTH WAYS
  task automatic test_traffic();
    int tag;
    line_to_port = 3;
    line_to_partner = 3;
    partner.retry_timeout = 150;
    start_link(40);
    wait_until_up(2000, "bring-up");
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd200);
    program_routes(16);
    grant_percent = 70;
    tag = 0;
    for (int i = 0; i < 14000; i++) begin
      if (partner.send_queue.size() < 8 && random_below(100) < 30) begin
        partner.enqueue_cell(random_below(4), 16'(random_below(16) + route_rows * random_below(3)), tag,
                             1 + random_below(4), random_below(20) == 0);
        tag++;
      end
      if (egress_queue.size() < 8 && random_below(100) < 35)
        egress_cells(1, 1 + random_below(4));
      case (random_below(400))
        0: partner.corrupt_new_data = 1;
        1: partner.skip_new_data = 1;
        2: partner.corrupt_next = 1 + random_below(3);
        3: partner.lose_received = 1;
        4: partner.reserved_next = 1;
        5: partner.drain = 0;
        6: partner.drain = 1;
        7: grant_percent = 5;
        8: grant_percent = 70;
        default: ;
      endcase
      @(cycle_done);
    end
    partner.drain = 1;
    grant_percent = 100;
    wait_idle(6000, "random traffic");
    check_counters("random traffic");
    check_full_credit("random traffic");
    $display("random traffic: %0d CRC errors, %0d ahead, %0d retry requests sent, %0d replays by the partner",
             ref_crc_errors, ref_seq_errors, ref_retry_requests, partner.replays_started);
  endtask

  // TEST: RESETS DURING TRAFFIC
  task automatic test_resets();
    int tag;
    line_to_port = 5;
    line_to_partner = 5;
    partner.retry_timeout = 150;
    partner.lost_cycles = 30;
    start_link(60);
    tag = 0;
    for (int round = 0; round < 6; round++) begin
      wait_until_up(3000, $sformatf("round %0d", round));
      program_routes(16);
      for (int i = 0; i < 300 + 97 * round; i++) begin
        if (partner.send_queue.size() < 8 && random_below(100) < 40) begin
          partner.enqueue_cell(random_below(4), 16'(random_below(16)), tag, 1 + random_below(4));
          tag++;
        end
        if (egress_queue.size() < 8 && random_below(100) < 40)
          egress_cells(1, 1 + random_below(4));
        if (round == 3 && i == 200)
          partner.lose_received = 1;
        @(cycle_done);
      end

      // Reset with cells half through, by the top or by the partner's restart
      egress_queue.delete();
      if (round % 2 == 0) begin
        port_reset();
        if (round == 2) begin
          wait_cycles(3);
          port_reset();
        end
      end else begin
        partner.restart();
        while (link_up === 1'b1)
          @(cycle_done);
      end
    end
    wait_until_up(3000, "last round");
    program_routes(16);
    for (int c = 0; c < 16; c++)
      partner.enqueue_cell(c % 4, 16'(c), 9000 + c, 1 + c % 4);
    egress_cells(16, 2);
    wait_idle(3000, "after the resets");
    check_full_credit("after the resets");
  endtask

  // TEST: RETRY TIMER SHORTER THAN A REPLAY
  // The partner takes no data flit and sends no retry request, so only the retry timer brings copies
  task automatic timer_copies(int timeout);
    int base;
    int original;
    int copies[$];
    int previous;
    header_t header;
    string text;
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'(timeout));
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'(timeout), "RETRY_TIMEOUT");
    partner.auto_retry = 0;
    partner.lose_received = 1000000;
    tx_log.delete();
    tx_log_enable = 1;
    base = egress_sent.size();
    egress_cells(1, 1);
    wait_sent(base + 1, 100, $sformatf("RETRY_TIMEOUT %0d", timeout));
    original = egress_first_sent[base];
    while (cycle < original + 60)
      @(cycle_done);
    tx_log_enable = 0;

    text = "";
    foreach (tx_log[i]) begin
      header = tx_log[i].header;
      if (header.kind != KIND_DATA || tx_log[i].cycle <= original)
        continue;
      if (header.seq != 8'(base) || tx_log[i].data !== egress_sent[base].data)
        fail($sformatf("RETRY_TIMEOUT %0d: data flit %0d at edge %0d is not a copy of flit %0d", timeout, header.seq,
                       tx_log[i].cycle, 8'(base)));
      copies.push_back(tx_log[i].cycle);
      text = {text, $sformatf(" %0d", tx_log[i].cycle - original)};
    end
    $display("RETRY_TIMEOUT %0d: copies at%s edges after the flit", timeout, text);
    previous = original;
    foreach (copies[i]) begin
      if (copies[i] - previous > timeout + TIMER_SLACK)
        fail($sformatf("RETRY_TIMEOUT %0d: copy %0d edges after the one before", timeout, copies[i] - previous));
      previous = copies[i];
    end
    if (original + 60 - previous > timeout + TIMER_SLACK)
      fail($sformatf("RETRY_TIMEOUT %0d: no copy in the last %0d of 60 edges without acknowledgment", timeout,
                     original + 60 - previous));

    partner.lose_received = 0;
    partner.auto_retry = 1;
    wait_idle(1000, $sformatf("RETRY_TIMEOUT %0d", timeout));
  endtask

  // A reset between the two values, so that the second starts from a fresh link whatever the first left behind
  task automatic test_retry_short_timeout();
    start_link(40);
    wait_until_up(2000, "bring-up");
    timer_copies(1);
    port_reset();
    wait_until_up(2000, "after the reset");
    timer_copies(2);
  endtask

  // TEST: IDLE SEQUENCE NUMBER AFTER A TIMER REPLAY
  // Flits toward the port are corrupted from the edge after the last beat taken on xbo, so the acknowledgment stops
  // and the timer replays. With hold_ack the partner acknowledges nothing until it holds all 17 beats. With late_timer
  // the timer is off while the beats go out, so that no replay holds them back, and is set to 5 at the last grant.
  task automatic idle_seq_round(int span, bit hold_ack, bit late_timer, output bit stuck);
    int base;
    int span_start;
    int acked_cycle;
    int last_data;
    int check_from;
    int copies;
    int checked;
    int wrong;
    int start;
    bit sent [256];
    logic [7:0] next_new;
    header_t header;
    header_t previous;
    string what;
    what = $sformatf("span %0d", span);
    if (hold_ack)
      what = {what, ", acknowledgment held"};
    if (late_timer)
      what = {what, ", timer from the last grant"};
    stuck = 1;
    base = egress_sent.size();
    next_new = 8'(base + 17);
    partner.manual_ack = hold_ack;
    partner.manual_ack_value = 8'(base - 1);
    if (late_timer)
      cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd0);
    tx_log.delete();
    tx_log_enable = 1;
    egress_cells(17, 1);
    start = cycle;
    while (egress_queue.size() > 0) begin
      if (cycle > start + 500) begin
        fail($sformatf("%s: %0d of 17 beats granted", what, 17 - egress_queue.size()));
        return;
      end
      @(cycle_done);
    end
    span_start = cycle + xbo_delay + 1;
    corrupt_rx_from = span_start;
    corrupt_rx_until = span_start + span;
    if (late_timer)
      cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd5);
    while (acked_total < base + 17) begin
      if (hold_ack && partner.expected == next_new)
        partner.manual_ack_value = 8'(next_new - 1);
      if (cycle > span_start + 2000) begin
        fail($sformatf("%s: %0d of 17 beats acknowledged", what, acked_total - base));
        return;
      end
      @(cycle_done);
    end
    stuck = 0;
    acked_cycle = cycle;
    wait_cycles(300);
    tx_log_enable = 0;
    corrupt_rx_from = -1;
    corrupt_rx_until = -1;
    partner.manual_ack = 0;
    if (egress_sample_cycle[base + 16] != span_start - 1)
      fail($sformatf("stimulus, %s: last beat taken at edge %0d, expected %0d", what, egress_sample_cycle[base + 16],
                     span_start - 1));
    if (late_timer && egress_sample_cycle[base + 16] - egress_sample_cycle[base] != 16)
      fail($sformatf("stimulus, %s: 17 beats taken in %0d edges", what,
                     egress_sample_cycle[base + 16] - egress_sample_cycle[base] + 1));

    // Copies during the replays, each after an idle flit that names it
    foreach (sent[s])
      sent[s] = 0;
    copies = 0;
    last_data = -1;
    foreach (tx_log[i]) begin
      header = tx_log[i].header;
      if (header.kind != KIND_DATA)
        continue;
      if (sent[header.seq]) begin
        copies++;
        previous = (i > 0) ? tx_log[i - 1].header : '0;
        if (i > 0 && tx_log[i - 1].cycle == tx_log[i].cycle - 1 && previous.kind == KIND_IDLE &&
            previous.seq != header.seq)
          fail($sformatf("%s: idle flit at edge %0d carries seq %0d, the replayed flit after it is %0d", what,
                         tx_log[i - 1].cycle, previous.seq, header.seq));
      end
      sent[header.seq] = 1;
      if (tx_log[i].cycle >= acked_cycle)
        last_data = tx_log[i].cycle;
    end
    if (copies == 0)
      fail($sformatf("stimulus, %s: no replay", what));

    // Nothing left to replay: every idle flit names the next new number
    if (last_data >= acked_cycle + ACK_REPLAY_LIMIT)
      fail($sformatf("%s: data flit at edge %0d, %0d edges after every flit was acknowledged", what, last_data,
                     last_data - acked_cycle));
    check_from = (last_data + 1 > acked_cycle + ACK_REPLAY_LIMIT) ? last_data + 1 : acked_cycle + ACK_REPLAY_LIMIT;
    checked = 0;
    wrong = 0;
    foreach (tx_log[i]) begin
      header = tx_log[i].header;
      if (tx_log[i].cycle < check_from || header.kind != KIND_IDLE)
        continue;
      checked++;
      if (header.seq != next_new) begin
        if (wrong == 0)
          fail($sformatf("%s: idle flit at edge %0d carries seq %0d, the next new number is %0d (all acknowledged %0d)",
                         what, tx_log[i].cycle, header.seq, next_new, acked_cycle));
        wrong++;
      end
    end
    if (wrong > 0)
      $display("%s: %0d of %0d idle flits after the replay carry a wrong seq", what, wrong, checked);
    if (checked < 250)
      fail($sformatf("%s: only %0d idle flits after the replay", what, checked));
    wait_window_empty(1000, what);
  endtask

  task automatic test_idle_seq_after_replay();
    bit stuck;
    line_to_port = 12;
    line_to_partner = 12;
    start_link(40);
    wait_until_up(2000, "bring-up");
    cfg_write_register(ADDR_RETRY_TIMEOUT, 32'd5);
    cfg_expect(ADDR_RETRY_TIMEOUT, 32'd5, "RETRY_TIMEOUT");
    for (int late_timer = 1; late_timer >= 0; late_timer--)
      for (int hold_ack = 0; hold_ack <= 1; hold_ack++)
        for (int span = 5; span <= 40; span++) begin
          idle_seq_round(span, hold_ack, late_timer, stuck);
          if (stuck)
            return;
        end
  endtask

  task automatic run_test(string name);
    case (name)
      "stale_init": test_stale_init();
      "lost_init": test_lost_init();
      "replay_behind": test_replay_behind();
      "retry_restart": test_retry_restart();
      "ack_replay": test_ack_replay();
      "window": test_window();
      "ingress": test_ingress();
      "registers": test_registers();
      "traffic": test_traffic();
      "resets": test_resets();
      "reset_edges": test_reset_edges();
      "retry_short_timeout": test_retry_short_timeout();
      "idle_seq_after_replay": test_idle_seq_after_replay();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    pcs_rx_valid = 1'b0;
    pcs_rx_data = '0;
    pcs_rx_hdr = '0;
    pcs_rx_crc = '0;
    xbi_gnt_valid = 1'b0;
    xbi_gnt_vc = 2'd0;
    xbo_valid = 1'b0;
    xbo_data = '0;
    xbo_vc = 2'd0;
    xbo_sop = 1'b0;
    xbo_eop = 1'b0;
    xbo_err = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    driven_flit = no_flit();
    line_to_port = 0;
    line_to_partner = 0;
    tamper_init_unseen = 0;
    corrupt_rx_from = -1;
    corrupt_rx_until = -1;
    tx_log_enable = 0;
    reset_countdown = -1;
    reset_remaining = 0;
    reset_on_loss = 1;
    reset_count = 0;
    reset_assert_cycle = -1;
    reset_release_cycle = -1;
    pin_low_previous = 1;
    grant_enable = 1;
    grant_percent = 100;
    grant_vc_mask = 4'hF;
    grant_pointer = 0;
    grants_total = 0;
    xbi_seen = 0;
    xbi_latency_probe = -1;
    xbi_latency_seen = -1;
    probe_armed = 0;
    reset_output_checks = 0;
    egress_enable = 1;
    egress_credit_check = 1;
    xbo_delay = 4;
    egress_grants = 0;
    window_worst = 0;
    window_check = 1;
    egress_latency_check = 0;
    hold_rise_cycle = -1;
    link_up_previous = 0;
    link_up_rises = 0;
    link_up_rise_cycle = -1;
    partner_beats_checked = 0;
    route_entries = 128;
    route_rows = 128;
    random_state = 1;
    for (int i = 0; i < 512; i++)
      route_table[i] = 4'd0;
    for (int i = 0; i < RING; i++) begin
      ack_history[i] = 8'd255;
      retry_history[i] = 0;
      ref_state_history[i] = STATE_INIT;
      grant_history[i] = 0;
      for (int d = 0; d < 3; d++)
        request_valid_history[i][d] = '0;
    end
    partner = new("partner");
    reference_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ingress";
    watchdog_cycles = 400000;
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    run_test(test_name);

    // Credit increments sampled in the last cycles still have their four edges to reach xbo_credit
    wait_cycles(5);
    finish_bench();
  end

endmodule
