`timescale 1ns/1ps

module swt_tile_review_tb;

  import swt_ref_model::*;
  import swt_link_partner_pkg::*;
  import swt_uplink_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int MAX_CYCLES = 40000;
  localparam real RAIL_MARGIN_NS = 10.0;   // power-good falls this long before the rail leaves its range

  // Port register
  localparam int PORT_STATUS = 'h001;

  // Top registers
  localparam int TILE_ID = 'h000;
  localparam logic [31:0] TILE_ID_VALUE = 32'h5357_0001;
  localparam int PWR_CTRL = 'h001;
  localparam int PORT_RESET = 'h003;
  localparam int TILE_PORT_STATUS = 'h004;
  localparam int NULL_BEATS = 'h007;
  localparam int CUT_CELLS = 'h008;
  localparam int STALL_LIMIT = 'h00A;

  // CLOCK
  real period_ns;
  logic clk_core;
  int cycle;

  initial begin
    period_ns = 0.943;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // PINS
  logic rst_n;
  logic pcs_rx_valid[NUM_PORTS];
  logic [255:0] pcs_rx_data[NUM_PORTS];
  logic [33:0] pcs_rx_hdr[NUM_PORTS];
  logic [31:0] pcs_rx_crc[NUM_PORTS];
  logic pcs_tx_valid[NUM_PORTS];
  logic [255:0] pcs_tx_data[NUM_PORTS];
  logic [33:0] pcs_tx_hdr[NUM_PORTS];
  logic [31:0] pcs_tx_crc[NUM_PORTS];
  logic up_rx_valid;
  logic up_rx_ready;
  logic [255:0] up_rx_data;
  logic [1:0] up_rx_vc;
  logic up_rx_sop;
  logic up_rx_eop;
  logic up_rx_err;
  logic [2:0] up_rx_dport;
  logic up_tx_valid;
  logic up_tx_ready;
  logic [255:0] up_tx_data;
  logic [1:0] up_tx_vc;
  logic up_tx_sop;
  logic up_tx_eop;
  logic up_tx_err;
  logic vddp_en;
  logic vddp_pgood;
  logic [7:0] scan_out;
  logic regulator_fault;
  int regulator_rise;
  int regulator_fall;

  swt_tile dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .pcs0_rx_valid   (pcs_rx_valid[0]),
    .pcs0_rx_data    (pcs_rx_data[0]),
    .pcs0_rx_hdr     (pcs_rx_hdr[0]),
    .pcs0_rx_crc     (pcs_rx_crc[0]),
    .pcs0_tx_valid   (pcs_tx_valid[0]),
    .pcs0_tx_data    (pcs_tx_data[0]),
    .pcs0_tx_hdr     (pcs_tx_hdr[0]),
    .pcs0_tx_crc     (pcs_tx_crc[0]),
    .pcs1_rx_valid   (pcs_rx_valid[1]),
    .pcs1_rx_data    (pcs_rx_data[1]),
    .pcs1_rx_hdr     (pcs_rx_hdr[1]),
    .pcs1_rx_crc     (pcs_rx_crc[1]),
    .pcs1_tx_valid   (pcs_tx_valid[1]),
    .pcs1_tx_data    (pcs_tx_data[1]),
    .pcs1_tx_hdr     (pcs_tx_hdr[1]),
    .pcs1_tx_crc     (pcs_tx_crc[1]),
    .pcs2_rx_valid   (pcs_rx_valid[2]),
    .pcs2_rx_data    (pcs_rx_data[2]),
    .pcs2_rx_hdr     (pcs_rx_hdr[2]),
    .pcs2_rx_crc     (pcs_rx_crc[2]),
    .pcs2_tx_valid   (pcs_tx_valid[2]),
    .pcs2_tx_data    (pcs_tx_data[2]),
    .pcs2_tx_hdr     (pcs_tx_hdr[2]),
    .pcs2_tx_crc     (pcs_tx_crc[2]),
    .pcs3_rx_valid   (pcs_rx_valid[3]),
    .pcs3_rx_data    (pcs_rx_data[3]),
    .pcs3_rx_hdr     (pcs_rx_hdr[3]),
    .pcs3_rx_crc     (pcs_rx_crc[3]),
    .pcs3_tx_valid   (pcs_tx_valid[3]),
    .pcs3_tx_data    (pcs_tx_data[3]),
    .pcs3_tx_hdr     (pcs_tx_hdr[3]),
    .pcs3_tx_crc     (pcs_tx_crc[3]),
    .pcs4_rx_valid   (pcs_rx_valid[4]),
    .pcs4_rx_data    (pcs_rx_data[4]),
    .pcs4_rx_hdr     (pcs_rx_hdr[4]),
    .pcs4_rx_crc     (pcs_rx_crc[4]),
    .pcs4_tx_valid   (pcs_tx_valid[4]),
    .pcs4_tx_data    (pcs_tx_data[4]),
    .pcs4_tx_hdr     (pcs_tx_hdr[4]),
    .pcs4_tx_crc     (pcs_tx_crc[4]),
    .pcs5_rx_valid   (pcs_rx_valid[5]),
    .pcs5_rx_data    (pcs_rx_data[5]),
    .pcs5_rx_hdr     (pcs_rx_hdr[5]),
    .pcs5_rx_crc     (pcs_rx_crc[5]),
    .pcs5_tx_valid   (pcs_tx_valid[5]),
    .pcs5_tx_data    (pcs_tx_data[5]),
    .pcs5_tx_hdr     (pcs_tx_hdr[5]),
    .pcs5_tx_crc     (pcs_tx_crc[5]),
    .up_rx_valid     (up_rx_valid),
    .up_rx_ready     (up_rx_ready),
    .up_rx_data      (up_rx_data),
    .up_rx_vc        (up_rx_vc),
    .up_rx_sop       (up_rx_sop),
    .up_rx_eop       (up_rx_eop),
    .up_rx_err       (up_rx_err),
    .up_rx_dport     (up_rx_dport),
    .up_tx_valid     (up_tx_valid),
    .up_tx_ready     (up_tx_ready),
    .up_tx_data      (up_tx_data),
    .up_tx_vc        (up_tx_vc),
    .up_tx_sop       (up_tx_sop),
    .up_tx_eop       (up_tx_eop),
    .up_tx_err       (up_tx_err),
    .vddp_en         (vddp_en),
    .vddp_pgood      (vddp_pgood),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  swt_vddp_regulator u_regulator (
    .clk         (clk_core),
    .enable      (vddp_en),
    .fault       (regulator_fault),
    .rise_cycles (regulator_rise),
    .fall_cycles (regulator_fall),
    .pgood       (vddp_pgood)
  );

  // BENCH STATE
  ref_model model;
  link_partner partner[NUM_PORTS];
  uplink_fabric uplink;
  random_source traffic_random;
  string case_name;
  bit bench_ready;
  bit concluded;
  string misses[$];

  // feeds: each source keeps a few 4-beat cells queued for one output
  bit feed_enable[NUM_ENDPOINTS];
  int feed_dest[NUM_ENDPOINTS];

  // monitors
  bit pause_after_head[NUM_PORTS];     // stop the partner's new flits once a head has left
  int data_flits[NUM_PORTS];
  int zero_beats[NUM_PORTS];
  int first_zero_cycle[NUM_PORTS];
  int ready_low_start;
  int ready_low_longest;
  int ready_low_longest_start;
  logic vddp_en_previous;
  bit pgood_low_since_off;             // power-good seen low since vddp_en last fell
  int stale_rises;
  int first_stale_rise;
  int enable_fall_cycle;
  int pgood_fall_cycle;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    model = new();
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p] = new(p, model, 64'd7000 + 64'(p));
    uplink = new(model, 64'd7077);
    traffic_random = new(64'd7099);
    rst_n = 1'b0;
    regulator_fault = 1'b0;
    regulator_rise = 30;
    regulator_fall = 6;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      feed_enable[e] = 0;
      feed_dest[e] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      pause_after_head[p] = 0;
      data_flits[p] = 0;
      zero_beats[p] = 0;
      first_zero_cycle[p] = -1;
      pcs_rx_valid[p] = 1'b0;
      pcs_rx_data[p] = '0;
      pcs_rx_hdr[p] = '0;
      pcs_rx_crc[p] = '0;
    end
    ready_low_start = -1;
    ready_low_longest = 0;
    ready_low_longest_start = -1;
    vddp_en_previous = 1'b0;
    pgood_low_since_off = 1;
    stale_rises = 0;
    first_stale_rise = -1;
    enable_fall_cycle = -1;
    pgood_fall_cycle = -1;
    up_rx_valid = 1'b0;
    up_rx_data = '0;
    up_rx_vc = '0;
    up_rx_sop = 1'b0;
    up_rx_eop = 1'b0;
    up_rx_err = 1'b0;
    up_rx_dport = '0;
    up_tx_ready = 1'b1;
    cycle = 0;
    concluded = 0;
    bench_ready = 1;
  end

  // EDGE LOOP
  always @(posedge clk_core) begin
    if (bench_ready && !concluded) begin
      cycle++;
      model.cycle = cycle;

      // link partners
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pcs_tx_valid[p] === 1'b1 && pcs_tx_hdr[p][1:0] == FLIT_DATA) begin
          data_flits[p]++;

          // A poisoned tail is the only data flit with zero data
          if (pcs_tx_data[p] == '0 && !(pcs_tx_hdr[p][6] && pcs_tx_hdr[p][5])) begin
            zero_beats[p]++;
            if (first_zero_cycle[p] < 0)
              first_zero_cycle[p] = cycle;
          end
        end
        partner[p].step(cycle, pcs_tx_valid[p] === 1'b1, pcs_tx_data[p], pcs_tx_hdr[p], pcs_tx_crc[p]);
        if (pause_after_head[p])
          for (int v = 0; v < NUM_VC; v++)
            if (partner[p].current_cell[v] != null && partner[p].current_beat[v] == 1)
              partner[p].send_new = 0;
        pcs_rx_valid[p] <= partner[p].out_valid;
        pcs_rx_data[p] <= partner[p].out_data;
        pcs_rx_hdr[p] <= partner[p].out_header;
        pcs_rx_crc[p] <= partner[p].out_crc;
      end

      // uplink
      if (up_rx_ready !== 1'b1) begin
        if (ready_low_start < 0)
          ready_low_start = cycle;
        if (cycle - ready_low_start + 1 > ready_low_longest) begin
          ready_low_longest = cycle - ready_low_start + 1;
          ready_low_longest_start = ready_low_start;
        end
      end else
        ready_low_start = -1;
      uplink.step(cycle, up_rx_ready === 1'b1, up_tx_valid === 1'b1, up_tx_data, up_tx_vc, up_tx_sop, up_tx_eop,
                  up_tx_err);
      up_rx_valid <= uplink.rx_valid;
      up_rx_data <= uplink.rx_data;
      up_rx_vc <= uplink.rx_vc;
      up_rx_sop <= uplink.rx_sop;
      up_rx_eop <= uplink.rx_eop;
      up_rx_err <= uplink.rx_err;
      up_rx_dport <= uplink.rx_dport;
      up_tx_ready <= uplink.tx_ready;

      // rail switched on again only after power-good has fallen
      if (vddp_en === 1'b1 && vddp_en_previous !== 1'b1 && !pgood_low_since_off) begin
        stale_rises++;
        if (first_stale_rise < 0)
          first_stale_rise = cycle;
      end
      if (vddp_en !== 1'b1 && vddp_en_previous === 1'b1)
        enable_fall_cycle = cycle;
      if (vddp_en !== 1'b1 && vddp_pgood !== 1'b1 && !pgood_low_since_off) begin
        pgood_low_since_off = 1;
        pgood_fall_cycle = cycle;
      end
      if (vddp_en === 1'b1)
        pgood_low_since_off = 0;
      vddp_en_previous = vddp_en;

      feed();

      // watchdog
      if (cycle >= MAX_CYCLES) begin
        miss($sformatf("watchdog: still running after %0d cycles", cycle));
        conclude();
      end
      if (model.errors >= MAX_ERRORS)
        conclude();
    end
  end

  function automatic void feed();
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      int queued;
      if (!feed_enable[e])
        continue;
      queued = (e == UPLINK) ? uplink.data_queue.size() : partner[e].queued_cells();
      if (queued < 8)
        void'(send_cell(e, traffic_random.below(NUM_VC), feed_dest[e], 4));
    end
  endfunction

  function automatic ref_cell send_cell(int source, int vc, int dest, int beats);
    ref_cell data_cell;
    data_cell = model.create(source, vc, 16'(dest), beats);
    if (source == UPLINK)
      uplink.enqueue(data_cell);
    else
      partner[source].enqueue(data_cell);
    return data_cell;
  endfunction

  // VERDICT
  function automatic void miss(string text);
    misses.push_back(text);
    $display("cycle %0d: MISS %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: SEEN %s", cycle, text);
  endfunction

  function automatic void conclude();
    string verdict;
    if (concluded)
      return;
    concluded = 1;
    for (int p = 0; p < NUM_PORTS; p++)
      if (zero_beats[p] > 0)
        misses.push_back($sformatf("port %0d sent %0d all-zero data beats without err, first at cycle %0d", p,
                                   zero_beats[p], first_zero_cycle[p]));
    if (stale_rises > 0)
      misses.push_back($sformatf("vddp_en rose %0d times with power-good still high from before, first at cycle %0d",
                                 stale_rises, first_stale_rise));
    if (model.errors > 0)
      misses.push_back($sformatf("%0d reference-model errors (BENCH FAIL lines above)", model.errors));
    $display("cells delivered %0d, cut %0d, lost where allowed %0d, cycles %0d", model.delivered_cells,
             model.cut_cells, model.lost_cells, cycle);
    if (misses.size() == 0) begin
      $display("REVIEW PASS %s", case_name);
    end else begin
      verdict = misses[0];
      for (int i = 1; i < misses.size(); i++)
        verdict = {verdict, "; ", misses[i]};
      $display("REVIEW FAIL %s: %s", case_name, verdict);
    end
    $finish;
  endfunction

  // STEPS
  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_request(config_request item, int timeout = 4000);
    int start;
    start = cycle;
    while (!item.done) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("no response to %s in %0d cycles", item.describe(), timeout));
        return;
      end
    end
  endtask

  task automatic cfg_write(int target, int address, logic [31:0] data, bit expect_error = 0);
    config_request item;
    item = uplink.request(OPCODE_WRITE, target, 12'(address), data, expect_error);
    wait_request(item);
  endtask

  task automatic cfg_read(int target, int address, output logic [31:0] data);
    config_request item;
    item = uplink.request(OPCODE_READ, target, 12'(address), '0);
    wait_request(item);
    data = item.read_data;
  endtask

  // Read a counter and clear it
  task automatic cfg_take(int target, int address, output logic [31:0] value);
    cfg_read(target, address, value);
    cfg_write(target, address, 32'd0);
  endtask

  task automatic program_routes(int ports = 'h3F);
    config_request last;
    last = null;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        for (int d = 0; d < NUM_ENDPOINTS; d++)
          if (d != p)
            last = uplink.request(OPCODE_WRITE, p, 12'(ROUTE_BASE + d), {28'd0, 1'b1, 3'(d)});
    if (last != null)
      wait_request(last);
  endtask

  task automatic wait_links(int ports = 'h3F, int timeout = 6000);
    int start;
    bit all_up;
    start = cycle;
    do begin
      @(posedge clk_core);
      all_up = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (ports[p] && !partner[p].is_restarted())
          all_up = 0;
      if (cycle - start > timeout) begin
        model.fail($sformatf("links 0x%0h not up after %0d cycles", ports, timeout));
        return;
      end
    end while (!all_up);
    wait_cycles(UP_GUARD + 8);
  endtask

  function automatic void expect_restart(int ports);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        partner[p].restart_expected = 1;
  endfunction

  task automatic bring_up();
    wait_cycles(4);
    rst_n <= 1'b0;
    @(posedge clk_core);
    model.tile_reset();
    expect_restart('h3F);
    wait_cycles(16);
    rst_n <= 1'b1;
    @(posedge clk_core);
    model.output_link_cut(UPLINK);
    model.tile_reset_done();
    wait_links();
    program_routes();
  endtask

  task automatic reset_port(int port, output config_request item);
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'(1 << port));
    model.port_down(port);
    expect_restart(1 << port);
  endtask

  // Transmit stops and starts again: the first cycle after the port's reset
  task automatic wait_port_restart(int port, int timeout = 3000);
    int start;
    start = cycle;
    while (pcs_tx_valid[port] === 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        miss($sformatf("port %0d never entered reset", port));
        return;
      end
    end
    while (pcs_tx_valid[port] !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        miss($sformatf("port %0d never left reset", port));
        return;
      end
    end
    model.port_reset_seen(port);
  endtask

  task automatic wait_open_beats(int output_port, int vc, int beats, int timeout = 2000);
    int start;
    start = cycle;
    while (model.beats_open(output_port, vc) < beats) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        miss($sformatf("output %0d vc %0d never had %0d beats of a cell open", output_port, vc, beats));
        return;
      end
    end
  endtask

  function automatic bit traffic_drained();
    for (int p = 0; p < NUM_PORTS; p++)
      if (partner[p].is_up() && partner[p].queued_cells() > 0)
        return 0;
    if (uplink.data_queue.size() > 0 || uplink.current_cell != null)
      return 0;
    return model.pending_must() == 0;
  endfunction

  task automatic finish_case();
    int start;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      feed_enable[e] = 0;
    start = cycle;
    while (!traffic_drained() && cycle - start < 5000)
      @(posedge clk_core);
    if (!traffic_drained()) begin
      model.fail($sformatf("traffic did not drain in 5000 cycles: %0d cells outstanding", model.pending_must()));
      model.report_pending(8);
    end
    wait_cycles(50);
    model.final_check();
    conclude();
  endtask

  function automatic string cell_fate(ref_cell data_cell);
    case (data_cell.state)
      CELL_DELIVERED: return "delivered whole";
      CELL_CUT: return $sformatf("closed by a poisoned tail after %0d beats", data_cell.beats_seen);
      CELL_LOST: return "skipped (lost)";
      default: return data_cell.offer_cycle < 0 ? "never taken by the tile" : "not delivered";
    endcase
  endfunction

  // CASES
  initial begin
    wait (bench_ready);
    @(posedge clk_core);
    $display("review case %s", case_name);
    case (case_name)
      "s1": case_s1();
      "s1_second_vc": case_s1_second_vc();
      "s1_open_cell": case_s1_open_cell();
      "s1_open_uplink": case_s1_open_uplink();
      "s1_open_fabric": case_s1_open_fabric();
      "s2": case_s2();
      "s4": case_s4();
      "s5": case_s5();
      "s6": case_s6();
      default: begin
        miss({$sformatf("unknown case '%s' ", case_name),
              "(s1, s1_second_vc, s1_open_cell, s1_open_uplink, s1_open_fabric, s2, s4, s5 or s6)"});
        conclude();
      end
    endcase
    finish_case();
  end

  // Cells from the uplink taken by the tile and not yet arrived, for one output
  function automatic int uplink_cells_inside(int output_port);
    int count;
    count = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      cell_stream stream;
      stream = model.streams[model.stream_index(UPLINK, output_port, v)];
      count += stream.items.size();
    end
    return count;
  endfunction

  // S1: A PARTNER THAT STOPS RETURNING CREDITS
  task automatic case_s1();
    localparam int WINDOW = 5000;
    ref_cell stuck;
    ref_cell port1_cells[$];
    config_request reset_item;
    int healthy_before;
    int healthy_at_stall;
    int healthy_delivered;
    int stall_start;
    int last_healthy_cycle;
    int healthy_count;
    int port1_taken;
    int behind_inside;
    int behind_outside;
    bit restarted;
    bring_up();

    phase("partner 1 stops returning credits; its link stays up");
    partner[1].withhold = 1;

    // 24 cells of 4 beats for port 1 on vc 0, 96 beats against its 64 credits, each followed by one for port 0 or 2
    for (int i = 0; i < 24; i++) begin
      port1_cells.push_back(send_cell(UPLINK, 0, 1, 4));
      void'(send_cell(UPLINK, 1 + i % 3, (i % 2) ? 2 : 0, 2));
    end
    healthy_count = 24;
    healthy_before = model.delivered_from[UPLINK][0] + model.delivered_from[UPLINK][2];

    // wait for the stall: up_rx_ready low for 100 cycles
    stall_start = -1;
    for (int i = 0; i < 3000 && stall_start < 0; i++) begin
      @(posedge clk_core);
      if (ready_low_start >= 0 && cycle - ready_low_start >= 100)
        stall_start = ready_low_start;
    end
    if (stall_start < 0) begin
      note("up_rx_ready never stayed low for 100 cycles");
      stall_start = cycle;
    end

    phase("a reset of port 1 by configuration is offered on the uplink behind the stuck cell");
    reset_item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h2);
    healthy_at_stall = model.delivered_from[UPLINK][0] + model.delivered_from[UPLINK][2] - healthy_before;
    healthy_delivered = healthy_at_stall + healthy_before;
    last_healthy_cycle = -1;
    restarted = 0;
    for (int i = 0; i < WINDOW; i++) begin
      int delivered;
      @(posedge clk_core);
      delivered = model.delivered_from[UPLINK][0] + model.delivered_from[UPLINK][2];
      if (delivered != healthy_delivered)
        last_healthy_cycle = cycle;
      healthy_delivered = delivered;
      if (pcs_tx_valid[1] !== 1'b1)
        restarted = 1;
      if (reset_item.done && restarted && delivered - healthy_before == 2 * healthy_count)
        break;
    end
    healthy_delivered -= healthy_before;

    // what is stuck where
    port1_taken = 0;
    stuck = null;
    foreach (port1_cells[i]) begin
      if (port1_cells[i].state != CELL_DELIVERED && stuck == null)
        stuck = port1_cells[i];
      if (port1_cells[i].offer_cycle >= 0)
        port1_taken++;
    end
    behind_inside = uplink_cells_inside(0) + uplink_cells_inside(2);
    behind_outside = 0;
    foreach (uplink.data_queue[i])
      if (uplink.data_queue[i].dest != 1)
        behind_outside++;
    if (uplink.current_cell != null && uplink.current_cell.dest != 1 && uplink.current_cell.offer_cycle < 0)
      behind_outside++;
    note($sformatf("up_rx_ready low for %0d cycles without a break from cycle %0d (%0s at cycle %0d)",
                   ready_low_start >= 0 ? cycle - ready_low_start + 1 : ready_low_longest,
                   ready_low_start >= 0 ? ready_low_start : ready_low_longest_start,
                   ready_low_start >= 0 ? "still low" : "ended", cycle));
    note($sformatf("partner 1 holds %0d beats on vc 0 and returns no credit; %0d of the 24 cells for port 1 taken, first not delivered: %s",
                   partner[1].receive_count[0], port1_taken, stuck == null ? "none" : stuck.describe()));
    note($sformatf("uplink beats for ports 0 and 2: %0d of %0d delivered before the stall, %0d in the %0d cycles after; cells for them held: %0d inside the tile, %0d still on the fabric",
                   healthy_at_stall, 2 * healthy_count, healthy_delivered - healthy_at_stall, WINDOW, behind_inside,
                   behind_outside));
    note($sformatf("PORT_RESET of port 1 %s, port 1 %s", reset_item.done ? "answered" : "not taken by the tile",
                   restarted ? "reset" : "never reset"));
    if (healthy_delivered < 2 * healthy_count || !reset_item.done || !restarted)
      miss({$sformatf("up_rx_ready held low %0d cycles from cycle %0d; ",
                      ready_low_start >= 0 ? cycle - ready_low_start + 1 : ready_low_longest,
                      ready_low_start >= 0 ? ready_low_start : ready_low_longest_start),
            $sformatf("head of the uplink FIFO is %s, waiting for output 1 credits; ",
                      stuck == null ? "unknown" : stuck.describe()),
            $sformatf("%0d uplink cells for healthy ports 0 and 2 stuck behind it (%0d of %0d beats delivered, none in the last %0d cycles); ",
                      behind_inside + behind_outside, healthy_delivered, 2 * healthy_count,
                      last_healthy_cycle < 0 ? WINDOW : cycle - last_healthy_cycle),
            $sformatf("PORT_RESET of port 1 %s", reset_item.done ? "answered but port 1 not reset" :
                      "never taken, so port 1 is never reset")});

    // Credits come back, then everything behind the stuck cell must still go through
    phase("partner 1 returns credits again; the reset and the held cells go through");
    model.port_down(1);
    expect_restart('h02);
    partner[1].withhold = 0;
    wait_request(reset_item);
    if (restarted) begin
      for (int i = 0; i < 3000 && pcs_tx_valid[1] !== 1'b1; i++)
        @(posedge clk_core);
      model.port_reset_seen(1);
    end else
      wait_port_restart(1);
    wait_links('h02);
    program_routes('h02);
  endtask

  // S1, SECOND VC: A CELL OPEN ON ANOTHER VC OF THE STALLED OUTPUT
  // The uplink sends the head of a cell for port 1 on vc 1 with the last credit there, then a whole cell for
  // port 1 on vc 0, which has none, then the rest of the first cell. Vc 0 stalls, the whole cell goes to the
  // null sink, and the first cell's body then waits at the head of the uplink FIFO with no credit on vc 1, so
  // vc 1 must stall in turn and release it.
  task automatic case_s1_second_vc();
    localparam int LIMIT = 512;
    localparam int MARGIN = 200;         // grants, the null sink and the FIFO behind the two stalls
    ref_cell second_vc;
    ref_cell first_vc;
    ref_cell healthy[$];
    config_request status_item;
    config_request null_item;
    config_request cut_item;
    config_request reset_item;
    uplink_beat item;
    logic [31:0] value;
    int start;
    int taken;
    int delivered;
    bit moved;
    bring_up();
    cfg_write(TARGET_TOP, STALL_LIMIT, LIMIT);
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    cfg_take(TARGET_TOP, CUT_CELLS, value);

    phase("partner 1 stops returning credits with vc 0 full and one credit left on vc 1");
    partner[1].withhold = 1;
    for (int i = 0; i < 16; i++)
      void'(send_cell(2, 0, 1, 4));
    for (int i = 0; i < 16; i++)
      void'(send_cell(2, 1, 1, i < 15 ? 4 : 3));
    start = cycle;
    while ((partner[1].receive_count[0] != CREDITS_PER_VC || partner[1].receive_count[1] != CREDITS_PER_VC - 1) &&
           cycle - start < 3000)
      @(posedge clk_core);
    wait_cycles(50);
    note($sformatf("partner 1 holds %0d beats on vc 0 and %0d on vc 1", partner[1].receive_count[0],
                   partner[1].receive_count[1]));
    if (partner[1].receive_count[0] != CREDITS_PER_VC || partner[1].receive_count[1] != CREDITS_PER_VC - 1) begin
      miss("partner 1's buffer not filled as the case needs");
      return;
    end

    phase("uplink: head of a cell for port 1 on vc 1, a whole cell for port 1 on vc 0, the rest of the first");
    second_vc = model.create(UPLINK, 1, 16'd1, 4);
    first_vc = model.create(UPLINK, 0, 16'd1, 4);
    item = new(second_vc, 0);
    uplink.script.push_back(item);
    for (int i = 0; i < 4; i++) begin
      item = new(first_vc, i);
      uplink.script.push_back(item);
    end
    for (int i = 1; i < 4; i++) begin
      item = new(second_vc, i);
      uplink.script.push_back(item);
    end
    start = cycle;
    while (first_vc.offer_cycle < 0 && cycle - start < 1000)
      @(posedge clk_core);
    taken = first_vc.offer_cycle;
    if (taken < 0) begin
      miss("the head on vc 0 was never taken by the tile");
      return;
    end

    // The whole cell waits for the stall and then goes to the null sink; the other loses its body there
    first_vc.state = CELL_FORBIDDEN;
    second_vc.state = CELL_MAY_LOSE;

    // The FIFO holds five beats, so the last of the script goes in only once vc 0 has stalled. What follows
    // must wait behind the body on vc 1.
    while ((uplink.script.size() > 0 || uplink.current_script != null) && cycle - taken < 2 * LIMIT + MARGIN)
      @(posedge clk_core);
    note($sformatf("head on vc 0 taken at cycle %0d, the last scripted beat by cycle %0d", taken, cycle));
    status_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_PORT_STATUS), '0);
    null_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(NULL_BEATS), '0);
    cut_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(CUT_CELLS), '0);
    for (int i = 0; i < 8; i++)
      healthy.push_back(send_cell(UPLINK, 2 + i % 2, (i % 2) ? 2 : 0, 2));

    // Each stall takes the limit in waits, so the FIFO moves on within twice the limit
    moved = 0;
    while (cycle - taken < 2 * LIMIT + MARGIN && !moved) begin
      @(posedge clk_core);
      delivered = 0;
      foreach (healthy[i])
        if (healthy[i].state == CELL_DELIVERED)
          delivered++;
      moved = cut_item.done && delivered == healthy.size();
    end
    note($sformatf("%0d of %0d cells for ports 0 and 2 delivered, requests behind the body %0s, at cycle %0d",
                   delivered, healthy.size(), cut_item.done ? "answered" : "not answered", cycle));
    if (!moved) begin
      miss({$sformatf("uplink FIFO still held %0d cycles after the head on vc 0 was taken (limit %0d on each vc): ",
                      cycle - taken, LIMIT),
            $sformatf("%0d of %0d beats of %s delivered, the rest waiting on vc 1 of the stalled output 1; ",
                      model.beats_open(1, 1), second_vc.beats, second_vc.describe()),
            $sformatf("%0d of %0d cells for ports 0 and 2 delivered", delivered, healthy.size())});
      phase("partner 1 returns credits so that the case can end");
      partner[1].withhold = 0;
      wait_request(cut_item);
    end else begin
      if (status_item.read_data[25] !== 1'b1 || status_item.read_data[9] !== 1'b1 ||
          status_item.read_data[1] !== 1'b1)
        miss($sformatf("tile PORT_STATUS 0x%h after the stalls, expected output 1 stalled and down with its link up",
                       status_item.read_data));
      if (null_item.read_data[15:0] != 16'd7)
        miss($sformatf("NULL_BEATS %0d after the stalls, expected 7 (the whole cell on vc 0 and three beats on vc 1)",
                       null_item.read_data[15:0]));
      if (cut_item.read_data[15:0] != 16'd0)
        miss($sformatf("CUT_CELLS %0d after the stalls, expected 0 (no poisoned tail on a stalled vc)",
                       cut_item.read_data[15:0]));
    end

    phase("port 1 reset by configuration; the stall clears and both vcs carry cells again");
    reset_port(1, reset_item);
    wait_request(reset_item);
    wait_port_restart(1);
    partner[1].withhold = 0;
    wait_links('h02);
    program_routes('h02);
    cfg_read(TARGET_TOP, TILE_PORT_STATUS, value);
    if (value[25] || value[9] || !value[1])
      miss($sformatf("tile PORT_STATUS 0x%h after port 1's reset, expected output 1 up and not stalled", value));
    for (int v = 0; v < 2; v++)
      void'(send_cell(UPLINK, v, 1, 4));
    cfg_write(TARGET_TOP, STALL_LIMIT, 32'd2048);
  endtask

  // S1, OPEN CELLS: PARTNERS THAT STOP IN MID-CELL
  // A partner sends two beats of a 4-beat cell and then only idle flits, with acknowledgments and credits as usual
  // and its link up. It need not ever send the rest, so nothing behind the cell may wait for it forever.
  function automatic bit cell_left_open(int port, ref_cell data_cell, int output_port);
    return model.open_cell[output_port][data_cell.vc] == data_cell &&
           model.beats_open(output_port, data_cell.vc) == 2 && partner[port].script.size() == 0 &&
           partner[port].unacknowledged() == 0;
  endfunction

  task automatic send_open_cell(int port, ref_cell data_cell, int output_port, output bit opened);
    int start;
    partner[port].script_beat(data_cell, 0);
    partner[port].script_beat(data_cell, 1);
    start = cycle;
    while (!cell_left_open(port, data_cell, output_port) && cycle - start < 2000)
      @(posedge clk_core);
    opened = cell_left_open(port, data_cell, output_port);
    note($sformatf("%0d beats of %s out at output %0d, %0d flits of partner %0d unacknowledged",
                   model.beats_open(output_port, data_cell.vc), data_cell.describe(), output_port,
                   partner[port].unacknowledged(), port));

    // The tile may close the cell with a poisoned tail
    data_cell.state = CELL_MAY_LOSE;
  endtask

  // Only where the tile never moved on, so that the case can end
  task automatic close_open_cell(int port, ref_cell data_cell);
    phase($sformatf("partner %0d sends the last two beats of its cell so that the case can end", port));
    partner[port].script_beat(data_cell, 2);
    partner[port].script_beat(data_cell, 3);
  endtask

  function automatic string open_cell_fate(ref_cell data_cell, int output_port);
    if (model.open_cell[output_port][data_cell.vc] == data_cell)
      return $sformatf("open at output %0d after %0d beats", output_port, model.beats_open(output_port, data_cell.vc));
    return cell_fate(data_cell);
  endfunction

  function automatic string read_fate(config_request item);
    if (item == null)
      return "still on the fabric";
    if (!item.done)
      return "taken and not answered";
    return $sformatf("answered 0x%h at cycle %0d", item.read_data, item.done_cycle);
  endfunction

  // PORT_RESET through the uplink, then a cell each way through the port
  task automatic check_port_back(int port, int other);
    localparam int VC = 1;
    config_request reset_item;
    ref_cell outgoing;
    ref_cell incoming;
    logic [31:0] value;
    int start;
    phase($sformatf("port %0d reset by configuration through the uplink", port));
    reset_port(port, reset_item);
    wait_request(reset_item);
    if (!reset_item.done) begin
      miss($sformatf("PORT_RESET of port %0d not answered", port));
      return;
    end
    wait_port_restart(port);
    wait_links(1 << port);
    program_routes(1 << port);
    cfg_read(TARGET_TOP, TILE_PORT_STATUS, value);
    note($sformatf("PORT_RESET of port %0d answered at cycle %0d; tile PORT_STATUS 0x%h", port,
                   reset_item.done_cycle, value));
    if (!value[port] || value[8 + port] || value[16 + port])
      miss($sformatf("tile PORT_STATUS 0x%h after the reset of port %0d, expected its link up and its output up",
                     value, port));

    outgoing = send_cell(port, VC, other, 4);
    incoming = send_cell(UPLINK, VC, port, 4);
    start = cycle;
    while ((outgoing.state != CELL_DELIVERED || incoming.state != CELL_DELIVERED) && cycle - start < 1500)
      @(posedge clk_core);
    if (outgoing.state != CELL_DELIVERED || incoming.state != CELL_DELIVERED)
      miss($sformatf("port %0d after its reset: cell to output %0d %s, cell from the uplink %s", port, other,
                     cell_fate(outgoing), cell_fate(incoming)));
  endtask

  // Output 1 keeps its credits, so the uplink head for it on vc 1 waits only for the cell open there.
  task automatic case_s1_open_cell();
    localparam int LIMIT = 190;
    localparam int VC = 1;
    localparam int CELLS = 60;
    localparam int READ_VC = 2;
    localparam int MARGIN = 200;         // grants, the null sink and the FIFO behind the stall
    localparam int WINDOW = 5000;

    // One output VC stops the FIFO, so ready may stay low about one limit. Behind it the 240 beats and the
    // read enter at one beat per edge.
    localparam int READY_BOUND = LIMIT + MARGIN;
    localparam int DELIVERY_BOUND = LIMIT + MARGIN + 4 * CELLS + 1;
    ref_cell open_cell;
    ref_cell blocked;
    ref_cell port2_cells[$];
    config_request read_item;
    config_request status_item;
    bit opened;
    int taken;
    int delivered;
    int ready_longest;
    int ready_longest_start;
    int moved_cycle;
    bring_up();
    cfg_write(TARGET_TOP, STALL_LIMIT, LIMIT);
    cfg_write(0, ROUTE_BASE + 0, {28'd0, 1'b1, 3'd1});

    phase("partner 0 sends the head and the second beat of a 4-beat cell for port 1 on vc 1, then only idles");
    open_cell = model.create(0, VC, 16'd0, 4);
    send_open_cell(0, open_cell, 1, opened);
    if (!opened) begin
      miss("the first two beats of the cell from port 0 did not leave port 1; the case did not set up");
      return;
    end
    wait_cycles(50);

    phase("uplink: a cell for port 1 on vc 1, 60 cells for port 2 on every vc, then a read of TILE_ID on vc 2");
    blocked = send_cell(UPLINK, VC, 1, 4);
    for (int i = 0; i < CELLS; i++)
      port2_cells.push_back(send_cell(UPLINK, i % NUM_VC, 2, 4));
    read_item = null;
    while (blocked.offer_cycle < 0)
      @(posedge clk_core);
    taken = blocked.offer_cycle;
    blocked.state = CELL_MAY_LOSE;

    ready_longest = 0;
    ready_longest_start = -1;
    moved_cycle = -1;
    delivered = 0;
    while (cycle - taken < WINDOW && moved_cycle < 0) begin
      @(posedge clk_core);

      // The read goes onto the fabric behind the last cell
      if (read_item == null && uplink.data_queue.size() == 0)
        read_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_ID), '0, 0, READ_VC);
      if (ready_low_start >= 0 && cycle - ready_low_start + 1 > ready_longest) begin
        ready_longest = cycle - ready_low_start + 1;
        ready_longest_start = ready_low_start;
      end
      delivered = 0;
      foreach (port2_cells[i])
        if (port2_cells[i].state == CELL_DELIVERED)
          delivered++;
      if (delivered == CELLS && read_item != null && read_item.done)
        moved_cycle = cycle;
    end
    note($sformatf("cell for port 1 taken at cycle %0d; up_rx_ready low at most %0d cycles in a row, from cycle %0d (%0s)",
                   taken, ready_longest, ready_longest_start, ready_low_start >= 0 ? "still low" : "ended"));
    note($sformatf("%0d of %0d cells for port 2 delivered; read of TILE_ID %0s; cell for port 1 %s; cell from port 0 %s",
                   delivered, CELLS, read_fate(read_item), cell_fate(blocked), open_cell_fate(open_cell, 1)));

    if (moved_cycle < 0) begin
      miss({$sformatf("uplink FIFO held %0d cycles by %s at its head, waiting on output 1 vc %0d ", cycle - taken,
                      blocked.describe(), VC),
            $sformatf("where %s stays open after 2 beats; up_rx_ready low %0d cycles from cycle %0d; ",
                      open_cell.describe(), ready_longest, ready_longest_start),
            $sformatf("%0d of %0d cells for port 2 delivered, read of TILE_ID %0s", delivered, CELLS,
                      read_item == null ? "never taken" : "never answered")});
      close_open_cell(0, open_cell);
      while (read_item == null || !read_item.done) begin
        @(posedge clk_core);
        if (read_item == null && uplink.data_queue.size() == 0)
          read_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_ID), '0, 0, READ_VC);
        if (cycle - taken > 2 * WINDOW) begin
          miss("uplink FIFO still held after the cell from port 0 ended");
          return;
        end
      end
    end else begin
      if (moved_cycle - taken > DELIVERY_BOUND)
        miss({$sformatf("the cells for port 2 and the read took %0d cycles behind the head for output 1, ",
                        moved_cycle - taken),
              $sformatf("bound %0d (limit %0d)", DELIVERY_BOUND, LIMIT)});
      if (ready_longest > READY_BOUND)
        miss($sformatf("up_rx_ready low %0d cycles in a row from cycle %0d, bound %0d (limit %0d on one output vc)",
                       ready_longest, ready_longest_start, READY_BOUND, LIMIT));
    end
    if (read_item.read_data != TILE_ID_VALUE)
      miss($sformatf("TILE_ID read 0x%h, expected 0x%h", read_item.read_data, TILE_ID_VALUE));
    status_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_PORT_STATUS), '0);
    wait_request(status_item);
    note($sformatf("tile PORT_STATUS 0x%h before port 0's reset", status_item.read_data));

    check_port_back(0, 2);
  endtask

  // The cell is left open on output 6, where other ports' cells and the register node's responses on vc 1 wait.
  task automatic case_s1_open_uplink();
    localparam int LIMIT = 190;
    localparam int VC = 1;
    localparam int CELLS = 4;            // from each of ports 1 and 2
    localparam int MARGIN = 200;
    localparam int WINDOW = 20000;

    // One wait of the limit, as for the uplink FIFO, then the 32 beats and the response at one beat per edge
    localparam int BOUND = LIMIT + MARGIN + 2 * 4 * CELLS + 1;
    ref_cell open_cell;
    ref_cell waiting[$];
    config_request read_item;
    bit opened;
    int start;
    int delivered;
    int moved_cycle;
    bring_up();
    cfg_write(TARGET_TOP, STALL_LIMIT, LIMIT);

    phase("partner 0 sends the head and the second beat of a 4-beat cell for the uplink on vc 1, then only idles");
    open_cell = model.create(0, VC, 16'(UPLINK), 4);
    send_open_cell(0, open_cell, UPLINK, opened);
    if (!opened) begin
      miss("the first two beats of the cell from port 0 did not leave on up_tx; the case did not set up");
      return;
    end
    wait_cycles(50);

    phase("ports 1 and 2 send 4 cells each for the uplink on vc 1; a read of TILE_ID on vc 1");
    start = cycle;
    for (int i = 0; i < CELLS; i++)
      for (int source = 1; source <= 2; source++)
        waiting.push_back(send_cell(source, VC, UPLINK, 4));
    read_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_ID), '0, 0, VC);
    moved_cycle = -1;
    delivered = 0;
    while (cycle - start < WINDOW && moved_cycle < 0) begin
      @(posedge clk_core);
      delivered = 0;
      foreach (waiting[i])
        if (waiting[i].state == CELL_DELIVERED)
          delivered++;
      if (delivered == waiting.size() && read_item.done)
        moved_cycle = cycle;
    end
    note($sformatf("%0d of %0d cells for the uplink on vc %0d delivered; read of TILE_ID %0s; cell from port 0 %s",
                   delivered, waiting.size(), VC, read_fate(read_item), open_cell_fate(open_cell, UPLINK)));

    if (moved_cycle < 0) begin
      miss({$sformatf("output 6 vc %0d held %0d cycles by %s open after 2 beats: ", VC, cycle - start,
                      open_cell.describe()),
            $sformatf("%0d of %0d cells from ports 1 and 2 came out on up_tx, read of TILE_ID %0s", delivered,
                      waiting.size(), read_item.done ? "answered" : "not answered")});
      close_open_cell(0, open_cell);
      wait_request(read_item);
    end else if (moved_cycle - start > BOUND)
      miss($sformatf("the cells from ports 1 and 2 and the response on vc %0d took %0d cycles, bound %0d (limit %0d)",
                     VC, moved_cycle - start, BOUND, LIMIT));
    if (read_item.done && read_item.read_data != TILE_ID_VALUE)
      miss($sformatf("TILE_ID read 0x%h, expected 0x%h", read_item.read_data, TILE_ID_VALUE));

    check_port_back(0, UPLINK);
  endtask

  // S1, OPEN FABRIC CELL: THE FABRIC STOPS IN MID-CELL AND SENDS ON ANOTHER VC
  // The fabric leaves a 4-beat cell for port 5 open on vc 0 and then sends only vc 1 cells for port 0. Those do
  // not end its silence on vc 0, so a cell from port 4 waiting for output 5 vc 0 must see the open cell cut.
  function automatic bit fabric_cell_left_open(ref_cell data_cell);
    return model.open_cell[5][0] == data_cell && model.beats_open(5, 0) == 2 && uplink.script.size() == 0 &&
           uplink.current_script == null;
  endfunction

  task automatic open_fabric_round(string mode);
    localparam int LIMIT = 115;
    localparam int FABRIC_VC = 1;
    localparam int SPARSE_GAP = 30;
    localparam int AFTER = 100;          // fabric traffic kept on once the cell from port 4 is in

    // The limit runs from the wait of port 4's head. The margin covers partner 4's link, the ingress and grant
    // of the head, and the tail and two beats through output 5 to its partner, as in the other open-cell cases.
    localparam int MARGIN = 200;
    localparam int BOUND = LIMIT + MARGIN;
    ref_cell open_cell;
    ref_cell waiting;
    ref_cell fabric_cells[$];
    int arrival[$];
    uplink_beat item;
    config_request cut_item;
    config_request status_item;
    logic [31:0] value;
    int start;
    int sent;
    int next_send;
    int beats;
    int cut_cycle;
    int delivered_cycle;
    int waited;
    int during_wait;
    int missing;
    int slowest;
    bring_up();
    cfg_write(TARGET_TOP, STALL_LIMIT, LIMIT);
    cfg_write(4, ROUTE_BASE + 0, {28'd0, 1'b1, 3'd5});
    cfg_take(TARGET_TOP, CUT_CELLS, value);

    phase($sformatf("%s: the fabric sends the head and the second beat of a 4-beat cell for port 5 on vc 0, then nothing more on vc 0",
                    mode));
    open_cell = model.create(UPLINK, 0, 16'd5, 4);
    for (int i = 0; i < 2; i++) begin
      item = new(open_cell, i);
      uplink.script.push_back(item);
    end
    start = cycle;
    while (!fabric_cell_left_open(open_cell) && cycle - start < 1000)
      @(posedge clk_core);
    note($sformatf("%0d beats of %s out at output 5", model.open_cell[5][0] == open_cell ? model.beats_open(5, 0) : 0,
                   open_cell.describe()));
    if (!fabric_cell_left_open(open_cell)) begin
      miss($sformatf("%s: the first two beats of the fabric's cell did not leave port 5; the case did not set up",
                     mode));
      return;
    end

    // The tile may close the cell with a poisoned tail
    open_cell.state = CELL_MAY_LOSE;
    wait_cycles(20);

    phase($sformatf("%s: partner 4 sends a 2-beat cell for dest 0 (output 5) on vc 0; the fabric sends cells for port 0 on vc 1",
                    mode));
    waiting = send_cell(4, 0, 0, 2);
    sent = cycle;
    next_send = cycle;
    cut_cycle = -1;
    delivered_cycle = -1;
    while (delivered_cycle < 0 ? cycle - sent <= BOUND : cycle - delivered_cycle < AFTER) begin
      if (mode == "back to back" ? uplink.data_queue.size() < 2 : cycle >= next_send) begin
        beats = 1 + traffic_random.below(4);
        fabric_cells.push_back(send_cell(UPLINK, FABRIC_VC, 0, beats));
        arrival.push_back(-1);
        next_send = cycle + (mode == "half the cycles" ? 2 * beats : SPARSE_GAP);
      end
      @(posedge clk_core);
      if (waiting.offer_cycle >= 0 && sent < waiting.offer_cycle)
        sent = waiting.offer_cycle;
      if (cut_cycle < 0 && open_cell.state == CELL_CUT)
        cut_cycle = cycle;
      if (delivered_cycle < 0 && waiting.state == CELL_DELIVERED)
        delivered_cycle = cycle;
      foreach (fabric_cells[i])
        if (arrival[i] < 0 && fabric_cells[i].state == CELL_DELIVERED)
          arrival[i] = cycle;
    end
    waited = (delivered_cycle < 0 ? cycle : delivered_cycle) - sent;
    note($sformatf("%s: cell from port 4 %s %0d edges after its head left partner 4; the fabric's cell %s%0s",
                   mode, cell_fate(waiting), waited, open_cell_fate(open_cell, 5),
                   cut_cycle < 0 ? "" : $sformatf(" at %0d edges", cut_cycle - sent)));

    // Cells for port 0 still on their way
    start = cycle;
    do begin
      @(posedge clk_core);
      missing = 0;
      foreach (fabric_cells[i]) begin
        if (arrival[i] < 0 && fabric_cells[i].state == CELL_DELIVERED)
          arrival[i] = cycle;
        if (arrival[i] < 0)
          missing++;
      end
    end while (missing > 0 && cycle - start < 1000);
    during_wait = 0;
    slowest = 0;
    foreach (fabric_cells[i])
      if (arrival[i] >= 0) begin
        if (arrival[i] >= sent && (delivered_cycle < 0 || arrival[i] <= delivered_cycle))
          during_wait++;
        if (arrival[i] - fabric_cells[i].offer_cycle > slowest)
          slowest = arrival[i] - fabric_cells[i].offer_cycle;
      end
    note($sformatf("%s: %0d of %0d fabric cells for port 0 on vc %0d delivered, %0d while the cell from port 4 waited, slowest %0d edges",
                   mode, fabric_cells.size() - missing, fabric_cells.size(), FABRIC_VC, during_wait, slowest));
    if (missing > 0)
      miss($sformatf("%s: %0d of %0d fabric cells for port 0 on vc %0d not delivered", mode, missing,
                     fabric_cells.size(), FABRIC_VC));
    else if (slowest > MARGIN)
      miss($sformatf("%s: a fabric cell for port 0 on vc %0d took %0d edges from the uplink to partner 0, bound %0d",
                     mode, FABRIC_VC, slowest, MARGIN));

    if (delivered_cycle < 0) begin
      miss({$sformatf("%s: cell from port 4 for output 5 vc 0 not delivered in %0d edges after its head left partner 4 ",
                      mode, waited),
            $sformatf("(bound %0d, limit %0d); %s %s while the fabric sent %0d cells on vc %0d", BOUND, LIMIT,
                      open_cell.describe(), open_cell_fate(open_cell, 5), fabric_cells.size(), FABRIC_VC)});
      phase($sformatf("%s: the fabric sends the last two beats of its cell so that the case can end", mode));
      for (int i = 2; i < 4; i++) begin
        item = new(open_cell, i);
        uplink.script.push_back(item);
      end
      start = cycle;
      while (waiting.state != CELL_DELIVERED && cycle - start < 1000)
        @(posedge clk_core);
      note($sformatf("%s: cell from port 4 %s %0d edges after the fabric's cell was offered whole", mode,
                     cell_fate(waiting), cycle - start));
      return;
    end

    if (open_cell.state != CELL_CUT || open_cell.beats_seen != 2)
      miss($sformatf("%s: %s %s, expected closed by a poisoned tail after 2 beats", mode, open_cell.describe(),
                     open_cell_fate(open_cell, 5)));
    else if (cut_cycle - sent < LIMIT)
      miss($sformatf("%s: the fabric's cell cut %0d edges after the head from port 4 left its partner, before the limit of %0d",
                     mode, cut_cycle - sent, LIMIT));

    cut_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(CUT_CELLS), '0, 0, 2);
    status_item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_PORT_STATUS), '0, 0, 2);
    wait_request(status_item);
    note($sformatf("%s: CUT_CELLS %0d, tile PORT_STATUS 0x%h", mode, cut_item.read_data[15:0],
                   status_item.read_data));
    if (cut_item.read_data[15:0] != 16'd1)
      miss($sformatf("%s: CUT_CELLS %0d after the cut, expected 1", mode, cut_item.read_data[15:0]));
    if (!status_item.read_data[5] || status_item.read_data[13] || status_item.read_data[29])
      miss($sformatf("%s: tile PORT_STATUS 0x%h after the cut, expected output 5 up and not stalled", mode,
                     status_item.read_data));
  endtask

  task automatic case_s1_open_fabric();
    open_fabric_round("back to back");
    open_fabric_round("one cell in 30 cycles");
    open_fabric_round("half the cycles");
  endtask

  // S2: POWER-GOOD FALLS WITH A CELL FROM PORT 3 OPEN ON PORT 0
  // The rail is taken to leave its range RAIL_MARGIN_NS after the fall, so every clamp must be closed by then.
  task automatic power_good_fall(int round);
    realtime fall_time;
    realtime closed_time;
    regulator_fault = 1'b1;
    for (int p = 3; p < NUM_PORTS; p++)
      model.port_down(p);
    expect_restart('h38);
    @(negedge vddp_pgood);
    fall_time = $realtime;
    regulator_fault = 1'b0;
    closed_time = 0.0;
    for (int i = 0; i < 40 && closed_time == 0.0; i++) begin
      @(negedge clk_core);
      if (dut.u_pwrseq.clamps_closed === 1'b1)
        closed_time = $realtime - period_ns / 2.0;
    end
    if (closed_time == 0.0 || closed_time - fall_time > RAIL_MARGIN_NS)
      miss($sformatf("round %0d: clamps not closed within %0.1f ns of the power-good fall", round, RAIL_MARGIN_NS));
    else
      $display("round %0d: clamps closed %0.2f ns after the power-good fall", round, closed_time - fall_time);
    for (int v = 0; v < NUM_VC; v++) begin
      partner[3].send_queue[v].items.delete();
      partner[3].hold_tail[v] = 0;
    end
  endtask

  task automatic case_s2();
    ref_cell victims[6];
    int beats_before[6];
    int base;
    int start;
    int stable;
    bring_up();

    // Rounds 0 to 3 hold the tail at partner 3. In round 0 three beats have arrived and nothing is in flight; in
    // rounds 1 to 3 power-good falls 0, 2 and 4 cycles after the head left partner 3, so that grants stop before,
    // between or after the grants of the cell's beats, with beats still in the crossbar pipeline. Rounds 4 and 5
    // send cells back to back.
    for (int round = 0; round < 6; round++) begin
      int vc;
      vc = round % NUM_VC;
      if (round == 0) begin
        phase("round 0: a 4-beat cell from port 3 to port 0, tail held, three beats delivered; power-good falls");
        partner[3].hold_tail[vc] = 1;
        victims[round] = send_cell(3, vc, 0, 4);
        wait_open_beats(0, vc, 3);
      end else if (round < 4) begin
        phase($sformatf("round %0d: a 4-beat cell from port 3 to port 0, tail held; power-good falls %0d cycles after its head left partner 3",
                        round, 2 * round - 2));
        partner[3].hold_tail[vc] = 1;
        victims[round] = send_cell(3, vc, 0, 4);
        start = cycle;
        while (victims[round].offer_cycle < 0 && cycle - start < 1000)
          @(posedge clk_core);
        wait_cycles(2 * round - 2);
      end else begin
        phase($sformatf("round %0d: 4-beat cells from port 3 to port 0 back to back; power-good falls after %0d beats",
                        round, 5 * (round - 3)));
        base = model.delivered_from[3][0];
        for (int i = 0; i < 24; i++)
          void'(send_cell(3, vc, 0, 4));
        start = cycle;
        while (model.delivered_from[3][0] - base < 5 * (round - 3) && cycle - start < 2000)
          @(posedge clk_core);
        victims[round] = model.open_cell[0][vc];
        if (victims[round] == null) begin
          miss($sformatf("round %0d: no cell open on port 0 vc %0d", round, vc));
          continue;
        end
      end
      beats_before[round] = model.open_cell[0][vc] == victims[round] ? model.beats_open(0, vc) : 0;
      power_good_fall(round);
      wait_links('h38);
      program_routes('h38);
      if (model.open_cell[0][vc] == victims[round])
        miss($sformatf("round %0d: %s left open on port 0 after %0d beats", round, victims[round].describe(),
                       model.beats_open(0, vc)));
      else if (victims[round].state == CELL_CUT && victims[round].beats_seen == 0)
        miss($sformatf("round %0d: %s closed by a poisoned tail with no beat before it", round,
                       victims[round].describe()));
      else
        note($sformatf("round %0d: %0d beats on port 0 at the fall, then %s", round, beats_before[round],
                       victims[round].state == CELL_CUT || victims[round].state == CELL_DELIVERED ?
                       cell_fate(victims[round]) : "never opened on port 0 (head not granted before the stop)"));
    end

    // Port 0's credits: with its partner holding back, the tile must fill exactly the partner's 64 beats per VC
    phase("port 0's credits after the falls: partner 0 holds back, ports 1 to 3 send to it on every vc");
    partner[0].withhold = 1;
    for (int v = 0; v < NUM_VC; v++)
      for (int i = 0; i < 7; i++)
        for (int source = 1; source <= 3; source++)
          void'(send_cell(source, v, 0, 4));
    stable = 0;
    start = cycle;
    while (stable < 200 && cycle - start < 4000) begin
      int flits_then;
      flits_then = data_flits[0];
      @(posedge clk_core);
      stable = (data_flits[0] == flits_then) ? stable + 1 : 0;
    end
    for (int v = 0; v < NUM_VC; v++)
      if (partner[0].receive_count[v] != CREDITS_PER_VC)
        miss($sformatf("port 0 vc %0d stopped at %0d beats in its partner's buffer, expected %0d", v,
                       partner[0].receive_count[v], CREDITS_PER_VC));
    note($sformatf("partner 0 buffer filled to %0d %0d %0d %0d beats", partner[0].receive_count[0],
                   partner[0].receive_count[1], partner[0].receive_count[2], partner[0].receive_count[3]));
    partner[0].withhold = 0;
    wait_cycles(300);

    phase("port 0 at line rate from ports 1 and 3");
    feed_dest[1] = 0;
    feed_dest[3] = 0;
    feed_enable[1] = 1;
    feed_enable[3] = 1;
    wait_cycles(200);
    base = data_flits[0];
    wait_cycles(1024);
    feed_enable[1] = 0;
    feed_enable[3] = 0;
    note($sformatf("port 0 sent data in %0.2f%% of 1024 cycles", 100.0 * real'(data_flits[0] - base) / 1024.0));
    if (data_flits[0] - base < 1004)
      miss($sformatf("port 0 below line rate after the falls: %0d data flits in 1024 cycles", data_flits[0] - base));
  endtask

  // S4: A CELL FOR A PORT WHOSE LINK COMES UP IN MID-CELL
  task automatic case_s4();
    localparam int VC = 1;
    ref_cell cut_short;
    ref_cell later_down;
    ref_cell later_other;
    config_request reset_item;
    logic [31:0] value;
    logic [31:0] null_head;
    logic [31:0] null_total;
    int flits_before;
    int start;
    bring_up();

    phase("partner 3 falls silent and port 3 is reset: out of reset, link not up");
    partner[3].set_enabled(0);
    reset_port(3, reset_item);
    wait_request(reset_item);
    start = cycle;
    do begin
      wait_cycles(20);
      cfg_read(TARGET_TOP, TILE_PORT_STATUS, value);
    end while (value[19] && cycle - start < 2000);
    wait_cycles(300);
    cfg_read(3, PORT_STATUS, value);
    cfg_read(TARGET_TOP, TILE_PORT_STATUS, null_total);
    note($sformatf("port 3 out of reset: link state %0d, quiet %0d; tile PORT_STATUS 0x%h", value[1:0], value[5],
                   null_total));
    if (value[1:0] == 2'd2 || null_total[3] || null_total[19])
      miss("port 3 not in the state the case needs (out of reset, link not up)");
    cfg_take(TARGET_TOP, NULL_BEATS, value);

    phase("partner 0 sends the head of a 4-beat cell for port 3 on vc 1 and holds beats 2 to 4");
    pause_after_head[0] = 1;
    cut_short = send_cell(0, VC, 3, 4);
    start = cycle;
    while (partner[0].send_new && cycle - start < 1000)
      @(posedge clk_core);
    wait_cycles(60);
    cut_short.state = CELL_FORBIDDEN;
    cfg_read(TARGET_TOP, NULL_BEATS, null_head);
    note($sformatf("head sent; NULL_BEATS %0d", null_head[15:0]));

    phase("partner 3 comes back: port 3's link comes up before beats 2 to 4 arrive");
    partner[3].set_enabled(1);
    wait_links('h08);
    cfg_read(TARGET_TOP, TILE_PORT_STATUS, value);
    if (!value[3] || value[11])
      miss($sformatf("output 3 not up after its link came up: tile PORT_STATUS 0x%h", value));
    flits_before = data_flits[3];
    pause_after_head[0] = 0;
    partner[0].send_new = 1;
    wait_cycles(200);
    cfg_take(TARGET_TOP, NULL_BEATS, null_total);
    note($sformatf("beats 2 to 4 sent; port 3 sent %0d data flits since; NULL_BEATS %0d", data_flits[3] - flits_before,
                   null_total[15:0]));
    if (data_flits[3] != flits_before)
      miss($sformatf("%0d beats of %s left port 3 without their head", data_flits[3] - flits_before,
                     cut_short.describe()));

    phase("later cells from port 0 on vc 1, to port 3 and to port 1");
    program_routes('h08);
    later_down = send_cell(0, VC, 3, 2);
    later_other = send_cell(0, VC, 1, 2);
    start = cycle;
    while ((later_down.state != CELL_DELIVERED || later_other.state != CELL_DELIVERED) && cycle - start < 1500)
      @(posedge clk_core);
    note($sformatf("later cell to port 3 %s, later cell to port 1 %s", cell_fate(later_down), cell_fate(later_other)));
    if (later_down.state != CELL_DELIVERED || later_other.state != CELL_DELIVERED)
      miss($sformatf("vc %0d of port 0 blocked: later cells to ports 3 and 1 %s and %s after 1500 cycles", VC,
                     cell_fate(later_down), cell_fate(later_other)));
    if (null_total[15:0] != 16'd4)
      note($sformatf("NULL_BEATS counted %0d beats for the 4-beat cell", null_total[15:0]));
  endtask

  // S5: A PORT RESET WITH ACKNOWLEDGED CELLS IN ITS INGRESS
  task automatic case_s5();
    localparam int VC = 2;
    ref_cell cells[$];
    ref_cell waiting[$];
    config_request reset_item;
    logic [31:0] value;
    logic [31:0] null_beats;
    logic [31:0] cut_cells;
    int start;
    int stable;
    int accounted;
    int lost;
    int lost_beats;
    string fates;
    bring_up();

    phase("partner 0 holds its buffer; port 3 sends 22 cells of 4 beats to port 0 on vc 2");
    partner[0].withhold = 1;
    for (int i = 0; i < 22; i++)
      cells.push_back(send_cell(3, VC, 0, 4));
    stable = 0;
    start = cycle;
    while (stable < 200 && cycle - start < 4000) begin
      @(posedge clk_core);
      stable = (partner[3].queued_cells() == 0 && partner[3].unacknowledged() == 0 &&
                partner[0].receive_count[VC] == CREDITS_PER_VC) ? stable + 1 : 0;
    end
    foreach (cells[i])
      if (cells[i].state != CELL_DELIVERED)
        waiting.push_back(cells[i]);
    note($sformatf("partner 0 holds %0d beats; partner 3 has %0d flits unacknowledged; %0d acknowledged cells wait in port 3",
                   partner[0].receive_count[VC], partner[3].unacknowledged(), waiting.size()));
    if (waiting.size() == 0 || partner[3].unacknowledged() != 0) begin
      miss("no acknowledged cell waits in port 3's ingress; the case did not set up");
      return;
    end
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    cfg_take(TARGET_TOP, CUT_CELLS, value);

    phase("port 3 reset by configuration");
    reset_port(3, reset_item);
    wait_request(reset_item);
    wait_port_restart(3);
    partner[0].withhold = 0;
    wait_links('h08);
    program_routes('h08);
    wait_cycles(300);
    cfg_take(TARGET_TOP, NULL_BEATS, null_beats);
    cfg_take(TARGET_TOP, CUT_CELLS, cut_cells);

    accounted = 0;
    lost = 0;
    lost_beats = 0;
    foreach (waiting[i]) begin
      if (waiting[i].state == CELL_DELIVERED || waiting[i].state == CELL_CUT)
        accounted++;
      else begin
        lost++;
        lost_beats += waiting[i].beats;
      end
    end
    note($sformatf("of %0d acknowledged cells waiting in port 3: %0d delivered or cut, %0d never arrived; NULL_BEATS +%0d, CUT_CELLS +%0d",
                   waiting.size(), accounted, lost, null_beats[15:0], cut_cells[15:0]));
    if (lost > 0 && int'(null_beats[15:0]) < lost_beats && int'(cut_cells[15:0]) < lost)
      miss({$sformatf("%0d acknowledged cells (%0d beats) from port 3 to port 0 lost at port 3's reset without a count ",
                      lost, lost_beats),
            $sformatf("(NULL_BEATS +%0d, CUT_CELLS +%0d; partner 3 holds them as acknowledged); %0d delivered or cut",
                      null_beats[15:0], cut_cells[15:0], accounted)});
  endtask

  // S6: A QUICK POWER-UP WITH POWER-GOOD LEFT OVER FROM BEFORE
  // The regulator keeps power-good high for 300 cycles after vddp_en falls, so a sequencer that does not wait for
  // it to fall takes the old power-good for the new power-up.
  task automatic wait_enable(bit value, int timeout = 3000);
    int start;
    start = cycle;
    while (vddp_en !== value && cycle - start < timeout)
      @(posedge clk_core);
    if (vddp_en !== value)
      miss($sformatf("vddp_en not %0d after %0d cycles", value, timeout));
  endtask

  task automatic case_s6();
    config_request item;
    int rise_cycle;
    bring_up();
    regulator_fall = 300;

    phase("power-down with a slow regulator, and a power-up request as soon as vddp_en falls");
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PWR_CTRL), 32'd0);
    for (int p = 3; p < NUM_PORTS; p++)
      model.port_down(p);
    expect_restart('h38);
    wait_request(item);
    wait_enable(0);
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PWR_CTRL), 32'd1);
    wait_request(item);
    wait_enable(1, 4000);
    rise_cycle = cycle;
    note($sformatf("vddp_en fell at cycle %0d, power-good at cycle %0d, vddp_en rose again at cycle %0d",
                   enable_fall_cycle, pgood_fall_cycle, rise_cycle));
    wait_links('h38, 8000);
    program_routes('h38);

    phase("tile reset with the switched ports on and the same regulator");
    rst_n <= 1'b0;
    @(posedge clk_core);
    model.tile_reset();
    expect_restart('h3F);
    uplink.abandon();
    wait_cycles(16);
    rst_n <= 1'b1;
    @(posedge clk_core);
    model.output_link_cut(UPLINK);
    model.tile_reset_done();
    wait_enable(1, 4000);
    note($sformatf("vddp_en fell at cycle %0d, power-good at cycle %0d, vddp_en rose again at cycle %0d",
                   enable_fall_cycle, pgood_fall_cycle, cycle));
    wait_links('h3F, 8000);
    program_routes();
    regulator_fall = 6;
  endtask

endmodule
