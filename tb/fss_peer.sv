// The peer switch's side of the sync link, with fault injection and frame checks.
`timescale 1ns/1ps
module fss_peer
  import fss_ref_pkg::*;
(
  input  logic         clk,
  input  logic         active,     // block out of reset, its outputs are judged

  // BLOCK TRANSMIT SIDE
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [255:0] tx_data,
  input  logic         tx_last,

  // BLOCK RECEIVE SIDE
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [255:0] rx_data,
  output logic         rx_last
);

  typedef struct {
    logic [255:0] data;
    logic         last;
    bit           counted;   // last beat of a well-formed frame
    int           records;
    logic [15:0]  ack;
    bit           releases;  // in sequence at the block, so its merged number counts
    logic [15:0]  merged;
  } beat_t;

  // SETTINGS
  int          ready_percent = 100;
  int          gap_percent = 0;
  int          ready_low_cycles = 0;     // hold tx_ready low this long
  int          ack_delay = 24;
  int          ack_every = 64;
  int          credit_window = 256;
  int          frame_wait = 16;
  int          frame_records = 16;
  bit          whole_frames = 0;         // new records wait for credit for a whole frame
  int          replay_timeout = 600;
  int          init_retry = 300;

  // One-shot faults on the next data frame sent or received
  int          lose_tx = 0;
  int          duplicate_tx = 0;
  int          truncate_tx = 0;
  int          overlong_tx = 0;
  int          wrong_seq_tx = 0;
  int          lose_rx = 0;
  int          lose_control = 0;     // next plain zero-record frame is lost
  int          capture_init_ack = 0; // keep a copy of the next init_ack sent
  beat_t       captured[$];

  // STATE
  peer_state_t state = PEER_INIT;
  int          errors = 0;
  longint      cycle = 0;

  // Peer to block
  logic [15:0] next_seq = '0;
  logic [15:0] block_expected = '0;     // where the block's next accepted frame starts
  numbered_t   unacked[$];
  numbered_t   resend[$];
  record_t     send_queue[$];
  longint      oldest_wait_since = -1;
  logic [15:0] block_credit = '0;
  logic [15:0] block_ack = '0;
  logic [15:0] block_merged = '0;    // next peer record the block has not retired
  bit          block_ack_seen = 0;
  bit          block_credit_seen = 0;
  longint      last_ack_move = 0;
  beat_t       beats[$];
  bit          want_init_ack = 0;
  bit          want_nak = 0;
  bit          want_init = 0;
  longint      last_init_sent = -100000;
  bit          awaiting_init_answer = 0;

  // Block to peer
  logic [15:0] rx_expected = '0;
  logic [15:0] ack_sent = '0;
  bit          merged_frozen = 0;  // records received but not merged, as behind a blocked record
  logic [15:0] merged_sent = '0;
  bit          cut_allowed = 0;    // the block was reset and may have cut a frame
  int          cut_frames = 0;
  longint      last_sent_cycle = 0;
  logic [15:0] credit_sent = '0;
  logic [15:0] credit_granted = '0;
  bit          credit_granted_valid = 0;
  longint      ack_due_since = -1;
  record_t     rx_store[logic [15:0]];
  bit          rx_gap_allowed = 0;
  beat_t       rx_frame[$];
  bit          tx_was_waiting = 0;
  logic [255:0] tx_waiting_data = '0;
  logic        tx_waiting_last = 0;

  // Handed to the bench
  numbered_t   received_records[$];   // new records from the block, in order
  record_t     acked_records[$];      // peer records the block has taken
  record_t     lost_records[$];       // peer records discarded at a restart
  logic [15:0] delivered_acks[$];     // acknowledges carried by well-formed frames taken
  logic [15:0] delivered_merged[$];   // merged numbers carried by frames in sequence
  longint      delivered_records = 0;
  longint      frames_delivered = 0;

  // Seen on the link
  int          frames_seen = 0;
  int          data_frames_seen = 0;
  int          init_seen = 0;
  int          init_ack_seen = 0;
  int          naks_seen = 0;
  int          ack_only_seen = 0;
  int          replayed_records_seen = 0;
  int          records_seen = 0;
  int          frames_sent = 0;
  int          replays = 0;
  int          naks_sent = 0;
  int          records_sent = 0;
  longint      last_frame_cycle = -1;
  longint      last_init_cycle = -1;
  logic [15:0] last_init_seq = '0;

  function automatic void fail(string message);
    errors++;
    error_log::report("peer", cycle, message);
  endfunction

  // BENCH CONTROLS
  // Settings as at power-up, with no fault pending
  function automatic void defaults();
    ready_percent = 100;
    gap_percent = 0;
    ready_low_cycles = 0;
    ack_delay = 24;
    ack_every = 64;
    credit_window = 256;
    frame_wait = 16;
    frame_records = 16;
    whole_frames = 0;
    replay_timeout = 600;
    init_retry = 300;
    lose_tx = 0;
    duplicate_tx = 0;
    truncate_tx = 0;
    overlong_tx = 0;
    wrong_seq_tx = 0;
    lose_rx = 0;
    lose_control = 0;
    capture_init_ack = 0;
    captured.delete();
    merged_frozen = 0;
  endfunction

  function automatic void send(record_t r);
    if (send_queue.size() == 0) oldest_wait_since = cycle;
    send_queue.push_back(r);
  endfunction

  function automatic int outstanding();
    return unacked.size() + send_queue.size();
  endfunction

  // The peer itself restarts: unacknowledged and waiting records are lost
  function automatic void restart();
    foreach (unacked[i]) lost_records.push_back(unacked[i].record);
    foreach (send_queue[i]) lost_records.push_back(send_queue[i]);
    unacked.delete();
    resend.delete();
    send_queue.delete();
    beats.delete();
    rx_store.delete();
    next_seq = '0;
    block_expected = '0;
    rx_expected = '0;
    ack_sent = '0;
    credit_granted_valid = 0;
    block_ack_seen = 0;
    block_credit_seen = 0;
    block_credit = '0;
    want_init_ack = 0;
    want_nak = 0;
    rx_frame.delete();
    state = PEER_INIT;
    want_init = 1;
    awaiting_init_answer = 1;
  endfunction

  // The block was reset: its frame in progress and its numbering are gone
  function automatic void block_reset();
    tx_was_waiting = 0;
    if (rx_frame.size() > 0) cut_allowed = 1;
  endfunction

  // Sends the captured frame again, as a late duplicate
  function automatic void send_captured();
    foreach (captured[i]) begin
      beat_t b;
      b = captured[i];
      b.counted = 0;
      beats.push_back(b);
    end
  endfunction

  // A zero-record frame with the current acknowledge and credit
  function automatic void send_update();
    queue_control(0, 0, 0);
  endfunction

  function automatic void freeze_merged();
    merged_frozen = 1;
  endfunction

  function automatic void thaw_merged();
    merged_frozen = 0;
    if (ack_due_since < 0) ack_due_since = cycle;
  endfunction

  function automatic void go_silent();
    state = PEER_SILENT;
    beats.delete();
  endfunction

  function automatic void go_quiet();
    state = PEER_QUIET;
  endfunction

  // Back from silence with the state it had
  function automatic void come_back();
    state = PEER_UP;
  endfunction

  // FRAME BUILDING
  function automatic logic [255:0] header(logic [15:0] seq, int count, bit init, bit init_ack, bit nak,
                                          logic [31:0] check, bit newest);
    logic [15:0] credit;
    // Credit never moves back, as free queue space only shrinks while the expected record advances
    credit = rx_expected + 16'(credit_window);
    if (credit_granted_valid && seq_older(credit, credit_granted)) credit = credit_granted;
    credit_granted = credit;
    credit_granted_valid = 1;
    credit_sent = credit;
    // A new merged number goes only with a frame that ends at the newest record
    if (!merged_frozen && newest) merged_sent = rx_expected;
    ack_sent = rx_expected;
    ack_due_since = -1;
    last_sent_cycle = cycle;
    return frame_header(seq, count, rx_expected, credit, init, init_ack, nak, merged_sent, check);
  endfunction

  function automatic void queue_control(bit init, bit init_ack, bit nak);
    beat_t b;
    b.data = header(next_seq, 0, init, init_ack, nak, '0, send_queue.size() == 0 && resend.size() == 0);
    b.last = 1;
    b.counted = 1;
    b.records = 0;
    b.ack = b.data[39:24];
    b.merged = b.data[79:64];
    b.releases = (next_seq == block_expected);
    frames_sent++;
    if (nak) naks_sent++;
    if (capture_init_ack > 0 && init_ack) begin
      capture_init_ack--;
      captured.delete();
      captured.push_back(b);
    end
    if (lose_control > 0 && !init && !init_ack && !nak) begin
      lose_control--;
      return;
    end
    beats.push_back(b);
  endfunction

  function automatic void queue_data(numbered_t records[$]);
    beat_t frame[$];
    beat_t b;
    int count;
    logic [15:0] seq;
    bit delivered;
    logic [31:0] check;
    count = records.size();
    seq = records[0].seq;
    if (wrong_seq_tx > 0) begin
      wrong_seq_tx--;
      seq = seq + 16'd5;
    end
    delivered = (seq == block_expected) && lose_tx == 0 && truncate_tx == 0 && overlong_tx == 0;
    if (delivered) block_expected = seq + 16'(count);
    check = '0;
    foreach (records[i]) check ^= record_check(records[i].record);
    b.data = header(seq, count, 0, 0, 0, check, send_queue.size() == 0 && resend.size() == 0);
    b.last = 0;
    b.counted = 0;
    b.records = 0;
    b.ack = b.data[39:24];
    b.merged = b.data[79:64];
    b.releases = delivered;
    frame.push_back(b);
    for (int i = 0; i < count; i += 2) begin
      b.data = '0;
      b.data[127:0] = records[i].record;
      if (i + 1 < count) b.data[255:128] = records[i+1].record;
      b.last = (i + 2 >= count);
      b.counted = b.last;
      b.records = delivered ? count : 0;
      frame.push_back(b);
    end
    records_sent += count;
    frames_sent++;
    if (lose_tx > 0) begin
      lose_tx--;
      return;
    end
    if (truncate_tx > 0) begin
      truncate_tx--;
      // Last one beat early, so it never lands on the predicted beat
      void'(frame.pop_back());
      frame[frame.size()-1].last = 1;
      frame[frame.size()-1].counted = 0;
    end else if (overlong_tx > 0) begin
      overlong_tx--;
      // Last one beat late: the block drops up to and including it
      frame[frame.size()-1].last = 0;
      frame[frame.size()-1].counted = 0;
      b.data = '0;
      b.last = 1;
      b.counted = 0;
      frame.push_back(b);
    end
    foreach (frame[i]) beats.push_back(frame[i]);
    if (duplicate_tx > 0) begin
      duplicate_tx--;
      foreach (frame[i]) beats.push_back(frame[i]);
    end
  endfunction

  function automatic int credit_room(logic [15:0] seq);
    logic [15:0] room;
    if (!block_credit_seen) return 0;
    room = block_credit - seq;
    if (room > 16'd32767) return 0;
    return int'(room);
  endfunction

  // Choose the next frame once the previous one has gone out
  function automatic void schedule();
    numbered_t records[$];
    int room;
    if (beats.size() != 0) return;
    if (state == PEER_SILENT) return;

    if (want_init_ack) begin
      want_init_ack = 0;
      queue_control(0, 1, 0);
      return;
    end
    if (state == PEER_INIT) begin
      if (want_init || cycle - last_init_sent >= init_retry) begin
        want_init = 0;
        last_init_sent = cycle;
        queue_control(1, 0, 0);
      end
      return;
    end
    if (want_nak) begin
      want_nak = 0;
      queue_control(0, 0, 1);
      return;
    end
    if (state == PEER_QUIET) return;

    // Replay
    if (unacked.size() > 0 && resend.size() == 0 && cycle - last_ack_move >= replay_timeout) begin
      foreach (unacked[i]) resend.push_back(unacked[i]);
      last_ack_move = cycle;
      replays++;
    end
    if (resend.size() > 0) begin
      room = credit_room(resend[0].seq);
      while (resend.size() > 0 && records.size() < frame_records && records.size() < room)
        records.push_back(resend.pop_front());
      if (records.size() > 0) begin
        queue_data(records);
        return;
      end
    end

    // New records
    if (send_queue.size() > 0 &&
        (send_queue.size() >= frame_records || cycle - oldest_wait_since >= frame_wait)) begin
      room = credit_room(next_seq);
      if (whole_frames && room < frame_records && room < send_queue.size()) room = 0;
      while (send_queue.size() > 0 && records.size() < frame_records && records.size() < room) begin
        numbered_t n;
        n.seq = next_seq;
        n.record = send_queue.pop_front();
        next_seq++;
        if (unacked.size() == 0) last_ack_move = cycle;
        unacked.push_back(n);
        records.push_back(n);
      end
      if (send_queue.size() > 0) oldest_wait_since = cycle;
      if (records.size() > 0) begin
        queue_data(records);
        return;
      end
    end

    // Acknowledge alone, and a keepalive on an idle link
    if ((rx_expected != ack_sent && ack_due_since >= 0 &&
         (16'(rx_expected - ack_sent) >= 16'(ack_every) || cycle - ack_due_since >= ack_delay)) ||
        cycle - last_sent_cycle >= ack_delay)
      queue_control(0, 0, 0);
  endfunction

  // RECEIVED FRAMES
  function automatic void take_ack(logic [15:0] ack);
    logic [15:0] oldest;
    if (awaiting_init_answer) return;
    oldest = (unacked.size() > 0) ? unacked[0].seq : next_seq;
    if (seq_older(next_seq, ack)) begin
      fail($sformatf("block acknowledges %0d beyond the next record %0d", ack, next_seq));
      return;
    end
    if (block_ack_seen && seq_older(ack, block_ack))
      fail($sformatf("block acknowledge went back from %0d to %0d", block_ack, ack));
    block_ack = ack;
    block_ack_seen = 1;
    if (seq_older(ack, oldest)) return;
    while (unacked.size() > 0 && seq_older(unacked[0].seq, ack)) begin
      acked_records.push_back(unacked[0].record);
      void'(unacked.pop_front());
      last_ack_move = cycle;
    end
    while (resend.size() > 0 && seq_older(resend[0].seq, ack)) void'(resend.pop_front());
  endfunction

  function automatic void take_frame();
    logic [255:0] head;
    int count;
    int expected_beats;
    logic [15:0] seq;
    logic [31:0] check;
    bit init, init_ack, nak;
    bit well_formed;
    bit was_cut;

    head = rx_frame[0].data;
    count = int'(head[20:16]);
    seq = head[15:0];
    init = head[56];
    init_ack = head[57];
    nak = head[58];
    frames_seen++;
    last_frame_cycle = cycle;
    was_cut = cut_allowed;
    cut_allowed = 0;

    // Shape and check
    expected_beats = 1 + (count + 1) / 2;
    check = '0;
    for (int i = 0; i < count && 1 + i / 2 < rx_frame.size(); i++)
      check ^= record_check((i % 2 == 0) ? rx_frame[1 + i/2].data[127:0] : rx_frame[1 + i/2].data[255:128]);
    well_formed = count <= 16 && rx_frame.size() == expected_beats && head[127:96] == check &&
                  !(count % 2 == 1 && rx_frame[expected_beats-1].data[255:128] != '0);
    if (!well_formed) begin
      if (was_cut) begin
        cut_frames++;
        if (state == PEER_UP) want_nak = 1;
        return;
      end
      fail($sformatf("malformed frame from the block: count %0d, %0d beats, check %h against %h",
                     count, rx_frame.size(), head[127:96], check));
      if (state == PEER_UP) want_nak = 1;
      return;
    end
    if (head[255:128] != '0 || head[95:80] != '0 || head[63:59] != '0 || head[23:21] != '0)
      fail($sformatf("reserved header bits set: %h", head[127:0]));
    if (count > 0 && init)
      fail("init in a data frame");

    if (lose_rx > 0 && count > 0) begin
      lose_rx--;
      rx_gap_allowed = 1;
      return;
    end
    if (state == PEER_SILENT) return;

    // Control fields of every well-formed frame
    if (init) begin
      init_seen++;
      last_init_cycle = cycle;
      last_init_seq = seq;
      foreach (unacked[i]) lost_records.push_back(unacked[i].record);
      unacked.delete();
      resend.delete();
      rx_expected = seq;
      rx_store.delete();
      block_ack_seen = 0;
      credit_granted_valid = 0;
      want_init_ack = 1;
      block_expected = next_seq;
      // No records until the block's next frame gives credit
      block_credit = next_seq;
      block_credit_seen = 1;
      state = PEER_UP;
      awaiting_init_answer = 0;
      return;
    end
    if (init_ack) begin
      init_ack_seen++;
      awaiting_init_answer = 0;
      if (state == PEER_INIT) begin
        rx_expected = seq;
        rx_store.delete();
        block_ack_seen = 0;
        state = PEER_UP;
        want_init_ack = 1;
      end else if (seq_older(rx_expected, seq)) begin
        rx_expected = seq;
        rx_gap_allowed = 1;
      end
    end
    if (state == PEER_INIT) return;
    if (block_credit_seen && seq_older(head[55:40], block_credit) && !init_ack)
      fail($sformatf("block credit went back from %0d to %0d", block_credit, head[55:40]));
    if (seq_older(next_seq, head[79:64]) && !awaiting_init_answer)
      fail($sformatf("block reports peer records merged up to %0d, beyond the next record %0d", head[79:64], next_seq));
    block_credit = head[55:40];
    block_credit_seen = 1;
    block_merged = head[79:64];
    take_ack(head[39:24]);
    if (nak) begin
      naks_seen++;
      if (unacked.size() > 0 && seq_older(head[39:24], unacked[0].seq)) begin
        want_init_ack = 1;
      end else begin
        resend.delete();
        foreach (unacked[i]) resend.push_back(unacked[i]);
        last_ack_move = cycle;
      end
    end
    if (count == 0) begin
      if (!nak && !init_ack) ack_only_seen++;
      return;
    end

    // Records
    data_frames_seen++;
    if (credit_granted_valid && !seq_older(16'(seq + 16'(count) - 16'd1), credit_granted))
      fail($sformatf("block sent records %0d to %0d beyond credit %0d", seq, seq + count - 1, credit_granted));
    for (int i = 0; i < count; i++) begin
      record_t r;
      logic [15:0] n;
      r = (i % 2 == 0) ? rx_frame[1 + i/2].data[127:0] : rx_frame[1 + i/2].data[255:128];
      n = seq + 16'(i);
      if (seq_older(n, rx_expected) && rx_store.exists(n)) begin
        replayed_records_seen++;
        if (rx_store[n] != r) fail($sformatf("replayed record %0d differs from its first sending", n));
      end
    end
    if (seq == rx_expected) begin
      for (int i = 0; i < count; i++) begin
        numbered_t n;
        n.seq = seq + 16'(i);
        n.record = (i % 2 == 0) ? rx_frame[1 + i/2].data[127:0] : rx_frame[1 + i/2].data[255:128];
        rx_store[n.seq] = n.record;
        received_records.push_back(n);
        records_seen++;
      end
      rx_expected = seq + 16'(count);
      rx_gap_allowed = 0;
      if (ack_due_since < 0) ack_due_since = cycle;
    end else begin
      if (seq_older(rx_expected, seq) && !rx_gap_allowed)
        fail($sformatf("block skipped from record %0d to %0d", rx_expected, seq));
      // The block may go on with new records until it sees the nak
      rx_gap_allowed = 1;
      want_nak = 1;
    end
  endfunction

  // CLOCKED BEHAVIOUR
  initial begin
    tx_ready = 0;
    rx_valid = 0;
    rx_data = '0;
    rx_last = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Beat from the block
    if (!active) begin
      tx_was_waiting = 0;
    end else begin
      if (tx_was_waiting && (!tx_valid || tx_data != tx_waiting_data || tx_last != tx_waiting_last))
        fail("sync_tx beat changed or was withdrawn before it was taken");
      if (tx_valid && tx_ready) begin
        beat_t b;
        b.data = tx_data;
        b.last = tx_last;
        rx_frame.push_back(b);
        if (tx_last) begin
          if (state != PEER_SILENT || lose_rx > 0) take_frame();
          rx_frame.delete();
        end else if (rx_frame.size() > 9) begin
          if (!cut_allowed) fail("frame longer than nine beats");
          rx_frame.delete();
        end
        tx_was_waiting = 0;
      end else begin
        tx_was_waiting = tx_valid;
        tx_waiting_data = tx_data;
        tx_waiting_last = tx_last;
      end
    end

    // Beat to the block
    if (rx_valid && rx_ready && beats.size() > 0) begin
      beat_t b;
      b = beats.pop_front();
      if (b.counted) begin
        frames_delivered++;
        delivered_records += b.records;
        delivered_acks.push_back(b.ack);
        if (b.releases) delivered_merged.push_back(b.merged);
      end
    end
    if (state == PEER_SILENT) beats.delete();
    schedule();
    if (rx_valid && !rx_ready && beats.size() > 0) begin
      rx_valid <= 1;
    end else if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
      rx_valid <= 1;
      rx_data <= beats[0].data;
      rx_last <= beats[0].last;
    end else begin
      rx_valid <= 0;
      rx_data <= '0;
      rx_last <= 0;
    end

    // Ready toward the block
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
      tx_ready <= 0;
    end else begin
      tx_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
