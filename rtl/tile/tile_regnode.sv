// Register node that serves configuration cells from the uplink one at a time.
module tile_regnode (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            cfg_cell_valid,
  input  logic [255:0]    cfg_cell_data,
  input  logic [1:0]      cfg_cell_vc,
  input  logic            cfg_cell_err,
  output logic            cfg_cell_ready,

  output logic            rn_req_valid,
  output logic [1:0]      rn_req_vc,
  input  logic            rn_gnt,
  output logic            rn_valid,
  output logic [255:0]    rn_data,
  output logic [1:0]      rn_vc,

  output logic [5:0]      cfg_valid,
  output logic [5:0]      cfg_write,
  output logic [5:0][11:0] cfg_addr,
  output logic [5:0][31:0] cfg_wdata,
  input  logic [5:0]      cfg_rvalid,
  input  logic [5:0][31:0] cfg_rdata,

  input  logic [5:0]      port_busy,
  input  logic [5:0]      link_status,
  input  logic [5:0]      out_down,
  input  logic [5:0]      port_stall,
  output logic [5:0]      port_reset_request,
  output logic [15:0]     drain_limit,
  output logic [15:0]     stall_limit,

  output logic            power_request_write,
  output logic            power_request_data,
  input  logic            power_request,
  input  logic [3:0]      power_state,
  input  logic            vddp_en,
  input  logic            power_good,
  input  logic            clamps_closed,

  input  logic            up_drop,
  input  logic [3:0]      null_beat,         // beats to the null sink this cycle
  input  logic [2:0]      cut_cell           // poisoned tails this cycle
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] TOP    = 3'd2;
  localparam logic [2:0] PORT   = 3'd3;
  localparam logic [2:0] REPLY  = 3'd4;
  localparam logic [2:0] SEND   = 3'd5;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam logic [2:0] OPCODE_DONE  = 3'd3;
  localparam logic [2:0] OPCODE_ERROR = 3'd4;
  localparam logic [3:0] TARGET_TOP   = 4'd7;

  localparam logic [31:0] PORT_RDATA_BITS = 32'h5350_FFFF;

  localparam logic [11:0] TILE_ID     = 12'h000;
  localparam logic [11:0] PWR_CTRL    = 12'h001;
  localparam logic [11:0] PWR_STATUS  = 12'h002;
  localparam logic [11:0] PORT_RESET  = 12'h003;
  localparam logic [11:0] PORT_STATUS = 12'h004;
  localparam logic [11:0] DRAIN_LIMIT = 12'h005;
  localparam logic [11:0] UP_DROPS    = 12'h006;
  localparam logic [11:0] NULL_BEATS  = 12'h007;
  localparam logic [11:0] CUT_CELLS   = 12'h008;
  localparam logic [11:0] CFG_ERRORS  = 12'h009;
  localparam logic [11:0] STALL_LIMIT = 12'h00A;

  localparam logic [31:0] TILE_ID_VALUE = 32'h5357_0001;
  localparam logic [1:0]  PORT_WAIT     = 2'd3;   // cfg_rvalid two edges after cfg_valid, then the read register

  logic             rst_n_q;
  // Kept in its own encoding: synthesis would recode it one-hot under new register names.
  (* fsm_encoding = "none" *)
  logic [2:0]       state_q;
  logic             ready_q;
  logic             accept;
  logic             take_request;
  logic             drop_request;

  logic             request_gated_clk;
  logic [1:0]       request_vc_q;
  logic [15:0]      request_tag_q;
  logic [11:0]      request_address_q;
  logic [31:0]      request_wdata_q;
  logic             request_write_q;
  logic             request_read_q;
  logic             request_top_q;
  logic [5:0]       request_port_q;
  logic [5:0][11:0] port_address_q;    // one copy per port
  logic [5:0][31:0] port_wdata_q;
  logic [5:0]       port_write_q;

  logic             bad_request;
  logic             port_unavailable;
  logic [1:0]       wait_q;
  logic             port_done;

  logic             response_load;
  logic             response_gated_clk;
  logic [2:0]       response_opcode;
  logic [31:0]      response_rdata;
  logic [2:0]       response_opcode_q;
  logic [31:0]      response_rdata_q;
  logic             error_response;

  logic [5:0]       cfg_rvalid_q;
  logic [5:0][31:0] cfg_rdata_q;
  logic             rdata_gated_clk;

  logic             top_access;
  logic             top_write;
  logic [31:0]      top_rdata;
  logic [31:0]      port_rdata;
  logic             port_rvalid;

  logic             request_valid_q;
  logic             beat_valid_q;

  logic             up_drop_q;
  logic [3:0]       null_beat_q;
  logic [2:0]       cut_cell_q;
  logic             cfg_error_q;
  logic [15:0]      up_drops_q;
  logic [15:0]      null_beats_q;
  logic [15:0]      cut_cells_q;
  logic [15:0]      cfg_errors_q;
  logic [15:0]      drain_limit_q;
  logic [15:0]      stall_limit_q;
  logic [5:0]       port_reset_q;
  logic             power_write_q;
  logic             power_data_q;
  logic [5:0]       cfg_valid_q;

  // RESET REGISTER
  // Every top unit registers the synchronized reset once, so all of them leave reset at the same edge.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // REQUEST INTAKE
  // A cell with err set is taken, dropped and counted as a configuration error.
  assign accept = cfg_cell_valid && ready_q;
  assign take_request = accept && !cfg_cell_err;
  assign drop_request = accept && cfg_cell_err;

  cell_icg u_request_gate (
    .clk         (clk),
    .enable      (take_request || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  // Each port takes the address, write data and write flag from its own copy, loaded with the shared registers,
  // because one register for all six crossed the die to the far partitions. Every copy and the shared original are
  // kept, since synthesis would merge equal registers.
  (* keep *)
  always_ff @(posedge request_gated_clk) begin
    if (!rst_n_q) begin
      request_vc_q <= 2'd0;
      request_tag_q <= 16'd0;
      request_address_q <= 12'd0;
      request_wdata_q <= 32'd0;
      request_write_q <= 1'b0;
      request_read_q <= 1'b0;
      request_top_q <= 1'b0;
      request_port_q <= 6'd0;
      port_address_q <= '0;
      port_wdata_q <= '0;
    end else begin
      request_vc_q <= cfg_cell_vc;
      request_tag_q <= cfg_cell_data[233:218];
      request_address_q <= cfg_cell_data[213:202];
      request_wdata_q <= cfg_cell_data[201:170];
      request_write_q <= cfg_cell_data[239:236] == OPCODE_WRITE;
      request_read_q <= cfg_cell_data[239:236] == OPCODE_READ;
      request_top_q <= cfg_cell_data[217:214] == TARGET_TOP;
      for (int port = 0; port < 6; port++) begin
        request_port_q[port] <= cfg_cell_data[217:214] == 4'(port);
        port_address_q[port] <= cfg_cell_data[213:202];
        port_wdata_q[port] <= cfg_cell_data[201:170];
      end
    end
  end

  // The write flag copies have a process each: as bits of one register with equal inputs, synthesis merged them
  // into one flop despite the keep.
  for (genvar port = 0; port < 6; port++) begin : gen_write_copy
    (* keep *)
    always_ff @(posedge request_gated_clk) begin
      if (!rst_n_q)
        port_write_q[port] <= 1'b0;
      else
        port_write_q[port] <= cfg_cell_data[239:236] == OPCODE_WRITE;
    end
  end

  // DECODE
  assign port_unavailable = (request_port_q & port_busy) != 6'd0;
  assign bad_request = !(request_write_q || request_read_q) || !(request_top_q || request_port_q != 6'd0) || port_unavailable;

  // PORT READ REGISTER
  // Read data and rvalid come from far along the spine, through the clamps of ports 3 to 5, so they are
  // registered before any logic. The data is read only with its rvalid, so it has no reset.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_rvalid_q <= 6'd0;
    end else begin
      cfg_rvalid_q <= cfg_rvalid;
    end
  end

  cell_icg u_rdata_gate (
    .clk         (clk),
    .enable      (state_q == PORT || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_gated_clk)
  );

  // Above bit 15 a port's read data carries only the fixed 0x5350 of PORT_ID, so the bits that are 0 there
  // get no register. The partition ties them off, and its timing view has no arc that could time them here.
  always_ff @(posedge rdata_gated_clk) begin
    cfg_rdata_q <= cfg_rdata & {6{PORT_RDATA_BITS}};
  end

  // PORT ACCESS
  // The result is taken at a fixed time; a port whose clamps closed meanwhile shows no rvalid and gets an error.
  assign port_done = state_q == PORT && wait_q == PORT_WAIT;

  always_comb begin
    port_rdata = 32'd0;
    port_rvalid = 1'b0;
    for (int port = 0; port < 6; port++) begin
      port_rdata = port_rdata | (cfg_rdata_q[port] & {32{request_port_q[port]}});
      port_rvalid = port_rvalid | (cfg_rvalid_q[port] & request_port_q[port]);
    end
  end

  // TOP REGISTER READ
  assign top_access = state_q == TOP;
  assign top_write = top_access && request_write_q;

  always_comb begin
    case (request_address_q)
      TILE_ID     : top_rdata = TILE_ID_VALUE;
      PWR_CTRL    : top_rdata = {31'd0, power_request};
      PWR_STATUS  : top_rdata = {25'd0, clamps_closed, power_good, vddp_en, power_state};
      PORT_STATUS : top_rdata = {2'd0, port_stall, 2'd0, port_busy, 2'd0, out_down[5:0], 2'd0, link_status};
      DRAIN_LIMIT : top_rdata = {16'd0, drain_limit_q};
      STALL_LIMIT : top_rdata = {16'd0, stall_limit_q};
      UP_DROPS    : top_rdata = {16'd0, up_drops_q};
      NULL_BEATS  : top_rdata = {16'd0, null_beats_q};
      CUT_CELLS   : top_rdata = {16'd0, cut_cells_q};
      CFG_ERRORS  : top_rdata = {16'd0, cfg_errors_q};
      default     : top_rdata = 32'd0;
    endcase
  end

  // RESPONSE
  always_comb begin
    response_load = 1'b0;
    response_opcode = OPCODE_DONE;
    response_rdata = 32'd0;
    if (state_q == DECODE && bad_request) begin
      response_load = 1'b1;
      response_opcode = OPCODE_ERROR;
    end
    if (top_access) begin
      response_load = 1'b1;
      if (request_read_q) begin
        response_rdata = top_rdata;
      end
    end
    if (port_done) begin
      response_load = 1'b1;
      if (!port_rvalid) begin
        response_opcode = OPCODE_ERROR;
      end else if (request_read_q) begin
        response_rdata = port_rdata;
      end
    end
  end

  assign error_response = response_load && response_opcode == OPCODE_ERROR;

  cell_icg u_response_gate (
    .clk         (clk),
    .enable      (response_load || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    if (!rst_n_q) begin
      response_opcode_q <= OPCODE_DONE;
      response_rdata_q <= 32'd0;
    end else begin
      response_opcode_q <= response_opcode;
      response_rdata_q <= response_rdata;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q <= IDLE;
      ready_q <= 1'b1;
      wait_q <= 2'd0;
      cfg_valid_q <= 6'd0;
      request_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= 6'd0;
      beat_valid_q <= 1'b0;
      wait_q <= wait_q + 2'd1;
      case (state_q)
        IDLE : begin
          if (take_request) begin
            state_q <= DECODE;
            ready_q <= 1'b0;
          end
        end
        DECODE : begin
          wait_q <= 2'd0;
          if (bad_request) begin
            state_q <= REPLY;
            request_valid_q <= 1'b1;
          end else if (request_top_q) begin
            state_q <= TOP;
          end else begin
            state_q <= PORT;
            cfg_valid_q <= request_port_q;
          end
        end
        TOP : begin
          state_q <= REPLY;
          request_valid_q <= 1'b1;
        end
        PORT : begin
          if (port_done) begin
            state_q <= REPLY;
            request_valid_q <= 1'b1;
          end
        end
        REPLY : begin
          if (rn_gnt) begin
            state_q <= SEND;
            request_valid_q <= 1'b0;
          end
        end
        SEND : begin
          state_q <= IDLE;
          ready_q <= 1'b1;
          beat_valid_q <= 1'b1;
        end
        default : begin
          state_q <= IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drain_limit_q <= 16'd256;
      stall_limit_q <= 16'd2048;
      port_reset_q <= 6'd0;
      power_write_q <= 1'b0;
      power_data_q <= 1'b1;
    end else begin
      port_reset_q <= 6'd0;
      power_write_q <= 1'b0;
      if (top_write) begin
        case (request_address_q)
          PWR_CTRL : begin
            power_write_q <= 1'b1;
            power_data_q <= request_wdata_q[0];
          end
          PORT_RESET : begin
            port_reset_q <= request_wdata_q[5:0];
          end
          DRAIN_LIMIT : begin
            drain_limit_q <= request_wdata_q[15:0];
          end
          STALL_LIMIT : begin
            stall_limit_q <= request_wdata_q[15:0];
          end
          default : begin
          end
        endcase
      end
    end
  end

  // EVENT COUNTERS
  // Counters saturate at 0xFFFF; a write clears them and drops an event of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      up_drop_q <= 1'b0;
      null_beat_q <= 4'd0;
      cut_cell_q <= 3'd0;
      cfg_error_q <= 1'b0;
      up_drops_q <= 16'd0;
      null_beats_q <= 16'd0;
      cut_cells_q <= 16'd0;
      cfg_errors_q <= 16'd0;
    end else begin
      up_drop_q <= up_drop;
      null_beat_q <= null_beat;
      cut_cell_q <= cut_cell;
      cfg_error_q <= error_response || drop_request;
      up_drops_q <= saturating_add(up_drops_q, 4'(up_drop_q));
      null_beats_q <= saturating_add(null_beats_q, null_beat_q);
      cut_cells_q <= saturating_add(cut_cells_q, 4'(cut_cell_q));
      cfg_errors_q <= saturating_add(cfg_errors_q, 4'(cfg_error_q));
      if (top_write && request_address_q == UP_DROPS) begin
        up_drops_q <= 16'd0;
      end
      if (top_write && request_address_q == NULL_BEATS) begin
        null_beats_q <= 16'd0;
      end
      if (top_write && request_address_q == CUT_CELLS) begin
        cut_cells_q <= 16'd0;
      end
      if (top_write && request_address_q == CFG_ERRORS) begin
        cfg_errors_q <= 16'd0;
      end
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // OUTPUTS
  assign cfg_cell_ready = ready_q;
  assign rn_req_valid = request_valid_q;
  assign rn_req_vc = request_vc_q;
  assign rn_valid = beat_valid_q;
  assign rn_vc = request_vc_q;
  assign rn_data = {16'd0, 1'b0, response_opcode_q, 2'd0, request_tag_q, 16'd0, response_rdata_q, 170'd0};

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = port_write_q;
  assign cfg_addr = port_address_q;
  assign cfg_wdata = port_wdata_q;

  assign port_reset_request = port_reset_q;
  assign drain_limit = drain_limit_q;
  assign stall_limit = stall_limit_q;
  assign power_request_write = power_write_q;
  assign power_request_data = power_data_q;

endmodule
