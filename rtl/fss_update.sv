// Update unit that arbitrates, decides and writes the table and the stash.
module fss_update
  import fss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      slot,
  output logic                            init_done,

  // LOCAL RECORDS
  input  logic                            learn_rec_valid,
  output logic                            learn_rec_ready,
  input  logic [RECORD_BITS-1:0]          learn_rec,

  // PEER RECORDS
  input  logic                            peer_rec_valid,
  output logic                            peer_rec_ready,
  input  logic [RECORD_BITS-1:0]          peer_rec,
  output logic                            peer_blocked,
  output logic                            peer_retire,
  input  logic                            peer_drop,

  // FRAMER
  output logic                            push_valid,
  output logic [RECORD_BITS-1:0]          push_rec,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                     tx_next_seq,
  input  logic [15:0]                     tomb_free_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            replay_room,
  input  logic                            tomb_free_all,
  output logic                            window_all_free,
  output logic [SEQ_BITS-1:0]             window_start,
  output logic [SEQ_BITS-1:0]             window_next,
  output logic                            window_wraps,

  // REGISTER TABLE ACCESS
  input  logic                            tbl_req,
  input  logic                            tbl_stash,
  input  logic [1:0]                      tbl_way,
  input  logic [9:0]                      tbl_index,
  output logic                            tbl_ack,
  output logic [3:0]                      tbl_flags,
  output logic [127:0]                    tbl_data,

  // EVENTS
  output logic                            ev_learn_applied,
  output logic                            ev_learn_dropped,
  output logic                            ev_peer_applied,
  output logic                            ev_stale,

  // TABLE
  output logic                            table_read,
  output logic [WAYS-1:0][INDEX_BITS-1:0] table_index,
  output logic                            table_write,
  output logic [WAYS-1:0]                 table_write_mask,
  output logic [INDEX_BITS-1:0]           table_write_index,
  output logic [ENTRY_BITS-1:0]           table_write_entry,
  output logic                            init_write,
  output logic [7:0]                      init_address,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] read_data,

  // STASH
  output logic [KEY_BITS-1:0]             stash_key,
  output logic                            stash_select_direct,
  output logic                            stash_select_forward,
  output logic [STASH_INDEX_BITS-1:0]     stash_select_index,
  input  logic                            stash_found,
  input  logic [STASH_INDEX_BITS-1:0]     stash_entry,
  input  logic                            stash_live,
  input  logic                            stash_tombstone,
  input  logic                            stash_moving,
  input  logic                            stash_peer,
  input  logic [BACKEND_BITS-1:0]         stash_backend,
  input  logic [VERSION_BITS-1:0]         stash_version,
  output logic [STASH_INDEX_BITS-1:0]     stash_read_index,
  input  logic [KEY_BITS-1:0]             stash_read_key,
  input  logic                            stash_read_occupied,
  input  logic                            stash_read_moving,
  output logic                            stash_write,
  output logic [STASH_INDEX_BITS-1:0]     stash_write_index,
  output logic [KEY_BITS-1:0]             stash_write_key,
  output logic [BACKEND_BITS-1:0]         stash_write_backend,
  output logic [VERSION_BITS-1:0]         stash_write_version,
  output logic                            stash_write_peer,
  output logic                            stash_write_live,
  output logic                            stash_write_tombstone,
  output logic                            stash_write_moving,
  output logic                            stash_clear,
  output logic [STASH_INDEX_BITS-1:0]     stash_clear_index,
  input  logic                            stash_free_found,
  input  logic [STASH_INDEX_BITS-1:0]     stash_free_index
);

  localparam int LEARN = 0;
  localparam int PEER = 1;

  typedef enum logic [1:0] {
    OP_RECORD,
    OP_STASH_STEP,
    OP_TABLE_SCRUB,
    OP_TABLE_READ
  } op_kind_t;

  // An update is issued at the end of slot 2, hashed at the end of slot 3,
  // read at the end of slot 1 and decided at the end of slot 0. Its table
  // write follows at the end of slot 3 of that frame.
  logic arbitrate;
  logic decide;

  assign arbitrate = slot == 2'd2;
  assign decide    = slot == 2'd0;

  // INIT SWEEP
  logic init_active;
  logic init_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done   <= 1'b0;
    end else if (init_active && init_address == 8'd255) begin
      init_active <= 1'b0;
      init_done   <= 1'b1;
    end
  end

  fss_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_active | ~rst_n),
    .test_enable (scan_en),
    .gclk        (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_address <= 8'd0;
    end else begin
      init_address <= init_address + 8'd1;
    end
  end

  assign init_write = init_active;

  // UNACKNOWLEDGED WINDOW
  // A record pushed in this cycle is counted in the window already, since the
  // framer advances tx_next_seq only on the edge that takes it.
  logic [SEQ_BITS-1:0] next_sequence;

  assign next_sequence = tx_next_seq[SEQ_BITS-1:0] + SEQ_BITS'(push_valid);

  always_ff @(posedge clk) begin
    window_all_free <= tomb_free_all;
    window_start    <= tomb_free_seq[SEQ_BITS-1:0];
    window_next     <= next_sequence;
    window_wraps    <= next_sequence < tomb_free_seq[SEQ_BITS-1:0];
  end

  // SOURCE QUEUES
  // Each source keeps its next two records here until they are retired, so
  // that a held or blocked record can be issued again in order. A hold, block
  // or drop cancels every record of that source still in the pipeline.
  logic [1:0]                         source_valid;
  logic [1:0][RECORD_BITS-1:0]        source_input;
  logic [1:0]                         source_ready;
  logic [1:0][1:0][RECORD_BITS-1:0]   source_data;
  logic [1:0][1:0]                    source_count;
  logic [1:0][1:0]                    source_issued;
  logic [1:0]                         source_oldest;
  logic [1:0]                         source_cancel;
  logic [1:0]                         source_retry;
  logic [1:0]                         source_eligible;
  logic [1:0]                         source_issue;
  logic [1:0]                         source_release;
  logic [1:0]                         source_stall;
  logic [1:0]                         source_drop;
  logic                               peer_drop_now;
  logic                               retry_issued;

  assign source_valid    = {peer_rec_valid, learn_rec_valid};
  assign source_input[LEARN] = learn_rec;
  assign source_input[PEER]  = peer_rec;
  assign learn_rec_ready = source_ready[LEARN];
  assign peer_rec_ready  = source_ready[PEER];
  assign peer_blocked    = source_retry[PEER];
  assign peer_drop_now   = peer_drop & source_retry[PEER];
  assign source_drop     = {peer_drop_now, 1'b0};
  assign source_cancel   = source_stall | source_drop;

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic       push;
    logic       pop;
    logic       write_pointer;
    (* keep *) logic [1:0] count_kept;
    (* keep *) logic [1:0] count_popped;

    assign source_ready[source] = source_count[source] != 2'd2;
    assign push      = source_valid[source] & source_ready[source];
    assign pop       = source_release[source] | source_drop[source];
    // pop comes late from the decision, so both counts are ready for it and
    // kept apart from its select.
    assign count_kept   = source_count[source] + {1'b0, push};
    assign count_popped = count_kept - 2'd1;

    // Ring of two entries, each behind its own gate
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      fss_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == 1'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        source_data[source][entry] <= source_input[source];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer         <= 1'b0;
        source_oldest[source] <= 1'b0;
      end else begin
        write_pointer         <= write_pointer ^ push;
        source_oldest[source] <= source_oldest[source] ^ pop;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_count[source]  <= 2'd0;
        source_issued[source] <= 2'd0;
        source_retry[source]  <= 1'b0;
      end else begin
        source_count[source] <= pop ? count_popped : count_kept;
        if (source_cancel[source]) begin
          source_issued[source] <= 2'd0;
        end else begin
          source_issued[source] <= source_issued[source] + {1'b0, source_issue[source]} -
                                   {1'b0, source_release[source]};
        end
        if (source_stall[source]) begin
          source_retry[source] <= 1'b1;
        end else if (pop) begin
          source_retry[source] <= 1'b0;
        end
      end
    end

    // A retried record goes alone and never in the slot after another retry.
    // Migration can then still make room for a blocked peer record.
    assign source_eligible[source] = source_count[source] > source_issued[source] &&
                                     (!source_retry[source] || (source_issued[source] == 2'd0 && !retry_issued));
  end

  // ARBITRATION
  logic                        table_request;
  logic                        prefer_peer;
  logic                        maintenance_phase;
  logic [STASH_INDEX_BITS-1:0] stash_pointer;
  logic [INDEX_BITS-1:0]       scrub_row;
  logic                        take_learn;
  logic                        take_peer;
  logic                        take_table;
  logic                        take_maintenance;
  logic                        stash_candidate;
  logic                        tbl_stash_in_range;
  logic                        peer_wanted;
  (* keep *) logic [STASH_INDEX_BITS-1:0] pointer_advanced;

  assign tbl_stash_in_range = tbl_index < INDEX_BITS'(STASH_DEPTH);
  assign take_table         = init_done & table_request;
  assign take_learn         = init_done & ~take_table & source_eligible[LEARN] & replay_room &
                              (~source_eligible[PEER] | ~prefer_peer);
  assign peer_wanted        = init_done & ~take_table & source_eligible[PEER];
  assign take_peer          = peer_wanted & ~take_learn;
  assign take_maintenance   = init_done & ~take_table & ~take_learn & ~take_peer;
  assign source_issue       = {take_peer & arbitrate, take_learn & arbitrate};

  assign stash_read_index = take_table ? tbl_index[STASH_INDEX_BITS-1:0] : stash_pointer;
  assign stash_candidate  = stash_read_occupied & ~stash_read_moving;
  // The advanced pointer is kept, so that the late maintenance step only
  // selects it and does not become the carry into its increment.
  assign pointer_advanced = stash_pointer == STASH_INDEX_BITS'(STASH_DEPTH - 1) ? '0 : stash_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      prefer_peer   <= 1'b0;
      retry_issued  <= 1'b0;
    end else begin
      if (tbl_req) begin
        table_request <= 1'b1;
      end else if (take_table && arbitrate) begin
        table_request <= 1'b0;
      end
      if (arbitrate && (take_learn || take_peer)) begin
        prefer_peer <= take_learn;
      end
      if (arbitrate) begin
        retry_issued <= (take_learn & source_retry[LEARN]) | (take_peer & source_retry[PEER]);
      end
    end
  end

  // The maintenance gate opens in every arbitration slot and the step is
  // still chosen inside, which keeps take_maintenance off the gate's enable.
  logic maintenance_clk;

  fss_clock_gate u_maintenance_gate (
    .clk         (clk),
    .enable      (arbitrate | ~rst_n),
    .test_enable (scan_en),
    .gclk        (maintenance_clk)
  );

  always_ff @(posedge maintenance_clk) begin
    if (!rst_n) begin
      maintenance_phase <= 1'b0;
      stash_pointer     <= '0;
      scrub_row         <= '0;
    end else if (take_maintenance) begin
      maintenance_phase <= ~maintenance_phase;
      if (!maintenance_phase) begin
        stash_pointer <= pointer_advanced;
      end else begin
        scrub_row <= scrub_row + 1'b1;
      end
    end
  end

  // The scrub walks the rows in order from row 0, which no port shows.
  scrub_row_from_zero: assert property (@(posedge clk) (rst_n && !$past(rst_n)) !== 1'b1 || (scrub_row == '0));
  scrub_row_by_one: assert property (@(posedge clk) (rst_n && $past(rst_n)) !== 1'b1 || (scrub_row == $past(scrub_row) || scrub_row == $past(scrub_row) + 1'b1));

  // STAGE A: ISSUED OPERATION
  logic                        a_valid;
  op_kind_t                    a_kind;
  logic                        a_source;
  logic                        a_current;
  logic                        a_stash;
  logic                        a_in_range;
  logic [1:0]                  a_way;
  logic [INDEX_BITS-1:0]       a_row;
  logic [STASH_INDEX_BITS-1:0] a_entry;
  logic [RECORD_BITS-1:0]      a_record;
  logic                        a_valid_next;
  op_kind_t                    a_kind_next;
  (* keep *) logic [RECORD_BITS-1:0] other_record;

  always_comb begin
    a_valid_next = 1'b1;
    a_kind_next  = OP_RECORD;
    if (take_table) begin
      a_kind_next = OP_TABLE_READ;
    end else if (take_maintenance && !maintenance_phase) begin
      a_kind_next  = OP_STASH_STEP;
      a_valid_next = stash_candidate;
    end else if (take_maintenance) begin
      a_kind_next = OP_TABLE_SCRUB;
    end else begin
      a_valid_next = take_learn | take_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_current <= 1'b0;
    end else if (arbitrate) begin
      a_valid   <= a_valid_next;
      a_current <= (take_learn & ~source_cancel[LEARN]) | (take_peer & ~source_cancel[PEER]);
    end else if (source_cancel[a_source]) begin
      a_current <= 1'b0;
    end
  end

  // take_learn waits for replay_room, so the learn record is the last
  // select. The other choice is kept so that synthesis does not fold that
  // select back into the stash read.
  assign other_record = peer_wanted ? source_data[PEER][source_oldest[PEER] ^ source_issued[PEER][0]] :
                                      {stash_read_key, 24'd0};

  // Stages A and B and the forwarding registers load only in the arbitration
  // slot and carry no reset.
  logic arbitrate_clk;

  fss_clock_gate u_arbitrate_gate (
    .clk         (clk),
    .enable      (arbitrate),
    .test_enable (scan_en),
    .gclk        (arbitrate_clk)
  );

  always_ff @(posedge arbitrate_clk) begin
    a_kind     <= a_kind_next;
    a_source   <= take_peer;
    a_stash    <= tbl_stash;
    a_in_range <= tbl_stash_in_range;
    a_way      <= tbl_way;
    a_row      <= take_table ? tbl_index : scrub_row;
    a_entry    <= stash_read_index;
    if (take_learn) begin
      a_record <= source_data[LEARN][source_oldest[LEARN] ^ source_issued[LEARN][0]];
    end else begin
      a_record <= other_record;
    end
  end

  // HASH REGISTER
  logic [WAYS-1:0][INDEX_BITS-1:0] hash_index;
  logic [SIGNATURE_BITS-1:0]       hash_signature;

  fss_hash u_hash (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (slot == 2'd3 && a_valid),
    .key       (record_key(a_record)),
    .index     (hash_index),
    .signature (hash_signature)
  );

  // STAGE B: RECORD AND STASH RESULT
  logic                        b_valid;
  op_kind_t                    b_kind;
  logic                        b_source;
  logic                        b_current;
  logic                        b_stash;
  logic                        b_in_range;
  logic [1:0]                  b_way;
  logic [RECORD_BITS-1:0]      b_record;
  logic                        b_stash_found;
  logic [STASH_INDEX_BITS-1:0] b_stash_entry;
  logic                        b_stash_live;
  logic                        b_stash_tombstone;
  logic                        b_stash_moving;
  logic                        b_stash_peer;
  logic                        b_stash_freeable;
  logic                        b_stash_wins;
  logic [BACKEND_BITS-1:0]     b_stash_backend;
  logic [VERSION_BITS-1:0]     b_stash_version;
  logic                        entry_rewritten;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_current <= 1'b0;
    end else if (arbitrate) begin
      b_valid   <= a_valid & ~(a_kind == OP_STASH_STEP & entry_rewritten);
      b_current <= a_current & ~source_cancel[a_source];
    end else if (source_cancel[b_source]) begin
      b_current <= 1'b0;
    end
  end

  always_ff @(posedge arbitrate_clk) begin
    b_kind            <= a_kind;
    b_source          <= a_source;
    b_stash           <= a_stash;
    b_in_range        <= a_in_range;
    b_way             <= a_way;
    b_record          <= {(a_kind == OP_TABLE_READ && entry_rewritten) ? record_key(b_record) : record_key(a_record),
                          a_record[23:0]};
    b_stash_found     <= stash_found;
    b_stash_entry     <= stash_entry;
    b_stash_live      <= stash_live;
    b_stash_tombstone <= stash_tombstone;
    b_stash_moving    <= stash_moving;
    b_stash_peer      <= stash_peer;
    b_stash_freeable  <= stash_tombstone &
                         (window_all_free |
                          ~sequence_unacknowledged(stash_backend, window_start, window_next, window_wraps));
    b_stash_backend   <= stash_backend;
    b_stash_version   <= stash_version;
    b_stash_wins      <= record_wins(record_version(a_record), record_backend(a_record), stash_version,
                                     stash_tombstone ? DELETE_BACKEND : stash_backend);
  end

  // TABLE READ REQUEST
  logic a_row_access;

  assign a_row_access = a_kind == OP_TABLE_SCRUB || a_kind == OP_TABLE_READ;
  assign table_read   = decide & a_valid & ~(a_kind == OP_TABLE_READ & a_stash);

  for (genvar way = 0; way < WAYS; way++) begin : g_read_index
    assign table_index[way] = a_row_access ? a_row : hash_index[way];
  end

  // The previous decision writes the table only after this read, so its
  // entry replaces the read data of the way and bucket that it writes. The
  // compare is registered with the bucket indices, since both are known a
  // cycle before the read data.
  logic                            d_table_write;
  logic [WAYS-1:0]                 d_table_mask;
  logic [INDEX_BITS-1:0]           d_table_index;
  logic [ENTRY_BITS-1:0]           d_table_entry;
  logic [WAYS-1:0][INDEX_BITS-1:0] b_index;
  logic [WAYS-1:0]                 b_forward;

  always_ff @(posedge arbitrate_clk) begin
    b_index <= table_index;
    for (int way = 0; way < WAYS; way++) begin
      b_forward[way] <= d_table_write & d_table_mask[way] & (d_table_index == table_index[way]);
    end
  end

  // STASH SEARCH AND SELECT
  // A key equal to that of the previous update must see the stash entry that
  // the previous decision wrote, because its match vector was taken before.
  logic                        same_key;
  logic                        d_stash_write;
  logic [STASH_INDEX_BITS-1:0] d_stash_index;

  always_ff @(posedge clk) begin
    same_key <= record_key(a_record) == record_key(b_record);
  end

  // A stash step or stash read takes its key from the read port at
  // arbitration, but the entry's fields from the select after the previous
  // decision. Where that decision wrote another key into the entry, the step
  // is dropped and the read shows the key written, which is still in stage B.
  // The check is registered in slot 1 for the arbitration slot.
  always_ff @(posedge clk) begin
    entry_rewritten <= d_stash_write & (d_stash_index == a_entry) & ~same_key;
  end

  assign stash_key            = record_key(a_record);
  assign stash_select_direct  = a_kind == OP_STASH_STEP || a_kind == OP_TABLE_READ;
  assign stash_select_forward = same_key & d_stash_write;
  assign stash_select_index   = stash_select_direct ? a_entry : d_stash_index;

  // STAGE C: WAYS AFTER FORWARDING
  // Each way's flags are worked out from the read data and, a cycle earlier,
  // from the forwarded entry, so that the forwarding select comes last.
  logic [WAYS-1:0]           c_match;
  logic [WAYS-1:0]           c_tombstone;
  logic [WAYS-1:0]           c_freeable;
  logic [WAYS-1:0]           c_room;
  logic [WAYS-1:0]           c_wins;
  logic [SIGNATURE_BITS-1:0] c_signature;
  logic [ENTRY_BITS-1:0]     c_read_entry;
  logic [4:0]                forward_flags;
  logic                      stage_c_clk;

  function automatic logic [3:0] way_state(
    input logic [ENTRY_BITS-1:0]     entry,
    input logic [SIGNATURE_BITS-1:0] signature,
    input logic                      all_free,
    input logic [SEQ_BITS-1:0]       start,
    input logic [SEQ_BITS-1:0]       next,
    input logic                      wraps
  );
    logic live;
    logic tombstone;
    logic freeable;
    logic match;
    live      = entry[STATE_LIVE];
    tombstone = entry[STATE_TOMBSTONE];
    freeable  = tombstone &
                (all_free |
                 ~sequence_unacknowledged(entry_backend(entry), start, next, wraps));
    match     = (live | tombstone) && entry_signature(entry) == signature;
    return {match, tombstone, freeable, ~live & (~tombstone | freeable)};
  endfunction

  always_ff @(posedge arbitrate_clk) begin
    forward_flags <= {way_state(d_table_entry, hash_signature, window_all_free, window_start, window_next, window_wraps),
                      record_wins(record_version(a_record), record_backend(a_record), entry_version(d_table_entry),
                                  d_table_entry[STATE_TOMBSTONE] ? DELETE_BACKEND : entry_backend(d_table_entry))};
  end

  fss_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (slot == 2'd3),
    .test_enable (scan_en),
    .gclk        (stage_c_clk)
  );

  // The version and backend compares of the read ways are trees of kept
  // nets, as record_wins would be built as ripple chains that miss in
  // layout. Each tree finds whether its left word is below its right word.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [4:0]                read_flags;
    logic [BACKEND_BITS-1:0]   stored_backend;
    logic [1:0][15:0]          compare_left;
    logic [1:0][15:0]          compare_right;
    logic                      version_high_differs;
    logic                      version_low_same;
    logic                      version_low_below;
    logic                      version_newer_read;
    logic                      backend_above;

    assign stored_backend   = read_data[way][STATE_TOMBSTONE] ? DELETE_BACKEND : entry_backend(read_data[way]);
    assign compare_left[0]  = {7'd0, b_record[8:0]};
    assign compare_right[0] = {7'd0, read_data[way][12:4]};
    assign compare_left[1]  = {2'd0, stored_backend};
    assign compare_right[1] = {2'd0, b_record[23:10]};

    for (genvar compare = 0; compare < 2; compare++) begin : g_compare
      for (genvar level = 0; level < 5; level++) begin : g_level
        (* keep *) logic [(16 >> level)-1:0] below;
        (* keep *) logic [(16 >> level)-1:0] same;

        if (level == 0) begin : g_bits
          assign below = ~compare_left[compare] & compare_right[compare];
          assign same  = ~(compare_left[compare] ^ compare_right[compare]);
        end else begin : g_join
          for (genvar node = 0; node < (16 >> level); node++) begin : g_node
            assign below[node] = g_level[level-1].below[2*node + 1] |
                                 (g_level[level-1].same[2*node + 1] & g_level[level-1].below[2*node]);
            assign same[node]  = g_level[level-1].same[2*node + 1] & g_level[level-1].same[2*node];
          end
        end
      end
    end

    // At a distance of exactly 512 the version with bit 9 set is newer.
    assign version_high_differs = b_record[9] ^ read_data[way][13];
    assign version_low_same     = g_compare[0].g_level[4].same[0];
    assign version_low_below    = g_compare[0].g_level[4].below[0];
    assign version_newer_read   = (~(version_low_same & ~version_high_differs) &
                                   ~(version_high_differs ^ version_low_below)) |
                                  (version_low_same & version_high_differs & b_record[9]);
    assign backend_above        = g_compare[1].g_level[4].below[0];

    assign read_flags = {way_state(read_data[way], hash_signature, window_all_free, window_start, window_next, window_wraps),
                         version_newer_read | (version_low_same & ~version_high_differs & backend_above)};

    always_ff @(posedge stage_c_clk) begin
      {c_match[way], c_tombstone[way], c_freeable[way], c_room[way], c_wins[way]} <=
        b_forward[way] ? forward_flags : read_flags;
    end
  end

  always_ff @(posedge stage_c_clk) begin
    c_signature  <= hash_signature;
    c_read_entry <= b_forward[b_way] ? d_table_entry : read_data[b_way];
  end

  // DECISION
  typedef enum logic [2:0] {
    OUT_NONE,
    OUT_APPLIED,
    OUT_STALE,
    OUT_HOLD,
    OUT_DROPPED,
    OUT_BLOCKED
  } outcome_t;

  typedef enum logic [1:0] {
    AFTER_EMPTY,
    AFTER_LIVE,
    AFTER_TOMBSTONE,
    AFTER_MOVED
  } after_t;

  logic                        record_current;
  logic                        is_delete;
  logic                        is_peer;
  logic                        in_table;
  logic                        in_stash;
  logic [1:0]                  found_way;
  logic [1:0]                  room_way;
  logic                        current_tombstone;
  logic                        current_freeable;
  logic                        current_wins;
  logic                        found;
  logic                        own_freeable;
  logic                        stash_known;
  logic                        stash_applies;
  (* keep *) logic             no_way_open;
  (* keep *) logic             free_wanted;
  logic                        record_takes_free;
  outcome_t                    outcome;
  after_t                      after;
  logic                        place_table;
  logic                        place_stash;
  logic [1:0]                  place_way;
  logic [STASH_INDEX_BITS-1:0] place_entry;
  logic                        scrub_table;
  logic                        migrate;
  logic [SEQ_BITS-1:0]         tombstone_seq;

  assign record_current = b_valid & b_kind == OP_RECORD & b_current &
                          ~(b_source == 1'(PEER) & peer_drop_now);
  assign is_delete      = record_is_delete(b_record);
  assign is_peer        = b_source == 1'(PEER);
  assign tombstone_seq  = tx_next_seq[SEQ_BITS-1:0];

  always_comb begin
    found_way = 2'd3;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (c_match[way]) begin
        found_way = 2'(way);
      end
    end
    room_way = 2'd3;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (c_room[way]) begin
        room_way = 2'(way);
      end
    end
  end

  // A moving stash entry is ignored, because its table copy governs.
  assign in_table          = |c_match;
  assign in_stash          = ~in_table & b_stash_found & ~b_stash_moving;
  assign current_tombstone = in_table ? c_tombstone[found_way] : b_stash_tombstone;
  assign current_freeable  = in_table ? c_freeable[found_way] : b_stash_freeable;
  assign current_wins      = in_table ? c_wins[found_way] : b_stash_wins;
  assign found             = (in_table | in_stash) & ~current_freeable;
  assign own_freeable      = (in_table | in_stash) & current_freeable;

  always_comb begin
    outcome     = OUT_NONE;
    after       = AFTER_LIVE;
    place_table = 1'b0;
    place_way   = found_way;
    scrub_table = 1'b0;
    migrate     = 1'b0;
    case (b_kind)
      OP_RECORD: begin
        if (is_delete) begin
          after = is_peer ? AFTER_EMPTY : AFTER_TOMBSTONE;
        end
        if (found) begin
          if (current_tombstone && !is_peer && !is_delete) begin
            outcome = OUT_HOLD;
          end else if (!current_wins) begin
            outcome = OUT_STALE;
          end else begin
            outcome     = OUT_APPLIED;
            place_table = in_table;
          end
        end else if (is_peer && is_delete) begin
          outcome = OUT_APPLIED;
        end else if (own_freeable) begin
          outcome     = OUT_APPLIED;
          place_table = in_table;
        end else if (|c_room) begin
          outcome     = OUT_APPLIED;
          place_table = 1'b1;
          place_way   = room_way;
        end else if (stash_free_found) begin
          outcome     = OUT_APPLIED;
        end else begin
          outcome = is_peer ? OUT_BLOCKED : OUT_DROPPED;
        end
        if (!record_current) begin
          outcome     = OUT_NONE;
          place_table = 1'b0;
        end
      end
      OP_STASH_STEP: begin
        after = AFTER_MOVED;
        if (b_valid && b_stash_found && !b_stash_moving) begin
          if (b_stash_freeable) begin
            after       = AFTER_EMPTY;
          end else if (|c_room) begin
            migrate     = 1'b1;
            place_table = 1'b1;
            place_way   = room_way;
          end
        end
      end
      OP_TABLE_SCRUB: begin
        scrub_table = b_valid & (|(c_tombstone & c_freeable));
      end
      default: begin
      end
    endcase
  end

  // STASH WRITE
  // Of stage C only whether a way matched or has room reaches the stash
  // write and its entry. The rest is known from stage B, so the write does
  // not wait for the outcome. The two halves of the free entry choice are
  // kept nets, so that the late half stays one gate deep.
  assign stash_known       = b_stash_found & ~b_stash_moving;
  assign stash_applies     = b_stash_freeable ? ~(is_peer & is_delete) :
                             b_stash_wins & ~(b_stash_tombstone & ~is_peer & ~is_delete);
  assign no_way_open       = ~(|c_match) & ~(|c_room);
  assign free_wanted       = b_kind == OP_RECORD & ~stash_known & ~(is_peer & is_delete) & stash_free_found;
  assign record_takes_free = no_way_open & free_wanted;

  always_comb begin
    case (b_kind)
      OP_RECORD:     place_stash = record_current & ((~in_table & stash_known & stash_applies) | record_takes_free);
      OP_STASH_STEP: place_stash = b_valid & stash_known & (b_stash_freeable | (|c_room));
      default:       place_stash = 1'b0;
    endcase
  end

  assign place_entry = record_takes_free ? stash_free_index : b_stash_entry;

  // New entry for the table
  logic [ENTRY_BITS-1:0] new_entry;

  always_comb begin
    case (after)
      AFTER_LIVE:      new_entry = make_entry(c_signature, record_backend(b_record), record_version(b_record),
                                              1'b1, 1'b0, is_peer);
      AFTER_TOMBSTONE: new_entry = make_entry(c_signature, tombstone_seq, record_version(b_record),
                                              1'b0, 1'b1, 1'b0);
      AFTER_MOVED:     new_entry = make_entry(c_signature, b_stash_backend, b_stash_version,
                                              b_stash_live, b_stash_tombstone, b_stash_peer);
      default:         new_entry = '0;
    endcase
  end

  // Stash write, taken at decision time
  assign stash_write           = decide & place_stash;
  assign stash_write_index     = place_entry;
  assign stash_write_key       = record_key(b_record);
  assign stash_write_backend   = entry_backend(new_entry);
  assign stash_write_version   = entry_version(new_entry);
  assign stash_write_peer      = new_entry[STATE_PEER];
  assign stash_write_live      = new_entry[STATE_LIVE];
  assign stash_write_tombstone = new_entry[STATE_TOMBSTONE];
  assign stash_write_moving    = migrate;

  // DECISION REGISTER
  logic d_migrate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_table_write <= 1'b0;
      d_stash_write <= 1'b0;
      d_migrate     <= 1'b0;
    end else if (decide) begin
      d_table_write <= place_table | scrub_table;
      d_stash_write <= place_stash;
      d_migrate     <= migrate;
    end
  end

  logic decide_clk;

  fss_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gclk        (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    d_table_mask  <= scrub_table ? (c_tombstone & c_freeable) : (4'b0001 << place_way);
    d_table_index <= b_index[place_way];
    d_table_entry <= scrub_table ? '0 : new_entry;
    d_stash_index <= place_entry;
  end

  assign table_write       = d_table_write & (slot == 2'd2);
  assign table_write_mask  = d_table_mask;
  assign table_write_index = d_table_index;
  assign table_write_entry = d_table_entry;

  // The stash copy of a moved entry goes on the edge of the table write, so
  // a lookup reading either before or after it finds the entry.
  assign stash_clear       = d_migrate & (slot == 2'd3);
  assign stash_clear_index = d_stash_index;

  // SOURCE RETIREMENT
  always_comb begin
    source_release = 2'b00;
    source_stall   = 2'b00;
    if (decide && record_current) begin
      source_release[b_source] = outcome == OUT_APPLIED || outcome == OUT_STALE || outcome == OUT_DROPPED;
      source_stall[b_source]   = outcome == OUT_HOLD || outcome == OUT_BLOCKED;
    end
  end

  // PUSH, EVENTS AND TABLE ACCESS ACKNOWLEDGE
  logic table_access;

  assign table_access = decide & b_valid & (b_kind == OP_TABLE_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid       <= 1'b0;
      ev_learn_applied <= 1'b0;
      ev_learn_dropped <= 1'b0;
      ev_peer_applied  <= 1'b0;
      ev_stale         <= 1'b0;
      peer_retire      <= 1'b0;
      tbl_ack          <= 1'b0;
    end else begin
      push_valid       <= decide & ~is_peer & (outcome == OUT_APPLIED);
      ev_learn_applied <= decide & ~is_peer & (outcome == OUT_APPLIED);
      ev_learn_dropped <= decide & ~is_peer & (outcome == OUT_DROPPED);
      ev_peer_applied  <= decide & is_peer & (outcome == OUT_APPLIED);
      ev_stale         <= decide & (outcome == OUT_STALE);
      peer_retire      <= (decide & is_peer & (outcome == OUT_APPLIED || outcome == OUT_STALE)) | peer_drop_now;
      tbl_ack          <= table_access;
    end
  end

  assign push_rec = b_record;

  // Register reads return the entry as the decisions before them left it.
  always_comb begin
    if (!b_stash) begin
      tbl_flags = c_read_entry[3:0];
      tbl_data  = {64'd0, c_read_entry};
    end else if (b_in_range && b_stash_found) begin
      tbl_flags = {b_stash_moving, b_stash_peer, b_stash_tombstone, b_stash_live};
      tbl_data  = {record_key(b_record), b_stash_backend, b_stash_version};
    end else begin
      tbl_flags = 4'd0;
      tbl_data  = '0;
    end
  end

endmodule
