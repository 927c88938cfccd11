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

  // REGISTER MAP
  localparam logic [15:0] REG_ID                = 16'h000;
  localparam logic [15:0] REG_RESET_STATUS      = 16'h004;
  localparam logic [15:0] REG_CONTROL           = 16'h010;
  localparam logic [15:0] REG_STATUS            = 16'h014;
  localparam logic [15:0] REG_STATUS_CLEAR      = 16'h018;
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
          if (!found)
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
      reg_read(REG_STATUS, data);
      link = int'(data[1:0]);
      out_of_sync = data[4];
      stash_used = int'(data[13:8]);
      replay_used = int'(data[24:16]);
      if (!data[5]) fail("STATUS.INIT_DONE reads 0");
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

    // WORKLOAD
    // Lookups are offered every cycle, learns keep the learn queue full and the
    // peer sends a record every 16 cycles, so the table's update slots are all used.
    static task automatic run_workload();
      longint window_start, learns_start, peer_start, lookups_start;
      longint window, learns, peer_records, lookups;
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
      stop_traffic();
      check_counters("workload");
      check_clean_link("workload");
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
      int way, index;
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
      end
      cycles(40);
      expect_stash_used(STASH_DEPTH, "stash filled");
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
      end

      // Holes left by peer deletes read back as free entries
      for (int i = 0; i < 3; i++) peer_send_now(make_record(stash_keys[6 + 7 * i], DELETE_BACKEND, newer_version(stash_keys[6 + 7 * i])));
      cycles(40);
      expect_stash_used(model.stash_used(), "stash with holes");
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
      // queue and waits for credit, with the acknowledge timer out of the way
      reg_write_word(REG_ACK_TIMEOUT, 60000);
      start = cycle;
      for (int i = 0; i < 600; i++) peer_send(next_peer_record(5));
      wait_link_quiet(10000);
      if (cycle - start > 600 * 4 + 2000)
        fail($sformatf("600 peer records took %0d cycles with the acknowledge timer off", cycle - start));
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

      // Held link: nothing is sent, received frames are dropped without an answer
      begin
        longint rejected_before, rejected_after;
        longint delivered_before, delivered_early, delivered_late;
        logic [31:0] control;
        read_counter(REG_FRAMES_REJECTED, rejected_before);
        delivered_early = peer.frames_delivered;
        reg_write_word(REG_CONTROL, 32'h1);
        delivered_before = peer.frames_delivered;
        model.leave_up();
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
        reg_write_word(REG_CONTROL, 32'h0);
        link_up_both();
      end

      // Restart by software
      for (int i = 0; i < 10; i++) learn(next_local_record(0));
      wait_link_quiet();
      check_lost("linkdown step 5");
      reg_write_word(REG_CONTROL, 32'h4);
      model.leave_up();
      link_up_both();

      // The peer restarts: the block answers its init
      for (int i = 0; i < 10; i++) learn(next_local_record(0));
      wait_link_quiet();
      check_lost("linkdown step 6");
      peer.restart();
      model.discard_unacked();
      link_up_both();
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
        reg_write_word(REG_CONTROL, 32'h0);
        link_up_both();
        peer.thaw_merged();
        reg_write_word(REG_STATUS_CLEAR, 32'h10);
        wait_link_quiet();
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

    // A core reset of minimum length at a random phase, with learn and lookup offered throughout
    static task automatic reset_core_in_traffic(logic [103:0] old_keys[$], string what);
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
      wait_core_ready();
      cycles(2);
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

      // Reset alone in mid-traffic; the register port answers throughout
      learn_feed = 1;
      learn_feed_gap = 4;
      peer_feed = 1;
      peer_feed_gap = 16;
      lookup_auto = 1;
      cycles(300 + $urandom_range(300));
      fork
        reset_core_in_traffic(old_keys, "core reset in traffic");
        begin
          logic [31:0] word;
          cycles(10);
          reg_expect(REG_ID, ID_VALUE, "ID during a core reset");
          reg_expect(REG_RESET_STATUS, 32'h1, "RESET_STATUS during a core reset");
          reg_read(REG_FRAME_TIMEOUT, word);
          if (!core_running) fail("core access completed before the init ended");
          expect_equal("FRAME_TIMEOUT read across a core reset", word, 64);
        end
      join
      cycles(40);
      reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after the init");
      expect_stash_used(0, "after the core reset");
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
        fast_timers();
        for (int i = 0; i < 20; i++) learn(next_local_record(0));
        wait_link_quiet();
      stop_traffic();
      check_counters("core resets");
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
        reg_write_word(REG_ACK_TIMEOUT, 32'(24 + step));
        reg_expect(REG_ACK_TIMEOUT, 32'(24 + step), "ACK_TIMEOUT written after a register reset");
      end
      expect_status_link(LINK_UP, "after the register resets");
      reg_write_word(REG_FRAME_TIMEOUT, 16);
      stop_traffic();
      check_counters("register resets");
      check_clean_link("register resets");
    endtask

    // BOTH RESETS
    static task automatic run_reset_both();
      logic [103:0] old_keys[$];
      watchdog_cycles = 300000;
      power_up();
      fast_timers();
      for (int round = 0; round < 4; round++) begin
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
            reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after both resets");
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
    endtask

    // REGISTER MAP
    static task automatic run_regs();
      logic [31:0] word;
      logic [15:0] unmapped[12] = '{16'h008, 16'h00C, 16'h01C, 16'h03C, 16'h074, 16'h078,
                                    16'h07C, 16'h098, 16'h09C, 16'h100, 16'h7FFC, 16'hFFFC};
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
      foreach (unmapped[i]) begin
        reg_write_word(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
      end
      foreach (timers[i]) reg_expect(timers[i], (32'h5A5A_0000 | (32'h0123 + 32'(i))) & masks[i], "timer after unmapped writes");
      foreach (timers[i]) reg_write_word(timers[i], defaults[i]);
      fast_timers();

      // CONTROL bits
      reg_write_word(REG_CONTROL, 32'h107);
      model.leave_up();
      model.clear_counters();
      lookups_at_clear = lookups_taken;
      hits_at_clear = lookup_hits_seen;
      reg_expect(REG_CONTROL, 32'h1, "CONTROL after writing every bit");
      expect_status_link(LINK_HELD, "CONTROL.LINK_HOLD");
      reg_write_word(REG_CONTROL, 32'h0);
      link_up_both();

      // Counters against the bench, then COUNTER_CLEAR
      lookup_auto = 1;
      for (int i = 0; i < 20; i++) begin
        learn(next_local_record(10));
        if (i % 2 == 0) peer_send(next_peer_record(10));
        cycles(8);
      end
      stop_traffic();
      check_counters("counters");
      // Keepalive frames go on, so the frame counters are held to the peer's count since the clear
      frames_seen_at_clear = peer.frames_seen;
      frames_delivered_at_clear = peer.frames_delivered;
      reg_write_word(REG_CONTROL, 32'h100);
      model.clear_counters();
      lookups_at_clear = lookups_taken;
      hits_at_clear = lookup_hits_seen;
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
      end
      peer.ready_percent = 100;
      peer.gap_percent = 0;
      stop_traffic();
      check_counters("random");
      for (int i = 0; i < 6 && i < local_keys.size(); i++) check_key_buckets(local_keys[i], "random key");
    endtask

  endclass



  // MAIN
  initial begin
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":   steps::run_workload();
      "table":      steps::run_table();
      "stash":      steps::run_stash();
      "link":       steps::run_link();
      "linkdown":   steps::run_linkdown();
      "full":       steps::run_full();
      "crossing":   steps::run_crossing();
      "reset_core": steps::run_reset_core();
      "reset_reg":  steps::run_reset_reg();
      "reset_both": steps::run_reset_both();
      "regs":       steps::run_regs();
      "random":     steps::run_random();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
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

endmodule
