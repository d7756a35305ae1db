`timescale 1ns/1ps

module swt_tile_power_cycle_tb;

  localparam int PORTS = 6;
  localparam int ENDPOINTS = 7;
  localparam int UPLINK = 6;
  localparam int VCS = 4;
  localparam int CREDITS = 64;
  localparam int WINDOW = 200;
  localparam int SERIALS = 2048;
  localparam int MAX_FAILURES = 20;
  localparam int MAX_CYCLES = 8000;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_EDGES = 6;
  localparam int REGULATOR_RISE = 20;
  localparam int REGULATOR_FALL = 4;
  // The integration notes leave 10 ns between the fall of power-good and the rail leaving its range, which is
  // 10.6 edges of the 0.943 ns clock.
  localparam int RAIL_LEAD = 11;
  localparam int CLAMP_EDGES = 8;
  localparam int SYNC_EDGES = 2;
  localparam int POWER_CYCLES = 2;
  localparam int OFF_CYCLES = 120;
  localparam int MIN_CELLS_OFF = 10;
  localparam int SHORT_QUIET = 40;
  localparam int TRAFFIC_RATE = 30;
  localparam int READY_RATE = 85;
  localparam int WAIT_LIMIT = 2000;

  // Link header
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;
  localparam int LINK_INIT = 0;
  localparam int LINK_SEEN = 1;
  localparam int LINK_UP = 2;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;

  // Configuration
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_DONE = 4'd3;
  localparam logic [3:0] OPCODE_ERROR = 4'd4;
  localparam int TARGET_TOP = 7;
  localparam int REQUESTS = 1024;

  localparam int PORT_STATUS = 'h001;
  localparam int CRC_ERRORS = 'h003;
  localparam int SEQ_ERRORS = 'h004;
  localparam int ROUTE_MISSES = 'h005;
  localparam int FRAME_ERRORS = 'h006;
  localparam int LINK_QUIET = 'h009;
  localparam int ROUTE_BASE = 'h800;
  localparam int TILE_ID = 'h000;
  localparam int PWR_CTRL = 'h001;
  localparam int PWR_STATUS = 'h002;
  localparam int TILE_PORT_STATUS = 'h004;
  localparam int DRAIN_LIMIT = 'h005;
  localparam int UP_DROPS = 'h006;
  localparam int NULL_BEATS = 'h007;
  localparam int CUT_CELLS = 'h008;
  localparam int CFG_ERRORS = 'h009;
  localparam int STALL_LIMIT = 'h00A;
  localparam int POWER_OFF = 0;
  localparam int POWER_ON = 4;

  // CLOCK
  logic clk_core;
  int cycle;

  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = ~clk_core;
  end

  // PINS
  logic rst_n;
  logic pcs_rx_valid [PORTS];
  logic [255:0] pcs_rx_data [PORTS];
  logic [33:0] pcs_rx_hdr [PORTS];
  logic [31:0] pcs_rx_crc [PORTS];
  wire pcs_tx_valid [PORTS];
  wire [255:0] pcs_tx_data [PORTS];
  wire [33:0] pcs_tx_hdr [PORTS];
  wire [31:0] pcs_tx_crc [PORTS];
  logic up_rx_valid;
  wire up_rx_ready;
  logic [255:0] up_rx_data;
  logic [1:0] up_rx_vc;
  logic up_rx_sop;
  logic up_rx_eop;
  logic up_rx_err;
  logic [2:0] up_rx_dport;
  wire up_tx_valid;
  logic up_tx_ready;
  wire [255:0] up_tx_data;
  wire [1:0] up_tx_vc;
  wire up_tx_sop;
  wire up_tx_eop;
  wire up_tx_err;
  wire vddp_en;
  wire vddp_pgood;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  swt_tile dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .pcs0_rx_valid (pcs_rx_valid[0]),
    .pcs0_rx_data  (pcs_rx_data[0]),
    .pcs0_rx_hdr   (pcs_rx_hdr[0]),
    .pcs0_rx_crc   (pcs_rx_crc[0]),
    .pcs0_tx_valid (pcs_tx_valid[0]),
    .pcs0_tx_data  (pcs_tx_data[0]),
    .pcs0_tx_hdr   (pcs_tx_hdr[0]),
    .pcs0_tx_crc   (pcs_tx_crc[0]),
    .pcs1_rx_valid (pcs_rx_valid[1]),
    .pcs1_rx_data  (pcs_rx_data[1]),
    .pcs1_rx_hdr   (pcs_rx_hdr[1]),
    .pcs1_rx_crc   (pcs_rx_crc[1]),
    .pcs1_tx_valid (pcs_tx_valid[1]),
    .pcs1_tx_data  (pcs_tx_data[1]),
    .pcs1_tx_hdr   (pcs_tx_hdr[1]),
    .pcs1_tx_crc   (pcs_tx_crc[1]),
    .pcs2_rx_valid (pcs_rx_valid[2]),
    .pcs2_rx_data  (pcs_rx_data[2]),
    .pcs2_rx_hdr   (pcs_rx_hdr[2]),
    .pcs2_rx_crc   (pcs_rx_crc[2]),
    .pcs2_tx_valid (pcs_tx_valid[2]),
    .pcs2_tx_data  (pcs_tx_data[2]),
    .pcs2_tx_hdr   (pcs_tx_hdr[2]),
    .pcs2_tx_crc   (pcs_tx_crc[2]),
    .pcs3_rx_valid (pcs_rx_valid[3]),
    .pcs3_rx_data  (pcs_rx_data[3]),
    .pcs3_rx_hdr   (pcs_rx_hdr[3]),
    .pcs3_rx_crc   (pcs_rx_crc[3]),
    .pcs3_tx_valid (pcs_tx_valid[3]),
    .pcs3_tx_data  (pcs_tx_data[3]),
    .pcs3_tx_hdr   (pcs_tx_hdr[3]),
    .pcs3_tx_crc   (pcs_tx_crc[3]),
    .pcs4_rx_valid (pcs_rx_valid[4]),
    .pcs4_rx_data  (pcs_rx_data[4]),
    .pcs4_rx_hdr   (pcs_rx_hdr[4]),
    .pcs4_rx_crc   (pcs_rx_crc[4]),
    .pcs4_tx_valid (pcs_tx_valid[4]),
    .pcs4_tx_data  (pcs_tx_data[4]),
    .pcs4_tx_hdr   (pcs_tx_hdr[4]),
    .pcs4_tx_crc   (pcs_tx_crc[4]),
    .pcs5_rx_valid (pcs_rx_valid[5]),
    .pcs5_rx_data  (pcs_rx_data[5]),
    .pcs5_rx_hdr   (pcs_rx_hdr[5]),
    .pcs5_rx_crc   (pcs_rx_crc[5]),
    .pcs5_tx_valid (pcs_tx_valid[5]),
    .pcs5_tx_data  (pcs_tx_data[5]),
    .pcs5_tx_hdr   (pcs_tx_hdr[5]),
    .pcs5_tx_crc   (pcs_tx_crc[5]),
    .up_rx_valid   (up_rx_valid),
    .up_rx_ready   (up_rx_ready),
    .up_rx_data    (up_rx_data),
    .up_rx_vc      (up_rx_vc),
    .up_rx_sop     (up_rx_sop),
    .up_rx_eop     (up_rx_eop),
    .up_rx_err     (up_rx_err),
    .up_rx_dport   (up_rx_dport),
    .up_tx_valid   (up_tx_valid),
    .up_tx_ready   (up_tx_ready),
    .up_tx_data    (up_tx_data),
    .up_tx_vc      (up_tx_vc),
    .up_tx_sop     (up_tx_sop),
    .up_tx_eop     (up_tx_eop),
    .up_tx_err     (up_tx_err),
    .vddp_en       (vddp_en),
    .vddp_pgood    (vddp_pgood),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGULATOR
  logic regulator_fault;

  swt_vddp_regulator u_regulator (
    .clk         (clk_core),
    .enable      (vddp_en === 1'b1),
    .fault       (regulator_fault),
    .rise_cycles (REGULATOR_RISE),
    .fall_cycles (REGULATOR_FALL),
    .pgood       (vddp_pgood)
  );

  // BENCH STATE
  int seed;
  int failures;
  bit checking;
  bit traffic_on;

  // power
  bit rail_on;
  int pgood_low_edges;
  int unpowered_edges;
  bit power_request;
  bit fault_expected;
  logic vddp_en_last;
  int vddp_rises;
  int vddp_falls;
  int cells_while_off;
  int off_windows;

  // cells by source, output and VC
  int sent [ENDPOINTS][ENDPOINTS][VCS];
  int arrived [ENDPOINTS][ENDPOINTS][VCS];
  int cells_sent;
  int cells_delivered;
  bit open_valid [ENDPOINTS][VCS];
  logic [15:0] open_tag [ENDPOINTS][VCS];
  int open_beats [ENDPOINTS][VCS];
  int open_index [ENDPOINTS][VCS];

  // link partners
  int link_state [PORTS];
  logic [7:0] next_seq [PORTS];
  logic [7:0] ack_received [PORTS];
  logic [7:0] expected [PORTS];
  int last_ack_progress [PORTS];
  int credits [PORTS][VCS];
  logic [7:0] credit_last [PORTS][VCS];
  logic [7:0] credit_count [PORTS][VCS];
  logic [1:0] credit_vc [PORTS];
  int vc_pointer [PORTS];
  bit cell_active [PORTS][VCS];
  logic [15:0] cell_tag [PORTS][VCS];
  int cell_dest [PORTS][VCS];
  int cell_beats [PORTS][VCS];
  int cell_index [PORTS][VCS];
  int old_copies;

  // uplink toward the tile
  localparam int UP_NONE = 0;
  localparam int UP_REQUEST = 1;
  localparam int UP_CELL = 2;
  int up_kind;
  int up_request;
  logic [15:0] up_tag;
  int up_dest;
  int up_beats;
  int up_index;
  logic [1:0] up_vc;
  bit up_ready_seen;
  int cells_to_send [$];

  // configuration requests
  logic [3:0] request_opcode [REQUESTS];
  int request_target [REQUESTS];
  logic [11:0] request_address [REQUESTS];
  logic [31:0] request_wdata [REQUESTS];
  logic [1:0] request_vc [REQUESTS];
  bit request_done [REQUESTS];
  bit request_error [REQUESTS];
  logic [31:0] request_rdata [REQUESTS];
  int requests_posted;
  int requests_issued;
  int requests_answered;
  int error_responses;

  // X reports, one per signal
  bit reported [512];

  function automatic void fail(string message);
    failures++;
    $display("power cycle: FAIL at cycle %0d, %0s", cycle, message);
  endfunction

  function automatic int below(int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // CRC-32
  logic [31:0] crc_table [256];

  initial begin
    for (int n = 0; n < 256; n++) begin
      logic [31:0] value;
      value = 32'(n) << 24;
      for (int b = 0; b < 8; b++)
        value = value[31] ? ((value << 1) ^ CRC_POLYNOMIAL) : (value << 1);
      crc_table[n] = value;
    end
  end

  // Two leading bits one at a time, then 36 bytes by table
  function automatic logic [31:0] link_crc(logic [33:0] header, logic [255:0] data);
    logic [289:0] message;
    logic [31:0] crc;
    message = {header, data};
    crc = 32'hFFFF_FFFF;
    for (int i = 289; i >= 288; i--)
      crc = (crc << 1) ^ ((crc[31] ^ message[i]) ? CRC_POLYNOMIAL : 32'd0);
    for (int b = 35; b >= 0; b--)
      crc = (crc << 8) ^ crc_table[crc[31:24] ^ message[b*8 +: 8]];
    return crc;
  endfunction

  // CELLS
  // tag of source, VC and stream number
  function automatic logic [255:0] cell_beat(logic [15:0] tag, int dest, int beats, int index);
    logic [255:0] value;
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = {tag, 5'(dest), 8'(index), 3'(w)} * 32'h9E37_79B1;
      value[32*w +: 32] = word ^ (word >> 15);
    end
    if (index == 0) begin
      value[255:240] = 16'(dest);
      value[239:236] = 4'd0;
      value[235:234] = 2'(beats - 1);
      value[233:218] = tag;
    end
    return value;
  endfunction

  function automatic logic [15:0] new_cell(int source, int vc, int dest);
    logic [15:0] tag;
    tag = {3'(source), 2'(vc), 11'(sent[source][dest][vc] % SERIALS)};
    sent[source][dest][vc]++;
    cells_sent++;
    return tag;
  endfunction

  function automatic void start_partner_cell(int port, int vc, int dest);
    cell_active[port][vc] = 1;
    cell_tag[port][vc] = new_cell(port, vc, dest);
    cell_dest[port][vc] = dest;
    cell_beats[port][vc] = 1 + below(4);
    cell_index[port][vc] = 0;
  endfunction

  function automatic void queue_uplink_cell(int vc, int dest);
    cells_to_send.push_back(dest * VCS + vc);
  endfunction

  function automatic void beat_arrived(int out, int vc, bit sop, bit eop, bit err, logic [255:0] data);
    logic [15:0] tag;
    int source;
    int serial;
    if (sop) begin
      if (open_valid[out][vc])
        fail($sformatf("output %0d vc %0d: head before the tail of cell 0x%h", out, vc, open_tag[out][vc]));
      tag = data[233:218];
      source = tag[15:13];
      serial = tag[10:0];
      if ($isunknown(data[255:218]) || source >= ENDPOINTS || data[255:240] != 16'(out) || tag[12:11] != 2'(vc)) begin
        fail($sformatf("output %0d vc %0d: head 0x%h belongs to no cell sent here", out, vc, data[255:218]));
        open_valid[out][vc] = 0;
        return;
      end
      if (serial != arrived[source][out][vc] % SERIALS)
        fail($sformatf("output %0d vc %0d: cell %0d from %0d arrived, expected cell %0d", out, vc, serial, source,
                       arrived[source][out][vc] % SERIALS));
      open_valid[out][vc] = 1;
      open_tag[out][vc] = tag;
      open_beats[out][vc] = int'(data[235:234]) + 1;
      open_index[out][vc] = 0;
    end
    if (!open_valid[out][vc]) begin
      fail($sformatf("output %0d vc %0d: beat with no open cell", out, vc));
      return;
    end
    tag = open_tag[out][vc];
    if (data !== cell_beat(tag, out, open_beats[out][vc], open_index[out][vc]) ||
        sop !== (open_index[out][vc] == 0) || eop !== (open_index[out][vc] == open_beats[out][vc] - 1) ||
        err !== 1'b0)
      fail($sformatf("output %0d vc %0d: beat %0d of cell 0x%h wrong, sop %b eop %b err %b data %h", out, vc,
                     open_index[out][vc], tag, sop, eop, err, data));
    open_index[out][vc]++;
    if (eop || open_index[out][vc] == open_beats[out][vc]) begin
      open_valid[out][vc] = 0;
      arrived[tag[15:13]][out][vc]++;
      cells_delivered++;
      if (!rail_on)
        cells_while_off++;
    end
  endfunction

  function automatic int cells_outstanding();
    int count;
    count = 0;
    for (int s = 0; s < ENDPOINTS; s++)
      for (int o = 0; o < ENDPOINTS; o++)
        for (int v = 0; v < VCS; v++)
          count += sent[s][o][v] - arrived[s][o][v];
    return count;
  endfunction

  // LINK PARTNERS
  function automatic int unacknowledged(int port);
    return int'(8'(next_seq[port] - ack_received[port] - 8'd1));
  endfunction

  function automatic void link_reset(int port);
    link_state[port] = LINK_INIT;
    next_seq[port] = 8'd0;
    ack_received[port] = 8'd255;
    expected[port] = 8'd0;
    last_ack_progress[port] = cycle;
    credit_vc[port] = 2'd0;
    vc_pointer[port] = 0;
    for (int v = 0; v < VCS; v++) begin
      credits[port][v] = 0;
      credit_last[port][v] = 8'd0;
      credit_count[port][v] = 8'(CREDITS);
      cell_active[port][v] = 0;
    end
  endfunction

  // The tile restarts a port's link only after its reset, so only the switched ports may restart, and only
  // with nothing of theirs in flight.
  function automatic void link_restart(int port);
    if (port < 3)
      fail($sformatf("the link of port %0d restarted", port));
    if (unacknowledged(port) != 0)
      fail($sformatf("port %0d restarted with %0d flits unacknowledged", port, unacknowledged(port)));
    for (int v = 0; v < VCS; v++)
      if (cell_active[port][v])
        fail($sformatf("port %0d restarted in the middle of cell 0x%h", port, cell_tag[port][v]));
    link_reset(port);
  endfunction

  // receive
  function automatic void partner_receive(int port);
    logic [33:0] header;
    logic [255:0] data;
    logic [7:0] advance;
    logic [7:0] increment;
    logic [1:0] vc;
    if (pcs_tx_valid[port] !== 1'b1)
      return;
    header = pcs_tx_hdr[port];
    data = pcs_tx_data[port];
    if (pcs_tx_crc[port] !== link_crc(header, data)) begin
      fail($sformatf("port %0d sent a bad CRC, header %h", port, header));
      return;
    end
    if (header[1:0] == 2'd3) begin
      fail($sformatf("port %0d sent a flit of the reserved kind", port));
      return;
    end
    case (link_state[port])
      LINK_INIT: begin
        if (header[1:0] == KIND_INIT)
          link_state[port] = LINK_SEEN;
        return;
      end
      LINK_SEEN: begin
        if (header[1:0] == KIND_INIT && !header[4])
          return;
        link_state[port] = LINK_UP;
        last_ack_progress[port] = cycle;
        if (header[1:0] == KIND_INIT)
          return;
      end
      default: begin
        if (header[1:0] == KIND_INIT) begin
          if (!header[4]) begin
            link_restart(port);
            link_state[port] = LINK_SEEN;
          end
          return;
        end
      end
    endcase

    // acknowledgment and credit
    advance = header[22:15] - ack_received[port];
    if (int'(advance) > unacknowledged(port))
      fail($sformatf("port %0d acknowledged %0d, outside the window after %0d", port, header[22:15],
                     ack_received[port]));
    else if (advance != 8'd0) begin
      ack_received[port] = header[22:15];
      last_ack_progress[port] = cycle;
    end
    vc = header[25:24];
    increment = header[33:26] - credit_last[port][vc];
    credit_last[port][vc] = header[33:26];
    credits[port][vc] += int'(increment);
    if (credits[port][vc] > CREDITS)
      fail($sformatf("port %0d gives %0d credits on vc %0d", port, credits[port][vc], vc));
    if (header[23])
      fail($sformatf("port %0d requested a retry", port));

    // copies from a replay ignored
    if (header[1:0] == KIND_DATA) begin
      if (header[14:7] == expected[port]) begin
        expected[port]++;
        credit_count[port][header[3:2]]++;
        beat_arrived(port, header[3:2], header[4], header[5], header[6], data);
      end else if (8'(header[14:7] - expected[port]) < 8'd128)
        fail($sformatf("port %0d sent data flit %0d, expected %0d", port, header[14:7], expected[port]));
      else
        old_copies++;
    end
  endfunction

  // transmit
  function automatic void partner_transmit(int port);
    logic [33:0] header;
    logic [255:0] data;
    int chosen;
    header = '0;
    data = '0;
    header[14:7] = next_seq[port];
    if (link_state[port] != LINK_UP) begin
      header[1:0] = KIND_INIT;
      header[4] = link_state[port] == LINK_SEEN;
      header[22:15] = 8'd255;
    end else begin
      if (unacknowledged(port) > 0 && cycle - last_ack_progress[port] > WAIT_LIMIT / 4) begin
        fail($sformatf("port %0d acknowledged nothing in %0d cycles", port, WAIT_LIMIT / 4));
        last_ack_progress[port] = cycle;
      end
      chosen = -1;
      if (unacknowledged(port) < WINDOW)
        for (int i = 0; i < VCS; i++) begin
          int v;
          v = (vc_pointer[port] + i) % VCS;
          if (chosen < 0 && cell_active[port][v] && credits[port][v] > 0)
            chosen = v;
        end
      if (chosen >= 0) begin
        data = cell_beat(cell_tag[port][chosen], cell_dest[port][chosen], cell_beats[port][chosen],
                         cell_index[port][chosen]);
        header[1:0] = KIND_DATA;
        header[3:2] = 2'(chosen);
        header[4] = cell_index[port][chosen] == 0;
        header[5] = cell_index[port][chosen] == cell_beats[port][chosen] - 1;
        next_seq[port]++;
        credits[port][chosen]--;
        cell_index[port][chosen]++;
        if (cell_index[port][chosen] == cell_beats[port][chosen])
          cell_active[port][chosen] = 0;
        vc_pointer[port] = (chosen + 1) % VCS;
      end else
        header[1:0] = KIND_IDLE;
      header[22:15] = expected[port] - 8'd1;
    end
    header[25:24] = credit_vc[port];
    header[33:26] = credit_count[port][credit_vc[port]];
    credit_vc[port]++;
    pcs_rx_valid[port] = 1'b1;
    pcs_rx_data[port] = data;
    pcs_rx_hdr[port] = header;
    pcs_rx_crc[port] = link_crc(header, data);
  endfunction

  // UPLINK
  // requests and responses
  function automatic int post_request(logic [3:0] opcode, int target, int address, logic [31:0] wdata);
    int index;
    if (requests_posted == REQUESTS) begin
      fail($sformatf("more than %0d configuration requests", REQUESTS));
      conclude();
    end
    index = requests_posted;
    request_opcode[index] = opcode;
    request_target[index] = target;
    request_address[index] = 12'(address);
    request_wdata[index] = wdata;
    request_vc[index] = 2'(below(VCS));
    request_done[index] = 0;
    requests_posted++;
    return index;
  endfunction

  function automatic void response_arrived(logic [255:0] data, logic [1:0] vc, bit err);
    int index;
    logic [255:0] others;
    index = requests_answered;
    if (index >= requests_issued) begin
      fail($sformatf("response tag %0d with no request waiting", data[233:218]));
      return;
    end
    if (data[233:218] !== 16'(index) || vc !== request_vc[index] || err !== 1'b0)
      fail($sformatf("response tag %h vc %0d err %b to request %0d on vc %0d", data[233:218], vc, err, index,
                     request_vc[index]));
    others = data;
    others[239:236] = '0;
    others[233:218] = '0;
    others[201:170] = '0;
    if (others !== '0 || $isunknown(data[201:170]))
      fail($sformatf("response to request %0d with stray or unknown bits, data %h", index, data));
    request_error[index] = data[239:236] == OPCODE_ERROR;
    request_rdata[index] = data[201:170];
    if (request_error[index])
      error_responses++;
    if ((request_opcode[index] == OPCODE_WRITE || request_error[index]) && data[201:170] !== 32'd0)
      fail($sformatf("response to request %0d returned data %h", index, data[201:170]));
    request_done[index] = 1;
    requests_answered++;
  endfunction

  function automatic void uplink_receive();
    up_tx_ready = chance(READY_RATE);
    if (up_tx_valid !== 1'b1 || !up_tx_ready)
      return;
    if (up_tx_sop && up_tx_eop && (up_tx_data[239:236] == OPCODE_DONE || up_tx_data[239:236] == OPCODE_ERROR))
      response_arrived(up_tx_data, up_tx_vc, up_tx_err);
    else
      beat_arrived(UPLINK, up_tx_vc, up_tx_sop, up_tx_eop, up_tx_err, up_tx_data);
  endfunction

  // The beat offered at the last edge was taken if ready was 1 before that edge.
  function automatic void uplink_transmit();
    logic [255:0] data;
    int entry;
    if (up_rx_valid && up_ready_seen) begin
      if (up_kind == UP_REQUEST) begin
        if (request_target[up_request] == TARGET_TOP && request_address[up_request] == 12'(PWR_CTRL) &&
            request_opcode[up_request] == OPCODE_WRITE)
          power_request = request_wdata[up_request][0];
        requests_issued++;
        up_kind = UP_NONE;
      end else begin
        up_index++;
        if (up_index == up_beats)
          up_kind = UP_NONE;
      end
    end
    // next request or cell
    if (up_kind == UP_NONE) begin
      if (requests_issued < requests_posted) begin
        up_kind = UP_REQUEST;
        up_request = requests_issued;
      end else if (cells_to_send.size() > 0 || (traffic_on && chance(TRAFFIC_RATE))) begin
        if (cells_to_send.size() > 0)
          entry = cells_to_send.pop_front();
        else
          entry = below(3) * VCS + below(VCS);
        up_kind = UP_CELL;
        up_dest = entry / VCS;
        up_vc = 2'(entry % VCS);
        up_tag = new_cell(UPLINK, up_vc, up_dest);
        up_beats = 1 + below(4);
        up_index = 0;
      end
    end
    up_rx_valid = up_kind != UP_NONE;
    up_rx_err = 1'b0;
    if (up_kind == UP_REQUEST) begin
      data = '0;
      data[239:236] = request_opcode[up_request];
      data[233:218] = 16'(up_request);
      data[217:214] = 4'(request_target[up_request]);
      data[213:202] = request_address[up_request];
      data[201:170] = request_wdata[up_request];
      up_rx_data = data;
      up_rx_vc = request_vc[up_request];
      up_rx_sop = 1'b1;
      up_rx_eop = 1'b1;
      up_rx_dport = 3'd7;
    end else if (up_kind == UP_CELL) begin
      up_rx_data = cell_beat(up_tag, up_dest, up_beats, up_index);
      up_rx_vc = up_vc;
      up_rx_sop = up_index == 0;
      up_rx_eop = up_index == up_beats - 1;
      up_rx_dport = 3'(up_dest);
    end else begin
      up_rx_data = '0;
      up_rx_vc = '0;
      up_rx_sop = 1'b0;
      up_rx_eop = 1'b0;
      up_rx_dport = '0;
    end
    up_ready_seen = up_rx_ready === 1'b1;
  endfunction

  // traffic among ports 0 to 2 and the uplink
  function automatic void generate_traffic();
    int dest;
    if (!traffic_on)
      return;
    for (int p = 0; p < 3; p++)
      for (int v = 0; v < VCS; v++)
        if (!cell_active[p][v] && link_state[p] == LINK_UP && chance(TRAFFIC_RATE)) begin
          dest = below(3);
          start_partner_cell(p, v, dest == p ? UPLINK : dest);
        end
  endfunction

  // RAIL
  // VDD_P is in its range from the rise of power-good until RAIL_LEAD edges after its fall. Out of range, every
  // output of ports 3 to 5 is unknown, as from an unpowered block.
`define SWITCHED_OUTPUTS(action, instance, value) \
    action dut.instance.link_up value; \
    action dut.instance.pcs_tx_valid value; \
    action dut.instance.pcs_tx_data value; \
    action dut.instance.pcs_tx_hdr value; \
    action dut.instance.pcs_tx_crc value; \
    action dut.instance.xbi_req0_valid value; \
    action dut.instance.xbi_req0_sop value; \
    action dut.instance.xbi_req0_eop value; \
    action dut.instance.xbi_req0_dport value; \
    action dut.instance.xbi_req1_valid value; \
    action dut.instance.xbi_req1_sop value; \
    action dut.instance.xbi_req1_eop value; \
    action dut.instance.xbi_req1_dport value; \
    action dut.instance.xbi_req2_valid value; \
    action dut.instance.xbi_req2_sop value; \
    action dut.instance.xbi_req2_eop value; \
    action dut.instance.xbi_req2_dport value; \
    action dut.instance.xbi_valid value; \
    action dut.instance.xbi_data value; \
    action dut.instance.xbi_vc value; \
    action dut.instance.xbi_sop value; \
    action dut.instance.xbi_eop value; \
    action dut.instance.xbi_err value; \
    action dut.instance.xbo_hold value; \
    action dut.instance.xbo_acked value; \
    action dut.instance.xbo_credit_valid value; \
    action dut.instance.xbo_credit_vc value; \
    action dut.instance.xbo_credit_inc value; \
    action dut.instance.cfg_rvalid value; \
    action dut.instance.cfg_rdata value; \
    action dut.instance.scan_out value;

  task automatic rail_off();
    `SWITCHED_OUTPUTS(force, u_port3, = 'x)
    `SWITCHED_OUTPUTS(force, u_port4, = 'x)
    `SWITCHED_OUTPUTS(force, u_port5, = 'x)
  endtask

  task automatic rail_up();
    `SWITCHED_OUTPUTS(release, u_port3, )
    `SWITCHED_OUTPUTS(release, u_port4, )
    `SWITCHED_OUTPUTS(release, u_port5, )
  endtask

  // power-good and rail
  task automatic rail_step();
    if (vddp_pgood === 1'b1)
      pgood_low_edges = 0;
    else
      pgood_low_edges++;
    if (!rail_on && vddp_pgood === 1'b1) begin
      rail_on = 1;
      rail_up();
      $display("power cycle: cycle %0d, rail on", cycle);
    end else if (rail_on && pgood_low_edges >= RAIL_LEAD) begin
      rail_on = 0;
      cells_while_off = 0;
      rail_off();
      $display("power cycle: cycle %0d, rail off", cycle);
    end
    if (!rail_on)
      unpowered_edges++;
  endtask

  // vddp_en against the sequence
  function automatic void monitor_power();
    if (checking && vddp_en !== vddp_en_last) begin
      $display("power cycle: cycle %0d, vddp_en %b", cycle, vddp_en);
      if (vddp_en === 1'b1) begin
        vddp_rises++;
        if (!power_request)
          fail("vddp_en rose with PWR_CTRL at 0");
        if (pgood_low_edges < SYNC_EDGES)
          fail($sformatf("vddp_en rose %0d edges after power-good fell", pgood_low_edges));
      end else if (vddp_en === 1'b0) begin
        vddp_falls++;
        if (power_request && !fault_expected)
          fail("vddp_en fell with PWR_CTRL at 1 and power-good high");
      end
    end
    vddp_en_last = vddp_en;
  endfunction

  // CHECKS
  function automatic void known(int id, string name, logic [255:0] value);
    if ($isunknown(value) && !reported[id]) begin
      reported[id] = 1;
      fail($sformatf("%0s unknown, value %0h", name, value));
    end
  endfunction

  function automatic void clamped(int id, string name, logic [255:0] value);
    if (value !== '0 && !reported[id]) begin
      reported[id] = 1;
      fail($sformatf("%0s not held at 0 by its clamp (rail %0s, vddp_en %b), value %0h", name,
                     rail_on ? "on" : "off", vddp_en, value));
    end
  endfunction

`define PORT_INPUTS(base, instance) \
    known(base + 0, `"instance.rst_n`", dut.instance.rst_n); \
    known(base + 1, `"instance.xbi_gnt_valid`", dut.instance.xbi_gnt_valid); \
    known(base + 2, `"instance.xbi_gnt_vc`", dut.instance.xbi_gnt_vc); \
    known(base + 3, `"instance.xbi_drain`", dut.instance.xbi_drain); \
    known(base + 4, `"instance.xbo_valid`", dut.instance.xbo_valid); \
    known(base + 5, `"instance.xbo_data`", dut.instance.xbo_data); \
    known(base + 6, `"instance.xbo_vc`", dut.instance.xbo_vc); \
    known(base + 7, `"instance.xbo_sop`", dut.instance.xbo_sop); \
    known(base + 8, `"instance.xbo_eop`", dut.instance.xbo_eop); \
    known(base + 9, `"instance.xbo_err`", dut.instance.xbo_err); \
    known(base + 10, `"instance.cfg_valid`", dut.instance.cfg_valid); \
    known(base + 11, `"instance.cfg_write`", dut.instance.cfg_write); \
    known(base + 12, `"instance.cfg_addr`", dut.instance.cfg_addr); \
    known(base + 13, `"instance.cfg_wdata`", dut.instance.cfg_wdata); \
    known(base + 14, `"instance.scan_en`", dut.instance.scan_en); \
    known(base + 15, `"instance.scan_in`", dut.instance.scan_in);

  // The clamps must be shut while vddp_en is 0, while the rail is out of range, and from eight edges after a fall
  // of power-good.
  function automatic bit clamps_due();
    return vddp_en === 1'b0 || !rail_on || pgood_low_edges >= CLAMP_EDGES;
  endfunction

  function automatic void check_pins();
    // tile pins
    for (int p = 0; p < PORTS; p++) begin
      known(4 * p + 0, $sformatf("pcs%0d_tx_valid", p), pcs_tx_valid[p]);
      known(4 * p + 1, $sformatf("pcs%0d_tx_data", p), pcs_tx_data[p]);
      known(4 * p + 2, $sformatf("pcs%0d_tx_hdr", p), pcs_tx_hdr[p]);
      known(4 * p + 3, $sformatf("pcs%0d_tx_crc", p), pcs_tx_crc[p]);
      if (p >= 3 && clamps_due()) begin
        clamped(100 + 4 * p + 0, $sformatf("pcs%0d_tx_valid", p), pcs_tx_valid[p]);
        clamped(100 + 4 * p + 1, $sformatf("pcs%0d_tx_data", p), pcs_tx_data[p]);
        clamped(100 + 4 * p + 2, $sformatf("pcs%0d_tx_hdr", p), pcs_tx_hdr[p]);
        clamped(100 + 4 * p + 3, $sformatf("pcs%0d_tx_crc", p), pcs_tx_crc[p]);
      end
    end
    known(30, "up_rx_ready", up_rx_ready);
    known(31, "up_tx_valid", up_tx_valid);
    known(32, "up_tx_data", up_tx_data);
    known(33, "up_tx_vc", up_tx_vc);
    known(34, "up_tx_sop", up_tx_sop);
    known(35, "up_tx_eop", up_tx_eop);
    known(36, "up_tx_err", up_tx_err);
    known(37, "vddp_en", vddp_en);
    known(38, "scan_out", scan_out);
    // inputs of ports 0 to 2
    `PORT_INPUTS(40, u_port0)
    `PORT_INPUTS(60, u_port1)
    `PORT_INPUTS(80, u_port2)
    // Only a tile elaborated from its RTL has its clamp unit by name.
`ifdef TILE_RTL
    if (clamps_due()) begin
      clamped(200, "clamped_link_up", dut.u_clamp.clamped_link_up);
      clamped(201, "clamped_xbi_req0_valid", dut.u_clamp.clamped_xbi_req0_valid);
      clamped(202, "clamped_xbi_req0_sop", dut.u_clamp.clamped_xbi_req0_sop);
      clamped(203, "clamped_xbi_req0_eop", dut.u_clamp.clamped_xbi_req0_eop);
      clamped(204, "clamped_xbi_req0_dport", dut.u_clamp.clamped_xbi_req0_dport);
      clamped(205, "clamped_xbi_req1_valid", dut.u_clamp.clamped_xbi_req1_valid);
      clamped(206, "clamped_xbi_req1_sop", dut.u_clamp.clamped_xbi_req1_sop);
      clamped(207, "clamped_xbi_req1_eop", dut.u_clamp.clamped_xbi_req1_eop);
      clamped(208, "clamped_xbi_req1_dport", dut.u_clamp.clamped_xbi_req1_dport);
      clamped(209, "clamped_xbi_req2_valid", dut.u_clamp.clamped_xbi_req2_valid);
      clamped(210, "clamped_xbi_req2_sop", dut.u_clamp.clamped_xbi_req2_sop);
      clamped(211, "clamped_xbi_req2_eop", dut.u_clamp.clamped_xbi_req2_eop);
      clamped(212, "clamped_xbi_req2_dport", dut.u_clamp.clamped_xbi_req2_dport);
      clamped(213, "clamped_xbi_valid", dut.u_clamp.clamped_xbi_valid);
      for (int slice = 0; slice < 3; slice++)
        clamped(214 + slice, $sformatf("clamped_xbi_data of port %0d", 3 + slice),
                dut.u_clamp.clamped_xbi_data[256 * slice +: 256]);
      clamped(217, "clamped_xbi_vc", dut.u_clamp.clamped_xbi_vc);
      clamped(218, "clamped_xbi_sop", dut.u_clamp.clamped_xbi_sop);
      clamped(219, "clamped_xbi_eop", dut.u_clamp.clamped_xbi_eop);
      clamped(220, "clamped_xbi_err", dut.u_clamp.clamped_xbi_err);
      clamped(221, "clamped_xbo_hold", dut.u_clamp.clamped_xbo_hold);
      clamped(222, "clamped_xbo_acked", dut.u_clamp.clamped_xbo_acked);
      clamped(223, "clamped_xbo_credit_valid", dut.u_clamp.clamped_xbo_credit_valid);
      clamped(224, "clamped_xbo_credit_vc", dut.u_clamp.clamped_xbo_credit_vc);
      clamped(225, "clamped_xbo_credit_inc", dut.u_clamp.clamped_xbo_credit_inc);
      clamped(226, "clamped_cfg_rvalid", dut.u_clamp.clamped_cfg_rvalid);
      clamped(227, "clamped_cfg_rdata", dut.u_clamp.clamped_cfg_rdata);
      clamped(228, "clamped_scan_out", dut.u_clamp.clamped_scan_out);
    end
`endif
  endfunction

  // EDGE LOOP
  // Outputs are read and inputs driven at the falling edge, half a cycle from the edges that move them.
  bit bench_ready = 0;

  always @(negedge clk_core) begin
    if (bench_ready) begin
      cycle++;
      // The outputs of ports 0 to 2 are reset at the sixth edge of the tile reset, all others at the fourth.
      if (cycle == RESET_EDGES) begin
        checking = 1;
        vddp_en_last = vddp_en;
      end
      if (checking)
        check_pins();
      rail_step();
      monitor_power();
      for (int p = 0; p < PORTS; p++)
        partner_receive(p);
      uplink_receive();
      generate_traffic();
      for (int p = 0; p < PORTS; p++)
        partner_transmit(p);
      uplink_transmit();
      if (failures >= MAX_FAILURES)
        conclude();
      if (cycle >= MAX_CYCLES) begin
        fail($sformatf("still running after %0d cycles", MAX_CYCLES));
        conclude();
      end
    end
  end

  // CONFIGURATION ACCESS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // one request and its response
  task automatic access(logic [3:0] opcode, int target, int address, logic [31:0] wdata, output bit error,
                        output logic [31:0] rdata);
    int index;
    int start;
    index = post_request(opcode, target, address, wdata);
    start = cycle;
    while (!request_done[index]) begin
      @(posedge clk_core);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("no response to request %0d (opcode %0d, target %0d, address %h)", index, opcode, target,
                       address));
        conclude();
      end
    end
    error = request_error[index];
    rdata = request_rdata[index];
  endtask

  task automatic write_register(int target, int address, logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    access(OPCODE_WRITE, target, address, wdata, error, rdata);
    if (error)
      fail($sformatf("write of %h to register %h of target %0d answered with an error", wdata, address, target));
  endtask

  task automatic read_register(int target, int address, output logic [31:0] value);
    bit error;
    access(OPCODE_READ, target, address, '0, error, value);
    if (error)
      fail($sformatf("read of register %h of target %0d answered with an error", address, target));
  endtask

  task automatic expect_register(int target, int address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(target, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h of target %0d reads %h, expected %h under mask %h", address, target, data, value,
                     mask));
  endtask

  task automatic expect_refused(int target, int address);
    bit error;
    logic [31:0] rdata;
    access(OPCODE_READ, target, address, '0, error, rdata);
    if (!error)
      fail($sformatf("read of register %h of port %0d while off answered done", address, target));
  endtask

  // POWER STEPS
  task automatic wait_power(int state);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_register(TARGET_TOP, PWR_STATUS, status);
      if (status[3:0] == 4'(state))
        return;
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("power state %0d after %0d cycles, expected %0d, vddp_en %b", status[3:0], WAIT_LIMIT, state,
                       vddp_en));
        conclude();
      end
      wait_cycles(8);
    end
  endtask

  // A write to a port still in reset is refused, so it is sent again until the port takes it.
  task automatic shorten_quiet(int first, int last);
    bit error;
    logic [31:0] rdata;
    for (int p = first; p <= last; p++) begin
      int tries;
      tries = 0;
      do begin
        access(OPCODE_WRITE, p, LINK_QUIET, SHORT_QUIET, error, rdata);
        tries++;
      end while (error && tries < 20);
      if (error)
        fail($sformatf("LINK_QUIET of port %0d refused %0d times", p, tries));
    end
  endtask

  // links up at both ends
  task automatic wait_links(int first, int last);
    logic [31:0] status;
    int start;
    bit all_up;
    start = cycle;
    forever begin
      all_up = 1;
      for (int p = first; p <= last; p++)
        if (link_state[p] != LINK_UP)
          all_up = 0;
      if (all_up) begin
        read_register(TARGET_TOP, TILE_PORT_STATUS, status);
        for (int p = first; p <= last; p++)
          if (!status[p])
            all_up = 0;
      end
      if (all_up)
        return;
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("links of ports %0d to %0d not up after %0d cycles", first, last, WAIT_LIMIT));
        conclude();
      end
      wait_cycles(8);
    end
  endtask

  task automatic program_routes(int port);
    for (int d = 0; d < ENDPOINTS; d++)
      if (d != port && (d < 3 || d == UPLINK))
        write_register(port, ROUTE_BASE + d, {28'd0, 1'b1, 3'(d)});
  endtask

  // cells through ports 3 to 5
  task automatic cells_through_switched();
    int start;
    bit done;
    for (int p = 3; p < PORTS; p++) begin
      queue_uplink_cell(p - 3, p);
      start_partner_cell(p, p - 3, UPLINK);
    end
    start = cycle;
    do begin
      @(posedge clk_core);
      done = 1;
      for (int p = 3; p < PORTS; p++)
        if (arrived[UPLINK][p][p - 3] != sent[UPLINK][p][p - 3] || arrived[p][UPLINK][p - 3] != sent[p][UPLINK][p - 3])
          done = 0;
      if (cycle - start > WAIT_LIMIT) begin
        fail("no cell through ports 3 to 5 after power-up");
        return;
      end
    end while (!done);
  endtask

  task automatic come_back();
    wait_power(POWER_ON);
    expect_register(TARGET_TOP, PWR_STATUS, 32'h0000_0034, 32'h0000_007F);
    if (vddp_en !== 1'b1)
      fail("vddp_en not 1 in ON");
    shorten_quiet(3, 5);
    wait_links(3, 5);
    for (int p = 3; p < PORTS; p++)
      write_register(p, ROUTE_BASE + UPLINK, {28'd0, 1'b1, 3'(UPLINK)});
    cells_through_switched();
  endtask

  // registers while the rail is off
  task automatic check_off();
    logic [31:0] value;
    expect_register(TARGET_TOP, TILE_ID, 32'h5357_0001);
    expect_register(TARGET_TOP, PWR_STATUS, 32'h0000_0040, 32'h0000_007F);
    expect_register(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_0007, 32'h0000_003F);
    for (int address = PWR_CTRL; address <= STALL_LIMIT; address++)
      if (address != PWR_STATUS && address != TILE_PORT_STATUS) begin
        read_register(TARGET_TOP, address, value);
        if ($isunknown(value))
          fail($sformatf("top register %h reads %h while the rail is off", address, value));
      end
    for (int p = 3; p < PORTS; p++)
      expect_refused(p, PORT_STATUS);
    for (int p = 0; p < 3; p++)
      expect_register(p, PORT_STATUS, 32'h0000_0002, 32'h0000_0003);
  endtask

  task automatic wait_rail(bit on);
    int start;
    start = cycle;
    while (rail_on != on) begin
      @(posedge clk_core);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("the rail did not turn %0s", on ? "on" : "off"));
        conclude();
      end
    end
  endtask

  task automatic check_flow();
    off_windows++;
    if (cells_while_off < MIN_CELLS_OFF)
      fail($sformatf("only %0d cells delivered while the rail was off", cells_while_off));
    else
      $display("power cycle: cycle %0d, %0d cells delivered while the rail was off", cycle, cells_while_off);
  endtask

  // power-down and power-up by request
  task automatic power_cycle(int round);
    $display("power cycle: cycle %0d, power-down %0d requested", cycle, round);
    write_register(TARGET_TOP, PWR_CTRL, 32'd0);
    wait_power(POWER_OFF);
    wait_rail(0);
    if (vddp_en !== 1'b0)
      fail("vddp_en not 0 in OFF");
    check_off();
    wait_cycles(OFF_CYCLES);
    $display("power cycle: cycle %0d, power-up %0d requested", cycle, round);
    write_register(TARGET_TOP, PWR_CTRL, 32'd1);
    wait_rail(1);
    check_flow();
    come_back();
  endtask

  // With the request still on, the sequencer powers up again by itself once the synchronized power-good is low.
  task automatic regulator_fault_cycle();
    int falls;
    int rises;
    $display("power cycle: cycle %0d, regulator fault", cycle);
    falls = vddp_falls;
    rises = vddp_rises;
    fault_expected = 1;
    regulator_fault = 1'b1;
    wait_cycles(1);
    regulator_fault = 1'b0;
    wait_rail(0);
    wait_rail(1);
    check_flow();
    if (vddp_falls != falls + 1 || vddp_rises != rises + 1)
      fail($sformatf("vddp_en fell %0d and rose %0d times after the fault, once each expected", vddp_falls - falls,
                     vddp_rises - rises));
    come_back();
    fault_expected = 0;
  endtask

  // ENDING
  bit concluded = 0;

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("power cycle: %0d cells sent, %0d delivered, %0d outstanding, %0d replayed copies", cells_sent,
             cells_delivered, cells_outstanding(), old_copies);
    $display("power cycle: vddp_en rose %0d and fell %0d times, ports 3 to 5 unpowered for %0d edges in %0d windows",
             vddp_rises, vddp_falls, unpowered_edges, off_windows);
    if (failures == 0)
      $display("power cycle: PASS, %0d power-downs by request and 1 by a regulator fault", POWER_CYCLES);
    else
      $display("power cycle: FAIL, %0d failures", failures);
    $finish;
  endfunction

  // results
  task automatic settle();
    int start;
    traffic_on = 0;
    start = cycle;
    while (cells_outstanding() != 0) begin
      @(posedge clk_core);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%0d cells never arrived", cells_outstanding()));
        return;
      end
    end
  endtask

  task automatic final_counts();
    logic [31:0] value;
    expect_register(TARGET_TOP, CUT_CELLS, 32'd0);
    expect_register(TARGET_TOP, NULL_BEATS, 32'd0);
    expect_register(TARGET_TOP, UP_DROPS, 32'd0);
    read_register(TARGET_TOP, CFG_ERRORS, value);
    if (value !== 32'(error_responses))
      fail($sformatf("CFG_ERRORS reads %0d, %0d error responses seen", value, error_responses));
    for (int p = 0; p < PORTS; p++) begin
      expect_register(p, CRC_ERRORS, 32'd0);
      expect_register(p, SEQ_ERRORS, 32'd0);
      expect_register(p, ROUTE_MISSES, 32'd0);
      expect_register(p, FRAME_ERRORS, 32'd0);
    end
  endtask

  // TEST
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycle = 0;
    failures = 0;
    checking = 0;
    traffic_on = 0;
    rail_on = 0;
    pgood_low_edges = 0;
    unpowered_edges = 0;
    power_request = 1;
    fault_expected = 0;
    vddp_en_last = 1'b0;
    vddp_rises = 0;
    vddp_falls = 0;
    cells_while_off = 0;
    off_windows = 0;
    cells_sent = 0;
    cells_delivered = 0;
    old_copies = 0;
    requests_posted = 0;
    requests_issued = 0;
    requests_answered = 0;
    error_responses = 0;
    up_kind = UP_NONE;
    up_ready_seen = 0;
    foreach (reported[i])
      reported[i] = 0;
    for (int s = 0; s < ENDPOINTS; s++)
      for (int v = 0; v < VCS; v++) begin
        open_valid[s][v] = 0;
        for (int o = 0; o < ENDPOINTS; o++) begin
          sent[s][o][v] = 0;
          arrived[s][o][v] = 0;
        end
      end
    for (int p = 0; p < PORTS; p++) begin
      link_reset(p);
      pcs_rx_valid[p] = 1'b0;
      pcs_rx_data[p] = '0;
      pcs_rx_hdr[p] = '0;
      pcs_rx_crc[p] = '0;
    end
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    regulator_fault = 1'b0;
    up_rx_valid = 1'b0;
    up_rx_data = '0;
    up_rx_vc = '0;
    up_rx_sop = 1'b0;
    up_rx_eop = 1'b0;
    up_rx_err = 1'b0;
    up_rx_dport = '0;
    up_tx_ready = 1'b1;

    // The rail is off at power-on, so ports 3 to 5 drive unknowns from the start.
    rail_off();
    #1;
    bench_ready = 1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(1);

    // bring-up
    $display("power cycle: cycle %0d, reset released", cycle);
    shorten_quiet(0, 2);
    wait_links(0, 2);
    for (int p = 0; p < 3; p++)
      program_routes(p);
    traffic_on = 1;
    come_back();
    $display("power cycle: cycle %0d, all links up, traffic on ports 0 to 2", cycle);

    // power cycles
    for (int round = 1; round <= POWER_CYCLES; round++)
      power_cycle(round);
    regulator_fault_cycle();

    settle();
    final_counts();
    conclude();
  end

endmodule
