// Sync link transmit side: replay buffer, frame builder, acknowledge handling and link state.
module fss_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // records from the update unit
  input  logic         push_valid,
  input  logic [127:0] push_rec,
  output logic [15:0]  tx_next_seq,
  output logic         replay_room,

  // transmit port
  output logic         sync_tx_valid,
  input  logic         sync_tx_ready,
  output logic [255:0] sync_tx_data,
  output logic         sync_tx_last,

  // header fields of well-formed frames from the merge unit
  input  logic         rx_header_valid,
  input  logic [15:0]  rx_ack,
  input  logic [15:0]  rx_credit,
  input  logic         rx_nak,
  input  logic         rx_init,
  input  logic         rx_init_ack,      // init_ack that this unit takes (checked by the merge unit)
  input  logic         rx_bad,           // frame dropped as not well-formed
  input  logic         rx_frame_any,
  input  logic         send_nak,
  input  logic [15:0]  rx_expected,
  input  logic [15:0]  rx_credit_limit,
  input  logic [15:0]  rx_retire_seq,

  // state shared with the merge unit
  output logic [1:0]   link_state,
  output logic         link_quiet,
  output logic [15:0]  init_first,

  // configuration
  input  logic         cfg_link_hold,
  input  logic         cmd_link_down,
  input  logic         cmd_link_restart,
  input  logic [15:0]  cfg_frame_timeout,
  input  logic [15:0]  cfg_ack_timeout,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [7:0]   cfg_down_retries,
  input  logic [15:0]  cfg_init_retry,
  input  logic [15:0]  cfg_down_probe,

  // status and events
  output logic [8:0]   replay_used,
  output logic         lost_add_valid,
  output logic [8:0]   lost_add,
  output logic         ev_frame_sent,
  output logic         ev_replay,
  output logic         ev_nak_sent,
  output logic         link_lost_now
);

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP   = 2'd2;
  localparam logic [1:0] LINK_HELD = 2'd3;

  localparam logic [2:0] SEND_IDLE   = 3'd0;
  localparam logic [2:0] SEND_SUM    = 3'd1;
  localparam logic [2:0] SEND_HEADER = 3'd2;
  localparam logic [2:0] SEND_READ   = 3'd3;
  localparam logic [2:0] SEND_BEAT   = 3'd4;

  // LINK STATE
  logic [1:0]  link;
  logic        quiet;                   // no init yet since reset
  logic [15:0] next_seq;
  logic [15:0] acked;
  logic [15:0] send_ptr;
  logic [15:0] peer_credit;
  logic [15:0] first_init;
  logic [15:0] adv_merged;
  logic [15:0] replay_end;
  logic        replaying;
  logic        nak_pending;
  logic        init_ack_pending;
  logic        init_now;
  logic        rx_seen;
  logic [7:0]  retries;
  logic [15:0] sent_ack;
  logic [15:0] sent_credit;

  // TIMERS
  logic [15:0] frame_timer;
  logic [15:0] ack_timer;
  logic [15:0] replay_timer;
  logic [15:0] init_timer;

  // SENDER
  logic [2:0]   send_state;
  logic [15:0]  frame_seq;
  logic [15:0]  frame_end_seq;          // frame_seq + frame_count
  logic [4:0]   frame_count;
  logic         frame_init;
  logic [4:0]   issue_index;
  logic [4:0]   capture_index;
  logic         read_pending;
  logic [31:0]  frame_check;
  logic [255:0] beat_data;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic [255:0] header_word;

  // REPLAY BUFFER
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;

  // DERIVED VALUES
  logic        link_up;
  logic        push_take;
  logic [15:0] next_seq_pushed;
  logic [15:0] occupancy;
  logic [4:0]  waiting_capped;
  logic [4:0]  credit_capped;
  logic [5:0]  waiting_low;             // borrow, difference
  logic [5:0]  credit_low;
  logic        waiting_high_zero;
  logic        credit_high_zero;
  logic        credit_negative;
  logic [4:0]  waiting_room;            // capped values of the cycle before
  logic [4:0]  credit_room;
  logic [4:0]  data_count;              // from the state of two cycles before
  logic        choice_stale;
  logic        choice_settling;
  logic        ack_in_window;
  logic [15:0] acked_after;
  logic        ack_behind;
  logic        frame_timer_done;
  logic        ack_timer_done;
  logic        replay_timer_done;
  logic        init_timer_done;
  logic        frame_expired;           // timer compares and the retry limit, one cycle late
  logic        ack_expired;
  logic        replay_expired;
  logic        init_expired;
  logic        down_due;
  logic        ack_moved;
  logic        ack_moved_now;
  logic        records_out;
  logic        start_data;
  logic        start_empty;
  logic        start_init;
  logic        read_issue;
  logic [31:0] read_fold;

  // ACKNOWLEDGE STAGE
  // Header fields are checked in one cycle and applied in the next.
  logic        ack_apply;
  logic        ack_take;
  logic [15:0] ack_value;
  logic        credit_take;
  logic [15:0] credit_value;
  logic        nak_take;
  logic        nak_behind;
  logic        send_behind;

  assign link_up = link == LINK_UP;
  assign push_take = push_valid & link_up;
  assign next_seq_pushed = next_seq + 16'(push_valid);
  assign occupancy = next_seq - acked;

  // SERIAL COMPARES
  // The sign of a 16-bit difference comes from a compare of the lower bits,
  // and a test of the bits above a split point from an equality with the
  // borrow below it taken as +1. Neither waits for a carry through the whole
  // word.
  function automatic logic difference_negative(input logic [15:0] minuend, input logic [15:0] subtrahend);
    return minuend[15] ^ subtrahend[15] ^ (minuend[14:0] < subtrahend[14:0]);
  endfunction

  // (minuend - subtrahend) >= 64
  function automatic logic step_reached(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic borrow;
    borrow = minuend[5:0] < subtrahend[5:0];
    return borrow ? minuend[15:6] != subtrahend[15:6] + 10'd1 : minuend[15:6] != subtrahend[15:6];
  endfunction

  // FRAME SIZE LIMITS
  // Both limits are cut to a full frame before the smaller is taken, so the
  // last compare is five bits wide. Only the low five bits of each difference
  // are formed, because the capped value needs no more.
  assign waiting_low = {1'b0, next_seq[4:0]} - {1'b0, send_ptr[4:0]};
  assign credit_low = {1'b0, peer_credit[4:0]} - {1'b0, send_ptr[4:0]};
  assign waiting_high_zero = waiting_low[5] ? next_seq[15:5] == send_ptr[15:5] + 11'd1 : next_seq[15:5] == send_ptr[15:5];
  assign credit_high_zero = credit_low[5] ? peer_credit[15:5] == send_ptr[15:5] + 11'd1 : peer_credit[15:5] == send_ptr[15:5];
  assign credit_negative = difference_negative(peer_credit, send_ptr);

  assign waiting_capped = (~waiting_high_zero | (waiting_low[4] & waiting_low[3:0] != 4'd0)) ? 5'd16 : waiting_low[4:0];
  assign credit_capped = credit_negative ? 5'd0 :
                         (~credit_high_zero | (credit_low[4] & credit_low[3:0] != 4'd0)) ? 5'd16 : credit_low[4:0];

  // (rx_ack - acked) <= (next_seq - acked) in 16 bits, taken from three
  // compares side by side: where only one of the two differences wraps, that
  // one is the larger.
  assign ack_in_window = ((next_seq < acked) == (rx_ack < acked)) ? rx_ack <= next_seq : next_seq < acked;
  assign acked_after = (ack_apply & ack_take & link_up) ? ack_value : acked;

  // Both lie in the replay window, so the acknowledge is ahead of the send
  // pointer when their serial difference is positive.
  assign send_behind = ack_value != send_ptr & ~difference_negative(ack_value, send_ptr);
  assign ack_behind = acked != rx_ack & ~difference_negative(acked, rx_ack);

  assign frame_timer_done = frame_timer >= cfg_frame_timeout;
  assign ack_timer_done = ack_timer >= cfg_ack_timeout;
  assign replay_timer_done = replay_timer >= cfg_replay_timeout;
  assign init_timer_done = init_timer >= ((link == LINK_DOWN) ? cfg_down_probe : cfg_init_retry);
  assign ack_moved_now = step_reached(rx_expected, sent_ack) | step_reached(rx_credit_limit, sent_credit);
  assign records_out = next_seq != acked;

  // FRAME CHOICE
  // A replay goes out at once. New records wait for 16 or for the frame timeout.
  // The frame size settles two cycles after a change of the pointers. When a
  // replay has just started, control frames hold back for those two cycles
  // as well, so that none names the rewound send pointer ahead of the replay.
  assign start_data = send_state == SEND_IDLE & link_up & ~choice_stale & ~choice_settling & ~ack_apply & data_count != 5'd0 &
                      (data_count == 5'd16 | frame_expired | replaying);
  assign start_empty = send_state == SEND_IDLE & link_up & ~start_data & ~(replaying & (choice_stale | choice_settling)) &
                       (nak_pending | init_ack_pending | ack_expired | ack_moved);
  assign start_init = send_state == SEND_IDLE & (init_now | init_expired) &
                      (link == LINK_INIT | (link == LINK_DOWN & ~cfg_link_hold));

  // REPLAY BUFFER PORT
  // A push always takes the port, and a read waits for the next cycle.
  logic [4:0] beat_limit;

  assign beat_limit = {capture_index[4:1], 1'b0} + 5'd2;
  assign read_issue = ~push_take & issue_index != frame_count &
                      (send_state == SEND_SUM | (send_state == SEND_READ & issue_index != beat_limit));
  assign sram_enable = push_take | read_issue;
  assign sram_write = push_take;
  assign sram_address = push_take ? next_seq[7:0] : frame_seq[7:0] + {3'b0, issue_index};

  fss_sram_256x64 u_replay_low (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (push_rec[63:0]),
    .read_data    (sram_read_data[63:0])
  );

  fss_sram_256x64 u_replay_high (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (push_rec[127:64]),
    .read_data    (sram_read_data[127:64])
  );

  assign read_fold = sram_read_data[31:0] ^ sram_read_data[63:32] ^ sram_read_data[95:64] ^ sram_read_data[127:96];

  // HEADER
  // Retirements are advertised only in a frame that ends at the newest record,
  // so that the peer holds every local record applied before them.
  logic header_load;
  logic frame_reaches_end;
  logic [15:0] merged_field;

  assign header_load = send_state == SEND_HEADER & ~out_valid;
  assign frame_reaches_end = frame_end_seq == next_seq & ~push_valid;
  assign merged_field = frame_reaches_end ? rx_retire_seq : adv_merged;

  always_comb begin
    header_word = '0;
    header_word[15:0]   = frame_seq;
    header_word[20:16]  = frame_count;
    header_word[39:24]  = rx_expected;
    header_word[55:40]  = rx_credit_limit;
    header_word[56]     = frame_init;
    header_word[57]     = init_ack_pending & ~frame_init;
    header_word[58]     = nak_pending & ~frame_init;
    header_word[79:64]  = merged_field;
    header_word[127:96] = frame_check;
  end

  // SENDER
  logic beat_load;
  logic out_load;
  logic [1:0] capture_half;

  assign beat_load = send_state == SEND_BEAT & ~out_valid;
  assign out_load = header_load | beat_load;
  assign capture_half[0] = send_state == SEND_READ & read_pending & ~capture_index[0];
  assign capture_half[1] = send_state == SEND_READ & read_pending & capture_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state    <= SEND_IDLE;
      issue_index   <= '0;
      capture_index <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_issue;

      case (send_state)
        SEND_IDLE: begin
          issue_index   <= '0;
          capture_index <= '0;
          if (start_data) begin
            send_state <= SEND_SUM;
          end else if (start_empty | start_init) begin
            send_state <= SEND_HEADER;
          end
        end

        // The header carries a check of the records, so they are read once
        // before it and again for the data beats.
        SEND_SUM: begin
          if (read_issue) begin
            issue_index <= issue_index + 5'd1;
          end
          if (read_pending) begin
            capture_index <= capture_index + 5'd1;
            if (capture_index + 5'd1 == frame_count) begin
              send_state <= SEND_HEADER;
            end
          end
        end

        SEND_HEADER: begin
          issue_index   <= '0;
          capture_index <= '0;
          if (!out_valid) begin
            send_state <= (frame_count == 5'd0) ? SEND_IDLE : SEND_READ;
          end
        end

        SEND_READ: begin
          if (read_issue) begin
            issue_index <= issue_index + 5'd1;
          end
          if (read_pending) begin
            capture_index <= capture_index + 5'd1;
            if (capture_index[0] | capture_index + 5'd1 == frame_count) begin
              send_state <= SEND_BEAT;
            end
          end
        end

        SEND_BEAT: begin
          if (!out_valid) begin
            send_state <= (capture_index == frame_count) ? SEND_IDLE : SEND_READ;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // REPLAY READ CHECKS
  replay_check_after_read: assert property (@(posedge clk) (rst_n && send_state == SEND_SUM && read_pending) !== 1'b1 || ($past(sram_enable && !sram_write && !scan_mode)));
  replay_beat_after_read: assert property (@(posedge clk) (rst_n && capture_half != 2'b00) !== 1'b1 || ($past(sram_enable && !sram_write && !scan_mode)));

  // FRAME REGISTERS
  // Every start of a frame leaves IDLE, so the frame's number, end and count
  // load only then.
  logic frame_clk;

  fss_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_data | start_empty | start_init | ~rst_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_seq     <= '0;
      frame_end_seq <= '0;
      frame_count   <= '0;
      frame_init    <= 1'b0;
    end else if (start_data) begin
      frame_seq     <= send_ptr;
      frame_end_seq <= send_ptr + 16'(data_count);
      frame_count   <= data_count;
      frame_init    <= 1'b0;
    end else begin
      frame_seq     <= start_init ? next_seq : send_ptr;
      frame_end_seq <= start_init ? next_seq : send_ptr;
      frame_count   <= '0;
      frame_init    <= start_init;
    end
  end

  // The check is cleared in IDLE, where the gate opens only while it is not
  // yet zero. Elsewhere the gate opens only for a read in SEND_SUM.
  logic check_clk;

  fss_clock_gate u_check_gate (
    .clk         (clk),
    .enable      ((send_state == SEND_IDLE & frame_check != '0) | (send_state == SEND_SUM & read_pending) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (!rst_n || send_state == SEND_IDLE) begin
      frame_check <= '0;
    end else begin
      frame_check <= frame_check ^ read_fold;
    end
  end

  // BEAT STAGING
  // Each half loads only when its record is read. The upper half of a beat
  // that ends an odd count is left stale and masked when the beat goes out.
  for (genvar half = 0; half < 2; half++) begin : g_beat
    logic half_clk;

    fss_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (capture_half[half] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
      beat_data[128*half +: 128] <= sram_read_data;
    end
  end

  // TRANSMIT REGISTER
  // sync_tx_ready reaches out_valid alone. A new beat loads only while
  // out_valid is low, which costs nothing while the peer is ready because the
  // next beat is always at least two cycles behind.
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~sync_tx_ready);
    end
  end

  fss_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else begin
      out_last <= header_load ? frame_count == 5'd0 : capture_index == frame_count;
    end
  end

  always_ff @(posedge out_clk) begin
    if (header_load) begin
      out_data <= header_word;
    end else begin
      out_data <= {capture_index[0] ? 128'd0 : beat_data[255:128], beat_data[127:0]};
    end
  end

  assign sync_tx_valid = out_valid;
  assign sync_tx_data = out_data;
  assign sync_tx_last = out_last;

  // LINK CONTROL
  logic go_down;
  logic go_init;
  logic go_held;
  logic respond;
  logic come_up;
  logic replay_start;
  logic timeout_down;
  logic [15:0] discard_seq;
  logic [15:0] next_seq_skipped;
  logic        credit_ahead;

  assign respond = rx_header_valid & rx_init & link != LINK_HELD;
  assign come_up = rx_header_valid & ~rx_init & rx_init_ack & (link == LINK_INIT | link == LINK_DOWN);
  assign timeout_down = link_up & records_out & replay_expired & ~rx_seen & down_due;
  assign go_held = cfg_link_hold & link != LINK_HELD;
  assign go_down = ~go_held & ((cmd_link_down & (link_up | link == LINK_INIT)) | timeout_down |
                               (~cfg_link_hold & link == LINK_HELD));
  assign link_lost_now = timeout_down & ~go_held;
  assign go_init = ~go_held & ~go_down & ~respond &
                   ((cmd_link_restart & link != LINK_HELD) |
                    (link == LINK_DOWN & (rx_bad | (rx_header_valid & ~rx_init_ack))));
  assign replay_start = link_up & ~go_held & ~go_down & ~go_init & ~respond &
                        ((ack_apply & nak_take) |
                         (records_out & replay_expired));

  // Leaving the link skips one sequence number, so that an init_ack to an init
  // of an earlier period never matches the new one.
  assign next_seq_skipped = next_seq_pushed + 16'd1;
  assign discard_seq = (go_held | go_down | go_init) ? next_seq_skipped : next_seq_pushed;

  // Credit of an init_ack against the number after this cycle's push. With a
  // push the difference is one less, so it stays ahead from 1 up to 16'h8000.
  logic credit_forward;
  logic credit_level;
  logic credit_half;

  assign credit_forward = ~difference_negative(rx_credit, next_seq);
  assign credit_level = rx_credit == next_seq;
  assign credit_half = rx_credit == {~next_seq[15], next_seq[14:0]};
  assign credit_ahead = push_valid ? (credit_forward & ~credit_level) | credit_half : credit_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link             <= LINK_INIT;
      quiet            <= 1'b1;
      replaying        <= 1'b0;
      nak_pending      <= 1'b0;
      init_ack_pending <= 1'b0;
      init_now         <= 1'b0;
      rx_seen          <= 1'b0;
      lost_add_valid   <= 1'b0;
      lost_add         <= '0;
      ack_apply        <= 1'b0;
      ack_take         <= 1'b0;
      ack_value        <= '0;
      credit_take      <= 1'b0;
      credit_value     <= '0;
      nak_take         <= 1'b0;
      nak_behind       <= 1'b0;
      waiting_room     <= '0;
      credit_room      <= '0;
      data_count       <= '0;
      choice_stale     <= 1'b1;
      choice_settling  <= 1'b1;
      ev_frame_sent    <= 1'b0;
      ev_replay        <= 1'b0;
      ev_nak_sent      <= 1'b0;
    end else begin
      ev_frame_sent  <= header_load;
      ev_nak_sent    <= header_load & nak_pending & ~frame_init;
      ev_replay      <= replay_start;
      lost_add_valid <= 1'b0;
      lost_add       <= '0;

      if (rx_frame_any) begin
        rx_seen <= 1'b1;
      end

      // frame sent
      if (header_load) begin
        if (!frame_init) begin
          nak_pending      <= 1'b0;
          init_ack_pending <= 1'b0;
        end
        if (frame_init) begin
          quiet    <= 1'b0;
          init_now <= 1'b0;
        end
      end
      if (replaying && send_ptr == replay_end) begin
        replaying <= 1'b0;
      end

      // acknowledge, credit and nak of a well-formed frame
      ack_apply    <= rx_header_valid & ~rx_init & link_up;
      ack_take     <= ack_in_window;
      ack_value    <= rx_ack;
      credit_take  <= ~difference_negative(rx_credit, acked);
      credit_value <= rx_credit;
      nak_take     <= rx_nak;
      nak_behind   <= ack_behind;

      // The frame size is formed over two cycles, so a change of the pointers
      // holds off the next frame for two cycles.
      waiting_room    <= waiting_capped;
      credit_room     <= credit_capped;
      data_count      <= (waiting_room < credit_room) ? waiting_room : credit_room;
      choice_settling <= choice_stale;
      choice_stale    <= start_data | ack_apply | replay_start | respond | come_up |
                         go_held | go_down | go_init | ~link_up;

      if (ack_apply && link_up && nak_take && nak_behind) begin
        init_ack_pending <= 1'b1;
      end
      if (send_nak && link_up) begin
        nak_pending <= 1'b1;
      end

      // replay
      if (replay_start) begin
        replaying <= 1'b1;
        if (replay_expired) begin
          rx_seen <= 1'b0;
        end
      end

      // records dropped while the link is not up still take a number
      if (!link_up && push_valid) begin
        lost_add_valid <= 1'b1;
        lost_add       <= 9'd1;
      end

      // init received: this side answers and is up
      if (respond) begin
        link             <= LINK_UP;
        nak_pending      <= 1'b0;
        init_ack_pending <= 1'b1;
        replaying        <= 1'b0;
        lost_add_valid   <= 1'b1;
        lost_add         <= 9'(next_seq_pushed - acked);
      end

      // init_ack received for an init of this period
      if (come_up) begin
        link             <= LINK_UP;
        init_ack_pending <= 1'b1;
      end

      if (go_held | go_down | go_init) begin
        link             <= go_held ? LINK_HELD : (go_down ? LINK_DOWN : LINK_INIT);
        nak_pending      <= 1'b0;
        init_ack_pending <= 1'b0;
        replaying        <= 1'b0;
        rx_seen          <= 1'b0;
        init_now         <= go_init;
        lost_add_valid   <= 1'b1;
        lost_add         <= link_up ? 9'(next_seq_pushed - acked) : 9'(push_valid);
      end
    end
  end

  // SEQUENCE NUMBERS
  // The next number moves only with a push or on leaving the link.
  logic leave;
  logic next_seq_clk;

  assign leave = go_held | go_down | go_init;

  fss_clock_gate u_next_seq_gate (
    .clk         (clk),
    .enable      (push_valid | leave | ~rst_n),
    .test_enable (scan_en),
    .gclk        (next_seq_clk)
  );

  always_ff @(posedge next_seq_clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (leave) begin
      next_seq <= discard_seq;
    end else begin
      next_seq <= next_seq_pushed;
    end
  end

  // The pointers, credit, retry count and replay end load on an acknowledge,
  // a frame or replay start, an init answered or a link left, and in every
  // cycle that the link is not up, which covers its coming up.
  logic pointer_clk;

  fss_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (ack_apply | start_data | replay_start | respond | leave | ~link_up | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      acked       <= '0;
      send_ptr    <= '0;
      peer_credit <= '0;
      first_init  <= '0;
      replay_end  <= '0;
      retries     <= '0;
    end else begin
      if (start_data) begin
        send_ptr <= send_ptr + 16'(data_count);
      end
      if (ack_apply && link_up) begin
        acked <= acked_after;
        if (ack_take && send_behind) begin
          send_ptr <= ack_value;
        end
        if (credit_take) begin
          peer_credit <= credit_value;
        end
      end
      if (replay_start) begin
        send_ptr   <= acked_after;
        replay_end <= next_seq_pushed;
        if (replay_expired) begin
          retries <= rx_seen ? 8'd0 : retries + 8'd1;
        end
      end
      if (!link_up) begin
        acked    <= next_seq_pushed;
        send_ptr <= next_seq_pushed;
      end
      if (respond) begin
        acked       <= next_seq_pushed;
        send_ptr    <= next_seq_pushed;
        peer_credit <= next_seq_pushed;
        retries     <= '0;
      end
      if (come_up) begin
        peer_credit <= credit_ahead ? rx_credit : next_seq_pushed;
        retries     <= '0;
      end
      if (leave) begin
        acked      <= discard_seq;
        send_ptr   <= discard_seq;
        first_init <= discard_seq;
        retries    <= '0;
      end
    end
  end

  // The values that a frame advertises load when a header goes out and when
  // the link comes up.
  logic advertised_clk;

  fss_clock_gate u_advertised_gate (
    .clk         (clk),
    .enable      ((header_load & ~frame_init) | come_up | ~rst_n),
    .test_enable (scan_en),
    .gclk        (advertised_clk)
  );

  always_ff @(posedge advertised_clk) begin
    if (!rst_n) begin
      sent_ack    <= '0;
      sent_credit <= '0;
      adv_merged  <= '0;
    end else if (come_up) begin
      sent_ack    <= rx_expected;
      sent_credit <= rx_credit_limit;
      adv_merged  <= rx_retire_seq;
    end else begin
      sent_ack    <= rx_expected;
      sent_credit <= rx_credit_limit;
      adv_merged  <= merged_field;
    end
  end

  // TIMERS
  // Each timeout is registered before it starts a frame or a replay, so it acts
  // one cycle after the count reaches its limit. A timer cleared in a cycle
  // also clears its timeout, and the stale retry limit is never read because
  // every change of the retry count clears the replay timer.
  logic frame_clear;
  logic ack_clear;
  logic replay_clear;
  logic init_clear;

  assign frame_clear = start_data | ~link_up | next_seq == send_ptr;
  assign ack_clear = header_load | ~link_up;
  assign replay_clear = replay_start | ~link_up | ~records_out | acked_after != acked;
  assign init_clear = (header_load & frame_init) | link_up | link == LINK_HELD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_timer    <= '0;
      ack_timer      <= '0;
      replay_timer   <= '0;
      init_timer     <= '0;
      frame_expired  <= 1'b0;
      ack_expired    <= 1'b0;
      replay_expired <= 1'b0;
      init_expired   <= 1'b0;
      down_due       <= 1'b0;
      ack_moved      <= 1'b0;
    end else begin
      if (frame_clear) begin
        frame_timer <= '0;
      end else if (!frame_timer_done) begin
        frame_timer <= frame_timer + 16'd1;
      end

      if (ack_clear) begin
        ack_timer <= '0;
      end else if (!ack_timer_done) begin
        ack_timer <= ack_timer + 16'd1;
      end

      if (replay_clear) begin
        replay_timer <= '0;
      end else if (!replay_timer_done) begin
        replay_timer <= replay_timer + 16'd1;
      end

      if (init_clear) begin
        init_timer <= '0;
      end else if (init_timer != 16'hffff) begin
        init_timer <= init_timer + 16'd1;
      end

      frame_expired  <= frame_timer_done & ~frame_clear;
      ack_expired    <= ack_timer_done & ~ack_clear;
      replay_expired <= replay_timer_done & ~replay_clear;
      init_expired   <= init_timer_done & ~init_clear;
      down_due       <= cfg_down_retries != 8'd0 & retries + 8'd1 >= cfg_down_retries;

      // a sent header takes the values compared here
      ack_moved <= ack_moved_now & ~(header_load & ~frame_init) & ~come_up;
    end
  end

  // OUTPUTS TO THE UPDATE UNIT AND REGISTERS
  assign tx_next_seq = next_seq;
  assign replay_room = ~link_up | (occupancy <= 16'd252);
  assign replay_used = link_up ? occupancy[8:0] : 9'd0;
  assign link_state = link;
  assign link_quiet = quiet;
  assign init_first = first_init;

endmodule
