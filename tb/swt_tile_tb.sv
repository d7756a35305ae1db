`timescale 1ns/1ps

module swt_tile_tb;

  import swt_ref_model::*;
  import swt_link_partner_pkg::*;
  import swt_uplink_pkg::*;

  localparam int PATTERN_PERMUTATION = 0;
  localparam int PATTERN_UNIFORM = 1;
  localparam int PATTERN_FIXED = 2;
  localparam int MAX_ERRORS = 20;
  localparam int REPLAY_WINDOW = 248;

  // Register addresses
  localparam int PORT_ID = 'h000;
  localparam int PORT_STATUS = 'h001;
  localparam int LINK_QUIET = 'h009;
  localparam int RETRY_TIMEOUT = 'h002;
  localparam int CRC_ERRORS = 'h003;
  localparam int SEQ_ERRORS = 'h004;
  localparam int ROUTE_MISSES = 'h005;
  localparam int FRAME_ERRORS = 'h006;
  localparam int REPLAYS = 'h007;
  localparam int RETRY_REQUESTS = 'h008;
  localparam int TILE_ID = 'h000;
  localparam int PWR_CTRL = 'h001;
  localparam int PWR_STATUS = 'h002;
  localparam int PORT_RESET = 'h003;
  localparam int TILE_PORT_STATUS = 'h004;
  localparam int DRAIN_LIMIT = 'h005;
  localparam int UP_DROPS = 'h006;
  localparam int NULL_BEATS = 'h007;
  localparam int CUT_CELLS = 'h008;
  localparam int CFG_ERRORS = 'h009;
  localparam int STALL_LIMIT = 'h00A;

  localparam int POWER_OFF = 0;
  localparam int POWER_UP_WAIT = 1;
  localparam int POWER_ON = 4;
  localparam int POWER_DRAIN = 5;

  // CLOCK
  real period_ns;
  logic clk_core;
  int cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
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
  logic test_mode;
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
    .test_mode       (test_mode),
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
  string test_name;
  int seed;
  int max_cycles;
  bit bench_ready;

  // traffic generation
  bit generate_enable[NUM_ENDPOINTS];
  int generate_pattern;
  int generate_dest[NUM_ENDPOINTS];
  int generate_rate;
  int generate_depth;
  int generate_min_beats;
  int generate_max_beats;
  int generate_vc_mask;

  // observation
  int beat_count[NUM_ENDPOINTS];
  bit first_beat_seen[NUM_ENDPOINTS];
  bit dark_check[NUM_PORTS];

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new();
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p] = new(p, model, 64'(seed) * 1000 + 64'(p));
    uplink = new(model, 64'(seed) * 1000 + 64'd77);
    traffic_random = new(64'(seed) * 1000 + 64'd99);
    max_cycles = 40000;
    rst_n = 1'b0;
    test_mode = 1'b0;
    regulator_fault = 1'b0;
    regulator_rise = 30;
    regulator_fall = 6;
    generate_pattern = PATTERN_UNIFORM;
    generate_rate = 100;
    generate_depth = 12;
    generate_min_beats = 1;
    generate_max_beats = 4;
    generate_vc_mask = 4'hF;
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      generate_enable[e] = 0;
      generate_dest[e] = 0;
      beat_count[e] = 0;
      first_beat_seen[e] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      dark_check[p] = 0;
      pcs_rx_valid[p] = 1'b0;
      pcs_rx_data[p] = '0;
      pcs_rx_hdr[p] = '0;
      pcs_rx_crc[p] = '0;
    end
    up_rx_valid = 1'b0;
    up_rx_data = '0;
    up_rx_vc = '0;
    up_rx_sop = 1'b0;
    up_rx_eop = 1'b0;
    up_rx_err = 1'b0;
    up_rx_dport = '0;
    up_tx_ready = 1'b1;
    cycle = 0;
    bench_ready = 1;
  end

  // EDGE LOOP
  // Outputs keep their power-on state until the reset, low from time zero, reaches the port flops: two
  // synchronizer edges, the top's unit register, port control, the partition's register, then the flop.
  localparam int RESET_EDGES = 6;
  bit settled;

  always @(posedge clk_core) begin
    if (bench_ready) begin
      cycle++;
      model.cycle = cycle;
      settled = cycle > RESET_EDGES;

      // link partners
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dark_check[p] && !transmit_clamped(p))
          model.fail($sformatf("port %0d transmits while clamped", p));
        if (settled && pcs_tx_valid[p] === 1'b1 && pcs_tx_hdr[p][1:0] == 2'd1) begin
          beat_count[p]++;
          first_beat_seen[p] = 1;
        end
        partner[p].step(cycle, settled && pcs_tx_valid[p] === 1'b1, pcs_tx_data[p], pcs_tx_hdr[p], pcs_tx_crc[p]);
        pcs_rx_valid[p] <= partner[p].out_valid;
        pcs_rx_data[p] <= partner[p].out_data;
        pcs_rx_hdr[p] <= partner[p].out_header;
        pcs_rx_crc[p] <= partner[p].out_crc;
      end

      // uplink
      if (settled && up_tx_valid === 1'b1 && up_tx_ready) begin
        beat_count[UPLINK]++;
        first_beat_seen[UPLINK] = 1;
      end
      uplink.step(cycle, up_rx_ready === 1'b1, settled && up_tx_valid === 1'b1, up_tx_data, up_tx_vc, up_tx_sop, up_tx_eop,
                  up_tx_err);
      up_rx_valid <= uplink.rx_valid;
      up_rx_data <= uplink.rx_data;
      up_rx_vc <= uplink.rx_vc;
      up_rx_sop <= uplink.rx_sop;
      up_rx_eop <= uplink.rx_eop;
      up_rx_err <= uplink.rx_err;
      up_rx_dport <= uplink.rx_dport;
      up_tx_ready <= uplink.tx_ready;

      generate_traffic();

      // watchdog
      if (cycle >= max_cycles) begin
        model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        conclude();
      end
      if (model.errors >= MAX_ERRORS)
        conclude();
    end
  end

  // Every transmit pin of the port at 0, as its clamps leave it
  function automatic bit transmit_clamped(int port);
    return pcs_tx_valid[port] === 1'b0 && pcs_tx_data[port] === '0 && pcs_tx_hdr[port] === '0 &&
           pcs_tx_crc[port] === '0;
  endfunction

  // TRAFFIC
  function automatic void generate_traffic();
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      int queued;
      int out;
      int vc;
      ref_cell data_cell;
      if (!generate_enable[e])
        continue;
      queued = (e == UPLINK) ? uplink.data_queue.size() : partner[e].queued_cells();
      if (queued >= generate_depth || !traffic_random.chance(generate_rate))
        continue;
      case (generate_pattern)
        PATTERN_PERMUTATION:
          out = (e + 1) % NUM_ENDPOINTS;
        PATTERN_FIXED:
          out = generate_dest[e];
        default: begin
          do
            out = traffic_random.below(e == UPLINK ? NUM_PORTS : NUM_ENDPOINTS);
          while (out == e);
        end
      endcase
      do
        vc = traffic_random.below(NUM_VC);
      while (!generate_vc_mask[vc]);
      data_cell = model.create(e, vc, 16'(out), generate_min_beats +
                               traffic_random.below(generate_max_beats - generate_min_beats + 1));
      if (e == UPLINK)
        uplink.enqueue(data_cell);
      else
        partner[e].enqueue(data_cell);
    end
  endfunction

  function automatic void traffic(int pattern, int rate, int sources = 'h7F);
    generate_pattern = pattern;
    generate_rate = rate;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      generate_enable[e] = sources[e];
  endfunction

  function automatic void traffic_stop();
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      generate_enable[e] = 0;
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

  // ENDING
  bit concluded = 0;

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("cells delivered %0d, cut %0d, lost where allowed %0d, beats per output %0d %0d %0d %0d %0d %0d %0d",
             model.delivered_cells, model.cut_cells, model.lost_cells, model.delivered_beats[0],
             model.delivered_beats[1], model.delivered_beats[2], model.delivered_beats[3], model.delivered_beats[4],
             model.delivered_beats[5], model.delivered_beats[6]);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit traffic_drained();
    for (int p = 0; p < NUM_PORTS; p++)
      if (partner[p].is_up() && partner[p].queued_cells() > 0)
        return 0;
    if (uplink.data_queue.size() > 0 || uplink.current_cell != null)
      return 0;
    return model.pending_must() == 0;
  endfunction

  // Stop new traffic and wait until every cell that must arrive has arrived
  task automatic settle(int timeout = 5000);
    int start;
    traffic_stop();
    start = cycle;
    while (!traffic_drained()) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("traffic did not drain in %0d cycles: %0d cells outstanding", timeout,
                             model.pending_must()));
        for (int p = 0; p < NUM_PORTS; p++)
          $display("  partner %0d: state %0d, %0d queued, credits %0d %0d %0d %0d, unacknowledged %0d", p,
                   partner[p].state, partner[p].queued_cells(), partner[p].credits_available[0],
                   partner[p].credits_available[1], partner[p].credits_available[2],
                   partner[p].credits_available[3], partner[p].unacknowledged());
        model.report_pending(8);
        break;
      end
    end
    wait_cycles(50);
  endtask

  task automatic finish_test();
    settle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!partner[p].is_up())
        model.fail($sformatf("port %0d link down at the end", p));
    model.final_check();
    conclude();
  endtask

  // CONFIGURATION ACCESS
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
    item = uplink.request(OPCODE_WRITE, target, 12'(address), data, expect_error, traffic_random.below(NUM_VC));
    wait_request(item);
  endtask

  task automatic cfg_read(int target, int address, output logic [31:0] data, input bit expect_error = 0);
    config_request item;
    item = uplink.request(OPCODE_READ, target, 12'(address), '0, expect_error, traffic_random.below(NUM_VC));
    wait_request(item);
    data = item.read_data;
  endtask

  task automatic cfg_expect(int target, int address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    cfg_read(target, address, value);
    if ((value & mask) != (expected & mask))
      model.fail($sformatf("register 0x%0h of target %0d reads 0x%h, expected 0x%h (mask 0x%h)", address, target,
                           value, expected, mask));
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

  task automatic wait_power(int state, int timeout = 6000);
    logic [31:0] value;
    int start;
    start = cycle;
    forever begin
      cfg_read(TARGET_TOP, PWR_STATUS, value);
      if (int'(value[3:0]) == state)
        return;
      if (cycle - start > timeout) begin
        model.fail($sformatf("power state %0d after %0d cycles, expected %0d", value[3:0], timeout, state));
        return;
      end
      wait_cycles(20);
    end
  endtask

  // LINKS
  task automatic wait_links(int ports = 'h3F, int timeout = 4000);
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

  task automatic tile_reset(int cycles = 12);
    rst_n <= 1'b0;
    @(posedge clk_core);
    model.tile_reset();
    expect_restart('h3F);
    uplink.abandon();
    uplink.data_queue.delete();
    repeat (cycles) @(posedge clk_core);
    rst_n <= 1'b1;
    @(posedge clk_core);
    model.output_link_cut(UPLINK);
    model.tile_reset_done();
  endtask

  task automatic bring_up();
    wait_cycles(4);
    tile_reset(16);
    wait_links();
    program_routes();
  endtask

  // Wait for a port's transmit to stop and start again: the first cycle after its reset
  task automatic wait_port_restart(int port, int timeout = 3000);
    int start;
    start = cycle;
    while (pcs_tx_valid[port] === 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("port %0d never entered reset", port));
        return;
      end
    end
    while (pcs_tx_valid[port] !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("port %0d never left reset", port));
        return;
      end
    end
    model.port_reset_seen(port);
  endtask

  // RATES
  task automatic wait_first_beats(int outputs = 'h7F, int timeout = 3000);
    int start;
    bit all_seen;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      first_beat_seen[e] = 0;
    start = cycle;
    do begin
      @(posedge clk_core);
      all_seen = 1;
      for (int e = 0; e < NUM_ENDPOINTS; e++)
        if (outputs[e] && !first_beat_seen[e])
          all_seen = 0;
      if (cycle - start > timeout) begin
        model.fail($sformatf("outputs 0x%0h sent no beat in %0d cycles", outputs, timeout));
        return;
      end
    end while (!all_seen);
  endtask

  task automatic measure(int window, int outputs, output real lowest, output real mean);
    int start_count[NUM_ENDPOINTS];
    int ready_low_before;
    int total;
    int used;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      start_count[e] = beat_count[e];
    ready_low_before = uplink.ready_low_cycles;
    wait_cycles(window);
    lowest = 100.0;
    total = 0;
    used = 0;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      if (outputs[e]) begin
        real share;
        share = 100.0 * real'(beat_count[e] - start_count[e]) / real'(window);
        if (share < lowest)
          lowest = share;
        total += beat_count[e] - start_count[e];
        used++;
      end
    mean = 100.0 * real'(total) / real'(window * used);
    if (lowest < 99.0) begin
      $display("  up_rx_ready low in %0d cycles of the window, %0d cells queued on the uplink",
               uplink.ready_low_cycles - ready_low_before, uplink.data_queue.size());
      $write("  shares per output:");
      for (int e = 0; e < NUM_ENDPOINTS; e++)
        if (outputs[e])
          $write(" %0d: %0.1f%%", e, 100.0 * real'(beat_count[e] - start_count[e]) / real'(window));
      $write("\n");
      for (int p = 0; p < NUM_PORTS; p++)
        $display("  partner %0d: credits %0d %0d %0d %0d, holding %0d %0d %0d %0d, %0d queued", p,
                 partner[p].credits_available[0], partner[p].credits_available[1], partner[p].credits_available[2],
                 partner[p].credits_available[3], partner[p].receive_count[0], partner[p].receive_count[1],
                 partner[p].receive_count[2], partner[p].receive_count[3], partner[p].queued_cells());
    end
  endtask

  // Permutation traffic at line rate on the given outputs, with a floor on every output's share
  task automatic line_rate_check(string label, real floor, int outputs = 'h7F, int window = 512);
    real lowest;
    real mean;
    settle();
    traffic(PATTERN_PERMUTATION, 100);
    wait_first_beats(outputs);
    wait_cycles(64);
    measure(window, outputs, lowest, mean);
    $display("%s: lowest output share %0.2f%%, mean %0.2f%%", label, lowest, mean);
    if (lowest < floor)
      model.fail($sformatf("%s: an output sent beats in %0.2f%% of cycles, below %0.1f%%", label, lowest, floor));
    settle();
  endtask

  // TESTS
  initial begin
    wait (bench_ready);
    @(posedge clk_core);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    check_crc();
    case (test_name)
      "workload":
        test_workload();
      "hotspots":
        test_hotspots();
      "latency":
        test_latency();
      "retry":
        test_retry();
      "window":
        test_window();
      "credits":
        test_credits();
      "routes":
        test_routes();
      "config":
        test_config();
      "power":
        test_power();
      "power_cycles":
        test_power_cycles();
      "resets":
        test_resets();
      "open_cells":
        test_open_cells();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
    finish_test();
  end

  // The table-driven CRC must agree with the bit loop
  task automatic check_crc();
    random_source random;
    random = new(64'd5);
    for (int i = 0; i < 8; i++) begin
      logic [289:0] message;
      for (int w = 0; w < 10; w++)
        message[w*29 +: 29] = 29'(random.next());
      if (link_crc(message[289:256], message[255:0]) != crc_reference(message))
        model.fail("table CRC differs from the reference loop");
    end
  endtask

  // SHARED STEPS
  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic request_power(bit on);
    config_request item;
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PWR_CTRL), {31'd0, on});
    if (!on) begin
      for (int p = 3; p < NUM_PORTS; p++)
        model.port_down(p);
      expect_restart('h38);
    end
    wait_request(item);
  endtask

  task automatic reset_port(int port);
    config_request item;
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'(1 << port));
    model.port_down(port);
    expect_restart(1 << port);
    wait_request(item);
  endtask

  // One whole cell at a time on every VC of a port whose cells were just cut, so its beats go back to back
  task automatic send_after_cut(int source, int dest);
    for (int v = 0; v < NUM_VC; v++) begin
      void'(send_cell(source, v, dest, 4));
      wait_cycles(30);
    end
  endtask

  // The port's partner loses the head of a cell from port 0 and then the retry request it sends for it, so only
  // the port's retry timer brings the cell back. The drain starts with the cell unacknowledged and the timer runs
  // out well inside the drain limit, so the drain must wait for the replay and the cell must reach the partner
  // whole before the port stops.
  task automatic drain_behind_timer_replay(int port, bit power_down);
    localparam int TIMER_CYCLES = 128;
    ref_cell held;
    string cause;
    int start;
    cause = "reset";
    if (power_down)
      cause = "power-down";
    settle();
    cfg_write(port, RETRY_TIMEOUT, TIMER_CYCLES);

    // head and retry request lost
    partner[port].discard_data = 1;
    partner[port].corrupt_retry = 1;
    held = send_cell(0, 0, port, 3);
    start = cycle;
    while (partner[port].corrupt_retry > 0 && cycle - start < 500)
      @(posedge clk_core);
    if (partner[port].corrupt_retry > 0)
      model.fail($sformatf("partner %0d never lost %s and its retry request", port, held.describe()));

    // The model lets cells for a draining port go, but this one left the tile before the drain
    if (power_down)
      request_power(0);
    else
      reset_port(port);
    if (held.state == CELL_MAY_LOSE)
      held.state = CELL_MUST;
    if (power_down)
      wait_power(POWER_OFF);
    else
      wait_port_restart(port);
    if (held.state != CELL_DELIVERED)
      model.fail($sformatf("%s unacknowledged when the drain of port %0d started, lost with the port's %s",
                           held.describe(), port, cause));

    if (power_down) begin
      request_power(1);
      wait_links('h38);
      program_routes('h38);
    end else begin
      wait_links(1 << port);
      program_routes(1 << port);
    end
  endtask

  task automatic wait_open_beats(int output_port, int vc, int beats, int timeout = 1000);
    int start;
    start = cycle;
    while (model.beats_open(output_port, vc) < beats) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("output %0d vc %0d never had %0d beats of a cell", output_port, vc, beats));
        return;
      end
    end
  endtask

  task automatic expect_counter(int target, int address, int expected, string name);
    logic [31:0] value;
    cfg_take(target, address, value);
    if (value[15:0] != 16'(expected))
      model.fail($sformatf("%s of target %0d is %0d, expected %0d", name, target, value[15:0], expected));
  endtask

  // WORKLOAD
  task automatic test_workload();
    real lowest;
    real mean;
    bring_up();
    generate_depth = 16;

    phase("permutation over all seven endpoints");
    traffic(PATTERN_PERMUTATION, 100);
    wait_first_beats();
    measure(4096, 'h7F, lowest, mean);
    $display("FIGURE perm_line_rate_pct %0.2f", lowest);
    for (int p = 0; p < NUM_PORTS; p++)
      $display("port %0d: worst credit round trip %0d cycles", p, partner[p].credit_round_trip_worst);
    $display("permutation: mean output share %0.2f%%", mean);
    settle();

    phase("all-to-all offered at line rate");
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(128);
    measure(1024, 'h7F, lowest, mean);
    $display("FIGURE a2a_delivered_pct %0.2f", mean);
    $display("all-to-all: lowest output share %0.2f%%", lowest);
    settle();
    $display("FIGURE cycles %0d", cycle);

    // Nothing was lost, late or misrouted, so every event counter still reads 0
    phase("no error, replay, drop or cut counted");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int address = CRC_ERRORS; address <= RETRY_REQUESTS; address++)
        cfg_expect(p, address, 32'd0);
    for (int address = UP_DROPS; address <= CFG_ERRORS; address++)
      cfg_expect(TARGET_TOP, address, 32'd0);
  endtask

  // CONTENTION
  // Every endpoint that may reach an output sends to it, together at nearly twice its rate. Round robin among
  // the requesters keeps the output busy and gives each of them a share.
  task automatic test_hotspots();
    real lowest;
    real mean;
    int sources;
    int shares[NUM_ENDPOINTS];
    config_request last;
    bring_up();
    for (int p = 0; p < NUM_PORTS; p++)
      last = uplink.request(OPCODE_WRITE, p, 12'(ROUTE_BASE + p), {28'd0, 1'b1, 3'(p)});
    wait_request(last);
    generate_depth = 4;
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      phase($sformatf("every input sends to output %0d", o));
      sources = (o == UPLINK) ? 'h3F : 'h7F;
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        generate_dest[e] = o;
        shares[e] = model.delivered_from[e][o];
      end
      traffic(PATTERN_FIXED, 10, sources);
      wait_first_beats(1 << o);
      wait_cycles(32);
      measure(256, 1 << o, lowest, mean);
      if (lowest < 98.0)
        model.fail($sformatf("output %0d busy in %0.2f%% of cycles with every input sending to it", o, lowest));
      settle();
      for (int e = 0; e < NUM_ENDPOINTS; e++)
        if (sources[e] && model.delivered_from[e][o] - shares[e] < 20)
          model.fail($sformatf("input %0d had %0d beats of output %0d among %0d inputs", e,
                               model.delivered_from[e][o] - shares[e], o, $countones(sources)));
    end
    generate_depth = 12;
  endtask

  // LATENCY
  task automatic test_latency();
    int sources[10] = '{0, 1, 2, 3, 4, 5, 0, 5, 2, 4};
    int dests[10] = '{1, 2, 0, 4, 5, 3, 5, 0, 3, 1};
    int ack_worst;
    int head_worst;
    bring_up();
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p].measure = 1;
    for (int i = 0; i < 10; i++) begin
      void'(send_cell(sources[i], i % NUM_VC, dests[i], 1 + i % 4));
      wait_cycles(60);
    end
    ack_worst = 0;
    head_worst = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (partner[p].ack_latency_worst > ack_worst)
        ack_worst = partner[p].ack_latency_worst;
      if (partner[p].head_latency_worst > head_worst)
        head_worst = partner[p].head_latency_worst;
      partner[p].measure = 0;
    end
    $display("FIGURE ack_latency_cycles %0d", ack_worst);
    $display("FIGURE head_latency_cycles %0d", head_worst);
    if (ack_worst == 0 || head_worst == 0)
      model.fail("latency not measured");
    if (ack_worst > 8)
      model.fail($sformatf("acknowledgment latency %0d cycles, limit 8", ack_worst));
    if (head_worst > 16)
      model.fail($sformatf("cut-through latency %0d cycles, limit 16", head_worst));
  endtask

  // RETRY
  task automatic wait_sequence(int port, logic [7:0] value, bit receive_side);
    int start;
    start = cycle;
    while ((receive_side ? partner[port].expected : partner[port].next_seq) != value) begin
      @(posedge clk_core);
      if (cycle - start > 5000) begin
        model.fail($sformatf("port %0d sequence never reached %0d", port, value));
        return;
      end
    end
  endtask

  task automatic test_retry();
    logic [31:0] value;
    bring_up();
    set_retry_timeouts(0);
    partner[1].retry_timeout = 150;
    traffic(PATTERN_UNIFORM, 30);
    wait_cycles(150);

    phase("CRC errors and a lost flit toward the tile");
    partner[0].corrupt_data = 1;
    partner[1].corrupt_idle = 1;
    partner[2].drop_data = 1;
    wait_cycles(200);

    // With the timers off, a port that ignores a retry request stalls its link
    phase("losses seen by every partner, replayed by the tile on the request alone");
    for (int p = 0; p < NUM_PORTS; p++) begin
      partner[p].discard_data = 1;
      partner[p].discard_idle = p % 2;
    end
    wait_cycles(200);
    settle();

    // The retry request is lost, so only the tile's timer can restart the link
    phase("retry requests lost toward the tile: every port's timer replays");
    traffic(PATTERN_UNIFORM, 30);
    set_retry_timeouts(128);
    for (int p = 0; p < NUM_PORTS; p++) begin
      partner[p].discard_data = 1;
      partner[p].corrupt_retry = 1;
    end
    wait_cycles(200);

    phase("retry request lost from the tile: the partner's timer replays");
    partner[1].corrupt_data = 1;
    partner[1].discard_retry = 1;
    wait_cycles(400);
    settle();

    phase("under line-rate permutation traffic, with the sequence wrapping in both directions");
    traffic(PATTERN_PERMUTATION, 100);
    wait_first_beats();
    wait_sequence(0, 8'd253, 0);
    partner[0].corrupt_data = 3;
    wait_sequence(2, 8'd254, 1);
    partner[2].discard_data = 1;
    wait_cycles(300);
    for (int round = 0; round < NUM_PORTS; round++) begin
      partner[round].corrupt_data = 1;
      partner[(round + 3) % NUM_PORTS].discard_data = 1;
      wait_cycles(120);
    end
    settle();

    phase("counters against what the partners did and saw");
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_counter(p, CRC_ERRORS, partner[p].corrupted_sent, "CRC_ERRORS");
      expect_counter(p, SEQ_ERRORS, partner[p].seq_errors_caused, "SEQ_ERRORS");
      expect_counter(p, RETRY_REQUESTS, partner[p].retry_bits_received, "RETRY_REQUESTS");
      expect_counter(p, ROUTE_MISSES, 0, "ROUTE_MISSES");
      expect_counter(p, FRAME_ERRORS, 0, "FRAME_ERRORS");
      cfg_take(p, REPLAYS, value);
      if (value[15:0] == 0)
        model.fail($sformatf("port %0d counted no replay", p));
    end

    phase("each counter reads 0 after the write that cleared it");
    for (int p = 0; p < NUM_PORTS; p++)
      for (int address = CRC_ERRORS; address <= RETRY_REQUESTS; address++)
        cfg_expect(p, address, 32'd0);
    if (partner[2].seq_errors_caused == 0)
      model.fail("partner 2 caused no sequence error");
  endtask

  task automatic set_retry_timeouts(int cycles);
    for (int p = 0; p < NUM_PORTS; p++)
      cfg_write(p, RETRY_TIMEOUT, 32'(cycles));
  endtask

  // REPLAY WINDOW
  task automatic test_window();
    int count_before;
    int checked_before[NUM_PORTS];
    logic [7:0] start_sequence[NUM_PORTS];
    logic [31:0] value;
    bring_up();
    cfg_write(2, RETRY_TIMEOUT, 0);
    cfg_take(2, REPLAYS, value);

    phase("every other input sends to port 2, whose acknowledgments stop");
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      generate_dest[e] = 2;
    traffic(PATTERN_FIXED, 100, 'h7B);
    wait_first_beats('h04);
    partner[2].ack_frozen = 1;
    wait_cycles(150);
    partner[2].discard_data = 1;
    wait_cycles(350);

    phase("full window and no timer: nothing is sent");
    count_before = beat_count[2];
    wait_cycles(100);
    if (beat_count[2] != count_before)
      model.fail($sformatf("port 2 sent %0d data flits with a full window and its timer off", beat_count[2] - count_before));

    phase("a retry with the whole window outstanding");
    partner[2].discard_idle = 1;
    wait_cycles(350);
    partner[2].ack_frozen = 0;
    wait_cycles(200);
    cfg_take(2, REPLAYS, value);
    if (value[15:0] != 2)
      model.fail($sformatf("port 2 counted %0d replays, expected 2", value[15:0]));

    phase("slow acknowledgments with the timer on");
    cfg_write(2, RETRY_TIMEOUT, 100);
    partner[2].ack_frozen = 1;
    wait_cycles(250);
    partner[2].ack_frozen = 0;
    wait_cycles(150);
    cfg_take(2, REPLAYS, value);
    if (value[15:0] == 0)
      model.fail("port 2 timer started no replay");
    cfg_write(2, RETRY_TIMEOUT, 512);
    settle();

    // Each replay reads back a whole window of flits with their sideband; the second, moved on by at least 16
    // numbers, reaches the entries the first left out
    phase("every port replays a full window, twice at different points of the sequence");
    traffic(PATTERN_PERMUTATION, 100);
    wait_first_beats();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        partner[p].ack_frozen = 1;
        checked_before[p] = partner[p].old_copies_checked;
      end
      wait_windows_full();
      for (int p = 0; p < NUM_PORTS; p++)
        partner[p].discard_idle = 1;
      wait_cycles(320);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (partner[p].old_copies_checked - checked_before[p] < REPLAY_WINDOW - 8)
          model.fail($sformatf("partner %0d checked %0d replayed flits of a full window", p,
                               partner[p].old_copies_checked - checked_before[p]));
        partner[p].ack_frozen = 0;
        start_sequence[p] = partner[p].expected;
      end
      wait_advance(start_sequence, 40);
    end
    settle();
    replay_every_number();
    line_rate_check("after a full window", 98.0, 'h7F, 256);
  endtask

  // Each port replays runs of flits whose newest alone is on VC 3, in rounds that together take in every sequence
  // number. A sideband row written by the wrong flits holds the newest flit's sideband, which differs from that of
  // every other flit replayed, and the partner compares each replayed flit with the one it took.
  task automatic replay_every_number();
    localparam int ROUNDS = 2;
    localparam int ROUND_FLITS = 140;
    bit replayed[NUM_PORTS][256];
    logic [7:0] first[NUM_PORTS];
    logic [7:0] newest[NUM_PORTS];
    int checked_before[NUM_PORTS];
    int start;
    bit done;
    phase($sformatf("every port replays every sequence number, %0d flits a round, the newest alone on vc 3",
                    ROUND_FLITS));
    foreach (replayed[p, s])
      replayed[p][s] = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        first[p] = 8'(partner[p].tile_top + 1);
        checked_before[p] = partner[p].old_copies_checked;
        partner[p].ack_frozen = 1;
      end

      // one source for each port
      for (int p = 0; p < NUM_PORTS; p++)
        send_window_cells((p + 1) % NUM_PORTS, p, ROUND_FLITS - 1);
      settle();
      for (int p = 0; p < NUM_PORTS; p++)
        void'(send_cell((p + 1) % NUM_PORTS, 3, p, 1));
      settle();

      for (int p = 0; p < NUM_PORTS; p++) begin
        newest[p] = partner[p].tile_top;
        if (8'(newest[p] - first[p] + 1) != 8'(ROUND_FLITS))
          model.fail($sformatf("port %0d sent flits %0d to %0d in a round of %0d", p, first[p], newest[p],
                               ROUND_FLITS));
        partner[p].discard_idle = 1;
      end

      // replayed numbers at the pins
      start = cycle;
      do begin
        @(negedge clk_core);
        done = 1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          link_header_t header;
          header = pcs_tx_hdr[p];
          if (pcs_tx_valid[p] === 1'b1 && header.kind == FLIT_DATA)
            replayed[p][header.seq] = 1;
          if (!replayed[p][newest[p]] || partner[p].old_copies_checked - checked_before[p] < ROUND_FLITS)
            done = 0;
        end
      end while (!done && cycle - start < 2 * ROUND_FLITS + 200);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (partner[p].old_copies_checked - checked_before[p] < ROUND_FLITS)
          model.fail($sformatf("partner %0d checked %0d replayed flits of %0d", p,
                               partner[p].old_copies_checked - checked_before[p], ROUND_FLITS));
        partner[p].ack_frozen = 0;
      end
      wait_cycles(50);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int s = 0; s < 256; s++)
        if (!replayed[p][s]) begin
          model.fail($sformatf("port %0d never replayed sequence number %0d", p, s));
          break;
        end
  endtask

  // Cells of 1 to 4 beats on VCs 0 to 2
  function automatic void send_window_cells(int source, int dest, int beats);
    int length;
    for (int i = 0; beats > 0; i++) begin
      length = (1 + i % 4 < beats) ? 1 + i % 4 : beats;
      void'(send_cell(source, i % 3, dest, length));
      beats -= length;
    end
  endfunction

  task automatic wait_windows_full(int timeout = 1500);
    int start;
    bit all_full;
    start = cycle;
    do begin
      @(posedge clk_core);
      all_full = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (8'(partner[p].tile_top - partner[p].ack_sent) < 8'(REPLAY_WINDOW - 4))
          all_full = 0;
      if (cycle - start > timeout) begin
        model.fail($sformatf("replay windows not full after %0d cycles", timeout));
        return;
      end
    end while (!all_full);
  endtask

  task automatic wait_advance(logic [7:0] start_sequence[NUM_PORTS], int count, int timeout = 1500);
    int start;
    bit all_moved;
    start = cycle;
    do begin
      @(posedge clk_core);
      all_moved = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (8'(partner[p].expected - start_sequence[p]) < 8'(count))
          all_moved = 0;
      if (cycle - start > timeout) begin
        model.fail($sformatf("sequence numbers did not advance by %0d in %0d cycles", count, timeout));
        return;
      end
    end while (!all_moved);
  endtask

  // CREDITS AND BACK-PRESSURE
  function automatic bit credits_spent();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (partner[p].receive_count[v] != CREDITS_PER_VC)
          return 0;
    return 1;
  endfunction

  task automatic test_credits();
    int low_before;
    int count_before;
    int stable;
    int start;
    ref_cell forced;
    logic [31:0] value;
    bring_up();
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(300);

    settle();

    // The uplink ingress is one queue that blocks at its head, so every output is fed by a port as well
    phase("no partner returns credits: every output and vc held at zero, then released");
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p].withhold = 1;
    generate_min_beats = 4;
    for (int e = 0; e < NUM_ENDPOINTS; e++)
      generate_dest[e] = (e + 1) % NUM_PORTS;
    traffic(PATTERN_FIXED, 100);
    low_before = uplink.ready_low_cycles;
    start = cycle;
    while (cycle - start < 2000 && !credits_spent())
      @(posedge clk_core);

    // Four-beat cells put a tail on the last credit and bodies on the two before it, and the requests stay up
    // against zero credit through the wait
    wait_cycles(300);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        if (partner[p].receive_count[v] != CREDITS_PER_VC)
          model.fail($sformatf("partner %0d vc %0d holds %0d beats, expected its full %0d", p, v,
                               partner[p].receive_count[v], CREDITS_PER_VC));
    if (uplink.ready_low_cycles == low_before)
      model.fail("up_rx_ready never fell with the ingress full");
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p].withhold = 0;
    generate_min_beats = 1;
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(200);

    phase("the fabric stops taking beats, then takes them slowly");
    uplink.ready_low = 1;
    wait_cycles(10);
    count_before = beat_count[UPLINK];
    wait_cycles(300);
    if (beat_count[UPLINK] != count_before)
      model.fail("beats taken on up_tx while up_tx_ready was low");
    uplink.ready_low = 0;
    uplink.ready_percent = 40;
    wait_cycles(300);
    uplink.ready_percent = 100;
    settle();

    phase("full ingress on vc 0 of port 0, then one beat beyond its credits");
    partner[1].withhold = 1;
    generate_dest[0] = 1;
    generate_vc_mask = 'b0001;
    generate_max_beats = 1;
    traffic(PATTERN_FIXED, 100, 'h01);
    stable = 0;
    for (int i = 0; i < 3000 && stable < 200; i++) begin
      @(posedge clk_core);
      stable = (partner[0].credits_available[0] == 0) ? stable + 1 : 0;
    end
    if (stable < 200)
      model.fail("port 0 vc 0 never ran out of credits");
    traffic_stop();
    expect_counter(0, FRAME_ERRORS, 0, "FRAME_ERRORS");
    forced = model.create(0, 0, 16'd2, 1);
    partner[0].force_cell = forced;
    partner[0].send_queue[0].items.push_front(forced);
    wait_cycles(100);
    if (forced.offer_cycle < 0)
      model.fail("the cell beyond the credits was not sent");
    expect_counter(0, FRAME_ERRORS, 1, "FRAME_ERRORS");
    partner[1].withhold = 0;
    generate_vc_mask = 'hF;
    generate_max_beats = 4;
    settle();
    line_rate_check("after back-pressure", 98.0, 'h7F, 256);
  endtask

  // ROUTES, DOWN PORTS, UPLINK DROPS
  task automatic test_routes();
    config_request last;
    logic [31:0] value;
    int misses;
    int beats;
    int start;
    real lowest;
    real mean;
    ref_cell down_cells[10];
    ref_cell whole;
    ref_cell stray;
    ref_cell second;
    ref_cell loose;
    config_request readback[2**ROUTE_INDEX_BITS];
    int misses_before[NUM_PORTS];
    wait_cycles(4);
    tile_reset(16);
    wait_links();

    // Entries whose index has an even count of set bits are written first, while the others stay invalid from
    // the reset; then the others, and each entry is read back on one of the ports. Every pair of entries one
    // index bit apart has one of each, and entry i names output i mod 7, which differs between them. An entry
    // that misses its own write, or also loads on the write of a neighbour or on a read, so routes or drops a
    // cell that it should not. The two-beat cells for invalid entries are dropped whole, on every VC, without
    // framing errors.
    for (int half = 0; half < 2; half++) begin
      phase($sformatf("the %s half of every port's route table, then one cell for each entry",
                      half ? "odd" : "even"));
      for (int p = 0; p < NUM_PORTS; p++)
        misses_before[p] = model.expected_route_misses[p];
      for (int i = 0; i < 2**ROUTE_INDEX_BITS; i++)
        for (int p = 0; p < NUM_PORTS; p++)
          if ($countones(i) % 2 == half)
            last = uplink.request(OPCODE_WRITE, p, 12'(ROUTE_BASE + i), {28'd0, 1'b1, 3'(i % 7)});
      wait_request(last, 8000);
      if (half == 1) begin
        for (int i = 0; i < 2**ROUTE_INDEX_BITS; i++)
          readback[i] = uplink.request(OPCODE_READ, i % NUM_PORTS, 12'(ROUTE_BASE + i), '0);
        wait_request(readback[2**ROUTE_INDEX_BITS-1], 4000);
        for (int i = 0; i < 2**ROUTE_INDEX_BITS; i++)
          if (readback[i].read_data != {28'd0, 1'b1, 3'(i % 7)})
            model.fail($sformatf("route entry %0d of port %0d reads 0x%h", i, i % NUM_PORTS, readback[i].read_data));
      end
      for (int i = 0; i < 2**ROUTE_INDEX_BITS; i++)
        for (int p = 0; p < NUM_PORTS; p++)
          void'(send_cell(p, i % NUM_VC, i, 2));
      settle();
      for (int p = 0; p < NUM_PORTS; p++) begin
        expect_counter(p, ROUTE_MISSES, model.expected_route_misses[p] - misses_before[p], "ROUTE_MISSES");
        expect_counter(p, FRAME_ERRORS, 0, "FRAME_ERRORS");
      end
    end

    // Entries 7 and 8 of port 0 are invalid again for the misses below
    void'(uplink.request(OPCODE_WRITE, 0, 12'(ROUTE_BASE + 7), 32'd0));
    void'(uplink.request(OPCODE_WRITE, 0, 12'(ROUTE_BASE + 8), 32'd0));
    program_routes();
    test_framing();
    frame_errors_wide();

    cfg_take(0, ROUTE_MISSES, value);
    misses = model.expected_route_misses[0];

    phase("misses on vc 1, more beats than its queue holds");
    for (int i = 0; i < 60; i++)
      void'(send_cell(0, 1, 7, 1 + i % 4));
    cfg_write(0, ROUTE_BASE + 8, 32'hF);
    for (int i = 0; i < 10; i++)
      void'(send_cell(0, 1, 8, 2));
    start = cycle;
    while (partner[0].queued_cells() > 0 && cycle - start < 3000)
      @(posedge clk_core);
    if (partner[0].queued_cells() > 0)
      model.fail("port 0 stalled on vc 1: dropped beats did not return their credits");
    wait_cycles(100);
    expect_counter(0, ROUTE_MISSES, model.expected_route_misses[0] - misses, "ROUTE_MISSES");

    phase("the same vc at full rate once the entry is valid");
    cfg_write(0, ROUTE_BASE + 7, 32'hB);
    generate_dest[0] = 7;
    generate_vc_mask = 'b0010;
    traffic(PATTERN_FIXED, 100, 'h01);
    wait_first_beats('h08);
    wait_cycles(64);
    measure(512, 'h08, lowest, mean);
    $display("vc 1 after misses: output 3 share %0.2f%%, worst credit round trip of port 0 %0d cycles", lowest,
             partner[0].credit_round_trip_worst);
    if (lowest < 98.0)
      model.fail($sformatf("vc 1 after route misses reaches %0.2f%% of line rate", lowest));
    generate_vc_mask = 'hF;
    settle();

    phase("port 5 held down: its link never comes up");
    partner[5].link_reset();
    start = cycle;
    while (pcs_tx_valid[5] === 1'b1 && cycle - start < 2000)
      @(posedge clk_core);
    partner[5].set_enabled(0);
    wait_cycles(200);
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_2000, 32'h0000_2020);
    cfg_expect(5, PORT_STATUS, 32'd0, 32'h3);
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    beats = 0;
    for (int i = 0; i < 10; i++) begin
      down_cells[i] = send_cell((i % 2) ? 0 : UPLINK, i % NUM_VC, 5, 1 + i % 4);
      beats += 1 + i % 4;
    end
    wait_cycles(300);
    expect_counter(TARGET_TOP, NULL_BEATS, beats, "NULL_BEATS");

    // the null sink took them, so they must never reach port 5
    foreach (down_cells[i])
      down_cells[i].state = CELL_FORBIDDEN;

    phase("uplink cells with dport 6");
    cfg_take(TARGET_TOP, UP_DROPS, value);
    for (int i = 0; i < 3; i++)
      void'(send_cell(UPLINK, i, 6, 1 + i));
    wait_cycles(200);
    expect_counter(TARGET_TOP, UP_DROPS, 3, "UP_DROPS");

    // A head inside an open cell drops its own cell and the open one continues; a body beat with no open cell
    // is dropped. The model fails any beat of the dropped cells that arrives.
    phase("framing errors on the uplink");
    whole = model.create(UPLINK, 0, 16'd1, 3);
    stray = model.create(UPLINK, 0, 16'd2, 1);
    second = model.create(UPLINK, 0, 16'd3, 2);
    loose = model.create(UPLINK, 3, 16'd2, 2);
    stray.state = CELL_FORBIDDEN;
    second.state = CELL_FORBIDDEN;
    loose.state = CELL_FORBIDDEN;
    script_uplink(whole, 0);
    script_uplink(stray, 0);
    script_uplink(whole, 1);
    script_uplink(second, 0);
    script_uplink(second, 1);
    script_uplink(whole, 2);
    script_uplink(loose, 1);
    wait_cycles(100);
    if (whole.state != CELL_DELIVERED)
      model.fail($sformatf("%s not delivered around the framing errors", whole.describe()));

    phase("port 5 back in service");
    partner[5].set_enabled(1);
    wait_links('h20);
    program_routes('h20);
    line_rate_check("after a down port", 98.0, 'h7F, 256);

    phase("the uplink drives noise on dport after each head");
    uplink.body_dport_random = 1;
    traffic(PATTERN_UNIFORM, 100, 'h40);
    wait_cycles(300);
  endtask

  // Beats that break the framing of VC 2 on port 0. A cell whose head is dropped is never offered, so the model
  // fails any of its beats that arrives.
  task automatic test_framing();
    ref_cell whole;
    ref_cell stray;
    ref_cell unrouted;
    ref_cell single;
    logic [31:0] value;
    int misses;
    phase("framing errors on port 0: each beat dropped, credited and counted, and the open cell goes on");
    cfg_take(0, FRAME_ERRORS, value);
    cfg_take(0, ROUTE_MISSES, value);
    misses = model.expected_route_misses[0];

    // a head inside an open cell drops its own cell, and the open one continues
    whole = model.create(0, 2, 16'd3, 4);
    stray = model.create(0, 2, 16'd3, 3);
    stray.state = CELL_FORBIDDEN;
    script_cell(0, whole, 0, 2);
    script_cell(0, stray, 0, 3);
    script_cell(0, whole, 2, 2);

    // body beats with no open cell
    stray = model.create(0, 2, 16'd3, 3);
    stray.state = CELL_FORBIDDEN;
    script_cell(0, stray, 1, 2);

    // heads inside a cell dropped for its route: a single-beat one and a longer one; the rest of the unrouted
    // cell then finds no open cell
    unrouted = model.create(0, 2, 16'd7, 4);
    single = model.create(0, 2, 16'd3, 1);
    stray = model.create(0, 2, 16'd3, 2);
    single.state = CELL_FORBIDDEN;
    stray.state = CELL_FORBIDDEN;
    script_cell(0, unrouted, 0, 2);
    script_cell(0, single, 0, 1);
    script_cell(0, stray, 0, 2);
    script_cell(0, unrouted, 2, 2);

    settle();
    expect_counter(0, FRAME_ERRORS, 10, "FRAME_ERRORS");
    expect_counter(0, ROUTE_MISSES, model.expected_route_misses[0] - misses, "ROUTE_MISSES");
  endtask

  // Stray body beats on port 0, each dropped with its credit returned at once, so one leaves the partner every
  // cycle. Their count takes FRAME_ERRORS past 4,095, through bit 12.
  task automatic frame_errors_wide();
    localparam int STRAY_BEATS = 4100;
    ref_cell stray;
    logic [31:0] value;
    phase("4,100 body beats with no open cell on port 0, counted as framing errors");
    cfg_take(0, FRAME_ERRORS, value);
    for (int i = 0; i < STRAY_BEATS; i++) begin
      if (i % 3 == 0) begin
        stray = model.create(0, (i / 3) % NUM_VC, 16'd3, 4);
        stray.state = CELL_FORBIDDEN;
      end
      partner[0].script_beat(stray, 1 + i % 3);
    end
    settle(6000);
    expect_counter(0, FRAME_ERRORS, STRAY_BEATS, "FRAME_ERRORS");
  endtask

  // Beats first to first + count - 1 of a cell, with the framing the cell gives them
  function automatic void script_cell(int port, ref_cell data_cell, int first, int count);
    for (int i = first; i < first + count; i++)
      partner[port].script_beat(data_cell, i);
  endfunction

  function automatic void script_uplink(ref_cell data_cell, int index);
    uplink_beat item;
    item = new(data_cell, index);
    uplink.script.push_back(item);
  endfunction

  // CONFIGURATION
  task automatic test_config();
    logic [31:0] value;
    int entries;
    int indexes[4];
    int errors_before;
    int ups_before;
    config_request first;
    config_request second;
    config_request item;
    bring_up();
    traffic(PATTERN_UNIFORM, 20);

    phase("identification and reset values");
    cfg_expect(TARGET_TOP, TILE_ID, 32'h5357_0001);
    entries = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg_read(p, PORT_ID, value);
      if (value[31:12] != 20'h53500 || value - 32'h5350_0000 < 128 || value - 32'h5350_0000 > 512)
        model.fail($sformatf("port %0d PORT_ID 0x%h", p, value));
      entries = int'(value - 32'h5350_0000);
    end
    cfg_expect(TARGET_TOP, PWR_CTRL, 32'd1);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h3F, 32'h3F3F3F);
    cfg_expect(TARGET_TOP, DRAIN_LIMIT, 32'd256);
    cfg_expect(TARGET_TOP, STALL_LIMIT, 32'd2048);
    cfg_expect(0, PORT_STATUS, 32'd2, 32'hF);
    cfg_expect(0, RETRY_TIMEOUT, 32'd512);

    phase("route entries read back as written, up to the last one");
    indexes = '{9, 10, 100, entries - 1};
    foreach (indexes[i])
      cfg_write(1, ROUTE_BASE + indexes[i], 32'(4 + 3 * i) & 32'hF);
    foreach (indexes[i])
      cfg_expect(1, ROUTE_BASE + indexes[i], 32'(4 + 3 * i) & 32'hF);
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd300);
    cfg_expect(TARGET_TOP, DRAIN_LIMIT, 32'd300, 32'hFFFF);
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd256);
    cfg_write(TARGET_TOP, STALL_LIMIT, 32'hFFFF_EDCB);
    cfg_expect(TARGET_TOP, STALL_LIMIT, 32'h0000_EDCB);
    cfg_write(TARGET_TOP, STALL_LIMIT, 32'h0000_1234);
    cfg_expect(TARGET_TOP, STALL_LIMIT, 32'h0000_1234);
    cfg_write(TARGET_TOP, STALL_LIMIT, 32'd2048);

    // A walking zero, then a walking one, different on each port, so that every bit of LINK_QUIET reads both
    // ways on every port, and a read that takes another port's data or a second port's bits shows. All six are
    // written before any is read back. The bits above 15 are written as ones and must read 0. LINK_QUIET acts
    // only at the port's next reset, so the traffic is not disturbed.
    phase("every port's LINK_QUIET through a walking zero and a walking one");
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        cfg_write(p, LINK_QUIET, walking_bits(round, p) | (round == 0 ? 32'hFFFF_0000 : 32'd0));
      for (int p = 0; p < NUM_PORTS; p++)
        cfg_expect(p, LINK_QUIET, walking_bits(round, p));
    end
    for (int p = 0; p < NUM_PORTS; p++)
      cfg_write(p, LINK_QUIET, 32'd256);

    phase("two writes to one register: the later value stays");
    first = uplink.request(OPCODE_WRITE, 0, 12'(RETRY_TIMEOUT), 32'h111);
    second = uplink.request(OPCODE_WRITE, 0, 12'(RETRY_TIMEOUT), 32'h222);
    wait_request(second);
    cfg_expect(0, RETRY_TIMEOUT, 32'h222, 32'hFFFF);
    first = uplink.request(OPCODE_WRITE, 1, 12'(ROUTE_BASE + 12), 32'h9);
    second = uplink.request(OPCODE_WRITE, 1, 12'(ROUTE_BASE + 12), 32'hA);
    wait_request(second);
    cfg_expect(1, ROUTE_BASE + 12, 32'hA);
    cfg_write(0, RETRY_TIMEOUT, 32'd512);

    phase("undecoded addresses and read-only registers");
    cfg_write(0, 'h100, 32'hFFFF_FFFF);
    cfg_expect(0, 'h100, 32'd0);
    cfg_write(TARGET_TOP, 'h0FF, 32'hFFFF_FFFF);
    cfg_expect(TARGET_TOP, 'h0FF, 32'd0);
    cfg_write(TARGET_TOP, TILE_ID, 32'd0);
    cfg_expect(TARGET_TOP, TILE_ID, 32'h5357_0001);
    cfg_write(2, PORT_ID, 32'd0);
    cfg_expect(2, PORT_ID, 32'h5350_0000 + 32'(entries));

    phase("error responses, and requests that get none");
    cfg_take(TARGET_TOP, CFG_ERRORS, value);
    errors_before = uplink.error_responses;
    foreach (indexes[i]) begin
      item = uplink.request(4'(i == 3 ? 15 : i * 5), 0, 12'(PORT_ID), '0, 1);
      wait_request(item);
    end
    foreach (indexes[i]) begin
      item = uplink.request(OPCODE_READ, i == 3 ? 15 : 6 + 2 * i, 12'(TILE_ID), '0, 1);
      wait_request(item);
    end
    // A request with err set is dropped and counted with the error responses
    item = uplink.request(OPCODE_WRITE, 0, 12'(RETRY_TIMEOUT), 32'h333);
    item.poisoned = 1;
    wait_cycles(100);
    cfg_expect(0, RETRY_TIMEOUT, 32'd512, 32'hFFFF);
    item = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_ID), '0);
    item.beats = 3;
    wait_request(item);
    if (item.read_data != 32'h5357_0001)
      model.fail("three-beat configuration cell not read from its head");
    expect_counter(TARGET_TOP, CFG_ERRORS, uplink.error_responses - errors_before + 1, "CFG_ERRORS");
    expect_counter(TARGET_TOP, CFG_ERRORS, 0, "CFG_ERRORS after a write");

    phase("a port in reset refuses accesses, and a second reset has no effect");
    ups_before = partner[1].link_ups;
    first = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h2);
    model.port_down(1);
    expect_restart('h02);
    item = uplink.request(OPCODE_READ, 1, 12'(PORT_ID), '0, 1);
    second = uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_PORT_STATUS), '0);
    void'(uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h2));
    wait_request(second);
    if (!second.read_data[17] || !second.read_data[9])
      model.fail($sformatf("PORT_STATUS 0x%h during the reset of port 1", second.read_data));
    wait_links('h02);
    cfg_expect(1, ROUTE_BASE + 2, 32'd0, 32'h8);
    program_routes('h02);
    wait_cycles(500);
    if (partner[1].link_ups != ups_before + 1)
      model.fail($sformatf("port 1 link came up %0d times after one reset", partner[1].link_ups - ups_before));

    phase("a port that is off refuses accesses");
    request_power(0);
    wait_power(POWER_OFF);
    cfg_read(4, PORT_STATUS, value, 1);
    cfg_write(4, ROUTE_BASE + 1, 32'h9, 1);
    cfg_write(TARGET_TOP, PORT_RESET, 32'h10);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h40, 32'h7F);
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h3800, 32'h3838);
    request_power(1);
    wait_links('h38);
    program_routes('h38);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);
    cfg_expect(TARGET_TOP, CFG_ERRORS, 3, 32'hFFFF);
    wait_cycles(300);

    // With nothing open a drain has nothing to wait for, whatever its limit
    phase("every port reset at once with no cell open and the longest drain limit");
    settle();
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'hFFFF);
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h3F);
    for (int p = 0; p < NUM_PORTS; p++)
      model.port_down(p);
    expect_restart('h3F);
    wait_request(item);

    // LINK_QUIET resets with the port; written in the quiet time, it sets how long that quiet time lasts
    fork
      wait_ports_restart('h3F, 60);
      begin
        do
          cfg_read(TARGET_TOP, TILE_PORT_STATUS, value);
        while (value[16]);
        cfg_expect(1, LINK_QUIET, 32'd256);
        cfg_write(0, LINK_QUIET, 32'd400);
      end
    join
    if (port_restart_cycle[0] - port_restart_cycle[1] != 144)
      model.fail($sformatf("port 0 restarted %0d cycles after port 1, expected 144 for LINK_QUIET 400 against 256",
                           port_restart_cycle[0] - port_restart_cycle[1]));
    cfg_expect(0, LINK_QUIET, 32'd400);
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd256);
    wait_links();
    program_routes();
  endtask

  // Bits p and p + 8 alone (round 1) or all bits but those (round 0)
  function automatic logic [31:0] walking_bits(int round, int port);
    logic [15:0] bits;
    bits = 16'h0101 << port;
    return {16'd0, round == 1 ? bits : ~bits};
  endfunction

  // Each port's transmit must stop within a bound of now (none if 0) and start again
  int port_stop_cycle[NUM_PORTS];
  int port_restart_cycle[NUM_PORTS];

  task automatic wait_ports_restart(int ports, int stop_bound, int timeout = 3000);
    int start;
    bit stopped[NUM_PORTS];
    bit restarted[NUM_PORTS];
    bit all_restarted;
    start = cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      stopped[p] = !ports[p];
      restarted[p] = !ports[p];
    end
    do begin
      @(posedge clk_core);
      all_restarted = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!stopped[p] && pcs_tx_valid[p] !== 1'b1) begin
          stopped[p] = 1;
          port_stop_cycle[p] = cycle;
        end else if (stopped[p] && !restarted[p] && pcs_tx_valid[p] === 1'b1) begin
          restarted[p] = 1;
          port_restart_cycle[p] = cycle;
          model.port_reset_seen(p);
        end
        if (!stopped[p] && stop_bound > 0 && cycle - start == stop_bound)
          model.fail($sformatf("port %0d still sending %0d cycles after its reset was written", p, stop_bound));
        all_restarted &= restarted[p];
      end
      if (cycle - start > timeout) begin
        model.fail($sformatf("ports 0x%0h not restarted in %0d cycles", ports, timeout));
        return;
      end
    end while (!all_restarted);
  endtask

  // POWER
  task automatic test_power();
    ref_cell cut;
    config_request item;
    logic [31:0] value;
    bit pgood_seen;
    int start;
    bring_up();

    phase("a 4-beat cell cut by the power-down reaches its partner with err");
    partner[4].hold_tail[1] = 1;
    cut = send_cell(4, 1, 0, 4);
    wait_open_beats(0, 1, 3);
    cut.expect_cut = 1;
    cfg_take(TARGET_TOP, CUT_CELLS, value);
    request_power(0);
    wait_power(POWER_OFF);
    if (cut.state != CELL_CUT)
      model.fail("the cut cell did not end in a poisoned tail");
    expect_counter(TARGET_TOP, CUT_CELLS, 1, "CUT_CELLS");
    partner[4].hold_tail[1] = 0;

    phase("off: clamped, regulator off, accesses refused");
    for (int p = 3; p < NUM_PORTS; p++)
      dark_check[p] = 1;
    wait_cycles(50);
    if (vddp_en !== 1'b0)
      model.fail("vddp_en high in OFF");
    cfg_read(3, PORT_ID, value, 1);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h40, 32'h7F);
    for (int p = 3; p < NUM_PORTS; p++)
      dark_check[p] = 0;
    request_power(1);
    wait_links('h38);
    program_routes('h38);
    send_after_cut(4, 0);

    // The two reads between the writes place the power-down inside the 16 cycles of port 4's reset
    phase("power-down while port 4 is in its own reset, then power-up during traffic");
    settle();
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h10);
    model.port_down(4);
    expect_restart('h10);
    for (int i = 0; i < 2; i++)
      void'(uplink.request(OPCODE_READ, TARGET_TOP, 12'(TILE_ID), '0));
    request_power(0);
    wait_power(POWER_OFF);
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(100);
    request_power(1);
    wait_links('h38);
    program_routes('h38);
    wait_cycles(150);
    settle();

    phase("a power-down request during power-up waits for ON");
    request_power(0);
    wait_power(POWER_OFF);
    regulator_rise = 200;
    request_power(1);
    request_power(0);
    pgood_seen = 0;
    start = cycle;
    while (vddp_en !== 1'b1 && cycle - start < 500)
      @(posedge clk_core);
    while (vddp_en === 1'b1 && cycle - start < 3000) begin
      @(posedge clk_core);
      if (vddp_pgood)
        pgood_seen = 1;
    end
    if (!pgood_seen)
      model.fail("the power-up was abandoned before power-good");
    wait_power(POWER_OFF);
    regulator_rise = 30;

    phase("a power-up request during the drain waits for OFF");
    request_power(1);
    wait_links('h38);
    program_routes('h38);
    partner[4].hold_tail[2] = 1;
    cut = send_cell(4, 2, 1, 4);
    wait_open_beats(1, 2, 3);
    cut.expect_cut = 1;
    request_power(0);
    wait_power(POWER_DRAIN);
    request_power(1);
    start = cycle;
    while (vddp_en === 1'b1 && cycle - start < 3000)
      @(posedge clk_core);
    if (vddp_en === 1'b1)
      model.fail("the domain never switched off after the drain");
    if (cut.state != CELL_CUT)
      model.fail("the cell open across the drain did not end in a poisoned tail");
    partner[4].hold_tail[2] = 0;
    wait_links('h38);
    program_routes('h38);
    send_after_cut(4, 1);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);
    traffic(PATTERN_UNIFORM, 60);
    wait_cycles(150);

    phase("test mode keeps the switched ports on and unclamped against a power-down request");
    test_mode = 1'b1;
    cfg_write(TARGET_TOP, PWR_CTRL, 32'd0);
    wait_cycles(100);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);
    cfg_write(TARGET_TOP, PWR_CTRL, 32'd1);
    test_mode = 1'b0;
    wait_cycles(100);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);

    phase("power-down while a cell sent by port 4 waits on its retry timer");
    drain_behind_timer_replay(4, 1);
  endtask

  task automatic test_power_cycles();
    ref_cell cut;
    real lowest;
    real mean;
    realtime fall_time;
    real closed_ns;
    int last_driven;
    bring_up();
    traffic(PATTERN_UNIFORM, 40);

    phase("three power cycles, then port 3 at line rate both ways");
    for (int i = 0; i < 3; i++) begin
      wait_cycles(60);
      request_power(0);
      wait_power(POWER_OFF);
      wait_cycles(50);
      request_power(1);
      wait_links('h38);
      program_routes('h38);
    end
    settle();
    generate_dest[2] = 3;
    generate_dest[3] = 4;
    traffic(PATTERN_FIXED, 100, 'h0C);
    wait_first_beats('h18);
    wait_cycles(64);
    measure(512, 'h18, lowest, mean);
    $display("port 3 after three power cycles: lowest share %0.2f%%", lowest);
    if (lowest < 99.0)
      model.fail($sformatf("port 3 after three power cycles at %0.2f%% of line rate", lowest));
    settle();

    // The pins are sampled at each falling clock edge, so sample n shows them after the n-th rising edge from
    // the fall. Ports 3 to 5 send a flit every cycle until their clamps close.
    phase("power-good falls during traffic: clamps closed within eight edges, then a new power-up");
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(500);
    regulator_fault = 1'b1;
    for (int p = 3; p < NUM_PORTS; p++)
      model.port_down(p);
    expect_restart('h38);
    @(negedge vddp_pgood);
    fall_time = $realtime;
    regulator_fault = 1'b0;
    for (int p = 3; p < NUM_PORTS; p++)
      if (pcs_tx_valid[p] !== 1'b1)
        model.fail($sformatf("port %0d not transmitting when power-good fell", p));
    last_driven = 0;
    for (int edge_number = 1; edge_number <= 38; edge_number++) begin
      @(negedge clk_core);
      if (edge_number == 1)
        closed_ns = $realtime - period_ns / 2.0 - fall_time;
      for (int p = 3; p < NUM_PORTS; p++)
        if (!transmit_clamped(p)) begin
          last_driven = edge_number;
          closed_ns = $realtime + period_ns / 2.0 - fall_time;
        end
    end
    $display("clamps closed at edge %0d, %0.2f ns after the power-good fall", last_driven + 1, closed_ns);
    if (last_driven >= 8)
      model.fail($sformatf("ports 3 to 5 still drive their pins after edge %0d from the power-good fall, limit 8 edges",
                           last_driven));
    wait_links('h38, 6000);
    program_routes('h38);
    send_after_cut(3, 1);
    send_after_cut(5, 2);
    cfg_expect(TARGET_TOP, PWR_STATUS, 32'h34, 32'h7F);
    wait_cycles(200);
    settle();

    // Power-good is synchronized in two edges and the clock runs 16 cycles before release, so a fall 5 edges
    // after the rise lands in UP_CLOCK and one 17 edges after it in UP_RELEASE
    for (int step = 0; step < 2; step++) begin
      phase($sformatf("power-good falls in %s: the sequence closes and powers up again",
                      step ? "UP_RELEASE" : "UP_CLOCK"));
      request_power(0);
      wait_power(POWER_OFF);
      void'(uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PWR_CTRL), 32'd1));
      @(posedge vddp_pgood);
      @(posedge clk_core);
      wait_cycles(step ? 17 : 5);
      regulator_fault = 1'b1;
      @(posedge clk_core);
      regulator_fault = 1'b0;
      wait_vddp(1'b0, 200);
      wait_links('h38, 6000);
      program_routes('h38);
    end

    phase("power-good falls during the drain of a power-down with a cell held open");
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd200);
    partner[4].hold_tail[1] = 1;
    cut = send_cell(4, 1, 0, 4);
    wait_open_beats(0, 1, 3);
    cut.expect_cut = 1;
    request_power(0);
    wait_power(POWER_DRAIN);
    regulator_fault = 1'b1;
    @(posedge clk_core);
    regulator_fault = 1'b0;
    wait_power(POWER_OFF);
    if (cut.state != CELL_CUT)
      model.fail("the cell open across the fault did not end in a poisoned tail");
    partner[4].hold_tail[1] = 0;
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd256);
    request_power(1);
    wait_links('h38);
    program_routes('h38);
  endtask

  task automatic wait_vddp(logic level, int timeout);
    int start;
    start = cycle;
    while (vddp_en !== level) begin
      @(posedge clk_core);
      if (cycle - start > timeout) begin
        model.fail($sformatf("vddp_en not %0d after %0d cycles", level, timeout));
        return;
      end
    end
  endtask

  // RESETS
  task automatic test_resets();
    config_request first;
    config_request refused;
    ref_cell early;
    logic [31:0] value;
    int release_cycle;
    bring_up();
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(200);

    phase("tile reset in mid-traffic; a configuration write and a cell wait on the uplink for the first ready edge");
    rst_n <= 1'b0;
    @(posedge clk_core);
    traffic_stop();
    model.tile_reset();
    expect_restart('h3F);
    uplink.abandon();
    uplink.data_queue.delete();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        partner[p].send_queue[v].items.delete();
    first = uplink.request(OPCODE_WRITE, 0, 12'(ROUTE_BASE + 1), 32'h9);
    refused = uplink.request(OPCODE_READ, 3, 12'(PORT_ID), '0, 1);
    early = send_cell(UPLINK, 0, 2, 3);
    wait_cycles(12);
    rst_n <= 1'b1;
    @(posedge clk_core);
    release_cycle = cycle;
    model.output_link_cut(UPLINK);
    model.tile_reset_done();
    wait_request(first);
    wait_request(refused);
    $display("tile reset: first configuration cell taken %0d cycles after release", first.issue_cycle - release_cycle);
    wait_cycles(100);
    expect_counter(TARGET_TOP, NULL_BEATS, 3, "NULL_BEATS");
    cfg_expect(0, ROUTE_BASE + 1, 32'h9);
    wait_links();
    program_routes();
    line_rate_check("after a tile reset", 98.0, 'h7F, 256);

    phase("port 1 reset by configuration in mid-traffic");
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(200);
    reset_port(1);
    wait_port_restart(1);
    first = uplink.request(OPCODE_WRITE, 1, 12'(ROUTE_BASE + 0), 32'h8);
    early = model.create(UPLINK, 1, 16'd1, 2);
    uplink.data_queue.push_front(early);
    wait_request(first);
    wait_links('h02);
    program_routes('h02);
    send_after_cut(1, 3);
    line_rate_check("after a port reset", 98.0, 'h7F, 256);

    phase("partner 2 resets: link loss");
    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(200);
    partner[2].link_reset();
    wait_port_restart(2);
    first = uplink.request(OPCODE_WRITE, 2, 12'(ROUTE_BASE + 0), 32'h8);
    early = model.create(UPLINK, 2, 16'd2, 2);
    uplink.data_queue.push_front(early);
    wait_request(first);
    wait_links('h04);
    program_routes('h04);
    send_after_cut(2, 0);
    cfg_expect(2, ROUTE_BASE + 0, 32'h8);
    line_rate_check("after a link loss", 98.0, 'h7F, 256);

    // In each round one group of three ports is reset with a cell open on every VC of every port. The cells of
    // the reset ports end in poisoned tails at the outputs they hold, and the cells of the others that are open
    // on the reset outputs end in the null sink. Over its group's two rounds each port and VC is cut at two
    // outputs whose numbers differ in as many bits as the outputs outside the group allow.
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd16);
    for (int round = 0; round < 4; round++) begin
      phase($sformatf("ports %0d to %0d reset with a cell open on every VC of every port", 3 * (round / 2),
                      3 * (round / 2) + 2));
      cut_round(round);
    end
    cfg_write(TARGET_TOP, DRAIN_LIMIT, 32'd256);

    phase("every port reset with beats of every VC queued behind an output out of credits");
    reset_behind_stall();

    phase("port 1 reset while a cell it sent waits on its retry timer");
    drain_behind_timer_replay(1, 0);
  endtask

  // Cut at outputs 3 then 4, 4 then 3, or 5 then 6 from ports 0 to 2, and at 1 then 6, 6 then 1, or 0 then 2 from
  // ports 3 to 5; the cells open on the reset outputs take the outputs left over.
  function automatic int cut_round_output(int round, int port, int vc);
    int first_group[4][3] = '{'{3, 4, 5}, '{4, 3, 6}, '{4, 5, 3}, '{5, 3, 4}};
    int second_group[4][3] = '{'{1, 2, 0}, '{2, 0, 1}, '{1, 6, 0}, '{6, 1, 2}};
    return (port < 3) ? first_group[round][(port + vc) % 3] : second_group[round][(port + vc) % 3];
  endfunction

  task automatic cut_round(int round);
    ref_cell held[NUM_PORTS][NUM_VC];
    config_request item;
    logic [31:0] value;
    int reset_ports;
    reset_ports = 'h7 << (3 * (round / 2));
    cfg_take(TARGET_TOP, CUT_CELLS, value);
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        partner[p].hold_tail[v] = 1;
        held[p][v] = send_cell(p, v, cut_round_output(round, p, v), 4);
      end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        wait_open_beats(cut_round_output(round, p, v), v, 3);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        held[p][v].expect_cut = reset_ports[p];
    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'(reset_ports));
    for (int p = 0; p < NUM_PORTS; p++)
      if (reset_ports[p])
        model.port_down(p);
    expect_restart(reset_ports);
    wait_request(item);
    wait_ports_restart(reset_ports, 200);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++) begin
        if (reset_ports[p] && held[p][v].state != CELL_CUT)
          model.fail($sformatf("%s not closed by a poisoned tail", held[p][v].describe()));
        partner[p].hold_tail[v] = 0;
      end
    wait_links(reset_ports);
    program_routes(reset_ports);
    expect_counter(TARGET_TOP, CUT_CELLS, 12, "CUT_CELLS");
    expect_counter(TARGET_TOP, NULL_BEATS, 12, "NULL_BEATS");
  endtask

  // Each port fills every VC's credits at its output with whole cells, so no cell is open there, and queues
  // behind them two more cells for that output, a one-beat and a two-beat cell for the uplink and the first
  // three beats of a last cell for the output. All six ports are then reset together. Each port's output is
  // down from the start of its drain, so the cells for the outputs go to the null sink and are counted, while
  // the uplink cells behind them must leave whole before their port's reset. The tails sent after the reset
  // are framing errors.
  task automatic reset_behind_stall();
    localparam int QUEUED_BEATS = NUM_VC * (2 * 4 + 1 + 2 + 3);
    localparam int NULL_SINK_BEATS = NUM_PORTS * NUM_VC * (2 * 4 + 3);
    localparam int DRAIN_SETTLE = 12;
    localparam int PIPELINE_EMPTY = 8;
    ref_cell waiting[NUM_PORTS][NUM_VC][3];
    ref_cell onward[NUM_PORTS][NUM_VC][2];
    config_request item;
    logic [31:0] value;
    logic [31:0] drain_limit;
    int output_port;
    int start;
    int taken;
    bit queued;
    settle();
    cfg_take(TARGET_TOP, CUT_CELLS, value);
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    cfg_read(TARGET_TOP, DRAIN_LIMIT, drain_limit);

    // fill each output, then queue behind it
    for (int p = 0; p < NUM_PORTS; p++) begin
      output_port = (p + 1) % NUM_PORTS;
      partner[output_port].withhold = 1;
      for (int v = 0; v < NUM_VC; v++) begin
        for (int i = 0; i < CREDITS_PER_VC / 4; i++)
          void'(send_cell(p, v, output_port, 4));
        for (int i = 0; i < 2; i++)
          waiting[p][v][i] = send_cell(p, v, output_port, 4);
        for (int i = 0; i < 2; i++)
          onward[p][v][i] = send_cell(p, v, UPLINK, 1 + i);
        waiting[p][v][2] = model.create(p, v, 16'(output_port), 4);
      end
    end
    for (int round = 0; round < 2; round++) begin
      start = cycle;
      do begin
        @(posedge clk_core);
        queued = 1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (partner[p].queued_cells() > 0)
            queued = 0;
          for (int v = 0; v < NUM_VC; v++)
            if (partner[p].receive_count[v] != CREDITS_PER_VC)
              queued = 0;
        end
        if (cycle - start > 3000) begin
          model.fail("outputs not filled or cells not queued behind them in 3000 cycles");
          break;
        end
      end while (!queued);
      if (round == 0)
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VC; v++)
            script_cell(p, waiting[p][v][2], 0, 3);
    end
    wait_cycles(40);

    // Every queued beat is acknowledged, no output is down or stalled, and the uplink cells wait in order
    for (int p = 0; p < NUM_PORTS; p++)
      if (partner[p].unacknowledged() != 0)
        model.fail($sformatf("partner %0d has %0d flits unacknowledged before the reset", p,
                             partner[p].unacknowledged()));
    foreach (onward[p, v, i])
      if (onward[p][v][i].offer_cycle < 0 || onward[p][v][i].state == CELL_DELIVERED)
        model.fail($sformatf("%s not held in port %0d behind the cells for its output", onward[p][v][i].describe(),
                             p));
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_003F, 32'h3F3F_3F3F);

    item = uplink.request(OPCODE_WRITE, TARGET_TOP, 12'(PORT_RESET), 32'h3F);
    for (int p = 0; p < NUM_PORTS; p++)
      model.port_down(p);
    expect_restart('h3F);

    // The port's drain releases its cells in the model; the uplink cells must still arrive, the others never
    foreach (waiting[p, v, i])
      waiting[p][v][i].state = CELL_FORBIDDEN;
    foreach (onward[p, v, i])
      onward[p][v][i].state = CELL_MUST;
    fork
      wait_request(item);
      wait_ports_restart('h3F, 0);
    join

    // Nothing can leave a port before the drains start, since its oldest beats wait for an output with no
    // credit, and then one beat a cycle at most. The ingress buffer must empty, stay empty for the drain's 12
    // quiet cycles and the pipeline then takes 8 more before the reset. Nothing the drain waits for is held,
    // so it must end before its limit, which would stop the port no earlier than the limit after the write.
    taken = item.issue_cycle;
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("port %0d stopped %0d cycles after the PORT_RESET write was taken", p, port_stop_cycle[p] - taken);
      if (port_stop_cycle[p] - taken < QUEUED_BEATS + DRAIN_SETTLE + PIPELINE_EMPTY)
        model.fail($sformatf("port %0d stopped %0d cycles after its reset was taken, less than %0d", p,
                             port_stop_cycle[p] - taken, QUEUED_BEATS + DRAIN_SETTLE + PIPELINE_EMPTY));
      if (port_stop_cycle[p] - taken >= int'(drain_limit[15:0]))
        model.fail($sformatf("port %0d stopped %0d cycles after its reset was taken, at or past the drain limit %0d",
                             p, port_stop_cycle[p] - taken, drain_limit[15:0]));
    end
    foreach (onward[p, v, i])
      if (onward[p][v][i].state != CELL_DELIVERED)
        model.fail($sformatf("%s acknowledged by port %0d and not delivered whole before its reset",
                             onward[p][v][i].describe(), p));
    for (int p = 0; p < NUM_PORTS; p++)
      partner[p].withhold = 0;
    wait_links();

    // the rest of each cut cell arrives after the reset
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < NUM_VC; v++)
        partner[p].script_beat(waiting[p][v][2], 3);
    program_routes();
    for (int p = 0; p < NUM_PORTS; p++)
      expect_counter(p, FRAME_ERRORS, NUM_VC, "FRAME_ERRORS");
    expect_counter(TARGET_TOP, CUT_CELLS, 0, "CUT_CELLS");
    expect_counter(TARGET_TOP, NULL_BEATS, NULL_SINK_BEATS, "NULL_BEATS");

    traffic(PATTERN_UNIFORM, 100);
    wait_cycles(300);
    settle();
  endtask

  // OPEN CELLS
  // A sender leaves a 4-beat cell open after two beats and sends nothing more on its VC, with its link up, and
  // another port sends a cell for the same output VC. After STALL_LIMIT cycles of waits the tile must close the
  // open cell with a poisoned tail, let the waiting cell go on and keep the output up. Over the four rounds every
  // output, the uplink's included, has a cell left open on every VC.
  localparam int OPEN_LIMIT = 150;

  task automatic test_open_cells();
    logic [31:0] value;
    bring_up();
    cfg_write(TARGET_TOP, STALL_LIMIT, OPEN_LIMIT);
    cfg_take(TARGET_TOP, CUT_CELLS, value);
    cfg_take(TARGET_TOP, NULL_BEATS, value);
    for (int round = 0; round < NUM_VC; round++)
      open_cell_round(round);
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_003F, 32'h3F3F_3F3F);
    line_rate_check("after open cells", 98.0, 'h7F, 256);

    // uplink cells whose next beat is on its way
    bring_up();
    uplink_tail_behind(131, 74, 4, 3, 2, 0, 3, 0);
    uplink_tail_behind(155, 83, 5, 2, 1, 3, 2, 8);

    // uplink cell left open while the fabric sends only reads
    uplink_open_under_reads(1);
    uplink_open_under_reads(0);
  endtask

  // Output o takes VC (o + round + 1) mod 4 from sender (o + offset) mod 7, the uplink being sender 6, so no
  // sender has two cells open on one VC. A waiting cell comes from a port with nothing else on its VC.
  task automatic open_cell_round(int round);
    localparam int MARGIN = 32;          // crossing, release and tail
    int offsets[NUM_VC] = '{1, 2, 5, 3};
    int sender[NUM_ENDPOINTS];
    int vc[NUM_ENDPOINTS];
    int waiter[NUM_ENDPOINTS];
    ref_cell open[NUM_ENDPOINTS];
    ref_cell waiting[NUM_ENDPOINTS];
    int arrival_cycle[NUM_ENDPOINTS];
    bit busy[NUM_ENDPOINTS][NUM_VC];
    int start;
    int shortest;
    int longest;
    bit all_arrived;

    // senders and waiters
    foreach (busy[e, v])
      busy[e][v] = 0;
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      sender[o] = (o + offsets[round]) % NUM_ENDPOINTS;
      vc[o] = (o + round + 1) % NUM_VC;
      busy[sender[o]][vc[o]] = 1;
    end
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      waiter[o] = -1;
      for (int k = 0; k < NUM_PORTS && waiter[o] < 0; k++) begin
        int candidate;
        candidate = (sender[o] + 3 + k) % NUM_PORTS;
        if (candidate != o && !busy[candidate][vc[o]])
          waiter[o] = candidate;
      end
      busy[waiter[o]][vc[o]] = 1;
    end

    phase($sformatf("round %0d: every output has a cell left open after two beats", round));
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      open[o] = model.create(sender[o], vc[o], 16'(o), 4);
      send_beats(open[o], 0, 2);
    end
    for (int o = 0; o < NUM_ENDPOINTS; o++)
      wait_open_beats(o, vc[o], 2);

    // no cut while nothing waits
    if (round == 0)
      wait_cycles(OPEN_LIMIT + 20);
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      if (model.open_cell[o][vc[o]] != open[o])
        model.fail($sformatf("%s closed with no beat waiting behind it", open[o].describe()));
      open[o].expect_cut = 1;
    end

    phase($sformatf("round %0d: a cell from another port waits behind each open cell", round));
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      waiting[o] = send_cell(waiter[o], vc[o], o, 2);
      arrival_cycle[o] = -1;
    end
    start = cycle;
    do begin
      @(posedge clk_core);
      all_arrived = 1;
      for (int o = 0; o < NUM_ENDPOINTS; o++) begin
        if (arrival_cycle[o] < 0 && waiting[o].state == CELL_DELIVERED)
          arrival_cycle[o] = cycle;
        all_arrived &= arrival_cycle[o] >= 0;
      end
    end while (!all_arrived && cycle - start < 4 * OPEN_LIMIT);

    // bounds from the limit
    shortest = 4 * OPEN_LIMIT;
    longest = 0;
    for (int o = 0; o < NUM_ENDPOINTS; o++) begin
      int waited;
      if (open[o].state != CELL_CUT)
        model.fail($sformatf("%s still open at output %0d %0d cycles after a cell came to wait behind it",
                             open[o].describe(), o, cycle - start));
      if (arrival_cycle[o] < 0) begin
        model.fail($sformatf("%s not delivered in %0d cycles behind %s", waiting[o].describe(), cycle - start,
                             open[o].describe()));
        continue;
      end
      waited = arrival_cycle[o] - waiting[o].offer_cycle;
      shortest = (waited < shortest) ? waited : shortest;
      longest = (waited > longest) ? waited : longest;
      if (waited < OPEN_LIMIT || waited > OPEN_LIMIT + MARGIN)
        model.fail($sformatf("%s delivered %0d cycles after its head left, expected %0d to %0d", waiting[o].describe(),
                             waited, OPEN_LIMIT, OPEN_LIMIT + MARGIN));
    end
    if (longest > 0)
      $display("round %0d: cells behind open cells delivered %0d to %0d cycles after their heads left, limit %0d",
               round, shortest, longest, OPEN_LIMIT);

    // The uplink ends its cell before any configuration cell, which may take the same VC
    phase($sformatf("round %0d: the rest of each open cell goes to the null sink, and each sender's next cell arrives",
                    round));
    for (int o = 0; o < NUM_ENDPOINTS; o++)
      send_beats(open[o], 2, 2);
    start = cycle;
    while ((uplink.script.size() > 0 || uplink.current_script != null) && cycle - start < 500)
      @(posedge clk_core);
    for (int o = 0; o < NUM_ENDPOINTS; o++)
      void'(send_cell(sender[o], vc[o], o, 3));
    settle();

    // counters
    expect_counter(TARGET_TOP, CUT_CELLS, NUM_ENDPOINTS, "CUT_CELLS");
    expect_counter(TARGET_TOP, NULL_BEATS, 2 * NUM_ENDPOINTS, "NULL_BEATS");
  endtask

  // Beats first to first + count - 1 of a cell, from its port's partner or the uplink
  function automatic void send_beats(ref_cell data_cell, int first, int count);
    if (data_cell.source == UPLINK)
      for (int i = first; i < first + count; i++)
        script_uplink(data_cell, i);
    else
      script_cell(data_cell.source, data_cell, first, count);
  endfunction

  // Beats first to the tail of a cell, one every gap cycles
  task automatic send_spaced(ref_cell data_cell, int first, int gap);
    for (int i = first; i < data_cell.beats; i++) begin
      wait_cycles(gap);
      send_beats(data_cell, i, 1);
    end
  endtask

  // Cycle at which the cell arrived whole or closed by a poisoned tail, -1 if neither within the timeout
  task automatic wait_cell_end(ref_cell data_cell, int timeout, output int end_cycle);
    int start;
    start = cycle;
    while (data_cell.state != CELL_DELIVERED && data_cell.state != CELL_CUT && cycle - start < timeout)
      @(posedge clk_core);
    end_cycle = (data_cell.state == CELL_DELIVERED || data_cell.state == CELL_CUT) ? cycle : -1;
  endtask

  localparam int CUT_MARGIN = 32;        // crossing, release and tail

  // UPLINK CELLS NOT LEFT OPEN
  // A slow cell from port slow_port holds output slow_output on VC slow_vc, with gaps shorter than the limit. The
  // fabric opens a two-beat cell on VC 0 at output fabric_output and then offers a one-beat cell for the slow
  // cell's output VC, which waits at the head of the uplink FIFO, and the fabric's tail. With no fillers the tail
  // is taken and waits in the FIFO. With fillers, one-beat cells for the same output VC fill the FIFO first, so
  // up_rx_ready falls and the tail stays in the fabric behind the beat offered. A cell from port waiter then waits
  // behind the fabric's cell for longer than the limit. A tail that waits in the FIFO or in the fabric is no gap
  // in the fabric's cell, so no cell may be cut.
  task automatic uplink_tail_behind(int limit, int gap, int slow_port, int slow_vc, int slow_output, int waiter,
                                    int fabric_output, int fillers);
    ref_cell slow;
    ref_cell fabric;
    ref_cell blocked[$];
    ref_cell waiting;
    int fabric_end;
    int waiting_end;
    int start;
    string place;

    place = (fillers > 0) ? "held in the fabric by a full FIFO" : "queued in the FIFO";
    phase($sformatf("uplink tail %s behind a beat for output %0d vc %0d, limit %0d", place, slow_output, slow_vc,
                    limit));
    cfg_write(TARGET_TOP, STALL_LIMIT, limit);
    cfg_write(slow_port, ROUTE_BASE, {28'd0, 1'b1, 3'(slow_output)});
    cfg_write(waiter, ROUTE_BASE, {28'd0, 1'b1, 3'(fabric_output)});

    slow = model.create(slow_port, slow_vc, 16'd0, 4);
    send_beats(slow, 0, 1);
    fork
      send_spaced(slow, 1, gap);
      begin
        wait_open_beats(slow_output, slow_vc, 1);

        // fabric cell, blocked beats, then its tail
        fabric = model.create(UPLINK, 0, 16'(fabric_output), 2);
        send_beats(fabric, 0, 1);
        for (int i = 0; i <= fillers; i++) begin
          blocked.push_back(model.create(UPLINK, slow_vc, 16'(slow_output), 1));
          send_beats(blocked[i], 0, 1);
        end
        send_beats(fabric, 1, 1);
        wait_open_beats(fabric_output, 0, 1);

        // the tail taken, or held back behind a full FIFO
        start = cycle;
        if (fillers == 0) begin
          while ((uplink.script.size() > 0 || uplink.current_script != null) && cycle - start < 100)
            @(posedge clk_core);
          if (uplink.script.size() > 0 || uplink.current_script != null)
            model.fail($sformatf("uplink tail of %s not taken", fabric.describe()));
        end else begin
          while (up_rx_ready !== 1'b0 && cycle - start < 100)
            @(posedge clk_core);
          if (up_rx_ready !== 1'b0 || !uplink.rx_valid || uplink.script.size() == 0)
            model.fail($sformatf("uplink FIFO not full with the tail of %s still in the fabric", fabric.describe()));
        end

        waiting = send_cell(waiter, 0, 0, 2);
        wait_cell_end(fabric, 4 * limit + 4 * gap, fabric_end);
        wait_cell_end(waiting, 4 * limit, waiting_end);
      end
    join
    settle(1000);

    // every cell whole, the fabric's first
    if (fabric.state != CELL_DELIVERED)
      model.fail($sformatf("%s not delivered whole at output %0d while its tail waited on the uplink",
                           fabric.describe(), fabric_output));
    if (waiting_end < 0 || waiting.state != CELL_DELIVERED)
      model.fail($sformatf("%s not delivered within %0d cycles behind %s", waiting.describe(), 4 * limit,
                           fabric.describe()));
    else if (fabric.state == CELL_DELIVERED && fabric_end > waiting_end)
      model.fail($sformatf("%s arrived before %s", waiting.describe(), fabric.describe()));
    if (slow.state != CELL_DELIVERED)
      model.fail($sformatf("%s not delivered whole", slow.describe()));
    if (fabric.state == CELL_DELIVERED && waiting.state == CELL_DELIVERED) begin
      $display("%s delivered %0d cycles after its head left, behind the fabric's whole cell", waiting.describe(),
               waiting_end - waiting.offer_cycle);

      // A cut would have let the waiting cell go within the margin, so a shorter wait proves nothing
      if (waiting_end - waiting.offer_cycle <= limit + CUT_MARGIN)
        model.fail($sformatf("%s waited %0d cycles, not past a cut at limit %0d", waiting.describe(),
                             waiting_end - waiting.offer_cycle, limit));
    end
    expect_counter(TARGET_TOP, CUT_CELLS, 0, "CUT_CELLS");
    expect_counter(TARGET_TOP, NULL_BEATS, 0, "NULL_BEATS");
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_003F, 32'h3F3F_3F3F);
  endtask

  // UPLINK CELL LEFT OPEN UNDER READS
  // The fabric leaves a cell open on output 1 VC 1 after two beats, port 3 sends a cell for that output VC, and the
  // fabric then sends only reads of TILE_ID and PWR_STATUS on VC 2, back to back or one every 0.9 limits. A read
  // is no beat of VC 1, so the fabric's cell must be cut as if the fabric sent nothing.
  task automatic uplink_open_under_reads(bit back_to_back);
    localparam int LIMIT = 139;
    ref_cell open;
    ref_cell waiting;
    config_request reads[$];
    int open_end;
    int waiting_end;
    int next_read;
    int start;
    int stop;
    int idle;
    string pace;

    pace = back_to_back ? "reads back to back" : "a read every 0.9 limits";
    phase($sformatf("uplink cell left open while the fabric sends %s", pace));
    cfg_write(TARGET_TOP, STALL_LIMIT, LIMIT);
    cfg_write(3, ROUTE_BASE, {28'd0, 1'b1, 3'd1});

    open = model.create(UPLINK, 1, 16'd1, 4);
    send_beats(open, 0, 2);
    wait_open_beats(1, 1, 2);
    open.expect_cut = 1;
    wait_cycles(20);

    // reads until the waiting cell arrives
    waiting = send_cell(3, 1, 0, 2);
    start = cycle;
    next_read = cycle;
    open_end = -1;
    waiting_end = -1;
    idle = 0;
    while (waiting_end < 0 && cycle - start < 10 * LIMIT + 1000) begin
      while (back_to_back ? uplink.config_queue.size() < 2 : cycle >= next_read) begin
        reads.push_back(uplink.request(OPCODE_READ, TARGET_TOP, 12'(reads.size() % 2 ? PWR_STATUS : TILE_ID), '0, 0,
                                       2));
        next_read = cycle + LIMIT * 9 / 10;
      end
      @(posedge clk_core);
      idle += !uplink.rx_valid;
      if (open_end < 0 && open.state == CELL_CUT)
        open_end = cycle;
      if (waiting.state == CELL_DELIVERED)
        waiting_end = cycle;
    end
    stop = cycle;
    if (back_to_back && idle > 1)
      model.fail($sformatf("the fabric offered no read in %0d of %0d cycles", idle, stop - start));
    if (reads.size() > 0)
      wait_request(reads[reads.size() - 1]);
    foreach (reads[i]) begin
      logic [31:0] expected;
      logic [31:0] mask;
      expected = reads[i].address == 12'(TILE_ID) ? 32'h5357_0001 : 32'h34;
      mask = reads[i].address == 12'(TILE_ID) ? '1 : 32'h7F;
      if (!reads[i].done || reads[i].error || (reads[i].read_data & mask) != expected)
        model.fail($sformatf("%s done %0d error %0d data 0x%h, expected 0x%h", reads[i].describe(), reads[i].done,
                             reads[i].error, reads[i].read_data, expected));
    end

    // cut about a limit after the waiting head came
    if (waiting_end < 0)
      model.fail($sformatf("%s still waits %0d cycles after its head left, behind %s left open by the fabric",
                           waiting.describe(), stop - waiting.offer_cycle, open.describe()));
    else if (open_end < 0)
      model.fail($sformatf("%s delivered while %s was not cut", waiting.describe(), open.describe()));
    else begin
      $display("%s cut %0d cycles and %s delivered %0d cycles after its head left, %0d reads, %0d cycles idle",
               open.describe(), open_end - waiting.offer_cycle, waiting.describe(), waiting_end - waiting.offer_cycle,
               reads.size(), idle);
      if (open_end - waiting.offer_cycle < LIMIT || waiting_end - waiting.offer_cycle > LIMIT + CUT_MARGIN)
        model.fail($sformatf("%s cut %0d cycles and %s delivered %0d cycles after its head left, expected %0d to %0d",
                             open.describe(), open_end - waiting.offer_cycle, waiting.describe(),
                             waiting_end - waiting.offer_cycle, LIMIT, LIMIT + CUT_MARGIN));
    end

    // rest of the open cell to the null sink, then a new cell
    send_beats(open, 2, 2);
    start = cycle;
    while ((uplink.script.size() > 0 || uplink.current_script != null) && cycle - start < 500)
      @(posedge clk_core);
    void'(send_cell(UPLINK, 1, 1, 3));
    settle(1000);
    expect_counter(TARGET_TOP, CUT_CELLS, 1, "CUT_CELLS");
    expect_counter(TARGET_TOP, NULL_BEATS, 2, "NULL_BEATS");
    cfg_expect(TARGET_TOP, TILE_PORT_STATUS, 32'h0000_003F, 32'h3F3F_3F3F);
  endtask

endmodule
