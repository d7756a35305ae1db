// Replay buffer, sequence numbers, acknowledgment window, retry timer and egress hold.
module port_replay
  import swt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Link state and acknowledgment from the receive side
  input  logic [1:0]   rx_link_state,
  input  logic         rx_peer_ack_valid,
  input  logic [7:0]   rx_peer_ack,
  input  logic         rx_peer_retry,
  input  logic [15:0]  retry_timeout,

  // Egress beat from the input register
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_vc,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic         beat_err,
  output logic [7:0]   beat_seq,
  output logic         beat_send_next,   // a beat after the coming edge is sent at once, no replay ahead of it

  // Replayed flit
  output logic         replay_valid_next,
  output logic [255:0] replay_data,
  output logic [1:0]   replay_vc,
  output logic         replay_sop,
  output logic         replay_eop,
  output logic         replay_err,
  output logic [7:0]   replay_seq,
  output logic [7:0]   idle_seq,

  // Crossbar hold and status
  output logic         xbo_hold,
  output logic         xbo_acked,        // every flit written is acknowledged and no beat waits
  output logic         tx_replay_start,
  output logic         tx_replay_active
);

  // LINK STATE
  logic link_up_q;
  logic link_down;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_up_q <= 1'b0;
    else
      link_up_q <= (rx_link_state == LINK_UP);
  end

  assign link_down = !link_up_q;

  // ACKNOWLEDGMENT WINDOW
  logic [7:0] next_seq;
  logic [7:0] acked;
  logic [7:0] window_count;
  logic [7:0] ack_progress;
  logic       ack_in_window;
  logic       ack_advance;
  logic [7:0] ack_new;
  logic       write_beat;

  assign window_count = next_seq - acked - 8'd1;
  assign ack_progress = rx_peer_ack - acked;
  assign ack_in_window = rx_peer_ack_valid && (ack_progress <= window_count);
  assign ack_advance = ack_in_window && (ack_progress != 8'd0);
  assign ack_new = ack_in_window ? rx_peer_ack : acked;
  assign write_beat = beat_valid && link_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      next_seq <= 8'd0;
      acked <= ACK_AFTER_INIT;
    end else begin
      if (write_beat)
        next_seq <= next_seq + 8'd1;
      acked <= ack_new;
    end
  end

  assign beat_seq = next_seq;

  // WINDOW EMPTY
  always_ff @(posedge clk) begin
    if (!rst_n)
      xbo_acked <= 1'b1;
    else
      xbo_acked <= (window_count == 8'd0) && !beat_valid;
  end

  // RETRY TIMER
  logic [15:0] timeout_q;
  logic [15:0] timer;
  logic        timer_expired;
  logic        replay_request;
  logic        replay_restart;
  logic        replay_running;
  logic        running_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      timeout_q <= RETRY_TIMEOUT_AFTER_RESET;
    else
      timeout_q <= retry_timeout;
  end

  assign timer_expired = (timeout_q != 16'd0) && (window_count != 8'd0) && (timer >= timeout_q) && !ack_advance;
  assign replay_request = rx_peer_ack_valid && rx_peer_retry;
  assign replay_restart = link_up_q && (replay_request || timer_expired);

  // The timer does not run while a replay is active: a restart cancels the flits that are not yet in the output
  // register, so a timeout shorter than the replay's read latency would restart every replay before its first flit.
  always_ff @(posedge clk) begin
    if (!rst_n || link_down)
      timer <= 16'd0;
    else if (replay_restart || replay_running || ack_advance || window_count == 8'd0 || timeout_q == 16'd0)
      timer <= 16'd0;
    else
      timer <= timer + 16'd1;
  end

  // REPLAY POINTER
  logic [7:0] replay_pointer;
  logic [7:0] pointer_stepped;
  logic [7:0] pointer_offset;
  logic [7:0] pointer_next;
  logic       read_issue;
  logic       read_valid;
  logic [7:0] read_seq;
  logic       replay_done;

  // A write has the single port, so the read waits a cycle. A read issued at a restart is discarded.
  assign read_issue = replay_running && !write_beat && (replay_pointer != next_seq);
  assign pointer_stepped = replay_pointer + {7'd0, read_issue};
  assign pointer_offset = replay_pointer - acked - 8'd1;
  assign replay_done = !read_valid && !write_beat && (replay_pointer == next_seq);
  assign running_next = link_up_q && (replay_restart || (replay_running && !replay_done));

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_running <= 1'b0;
    else
      replay_running <= running_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      replay_pointer <= 8'd0;
    end else begin
      replay_pointer <= pointer_next;
    end
  end

  // A restart starts after the acknowledgment; a replay skips flits the partner has acknowledged since it started.
  assign pointer_next = (replay_restart || (ack_advance && (ack_progress > pointer_offset))) ? ack_new + 8'd1
                                                                                             : pointer_stepped;

  assign beat_send_next = !running_next;
  assign tx_replay_active = replay_running;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_replay_start <= 1'b0;
    else
      tx_replay_start <= replay_restart;
  end

  // REPLAY BUFFER
  logic         buffer_enable;
  logic [7:0]   buffer_address;
  logic [255:0] read_data;

  assign buffer_enable = write_beat || read_issue;
  assign buffer_address = write_beat ? next_seq : replay_pointer;

  sram_replay_256x128 u_buffer_low (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_beat),
    .address    (buffer_address),
    .write_data (beat_data[127:0]),
    .read_data  (read_data[127:0])
  );

  sram_replay_256x128 u_buffer_high (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_beat),
    .address    (buffer_address),
    .write_data (beat_data[255:128]),
    .read_data  (read_data[255:128])
  );

  // SIDEBAND ARRAY
  // The array is written one edge after the buffer and read one edge after the read is issued, which keeps
  // the high-fanout row decode and read multiplexer off the sequence and pointer registers.
  logic       sideband_write;
  logic [7:0] sideband_row;
  logic [4:0] sideband_data;             // {err, eop, sop, vc}
  logic [4:0] sideband [256];
  logic [4:0] sideband_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sideband_write <= 1'b0;
    else
      sideband_write <= write_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sideband_row <= 8'd0;
      sideband_data <= 5'd0;
    end else if (write_beat) begin
      sideband_row <= next_seq;
      sideband_data <= {beat_err, beat_eop, beat_sop, beat_vc};
    end
  end

  for (genvar row = 0; row < 256; row++) begin : g_sideband
    logic       row_clk;
    logic       row_write;
    logic [4:0] entry;

    assign row_write = sideband_write && (sideband_row == row[7:0]);

    cell_icg u_row_icg (
      .clk         (clk),
      .enable      (row_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n)
        entry <= 5'd0;
      else
        entry <= sideband_data;
    end

    assign sideband[row] = entry;
  end

  assign sideband_read = sideband[read_seq];

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || link_down || replay_restart)
      read_valid <= 1'b0;
    else
      read_valid <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_seq <= 8'd0;
    else if (read_issue)
      read_seq <= replay_pointer;
  end

  // REPLAY OUTPUT REGISTER
  logic replay_valid;
  logic replay_clk;

  assign replay_valid_next = link_up_q && read_valid && !replay_restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= replay_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seq <= 8'd0;
      replay_vc <= 2'd0;
      replay_sop <= 1'b0;
      replay_eop <= 1'b0;
      replay_err <= 1'b0;
    end else if (read_valid) begin
      replay_seq <= read_seq;
      replay_vc <= sideband_read[1:0];
      replay_sop <= sideband_read[2];
      replay_eop <= sideband_read[3];
      replay_err <= sideband_read[4];
    end
  end

  cell_icg u_replay_icg (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (!rst_n)
      replay_data <= '0;
    else
      replay_data <= read_data;
  end

  // SEQUENCE OF THE NEXT FLIT TO BE SENT
  // With no replay in the next cycle, the next new number. During a replay, the flit after the one that the output
  // register takes at this edge: the one read at this edge, else the one the pointer then names, skips included.
  always_ff @(posedge clk) begin
    if (!rst_n || link_down)
      idle_seq <= 8'd0;
    else if (!running_next)
      idle_seq <= next_seq + {7'd0, write_beat};
    else if (read_issue && !replay_restart)
      idle_seq <= replay_pointer;
    else
      idle_seq <= pointer_next;
  end

  // EGRESS HOLD
  localparam int         HOLD_EDGES = 2;                                  // xbo_hold to the first grant it stops
  localparam int         HOLD_HISTORY = XBO_IN_FLIGHT + HOLD_EDGES - 1;
  localparam logic [8:0] HOLD_THRESHOLD = 9'(REPLAY_WINDOW_LIMIT - 2);

  logic [HOLD_HISTORY-1:0] hold_history;
  logic [3:0]              open_grants;
  logic                    window_hold;

  // The top registers xbo_hold before its grant stage, so a low hold lets one grant through two edges later,
  // and that beat may take eight more edges to arrive. Count one for each of the last ten cycles without
  // hold, arrived or not, one for the beat in the input register and one for the grant this hold decides.
  always_comb begin
    open_grants = {3'd0, !xbo_hold};
    for (int i = 0; i < HOLD_HISTORY; i++)
      open_grants = open_grants + {3'd0, !hold_history[i]};
  end

  assign window_hold = ({1'b0, window_count} + {5'd0, open_grants}) > HOLD_THRESHOLD;

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      xbo_hold <= 1'b0;
      hold_history <= '0;
    end else begin
      xbo_hold <= window_hold || running_next;
      hold_history <= {hold_history[HOLD_HISTORY-2:0], xbo_hold};
    end
  end

endmodule
