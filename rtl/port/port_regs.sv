// Configuration registers and error counters of one port.
module port_regs
  import swt_pkg::*;
#(
  parameter int ROUTE_ENTRIES = 128,
  localparam int INDEX_BITS = $clog2(ROUTE_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  // Status
  input  logic [1:0]            rx_link_state,
  input  logic                  rx_quiet,
  input  logic                  rx_retry_pending,
  input  logic                  tx_replay_active,
  input  logic                  tx_hold,

  // Counted events
  input  logic                  crc_error,
  input  logic                  seq_error,
  input  logic                  route_miss,
  input  logic                  frame_error,
  input  logic                  tx_replay_start,
  input  logic                  tx_retry_sent,

  // Settings
  output logic [15:0]           retry_timeout,
  output logic [15:0]           link_quiet,

  // Route table access
  output logic                  route_write,
  output logic [INDEX_BITS-1:0] route_index,
  output logic [3:0]            route_write_data,
  input  logic [3:0]            route_read_data
);

  localparam logic [31:0] PORT_ID = 32'h5350_0000 + 32'(ROUTE_ENTRIES);
  localparam logic [11:0] ADDR_PORT_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_STATUS = 12'h001;
  localparam logic [11:0] ADDR_RETRY_TIMEOUT = 12'h002;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h003;
  localparam logic [11:0] ADDR_SEQ_ERRORS = 12'h004;
  localparam logic [11:0] ADDR_ROUTE_MISSES = 12'h005;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h006;
  localparam logic [11:0] ADDR_REPLAYS = 12'h007;
  localparam logic [11:0] ADDR_RETRY_REQUESTS = 12'h008;
  localparam logic [11:0] ADDR_LINK_QUIET = 12'h009;
  localparam int NUM_COUNTERS = 6;
  localparam logic [11:0] COUNTER_ADDR [NUM_COUNTERS] = '{ADDR_CRC_ERRORS, ADDR_SEQ_ERRORS, ADDR_ROUTE_MISSES,
                                                          ADDR_FRAME_ERRORS, ADDR_REPLAYS, ADDR_RETRY_REQUESTS};

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [15:0] request_wdata;             // no register holds more than 16 bits
  logic        request_load;
  logic        request_clk;

  assign request_load = cfg_valid | ~rst_n;

  cell_icg u_request_icg (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata[15:0];
    end
  end

  // DECODE
  logic write_access;
  logic route_access;

  assign write_access = request_valid & request_write;
  assign route_access = request_addr[11] & (request_addr[10:0] < 11'(ROUTE_ENTRIES));

  // ROUTE TABLE ACCESS
  assign route_write = write_access & route_access;
  assign route_index = request_addr[INDEX_BITS-1:0];
  assign route_write_data = request_wdata[3:0];

  // RETRY TIMEOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_timeout <= 16'd512;
    end else if (write_access && request_addr == ADDR_RETRY_TIMEOUT) begin
      retry_timeout <= request_wdata[15:0];
    end
  end

  // LINK QUIET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_quiet <= LINK_QUIET_AFTER_RESET;
    end else if (write_access && request_addr == ADDR_LINK_QUIET) begin
      link_quiet <= request_wdata[15:0];
    end
  end

  // ERROR COUNTERS
  // A write clears a counter whatever its data; an event in the same cycle is lost
  logic [NUM_COUNTERS-1:0] counter_event;
  logic [NUM_COUNTERS-1:0][15:0] counter;        // packed, so that synthesis keeps one register per bit

  assign counter_event = {tx_retry_sent, tx_replay_start, frame_error, route_miss, seq_error, crc_error};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic clear;
    logic count;

    assign clear = write_access & (request_addr == COUNTER_ADDR[index]);
    assign count = counter_event[index] & ~&counter[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= '0;
      end else if (count) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        response_load;
  logic        response_clk;

  always_comb begin
    read_value = '0;
    if (route_access) begin
      read_value[3:0] = route_read_data;
    end else begin
      case (request_addr)
        ADDR_PORT_ID: read_value = PORT_ID;
        ADDR_PORT_STATUS: read_value[5:0] = {rx_quiet, tx_hold, rx_retry_pending, tx_replay_active, rx_link_state};
        ADDR_RETRY_TIMEOUT: read_value[15:0] = retry_timeout;
        ADDR_LINK_QUIET: read_value[15:0] = link_quiet;
        ADDR_CRC_ERRORS: read_value[15:0] = counter[0];
        ADDR_SEQ_ERRORS: read_value[15:0] = counter[1];
        ADDR_ROUTE_MISSES: read_value[15:0] = counter[2];
        ADDR_FRAME_ERRORS: read_value[15:0] = counter[3];
        ADDR_REPLAYS: read_value[15:0] = counter[4];
        ADDR_RETRY_REQUESTS: read_value[15:0] = counter[5];
        default: read_value = '0;
      endcase
    end
  end

  assign response_load = request_valid | ~rst_n;

  cell_icg u_response_icg (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= request_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
