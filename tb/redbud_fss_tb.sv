// Self-checking top-level testbench of the flow-state sync unit.
`timescale 1ns/1ps
module redbud_fss_tb;
  import fss_ref_pkg::*;

  // TIMING
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;

  // First edge with learn_ready, lookup_ready and sync_rx_ready at 1, counted
  // from the first clk_core edge that samples rst_core_n high (that edge is 1).
  localparam int INIT_READY_EDGE = 260;

  localparam int CORE_ACCESS_REG_CYCLES = 16;
  localparam int REG_TIMEOUT_CYCLES = 3000;
  localparam int RESULT_LATENCY_MIN = 6;
  localparam int RESULT_LATENCY_MAX = 7;

  // Cycles from a timer's expiry to the header of the frame that it starts. A
  // replay's records are read for the check before its header.
  localparam int PROBE_HEADER_CYCLES = 8;
  localparam int REPLAY_HEADER_CYCLES_MIN = 4;
  localparam int REPLAY_HEADER_CYCLES_MAX = 16;

  // REGISTER MAP
  localparam logic [15:0] REG_ID                = 16'h000;
  localparam logic [15:0] REG_RESET_STATUS      = 16'h004;
  localparam logic [15:0] REG_REVISION          = 16'h008;
  localparam logic [15:0] REG_CONTROL           = 16'h010;
  localparam logic [15:0] REG_STATUS            = 16'h014;
  localparam logic [15:0] REG_STATUS_CLEAR      = 16'h018;
  localparam logic [15:0] REG_STASH_PEAK        = 16'h01C;
  localparam logic [15:0] REG_FRAME_TIMEOUT     = 16'h020;
  localparam logic [15:0] REG_ACK_TIMEOUT       = 16'h024;
  localparam logic [15:0] REG_REPLAY_TIMEOUT    = 16'h028;
  localparam logic [15:0] REG_DOWN_RETRIES      = 16'h02C;
  localparam logic [15:0] REG_INIT_RETRY        = 16'h030;
  localparam logic [15:0] REG_DOWN_PROBE        = 16'h034;
  localparam logic [15:0] REG_MERGE_STALL_LIMIT = 16'h038;
  localparam logic [15:0] REG_LEARN_APPLIED     = 16'h040;
  localparam logic [15:0] REG_LEARN_DROPPED     = 16'h044;
  localparam logic [15:0] REG_PEER_APPLIED      = 16'h048;
  localparam logic [15:0] REG_PEER_DROPPED      = 16'h04C;
  localparam logic [15:0] REG_RECORDS_LOST      = 16'h050;
  localparam logic [15:0] REG_FRAMES_SENT       = 16'h054;
  localparam logic [15:0] REG_FRAMES_ACCEPTED   = 16'h058;
  localparam logic [15:0] REG_FRAMES_REJECTED   = 16'h05C;
  localparam logic [15:0] REG_NAKS_SENT         = 16'h060;
  localparam logic [15:0] REG_REPLAYS           = 16'h064;
  localparam logic [15:0] REG_LOOKUPS           = 16'h068;
  localparam logic [15:0] REG_LOOKUP_HITS       = 16'h06C;
  localparam logic [15:0] REG_STALE_DROPPED     = 16'h070;
  localparam logic [15:0] REG_TABLE_SELECT      = 16'h080;
  localparam logic [15:0] REG_TABLE_FLAGS       = 16'h084;
  localparam logic [15:0] REG_TABLE_DATA0       = 16'h088;

  localparam logic [31:0] ID_VALUE = 32'h4653_5331;

  localparam int LINK_DOWN = 0;
  localparam int LINK_INIT = 1;
  localparam int LINK_UP = 2;
  localparam int LINK_HELD = 3;

  // RUN SETTINGS
  real    core_period_ns = 0.943;
  string  test_name = "random";
  int     seed = 1;
  longint watchdog_cycles = 400000;

  // CLOCKS, RESETS AND PORTS
  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 0;
  logic         rst_reg_n = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         learn_valid = 0;
  logic         learn_ready;
  logic [127:0] learn_data = '0;
  logic         lookup_valid = 0;
  logic         lookup_ready;
  logic [103:0] lookup_key = '0;
  logic         result_valid;
  logic [25:0]  result_data;
  logic         sync_tx_valid;
  logic         sync_tx_ready;
  logic [255:0] sync_tx_data;
  logic         sync_tx_last;
  logic         sync_rx_valid;
  logic         sync_rx_ready;
  logic [255:0] sync_rx_data;
  logic         sync_rx_last;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  redbud_fss dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .learn_valid   (learn_valid),
    .learn_ready   (learn_ready),
    .learn_data    (learn_data),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_key    (lookup_key),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .sync_tx_valid (sync_tx_valid),
    .sync_tx_ready (sync_tx_ready),
    .sync_tx_data  (sync_tx_data),
    .sync_tx_last  (sync_tx_last),
    .sync_rx_valid (sync_rx_valid),
    .sync_rx_ready (sync_rx_ready),
    .sync_rx_data  (sync_rx_data),
    .sync_rx_last  (sync_rx_last),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  logic peer_active = 0;

  fss_peer peer (
    .clk      (clk_core),
    .active   (peer_active),
    .tx_valid (sync_tx_valid),
    .tx_ready (sync_tx_ready),
    .tx_data  (sync_tx_data),
    .tx_last  (sync_tx_last),
    .rx_valid (sync_rx_valid),
    .rx_ready (sync_rx_ready),
    .rx_data  (sync_rx_data),
    .rx_last  (sync_rx_last)
  );

  fss_table_model model = new();
  fss_link_model  link_model = new();

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    error_log::report("bench", cycle, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  // EDGE BOOKKEEPING
  longint cycle = 0;
  int     core_low_edges = 0;     // edges that sampled rst_core_n low since it fell
  int     core_high_edges = 0;    // edges that sampled rst_core_n high since it rose
  int     reg_low_edges = 0;
  int     reg_high_edges = 0;
  bit     core_running = 0;       // out of reset and past the init, as the bench sees it
  longint core_ready_cycle = 0;
  int     core_resets = 0;
  int     learn_first_edge = 0;     // first transfers after a core reset, in edges from its release
  int     lookup_first_edge = 0;
  int     rx_first_edge = 0;
  longint rx_beats = 0;             // receive beats taken since the core reset

  // Traffic seen
  longint learns_taken = 0;
  longint lookups_taken = 0;
  longint lookup_hits_seen = 0;
  longint peer_records_delivered = 0;
  longint frames_delivered = 0;
  int     max_latency = 0;
  int     max_latency_any = 0;

  // STIMULUS QUEUES
  record_t      learn_queue[$];
  logic [103:0] lookup_queue[$];
  int           learn_gap_percent = 0;
  int           lookup_gap_percent = 0;
  bit           lookup_auto = 0;

  // Key pools for generated traffic
  logic [103:0] local_keys[$];
  logic [103:0] peer_keys[$];
  logic [9:0]   local_version[logic [103:0]];
  logic [9:0]   peer_version[logic [103:0]];

  // Expected results in order
  typedef struct {
    longint       edge_taken;
    logic [103:0] key;
    bit           waited;
    logic [25:0]  allowed[$];
  } expected_result_t;

  expected_result_t expected_results[$];
  bit lookup_waiting = 0;

  // A run that judges results itself takes them here, in order
  bit          results_to_run = 0;
  logic [25:0] results_seen[$];

  function automatic void allowed_results(logic [103:0] key, ref logic [25:0] values[$]);
    values.push_back(model.lookup(key));
    if (model.old_results.exists(key))
      foreach (model.old_results[key][i])
        if (model.old_result_live(model.old_results[key][i])) values.push_back(model.old_results[key][i].value);
    if (model.pending_peer_records.exists(key))
      foreach (model.pending_peer_records[key][i]) begin
        record_t r;
        r = model.pending_peer_records[key][i];
        values.push_back(is_delete(r) ? 26'd0 : hit_result(1'b1, r.backend, r.version));
      end
  endfunction

  function automatic string show_allowed(logic [25:0] values[$]);
    string s;
    s = "";
    foreach (values[i]) s = {s, $sformatf(" %07h", values[i])};
    return s;
  endfunction

  // Pushed records seen by the peer must follow the model's order
  bit pushes_free_order = 0;

  function automatic void check_pushed(logic [15:0] seq, record_t r);
    while (model.pushed.size() > 0 && model.pushed[0].record != r && model.pushed[0].may_be_lost)
      void'(model.pushed.pop_front());
    if (model.pushed.size() > 0 && model.pushed[0].record == r) begin
      push_t p;
      p = model.pushed.pop_front();
      model.confirm_pushes(p.index + 1);
      return;
    end
    if (pushes_free_order) return;
    if (model.pushed.size() == 0)
      fail($sformatf("block sent record %0d (key %h) that was never applied", seq, r.key));
    else
      fail($sformatf("block sent record %0d key %h backend %h version %0d, expected key %h backend %h version %0d",
                     seq, r.key, r.backend, r.version, model.pushed[0].record.key,
                     model.pushed[0].record.backend, model.pushed[0].record.version));
    foreach (model.pushed[i])
      if (model.pushed[i].record == r) begin
        for (int j = 0; j <= i; j++) void'(model.pushed.pop_front());
        break;
      end
  endfunction

  // CLOCKS
  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    void'($urandom(seed));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(3.1);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  // CORE EDGE MONITOR
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    model.tick(cycle);

    // Reset sequencing
    if (!rst_core_n) begin
      if (core_low_edges == 0) begin
        core_running = 0;
        peer_active = 0;
        expected_results.delete();
        model.reset();
        core_resets++;
        lookups_at_clear = lookups_taken;
        hits_at_clear = lookup_hits_seen;
        stash_used_seen = 0;
        stash_peak_seen = 0;
        learn_first_edge = 0;
        lookup_first_edge = 0;
        rx_first_edge = 0;
      end
      rx_beats = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) begin
        peer.block_reset();
        frames_seen_at_clear = peer.frames_seen;
        frames_delivered_at_clear = peer.frames_delivered;
        up_since_reset = 0;
      end
      core_high_edges++;
      core_low_edges = 0;
      if (learn_valid && learn_ready && learn_first_edge == 0) learn_first_edge = core_high_edges;
      if (lookup_valid && lookup_ready && lookup_first_edge == 0) lookup_first_edge = core_high_edges;
      if (sync_rx_valid && sync_rx_ready && rx_first_edge == 0) rx_first_edge = core_high_edges;
      if (sync_rx_valid && sync_rx_ready) rx_beats++;
      if (sync_rx_valid && sync_rx_ready && core_running) link_model.beat(link_held);
    end

    // Loaded at the third edge after the fall, so seen from the fourth
    if (core_low_edges >= 4) begin
      if (learn_ready || lookup_ready || sync_rx_ready)
        fail("a ready is 1 while the core is in reset");
      if (sync_tx_valid || result_valid)
        fail("sync_tx_valid or result_valid is 1 while the core is in reset");
    end
    if (core_high_edges >= 1 && core_high_edges < INIT_READY_EDGE) begin
      if (learn_ready || lookup_ready || sync_rx_ready)
        fail($sformatf("a ready is 1 at edge %0d after reset, before the init ends", core_high_edges));
      if (sync_tx_valid || result_valid)
        fail($sformatf("sync_tx_valid or result_valid is 1 at edge %0d after reset", core_high_edges));
    end
    if (core_high_edges == INIT_READY_EDGE) begin
      if (!learn_ready || !lookup_ready || !sync_rx_ready)
        fail($sformatf("ready at edge %0d after reset: learn %0b lookup %0b sync_rx %0b, all expected 1",
                       INIT_READY_EDGE, learn_ready, lookup_ready, sync_rx_ready));
      core_running = 1;
      peer_active = 1;
      core_ready_cycle = cycle;
      model.now = cycle;
      model.update_free_at = cycle;
    end

    if (core_running) begin
      // Learn transfers
      if (learn_valid && learn_ready) begin
        if (trace_link) $display("%0d learn %h", cycle, learn_data);
        learns_taken++;
        model.accept_local(record_t'(learn_data));
      end

      // Lookup transfers
      if (lookup_valid && lookup_ready) begin
        expected_result_t e;
        logic [25:0] allowed[$];
        e.edge_taken = cycle;
        e.key = lookup_key;
        e.waited = lookup_waiting;
        allowed = {};
        allowed_results(lookup_key, allowed);
        e.allowed = allowed;
        expected_results.push_back(e);
        lookups_taken++;
        lookup_waiting = 0;
      end else begin
        lookup_waiting = lookup_valid;
      end

      // Results
      if (result_valid) begin
        if (expected_results.size() == 0) begin
          fail($sformatf("result %07h with no lookup outstanding", result_data));
        end else begin
          expected_result_t e;
          int latency;
          bit found;
          e = expected_results.pop_front();
          latency = int'(cycle - e.edge_taken) - 1;
          if (latency < RESULT_LATENCY_MIN || latency > RESULT_LATENCY_MAX)
            fail($sformatf("result latency %0d for key %h", latency, e.key));
          if (!e.waited && latency > max_latency) max_latency = latency;
          if (latency > max_latency_any) max_latency_any = latency;
          found = 0;
          foreach (e.allowed[i]) if (e.allowed[i] == result_data) found = 1;
          if (results_to_run)
            results_seen.push_back(result_data);
          else if (!found)
            fail($sformatf("lookup result %07h, allowed%s, for key %h taken at cycle %0d",
                           result_data, show_allowed(e.allowed), e.key, e.edge_taken));
          if (result_data[25]) lookup_hits_seen++;
        end
      end
      while (expected_results.size() > 0 && int'(cycle - expected_results[0].edge_taken) - 1 > RESULT_LATENCY_MAX) begin
        fail($sformatf("no result for the lookup of %h taken at cycle %0d",
                       expected_results[0].key, expected_results[0].edge_taken));
        void'(expected_results.pop_front());
      end

      // Link traffic seen by the peer
      while (peer.acked_records.size() > 0) model.accept_peer(peer.acked_records.pop_front());
      while (peer.received_records.size() > 0) begin
        numbered_t n;
        n = peer.received_records.pop_front();
        check_pushed(n.seq, n.record);
      end
      while (peer.delivered_acks.size() > 0) model.set_replay_acked(peer.delivered_acks.pop_front());
      while (!merged_held && peer.delivered_merged.size() > 0) model.set_confirmed_ack(peer.delivered_merged.pop_front());
    end
    // Link traffic around a core reset belongs to the block's old state
    if (!core_running) begin
      peer.received_records.delete();
      peer.acked_records.delete();
      peer.delivered_acks.delete();
      peer.delivered_merged.delete();
    end
    while (peer.lost_records.size() > 0) model.peer_record_lost(peer.lost_records.pop_front());
    if (peer.delivered_records > peer_records_delivered) peer_records_delivered = peer.delivered_records;
    frames_delivered = peer.frames_delivered;

    if (cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      error_log::summary();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // BLOCK FRAMES
  // Headers of the frames that the block sends. The acknowledge and credit of
  // the last frame other than an init are what the 64-record step counts from.
  bit          tx_in_frame = 0;
  bit          tx_header_seen = 0;
  logic [15:0] tx_sent_ack = '0;
  logic [15:0] tx_sent_credit = '0;
  logic [15:0] tx_records_end = '0;   // end of the newest records sent
  bit          tx_records_valid = 0;
  longint      replay_frames_seen = 0;
  longint      last_replay_cycle = 0;
  longint      block_init_cycle = 0;
  bit          link_held = 0;          // LINK_HOLD written, so received beats are ignored

  // Last header other than an init, for runs that follow the credit
  longint      header_cycle = 0;
  logic [15:0] header_ack = '0;
  logic [15:0] header_credit = '0;
  longint      headers_seen = 0;

  // Peer rate watch: headers and receive beats while rate_watch is on, in
  // edges counted from its start
  bit          rate_watch = 0;
  int          rate_frame_records = 16;
  logic [15:0] rate_first_seq = '0;
  longint      rate_edges = 0;
  longint      rate_start = -1;           // last beat of the first frame with records
  longint      rate_received = 0;         // records of the frames taken at the port
  longint      rate_merged = 0;           // from the last header
  longint      rate_busy_edges = 0;       // last header while a frame's worth waited
  longint      rate_busy_merged = 0;
  longint      rate_shortfall = 0;        // worst header, with its figures
  longint      rate_short_cycle = 0;
  longint      rate_short_edges = 0;
  longint      rate_short_merged = 0;
  longint      rate_short_received = 0;
  longint      rate_lag_needed = 0;
  int          rate_ready_low = 0;        // edges in a row with sync_rx_ready low
  int          rate_ready_low_worst = 0;

  // Zero-record frames sent for a step of 64 records, counted while ack_step_check is on
  bit          ack_step_check = 0;
  longint      ack_step_frames = 0;

  function automatic void block_header(logic [255:0] head);
    logic [15:0] seq, ack, credit;
    int count;
    bit init, init_ack, nak;
    seq = head[15:0];
    count = int'(head[20:16]);
    ack = head[39:24];
    credit = head[55:40];
    init = head[56];
    init_ack = head[57];
    nak = head[58];
    if (init) begin
      block_init_cycle = cycle;
      return;
    end
    header_cycle = cycle;
    header_ack = ack;
    header_credit = credit;
    headers_seen++;
    if (count > 0) begin
      if (tx_records_valid && seq_older(seq, tx_records_end)) begin
        replay_frames_seen++;
        last_replay_cycle = cycle;
      end
      if (!tx_records_valid || seq_older(tx_records_end, 16'(seq + 16'(count)))) tx_records_end = 16'(seq + 16'(count));
      tx_records_valid = 1;
    end
    if (ack_step_check && tx_header_seen) begin
      // Two frames of the peer's may be merged while a step frame starts
      if (16'(ack - tx_sent_ack) > 16'(ACK_STEP_RECORDS + 32) || 16'(credit - tx_sent_credit) > 16'(ACK_STEP_RECORDS + 32))
        fail($sformatf("frame sent with acknowledge %0d and credit %0d, %0d and %0d records past the last frame's, a step is 64",
                       ack, credit, 16'(ack - tx_sent_ack), 16'(credit - tx_sent_credit)));
      if (count == 0 && !init_ack && !nak) begin
        if (ack_step_reached(ack, tx_sent_ack) || ack_step_reached(credit, tx_sent_credit))
          ack_step_frames++;
        else
          fail($sformatf("zero-record frame with acknowledge %0d and credit %0d, %0d and %0d records past the last frame's %0d and %0d",
                         ack, credit, 16'(ack - tx_sent_ack), 16'(credit - tx_sent_credit), tx_sent_ack, tx_sent_credit));
      end
    end
    tx_sent_ack = ack;
    tx_sent_credit = credit;
    tx_header_seen = 1;
  endfunction

  always @(posedge clk_core) begin
    if (!core_running) begin
      tx_in_frame = 0;
      tx_header_seen = 0;
      tx_records_valid = 0;
    end else if (sync_tx_valid && sync_tx_ready) begin
      if (!tx_in_frame) block_header(sync_tx_data);
      tx_in_frame = !sync_tx_last;
    end
  end

  // LINK TRACE
  bit trace_link = 0;
  initial if ($test$plusargs("trace_link")) trace_link = 1;

  always @(posedge clk_core) begin
    if (trace_link && sync_tx_valid && sync_tx_ready)
      $display("%0d tx %0b %h", cycle, sync_tx_last, sync_tx_data);
    if (trace_link && sync_rx_valid && sync_rx_ready)
      $display("%0d rx %0b %h", cycle, sync_rx_last, sync_rx_data);
  end

  bit trace_reg = 0;
  initial if ($test$plusargs("trace_reg")) trace_reg = 1;

  always @(posedge clk_reg)
    if (trace_reg) $display("%0t reg req %0b write %0b addr %h ack %0b rdata %h", $realtime, reg_req, reg_write, reg_addr, reg_ack, reg_rdata);

  // REGISTER EDGE MONITOR
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
    end
    if (reg_low_edges >= 4 && reg_ack) fail("reg_ack is 1 while the register port is in reset");
  end

  // LEARN DRIVER
  always @(posedge clk_core) begin
    if (learn_valid && learn_ready && learn_queue.size() > 0) void'(learn_queue.pop_front());
    if (learn_queue.size() > 0 && (learn_valid || $urandom_range(99) >= learn_gap_percent)) begin
      learn_valid <= 1;
      learn_data <= learn_queue[0];
    end else begin
      learn_valid <= 0;
    end
  end

  // LOOKUP DRIVER
  always @(posedge clk_core) begin
    if (lookup_valid && lookup_ready && lookup_queue.size() > 0) void'(lookup_queue.pop_front());
    if (lookup_auto && lookup_queue.size() < 4) lookup_queue.push_back(pick_lookup_key());
    if (lookup_queue.size() > 0 && (lookup_valid || $urandom_range(99) >= lookup_gap_percent)) begin
      lookup_valid <= 1;
      lookup_key <= lookup_queue[0];
    end else begin
      lookup_valid <= 0;
    end
  end

  function automatic logic [103:0] pick_lookup_key();
    int choice;
    choice = $urandom_range(99);
    if (choice < 45 && local_keys.size() > 0) return local_keys[$urandom_range(local_keys.size() - 1)];
    if (choice < 70 && peer_keys.size() > 0) return peer_keys[$urandom_range(peer_keys.size() - 1)];
    return random_key();
  endfunction

  // REGISTER PORT
  bit reg_busy = 0;
  bit reg_abort = 0;

  // Accesses are served by one process, so that each call site stays small
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          check_time;
    int          change_after;  // clk_reg cycles with reg_req high before the late values, 0 for none
    bit          late_write;
    logic [15:0] late_addr;
    logic [31:0] late_wdata;
  } reg_request_t;

  reg_request_t reg_requests[$];
  logic [31:0]  reg_results[longint];
  longint       reg_issued = 0;
  longint       reg_completed = 0;

  // The port is driven and sampled at the falling edge of clk_reg. A process
  // resumed at the rising edge can race the design's registers there.
  initial begin
    forever begin
      reg_request_t request;
      logic [31:0] rdata;
      int waited;
      bit core_was_running;
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      reg_busy = 1;
      rdata = '0;
      @(negedge clk_reg);
      core_was_running = core_running;
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      reg_req = 1;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        core_was_running &= core_running;
        if (waited == request.change_after && !reg_ack) begin
          reg_write = request.late_write;
          reg_addr = request.late_addr;
          reg_wdata = request.late_wdata;
        end
      end while (!reg_ack && waited < REG_TIMEOUT_CYCLES && !reg_abort);
      if (!reg_abort) begin
        if (!reg_ack) begin
          fail($sformatf("register access to 0x%03h not acknowledged in %0d clk_reg cycles", request.addr, waited));
        end else if (request.check_time && core_was_running && request.addr != REG_ID &&
                     request.addr != REG_RESET_STATUS && waited > CORE_ACCESS_REG_CYCLES) begin
          fail($sformatf("core register access to 0x%03h took %0d clk_reg cycles", request.addr, waited));
        end
        rdata = reg_rdata;
      end
      reg_req = 0;
      waited = 0;
      if (!reg_abort) begin
        do begin
          @(negedge clk_reg);
          waited++;
        end while (reg_ack && waited < REG_TIMEOUT_CYCLES && !reg_abort);
        if (reg_ack && !reg_abort) fail($sformatf("reg_ack stuck at 1 after the access to 0x%03h", request.addr));
      end
      reg_results[reg_completed + 1] = rdata;
      reg_completed++;
      reg_busy = 0;
    end
  end

  longint lookups_at_clear = 0;
  longint hits_at_clear = 0;

  // Highest STATUS.STASH_USED and last STASH_PEAK read since the last clear or core reset
  int     stash_used_seen = 0;
  int     stash_peak_seen = 0;

  longint frames_seen_at_clear = 0;
  longint frames_delivered_at_clear = 0;
  longint frames_delivered_at_up = 0;
  bit     up_since_reset = 0;

  // The model takes a merged number when its frame is delivered, before the
  // block has retired that frame's records. A run that decides a record
  // against that release holds the numbers back from the model meanwhile.
  bit     merged_held = 0;

  // BACKGROUND TRAFFIC
  bit learn_feed = 0;
  bit peer_feed = 0;
  int learn_feed_gap = 0;          // cycles between learns, 0 keeps learn_valid high
  int peer_feed_gap = 16;          // cycles between peer records
  int delete_percent = 10;

  initial begin
    forever begin
      @(posedge clk_core);
      if (learn_feed) begin
        if (learn_feed_gap == 0) begin
          while (learn_queue.size() < 16) learn_queue.push_back(steps::next_local_record(delete_percent));
        end else if (learn_queue.size() == 0 && $urandom_range(learn_feed_gap - 1) == 0) begin
          learn_queue.push_back(steps::next_local_record(delete_percent));
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      if (peer_feed && peer.state == PEER_UP && $urandom_range(peer_feed_gap - 1) == 0)
        steps::peer_send(steps::next_peer_record(delete_percent));
    end
  end

  // PORT SAMPLES
  // Every output at every clk_core edge from a core reset on, for runs that
  // compare two runs of one stimulus. Data that has no meaning is left out:
  // result and transmit data while their valid is low, and reg_rdata but for
  // a read's acknowledge. scan_out carries no function.
  typedef struct packed {
    logic         learn_ready;
    logic         lookup_ready;
    logic         result_valid;
    logic [25:0]  result_data;
    logic         sync_tx_valid;
    logic         sync_tx_last;
    logic [255:0] sync_tx_data;
    logic         sync_rx_ready;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
  } port_sample_t;

  bit           sampling = 0;
  port_sample_t samples[$];

  // Time of the last clk_core fall, from which a run finds the phase of the
  // two clocks at a clk_reg fall
  realtime core_fall_time = 0;

  // BENCH STEPS
  // Steps are static methods of a class, which the simulator compiles once
  // each instead of copying them into every caller.
  class steps;

    // WAITING
    static task automatic cycles(int n);
      repeat (n) @(posedge clk_core);
    endtask

    static task automatic wait_learns_taken();
      int guard;
      guard = 0;
      while ((learn_queue.size() > 0 || learn_valid) && guard < 200000) begin
        @(posedge clk_core);
        guard++;
      end
      if (guard >= 200000) fail("learn queue never drained");
    endtask

    static task automatic wait_lookups_done();
      int guard;
      guard = 0;
      while ((lookup_queue.size() > 0 || lookup_valid || expected_results.size() > 0) && guard < 100000) begin
        @(posedge clk_core);
        guard++;
      end
    endtask

    // Waits until the peer has nothing outstanding and the block has sent all it pushed
    static task automatic wait_link_quiet(int limit = 20000);
      int guard;
      guard = 0;
      while (guard < limit &&
             (peer.outstanding() > 0 || peer.beats.size() > 0 || learn_queue.size() > 0 || learn_valid ||
              model.pushes_expected() > 0 || peer.rx_expected != peer.ack_sent)) begin
        @(posedge clk_core);
        guard++;
      end
      if (guard >= limit)
        fail($sformatf("link not quiet after %0d cycles: peer outstanding %0d, pushes unseen %0d, peer unacked rx %0d",
                       limit, peer.outstanding(), model.pushes_expected(), 16'(peer.rx_expected - peer.ack_sent)));
    endtask

    static task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input bit check_time = 1);
      reg_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.check_time = check_time;
      request.change_after = 0;
      request.late_write = write;
      request.late_addr = addr;
      request.late_wdata = wdata;
      reg_submit(request, rdata);
    endtask

    // An access whose inputs the master moves to other values once reg_req
    // has been high for change_after clk_reg cycles
    static task automatic reg_access_moved(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                           input int change_after, input bit late_write,
                                           input logic [15:0] late_addr, input logic [31:0] late_wdata,
                                           output logic [31:0] rdata);
      reg_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.check_time = 1;
      request.change_after = change_after;
      request.late_write = late_write;
      request.late_addr = late_addr;
      request.late_wdata = late_wdata;
      reg_submit(request, rdata);
    endtask

    static task automatic reg_submit(input reg_request_t request, output logic [31:0] rdata);
      longint ticket;
      reg_requests.push_back(request);
      reg_issued++;
      ticket = reg_issued;
      wait (reg_completed >= ticket);
      rdata = reg_results[ticket];
      reg_results.delete(ticket);
    endtask

    static task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      reg_access(0, addr, '0, data);
    endtask

    static task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      reg_access(1, addr, data, unused);
    endtask

    static task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    static task automatic read_status(output int link, output bit out_of_sync, output int stash_used, output int replay_used);
      logic [31:0] data;
      read_status_word(data);
      link = int'(data[1:0]);
      out_of_sync = data[4];
      stash_used = int'(data[13:8]);
      replay_used = int'(data[24:16]);
    endtask

    // Every STATUS read compares the sticky bits with the model, which allows
    // either value in the window of a change that it cannot time exactly
    static task automatic read_status_word(output logic [31:0] data);
      int resets;
      longint start;
      resets = core_resets;
      start = cycle;
      reg_read(REG_STATUS, data);
      if (!data[5]) fail("STATUS.INIT_DONE reads 0");
      if (core_resets == resets && int'(data[13:8]) > stash_used_seen) stash_used_seen = int'(data[13:8]);
      if (core_resets == resets) check_sticky(data, start);
    endtask

    // The core samples a read in some cycle after start. LINK_LOST is set on
    // the edge on which a timeout takes the link down, so the word that first
    // shows the link down while the model has it up must show the bit set.
    static function automatic void check_sticky(logic [31:0] data, longint start);
      if ($isunknown(data[7:6])) fail($sformatf("STATUS 0x%08h: STASH_FULL or LINK_LOST unknown", data));
      if (data[1:0] == 2'(LINK_DOWN) && model.link_up) begin
        if (!data[7]) fail($sformatf("STATUS 0x%08h shows the link down on a timeout with LINK_LOST at 0", data));
        model.note_link_lost();
      end else if (!model.link_lost_status.allows(data[7], start)) begin
        fail($sformatf("STATUS 0x%08h: LINK_LOST reads %0b, expected %0b", data, data[7], model.link_lost_status.value));
      end
      if (!model.stash_full_allows(data[6], start))
        fail($sformatf("STATUS 0x%08h: STASH_FULL reads %0b, expected %0b", data, data[6], model.stash_full_status.value));
    endfunction

    // Both sticky bits at a point where the model knows them exactly
    static task automatic expect_sticky(bit stash_full, bit link_lost, string what);
      logic [31:0] data;
      longint start;
      start = cycle;
      read_status_word(data);
      if (!model.stash_full_status.settled(start) || model.stash_full_status.value != stash_full)
        fail($sformatf("model: %s: STASH_FULL open or %0b, the plan gives %0b", what, model.stash_full_status.value, stash_full));
      if (!model.link_lost_status.settled(start) || model.link_lost_status.value != link_lost)
        fail($sformatf("model: %s: LINK_LOST open or %0b, the plan gives %0b", what, model.link_lost_status.value, link_lost));
      if (data[6] !== stash_full) fail($sformatf("%s: STASH_FULL reads %0b, expected %0b", what, data[6], stash_full));
      if (data[7] !== link_lost) fail($sformatf("%s: LINK_LOST reads %0b, expected %0b", what, data[7], link_lost));
    endtask

    // STATUS_CLEAR with bits 6 and 7 told to the model. The core decodes the
    // write before its acknowledge is seen.
    static task automatic clear_status(logic [31:0] mask);
      longint start;
      start = cycle;
      reg_write_word(REG_STATUS_CLEAR, mask);
      if (mask[6]) model.clear_stash_full(start, cycle - 1);
      if (mask[7]) model.link_lost_status.clear(start, cycle - 1);
    endtask

    // STASH_PEAK never reads below a STASH_USED or STASH_PEAK read before it
    // and after the last clear, also while the stash changes. STATUS is read
    // first to add one more use to the bound.
    static task automatic check_stash_peak(input string what, output int peak);
      int link, stash_used, replay_used;
      bit out_of_sync;
      logic [31:0] word;
      int resets;
      read_status(link, out_of_sync, stash_used, replay_used);
      resets = core_resets;
      reg_read(REG_STASH_PEAK, word);
      peak = int'(word[5:0]);
      if (word[31:6] != 0) fail($sformatf("%s: STASH_PEAK reads 0x%08h, bits 31:6 set", what, word));
      if (peak > STASH_DEPTH) fail($sformatf("%s: STASH_PEAK %0d above the stash depth", what, peak));
      if (peak < stash_used_seen) fail($sformatf("%s: STASH_PEAK %0d below a STASH_USED of %0d read before it", what, peak, stash_used_seen));
      if (peak < stash_peak_seen) fail($sformatf("%s: STASH_PEAK %0d below a STASH_PEAK of %0d read before it", what, peak, stash_peak_seen));
      if (core_resets == resets) stash_peak_seen = peak;
    endtask

    static task automatic expect_stash_peak(int expected, string what);
      int peak;
      check_stash_peak(what, peak);
      if (peak != expected) fail($sformatf("%s: STASH_PEAK %0d, expected %0d", what, peak, expected));
    endtask

    // Restarts the bench's counts where COUNTER_CLEAR restarts the block's
    static function automatic void note_counter_clear();
      model.clear_counters();
      lookups_at_clear = lookups_taken;
      hits_at_clear = lookup_hits_seen;
      stash_used_seen = 0;
      stash_peak_seen = 0;
    endfunction

    // COUNTER_CLEAR with no stash inserts around it: STASH_PEAK restarts from
    // the use, which lies between the STASH_USED read before and after it
    static task automatic clear_with_stash(input string what, output int peak);
      int link, used_before, replay_used;
      bit out_of_sync;
      read_status(link, out_of_sync, used_before, replay_used);
      reg_write_word(REG_CONTROL, 32'h100);
      note_counter_clear();
      check_stash_peak(what, peak);
      if (peak > used_before) fail($sformatf("%s: STASH_PEAK %0d after COUNTER_CLEAR, STASH_USED %0d before it", what, peak, used_before));
    endtask

    // TABLE READS
    static task automatic read_table(input int way, input int index, output logic [3:0] flags, output logic [63:0] entry);
      logic [31:0] data0, data1, data2, data3, word;
      reg_write_word(REG_TABLE_SELECT, {20'd0, 2'(way), 10'(index)});
      reg_read(REG_TABLE_FLAGS, word);
      flags = word[3:0];
      reg_read(REG_TABLE_DATA0, data0);
      reg_read(REG_TABLE_DATA0 + 16'h4, data1);
      entry = {data1, data0};
    endtask

    static task automatic read_stash(input int index, output logic [3:0] flags, output record_t r);
      logic [31:0] data[4];
      logic [31:0] word;
      reg_write_word(REG_TABLE_SELECT, {1'b1, 25'd0, 6'(index)});
      reg_read(REG_TABLE_FLAGS, word);
      flags = word[3:0];
      for (int i = 0; i < 4; i++) reg_read(REG_TABLE_DATA0 + 16'(4 * i), data[i]);
      r = {data[3], data[2], data[1], data[0]};
    endtask

    // Compares one table entry with the model
    static task automatic check_table_entry(input int way, input int index, input string what);
      logic [3:0] flags;
      logic [63:0] entry, expected;
      slot_t s;
      read_table(way, index, flags, entry);
      s = model.table_slot[way][index];
      expected = slot_entry(s);
      if (flags != entry[3:0]) fail($sformatf("%s: TABLE_FLAGS %h differs from the entry state %h", what, flags, entry[3:0]));
      if (model.freeable(s)) begin
        if (entry[3:0] != 4'd0 && entry != expected)
          fail($sformatf("%s: way %0d index %0d holds %h, expected the freeable tombstone %h or empty", what, way, index, entry, expected));
      end else if (!s.live && !s.tomb) begin
        if (entry[3:0] != 4'd0 && !(model.scrubbed_table.exists(way * BUCKETS + index) &&
                                    entry == slot_entry(model.scrubbed_table[way * BUCKETS + index])))
          fail($sformatf("%s: way %0d index %0d holds %h, expected empty", what, way, index, entry));
      end else if (entry != expected) begin
        fail($sformatf("%s: way %0d index %0d holds %h, expected %h", what, way, index, entry, expected));
      end
    endtask

    // Checks every bucket of a key
    static task automatic check_key_buckets(input logic [103:0] key, input string what);
      for (int w = 0; w < WAYS; w++) check_table_entry(w, int'(bucket_index(key, w)), what);
    endtask

    // Compares the whole stash with the model, as a set
    static task automatic check_stash(input string what);
      logic [3:0] flags;
      record_t r;
      bit matched[STASH_DEPTH];
      int used;
      int unscrubbed;
      unscrubbed = 0;
      foreach (matched[i]) matched[i] = 0;
      used = 0;
      for (int i = 0; i < STASH_DEPTH; i++) begin
        bit found;
        read_stash(i, flags, r);
        if (flags[3]) fail($sformatf("%s: stash entry %0d still moving when idle", what, i));
        if (!flags[0] && !flags[1]) continue;
        used++;
        found = 0;
        for (int j = 0; j < STASH_DEPTH && !found; j++) begin
          slot_t s;
          s = model.stash[j];
          if (matched[j] || !(s.live || s.tomb) || s.key != r.key) continue;
          found = 1;
          matched[j] = 1;
          if (flags[2:0] != {s.peer, s.tomb, s.live} || r.backend != s.backend || r.version != s.version)
            fail($sformatf("%s: stash entry %0d key %h flags %h backend %h version %0d, expected flags %h backend %h version %0d",
                           what, i, r.key, flags, r.backend, r.version, {s.peer, s.tomb, s.live}, s.backend, s.version));
        end
        // A freeable tombstone may stay until the block rewrites it
      if (!found && flags[2:0] == 3'b010) begin
        foreach (model.scrubbed_stash[j])
          if (model.scrubbed_stash[j].key == r.key && model.scrubbed_stash[j].version == r.version &&
              model.scrubbed_stash[j].backend == r.backend) found = 1;
        if (found) unscrubbed++;
      end
      if (!found) fail($sformatf("%s: stash entry %0d holds key %h flags %h, which the model has not in the stash",
                                 what, i, r.key, flags));
      end
      for (int j = 0; j < STASH_DEPTH; j++)
        if (!matched[j] && model.slot_holds(model.stash[j]))
          fail($sformatf("%s: key %h missing from the stash", what, model.stash[j].key));
      read_stash(STASH_DEPTH, flags, r);
      if (flags != 0 || r != '0) fail($sformatf("%s: stash index %0d does not read as 0", what, STASH_DEPTH));
    endtask

    // TRAFFIC
    static task automatic learn(record_t r);
      learn_queue.push_back(r);
    endtask

    // Sends one learn and waits until it is taken and decided by the model
    static task automatic learn_now(record_t r);
      learn_queue.push_back(r);
      wait_learns_taken();
      cycles(2);
    endtask

    static task automatic lookup(logic [103:0] key);
      lookup_queue.push_back(key);
    endtask

    static task automatic peer_send(record_t r);
      model.note_peer_sent(r);
      peer.send(r);
    endtask

    static function automatic record_t new_local_record();
      logic [103:0] key;
      key = random_key();
      local_keys.push_back(key);
      local_version[key] = 10'($urandom_range(1023));
      return make_record(key, 14'($urandom_range(16382)), local_version[key]);
    endfunction

    static function automatic record_t new_peer_record();
      logic [103:0] key;
      key = random_key();
      peer_keys.push_back(key);
      peer_version[key] = 10'($urandom_range(1023));
      return make_record(key, 14'($urandom_range(16382)), peer_version[key]);
    endfunction

    // A newer version of a known local key, or a delete that removes it from the pool
    static function automatic record_t next_local_record(int delete_percent);
      int pick;
      logic [103:0] key;
      if (local_keys.size() < 8 || $urandom_range(99) < 30) return new_local_record();
      pick = $urandom_range(local_keys.size() - 1);
      key = local_keys[pick];
      local_version[key] = local_version[key] + 10'($urandom_range(1, 40));
      if ($urandom_range(99) < delete_percent) begin
        local_keys.delete(pick);
        return make_record(key, DELETE_BACKEND, local_version[key]);
      end
      return make_record(key, 14'($urandom_range(16382)), local_version[key]);
    endfunction

    static function automatic record_t next_peer_record(int delete_percent);
      int pick;
      logic [103:0] key;
      if (peer_keys.size() < 8 || $urandom_range(99) < 30) return new_peer_record();
      pick = $urandom_range(peer_keys.size() - 1);
      key = peer_keys[pick];
      peer_version[key] = peer_version[key] + 10'($urandom_range(1, 40));
      if ($urandom_range(99) < delete_percent) begin
        peer_keys.delete(pick);
        return make_record(key, DELETE_BACKEND, peer_version[key]);
      end
      return make_record(key, 14'($urandom_range(16382)), peer_version[key]);
    endfunction

    // A key not known to the model whose bucket of the way is index
    static function automatic logic [103:0] key_for_bucket(int way, int index);
      logic [103:0] key;
      int w, i;
      do begin
        key = random_key();
      end while (int'(bucket_index(key, way)) != index || model.locate(key, w, i) != 0);
      return key;
    endfunction

    // Fills table entry (way, index) with a new local key, first filling the
    // lower ways of that key so that it lands in this way.
    static task automatic occupy(int way, int index, ref logic [103:0] placed[$]);
      logic [103:0] key;
      int w, i;
      if (model.slot_holds(model.table_slot[way][index])) return;
      key = key_for_bucket(way, index);
      for (int lower = 0; lower < way; lower++) occupy(lower, int'(bucket_index(key, lower)), placed);
      learn_now(make_record(key, 14'($urandom_range(16382)), 10'($urandom_range(1023))));
      placed.push_back(key);
      if (model.locate(key, w, i) != 1 || w != way || i != index)
        fail($sformatf("placement plan: key %h did not land in way %0d index %0d", key, way, index));
    endtask

    // Fills all four buckets of a key
    static task automatic fill_buckets(logic [103:0] key, ref logic [103:0] placed[$]);
      for (int w = 0; w < WAYS; w++) occupy(w, int'(bucket_index(key, w)), placed);
    endtask

    // COUNTERS
    static task automatic read_counter(input logic [15:0] addr, output longint value);
      logic [31:0] data;
      reg_read(addr, data);
      value = longint'(data);
    endtask

    // Once idle, the block's counters must equal the model's
    // Once the block is idle its record counters equal the model's. Queued
    // peer records may still be merging, so the sums are polled for a while.
    static task automatic check_counters(input string what, input bit exact = 1);
      longint learn_applied, learn_dropped, peer_applied, peer_dropped, stale, lookups, hits;
      longint decided, lookups_first, hits_first;
      int polls;
      bit settled;
      decided = model.learn_applied + model.learn_dropped + model.peer_applied + model.peer_dropped + model.stale_dropped;
      polls = 0;
      settled = 0;
      while (!settled && polls < 20) begin
        if (polls > 0) cycles(200);
        read_counter(REG_LEARN_APPLIED, learn_applied);
        read_counter(REG_LEARN_DROPPED, learn_dropped);
        read_counter(REG_PEER_APPLIED, peer_applied);
        read_counter(REG_PEER_DROPPED, peer_dropped);
        read_counter(REG_STALE_DROPPED, stale);
        decided = model.learn_applied + model.learn_dropped + model.peer_applied + model.peer_dropped + model.stale_dropped;
        settled = (learn_applied + learn_dropped + peer_applied + peer_dropped + stale == decided);
        polls++;
      end
      if (exact) begin
        expect_equal({what, ": LEARN_APPLIED"}, learn_applied, model.learn_applied);
        expect_equal({what, ": LEARN_DROPPED"}, learn_dropped, model.learn_dropped);
        expect_equal({what, ": PEER_APPLIED"}, peer_applied, model.peer_applied);
        expect_equal({what, ": STALE_DROPPED"}, stale, model.stale_dropped);
      end
      expect_equal({what, ": PEER_DROPPED"}, peer_dropped, model.peer_dropped);
      expect_equal({what, ": records decided"}, learn_applied + learn_dropped + peer_applied + peer_dropped + stale, decided);

      // Lookups may still run: the count lies between the bench's before and after the read
      lookups_first = lookups_since_clear();
      read_counter(REG_LOOKUPS, lookups);
      if (lookups < lookups_first || lookups > lookups_since_clear())
        fail($sformatf("%s: LOOKUPS %0d, bench counted %0d to %0d", what, lookups, lookups_first, lookups_since_clear()));
      hits_first = hits_since_clear();
      read_counter(REG_LOOKUP_HITS, hits);
      if (hits < hits_first || hits > hits_since_clear() + 8)
        fail($sformatf("%s: LOOKUP_HITS %0d, bench counted %0d to %0d", what, hits, hits_first, hits_since_clear()));
    endtask

    static function automatic longint lookups_since_clear();
      return lookups_taken - lookups_at_clear;
    endfunction

    static function automatic longint hits_since_clear();
      return lookup_hits_seen - hits_at_clear;
    endfunction

    // Link counters that the peer can account for exactly on a clean link
    static task automatic check_clean_link(input string what);
      longint sent, accepted, rejected, naks, replays, lost;
      int seen_before, delivered_before;
      seen_before = peer.frames_seen;
      read_counter(REG_FRAMES_SENT, sent);
      delivered_before = peer.frames_delivered;
      read_counter(REG_FRAMES_ACCEPTED, accepted);
      read_counter(REG_FRAMES_REJECTED, rejected);
      read_counter(REG_NAKS_SENT, naks);
      read_counter(REG_REPLAYS, replays);
      read_counter(REG_RECORDS_LOST, lost);
      if (sent < longint'(seen_before) - frames_seen_at_clear || sent > longint'(peer.frames_seen) - frames_seen_at_clear)
        fail($sformatf("%s: FRAMES_SENT %0d, peer saw %0d to %0d", what, sent,
                       seen_before - frames_seen_at_clear, peer.frames_seen - frames_seen_at_clear));
      // Frames that reach the block before its link is up are dropped
      if (accepted < longint'(delivered_before) - frames_delivered_at_up ||
          accepted > longint'(peer.frames_delivered) - frames_delivered_at_clear)
        fail($sformatf("%s: FRAMES_ACCEPTED %0d, peer delivered %0d to %0d", what, accepted,
                       delivered_before - frames_delivered_at_up, peer.frames_delivered - frames_delivered_at_clear));
      expect_equal({what, ": FRAMES_REJECTED"}, rejected, 0);
      expect_equal({what, ": NAKS_SENT"}, naks, 0);
      expect_equal({what, ": REPLAYS"}, replays, 0);
      expect_equal({what, ": RECORDS_LOST"}, lost, model.records_lost);
    endtask

    // RESETS
    // The release falls half a cycle away from a clk_core edge, so that the
    // edge count to ready is exact.
    static task automatic release_core_reset();
      @(negedge clk_core);
      rst_core_n = 1;
    endtask

    static task automatic core_reset(real length_ns = RESET_MIN_NS);
      rst_core_n = 0;
      #(length_ns);
      release_core_reset();
    endtask

    // Waits for the init to end and the link to come up with the peer
    static task automatic wait_core_ready();
      int guard;
      guard = 0;
      while (!core_running && guard < 5000) begin
        @(posedge clk_core);
        guard++;
      end
      if (!core_running) fail("core never became ready after reset");
    endtask

    static task automatic wait_link(int state, int limit_reg_cycles = 4000);
      int link, stash_used, replay_used;
      bit out_of_sync;
      int polls;
      polls = 0;
      do begin
        read_status(link, out_of_sync, stash_used, replay_used);
        polls++;
      end while (link != state && polls * 12 < limit_reg_cycles);
      if (link != state) fail($sformatf("link state %0d, expected %0d", link, state));
    endtask

    // Link up on both sides: the model pushes from here on
    static task automatic link_up_both();
      int guard;
      wait_link(LINK_UP);
      guard = 0;
      while (peer.state != PEER_UP && guard < 20000) begin
        @(posedge clk_core);
        guard++;
      end
      if (peer.state != PEER_UP) fail("peer never came up");
      model.next_seq = peer.rx_expected;
      model.replay_acked = peer.rx_expected;
      model.set_link_up(1);
      link_model.came_up();
      if (!up_since_reset) frames_delivered_at_up = peer.frames_delivered;
      up_since_reset = 1;
    endtask

    // Timer settings that keep directed runs short
    static task automatic fast_timers();
      reg_write_word(REG_FRAME_TIMEOUT, 16);
      reg_write_word(REG_ACK_TIMEOUT, 24);
      reg_write_word(REG_REPLAY_TIMEOUT, 800);
      reg_write_word(REG_INIT_RETRY, 200);
    endtask

    // Power-up: both resets from an unknown start, the init, and the link
    static task automatic power_up();
      rst_core_n = 0;
      rst_reg_n = 0;
      #(RESET_MIN_NS + 10.0 * $urandom_range(3));
      @(negedge clk_reg);
      rst_reg_n = 1;
        release_core_reset();
        wait_core_ready();
        // The peer's first init has waited since the start, so it goes at the first ready edge
        if (rx_first_edge != INIT_READY_EDGE)
          fail($sformatf("first receive transfer at edge %0d, expected %0d", rx_first_edge, INIT_READY_EDGE));
        link_up_both();
      endtask

    // CHECKS SHARED BY RUNS
    static task automatic check_lookups(logic [103:0] keys[$]);
      foreach (keys[i]) lookup(keys[i]);
      wait_lookups_done();
    endtask

    static task automatic stop_traffic();
      learn_feed = 0;
      peer_feed = 0;
      lookup_auto = 0;
      wait_learns_taken();
      wait_lookups_done();
      wait_link_quiet();
      cycles(64);
    endtask

    // Sends a record from the peer at once and waits until the block has taken it
    static task automatic peer_send_now(record_t r);
      int guard;
      peer_send(r);
      guard = 0;
      while (peer.outstanding() > 0 && guard < 5000) begin
        @(posedge clk_core);
        guard++;
      end
      if (peer.outstanding() > 0) fail("peer record never acknowledged");
      cycles(8);
    endtask

    // Waits until the peer has acknowledged everything the block pushed
    static task automatic wait_pushes_acked();
      int guard;
      guard = 0;
      while ((model.pushes_expected() > 0 || peer.rx_expected != peer.ack_sent || learn_queue.size() > 0) && guard < 20000) begin
        @(posedge clk_core);
        guard++;
      end
      if (guard >= 20000) fail("pushed records never acknowledged");
      cycles(40);
    endtask

    static task automatic expect_status_link(int state, string what);
      int link, stash_used, replay_used;
      bit out_of_sync;
      read_status(link, out_of_sync, stash_used, replay_used);
      if (link != state) fail($sformatf("%s: link state %0d, expected %0d", what, link, state));
    endtask

    // Freeable tombstones that the block has not rewritten yet still count
    static task automatic expect_stash_used(int used, string what);
      int link, stash_used, replay_used;
      bit out_of_sync;
      read_status(link, out_of_sync, stash_used, replay_used);
      if (stash_used < used || stash_used > used + model.scrubbed_stash.size())
        fail($sformatf("%s: STASH_USED %0d, expected %0d to %0d", what, stash_used, used, used + model.scrubbed_stash.size()));
    endtask

    // STICKY BITS
    // Fills the stash and learns one more new key with its buckets full,
    // which is dropped and sets STASH_FULL
    static task automatic drop_on_full_stash(ref logic [103:0] placed[$]);
      logic [103:0] key;
      longint dropped_before, dropped_after;
      while (!model.stash_full()) begin
        key = random_key();
        fill_buckets(key, placed);
        learn_now(make_record(key, 14'($urandom_range(16382)), 10'($urandom_range(1023))));
      end
      key = random_key();
      fill_buckets(key, placed);
      read_counter(REG_LEARN_DROPPED, dropped_before);
      learn_now(make_record(key, 14'd5, 10'd5));
      cycles(30);
      read_counter(REG_LEARN_DROPPED, dropped_after);
      expect_equal("LEARN_DROPPED for a new key on a full stash", dropped_after - dropped_before, 1);
    endtask

    // The peer falls silent with records outstanding, so that one replay
    // timeout takes the link down and sets LINK_LOST, and then comes back
    static task automatic lose_link();
      reg_write_word(REG_REPLAY_TIMEOUT, 200);
      reg_write_word(REG_DOWN_RETRIES, 1);
      peer.go_silent();
      for (int i = 0; i < 4; i++) learn(next_local_record(0));
      wait_learns_taken();
      wait_link(LINK_DOWN, 2000);
      model.leave_up();
      peer.come_back();
      peer_send(next_peer_record(0));
      link_up_both();
      reg_write_word(REG_REPLAY_TIMEOUT, 800);
      reg_write_word(REG_DOWN_RETRIES, 4);
    endtask

    // Both sticky bits set from a quiet block, ahead of a reset
    static task automatic set_sticky_bits(string what);
      logic [103:0] placed[$];
      stop_traffic();
      cycles(200);
      model.settle();
      drop_on_full_stash(placed);
      lose_link();
      expect_sticky(1, 1, what);
    endtask

    // WORKLOAD
    // Lookups are offered every cycle, learns keep the learn queue full and the
    // peer sends a record every 16 cycles, so the table's update slots are all used.
    static task automatic run_workload();
      longint window_start, learns_start, peer_start, lookups_start;
      longint window, learns, peer_records, lookups;
      int peak;
      watchdog_cycles = 60000;
      power_up();
      peer.frame_records = 4;
      peer.frame_wait = 64;
      peer_feed_gap = 16;
      learn_feed_gap = 0;
      delete_percent = 10;
      lookup_auto = 1;
      learn_feed = 1;
      peer_feed = 1;
      cycles(3000);
      while (cycle % 4 != 0) @(posedge clk_core);
      window_start = cycle;
      learns_start = learns_taken;
      peer_start = peer.delivered_records;
      lookups_start = lookups_taken;
      cycles(16000);
      window = cycle - window_start;
      learns = learns_taken - learns_start;
      peer_records = peer.delivered_records - peer_start;
      lookups = lookups_taken - lookups_start;
      $display("workload window %0d cycles: %0d lookups, %0d learns, %0d peer records", window, lookups, learns, peer_records);
      $display("FIGURE lookup_interval_cycles %0.2f", real'(window) / real'(lookups));
      $display("FIGURE update_interval_cycles %0.2f", real'(window) / real'(learns + peer_records));
      if (peer_records * 20 < window) fail("peer traffic did not flow during the window");
      for (int i = 0; i < 4; i++) expect_sticky(0, 0, "workload in traffic");
      stop_traffic();
      check_stash_peak("workload", peak);
      check_counters("workload");
      check_clean_link("workload");
    endtask

    // TIES READ FROM THE TABLE
    // Records of the same version as a stored entry, sent long after it was
    // written, so the update unit compares them with the entry read from its
    // way and not with one it has just decided. In each way, for each backend
    // bit, one record wins on that bit while its lower bits say otherwise, and
    // one loses on it while its lower bits say otherwise; a delete meets live
    // entries with backends 14'h3ffe, 14'h1fff and a random one. The entry,
    // the lookup and, at the run's end, STALE_DROPPED must follow the version
    // rule (interface specification, section Version rule).
    typedef struct {
      logic [103:0] key;
      int           way;
      int           index;
      logic [13:0]  stored;
      logic [13:0]  backend;
      logic [9:0]   version;
    } tie_case_t;

    static task automatic check_table_ties(ref logic [103:0] placed[$], ref logic [103:0] keys[$]);
      tie_case_t cases[$];
      for (int way = 0; way < WAYS; way++) begin
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
          for (int wins = 0; wins < 2; wins++) begin
            tie_case_t c;
            logic [13:0] high, low_less, low_more, one, below_and_bit;
            one = 14'(1 << bit_index);
            below_and_bit = 14'((1 << (bit_index + 1)) - 1);
            do begin
              high = 14'($urandom_range(16383)) & ~below_and_bit;
              if (bit_index == 0) begin
                low_less = 14'd0;
                low_more = 14'd0;
              end else begin
                low_less = 14'($urandom_range(int'(one) - 2));
                low_more = 14'($urandom_range(int'(low_less) + 1, int'(one) - 1));
              end
              // The side that holds the bit has the smaller lower bits
              c.backend = wins ? (high | one | low_less) : (high | low_more);
              c.stored  = wins ? (high | low_more) : (high | one | low_less);
            end while (c.backend == DELETE_BACKEND || c.stored == DELETE_BACKEND);
            c.way = way;
            c.version = 10'($urandom_range(1023));
            cases.push_back(c);
          end
        end
        for (int stored = 0; stored < 3; stored++) begin
          tie_case_t c;
          c.way = way;
          c.stored = stored == 0 ? 14'h3ffe : stored == 1 ? 14'h1fff : 14'($urandom_range(16382));
          c.backend = DELETE_BACKEND;
          c.version = 10'($urandom_range(1023));
          cases.push_back(c);
        end
      end

      // Each key goes into an empty bucket of its way, behind keys that fill
      // its buckets in the ways below
      foreach (cases[i]) begin
        logic [103:0] key;
        int index, w, at;
        do index = $urandom_range(BUCKETS - 1); while (model.slot_holds(model.table_slot[cases[i].way][index]));
        key = key_for_bucket(cases[i].way, index);
        for (int lower = 0; lower < cases[i].way; lower++) occupy(lower, int'(bucket_index(key, lower)), placed);
        learn_now(make_record(key, cases[i].stored, cases[i].version));
        if (model.locate(key, w, at) != 1 || w != cases[i].way || at != index)
          fail($sformatf("placement plan: key %h did not land in way %0d index %0d", key, cases[i].way, index));
        cases[i].key = key;
        cases[i].index = index;
        keys.push_back(key);
      end
      cycles(30);
      foreach (cases[i]) learn(make_record(cases[i].key, cases[i].backend, cases[i].version));
      wait_learns_taken();
      cycles(30);

      foreach (cases[i]) begin
        tie_case_t c;
        slot_t s;
        logic [3:0] flags;
        logic [63:0] entry, expected;
        bit record_above;
        c = cases[i];
        record_above = c.backend > c.stored;
        s = model.table_slot[c.way][c.index];
        if (record_above ? !(c.backend == DELETE_BACKEND ? s.tomb : (s.live && s.backend == c.backend))
                        : !(s.live && s.backend == c.stored))
          fail($sformatf("model: tie case %0d in way %0d, record backend %h on stored backend %h, ends live %0d tomb %0d backend %h",
                         i, c.way, c.backend, c.stored, s.live, s.tomb, s.backend));
        read_table(c.way, c.index, flags, entry);
        expected = slot_entry(s);
        if (!(entry == expected || (model.freeable(s) && entry[3:0] == 4'd0)))
          fail($sformatf("tie of equal versions read from way %0d: record backend %h on stored backend %h, version %0d, left state %h backend %h, expected state %h backend %h (the %s)",
                         c.way, c.backend, c.stored, c.version, entry[3:0], entry[27:14], expected[3:0], expected[27:14],
                         record_above ? "record" : "stored entry"));
      end
      check_lookups(keys);
    endtask

    // TABLE
    static task automatic run_table();
      logic [103:0] placed[$];
      logic [103:0] keys[$];
      logic [103:0] key;
      int way, index;
      watchdog_cycles = 200000;
      power_up();
      fast_timers();
      lookup_gap_percent = 60;

      // Placement in every way
      occupy(3, $urandom_range(BUCKETS - 1), placed);
      occupy(2, $urandom_range(BUCKETS - 1), placed);
      cycles(40);
      foreach (placed[i]) begin
        void'(model.locate(placed[i], way, index));
        check_table_entry(way, index, $sformatf("placement of key %0d", i));
      end
      check_key_buckets(placed[0], "buckets of the first key");
      check_lookups(placed);

      // Replace, stale and tie
      key = random_key();
      keys.push_back(key);
      learn_now(make_record(key, 14'd100, 10'd10));
      learn_now(make_record(key, 14'd50, 10'd11));
      learn_now(make_record(key, 14'd40, 10'd11));
      learn_now(make_record(key, 14'd60, 10'd11));
      learn_now(make_record(key, 14'd60, 10'd11));
      learn_now(make_record(key, 14'd70, 10'd10));
      cycles(30);
      check_lookups(keys);
      check_key_buckets(key, "replace and stale");

      // Ties compared with entries read from every way
      check_table_ties(placed, keys);

      // Version distance of 512 in both directions, and the wrap
      begin
        logic [9:0] first[6] = '{10'd100, 10'd612, 10'd300, 10'd812, 10'd1020, 10'd3};
        logic [9:0] second[6] = '{10'd612, 10'd100, 10'd812, 10'd300, 10'd3, 10'd1020};
        logic [9:0] newest[6] = '{10'd612, 10'd612, 10'd812, 10'd812, 10'd3, 10'd3};
        for (int i = 0; i < 6; i++) begin
          key = random_key();
          keys.push_back(key);
          learn_now(make_record(key, 14'd7, first[i]));
          learn_now(make_record(key, 14'd8, second[i]));
        end
        cycles(30);
        for (int i = 0; i < 6; i++) begin
          logic [25:0] expected;
          expected = model.lookup(keys[keys.size() - 6 + i]);
          if (expected[9:0] != newest[i])
            fail($sformatf("model: version compare case %0d gives %0d", i, expected[9:0]));
          check_key_buckets(keys[keys.size() - 6 + i], $sformatf("version distance case %0d", i));
        end
        check_lookups(keys);
      end

      // Deletes leave tombstones until the peer confirms them
      peer.freeze_merged();
      reg_write_word(REG_REPLAY_TIMEOUT, 60000);
      key = random_key();
      keys.push_back(key);
      learn_now(make_record(key, 14'd9, 10'd20));
      learn_now(make_record(key, DELETE_BACKEND, 10'd20));
      cycles(30);
      check_key_buckets(key, "tombstone of a live key");
      key = random_key();
      keys.push_back(key);
      learn_now(make_record(key, DELETE_BACKEND, 10'd5));
      cycles(30);
      check_key_buckets(key, "tombstone of an absent key");
      key = random_key();
      keys.push_back(key);
      learn_now(make_record(key, 14'd9, 10'd30));
      learn_now(make_record(key, DELETE_BACKEND, 10'd29));
      learn_now(make_record(key, DELETE_BACKEND, 10'd31));
      learn_now(make_record(key, DELETE_BACKEND, 10'd31));
      cycles(30);
      check_key_buckets(key, "delete stale, then newer");
      check_lookups(keys);

      peer.thaw_merged();
      reg_write_word(REG_REPLAY_TIMEOUT, 800);
      wait_pushes_acked();
      cycles(200);
      for (int i = keys.size() - 3; i < keys.size(); i++) check_key_buckets(keys[i], "tombstone after the acknowledge");
      check_lookups(keys);
      check_lookups(placed);

      stop_traffic();
      check_counters("table");
      check_clean_link("table");
      expect_sticky(0, 0, "stale, replaced and placed records");
    endtask

    // STASH
    // A stash key whose buckets in the given ways no other stash key shares
    static task automatic pick_mover(logic [103:0] stash_keys[$], int way, output logic [103:0] mover, output int index,
                              input int second_way = -1);
      foreach (stash_keys[i]) begin
        bit shared;
        int w, at;
        if (model.locate(stash_keys[i], w, at) != 2) continue;
        shared = 0;
        foreach (stash_keys[j]) begin
          if (j == i || model.locate(stash_keys[j], w, at) != 2) continue;
          if (bucket_index(stash_keys[j], way) == bucket_index(stash_keys[i], way)) shared = 1;
          if (second_way >= 0 && bucket_index(stash_keys[j], second_way) == bucket_index(stash_keys[i], second_way)) shared = 1;
        end
        if (!shared) begin
          mover = stash_keys[i];
          index = int'(bucket_index(mover, way));
          return;
        end
      end
      fail("no stash key with buckets of its own");
    endtask

    // A version newer than the one the model holds for a live key
    static function automatic logic [9:0] newer_version(logic [103:0] key);
      int where, way, index;
      where = model.locate(key, way, index);
      if (where == 0) return 10'($urandom_range(1023));
      return model.get_slot(where, way, index).version + 10'd1;
    endfunction

    // Deletes the key in a table entry with a newer version
    static task automatic free_entry(int way, int index);
      slot_t s;
      s = model.table_slot[way][index];
      if (!s.live) fail("free_entry: the entry is not live");
      learn_now(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
    endtask

    static task automatic run_stash();
      logic [103:0] placed[$];
      logic [103:0] stash_keys[$];
      logic [103:0] key;
      int way, index, peak;
      watchdog_cycles = 500000;
      power_up();
      fast_timers();
      lookup_gap_percent = 70;

      // Fill the stash. Versions from 256 to 511 let every entry be rewritten
      // below with the complement of its version, which is then the newer.
      for (int i = 0; i < STASH_DEPTH; i++) begin
        key = random_key();
        fill_buckets(key, placed);
        learn_now(make_record(key, 14'($urandom_range(1, 16382)), {2'b01, 8'($urandom_range(255))}));
        stash_keys.push_back(key);
        if (model.locate(key, way, index) != 2) fail("stash plan: key did not go to the stash");
        if (i == 29) expect_stash_peak(model.stash_peak, "stash filling");
      end
      cycles(40);
      expect_stash_used(STASH_DEPTH, "stash filled");
      expect_stash_peak(STASH_DEPTH, "stash filled");
      expect_sticky(0, 0, "stash filled to its depth with no new key beyond it");
      check_stash("stash filled");
      check_lookups(stash_keys);

      // Every stash entry rewritten with every backend and version bit inverted
      foreach (stash_keys[i]) begin
        slot_t s;
        if (model.locate(stash_keys[i], way, index) != 2) fail("stash plan: key left the stash");
        s = model.stash[index];
        learn(make_record(s.key, ~s.backend, ~s.version));
      end
      wait_learns_taken();
      cycles(40);
      check_stash("stash entries inverted");
      check_lookups(stash_keys);

      // Stash full: a local record for a new key is dropped
      begin
        longint dropped;
        longint start;
        key = random_key();
        fill_buckets(key, placed);
        start = cycle;
        learn_now(make_record(key, 14'd5, 10'd5));
        if (cycle - start > 16) fail("learn port stalled on a full stash");
        cycles(30);
        read_counter(REG_LEARN_DROPPED, dropped);
        expect_equal("LEARN_DROPPED after a new key on a full stash", dropped, 1);
        check_lookups('{key});
        expect_sticky(1, 0, "learn dropped on a full stash");
        clear_status(32'h40);
        expect_sticky(0, 0, "STATUS_CLEAR after a dropped learn");
      end

      // Holes left by peer deletes read back as free entries
      for (int i = 0; i < 3; i++) peer_send_now(make_record(stash_keys[6 + 7 * i], DELETE_BACKEND, newer_version(stash_keys[6 + 7 * i])));
      cycles(40);
      expect_stash_used(model.stash_used(), "stash with holes");
      expect_stash_peak(STASH_DEPTH, "stash with holes");
      reg_write_word(REG_STASH_PEAK, 32'h0);
      expect_stash_peak(STASH_DEPTH, "stash with holes, written with 0");
      check_stash("stash with holes");

      // Free six stash entries: the tombstones go once the peer confirms them
      for (int i = 0; i < 6; i++) learn_now(make_record(stash_keys[i], DELETE_BACKEND, newer_version(stash_keys[i])));
      wait_pushes_acked();
      cycles(300);
      model.settle();
      expect_stash_used(model.stash_used(), "stash after six deletes");
      check_stash("stash after six deletes");
      for (int i = 0; i < 6; i++) void'(stash_keys.pop_front());

      // A learn and a peer record of one new key, one update apart, with its
      // buckets full: the key must be stored once. The learn is the newer, so
      // it is applied and pushed in either order.
      peer.frame_wait = 0;
      for (int offset = 0; offset < 6; offset++) begin
        key = random_key();
        fill_buckets(key, placed);
        stash_keys.push_back(key);
        if (offset < 3) begin
          longint delivered;
          delivered = peer.delivered_records;
          peer_send(make_record(key, 14'd20, 10'd5));
          wait (peer.delivered_records > delivered);
          cycles(offset * 3);
          learn(make_record(key, 14'd10, 10'd6));
        end else begin
          learn(make_record(key, 14'd10, 10'd6));
          cycles((offset - 3) * 3);
          peer_send(make_record(key, 14'd20, 10'd5));
        end
        wait_learns_taken();
        wait_link_quiet();
        cycles(60);
        check_lookups('{key});
        if (model.lookup(key) != hit_result(1'b0, 14'd10, 10'd6)) fail("model: learn and peer record of one key");
      end
      peer.frame_wait = 16;
      cycles(100);
      model.settle();
      expect_stash_used(model.stash_used(), "stash after learn and peer record pairs");
      check_stash("learn and peer record of one new key");
      clear_with_stash("stash partly used", peak);

      // Fill the stash again
      while (!model.stash_full()) begin
        key = random_key();
        fill_buckets(key, placed);
        learn_now(make_record(key, 14'($urandom_range(16382)), 10'($urandom_range(1023))));
        stash_keys.push_back(key);
      end
      wait_pushes_acked();

      // Stash tombstones: a confirmed one is reused by a new key, an
      // unconfirmed one is neither reused nor re-learned
      begin
        logic [103:0] confirmed, unconfirmed, newcomer, dropped_key;
        longint dropped_before, dropped_after;
        logic [3:0] flags;
        record_t r;

        // Unconfirmed tombstone in stash entry 34, when that holds a live key
        read_stash(34, flags, r);
        unconfirmed = r.key;
        if (!flags[0] || model.locate(unconfirmed, way, index) != 2) unconfirmed = stash_keys[stash_keys.size() - 2];
        confirmed = stash_keys[stash_keys.size() - 1];
        if (confirmed == unconfirmed) confirmed = stash_keys[stash_keys.size() - 2];
        learn_now(make_record(confirmed, DELETE_BACKEND, newer_version(confirmed)));

        // The unconfirmed delete takes the release point itself as its
        // sequence number, with bit 3 of it set
        while (!model.next_seq[3]) learn_now(make_record(placed[0], 14'd9, newer_version(placed[0])));
        wait_pushes_acked();
        cycles(60);
        peer.freeze_merged();
        learn_now(make_record(unconfirmed, DELETE_BACKEND, newer_version(unconfirmed)));
        wait_link_quiet();
        newcomer = random_key();
        fill_buckets(newcomer, placed);
        learn_now(make_record(newcomer, 14'd61, 10'd61));
        read_counter(REG_LEARN_DROPPED, dropped_before);
        dropped_key = random_key();
        fill_buckets(dropped_key, placed);
        learn_now(make_record(dropped_key, 14'd62, 10'd62));
        learn(make_record(unconfirmed, 14'd63, 10'd0));
        wait_learns_taken();
        cycles(100);
        read_counter(REG_LEARN_DROPPED, dropped_after);
        expect_equal("LEARN_DROPPED with only an unconfirmed stash tombstone free", dropped_after - dropped_before, 1);
        expect_sticky(1, 0, "learn dropped beside an unconfirmed stash tombstone");
        clear_status(32'h40);
        expect_sticky(0, 0, "re-learn held on its own tombstone");
        check_lookups('{newcomer, dropped_key, unconfirmed, confirmed});
        check_stash("stash tombstones confirmed and not");
        peer.thaw_merged();
        wait_pushes_acked();
        cycles(60);
        check_lookups('{unconfirmed});
        stash_keys.push_back(newcomer);
      end

      // The same across the wrap of the 14-bit sequence field in tombstones.
      // Replacements of one table key carry the sequence number to just below
      // 2^14, and the release point stays there while the numbers wrap.
      begin
        logic [103:0] unconfirmed, newcomer;
        logic [9:0] version;
        logic [3:0] flags;
        record_t r;
        longint dropped_before, dropped_after;
        int updates;
        key = placed[0];
        version = newer_version(key);
        updates = int'(16'h3FF8 - model.next_seq);
        for (int i = 0; i < updates; i++) learn(make_record(key, 14'(i % 16000), version + 10'(i)));
        wait_learns_taken();
        wait_pushes_acked();
        cycles(60);
        peer.freeze_merged();
        newcomer = random_key();
        fill_buckets(newcomer, placed);
        while (model.next_seq < 16'h4002) learn_now(make_record(key, 14'd9, newer_version(key)));
        // Unconfirmed tombstone in stash entry 32, when that holds a live key
        read_stash(32, flags, r);
        unconfirmed = r.key;
        if (!flags[0] || model.locate(unconfirmed, way, index) != 2)
          foreach (stash_keys[i])
            if (model.locate(stash_keys[i], way, index) == 2 && model.stash[index].live) unconfirmed = stash_keys[i];
        learn_now(make_record(unconfirmed, DELETE_BACKEND, newer_version(unconfirmed)));
        if (!model.stash_full() || model.confirmed_ack[13:0] <= model.next_seq[13:0])
          fail($sformatf("wrap plan: release point %0d and next record %0d do not wrap with the stash full",
                         model.confirmed_ack, model.next_seq));
        read_counter(REG_LEARN_DROPPED, dropped_before);
        learn_now(make_record(newcomer, 14'd71, 10'd71));
        learn(make_record(unconfirmed, 14'd72, 10'd0));
        wait_learns_taken();
        cycles(100);
        read_counter(REG_LEARN_DROPPED, dropped_after);
        expect_equal("LEARN_DROPPED across the wrap with only an unconfirmed stash tombstone free",
                     dropped_after - dropped_before, 1);
        check_lookups('{newcomer, unconfirmed});
        check_stash("unconfirmed stash tombstone across the wrap");
        peer.thaw_merged();
        wait_pushes_acked();
        cycles(60);
        check_lookups('{unconfirmed});
      end

      // A blocked peer record gets room from a migration before the stall limit:
      // its retries leave idle slots, so the stash entry beside it can move.
      begin
        logic [103:0] mover, blocked;
        int mover_index;
        longint dropped;
        int link, stash_used, replay_used;
        bit out_of_sync;
        slot_t s;
        pick_mover(stash_keys, 1, mover, mover_index);
        blocked = random_key();
        fill_buckets(blocked, placed);
        wait_pushes_acked();
        clear_status(32'h40);
        s = model.table_slot[1][mover_index];
        peer_send(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
        peer_send(make_record(blocked, 14'd44, 10'd4));
        wait_link_quiet();
        check_counters("blocked peer record with room made by a migration", 0);
        check_lookups('{blocked, mover, s.key});
        read_counter(REG_PEER_DROPPED, dropped);
        expect_equal("PEER_DROPPED after a migration made room", dropped, 0);
        read_status(link, out_of_sync, stash_used, replay_used);
        if (out_of_sync) fail("OUT_OF_SYNC set although a migration made room");
        begin
          logic [31:0] word;
          read_status_word(word);
          if (!word[6]) fail("STASH_FULL reads 0 after a peer record that waited for a migration");
        end
        model.settle();
        check_key_buckets(mover, "stash key moved to make room");
        check_key_buckets(blocked, "blocked peer record applied");
        stash_keys.push_back(blocked);
      end

      // The same for three blocked peer records and three stash keys whose
      // ways are freed, one of them the key in stash entry 28, because each
      // entry has its own term in the free-entry search. Learns every 16
      // cycles take every other slot between the retries. They update a table
      // key until the peer records are blocked, and then name a new key with
      // its buckets full. A migration is followed by a retry, which is decided
      // in the cycle after the stash entry is cleared and must take the entry
      // ahead of the learns.
      begin
        logic [103:0] movers[$], candidates[$], blocked[$], newcomer, key_try;
        int mover_ways[$], mover_indices[$], new_learns;
        logic [3:0] flags;
        record_t r;
        longint delivered, dropped_before, dropped_after, dropped;
        int link, stash_used, replay_used, sharing;
        bit out_of_sync, blocking, clash;
        logic [9:0] version;
        if (!model.stash_full()) fail("stash plan: stash not full before the learns beside blocked records");

        // Movers: the key in stash entry 28 first, then others, each with a
        // bucket that no other stash key shares and that holds a live entry
        read_stash(28, flags, r);
        candidates.push_back(r.key);
        foreach (stash_keys[i]) if (stash_keys[i] != r.key) candidates.push_back(stash_keys[i]);
        foreach (candidates[i]) begin
          int at;
          bit chosen;
          if (movers.size() == 3 || model.locate(candidates[i], way, at) != 2) continue;
          chosen = 0;
          for (int w = 0; w < WAYS && !chosen; w++) begin
            index = int'(bucket_index(candidates[i], w));
            sharing = 0;
            foreach (model.stash[j])
              if (model.slot_holds(model.stash[j]) && int'(bucket_index(model.stash[j].key, w)) == index) sharing++;
            foreach (mover_ways[j]) if (mover_ways[j] == w && mover_indices[j] == index) sharing++;
            if (sharing == 1 && model.table_slot[w][index].live) begin
              movers.push_back(candidates[i]);
              mover_ways.push_back(w);
              mover_indices.push_back(index);
              chosen = 1;
            end
          end
        end
        if (movers.size() != 3) fail("stash plan: fewer than three stash keys with a bucket of their own");
        for (int n = 0; n < 4; n++) begin
          do begin
            key_try = random_key();
            clash = 0;
            foreach (mover_indices[i]) if (int'(bucket_index(key_try, mover_ways[i])) == mover_indices[i]) clash = 1;
          end while (clash);
          fill_buckets(key_try, placed);
          if (n < 3) blocked.push_back(key_try);
          else newcomer = key_try;
        end
        wait_pushes_acked();
        read_counter(REG_LEARN_DROPPED, dropped_before);
        version = newer_version(placed[1]);
        new_learns = 0;
        blocking = 0;
        delivered = peer.delivered_records;
        fork
          for (int i = 0; i < 160; i++) begin
            if (blocking) begin
              learn(make_record(newcomer, 14'(500 + i), 10'(100 + i)));
              new_learns++;
            end else begin
              learn(make_record(placed[1], 14'(500 + i), version + 10'(i)));
            end
            cycles(16);
          end
          begin
            slot_t s;
            cycles(64);
            foreach (mover_indices[i]) begin
              s = model.table_slot[mover_ways[i]][mover_indices[i]];
              peer_send(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
            end
            foreach (blocked[i]) peer_send(make_record(blocked[i], 14'(46 + i), 10'd4));
            wait (peer.delivered_records >= delivered + 6);
            cycles(60);
            blocking = 1;
          end
        join
        wait_learns_taken();
        wait_link_quiet();
        cycles(100);
        read_counter(REG_LEARN_DROPPED, dropped_after);
        expect_equal("LEARN_DROPPED for a new key learned while migrations made room for blocked peer records",
                     dropped_after - dropped_before, new_learns);
        read_counter(REG_PEER_DROPPED, dropped);
        expect_equal("PEER_DROPPED with learns beside the blocked peer records", dropped, 0);
        read_status(link, out_of_sync, stash_used, replay_used);
        if (out_of_sync) fail("OUT_OF_SYNC set although migrations made room ahead of the learns");
        model.settle();
        check_lookups(blocked);
        check_lookups(movers);
        check_lookups('{newcomer});
        foreach (movers[i]) check_key_buckets(movers[i], "stash key moved beside learns of a new key");
        check_stash("blocked peer records and learns of a new key after migrations");
        clear_status(32'h40);
        expect_sticky(0, 0, "STATUS_CLEAR once migrations made room");
        foreach (blocked[i]) stash_keys.push_back(blocked[i]);
      end

      // A stash key with two empty ways and no records for a while is moved exactly once
      begin
        logic [103:0] mover;
        int index_one, index_three;
        slot_t s;
        pick_mover(stash_keys, 1, mover, index_one, 3);
        index_three = int'(bucket_index(mover, 3));
        s = model.table_slot[1][index_one];
        peer_send(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
        s = model.table_slot[3][index_three];
        peer_send(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
        wait_link_quiet();
        cycles(200);
        model.settle();
        check_key_buckets(mover, "stash key with two empty ways");
      end

      // Migrations one at a time, each key looked up in every lookup slot
      // while its entry moves: no lookup may miss
      lookup_gap_percent = 0;
      for (int round = 0; round < 4; round++) begin
        logic [103:0] mover;
        int mover_index;
        pick_mover(stash_keys, 2, mover, mover_index);
        for (int i = 0; i < 400; i++) lookup(mover);
        free_entry(2, mover_index);
        wait_pushes_acked();
        wait_lookups_done();
        cycles(100);
        model.settle();
        if (model.locate(mover, way, index) != 1) fail("model: stash entry did not migrate");
        check_key_buckets(mover, "migrated key");
        check_lookups('{mover});
      end
      expect_stash_used(model.stash_used(), "stash after the migrations");
      lookup_gap_percent = 70;

      // An update of a stash key while it migrates
      begin
        logic [103:0] mover;
        int mover_index;
        pick_mover(stash_keys, 3, mover, mover_index);
        free_entry(3, mover_index);
        for (int i = 0; i < 40; i++) begin
          learn(make_record(mover, 14'(200 + i), 10'(300 + i)));
          lookup(mover);
          cycles(6);
        end
        wait_learns_taken();
        wait_pushes_acked();
        cycles(200);
        model.settle();
        check_key_buckets(mover, "key updated while it migrated");
        check_lookups('{mover});
      end
      check_lookups(stash_keys);

      // Every stash entry moves back while its key is updated and looked up
      begin
        logic [103:0] movers[$];
        record_t frees[$];
        model.settle();
        model.plan_migrations(movers, frees);
        lookup_gap_percent = 0;
        foreach (frees[i]) begin
          peer_send(frees[i]);
          learn(make_record(movers[i], 14'($urandom_range(16382)), newer_version(movers[i]) + 10'd5));
          for (int j = 0; j < 6; j++) lookup(movers[$urandom_range(movers.size() - 1)]);
          cycles(12);
        end
        for (int round = 0; round < 3; round++)
          foreach (movers[i]) begin
            learn(make_record(movers[i], 14'($urandom_range(16382)), newer_version(movers[i]) + 10'd5));
            lookup(movers[i]);
            cycles(10);
          end
        wait_learns_taken();
        wait_link_quiet();
        wait_lookups_done();
        cycles(400);
        model.settle();
        foreach (movers[i]) check_key_buckets(movers[i], "stash entry moved while updated");
        check_stash("after every stash entry moved");
        check_lookups(movers);
        lookup_gap_percent = 70;
      end

      // STASH_PEAK keeps the full stash of the refill after the migrations.
      // After a clear it is read while three stash keys are learned, and
      // once more after the peer has deleted them.
      begin
        logic [103:0] burst[$];
        int link, stash_used, replay_used, racing;
        bit out_of_sync;
        read_status(link, out_of_sync, stash_used, replay_used);
        if (stash_used >= STASH_DEPTH) fail("stash plan: stash still full after the migrations");
        expect_stash_peak(STASH_DEPTH, "stash emptied by migrations");
        clear_with_stash("stash after the migrations", peak);
        for (int i = 0; i < 3; i++) begin
          key = random_key();
          fill_buckets(key, placed);
          burst.push_back(key);
        end
        fork
          foreach (burst[i]) begin
            learn(make_record(burst[i], 14'(90 + i), 10'd9));
            cycles(150);
          end
          for (int i = 0; i < 3; i++) check_stash_peak("read while stash keys are learned", racing);
        join
        wait_learns_taken();
        cycles(20);
        foreach (burst[i]) begin
          if (model.locate(burst[i], way, index) != 2) fail("stash plan: burst key did not go to the stash");
          peer_send_now(make_record(burst[i], DELETE_BACKEND, 10'd10));
        end
        expect_stash_used(model.stash_used(), "stash after the burst");
        expect_stash_peak(peak + 3, "burst of three stash keys");
      end

      stop_traffic();
      check_counters("stash", 0);
    endtask

    // LINK
    static task automatic run_link();
      longint count_before, count_after, start;
      int link, stash_used, replay_used, max_replay_used;
      bit out_of_sync;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      reg_write_word(REG_REPLAY_TIMEOUT, 400);
      lookup_auto = 1;
      lookup_gap_percent = 50;

      // Clean exchange both ways
      for (int i = 0; i < 64; i++) begin
        learn(next_local_record(10));
        peer_send(next_peer_record(10));
        cycles(6);
      end
      wait_link_quiet();
      cycles(100);
      check_counters("clean exchange");
      check_clean_link("clean exchange");
      if (16'(peer.block_credit - peer.block_ack) != 16'(MERGE_QUEUE_RECORDS))
        fail($sformatf("idle block grants credit %0d beyond its acknowledge, expected %0d",
                       16'(peer.block_credit - peer.block_ack), MERGE_QUEUE_RECORDS));

      // Faults toward the block: each frame is dropped whole and answered with a nak
      peer.frame_records = 4;
      peer.frame_wait = 2;
      read_counter(REG_FRAMES_REJECTED, count_before);
      peer.lose_tx = 1;
      for (int i = 0; i < 8; i++) peer_send(next_peer_record(0));
      wait_link_quiet();
      peer.duplicate_tx = 1;
      for (int i = 0; i < 4; i++) peer_send(next_peer_record(0));
      wait_link_quiet();
      peer.truncate_tx = 1;
      for (int i = 0; i < 4; i++) peer_send(next_peer_record(0));
      wait_link_quiet();
      peer.overlong_tx = 1;
      for (int i = 0; i < 3; i++) peer_send(next_peer_record(0));
      wait_link_quiet();
      peer.wrong_seq_tx = 1;
      for (int i = 0; i < 4; i++) peer_send(next_peer_record(0));
      wait_link_quiet();
      read_counter(REG_FRAMES_REJECTED, count_after);
      if (count_after - count_before < 4) fail($sformatf("FRAMES_REJECTED rose by %0d over five faulty frames", count_after - count_before));
      check_counters("faults toward the block");

      // Faults toward the peer: a lost frame is replayed
      read_counter(REG_REPLAYS, count_before);
      peer.lose_rx = 1;
      for (int i = 0; i < 24; i++) learn(next_local_record(0));
      wait_link_quiet();
      read_counter(REG_REPLAYS, count_after);
      if (count_after == count_before) fail("no replay after a frame to the peer was lost");

      // Ready held low, then random ready and gaps
      peer.ready_low_cycles = 300;
      for (int i = 0; i < 20; i++) learn(next_local_record(10));
      wait_link_quiet();
      peer.ready_percent = 40;
      peer.gap_percent = 40;
      for (int i = 0; i < 60; i++) begin
        learn(next_local_record(10));
        peer_send(next_peer_record(10));
        cycles(5);
      end
      wait_link_quiet();
      peer.ready_percent = 100;
      peer.gap_percent = 0;

      // Small credit from the peer, from a restart of the link on
      peer.credit_window = 6;
      reg_write_word(REG_CONTROL, 32'h4);
      model.leave_up();
      link_up_both();
      for (int i = 0; i < 40; i++) learn(next_local_record(10));
      wait_link_quiet();
      peer.credit_window = 256;
      peer.send_update();
      check_counters("ready and credit");

      // Acknowledge carried by an out-of-sequence frame
      reg_write_word(REG_REPLAY_TIMEOUT, 60000);
      peer.ack_delay = 1000000;
      peer.ack_every = 1000000;
      read_counter(REG_REPLAYS, count_before);
      for (int i = 0; i < 10; i++) learn(next_local_record(0));
      wait_learns_taken();
      start = cycle;
      while (model.pushed.size() > 0 && cycle - start < 2000) @(posedge clk_core);
      cycles(20);
      read_status(link, out_of_sync, stash_used, replay_used);
      expect_equal("REPLAY_USED before the acknowledge", replay_used, 10);
      peer.wrong_seq_tx = 1;
      peer_send(next_peer_record(0));
      cycles(200);
      read_status(link, out_of_sync, stash_used, replay_used);
      expect_equal("REPLAY_USED after an out-of-sequence frame carried the acknowledge", replay_used, 0);
      read_counter(REG_REPLAYS, count_after);
      expect_equal("REPLAYS while the acknowledge came on an out-of-sequence frame", count_after, count_before);
      peer.ack_delay = 24;
      peer.ack_every = 64;
      reg_write_word(REG_REPLAY_TIMEOUT, 800);
      wait_link_quiet();

      // A late copy of the peer's init_ack arrives after software took the
      // link down: no record may be accepted twice
      peer.capture_init_ack = 1;
      reg_write_word(REG_CONTROL, 32'h4);
      model.leave_up();
      link_up_both();
      for (int i = 0; i < 10; i++) begin
        learn(next_local_record(0));
        peer_send(next_peer_record(0));
        cycles(8);
      end
      wait_link_quiet();
      peer.go_quiet();
      cycles(40);
      reg_write_word(REG_CONTROL, 32'h2);
      model.leave_up();
      peer.send_captured();
      link_up_both();
      for (int i = 0; i < 10; i++) begin
        learn(next_local_record(0));
        peer_send(next_peer_record(0));
        cycles(8);
      end
      wait_link_quiet();
      check_counters("late init_ack copy");

      // One-sided learn of 1,100 records: no replay and no stall
      lookup_auto = 0;
      wait_lookups_done();
      read_counter(REG_REPLAYS, count_before);
      reg_write_word(REG_ACK_TIMEOUT, 256);
      reg_write_word(REG_REPLAY_TIMEOUT, 2048);
      start = cycle;
      max_replay_used = 0;
      for (int i = 0; i < 1100; i++) learn(next_local_record(5));
      while (learn_queue.size() > 0) begin
        read_status(link, out_of_sync, stash_used, replay_used);
        if (replay_used > max_replay_used) max_replay_used = replay_used;
      end
      if (cycle - start > 1100 * 4 + 400)
        fail($sformatf("one-sided learn of 1100 records took %0d cycles", cycle - start));
      if (max_replay_used >= REPLAY_RECORDS - 4)
        fail($sformatf("replay buffer reached %0d during the one-sided learn", max_replay_used));
      wait_link_quiet();
      read_counter(REG_REPLAYS, count_after);
      expect_equal("REPLAYS during the one-sided learn", count_after, count_before);

      // Credit freed by merging alone is sent at once: the peer fills the merge
      // queue and waits for credit, with the acknowledge timer out of the way.
      // The block learns nothing, so every frame it sends has no records, and
      // each must step its acknowledge or its credit by 64 records or more.
      reg_write_word(REG_ACK_TIMEOUT, 60000);
      cycles(8);
      ack_step_frames = 0;
      ack_step_check = 1;
      start = cycle;
      for (int i = 0; i < 600; i++) peer_send(next_peer_record(5));
      wait_link_quiet(10000);
      if (cycle - start > 600 * 4 + 2000)
        fail($sformatf("600 peer records took %0d cycles with the acknowledge timer off", cycle - start));
      ack_step_check = 0;
      if (ack_step_frames < 600 / ACK_STEP_RECORDS)
        fail($sformatf("%0d zero-record frames for 600 peer records with the acknowledge timer off", ack_step_frames));
      reg_write_word(REG_ACK_TIMEOUT, 256);

      // One-sided peer traffic: the block acknowledges with frames of its own
      count_before = peer.replays;
      for (int i = 0; i < 1100; i++) begin
        peer_send(next_peer_record(5));
        if (i % 4 == 3) cycles(16);
      end
      wait_link_quiet();
      expect_equal("peer replays while the block acknowledged alone", peer.replays, count_before);

      stop_traffic();
      check_counters("link");
      expect_sticky(0, 0, "link faults, restarts and LINK_DOWN");
    endtask

    // LINK DOWN
    static task automatic run_linkdown();
      longint lost, start;
      int link, stash_used, replay_used;
      bit out_of_sync;
      int frames_before;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      reg_write_word(REG_REPLAY_TIMEOUT, 200);
      reg_write_word(REG_DOWN_RETRIES, 2);
      reg_write_word(REG_DOWN_PROBE, 700);
      reg_write_word(REG_INIT_RETRY, 150);
      link_model.replay_timeout = 200;
      link_model.down_retries = 2;
      link_model.down_probe = 700;
      lookup_auto = 1;
      lookup_gap_percent = 50;
      for (int i = 0; i < 40; i++) begin
        learn(next_local_record(10));
        peer_send(next_peer_record(10));
        cycles(4);
      end
      wait_link_quiet();
      check_lost("linkdown step 1");

      // Peer silent: the link goes down and learning goes on
      peer.go_silent();
      start = cycle;
      for (int i = 0; i < 300; i++) learn(next_local_record(10));
      wait_learns_taken();
      if (cycle - start > 300 * 4 + 3000) fail($sformatf("learning stalled while the peer was silent: %0d cycles", cycle - start));
      wait_link(LINK_DOWN, 2000);
      model.leave_up();
      for (int i = 0; i < 30; i++) learn(next_local_record(10));
      wait_learns_taken();
      cycles(20);
      read_counter(REG_RECORDS_LOST, lost);
      expect_equal("RECORDS_LOST after the link went down", lost, model.records_lost);
      check_counters("peer silent");
      expect_sticky(0, 1, "link lost to a silent peer");

      // Peer back: its frame is answered with an init and the link comes up
      peer.come_back();
      peer_send(next_peer_record(0));
      link_up_both();
      for (int i = 0; i < 40; i++) begin
        learn(next_local_record(10));
        peer_send(next_peer_record(10));
        cycles(4);
      end
      wait_link_quiet();
      check_lost("linkdown step 2");
      expect_sticky(0, 1, "link back up after it was lost");
      clear_status(32'h80);
      expect_sticky(0, 0, "STATUS_CLEAR of LINK_LOST");

      // Both sides down: the block's probe brings the link up
      peer.go_silent();
      for (int i = 0; i < 20; i++) learn(next_local_record(0));
      wait_learns_taken();
      wait_link(LINK_DOWN, 2000);
      model.leave_up();
      peer.go_quiet();
      start = cycle;
      link_up_both();
      if (cycle - start > 2 * 700 + 400) fail($sformatf("probe took %0d cycles to bring the link up", cycle - start));
      for (int i = 0; i < 20; i++) learn(next_local_record(10));
      wait_link_quiet();
      check_lost("linkdown step 3");
      expect_sticky(0, 1, "link lost with both sides silent");
      clear_status(32'h80);

      // Software takes the link down and the probe restarts it. The peer
      // stays quiet meanwhile, since any frame it sent would restart the link.
      peer.go_quiet();
      cycles(40);
      reg_write_word(REG_CONTROL, 32'h2);
      model.leave_up();
      expect_status_link(LINK_DOWN, "after LINK_DOWN");
      link_up_both();
      wait_link_quiet();
      check_lost("linkdown step 4");
      expect_sticky(0, 0, "LINK_DOWN written");

      // Held link: nothing is sent, received frames are dropped without an answer
      begin
        longint rejected_before, rejected_after;
        longint delivered_before, delivered_early, delivered_late;
        logic [31:0] control;
        read_counter(REG_FRAMES_REJECTED, rejected_before);
        delivered_early = peer.frames_delivered;
        reg_write_word(REG_CONTROL, 32'h1);
        link_held = 1;
        delivered_before = peer.frames_delivered;
        model.leave_up();
        link_model.state_change();
        expect_status_link(LINK_HELD, "after LINK_HOLD");
        reg_write_word(REG_CONTROL, 32'h3);
        reg_write_word(REG_CONTROL, 32'h5);
        expect_status_link(LINK_HELD, "LINK_DOWN and LINK_RESTART while held");
        reg_read(REG_CONTROL, control);
        expect_equal("CONTROL while held", control, 1);
        frames_before = peer.frames_seen;
        peer.send_update();
        peer.send_update();
        for (int i = 0; i < 10; i++) learn(next_local_record(0));
        cycles(1500);
        if (peer.frames_seen != frames_before) fail("block sent a frame while the link was held");
        delivered_late = peer.frames_delivered;
        read_counter(REG_FRAMES_REJECTED, rejected_after);
        if (rejected_after - rejected_before < delivered_late - delivered_before ||
            rejected_after - rejected_before > peer.frames_delivered - delivered_early)
          fail($sformatf("%0d frames rejected while held, peer delivered %0d to %0d", rejected_after - rejected_before,
                         delivered_late - delivered_before, peer.frames_delivered - delivered_early));
        check_hold_release();
        expect_sticky(0, 0, "LINK_HOLD set and cleared");
        check_silent_timeouts();
        expect_sticky(0, 1, "link lost after a held link");
        clear_status(32'h80);
      end

      // Restart by software
      for (int i = 0; i < 10; i++) learn(next_local_record(0));
      wait_link_quiet();
      check_lost("linkdown step 5");
      reg_write_word(REG_CONTROL, 32'h4);
      model.leave_up();
      link_up_both();
      expect_sticky(0, 0, "LINK_RESTART written");

      // The peer restarts: the block answers its init
      for (int i = 0; i < 10; i++) learn(next_local_record(0));
      wait_link_quiet();
      check_lost("linkdown step 6");
      peer.restart();
      model.discard_unacked();
      link_up_both();
      expect_sticky(0, 0, "init received from the peer");
      for (int i = 0; i < 30; i++) begin
        learn(next_local_record(10));
        peer_send(next_peer_record(10));
        cycles(4);
      end
      stop_traffic();
      check_counters("link down");
      read_counter(REG_RECORDS_LOST, lost);
      expect_equal("RECORDS_LOST at the end", lost, model.records_lost);
    endtask

    // Clearing LINK_HOLD takes the link down, and the block's first init
    // follows DOWN_PROBE cycles later. The peer has sent frames up to now and
    // is made quiet first, since a frame in DOWN would be answered at once.
    static task automatic check_hold_release();
      longint quiet_start, release_start, release_end, probe_lo, probe_hi;
      peer.go_quiet();
      quiet_start = cycle;
      while ((peer.beats.size() > 0 || sync_rx_valid || cycle - quiet_start < 40) && cycle - quiet_start < 2000)
        @(posedge clk_core);
      release_start = cycle;
      reg_write_word(REG_CONTROL, 32'h0);
      release_end = cycle;
      link_held = 0;
      link_model.state_change();
      expect_status_link(LINK_DOWN, "after LINK_HOLD was cleared");
      link_up_both();

      // The init leaves a few cycles after its timer expires
      probe_lo = release_start + link_model.down_probe;
      probe_hi = release_end + link_model.down_probe + PROBE_HEADER_CYCLES;
      if (block_init_cycle < probe_lo || block_init_cycle > probe_hi)
        fail($sformatf("first init after LINK_HOLD was cleared at cycle %0d, expected %0d to %0d (release written in cycles %0d to %0d)",
                       block_init_cycle, probe_lo, probe_hi, release_start, release_end));
    endtask

    // With the link up and the peer silent, the link goes down at the replay
    // timeout that the link model names, in place of a replay. The bench sees
    // each replay as a data frame that starts behind the newest record sent.
    static task automatic check_silent_timeouts();
      longint replays_before, replays, last_up_read, read_start, down_lo, down_hi, down_read_end;
      int link, stash_used, replay_used;
      bit out_of_sync, down;
      peer.go_silent();
      replays_before = replay_frames_seen;
      for (int i = 0; i < 4; i++) learn(next_local_record(0));
      down = 0;
      last_up_read = cycle;
      down_read_end = cycle;
      while (!down && cycle - last_up_read < 8 * link_model.timeout_period()) begin
        read_start = cycle;
        read_status(link, out_of_sync, stash_used, replay_used);
        if (link == LINK_DOWN) begin
          down = 1;
          down_read_end = cycle;
        end else begin
          last_up_read = read_start;
        end
      end
      if (!down) fail("link never went down with the peer silent");

      // Every replay seen is a timeout that left the link up, and the next one takes it down
      replays = replay_frames_seen - replays_before;
      if (replays == 0) fail("no replay before the link went down with the peer silent");
      for (longint i = 1; i <= replays; i++)
        if (link_model.timeout()) fail($sformatf("replay %0d after the peer fell silent, where the link model takes the link down", i));
      if (!link_model.timeout()) fail($sformatf("link down after %0d replays, the link model replays once more", replays));

      // The last replay's header left a few cycles after its timeout
      down_lo = last_replay_cycle - REPLAY_HEADER_CYCLES_MAX + link_model.timeout_period();
      down_hi = last_replay_cycle - REPLAY_HEADER_CYCLES_MIN + link_model.timeout_period() + 1;
      if (down_hi <= last_up_read || down_lo > down_read_end)
        fail($sformatf("link went down between cycles %0d and %0d, the link model gives %0d to %0d",
                       last_up_read, down_read_end, down_lo, down_hi));
      model.leave_up();
      link_model.state_change();
      peer.come_back();
      peer_send(next_peer_record(0));
      link_up_both();
      check_lost("silent peer after a held link");
    endtask

    // Records lost by the block so far equal the model's count
    static task automatic check_lost(string what);
      longint lost;
      read_counter(REG_RECORDS_LOST, lost);
      expect_equal({what, ": RECORDS_LOST"}, lost, model.records_lost);
    endtask

    // BOTH UNITS FULL
    static task automatic run_full();
      logic [103:0] placed[$];
      logic [103:0] key, blocked;
      logic [103:0] behind[$];
      logic [15:0] credit_before;
      logic [15:0] blocked_seq;
      longint dropped;
      int link, stash_used, replay_used;
      bit out_of_sync;
      int way, index;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      reg_write_word(REG_MERGE_STALL_LIMIT, 1500);
      model.merge_stall_limit = 1500;
      lookup_gap_percent = 70;

      for (int i = 0; i < STASH_DEPTH; i++) begin
        key = random_key();
        fill_buckets(key, placed);
        learn_now(make_record(key, 14'(300 + i), 10'(i)));
      end
      wait_pushes_acked();
      expect_stash_peak(STASH_DEPTH, "stash filled by learns");
      expect_sticky(0, 0, "stash filled to its depth with no new key beyond it");

      // A peer record for a new key with its buckets full is blocked
      blocked = random_key();
      fill_buckets(blocked, placed);
      wait_pushes_acked();
      peer.frame_wait = 0;
      blocked_seq = peer.next_seq;
      peer_send(make_record(blocked, 14'd77, 10'd7));
      cycles(60);
      for (int i = 0; i < 3; i++) begin
        key = random_key();
        behind.push_back(key);
        peer_send(make_record(key, 14'(80 + i), 10'd1));
        cycles(20);
      end
      cycles(40);
      credit_before = peer.block_credit;

      // STASH_FULL from the first try, and a clear while blocked does not stick
      clear_status(32'h40);
      expect_sticky(1, 0, "STATUS_CLEAR while a peer record is blocked");

      // Local learns go on while the merge unit stalls
      for (int i = 0; i < 10; i++) learn_now(make_record(placed[i], 14'(500 + i), 10'(model.lookup(placed[i]) + 1)));
      check_lookups(placed[0:9]);
      if (peer.block_credit != credit_before) fail("block credit moved while its merge unit was blocked");
      read_status(link, out_of_sync, stash_used, replay_used);
      if (out_of_sync) fail("OUT_OF_SYNC set before the stall limit");

      // The block never reports the blocked record merged, also across a
      // restart of its link
      if (seq_older(blocked_seq, peer.block_merged))
        fail($sformatf("block reports peer records merged up to %0d past the blocked record %0d", peer.block_merged, blocked_seq));
      reg_write_word(REG_CONTROL, 32'h4);
      model.leave_up();
      link_up_both();
      cycles(100);
      if (seq_older(blocked_seq, peer.block_merged))
        fail($sformatf("after a link restart the block reports peer records merged up to %0d past the blocked record %0d",
                       peer.block_merged, blocked_seq));

      // The limit drops the head record and the records behind it merge
      cycles(1500);
      wait_link_quiet();
      cycles(100);
      read_counter(REG_PEER_DROPPED, dropped);
      expect_equal("PEER_DROPPED at the stall limit", dropped, 1);
      read_status(link, out_of_sync, stash_used, replay_used);
      if (!out_of_sync) fail("OUT_OF_SYNC not set after the stall limit");
      read_status(link, out_of_sync, stash_used, replay_used);
      if (!out_of_sync) fail("OUT_OF_SYNC not sticky");
      check_lookups(behind);
      check_lookups('{blocked});
      reg_write_word(REG_STATUS_CLEAR, 32'h10);
      read_status(link, out_of_sync, stash_used, replay_used);
      if (out_of_sync) fail("OUT_OF_SYNC not cleared by STATUS_CLEAR");
      expect_sticky(1, 0, "STATUS_CLEAR of OUT_OF_SYNC alone");
      clear_status(32'h40);
      expect_sticky(0, 0, "STATUS_CLEAR once the blocked record was dropped");

      // A crossing record queued behind a blocked record keeps the tombstone
      // it crosses, also while the link is held
      begin
        logic [103:0] crossing, blocked_again;
        crossing = random_key();
        learn_now(make_record(crossing, 14'd9, 10'd5));
        wait_pushes_acked();
        peer.freeze_merged();
        learn_now(make_record(crossing, DELETE_BACKEND, 10'd6));
        blocked_again = random_key();
        fill_buckets(blocked_again, placed);
        wait_link_quiet();
        peer_send(make_record(blocked_again, 14'd78, 10'd7));
        peer_send(make_record(crossing, 14'd10, 10'd5));
        wait_link_quiet();
        reg_write_word(REG_CONTROL, 32'h1);
        model.leave_up();
        cycles(1800);
        check_lookups('{crossing, blocked_again});
        check_key_buckets(crossing, "tombstone crossed by a record queued behind a blocked one");
        read_counter(REG_PEER_DROPPED, dropped);
        expect_equal("PEER_DROPPED after the second stall", dropped, 2);
        expect_sticky(1, 0, "peer record blocked with the link held");
        reg_write_word(REG_CONTROL, 32'h0);
        link_up_both();
        peer.thaw_merged();
        reg_write_word(REG_STATUS_CLEAR, 32'h10);
        wait_link_quiet();
        clear_status(32'h40);
      end

      // The peer withholds credit: the block sends up to the last credit, then
      // learn waits on a full replay buffer, and resumes with new credit
      reg_write_word(REG_DOWN_RETRIES, 0);
      peer.credit_window = 0;
      peer.send_update();
      cycles(40);
      for (int i = 0; i < 600; i++) learn(next_local_record(0));
      cycles(4000);
      if (learn_queue.size() < 600 - 2 * REPLAY_RECORDS - 8) fail("learn went on with a full replay buffer");
      read_status(link, out_of_sync, stash_used, replay_used);
      if (replay_used < REPLAY_RECORDS - 4) fail($sformatf("REPLAY_USED %0d with learns waiting", replay_used));
      expect_equal("link state while the peer withholds credit", link, LINK_UP);
      peer.credit_window = 256;
      peer.send_update();
      wait_learns_taken();
      stop_traffic();
      check_counters("full");
      expect_sticky(0, 0, "full");
    endtask

    // CROSSING RECORDS
    static task automatic run_crossing();
      logic [103:0] placed[$];
      logic [103:0] key, other, late;
      int way, index;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      lookup_gap_percent = 60;

      // Re-learn of a locally deleted key waits for the peer's acknowledge. The
      // peer's frames carry an acknowledge from before the delete meanwhile.
      reg_write_word(REG_REPLAY_TIMEOUT, 60000);
      key = random_key();
      learn_now(make_record(key, 14'd20, 10'd7));
      wait_pushes_acked();
      peer.freeze_merged();
      learn_now(make_record(key, DELETE_BACKEND, 10'd7));
      if (model.locate(key, way, index) != 1 || way != 0) fail("model: deleted key not in way 0");
      other = key_for_bucket(0, index);
      learn_now(make_record(other, 14'd3, 10'd1));
      cycles(20);
      check_key_buckets(other, "new key beside an unconfirmed tombstone");
      learn(make_record(key, 14'd31, 10'd7));
      late = random_key();
      learn(make_record(late, 14'd32, 10'd1));
      peer_send(make_record(random_key(), 14'd5, 10'd1));
      cycles(300);
      if (!learn_ready) fail("learn_ready fell while one learn was held");
      check_lookups('{key, late});
      check_key_buckets(key, "held re-learn");
      expect_sticky(0, 0, "re-learn held on its own tombstone");
      peer.thaw_merged();
      wait_pushes_acked();
      cycles(60);
      check_lookups('{key, late});
      check_key_buckets(key, "re-learn after the acknowledge");

      // A confirmed tombstone counts as empty for a new key
      key = random_key();
      learn_now(make_record(key, 14'd20, 10'd7));
      learn_now(make_record(key, DELETE_BACKEND, 10'd8));
      wait_pushes_acked();
      cycles(60);
      void'(model.locate(key, way, index));
      other = key_for_bucket(0, int'(bucket_index(key, 0)));
      learn_now(make_record(other, 14'd4, 10'd2));
      cycles(20);
      check_key_buckets(other, "new key on a confirmed tombstone");

      // A new key never takes an unconfirmed tombstone, and a peer record sent
      // before the peer saw the delete stays stale
      key = random_key();
      learn_now(make_record(key, 14'd5, 10'd7));
      other = key_for_bucket(0, int'(bucket_index(key, 0)));
      for (int w = 1; w < WAYS; w++) occupy(w, int'(bucket_index(other, w)), placed);
      wait_pushes_acked();
      peer.freeze_merged();
      learn_now(make_record(key, DELETE_BACKEND, 10'd7));
      learn_now(make_record(other, 14'd6, 10'd1));
      if (model.locate(other, way, index) != 2) fail("model: new key should go to the stash");
      peer_send_now(make_record(key, 14'd5, 10'd7));
      cycles(30);
      check_key_buckets(key, "unconfirmed tombstone kept from a new key");
      check_stash("new key in the stash beside an unconfirmed tombstone");
      check_lookups('{key, other});
      peer.thaw_merged();
      reg_write_word(REG_REPLAY_TIMEOUT, 800);
      wait_pushes_acked();

      // Peer deletes: of a live key, of an absent key, and an older one
      key = random_key();
      learn_now(make_record(key, 14'd5, 10'd7));
      peer_send_now(make_record(key, DELETE_BACKEND, 10'd6));
      peer_send_now(make_record(key, DELETE_BACKEND, 10'd8));
      peer_send_now(make_record(random_key(), DELETE_BACKEND, 10'd8));
      cycles(30);
      check_key_buckets(key, "peer delete");
      check_lookups('{key});
      wait_link_quiet();
      check_counters("crossing, ordered cases");

      // Known limit: a learn of the same version as a peer delete merged
      // before it is stored as a new key
      key = random_key();
      learn_now(make_record(key, 14'd1, 10'd1));
      wait_pushes_acked();
      peer_send_now(make_record(key, DELETE_BACKEND, 10'd1));
      learn_now(make_record(key, 14'd5, 10'd1));
      cycles(30);
      check_key_buckets(key, "learn after a merged peer delete of the same version");
      check_lookups('{key});
      wait_pushes_acked();

      // A held re-learn whose releasing frame is lost: the peer's next
      // keepalive releases it, with no other traffic
      begin
        longint start;
        key = random_key();
        learn_now(make_record(key, 14'd1, 10'd1));
        wait_pushes_acked();
        peer.freeze_merged();
        learn_now(make_record(key, DELETE_BACKEND, 10'd2));
        learn(make_record(key, 14'd6, 10'd3));
        wait_learns_taken();
        cycles(200);
        check_lookups('{key});
        peer.lose_control = 1;
        peer.thaw_merged();
        start = cycle;
        while (model.lookup(key) == 26'd0 && cycle - start < 8 * peer.ack_delay) @(posedge clk_core);
        wait_pushes_acked();
        if (cycle - start > 2 * peer.ack_delay + 200)
          fail($sformatf("held re-learn took %0d cycles after a lost frame", cycle - start));
        check_lookups('{key});
      end

      // A held re-learn released by one frame, with the peer quiet after it.
      // The receive port has a two-entry skid buffer, so the releasing frame
      // is tried as an even and as an odd beat.
      for (int position = 0; position < 2; position++) begin
        longint start, delivered;
        key = random_key();
        learn_now(make_record(key, 14'd1, 10'd1));
        wait_pushes_acked();
        peer.freeze_merged();
        learn_now(make_record(key, DELETE_BACKEND, 10'd2));
        learn(make_record(key, 14'd7, 10'd3));
        wait_learns_taken();
        wait_pushes_acked();
        peer.go_quiet();
        cycles(60);
        if (rx_beats % 2 != position) begin
          delivered = peer.frames_delivered;
          peer.send_update();
          wait (peer.frames_delivered > delivered);
          cycles(8);
        end
        if (model.lookup(key) != 26'd0) fail("model: re-learn applied before the releasing frame");
        delivered = peer.frames_delivered;
        peer.thaw_merged();
        peer.send_update();
        wait (peer.frames_delivered > delivered);
        start = cycle;
        while (model.pushes_expected() > 0 || model.lookup(key) == 26'd0) begin
          @(posedge clk_core);
          if (cycle - start > 400) break;
        end
        if (model.lookup(key) == 26'd0 || model.pushes_expected() > 0)
          fail($sformatf("re-learn not sent %0d cycles after the frame that released it, as beat %0d", cycle - start, position));
        peer.come_back();
        wait_pushes_acked();
        check_lookups('{key});
      end

      // The block keeps the link alive with frames of its own when idle
      begin
        int frames_before;
        frames_before = peer.frames_seen;
        cycles(24 * 20);
        if (peer.frames_seen - frames_before < 12)
          fail($sformatf("block sent %0d frames in %0d idle cycles with ACK_TIMEOUT 24", peer.frames_seen - frames_before, 24 * 20));
      end

      // A local delete crossing a peer learn, swept over their distance. When
      // the peer learn is the newer, the delete may be stale and not pushed.
      peer.frame_wait = 0;
      for (int offset = 0; offset < 8; offset++) begin
        bit delete_newer;
        delete_newer = (offset % 2 == 0);
        pushes_free_order = !delete_newer;
        model.pushes_uncertain = !delete_newer;
        key = random_key();
        learn_now(make_record(key, 14'd1, 10'd5));
        wait_pushes_acked();
        learn(make_record(key, DELETE_BACKEND, delete_newer ? 10'd6 : 10'd5));
        cycles(offset);
        peer_send(make_record(key, 14'd2, delete_newer ? 10'd5 : 10'd6));
        wait_link_quiet();
        cycles(60);
        check_lookups('{key});
        if (delete_newer && model.lookup(key) != 26'd0) fail("model: newer delete crossing a peer learn");
        if (!delete_newer && model.lookup(key) != hit_result(1'b1, 14'd2, 10'd6)) fail("model: newer peer learn crossing a delete");
      end
      pushes_free_order = 0;
      model.pushes_uncertain = 0;

      // Two frames back to back, the first with a merged number from before a
      // local delete and the second with one past it. The second frame's last
      // record is an older learn of the deleted key, which must find the
      // tombstone unfreeable and be stale, because the release waits for it.
      begin
        longint stale_before, stale_after, applied_before, applied_after;
        wait_pushes_acked();
        key = random_key();
        learn_now(make_record(key, 14'd3, 10'd1));
        wait_pushes_acked();
        peer.freeze_merged();
        learn_now(make_record(key, DELETE_BACKEND, 10'd2));
        wait_pushes_acked();
        read_counter(REG_STALE_DROPPED, stale_before);
        read_counter(REG_PEER_APPLIED, applied_before);
        merged_held = 1;
        peer.frame_records = 4;
        peer.thaw_merged();
        for (int i = 0; i < 7; i++) peer_send(make_record(random_key(), 14'(30 + i), 10'd1));
        peer_send(make_record(key, 14'd4, 10'd1));
        wait_link_quiet();
        cycles(60);
        read_counter(REG_STALE_DROPPED, stale_after);
        read_counter(REG_PEER_APPLIED, applied_after);
        expect_equal("STALE_DROPPED for a crossing learn in the frame that releases the delete",
                     stale_after - stale_before, 1);
        expect_equal("PEER_APPLIED beside a crossing learn in the frame that releases the delete",
                     applied_after - applied_before, 7);
        merged_held = 0;
        peer.frame_records = 16;
        cycles(8);
        check_lookups('{key});
        check_key_buckets(key, "crossing learn in the releasing frame");
      end

      stop_traffic();
      check_counters("crossing", 0);
    endtask

    // CORE RESET
    static task automatic check_first_transfers(string what);
      if (learn_first_edge != INIT_READY_EDGE)
        fail($sformatf("%s: first learn transfer at edge %0d, expected %0d", what, learn_first_edge, INIT_READY_EDGE));
      if (lookup_first_edge != INIT_READY_EDGE)
        fail($sformatf("%s: first lookup transfer at edge %0d, expected %0d", what, lookup_first_edge, INIT_READY_EDGE));
    endtask

    // A register of the clk_reg domain read in the first clk_reg cycle after a
    // reset, while the core still initializes
    static task automatic expect_revision_early(string what);
      logic [31:0] word;
      reg_read(REG_REVISION, word);
      if (word !== revision_word()) fail($sformatf("REVISION %s reads 0x%08h, expected 0x%08h", what, word, revision_word()));
      if (core_running) fail($sformatf("REVISION %s waited for the init", what));
    endtask

    // A core reset of minimum length at a random phase, with learn and lookup
    // offered throughout. REVISION is read as the reset ends, unless the
    // register port is kept busy by the caller.
    static task automatic reset_core_in_traffic(logic [103:0] old_keys[$], string what, bit read_revision = 1);
      record_t first;
      #($urandom_range(900) * 0.001);
      rst_core_n = 0;
      cycles(5);
      learn_feed = 0;
      peer_feed = 0;
      lookup_auto = 0;
      learn_queue.delete();
      lookup_queue.delete();
      first = new_local_record();
      learn_queue.push_back(first);
      lookup_queue.push_back(first.key);
      #(RESET_MIN_NS - 5.0 * core_period_ns);
      release_core_reset();
      fork
        if (read_revision) expect_revision_early({"in the first cycle after a ", what});
        begin
          wait_core_ready();
          cycles(2);
        end
      join
      check_first_transfers(what);
      link_up_both();
      wait_lookups_done();
      check_lookups(old_keys);
    endtask

    static task automatic run_reset_core();
      logic [103:0] placed[$];
      logic [103:0] old_keys[$];
      logic [103:0] key;
      logic [31:0] data;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();

      // Populate the table and the stash
      for (int i = 0; i < 4; i++) begin
        key = random_key();
        fill_buckets(key, placed);
        learn_now(make_record(key, 14'($urandom_range(16382)), 10'($urandom_range(1023))));
        old_keys.push_back(key);
      end
      foreach (placed[i]) old_keys.push_back(placed[i]);
      expect_stash_used(4, "before the core reset");
      expect_stash_peak(model.stash_peak, "before the core reset");

      // Reset alone in mid-traffic; the register port answers throughout
      learn_feed = 1;
      learn_feed_gap = 4;
      peer_feed = 1;
      peer_feed_gap = 16;
      lookup_auto = 1;
      cycles(300 + $urandom_range(300));
      fork
        reset_core_in_traffic(old_keys, "core reset in traffic", 0);
        begin
          logic [31:0] word;
          cycles(10);
          reg_expect(REG_ID, ID_VALUE, "ID during a core reset");
          reg_expect(REG_RESET_STATUS, 32'h1, "RESET_STATUS during a core reset");
          expect_revision_early("during a core reset in traffic");
          reg_read(REG_FRAME_TIMEOUT, word);
          if (!core_running) fail("core access completed before the init ended");
          expect_equal("FRAME_TIMEOUT read across a core reset", word, 64);
        end
      join
      cycles(40);
      reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after the init");
      reg_expect(REG_REVISION, revision_word(), "REVISION after the core reset");
      expect_stash_used(0, "after the core reset");
      expect_stash_peak(model.stash_peak, "after the core reset");
      for (int i = 0; i < 4; i++) check_key_buckets(old_keys[i], "buckets cleared by the init");
      check_counters("after the core reset");
      fast_timers();

      // Reset in each beat of a received frame
      for (int beat = 0; beat < 11; beat++) begin
        longint guard;
        peer.frame_wait = 0;
        for (int i = 0; i < 16; i++) peer_send(new_peer_record());
        guard = 0;
        while (!(sync_rx_valid && sync_rx_ready && sync_rx_data[20:16] == 5'd16) && guard < 3000) begin
          @(posedge clk_core);
          guard++;
        end
        cycles(beat);
        reset_core_in_traffic('{}, $sformatf("core reset at beat %0d of a received frame", beat));
        peer.frame_wait = 16;
        fast_timers();
        for (int i = 0; i < 8; i++) begin
          learn(next_local_record(0));
          peer_send(next_peer_record(0));
        end
        wait_link_quiet();
        check_lookups(peer_keys[peer_keys.size()-8:peer_keys.size()-1]);
      end

      // Reset in each beat of a sent frame
      for (int beat = 0; beat < 11; beat++) begin
        longint guard;
        reg_write_word(REG_FRAME_TIMEOUT, 2000);
        for (int i = 0; i < 16; i++) learn(next_local_record(0));
        guard = 0;
        while (!(sync_tx_valid && sync_tx_ready && sync_tx_data[20:16] == 5'd16) && guard < 3000) begin
          @(posedge clk_core);
          guard++;
        end
        cycles(beat);
          reset_core_in_traffic('{}, $sformatf("core reset at beat %0d of a sent frame", beat));
          fast_timers();
          for (int i = 0; i < 8; i++) begin
            learn(next_local_record(0));
            peer_send(next_peer_record(0));
          end
          wait_link_quiet();
        end
        if (peer.cut_frames == 0) fail("no frame cut by a core reset reached the peer");

        // Core reset while the link restarts after going down: every record
        // learned after the reset must reach the peer
        reg_write_word(REG_REPLAY_TIMEOUT, 200);
        reg_write_word(REG_DOWN_RETRIES, 1);
        peer.go_silent();
        for (int i = 0; i < 10; i++) learn(next_local_record(0));
        wait_learns_taken();
        wait_link(LINK_DOWN, 2000);
        model.leave_up();
        peer.come_back();
        cycles(30);
        reset_core_in_traffic('{}, "core reset during the init exchange");
        expect_sticky(0, 0, "after a core reset that followed a lost link");
        fast_timers();
        for (int i = 0; i < 20; i++) learn(next_local_record(0));
        wait_link_quiet();
      stop_traffic();
      check_counters("core resets");

      // A core reset clears both sticky bits
      set_sticky_bits("before a core reset");
      core_reset();
      expect_revision_early("after a core reset that cleared the sticky bits");
      wait_core_ready();
      link_up_both();
      expect_sticky(0, 0, "after a core reset");
    endtask

    // REGISTER RESET
    static task automatic run_reset_reg();
      logic [31:0] current, seen, word;
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      current = 16;
      learn_feed = 1;
      learn_feed_gap = 12;
      peer_feed = 1;
      peer_feed_gap = 24;
      lookup_auto = 1;
      lookup_gap_percent = 50;

      // Sweep the reset over every cycle of a transfer
      for (int step = 0; step < 44; step++) begin
        logic [31:0] value;
        value = 32'(100 + step);
        fork
          begin
            if (step % 4 == 3) reg_read(REG_LOOKUPS, word);
            else if (step % 4 == 2) reg_read(REG_ID, word);
            else reg_write_word(REG_FRAME_TIMEOUT, value);
          end
          begin
            @(posedge clk_reg);
            #(step * 3.7 + 0.5);
            rst_reg_n = 0;
            reg_abort = 1;
            #(RESET_MIN_NS);
            @(negedge clk_reg);
            rst_reg_n = 1;
            reg_abort = 0;
          end
        join
        wait (!reg_busy);
        reg_read(REG_FRAME_TIMEOUT, seen);
        if (seen != current && !(step % 4 < 2 && seen == value))
          fail($sformatf("FRAME_TIMEOUT %0d after a register reset at %0.1f ns into a write of %0d, had %0d",
                         seen, step * 3.7 + 0.5, value, current));
        current = seen;
        reg_expect(REG_ID, ID_VALUE, "ID after a register reset");
        reg_expect(REG_REVISION, revision_word(), "REVISION after a register reset");
        reg_write_word(REG_ACK_TIMEOUT, 32'(24 + step));
        reg_expect(REG_ACK_TIMEOUT, 32'(24 + step), "ACK_TIMEOUT written after a register reset");
      end

      // REVISION in the first cycle after a register reset alone, in traffic
      for (int round = 0; round < 4; round++) begin
        logic [31:0] word;
        #($urandom_range(9000) * 0.001);
        rst_reg_n = 0;
        #(RESET_MIN_NS);
        @(negedge clk_reg);
        rst_reg_n = 1;
        reg_read(REG_REVISION, word);
        if (word !== revision_word())
          fail($sformatf("REVISION in the first cycle after register reset %0d reads 0x%08h, expected 0x%08h", round, word, revision_word()));
        reg_expect(REG_ID, ID_VALUE, "ID after a register reset alone");
        reg_expect(REG_FRAME_TIMEOUT, current, "FRAME_TIMEOUT after a register reset alone");
      end
      expect_status_link(LINK_UP, "after the register resets");
      reg_write_word(REG_FRAME_TIMEOUT, 16);
      stop_traffic();
      check_counters("register resets");
      check_clean_link("register resets");

      // A register reset alone keeps both sticky bits
      set_sticky_bits("before a register reset");
      rst_reg_n = 0;
      #(RESET_MIN_NS);
      @(negedge clk_reg);
      rst_reg_n = 1;
      reg_expect(REG_REVISION, revision_word(), "REVISION after a register reset that kept the sticky bits");
      expect_sticky(1, 1, "after a register reset alone");
      clear_status(32'hC0);
      expect_sticky(0, 0, "STATUS_CLEAR of both sticky bits");
    endtask

    // BOTH RESETS
    static task automatic run_reset_both();
      logic [103:0] old_keys[$];
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      for (int round = 0; round < 6; round++) begin
        record_t first;
        logic [31:0] word;
        learn_feed = 1;
        learn_feed_gap = 4 + round;
        peer_feed = 1;
        peer_feed_gap = 16;
        lookup_auto = 1;
        cycles(300 + $urandom_range(1500));
        learn_feed = 0;
        peer_feed = 0;
        lookup_auto = (round % 2 == 0);
        cycles($urandom_range(300));
        old_keys = local_keys[0:local_keys.size() > 8 ? 7 : local_keys.size() - 1];
        #($urandom_range(900) * 0.001);
        rst_core_n = 0;
        rst_reg_n = 0;
        cycles(5);
        lookup_auto = 0;
        learn_queue.delete();
        lookup_queue.delete();
        first = new_local_record();
        learn_queue.push_back(first);
        lookup_queue.push_back(first.key);
        #(RESET_MIN_NS - 5.0 * core_period_ns);
        fork
          begin
            @(negedge clk_reg);
            rst_reg_n = 1;
            // ID takes the first cycle in rounds 0 to 3, and REVISION in the others
            if (round < 4) begin
              reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after both resets");
              expect_revision_early("after both resets, behind ID");
            end else begin
              expect_revision_early("in the first cycle after both resets");
              reg_expect(REG_ID, ID_VALUE, "ID after both resets, behind REVISION");
            end
            reg_read(REG_CONTROL, word);
            if (!core_running) fail("core access completed before the init ended");
            expect_equal("CONTROL after both resets", word, 0);
          end
          release_core_reset();
        join
        wait_core_ready();
        cycles(2);
        check_first_transfers($sformatf("both resets, round %0d", round));
        link_up_both();
        fast_timers();
        wait_lookups_done();
        check_lookups(old_keys);
        check_counters($sformatf("both resets, round %0d", round));
      end
      stop_traffic();
      check_counters("both resets");

      // Both resets clear both sticky bits
      set_sticky_bits("before both resets");
      rst_core_n = 0;
      rst_reg_n = 0;
      #(RESET_MIN_NS);
      @(negedge clk_reg);
      rst_reg_n = 1;
      fork
        expect_revision_early("in the first cycle after both resets cleared the sticky bits");
        release_core_reset();
      join
      wait_core_ready();
      link_up_both();
      expect_sticky(0, 0, "after both resets");
    endtask

    // REGISTER MAP
    static task automatic run_regs();
      logic [31:0] word;
      logic [103:0] placed[$];
      logic [103:0] key;
      int way, index;
      logic [15:0] unmapped[14] = '{16'h009, 16'h00A, 16'h00B, 16'h00C, 16'h01E, 16'h03C, 16'h074,
                                    16'h078, 16'h07C, 16'h098, 16'h09C, 16'h100, 16'h7FFC, 16'hFFFC};
      logic [31:0] revision_writes[5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0102, 32'h0201_0000, 32'hFFFF_FDFE};
      logic [15:0] timers[7] = '{REG_FRAME_TIMEOUT, REG_ACK_TIMEOUT, REG_REPLAY_TIMEOUT, REG_DOWN_RETRIES,
                                 REG_INIT_RETRY, REG_DOWN_PROBE, REG_MERGE_STALL_LIMIT};
      logic [31:0] defaults[7] = '{64, 256, 2048, 4, 512, 8192, 4096};
      logic [31:0] masks[7] = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
      logic [15:0] counters[13];
      watchdog_cycles = 200000;
      for (int i = 0; i < 13; i++) counters[i] = REG_LEARN_APPLIED + 16'(4 * i);

      // Register port first, core still in reset: a core access waits for the init
      rst_core_n = 0;
      rst_reg_n = 0;
      #(RESET_MIN_NS);
      @(negedge clk_reg);
      rst_reg_n = 1;
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_RESET_STATUS, 32'h1, "RESET_STATUS with the core in reset");
      reg_expect(REG_REVISION, revision_word(), "REVISION with the core in reset");
      fork
        begin
          reg_read(REG_FRAME_TIMEOUT, word);
          if (!core_running) fail("core access completed while the core was in reset or initializing");
          expect_equal("FRAME_TIMEOUT read during the init", word, 64);
        end
        begin
          cycles(200);
          release_core_reset();
        end
      join
      cycles(60);
      reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after the init");
      link_up_both();

      // Defaults
      reg_expect(REG_CONTROL, 32'h0, "CONTROL default");
      reg_read(REG_STATUS, word);
      expect_equal("STATUS default", word, 32'h22);
      reg_expect(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR");
      clear_status(32'hFFFF_FFFF);
      reg_read(REG_STATUS, word);
      expect_equal("STATUS after STATUS_CLEAR with nothing set", word, 32'h22);
      reg_expect(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR after a write");
      reg_expect(REG_STASH_PEAK, 32'h0, "STASH_PEAK default");
      foreach (timers[i]) reg_expect(timers[i], defaults[i], $sformatf("default of 0x%03h", timers[i]));
      reg_expect(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT default");
      reg_expect(REG_TABLE_FLAGS, 32'h0, "TABLE_FLAGS default");
      for (int i = 0; i < 4; i++) reg_expect(REG_TABLE_DATA0 + 16'(4 * i), 32'h0, "TABLE_DATA default");
      foreach (counters[i])
        if (counters[i] != REG_FRAMES_SENT && counters[i] != REG_FRAMES_ACCEPTED && counters[i] != REG_FRAMES_REJECTED)
          reg_expect(counters[i], 32'h0, $sformatf("counter 0x%03h after reset", counters[i]));

      // Read and write, masks, and addresses with low bits set, which are unmapped
      foreach (timers[i]) begin
        reg_write_word(timers[i], 32'hFFFF_FFFF);
        reg_expect(timers[i], masks[i], $sformatf("0x%03h written with all ones", timers[i]));
        reg_write_word(timers[i], 32'h5A5A_0000 | (32'h0123 + 32'(i)));
        reg_write_word(timers[i] | 16'h3, 32'h0);
        reg_expect(timers[i] | 16'h2, 32'h0, $sformatf("0x%03h with low address bits", timers[i]));
        reg_expect(timers[i], (32'h5A5A_0000 | (32'h0123 + 32'(i))) & masks[i], $sformatf("0x%03h after a write with low address bits", timers[i]));
      end
      reg_expect(REG_ID | 16'h1, 32'h0, "ID address with a low bit set");
      reg_write_word(REG_TABLE_SELECT, 32'hFFFF_FFFF);
      reg_expect(REG_TABLE_SELECT, 32'h8000_0FFF, "TABLE_SELECT written with all ones");
      reg_write_word(REG_TABLE_SELECT, 32'h0000_0000);

      // Read-only and unmapped addresses
      reg_write_word(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_write_word(REG_RESET_STATUS, 32'h1);
      reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after a write");
      reg_write_word(REG_LEARN_APPLIED, 32'h1234_5678);
      reg_expect(REG_LEARN_APPLIED, 32'h0, "LEARN_APPLIED after a write");
      reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
      reg_read(REG_STATUS, word);
      expect_equal("STATUS after a write", word, 32'h22);

      // Writes to REVISION are acknowledged and change nothing, there or beside it
      foreach (revision_writes[i]) begin
        reg_write_word(REG_REVISION, revision_writes[i]);
        reg_expect(REG_REVISION, revision_word(), $sformatf("REVISION after a write of 0x%08h", revision_writes[i]));
      end
      reg_write_word(REG_REVISION, ~revision_word());
      reg_expect(REG_REVISION, revision_word(), "REVISION after a write of its complement");
      reg_expect(REG_ID, ID_VALUE, "ID after writes to REVISION");
      reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after writes to REVISION");
      reg_expect(16'h00C, 32'h0, "unmapped 0x00C after writes to REVISION");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after writes to REVISION");
      foreach (unmapped[i]) begin
        reg_write_word(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
      end
      foreach (timers[i]) reg_expect(timers[i], (32'h5A5A_0000 | (32'h0123 + 32'(i))) & masks[i], "timer after unmapped writes");
      foreach (timers[i]) reg_write_word(timers[i], defaults[i]);
      fast_timers();

      // STASH_PEAK over one stash entry
      key = random_key();
      fill_buckets(key, placed);
      learn_now(make_record(key, 14'd33, 10'd3));
      if (model.locate(key, way, index) != 2) fail("regs plan: key did not go to the stash");
      expect_stash_used(1, "one stash entry");
      expect_stash_peak(1, "one stash entry");
      for (int i = 1; i < 4; i++) reg_expect(REG_STASH_PEAK | 16'(i), 32'h0, "STASH_PEAK address with low bits set");

      // CONTROL bits
      reg_write_word(REG_CONTROL, 32'h107);
      model.leave_up();
      note_counter_clear();
      reg_expect(REG_CONTROL, 32'h1, "CONTROL after writing every bit");
      expect_stash_peak(1, "COUNTER_CLEAR with one stash entry");
      expect_status_link(LINK_HELD, "CONTROL.LINK_HOLD");
      reg_write_word(REG_CONTROL, 32'h0);
      link_up_both();

      // Counters against the bench, then COUNTER_CLEAR. REVISION is read
      // while the traffic runs.
      lookup_auto = 1;
      fork
        for (int i = 0; i < 20; i++) begin
          learn(next_local_record(10));
          if (i % 2 == 0) peer_send(next_peer_record(10));
          cycles(8);
        end
        for (int i = 0; i < 3; i++) reg_expect(REG_REVISION, revision_word(), "REVISION in traffic");
      join
      peer_send_now(make_record(key, DELETE_BACKEND, newer_version(key)));
      stop_traffic();
      check_counters("counters");

      // STASH_PEAK holds once the stash is empty, and ignores writes
      expect_stash_used(0, "stash entry deleted by the peer");
      expect_stash_peak(1, "stash emptied");
      reg_write_word(REG_STASH_PEAK, 32'hFFFF_FFFF);
      expect_stash_peak(1, "written with all ones");
      reg_write_word(REG_STASH_PEAK, 32'h0);
      expect_stash_peak(1, "written with 0");

      // Keepalive frames go on, so the frame counters are held to the peer's count since the clear
      frames_seen_at_clear = peer.frames_seen;
      frames_delivered_at_clear = peer.frames_delivered;
      reg_write_word(REG_CONTROL, 32'h100);
      note_counter_clear();
      expect_stash_peak(0, "COUNTER_CLEAR with the stash empty");
      foreach (counters[i]) begin
        if (counters[i] == REG_FRAMES_SENT) begin
          reg_read(counters[i], word);
          if (word > peer.frames_seen - frames_seen_at_clear)
            fail($sformatf("FRAMES_SENT %0d after COUNTER_CLEAR, peer saw %0d since", word, peer.frames_seen - frames_seen_at_clear));
        end else if (counters[i] == REG_FRAMES_ACCEPTED) begin
          reg_read(counters[i], word);
          if (word > peer.frames_delivered - frames_delivered_at_clear)
            fail($sformatf("FRAMES_ACCEPTED %0d after COUNTER_CLEAR, peer delivered %0d since", word,
                           peer.frames_delivered - frames_delivered_at_clear));
        end else begin
          reg_expect(counters[i], 32'h0, $sformatf("counter 0x%03h after COUNTER_CLEAR", counters[i]));
        end
      end

      // A timer written with 0 acts as 1
      reg_write_word(REG_FRAME_TIMEOUT, 0);
      reg_expect(REG_FRAME_TIMEOUT, 32'h0, "FRAME_TIMEOUT written with 0");
      begin
        longint start;
        int seen;
        seen = peer.records_seen;
        start = cycle;
        learn(next_local_record(0));
        while (peer.records_seen == seen && cycle - start < 200) @(posedge clk_core);
        if (cycle - start > 40) fail($sformatf("record waited %0d cycles with FRAME_TIMEOUT 0", cycle - start));
      end
      reg_write_word(REG_FRAME_TIMEOUT, 16);

      // Table read of an entry learned here
      begin
        record_t r;
        r = next_local_record(0);
        learn_now(r);
        cycles(20);
        check_key_buckets(r.key, "TABLE_SELECT read");
      end
      stop_traffic();
      check_counters("regs");

      // Inputs moved after the second edge of a request, while the access
      // waits for the init: the values taken at that edge are performed
      core_reset();
      reg_access_moved(1, REG_DOWN_PROBE, 32'h0000_1357, 2, 1, REG_MERGE_STALL_LIMIT, 32'h0000_2468, word);
      if (!core_running) fail("core access completed while the core was in reset or initializing");
      reg_expect(REG_DOWN_PROBE, 32'h1357, "DOWN_PROBE written before the master moved the address");
      reg_expect(REG_MERGE_STALL_LIMIT, 32'd4096, "MERGE_STALL_LIMIT named only after the second edge");
      core_reset();
      reg_access_moved(0, REG_DOWN_PROBE, 32'h0, 2, 1, REG_ACK_TIMEOUT, 32'h0000_0777, word);
      expect_equal("DOWN_PROBE read turned into a write after the second edge", word, 8192);
      reg_expect(REG_ACK_TIMEOUT, 32'd256, "ACK_TIMEOUT named only after the second edge");
    endtask

    // RANDOM MIX
    static task automatic run_random();
      int peak;
      watchdog_cycles = 200000;
      power_up();
      reg_write_word(REG_FRAME_TIMEOUT, $urandom_range(4, 80));
      reg_write_word(REG_ACK_TIMEOUT, $urandom_range(8, 100));
      reg_write_word(REG_REPLAY_TIMEOUT, $urandom_range(600, 1200));
      lookup_auto = 1;
      learn_feed = 1;
      peer_feed = 1;
      for (int phase = 0; phase < 10; phase++) begin
        learn_feed_gap = $urandom_range(0, 12);
        peer_feed_gap = $urandom_range(4, 40);
        lookup_gap_percent = $urandom_range(0, 80);
        learn_gap_percent = $urandom_range(0, 50);
        peer.ready_percent = $urandom_range(50, 100);
        peer.gap_percent = $urandom_range(0, 40);
        delete_percent = $urandom_range(0, 30);
        case ($urandom_range(0, 6))
          0: peer.lose_tx = 1;
          1: peer.duplicate_tx = 1;
          2: peer.truncate_tx = 1;
          3: peer.lose_rx = 1;
          4: peer.ready_low_cycles = $urandom_range(50, 400);
          default: ;
        endcase
        cycles(1500 + $urandom_range(1500));
        check_stash_peak($sformatf("random phase %0d", phase), peak);
      end
      peer.ready_percent = 100;
      peer.gap_percent = 0;
      stop_traffic();
      check_stash_peak("random", peak);
      check_counters("random");
      expect_sticky(0, 0, "random");
      for (int i = 0; i < 6 && i < local_keys.size(); i++) check_key_buckets(local_keys[i], "random key");
    endtask

    // KEYS OF ONE BUCKET SET
    // The bucket index of every way is linear in the key over GF(2), so a key
    // XORed with any sum of these vectors keeps all four of its buckets.
    static logic [103:0] bucket_kernel[$];

    static function automatic logic [39:0] bucket_word(logic [103:0] key);
      return {bucket_index(key, 3), bucket_index(key, 2), bucket_index(key, 1), bucket_index(key, 0)};
    endfunction

    static function automatic void find_bucket_kernel();
      logic [39:0]  rows[$];
      logic [103:0] sources[$];
      logic [39:0]  offset;
      offset = bucket_word('0);
      for (int position = 0; position < 104; position++) begin
        logic [39:0]  image;
        logic [103:0] source;
        source = 104'd1 << position;
        image = bucket_word(source) ^ offset;
        foreach (rows[i]) begin
          if ((image & rows[i] & (~rows[i] + 40'd1)) != '0) begin
            image ^= rows[i];
            source ^= sources[i];
          end
        end
        if (image == '0) begin
          bucket_kernel.push_back(source);
        end else begin
          rows.push_back(image);
          sources.push_back(source);
        end
      end
    endfunction

    // New keys that all share the four empty buckets of one random key
    static function automatic void bucket_set(int count, ref logic [103:0] keys[$]);
      logic [103:0] base;
      logic [39:0]  buckets;
      bit           taken;
      int           way, index;
      if (bucket_kernel.size() == 0) find_bucket_kernel();
      keys.delete();
      do begin
        base = random_key();
        taken = model.locate(base, way, index) != 0;
        for (int w = 0; w < WAYS; w++) begin
          slot_t s;
          s = model.table_slot[w][bucket_index(base, w)];
          if (s.live || s.tomb) taken = 1;
        end
      end while (taken);
      buckets = bucket_word(base);
      keys.push_back(base);
      while (keys.size() < count) begin
        logic [103:0] key;
        bit clash;
        key = base;
        foreach (bucket_kernel[i]) if ($urandom_range(1) == 1) key ^= bucket_kernel[i];
        clash = bucket_word(key) != buckets || model.locate(key, way, index) != 0;
        foreach (keys[i]) if (signature(keys[i]) == signature(key)) clash = 1;
        if (!clash) keys.push_back(key);
      end
    endfunction

    // Looks each key up and compares the results with the model
    static task automatic probe_keys(logic [103:0] keys[$], string what);
      results_seen.delete();
      results_to_run = 1;
      foreach (keys[i]) lookup(keys[i]);
      wait_lookups_done();
      results_to_run = 0;
      foreach (keys[i]) begin
        logic [25:0] expected, seen;
        int way, index, where;
        expected = model.lookup(keys[i]);
        where = model.locate(keys[i], way, index);
        seen = (i < results_seen.size()) ? results_seen[i] : 26'h3ffffff;
        if (seen == expected) continue;
        if (expected[25] && !seen[25])
          fail($sformatf("key lost, %s: key %h of %s %0d misses, expected a hit with backend %0h version %0d",
                         what, keys[i], where == 2 ? "stash entry" : "table way", where == 2 ? index : way,
                         expected[23:10], expected[9:0]));
        else if (!expected[25])
          fail($sformatf("deleted key returned, %s: key %h hits with backend %0h version %0d, expected a miss",
                         what, keys[i], seen[23:10], seen[9:0]));
        else
          fail($sformatf("key changed, %s: key %h reads %07h, expected %07h", what, keys[i], seen, expected));
      end
    endtask

    // Each reset falls a quarter cycle after a fall of its own clock. A reset
    // that falls at a rising edge races the flops that sample it, and the
    // netlist can enter reset an edge after the bench counts.
    static task automatic hold_core_reset();
      @(negedge clk_core);
      #(core_period_ns / 4.0);
      rst_core_n = 0;
    endtask

    static task automatic hold_resets();
      fork
        hold_core_reset();
        begin
          @(negedge clk_reg);
          #(REG_PERIOD_NS / 4.0);
          rst_reg_n = 0;
        end
      join
    endtask

    // A run that follows another in one simulation starts with both resets
    // held and the bench, the peer and the models as at power-up. The peer
    // restarts once the receive port is in reset, or its init would be taken.
    static task automatic fresh_start();
      hold_resets();
      #(RESET_MIN_NS);
      peer.defaults();
      peer.restart();
      learn_feed = 0;
      peer_feed = 0;
      lookup_auto = 0;
      learn_gap_percent = 0;
      lookup_gap_percent = 0;
      learn_feed_gap = 0;
      peer_feed_gap = 16;
      delete_percent = 10;
      pushes_free_order = 0;
      merged_held = 0;
      link_held = 0;
      ack_step_check = 0;
      learn_queue.delete();
      lookup_queue.delete();
      model = new();
      link_model = new();
    endtask

    // Both resets and the init, with the peer silent so that the link stays down
    static task automatic start_alone();
      peer.go_silent();
      rst_core_n = 0;
      rst_reg_n = 0;
      #(RESET_MIN_NS);
      @(negedge clk_reg);
      rst_reg_n = 1;
      release_core_reset();
      wait_core_ready();
    endtask

    // STASH REWRITE
    // A stash step or register read of a stash entry must see one state of that
    // entry, also when the decision just before it writes the entry.
    static task automatic run_stash_rewrite();
      watchdog_cycles = cycle + 150000;
      fresh_start();
      start_alone();

      // Idle waits 21 maintenance slots apart move the stash pointer by about
      // ten entries against the inserts, so that some pass meets the insert
      // into the entry that the pointer is on.
      for (int pass = 0; pass < 4; pass++) begin
        if (pass > 0) begin
          hold_core_reset();
          #(RESET_MIN_NS);
          release_core_reset();
          wait_core_ready();
        end
        rewrite_pass(0, 84 * pass);
      end

      // The same with the link up, where the tombstones become freeable once
      // the peer's merged number passes the deletes
      for (int pass = 0; pass < 4; pass++) begin
        fresh_start();
        power_up();
        fast_timers();
        rewrite_pass(1, 84 * pass);
      end

      fresh_start();
      start_alone();
      foreach (READ_ENTRIES[i]) begin
        if (i > 0) begin
          hold_core_reset();
          #(RESET_MIN_NS);
          release_core_reset();
          wait_core_ready();
        end
        read_sweep(READ_ENTRIES[i]);
      end

      watchdog_cycles = cycle + 400000;
      foreach (MOVE_ENTRIES[i]) move_sweep(MOVE_ENTRIES[i]);
      foreach (VISIT_WAITS[i]) visit_pass(VISIT_WAITS[i]);
    endtask

    // One set fills its four ways and the whole stash and is deleted at full
    // rate. Another set then takes the ways and every stash entry, one learn
    // every two update slots, so that each insert is followed by a slot with no
    // record. With the link up the peer holds its merged number back over the
    // deletes and lets it go once they are acknowledged, so that every
    // tombstone becomes freeable at one frame.
    static task automatic rewrite_pass(bit link_up, int idle_wait);
      logic [103:0] deleted[$], inserted[$], keys[$];
      int link, used, replay_used;
      bit out_of_sync;
      string what;
      if (link_up) what = $sformatf("link up, idle wait %0d", idle_wait);
      else what = $sformatf("link down, idle wait %0d", idle_wait);
      bucket_set(WAYS + STASH_DEPTH, deleted);
      foreach (deleted[i]) learn(make_record(deleted[i], 14'(100 + i), 10'd1));
      wait_learns_taken();
      cycles(40);
      check_set_placed(deleted, what);
      bucket_set(WAYS + STASH_DEPTH, inserted);

      if (link_up) begin
        wait_pushes_acked();
        peer.freeze_merged();
      end
      foreach (deleted[i]) learn(make_record(deleted[i], DELETE_BACKEND, 10'd2));
      wait_learns_taken();
      if (link_up) begin
        int guard;
        wait_pushes_acked();
        if (model.freeable(model.stash[STASH_DEPTH - 1]))
          fail($sformatf("stash rewrite plan, %s: the tombstones are freeable before the release", what));
        peer.thaw_merged();
        guard = 0;
        while (!model.freeable(model.stash[STASH_DEPTH - 1]) && guard < 2000) begin
          @(posedge clk_core);
          guard++;
        end
        if (guard >= 2000) fail($sformatf("stash rewrite plan, %s: the tombstones never became freeable", what));
      end
      cycles(idle_wait);
      foreach (inserted[i]) begin
        learn(make_record(inserted[i], 14'(200 + i), 10'd3));
        cycles(8);
      end
      wait_learns_taken();
      cycles(40);
      check_set_placed(inserted, what);

      keys = inserted;
      foreach (deleted[i]) keys.push_back(deleted[i]);
      probe_keys(keys, what);
      read_status(link, out_of_sync, used, replay_used);
      if (used != model.stash_used())
        fail($sformatf("STASH_USED after the inserts, %s: reads %0d, expected %0d", what, used, model.stash_used()));
      if (link_up) wait_pushes_acked();
    endtask

    // The model placed the first keys of a set in ways 0 to 3 and the rest in the stash
    static function automatic void check_set_placed(logic [103:0] keys[$], string what);
      foreach (keys[i]) begin
        int way, index, where;
        where = model.locate(keys[i], way, index);
        if (i < WAYS ? (where != 1 || way != i) : (where != 2 || index != i - WAYS))
          fail($sformatf("stash rewrite plan, %s: key %0d of the set placed at %0d way %0d index %0d", what, i, where, way, index));
      end
    endfunction

    // TABLE_SELECT reads of one stash entry while a new key is inserted there.
    // Keys of one set fill the ways and the entries below it. Each try deletes
    // the key of the try before, which leaves its freeable tombstone in the
    // entry, and learns the next key of the set at a lead that the sweep moves
    // one cycle at a time. The read must show the entry before the insert or
    // after it. The leads span the inserts learned 28 to 35 cycles after the
    // write began that gave mixed reads on release 3.0's RTL, and the turn
    // from the entry before the insert to the entry after it on the fixed RTL.
    localparam int READ_ENTRIES[3] = '{0, 20, STASH_DEPTH - 1};
    localparam int READ_LEAD_FIRST = 26;
    localparam int READ_LEAD_LAST = 37;

    static task automatic read_sweep(int entry);
      logic [103:0] set[$];
      int before_reads, after_reads, base;
      string place;
      before_reads = 0;
      after_reads = 0;
      if (entry == 0) place = "first";
      else if (entry == STASH_DEPTH - 1) place = "last";
      else place = "middle";
      base = WAYS + entry;
      bucket_set(base + READ_LEAD_LAST - READ_LEAD_FIRST + 1, set);
      for (int i = 0; i < base; i++) learn(make_record(set[i], 14'(300 + i), 10'd1));
      wait_learns_taken();
      cycles(40);
      for (int lead = READ_LEAD_FIRST; lead <= READ_LEAD_LAST; lead++) begin
        logic [103:0] key;
        slot_t entry_before, entry_after;
        logic [3:0] flags;
        logic [31:0] word;
        record_t r;
        longint request_cycle, learn_cycle;
        int way, index;
        key = set[base + lead - READ_LEAD_FIRST];
        if (lead > READ_LEAD_FIRST) begin
          learn(make_record(set[base + lead - READ_LEAD_FIRST - 1], DELETE_BACKEND, 10'd6));
          wait_learns_taken();
          cycles(24);
        end
        entry_before = model.stash[entry];
        @(negedge clk_reg);
        request_cycle = cycle;
        fork
          reg_write_word(REG_TABLE_SELECT, {1'b1, 25'd0, 6'(entry)});
          begin
            cycles(lead);
            learn(make_record(key, 14'(400 + lead), 10'd5));
            wait_learns_taken();
            learn_cycle = cycle;
          end
        join
        entry_after = model.stash[entry];
        if (model.locate(key, way, index) != 2 || index != entry)
          fail($sformatf("stash read plan: key %0d not in stash entry %0d", lead, entry));
        reg_read(REG_TABLE_FLAGS, word);
        flags = word[3:0];
        for (int i = 0; i < 4; i++) begin
          reg_read(REG_TABLE_DATA0 + 16'(4 * i), word);
          r[32*i +: 32] = word;
        end
        if (stash_read_equals(flags, r, entry_after)) begin
          after_reads++;
        end else if (stash_read_equals(flags, r, entry_before) || (model.freeable(entry_before) && flags == 4'd0 && r == '0)) begin
          before_reads++;
        end else begin
          fail($sformatf("TABLE_SELECT read of the %s stash entry (%0d) with an insert learned %0d cycles after the write began: flags %h key %h backend %0h version %0d, expected flags %h key %h backend %0h version %0d or the entry before the insert",
                         place, entry, learn_cycle - request_cycle, flags, r.key, r.backend, r.version,
                         {1'b0, entry_after.peer, entry_after.tomb, entry_after.live}, entry_after.key, entry_after.backend, entry_after.version));
        end
      end
      $display("stash read sweep of entry %0d: %0d reads before the insert, %0d after", entry, before_reads, after_reads);
      if (before_reads == 0 || after_reads == 0)
        fail($sformatf("stash read sweep plan, entry %0d: %0d reads before the insert and %0d after, the sweep missed the insert",
                       entry, before_reads, after_reads));
    endtask

    static function automatic bit stash_read_equals(logic [3:0] flags, record_t r, slot_t s);
      if (!s.live && !s.tomb) return flags == 4'd0 && r == '0;
      return flags == {1'b0, s.peer, s.tomb, s.live} && r == make_record(s.key, s.backend, s.version);
    endfunction

    // MIGRATION READS
    // A migration flags its stash entry as moving for the update slot after
    // the step that moves it, so a TABLE_SELECT read that takes that slot must
    // show the entry live and moving. The bench cannot see the stash pointer,
    // so each pass starts from a core reset, which sets the pointer back, and
    // repeats one stimulus. A binary search over the clk_reg fall that starts
    // the read finds the first read after the move, and the core reset is
    // then released one core cycle later per pass, which moves the read one
    // cycle earlier against the migration, until a read shows the entry
    // moving or the entry before the move.
    localparam int MOVE_ENTRIES[5] = '{0, 10, 19, 30, STASH_DEPTH - 1};
    localparam int MOVE_SHIFT_LAST = 18;
    localparam logic [9:0] MOVE_VERSION = 10'd7;

    // The filler set takes its ways and the entries below the mover's, the
    // mover's set its ways and then the entry. A delete of the first key of
    // the mover's set leaves a freeable tombstone in way 0, as the link is
    // down, and the mover is the only stash key with room.
    static task automatic move_pass(int entry, int launch, int shift, output logic [3:0] flags,
                                    output record_t r, output longint done);
      logic [103:0] fillers[$], movers[$];
      logic [31:0] word;
      longint start;
      bit clash;
      hold_core_reset();
      #(RESET_MIN_NS);
      @(negedge clk_reg);
      fork
        begin
          repeat (shift) @(negedge clk_core);
          @(negedge clk_core);
          rst_core_n = 1;
          start = cycle;
          wait_core_ready();
          bucket_set(WAYS + entry, fillers);
          do begin
            bucket_set(WAYS + 1, movers);
            clash = 0;
            for (int w = 0; w < WAYS; w++) if (bucket_index(movers[0], w) == bucket_index(fillers[0], w)) clash = 1;
          end while (clash);
          foreach (fillers[i]) learn(make_record(fillers[i], 14'(600 + i), 10'd1));
          foreach (movers[i]) learn(make_record(movers[i], 14'(500 + entry + i), MOVE_VERSION));
          wait_learns_taken();
          cycles(40);
          learn(make_record(movers[0], DELETE_BACKEND, MOVE_VERSION + 10'd1));
          wait_learns_taken();
          cycles(8);
          done = cycle - start;
        end
        begin
          repeat (launch - 1) @(negedge clk_reg);
          @(posedge clk_reg);
          reg_write_word(REG_TABLE_SELECT, {1'b1, 25'd0, 6'(entry)});
        end
      join
      reg_read(REG_TABLE_FLAGS, word);
      flags = word[3:0];
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_TABLE_DATA0 + 16'(4 * i), word);
        r[32*i +: 32] = word;
      end
      if (r.key != movers[WAYS] && flags != 4'd0)
        fail($sformatf("TABLE_SELECT read of stash entry %0d across its migration: key %h, expected the mover %h",
                       entry, r.key, movers[WAYS]));
      if (flags[0] && (r.backend != 14'(500 + entry + WAYS) || r.version != MOVE_VERSION))
        fail($sformatf("TABLE_SELECT read of stash entry %0d across its migration: backend %0h version %0d, expected %0h and %0d",
                       entry, r.backend, r.version, 14'(500 + entry + WAYS), MOVE_VERSION));
      if (flags != 4'b0001 && flags != 4'b1001 && flags != 4'b0000)
        fail($sformatf("TABLE_SELECT read of stash entry %0d across its migration: flags %h, expected live, live and moving, or empty",
                       entry, flags));
    endtask

    // Every stash key with room moves within 2 x STASH_DEPTH idle update
    // slots. Sets of four ways and four stash keys fill the stash, and deletes
    // of the way keys give each stash key a way, so that neighbouring entries
    // move in consecutive visits. A second pass starts the idle slots with the
    // stash pointer half a turn on, as a key skipped early in the turn would
    // still move before the check.
    localparam int VISIT_WAITS[2] = '{0, STASH_DEPTH * 4};

    static task automatic visit_pass(int idle_wait);
      logic [103:0] set[$], way_keys[$], stash_keys[$];
      int link, used, replay_used;
      bit out_of_sync;
      hold_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      wait_core_ready();
      cycles(idle_wait);
      for (int j = 0; j < STASH_DEPTH / WAYS; j++) begin
        bucket_set(2 * WAYS, set);
        foreach (set[i]) learn(make_record(set[i], 14'(700 + 8 * j + i), 10'd1));
        wait_learns_taken();
        for (int i = 0; i < WAYS; i++) way_keys.push_back(set[i]);
        for (int i = WAYS; i < 2 * WAYS; i++) stash_keys.push_back(set[i]);
      end
      cycles(40);
      read_status(link, out_of_sync, used, replay_used);
      if (used != STASH_DEPTH)
        fail($sformatf("migration visit plan, idle wait %0d: STASH_USED %0d before the deletes, expected %0d",
                       idle_wait, used, STASH_DEPTH));
      foreach (way_keys[i]) learn(make_record(way_keys[i], DELETE_BACKEND, 10'd2));
      wait_learns_taken();
      cycles(2 * STASH_DEPTH * 4 + 24);
      read_status(link, out_of_sync, used, replay_used);
      if (used != 0)
        fail($sformatf("STASH_USED %0d after %0d idle update slots with a way free for every stash key, idle wait %0d, expected 0",
                       used, 2 * STASH_DEPTH, idle_wait));
      check_lookups(stash_keys);
    endtask

    static task automatic move_sweep(int entry);
      logic [3:0] flags;
      record_t r;
      longint done;
      int low, high, middle, passes;
      bit moving;
      passes = 0;
      moving = 0;

      // Late enough for the move on either clock
      high = int'($ceil(1400.0 * core_period_ns / REG_PERIOD_NS));
      move_pass(entry, high, 0, flags, r, done);
      passes++;
      if (flags != 4'd0)
        fail($sformatf("migration read plan, entry %0d: flags %h at clk_reg fall %0d, the entry never moved", entry, flags, high));
      low = int'($ceil(real'(done) * core_period_ns / REG_PERIOD_NS)) + 2;
      move_pass(entry, low, 0, flags, r, done);
      passes++;
      moving = flags == 4'b1001;
      if (flags == 4'd0)
        fail($sformatf("migration read plan, entry %0d: empty already at clk_reg fall %0d", entry, low));

      // First fall whose read finds the entry moved
      while (!moving && high - low > 1) begin
        middle = (low + high) / 2;
        move_pass(entry, middle, 0, flags, r, done);
        passes++;
        if (flags == 4'b1001) moving = 1;
        else if (flags == 4'd0) high = middle;
        else low = middle;
      end

      for (int shift = 1; shift <= MOVE_SHIFT_LAST && !moving; shift++) begin
        move_pass(entry, high, shift, flags, r, done);
        passes++;
        if (flags == 4'b1001) moving = 1;
        else if (flags == 4'b0001) break;
      end
      $display("migration read sweep of stash entry %0d: %0d passes, moving %0s", entry, passes, moving ? "seen" : "not seen");
      if (!moving)
        fail($sformatf("TABLE_SELECT reads of stash entry %0d, one cycle apart across its migration, never show it moving", entry));
    endtask

    // PEER RATE
    // The peer learns at full rate, each record a newer version of one of 300
    // keys. It sends frames of 16, 4, 2 and 1 records at one record every four
    // cycles, and then backlogs in frames of 16, 4 and 2 records back to back,
    // as fast as credit and sync_rx_ready allow. With nothing else to do
    // the block must merge one record every four cycles while records wait,
    // so that at the offered rate the sender's backlog stays within a frame or
    // two, and sync_rx_ready must not stay low for more than a few cycles.
    // Local learns alone, and learns beside such a peer, must fill every
    // update slot as well.
    //
    // Every header that the block sends is held against the peer records taken
    // at the port since the last beat of the first frame (edge t0). With N the
    // frame size and L the latency of a record, from the last beat of its frame
    // to the first header that reports it retired, a header at edge t that
    // reports M records retired of R received needs
    //   M >= min(floor((t - t0 - L) / 4), R - N - ceil(L / 4)).
    // The first term is a record for every update slot after the first record's
    // latency, which binds while records wait. The second is every record
    // received but those of the frame in flight and of the last L cycles, which
    // is all that a block keeping up with the offered load holds. L is 23
    // cycles, the longest seen on the merge fix's RTL with a header every other
    // cycle. A block that merges 0.243 a cycle against an offered 0.25 falls
    // 0.007 W behind in W cycles: 28 records in the 4,096 cycles of frames of
    // 16 and 14 in the 2,048 of smaller frames, past N + 6 in each case, and in
    // a backlog the first term alone holds it to within a record.
    localparam int RATE_KEYS = 300;
    localparam int RATE_LATENCY = 23;
    localparam int RATE_WARM_CYCLES = 512;
    localparam int RATE_SLACK_RECORDS = 32;
    localparam int RATE_READY_LOW_MAX = 8;

    static logic [103:0] rate_keys[$];
    static logic [9:0]   rate_versions[$];
    static int           rate_next = 0;

    static task automatic send_rate_frame(int records);
      for (int i = 0; i < records; i++) begin
        rate_versions[rate_next] = rate_versions[rate_next] + 10'd1;
        peer_send(make_record(rate_keys[rate_next], 14'($urandom_range(16382)), rate_versions[rate_next]));
        rate_next = (rate_next + 1) % RATE_KEYS;
      end
    endtask

    // One header of the block against the bound above
    static function automatic void rate_header(logic [15:0] merged_seq);
      longint since, merged, expected;
      since = rate_edges - rate_start;
      merged = longint'(16'(merged_seq - rate_first_seq));
      rate_merged = merged;
      expected = (since >= RATE_LATENCY) ? (since - RATE_LATENCY) / 4 : 0;
      if (rate_received - rate_frame_records - (RATE_LATENCY + 3) / 4 < expected)
        expected = rate_received - rate_frame_records - (RATE_LATENCY + 3) / 4;
      if (expected - merged > rate_shortfall) begin
        rate_shortfall = expected - merged;
        rate_short_cycle = cycle;
        rate_short_edges = since;
        rate_short_merged = merged;
        rate_short_received = rate_received;
      end
      if (rate_received - merged > rate_frame_records) begin
        rate_busy_edges = since;
        rate_busy_merged = merged;
        if (since - 4 * merged - 3 > rate_lag_needed) rate_lag_needed = since - 4 * merged - 3;
      end
    endfunction

    // The watch starts with the merge queue empty and the peer idle
    static task automatic rate_watch_start(int records);
      rate_frame_records = records;
      rate_first_seq = peer.next_seq;
      rate_edges = 0;
      rate_start = -1;
      rate_received = 0;
      rate_merged = 0;
      rate_busy_edges = 0;
      rate_busy_merged = 0;
      rate_shortfall = 0;
      rate_lag_needed = 0;
      rate_ready_low_worst = 0;
      rate_watch = 1;
    endtask

    static task automatic rate_watch_end(string what);
      wait_link_quiet(20000);
      wait_merge_queue_empty();
      rate_watch = 0;
      $display("peer rate, %s: %0d records, %0d merged in the %0d cycles in which a frame or more waited (%0.3f a cycle), the first term needs an L of %0d, sync_rx_ready low for up to %0d cycles in a row",
               what, rate_received, rate_busy_merged, rate_busy_edges,
               rate_busy_edges > 0 ? real'(rate_busy_merged) / real'(rate_busy_edges) : 0.0,
               rate_lag_needed, rate_ready_low_worst);
      if (rate_merged != rate_received)
        fail($sformatf("peer records retired, %s: the last header reports %0d of %0d", what, rate_merged, rate_received));
      if (rate_shortfall > 0)
        fail($sformatf("peer records merged below one every four cycles, %s: at cycle %0d, %0d cycles after the first frame, %0d retired of %0d received, expected at least %0d",
                       what, rate_short_cycle, rate_short_edges, rate_short_merged, rate_short_received, rate_short_merged + rate_shortfall));
      if (rate_ready_low_worst > RATE_READY_LOW_MAX)
        fail($sformatf("sync_rx_ready low for %0d cycles in a row with %s, expected at most %0d",
                       rate_ready_low_worst, what, RATE_READY_LOW_MAX));
    endtask

    // Waits until the block's headers give the whole merge queue as free
    static task automatic wait_merge_queue_empty();
      longint start;
      start = cycle;
      while (int'(16'(header_credit - header_ack)) != MERGE_QUEUE_RECORDS && cycle - start < 20000) @(posedge clk_core);
      if (cycle - start >= 20000) fail("merge queue not empty after 20000 cycles");
      cycles(32);
    endtask

    // Frames of a number of records at one record every four cycles. A cycle
    // more after each quarter of the frames moves them to the next phase of
    // the update slots.
    static task automatic peer_frames_alone(int records, int frames);
      int backlog;
      string what;
      what = $sformatf("frames of %0d every %0d cycles", records, 4 * records);
      peer.frame_records = records;
      backlog = 0;
      rate_watch_start(records);
      for (int frame = 0; frame < frames; frame++) begin
        send_rate_frame(records);
        repeat (4 * records + ((frame + 1) % (frames / 4) == 0 ? 1 : 0)) begin
          @(posedge clk_core);
          if (peer.send_queue.size() > backlog) backlog = peer.send_queue.size();
        end
      end
      rate_watch_end(what);
      if (backlog > 2 * records)
        fail($sformatf("peer sender %0d records behind with %s, held back by credit, expected at most %0d",
                       backlog, what, 2 * records));
      peer.frame_records = 16;
    endtask

    // A backlog sent in frames of a number of records, each as soon as credit
    // allows a whole one
    static task automatic peer_burst(int records, int backlog);
      string what;
      what = $sformatf("a backlog of %0d in frames of %0d back to back", backlog, records);
      peer.frame_records = records;
      peer.whole_frames = 1;
      rate_watch_start(records);
      send_rate_frame(backlog);
      rate_watch_end(what);
      peer.whole_frames = 0;
      peer.frame_records = 16;
    endtask

    // Records merged over a window, from the credit of the block's headers,
    // which runs 256 records ahead of the merge queue's read pointer
    static task automatic merge_window(input longint window, output longint span,
                                       output longint merged, output longint learned);
      longint seen, first_cycle, learns_first;
      logic [15:0] first_credit, last_credit;
      longint last_cycle, finish;
      seen = headers_seen;
      while (headers_seen == seen) @(posedge clk_core);
      seen = headers_seen;
      first_cycle = header_cycle;
      first_credit = header_credit;
      last_cycle = header_cycle;
      last_credit = header_credit;
      learns_first = learns_taken;
      finish = cycle + window;
      while (cycle < finish) begin
        @(posedge clk_core);
        if (headers_seen != seen) begin
          seen = headers_seen;
          last_cycle = header_cycle;
          last_credit = header_credit;
        end
      end
      span = last_cycle - first_cycle;
      merged = longint'(16'(last_credit - first_credit));
      learned = learns_taken - learns_first;
    endtask

    static task automatic run_peer_rate();
      longint span, merged, learned;
      bit feeding;
      watchdog_cycles = cycle + 100000;
      fresh_start();
      power_up();
      fast_timers();
      for (int i = 0; i < RATE_KEYS; i++) begin
        rate_keys.push_back(random_key());
        rate_versions.push_back(10'($urandom_range(1023)));
      end
      peer_frames_alone(16, 64);
      peer_frames_alone(4, 128);
      peer_frames_alone(2, 256);
      peer_frames_alone(1, 512);
      peer_burst(16, 1024);
      peer_burst(4, 320);
      peer_burst(2, 320);

      // Local learns alone, with the link up
      learn_feed_gap = 0;
      delete_percent = 10;
      learn_feed = 1;
      cycles(200);
      merge_window(2048, span, merged, learned);
      learn_feed = 0;
      $display("learn rate: %0d learns taken in %0d cycles", learned, span);
      if (4 * learned < span - 4 * 4)
        fail($sformatf("local learns alone taken at %0.3f a cycle: %0d in %0d cycles, expected at least %0d",
                       real'(learned) / real'(span), learned, span, span / 4 - 4));
      wait_link_quiet(20000);
      wait_merge_queue_empty();

      // Peer frames and learns at full rate, which share the slots in turn
      feeding = 1;
      learn_feed = 1;
      fork
        while (feeding) begin
          send_rate_frame(16);
          cycles(64);
        end
        begin
          cycles(RATE_WARM_CYCLES);
          merge_window(2048, span, merged, learned);
          feeding = 0;
          learn_feed = 0;
        end
      join
      $display("shared rate: %0d peer records merged and %0d learns taken in %0d cycles", merged, learned, span);
      if (4 * (merged + learned) < span - 4 * RATE_SLACK_RECORDS)
        fail($sformatf("peer records and learns together decided at %0.3f a cycle: %0d and %0d in %0d cycles, expected at least %0d",
                       real'(merged + learned) / real'(span), merged, learned, span, span / 4 - RATE_SLACK_RECORDS));
      if (8 * merged < span - 8 * RATE_SLACK_RECORDS)
        fail($sformatf("peer records merged beside learns at %0.3f a cycle: %0d in %0d cycles, expected at least %0d, every other slot",
                       real'(merged) / real'(span), merged, span, span / 8 - RATE_SLACK_RECORDS));
      if (8 * learned < span - 8 * RATE_SLACK_RECORDS)
        fail($sformatf("learns taken beside peer records at %0.3f a cycle: %0d in %0d cycles, expected at least %0d, every other slot",
                       real'(learned) / real'(span), learned, span, span / 8 - RATE_SLACK_RECORDS));
      wait_link_quiet(40000);
      stop_traffic();
      check_counters("peer rate");
    endtask

    // TIMERS WRITTEN WITH 0
    // Each timer is run with 1 and then with 0 on the same stimulus, from both
    // resets released in the same phase of the two clocks, and every output
    // must be the same at every clk_core edge.
    localparam int TIMER_REPLAY = 0;
    localparam int TIMER_FRAME = 1;
    localparam int TIMER_ACK = 2;
    localparam int TIMER_INIT = 3;
    localparam int TIMER_PROBE = 4;
    localparam int TIMER_STALL = 5;

    static function automatic string timer_name(int timer);
      case (timer)
        TIMER_REPLAY: return "REPLAY_TIMEOUT";
        TIMER_FRAME:  return "FRAME_TIMEOUT";
        TIMER_ACK:    return "ACK_TIMEOUT";
        TIMER_INIT:   return "INIT_RETRY";
        TIMER_PROBE:  return "DOWN_PROBE";
        default:      return "MERGE_STALL_LIMIT";
      endcase
    endfunction

    static realtime start_offset = 0;
    static bit      start_offset_known = 0;

    // Holds both resets and releases rst_reg_n at a clk_reg fall that lies as
    // far after a clk_core fall as at the first start, and the core at the
    // next clk_core fall, as power_up does. The peer restarts with the block.
    static task automatic start_in_phase(bit peer_silent);
      realtime offset;
      int guard;
      sampling = 0;
      hold_resets();
      #(RESET_MIN_NS);
      guard = 0;
      forever begin
        @(negedge clk_reg);
        offset = $realtime - core_fall_time;
        guard++;
        if (!start_offset_known && offset > 0.05 && offset < core_period_ns - 0.05) begin
          start_offset = offset;
          start_offset_known = 1;
          break;
        end
        if (start_offset_known && (offset > start_offset ? offset - start_offset : start_offset - offset) < 0.0005) break;
        if (guard > 2000) begin
          fail("timer plan: no clk_reg fall in the phase of the first start");
          break;
        end
      end
      rst_reg_n = 1;
      peer.restart();
      if (peer_silent) peer.go_silent();
      samples.delete();
      release_core_reset();
      sampling = 1;
    endtask

    static task automatic at_edge(int edge_count);
      while (core_high_edges < edge_count) @(posedge clk_core);
    endtask

    // The model follows the link from the edge at which both sides are up
    static task automatic note_link_up(int edge_count);
      at_edge(edge_count);
      if (peer.state != PEER_UP) fail($sformatf("timer plan: peer not up at edge %0d", edge_count));
      model.next_seq = peer.rx_expected;
      model.replay_acked = peer.rx_expected;
      model.set_link_up(1);
      link_model.came_up();
    endtask

    // Records of a timer's stimulus, the same for both of its runs
    static function automatic void timer_records(int timer, ref record_t learns[$], ref record_t peer_records[$]);
      logic [103:0] set[$];
      learns.delete();
      peer_records.delete();
      case (timer)
        TIMER_REPLAY, TIMER_ACK: for (int i = 0; i < 3; i++) learns.push_back(make_record(random_key(), 14'(700 + i), 10'd1));
        TIMER_FRAME:             for (int i = 0; i < 6; i++) learns.push_back(make_record(random_key(), 14'(700 + i), 10'd1));
        TIMER_STALL: begin
          bucket_set(WAYS + STASH_DEPTH + 12, set);
          foreach (set[i]) begin
            if (i < WAYS + STASH_DEPTH) learns.push_back(make_record(set[i], 14'(500 + i), 10'd1));
            else peer_records.push_back(make_record(set[i], 14'(600 + i), 10'd1));
          end
        end
        default: ;
      endcase
    endfunction

    // One run of a timer's stimulus, sampled up to its last edge
    static task automatic timer_stimulus(input int timer, input logic [15:0] value, input record_t learns[$],
                                         input record_t peer_records[$], output int frames, output int records);
      int frames_before, records_before, last_edge;
      start_in_phase(timer == TIMER_INIT || timer == TIMER_PROBE);
      frames_before = peer.data_frames_seen;
      records_before = peer.records_seen;
      reg_write_word(REG_INIT_RETRY, timer == TIMER_INIT ? 32'(value) : 32'd200);
      case (timer)
        TIMER_REPLAY: begin
          reg_write_word(REG_DOWN_RETRIES, 0);
          reg_write_word(REG_FRAME_TIMEOUT, 8);
          reg_write_word(REG_REPLAY_TIMEOUT, value);
          note_link_up(500);
          at_edge(600);
          foreach (learns[i]) learn(learns[i]);
          last_edge = 1400;
        end
        TIMER_FRAME: begin
          reg_write_word(REG_FRAME_TIMEOUT, value);
          note_link_up(500);
          foreach (learns[i]) begin
            at_edge(600 + 41 * i);
            learn(learns[i]);
          end
          last_edge = 1100;
        end
        TIMER_ACK: begin
          reg_write_word(REG_ACK_TIMEOUT, value);
          note_link_up(500);
          at_edge(600);
          foreach (learns[i]) learn(learns[i]);
          last_edge = 900;
        end
        TIMER_INIT: begin
          last_edge = 700;
        end
        TIMER_PROBE: begin
          reg_write_word(REG_DOWN_PROBE, value);
          reg_write_word(REG_CONTROL, 32'h2);
          last_edge = 900;
        end
        default: begin
          // A full stash blocks each peer record of the set's buckets, which
          // the limit then drops, one every 12 cycles. Zero-record frames every
          // 5 cycles then show the credit of each cycle around a drop.
          reg_write_word(REG_MERGE_STALL_LIMIT, value);
          reg_write_word(REG_ACK_TIMEOUT, 2);
          model.merge_stall_limit = 1;
          note_link_up(500);
          at_edge(600);
          foreach (learns[i]) learn(learns[i]);
          at_edge(1000);
          foreach (peer_records[i]) peer_send(peer_records[i]);
          last_edge = 1500;
        end
      endcase
      at_edge(last_edge);
      sampling = 0;
      frames = peer.data_frames_seen - frames_before;
      records = peer.records_seen - records_before;
    endtask

    static function automatic string sample_difference(port_sample_t one, port_sample_t zero);
      string s;
      s = "";
      if (one.learn_ready != zero.learn_ready)
        s = {s, $sformatf(" learn_ready %0b (with 1: %0b)", zero.learn_ready, one.learn_ready)};
      if (one.lookup_ready != zero.lookup_ready)
        s = {s, $sformatf(" lookup_ready %0b (with 1: %0b)", zero.lookup_ready, one.lookup_ready)};
      if (one.result_valid != zero.result_valid || one.result_data != zero.result_data)
        s = {s, $sformatf(" result_valid %0b data %07h (with 1: %0b %07h)", zero.result_valid, zero.result_data,
                          one.result_valid, one.result_data)};
      if (one.sync_tx_valid != zero.sync_tx_valid || one.sync_tx_last != zero.sync_tx_last)
        s = {s, $sformatf(" sync_tx_valid %0b last %0b (with 1: %0b %0b)", zero.sync_tx_valid, zero.sync_tx_last,
                          one.sync_tx_valid, one.sync_tx_last)};
      else if (one.sync_tx_data != zero.sync_tx_data)
        s = {s, $sformatf(" sync_tx_data[127:0] %h (with 1: %h)", zero.sync_tx_data[127:0], one.sync_tx_data[127:0])};
      if (one.sync_rx_ready != zero.sync_rx_ready)
        s = {s, $sformatf(" sync_rx_ready %0b (with 1: %0b)", zero.sync_rx_ready, one.sync_rx_ready)};
      if (one.reg_ack != zero.reg_ack || one.reg_rdata != zero.reg_rdata)
        s = {s, $sformatf(" reg_ack %0b rdata %h (with 1: %0b %h)", zero.reg_ack, zero.reg_rdata, one.reg_ack, one.reg_rdata)};
      return s;
    endfunction

    static task automatic run_timer_zero();
      watchdog_cycles = cycle + 100000;
      fresh_start();
      for (int timer = TIMER_REPLAY; timer <= TIMER_STALL; timer++) begin
        port_sample_t with_one[$];
        record_t learns[$], peer_records[$];
        int frames_one, records_one, frames_zero, records_zero, differing, first;
        timer_records(timer, learns, peer_records);
        timer_stimulus(timer, 16'd1, learns, peer_records, frames_one, records_one);
        with_one = samples;
        timer_stimulus(timer, 16'd0, learns, peer_records, frames_zero, records_zero);
        differing = 0;
        first = -1;
        for (int i = 0; i < with_one.size() && i < samples.size(); i++) begin
          if (with_one[i] != samples[i]) begin
            differing++;
            if (first < 0) first = i;
          end
        end
        $display("%s: with 1 the peer received %0d records in %0d data frames, with 0 %0d in %0d; %0d of %0d edges differ",
                 timer_name(timer), records_one, frames_one, records_zero, frames_zero, differing, with_one.size());
        if (with_one.size() != samples.size())
          fail($sformatf("timer plan: %s sampled %0d edges with 1 and %0d with 0", timer_name(timer), with_one.size(), samples.size()));
        if (records_zero != records_one || frames_zero != frames_one)
          fail($sformatf("%s written 0: the peer received %0d records in %0d data frames, with 1 it received %0d in %0d",
                         timer_name(timer), records_zero, frames_zero, records_one, frames_one));
        if (differing > 0)
          fail($sformatf("%s written 0 acts unlike 1 at edge %0d after the reset:%s; %0d of %0d edges differ",
                         timer_name(timer), first + 1, sample_difference(with_one[first], samples[first]), differing,
                         with_one.size()));
      end
    endtask

    static task automatic run_named(string name);
      case (name)
        "workload":      run_workload();
        "table":         run_table();
        "stash":         run_stash();
        "link":          run_link();
        "linkdown":      run_linkdown();
        "full":          run_full();
        "crossing":      run_crossing();
        "reset_core":    run_reset_core();
        "reset_reg":     run_reset_reg();
        "reset_both":    run_reset_both();
        "regs":          run_regs();
        "random":        run_random();
        "stash_rewrite": run_stash_rewrite();
        "peer_rate":     run_peer_rate();
        "timer_zero":    run_timer_zero();
        default:         fail($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass



  // MAIN
  // +then=NAME runs a second run after the first, in the same simulation.
  initial begin
    string next_test;
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period_ns);
    steps::run_named(test_name);
    if ($value$plusargs("then=%s", next_test)) begin
      $display("then run %s", next_test);
      steps::run_named(next_test);
    end
    errors += peer.errors;
    $display("FIGURE lookup_latency_cycles %0d", max_latency > 0 ? max_latency : max_latency_any);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      error_log::summary();
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // SAMPLING
  // These processes come last: a process declared earlier would change the
  // seeds that the simulator gives the processes after it, and with them the
  // random runs.
  always @(posedge clk_core) begin
    if (sampling) begin
      port_sample_t s;
      s.learn_ready   = learn_ready;
      s.lookup_ready  = lookup_ready;
      s.result_valid  = result_valid;
      s.result_data   = result_valid ? result_data : '0;
      s.sync_tx_valid = sync_tx_valid;
      s.sync_tx_last  = sync_tx_valid ? sync_tx_last : 1'b0;
      s.sync_tx_data  = sync_tx_valid ? sync_tx_data : '0;
      s.sync_rx_ready = sync_rx_ready;
      s.reg_ack       = reg_ack;
      s.reg_rdata     = (reg_ack && !reg_write) ? reg_rdata : '0;
      samples.push_back(s);
    end
  end

  always @(negedge clk_core) core_fall_time = $realtime;

  // PEER RATE WATCH
  bit rate_rx_in_frame = 0;
  bit rate_tx_in_frame = 0;
  int rate_rx_count = 0;

  always @(posedge clk_core) begin
    if (!rate_watch) begin
      rate_rx_in_frame = 0;
      rate_tx_in_frame = 0;
      rate_ready_low = 0;
    end else begin
      rate_edges++;
      rate_ready_low = sync_rx_ready ? 0 : rate_ready_low + 1;
      if (rate_ready_low > rate_ready_low_worst) rate_ready_low_worst = rate_ready_low;

      // Records count at the last beat of their frame
      if (sync_rx_valid && sync_rx_ready) begin
        if (!rate_rx_in_frame) rate_rx_count = int'(sync_rx_data[20:16]);
        rate_rx_in_frame = !sync_rx_last;
        if (sync_rx_last && rate_rx_count > 0) begin
          rate_received += rate_rx_count;
          if (rate_start < 0) rate_start = rate_edges;
        end
      end

      // Headers but an init's
      if (sync_tx_valid && sync_tx_ready) begin
        if (!rate_tx_in_frame && !sync_tx_data[56] && rate_start >= 0) steps::rate_header(sync_tx_data[79:64]);
        rate_tx_in_frame = !sync_tx_last;
      end
    end
  end

endmodule
