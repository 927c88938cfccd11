// Sync link receive side: frame parser, sequence check, merge queue and tombstone release.
module fss_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         init_done,

  // receive port
  input  logic         sync_rx_valid,
  output logic         sync_rx_ready,
  input  logic [255:0] sync_rx_data,
  input  logic         sync_rx_last,

  // peer records toward the update unit
  output logic         peer_rec_valid,
  input  logic         peer_rec_ready,
  output logic [127:0] peer_rec,
  input  logic         peer_blocked,
  input  logic         peer_retire,
  output logic         peer_drop,
  output logic [15:0]  tomb_free_seq,
  output logic         tomb_free_all,

  // framer
  input  logic [1:0]   link_state,
  input  logic         link_quiet,
  input  logic [15:0]  init_first,
  input  logic [15:0]  tx_next_seq,
  output logic         rx_header_valid,
  output logic [15:0]  rx_ack,
  output logic [15:0]  rx_credit,
  output logic         rx_nak,
  output logic         rx_init,
  output logic         rx_init_ack,
  output logic         rx_bad,
  output logic         rx_frame_any,
  output logic         send_nak,
  output logic [15:0]  rx_expected,
  output logic [15:0]  rx_credit_limit,
  output logic [15:0]  rx_retire_seq,

  // configuration, status and events
  input  logic [15:0]  cfg_merge_stall_limit,
  input  logic         status_clear_oos,
  output logic         out_of_sync,
  output logic         ev_peer_dropped,
  output logic         ev_frame_accepted,
  output logic         ev_frame_rejected
);

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP   = 2'd2;
  localparam logic [1:0] LINK_HELD = 2'd3;

  // RECEIVE SKID BUFFER
  // The free entry loads the port on every ready cycle, whether a beat is
  // offered or not, so only the valid flags and ready see sync_rx_valid.
  logic [256:0] skid_entry [2];         // last, data
  logic [1:0]   skid_valid;
  logic [1:0]   skid_valid_next;
  logic [1:0]   skid_load;
  logic         skid_read_slot;
  logic         record_slot;            // copy of skid_read_slot for the record data
  logic         skid_write_slot;
  logic         skid_pop;
  logic         beat_valid;
  logic         beat_last;

  assign skid_write_slot = skid_read_slot ^ skid_valid[skid_read_slot];
  assign beat_valid = skid_valid[skid_read_slot];
  assign beat_last = skid_entry[skid_read_slot][256];

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic         entry_clk;
    logic [256:0] entry;

    assign skid_load[slot] = sync_rx_ready & (skid_write_slot == 1'(slot));
    assign skid_valid_next[slot] = skid_load[slot] ? sync_rx_valid :
                                   skid_valid[slot] & ~(skid_pop & skid_read_slot == 1'(slot));

    fss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_load[slot] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {sync_rx_last, sync_rx_data};
    end

    assign skid_entry[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid     <= '0;
      skid_read_slot <= 1'b0;
      record_slot    <= 1'b0;
      sync_rx_ready  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_pop) begin
        skid_read_slot <= ~skid_read_slot;
        record_slot    <= ~record_slot;
      end
      sync_rx_ready <= init_done & ~(&skid_valid_next);
    end
  end

  // MERGE QUEUE POINTERS
  logic [8:0] write_base;               // first record of the frame being received
  logic [8:0] read_pointer;
  logic [8:0] queue_free;               // from the pointers of the next cycle

  // SEQUENCE STATE
  logic [15:0] expected;
  logic [9:0]  backlog;                  // peer records received and not yet retired
  logic [15:0] window_size;

  // PARSER STATE
  logic        discard_to_last;         // first frame after reset may be cut
  logic        in_frame;
  logic        frame_malformed;
  logic [31:0] check_residual;          // header check XOR the folds of the records so far
  logic [4:0]  record_index;
  logic        records_left;            // record_index < frame_count
  logic        last_record;             // record_index + 1 >= frame_count
  logic        upper_half;              // second record of the current beat
  logic        record_upper;            // copy of upper_half for the record data

  // FRAME STAGING
  logic        frame_store;
  logic        frame_resync;
  logic        frame_in_sequence;
  logic [15:0] frame_seq;
  logic [4:0]  frame_count;
  logic [15:0] frame_ack;
  logic [15:0] frame_credit;
  logic [15:0] frame_merged;
  logic        frame_init;
  logic        frame_init_ack;
  logic        frame_nak;
  logic        frame_ignore;
  logic        frame_quiet;

  // HEADER DECODE
  logic [15:0] header_seq;
  logic [4:0]  header_count;
  logic [15:0] header_ack;
  logic [15:0] header_credit;
  logic        header_init;
  logic        header_init_ack;
  logic        header_nak;
  logic [15:0] header_merged;
  logic [31:0] header_check;
  logic        header_ignore;
  logic        header_oversize;
  logic        header_init_ack_taken;
  logic        header_resync;
  logic        header_up;
  logic        header_in_sequence;
  logic        header_store;
  logic [15:0] ack_offset;

  assign header_seq = skid_entry[skid_read_slot][15:0];
  assign header_count = skid_entry[skid_read_slot][20:16];
  assign header_ack = skid_entry[skid_read_slot][39:24];
  assign header_credit = skid_entry[skid_read_slot][55:40];
  assign header_init = skid_entry[skid_read_slot][56];
  assign header_init_ack = skid_entry[skid_read_slot][57];
  assign header_nak = skid_entry[skid_read_slot][58];
  assign header_merged = skid_entry[skid_read_slot][79:64];
  assign header_check = skid_entry[skid_read_slot][127:96];
  assign header_ignore = link_quiet | link_state == LINK_HELD;
  assign header_oversize = header_count > 5'd16;

  // An init_ack brings the link up only when it answers an init of the present
  // period. One on a link that is up moves the expected number forward only.
  assign ack_offset = header_ack - init_first;
  assign header_init_ack_taken = header_init_ack & ~header_init &
                                 (((link_state == LINK_INIT | link_state == LINK_DOWN) & ack_offset <= window_size) |
                                  (link_state == LINK_UP & (header_seq - expected) < 16'h8000));
  assign header_resync = ~header_ignore & (header_init | header_init_ack_taken);
  assign header_up = ~header_ignore & (link_state == LINK_UP | header_resync);
  assign header_in_sequence = header_up & (header_resync | header_seq == expected);
  assign header_store = header_in_sequence & header_count != 5'd0 & {4'd0, header_count} <= queue_free;

  // BEAT HANDLING
  // A data beat holds two records and the queue takes one a cycle, so a stored
  // beat stays in the skid buffer for two cycles.
  logic         is_header;
  logic         is_data;
  logic         record_counted;
  logic         store_now;
  logic         beat_done;
  logic         store_wait;             // the next store gives the port to a read
  logic         beat_moves;
  logic         frame_end;
  logic         end_expected;
  logic         frame_good;
  logic [127:0] record_word;
  logic [31:0]  half_fold [2][2];       // slot, half
  logic [1:0]   half_match [2];
  logic [31:0]  record_fold;
  logic [31:0]  residual_after;
  logic         check_ok;

  function automatic logic [31:0] fold(input logic [127:0] record);
    return record[31:0] ^ record[63:32] ^ record[95:64] ^ record[127:96];
  endfunction

  // Folds are taken and compared in every entry and half at once, ahead of
  // the slot select.
  for (genvar slot = 0; slot < 2; slot++) begin : g_fold
    assign half_fold[slot][0] = fold(skid_entry[slot][127:0]);
    assign half_fold[slot][1] = fold(skid_entry[slot][255:128]);
    assign half_match[slot][0] = half_fold[slot][0] == check_residual;
    assign half_match[slot][1] = half_fold[slot][1] == check_residual;
  end

  // While store_wait is set, the data beat that would store the next record
  // waits a cycle and the queue port reads instead. The beat is then taken as
  // if it had come a cycle later.
  assign beat_moves = beat_valid & ~store_wait;

  assign is_header = beat_valid & ~discard_to_last & ~in_frame;
  assign is_data = beat_moves & ~discard_to_last & in_frame;

  // The queue write data and the check update take their selects from copies,
  // so that the frame decision does not share their load.
  assign record_word = record_upper ? skid_entry[record_slot][255:128] : skid_entry[record_slot][127:0];
  assign record_fold = half_fold[record_slot][record_upper];

  assign record_counted = is_data & records_left;
  assign store_now = record_counted & frame_store & ~frame_malformed;
  assign beat_done = ~is_data | upper_half | last_record | frame_malformed;
  assign skid_pop = beat_moves & beat_done;

  // The frame ends on the first beat with last. It is well-formed only when
  // that is the beat its count predicts and the records match the check.
  assign end_expected = is_header ? header_count == 5'd0 : (upper_half | last_record) & records_left;
  assign frame_end = skid_pop & ~discard_to_last & beat_last;
  assign residual_after = record_counted ? check_residual ^ record_fold : check_residual;
  assign check_ok = record_counted ? half_match[skid_read_slot][upper_half] : check_residual == 32'd0;

  always_comb begin
    if (is_header) begin
      frame_good = header_count == 5'd0 & header_check == 32'd0;
    end else begin
      frame_good = ~frame_malformed & end_expected & last_record & check_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_to_last <= 1'b1;
      in_frame        <= 1'b0;
      frame_malformed <= 1'b0;
      record_index    <= '0;
      records_left    <= 1'b0;
      last_record     <= 1'b1;
      upper_half      <= 1'b0;
      record_upper    <= 1'b0;
    end else begin
      if (beat_valid && discard_to_last && beat_last) begin
        discard_to_last <= 1'b0;
      end

      if (is_header) begin
        frame_malformed <= header_count == 5'd0 | header_oversize;
        record_index    <= '0;
        records_left    <= header_count != 5'd0;
        last_record     <= header_count <= 5'd1;
        upper_half      <= 1'b0;
        record_upper    <= 1'b0;
        in_frame        <= ~beat_last;
      end

      if (is_data) begin
        if (record_counted) begin
          record_index <= record_index + 5'd1;
          records_left <= ~last_record;
          last_record  <= record_index + 5'd2 >= frame_count;
        end else begin
          frame_malformed <= 1'b1;
        end
        upper_half   <= ~beat_done;
        record_upper <= ~beat_done;
        if (skid_pop && !beat_last && last_record) begin
          frame_malformed <= 1'b1;
        end
        if (frame_end) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // The check changes only on a header or a counted record. residual_after
  // holds it in every other cycle, so the gate may open more often.
  logic residual_clk;

  fss_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (is_header | record_counted | ~rst_n),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (!rst_n) begin
      check_residual <= '0;
    end else if (is_header) begin
      check_residual <= header_check;
    end else begin
      check_residual <= residual_after;
    end
  end

  // Header fields are held for the whole frame, so they load only on a header beat.
  logic header_clk;

  fss_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (is_header | ~rst_n),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      frame_store       <= 1'b0;
      frame_resync      <= 1'b0;
      frame_in_sequence <= 1'b0;
      frame_seq         <= '0;
      frame_count       <= '0;
      frame_ack         <= '0;
      frame_credit      <= '0;
      frame_merged      <= '0;
      frame_init        <= 1'b0;
      frame_init_ack    <= 1'b0;
      frame_nak         <= 1'b0;
      frame_ignore      <= 1'b0;
      frame_quiet       <= 1'b0;
    end else begin
      frame_store       <= header_store;
      frame_resync      <= header_resync;
      frame_in_sequence <= header_in_sequence;
      frame_seq         <= header_seq;
      frame_count       <= header_count;
      frame_ack         <= header_ack;
      frame_credit      <= header_credit;
      frame_merged      <= header_merged;
      frame_init        <= header_init;
      frame_init_ack    <= header_init_ack_taken;
      frame_nak         <= header_nak;
      frame_ignore      <= header_ignore;
      frame_quiet       <= link_quiet;
    end
  end

  // FRAME RESULT
  // Header fields of every well-formed frame go to the framer. Records are kept
  // only from a frame that starts at the expected number.
  logic        result_header;
  logic        result_good;
  logic [15:0] result_seq;
  logic [4:0]  result_count;
  logic        result_resync;
  logic        result_in_sequence;
  logic        result_store;
  logic        result_ignore;
  logic        result_quiet;
  logic        result_up;
  logic [15:0] result_merged;

  assign result_header = is_header;
  assign result_good = frame_end & frame_good;
  assign result_seq = result_header ? header_seq : frame_seq;
  assign result_count = result_header ? header_count : frame_count;
  assign result_resync = result_header ? header_resync : frame_resync;
  assign result_in_sequence = result_header ? header_in_sequence : frame_in_sequence;
  assign result_store = result_header ? 1'b0 : frame_store;
  assign result_ignore = result_header ? header_ignore : frame_ignore;
  assign result_quiet = result_header ? link_quiet : frame_quiet;
  assign result_up = link_state == LINK_UP | result_resync;
  assign result_merged = result_header ? header_merged : frame_merged;

  // Every frame that ends outside the quiet period is either accepted or
  // rejected. A well-formed zero-record frame counts as accepted while the
  // link is up, whatever its sequence number.
  logic result_taken;

  assign result_taken = result_good & ~result_ignore & result_up & (result_count == 5'd0 | result_store);

  // QUEUE MEMORY
  logic         read_issue;
  logic         read_pending;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [7:0]   write_address;
  logic         ahead_full;

  assign write_address = write_base[7:0] + {3'd0, record_index};
  assign read_issue = ~store_now & ~ahead_full & read_pointer != write_base;
  assign sram_enable = store_now | read_issue;
  assign sram_address = store_now ? write_address : read_pointer[7:0];

  fss_sram_256x64 u_queue_low (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (sram_enable),
    .write_enable (store_now),
    .address      (sram_address),
    .write_data   (record_word[63:0]),
    .read_data    (sram_read_data[63:0])
  );

  fss_sram_256x64 u_queue_high (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (sram_enable),
    .write_enable (store_now),
    .address      (sram_address),
    .write_data   (record_word[127:64]),
    .read_data    (sram_read_data[127:64])
  );

  // READ-AHEAD BUFFER
  // A frame's records hold the queue port for up to 16 cycles, and a read
  // issued after them reaches the output two cycles later. The update unit
  // takes at most one peer record in four cycles, so five records read ahead
  // carry it through those 18 cycles. Frames back to back hold the port for
  // longer, and there store_wait gives it to a read.
  localparam int AHEAD_DEPTH = 5;

  logic [127:0]           ahead_record [AHEAD_DEPTH];
  logic [AHEAD_DEPTH-1:0] ahead_write_slot;     // one-hot
  logic [AHEAD_DEPTH-1:0] ahead_read_slot;      // one-hot
  logic [2:0]             ahead_used;           // records held or being read
  logic [2:0]             ahead_kept;           // ahead_used after this cycle's pop
  logic                   ahead_pop;

  for (genvar entry = 0; entry < AHEAD_DEPTH; entry++) begin : g_ahead
    logic         entry_clk;
    logic [127:0] record;

    fss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_pending & ahead_write_slot[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= sram_read_data;
    end

    assign ahead_record[entry] = record;
  end

  always_comb begin
    peer_rec = '0;
    for (int entry = 0; entry < AHEAD_DEPTH; entry++) begin
      peer_rec = peer_rec | (ahead_record[entry] & {128{ahead_read_slot[entry]}});
    end
  end

  assign ahead_pop = peer_rec_valid & peer_rec_ready;
  assign ahead_kept = ahead_used - {2'd0, ahead_pop};

  queue_record_after_read: assert property (@(posedge clk) (rst_n && read_pending) !== 1'b1 || ($past(sram_enable && !store_now && !scan_mode)));

  // A read in flight lands at the next edge, so ahead_kept is the count held
  // after it. The full flag is formed for both values of read_issue, which
  // only selects it. store_wait is set when a store leaves the buffer with no
  // record and no read while the queue holds one, and the frame has another
  // record to store. Its read lands two cycles later, in time for the update
  // unit, which takes a record once in four cycles while its source queue is
  // full. The read must land and be taken before the next wait, so stores
  // wait in at most one cycle of three. write_base of this cycle is enough,
  // as a commit only adds records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending     <= 1'b0;
      read_pointer     <= '0;
      ahead_write_slot <= AHEAD_DEPTH'(1);
      ahead_read_slot  <= AHEAD_DEPTH'(1);
      ahead_used       <= '0;
      ahead_full       <= 1'b0;
      store_wait       <= 1'b0;
      peer_rec_valid   <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (read_pending) begin
        ahead_write_slot <= {ahead_write_slot[AHEAD_DEPTH-2:0], ahead_write_slot[AHEAD_DEPTH-1]};
      end
      if (ahead_pop) begin
        ahead_read_slot <= {ahead_read_slot[AHEAD_DEPTH-2:0], ahead_read_slot[AHEAD_DEPTH-1]};
      end
      ahead_used     <= ahead_kept + {2'd0, read_issue};
      ahead_full     <= read_issue ? ahead_kept == 3'(AHEAD_DEPTH - 1) : ahead_kept == 3'(AHEAD_DEPTH);
      store_wait     <= store_now & ~last_record & ~(upper_half & beat_last) & ahead_kept == 3'd0 &
                        read_pointer != write_base;
      peer_rec_valid <= ahead_kept != 3'd0;
    end
  end

  // SEQUENCE AND RETIREMENT
  // Release of tombstones needs the peer's count of merged local records and
  // the retirement here of every peer record received up to that frame. Each
  // waiting pair counts down the records still to retire. The newest pair waits
  // behind the oldest, so a steady stream still releases.
  logic        pair_valid [2];
  logic [15:0] pair_merged [2];
  logic [9:0]  pair_wait [2];
  logic [9:0]  wait_next [2];
  logic        commit;
  logic [8:0]  write_base_next;
  logic [8:0]  read_pointer_next;
  logic [9:0]  backlog_next;
  logic        merged_in_window;
  logic        pair_ready;
  logic        new_pair;

  // Only a data frame commits, so the sums with its count are formed from the
  // staged header while the records are still being checked.
  logic [8:0]  write_base_committed;
  logic [9:0]  backlog_kept;
  logic [9:0]  backlog_committed;
  logic [8:0]  free_kept;
  logic [8:0]  free_committed;
  logic [15:0] frame_next_seq;

  // Only a data beat can commit, so the commit is formed from the staged
  // header and the last record's check alone, without the header decode.
  logic data_frame_good;

  assign data_frame_good = is_data & beat_last & records_left & last_record & ~frame_malformed &
                           half_match[skid_read_slot][upper_half];
  assign commit = data_frame_good & frame_store & ~frame_ignore & (link_state == LINK_UP | frame_resync);
  assign read_pointer_next = read_pointer + {8'd0, read_issue};
  assign write_base_committed = write_base + {4'd0, frame_count};
  assign write_base_next = commit ? write_base_committed : write_base;
  assign free_kept = 9'd256 - (write_base - read_pointer_next);
  assign free_committed = 9'd256 - (write_base_committed - read_pointer_next);
  assign backlog_kept = backlog - {9'd0, peer_retire};
  assign backlog_committed = backlog + {5'd0, frame_count} - {9'd0, peer_retire};
  assign backlog_next = commit ? backlog_committed : backlog_kept;
  assign frame_next_seq = frame_seq + 16'(frame_count);
  assign wait_next[0] = (peer_retire && pair_wait[0] != 10'd0) ? pair_wait[0] - 10'd1 : pair_wait[0];
  assign wait_next[1] = (peer_retire && pair_wait[1] != 10'd0) ? pair_wait[1] - 10'd1 : pair_wait[1];
  assign pair_ready = pair_valid[0] & pair_wait[0] == 10'd0;

  // (pair_merged[0] - tomb_free_seq) <= (tx_next_seq - tomb_free_seq) in 16
  // bits, from three compares side by side: where only one difference wraps,
  // that one is the larger.
  assign merged_in_window = ((tx_next_seq < tomb_free_seq) == (pair_merged[0] < tomb_free_seq)) ?
                            pair_merged[0] <= tx_next_seq : tx_next_seq < tomb_free_seq;
  assign new_pair = result_good & ~result_ignore & result_up & result_in_sequence &
                    (result_count == 5'd0 | result_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free  <= 9'd256;
      window_size <= '0;
    end else begin
      queue_free  <= commit ? free_committed : free_kept;
      window_size <= tx_next_seq - init_first;
    end
  end

  // The sequence state changes only when a beat with last leaves the skid
  // buffer, a peer record retires or the oldest pair is ready. The gate opens
  // on those three, which come from flops, and the commit and frame result
  // stay in the data path.
  logic sequence_clk;

  fss_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((beat_valid & beat_last) | peer_retire | pair_ready | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      write_base     <= '0;
      expected       <= '0;
      backlog        <= '0;
      tomb_free_seq  <= '0;
      pair_valid[0]  <= 1'b0;
      pair_valid[1]  <= 1'b0;
      pair_merged[0] <= '0;
      pair_merged[1] <= '0;
      pair_wait[0]   <= '0;
      pair_wait[1]   <= '0;
    end else begin
      write_base   <= write_base_next;
      backlog      <= backlog_next;
      pair_wait[0] <= wait_next[0];
      pair_wait[1] <= wait_next[1];

      if (pair_ready) begin
        if (merged_in_window) begin
          tomb_free_seq <= pair_merged[0];
        end
        pair_valid[0]  <= pair_valid[1];
        pair_merged[0] <= pair_merged[1];
        pair_wait[0]   <= wait_next[1];
        pair_valid[1]  <= 1'b0;
      end

      if (result_good && !result_ignore && result_resync) begin
        expected      <= result_seq;
        pair_valid[0] <= 1'b0;
        pair_valid[1] <= 1'b0;
      end

      if (commit) begin
        expected <= frame_next_seq;
      end

      if (new_pair && !result_resync) begin
        if (!pair_valid[0] || (pair_ready && !pair_valid[1])) begin
          pair_valid[0]  <= 1'b1;
          pair_merged[0] <= result_merged;
          pair_wait[0]   <= backlog_next;
        end else begin
          pair_valid[1]  <= 1'b1;
          pair_merged[1] <= result_merged;
          pair_wait[1]   <= backlog_next;
        end
      end
    end
  end

  // FRAMER INTERFACE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_header_valid   <= 1'b0;
      rx_ack            <= '0;
      rx_credit         <= '0;
      rx_nak            <= 1'b0;
      rx_init           <= 1'b0;
      rx_init_ack       <= 1'b0;
      rx_bad            <= 1'b0;
      rx_frame_any      <= 1'b0;
      send_nak          <= 1'b0;
      ev_frame_accepted <= 1'b0;
      ev_frame_rejected <= 1'b0;
    end else begin
      rx_header_valid   <= result_good & ~result_ignore;
      rx_ack            <= result_header ? header_ack : frame_ack;
      rx_credit         <= result_header ? header_credit : frame_credit;
      rx_nak            <= result_header ? header_nak : frame_nak;
      rx_init           <= result_header ? header_init : frame_init;
      rx_init_ack       <= result_header ? header_init_ack_taken : frame_init_ack;
      rx_bad            <= frame_end & ~frame_good & ~result_ignore;
      rx_frame_any      <= skid_pop & ~result_ignore;
      send_nak          <= frame_end & ~result_ignore & link_state == LINK_UP &
                           (~frame_good | (result_count != 5'd0 & ~result_store));
      ev_frame_accepted <= result_taken;
      ev_frame_rejected <= frame_end & ~result_quiet & ~result_taken;
    end
  end

  // The expected number, credit and retirement count go out from flops, so the
  // header of a frame carries the values of the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_expected     <= '0;
      rx_credit_limit <= '0;
      rx_retire_seq   <= '0;
      tomb_free_all   <= 1'b0;
    end else begin
      rx_expected     <= expected;
      rx_credit_limit <= expected + {7'd0, queue_free};
      rx_retire_seq   <= expected - {6'd0, backlog};
      tomb_free_all   <= link_state != LINK_UP & backlog == 10'd0;
    end
  end

  // STALL LIMIT
  // A peer record that stays blocked past the limit is dropped, so two full
  // units cannot wait on each other for good.
  logic [15:0] stall_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count     <= '0;
      peer_drop       <= 1'b0;
      out_of_sync     <= 1'b0;
      ev_peer_dropped <= 1'b0;
    end else begin
      peer_drop       <= 1'b0;
      ev_peer_dropped <= 1'b0;
      if (!peer_blocked || peer_drop) begin
        stall_count <= '0;
      end else if (stall_count >= cfg_merge_stall_limit) begin
        stall_count     <= '0;
        peer_drop       <= 1'b1;
        ev_peer_dropped <= 1'b1;
      end else begin
        stall_count <= stall_count + 16'd1;
      end

      if (status_clear_oos) begin
        out_of_sync <= 1'b0;
      end
      if (peer_drop) begin
        out_of_sync <= 1'b1;
      end
    end
  end

endmodule
