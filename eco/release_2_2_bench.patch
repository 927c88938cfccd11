diff -ru a/tb/fss_ref_model.sv b/tb/fss_ref_model.sv
--- a/tb/fss_ref_model.sv
+++ b/tb/fss_ref_model.sv
@@ -18,7 +18,7 @@
 
   // RELEASE
   localparam int RELEASE_MAJOR = 2;
-  localparam int RELEASE_MINOR = 1;
+  localparam int RELEASE_MINOR = 2;
 
   // REVISION reads the release in every state of both resets
   function automatic logic [31:0] revision_word();
@@ -197,6 +197,89 @@
     return 16'(value - sent) >= 16'(ACK_STEP_RECORDS);
   endfunction
 
+  // Cycles by which a peer record may be decided ahead of the model, which
+  // takes it only when the peer sees the acknowledge
+  localparam int PEER_DECISION_LEAD = 512;
+
+  // STICKY STATUS BIT
+  // The block takes a set or a clear some cycles away from the model, so a
+  // read up to unsure_until may still show the value from before. A set that
+  // may or may not have happened at all leaves the bit open until a clear
+  // with nothing pending.
+  class fss_sticky_bit;
+    bit     value;
+    bit     open;
+    longint unsure_until;
+    longint set_by;       // latest cycle at which a set reaches the block
+    bit     held;         // set condition holds in every cycle
+    longint held_from;    // the block holds it from here at the latest
+    longint held_until;   // and may still hold it up to here once released
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      value = 0;
+      open = 0;
+      unsure_until = -1;
+      set_by = -1;
+      held = 0;
+      held_from = -1;
+      held_until = -1;
+    endfunction
+
+    // Set at the block in one of the cycles from now to by
+    function void set(longint by);
+      if (!value && by > unsure_until) unsure_until = by;
+      if (by > set_by) set_by = by;
+      value = 1;
+    endfunction
+
+    function void maybe_set(longint by);
+      set(by);
+      open = 1;
+    endfunction
+
+    function void hold(longint by);
+      set(by);
+      held = 1;
+      held_from = by;
+    endfunction
+
+    function void release_hold(longint by);
+      held = 0;
+      held_until = by;
+    endfunction
+
+    // The clear is decoded in one of the cycles from start to finish. A set
+    // that may land after the decode leaves the bit open, and a held
+    // condition keeps it at 1.
+    function void clear(longint start, longint finish);
+      if (held) begin
+        if (held_from > unsure_until) unsure_until = held_from;
+        return;
+      end
+      if (set_by >= start || held_until >= start) begin
+        open = 1;
+        if (finish > unsure_until) unsure_until = finish;
+        return;
+      end
+      if (value && finish > unsure_until) unsure_until = finish;
+      value = 0;
+      open = 0;
+    endfunction
+
+    function bit allows(bit seen, longint read_start);
+      return open || unsure_until >= read_start || seen == value;
+    endfunction
+
+    // Exact at this read
+    function bit settled(longint read_start);
+      return !open && unsure_until < read_start;
+    endfunction
+  endclass
+
   // ERROR LOG
   // Repeats of one kind of error are counted, and only the first few printed.
   class error_log;
@@ -245,6 +328,10 @@
     bit          out_of_sync;
     int          stash_peak;      // highest stash_used() since the reset or the last clear
 
+    // STATUS.STASH_FULL and STATUS.LINK_LOST
+    fss_sticky_bit stash_full_status = new();
+    fss_sticky_bit link_lost_status = new();
+
     // Records waiting for a decision (head held or blocked)
     record_t     local_queue[$];
     record_t     peer_queue[$];
@@ -301,6 +388,8 @@
       records_lost = 0;
       out_of_sync = 0;
       stash_peak = 0;
+      stash_full_status.reset();
+      link_lost_status.reset();
       local_queue.delete();
       peer_queue.delete();
       peer_blocked_since = -1;
@@ -515,6 +604,53 @@
       return peer_free_at + LEARN_VISIBLE_CYCLES + settle_margin;
     endfunction
 
+    // Latest cycle by which the block decides a peer record taken now
+    function longint peer_decided_by();
+      longint start;
+      start = (peer_free_at > now) ? peer_free_at : now;
+      return start + 8 + LEARN_VISIBLE_CYCLES + settle_margin;
+    endfunction
+
+    // STICKY STATUS
+    // A peer record for a new key that the model has not taken yet can meet a
+    // full stash at the block first.
+    function bit peer_may_block();
+      if (!stash_full()) return 0;
+      foreach (pending_peer_records[key]) begin
+        bit queued;
+        queued = 0;
+        foreach (peer_queue[i]) if (peer_queue[i].key == key) queued = 1;
+        if (queued) continue;
+        foreach (pending_peer_records[key][i])
+          if (!is_delete(pending_peer_records[key][i]) && !key_known(key) && bucket_full(key)) return 1;
+      end
+      return 0;
+    endfunction
+
+    function bit key_known(logic [103:0] key);
+      int way, index;
+      return locate(key, way, index) != 0;
+    endfunction
+
+    function bit stash_full_allows(bit seen, longint read_start);
+      return stash_full_status.allows(seen, read_start) || (seen && peer_may_block());
+    endfunction
+
+    // A blocked record may reach the stall limit at the block before the model
+    function void clear_stash_full(longint start, longint finish);
+      if (peer_may_block() ||
+          (peer_blocked_since >= 0 && peer_blocked_since + merge_stall_limit - PEER_DECISION_LEAD <= finish)) begin
+        stash_full_status.maybe_set(finish);
+        return;
+      end
+      stash_full_status.clear(start, finish);
+    endfunction
+
+    // LINK_LOST is seen in the same STATUS word that first shows the link down
+    function void note_link_lost();
+      link_lost_status.set(now);
+    endfunction
+
     // LOCAL RECORDS
     function outcome_t decide_local(record_t r);
       int where, way, index, reuse_where, reuse_way, reuse_index;
@@ -594,7 +730,10 @@
             end
             push_local(r);
           end
-          OUT_DROPPED: learn_dropped++;
+          OUT_DROPPED: begin
+            learn_dropped++;
+            stash_full_status.set(settles);
+          end
           default: stale_dropped++;
         endcase
       end
@@ -648,12 +787,20 @@
           settle();
           outcome = decide_peer(r);
           waited_for_room = 1;
+          // The block may have found the room already, or blocked the record first
+          if (peer_blocked_since < 0) stash_full_status.maybe_set(peer_decided_by());
         end
         if (outcome == OUT_BLOCKED) begin
-          if (peer_blocked_since < 0) peer_blocked_since = now;
+          if (peer_blocked_since < 0) begin
+            peer_blocked_since = now;
+            stash_full_status.hold(peer_decided_by());
+          end
           return;
         end
-        if (peer_blocked_since >= 0) waited_for_room = 1;
+        if (peer_blocked_since >= 0) begin
+          waited_for_room = 1;
+          stash_full_status.release_hold(peer_decided_by());
+        end
         peer_blocked_since = -1;
         void'(peer_queue.pop_front());
         void'(update_settles());
@@ -704,6 +851,7 @@
         peer_dropped++;
         out_of_sync = 1;
         peer_blocked_since = -1;
+        stash_full_status.release_hold(peer_decided_by());
         forget_pending_peer(r);
         remember(r.key, previous, update_settles());
         drain_peer();
diff -ru a/tb/redbud_fss_tb.sv b/tb/redbud_fss_tb.sv
--- a/tb/redbud_fss_tb.sv
+++ b/tb/redbud_fss_tb.sv
@@ -768,15 +768,63 @@
 
     static task automatic read_status(output int link, output bit out_of_sync, output int stash_used, output int replay_used);
       logic [31:0] data;
-      int resets;
-      resets = core_resets;
-      reg_read(REG_STATUS, data);
+      read_status_word(data);
       link = int'(data[1:0]);
       out_of_sync = data[4];
       stash_used = int'(data[13:8]);
       replay_used = int'(data[24:16]);
+    endtask
+
+    // Every STATUS read compares the sticky bits with the model, which allows
+    // either value in the window of a change that it cannot time exactly
+    static task automatic read_status_word(output logic [31:0] data);
+      int resets;
+      longint start;
+      resets = core_resets;
+      start = cycle;
+      reg_read(REG_STATUS, data);
       if (!data[5]) fail("STATUS.INIT_DONE reads 0");
-      if (core_resets == resets && stash_used > stash_used_seen) stash_used_seen = stash_used;
+      if (core_resets == resets && int'(data[13:8]) > stash_used_seen) stash_used_seen = int'(data[13:8]);
+      if (core_resets == resets) check_sticky(data, start);
+    endtask
+
+    // The core samples a read in some cycle after start. LINK_LOST is set on
+    // the edge on which a timeout takes the link down, so the word that first
+    // shows the link down while the model has it up must show the bit set.
+    static function automatic void check_sticky(logic [31:0] data, longint start);
+      if ($isunknown(data[7:6])) fail($sformatf("STATUS 0x%08h: STASH_FULL or LINK_LOST unknown", data));
+      if (data[1:0] == 2'(LINK_DOWN) && model.link_up) begin
+        if (!data[7]) fail($sformatf("STATUS 0x%08h shows the link down on a timeout with LINK_LOST at 0", data));
+        model.note_link_lost();
+      end else if (!model.link_lost_status.allows(data[7], start)) begin
+        fail($sformatf("STATUS 0x%08h: LINK_LOST reads %0b, expected %0b", data, data[7], model.link_lost_status.value));
+      end
+      if (!model.stash_full_allows(data[6], start))
+        fail($sformatf("STATUS 0x%08h: STASH_FULL reads %0b, expected %0b", data, data[6], model.stash_full_status.value));
+    endfunction
+
+    // Both sticky bits at a point where the model knows them exactly
+    static task automatic expect_sticky(bit stash_full, bit link_lost, string what);
+      logic [31:0] data;
+      longint start;
+      start = cycle;
+      read_status_word(data);
+      if (!model.stash_full_status.settled(start) || model.stash_full_status.value != stash_full)
+        fail($sformatf("model: %s: STASH_FULL open or %0b, the plan gives %0b", what, model.stash_full_status.value, stash_full));
+      if (!model.link_lost_status.settled(start) || model.link_lost_status.value != link_lost)
+        fail($sformatf("model: %s: LINK_LOST open or %0b, the plan gives %0b", what, model.link_lost_status.value, link_lost));
+      if (data[6] !== stash_full) fail($sformatf("%s: STASH_FULL reads %0b, expected %0b", what, data[6], stash_full));
+      if (data[7] !== link_lost) fail($sformatf("%s: LINK_LOST reads %0b, expected %0b", what, data[7], link_lost));
+    endtask
+
+    // STATUS_CLEAR with bits 6 and 7 told to the model. The core decodes the
+    // write before its acknowledge is seen.
+    static task automatic clear_status(logic [31:0] mask);
+      longint start;
+      start = cycle;
+      reg_write_word(REG_STATUS_CLEAR, mask);
+      if (mask[6]) model.clear_stash_full(start, cycle - 1);
+      if (mask[7]) model.link_lost_status.clear(start, cycle - 1);
     endtask
 
     // STASH_PEAK never reads below a STASH_USED or STASH_PEAK read before it
@@ -1229,6 +1277,54 @@
         fail($sformatf("%s: STASH_USED %0d, expected %0d to %0d", what, stash_used, used, used + model.scrubbed_stash.size()));
     endtask
 
+    // STICKY BITS
+    // Fills the stash and learns one more new key with its buckets full,
+    // which is dropped and sets STASH_FULL
+    static task automatic drop_on_full_stash(ref logic [103:0] placed[$]);
+      logic [103:0] key;
+      longint dropped_before, dropped_after;
+      while (!model.stash_full()) begin
+        key = random_key();
+        fill_buckets(key, placed);
+        learn_now(make_record(key, 14'($urandom_range(16382)), 10'($urandom_range(1023))));
+      end
+      key = random_key();
+      fill_buckets(key, placed);
+      read_counter(REG_LEARN_DROPPED, dropped_before);
+      learn_now(make_record(key, 14'd5, 10'd5));
+      cycles(30);
+      read_counter(REG_LEARN_DROPPED, dropped_after);
+      expect_equal("LEARN_DROPPED for a new key on a full stash", dropped_after - dropped_before, 1);
+    endtask
+
+    // The peer falls silent with records outstanding, so that one replay
+    // timeout takes the link down and sets LINK_LOST, and then comes back
+    static task automatic lose_link();
+      reg_write_word(REG_REPLAY_TIMEOUT, 200);
+      reg_write_word(REG_DOWN_RETRIES, 1);
+      peer.go_silent();
+      for (int i = 0; i < 4; i++) learn(next_local_record(0));
+      wait_learns_taken();
+      wait_link(LINK_DOWN, 2000);
+      model.leave_up();
+      peer.come_back();
+      peer_send(next_peer_record(0));
+      link_up_both();
+      reg_write_word(REG_REPLAY_TIMEOUT, 800);
+      reg_write_word(REG_DOWN_RETRIES, 4);
+    endtask
+
+    // Both sticky bits set from a quiet block, ahead of a reset
+    static task automatic set_sticky_bits(string what);
+      logic [103:0] placed[$];
+      stop_traffic();
+      cycles(200);
+      model.settle();
+      drop_on_full_stash(placed);
+      lose_link();
+      expect_sticky(1, 1, what);
+    endtask
+
     // WORKLOAD
     // Lookups are offered every cycle, learns keep the learn queue full and the
     // peer sends a record every 16 cycles, so the table's update slots are all used.
@@ -1261,6 +1357,7 @@
       $display("FIGURE lookup_interval_cycles %0.2f", real'(window) / real'(lookups));
       $display("FIGURE update_interval_cycles %0.2f", real'(window) / real'(learns + peer_records));
       if (peer_records * 20 < window) fail("peer traffic did not flow during the window");
+      for (int i = 0; i < 4; i++) expect_sticky(0, 0, "workload in traffic");
       stop_traffic();
       check_stash_peak("workload", peak);
       check_counters("workload");
@@ -1359,6 +1456,7 @@
       stop_traffic();
       check_counters("table");
       check_clean_link("table");
+      expect_sticky(0, 0, "stale, replaced and placed records");
     endtask
 
     // STASH
@@ -1423,6 +1521,7 @@
       cycles(40);
       expect_stash_used(STASH_DEPTH, "stash filled");
       expect_stash_peak(STASH_DEPTH, "stash filled");
+      expect_sticky(0, 0, "stash filled to its depth with no new key beyond it");
       check_stash("stash filled");
       check_lookups(stash_keys);
 
@@ -1451,6 +1550,9 @@
         read_counter(REG_LEARN_DROPPED, dropped);
         expect_equal("LEARN_DROPPED after a new key on a full stash", dropped, 1);
         check_lookups('{key});
+        expect_sticky(1, 0, "learn dropped on a full stash");
+        clear_status(32'h40);
+        expect_sticky(0, 0, "STATUS_CLEAR after a dropped learn");
       end
 
       // Holes left by peer deletes read back as free entries
@@ -1549,6 +1651,9 @@
         cycles(100);
         read_counter(REG_LEARN_DROPPED, dropped_after);
         expect_equal("LEARN_DROPPED with only an unconfirmed stash tombstone free", dropped_after - dropped_before, 1);
+        expect_sticky(1, 0, "learn dropped beside an unconfirmed stash tombstone");
+        clear_status(32'h40);
+        expect_sticky(0, 0, "re-learn held on its own tombstone");
         check_lookups('{newcomer, dropped_key, unconfirmed, confirmed});
         check_stash("stash tombstones confirmed and not");
         peer.thaw_merged();
@@ -1618,6 +1723,7 @@
         blocked = random_key();
         fill_buckets(blocked, placed);
         wait_pushes_acked();
+        clear_status(32'h40);
         s = model.table_slot[1][mover_index];
         peer_send(make_record(s.key, DELETE_BACKEND, s.version + 10'd1));
         peer_send(make_record(blocked, 14'd44, 10'd4));
@@ -1628,6 +1734,11 @@
         expect_equal("PEER_DROPPED after a migration made room", dropped, 0);
         read_status(link, out_of_sync, stash_used, replay_used);
         if (out_of_sync) fail("OUT_OF_SYNC set although a migration made room");
+        begin
+          logic [31:0] word;
+          read_status_word(word);
+          if (!word[6]) fail("STASH_FULL reads 0 after a peer record that waited for a migration");
+        end
         model.settle();
         check_key_buckets(mover, "stash key moved to make room");
         check_key_buckets(blocked, "blocked peer record applied");
@@ -1733,6 +1844,8 @@
         check_lookups('{newcomer});
         foreach (movers[i]) check_key_buckets(movers[i], "stash key moved beside learns of a new key");
         check_stash("blocked peer records and learns of a new key after migrations");
+        clear_status(32'h40);
+        expect_sticky(0, 0, "STATUS_CLEAR once migrations made room");
         foreach (blocked[i]) stash_keys.push_back(blocked[i]);
       end
 
@@ -2043,6 +2156,7 @@
 
       stop_traffic();
       check_counters("link");
+      expect_sticky(0, 0, "link faults, restarts and LINK_DOWN");
     endtask
 
     // LINK DOWN
@@ -2085,6 +2199,7 @@
       read_counter(REG_RECORDS_LOST, lost);
       expect_equal("RECORDS_LOST after the link went down", lost, model.records_lost);
       check_counters("peer silent");
+      expect_sticky(0, 1, "link lost to a silent peer");
 
       // Peer back: its frame is answered with an init and the link comes up
       peer.come_back();
@@ -2097,6 +2212,9 @@
       end
       wait_link_quiet();
       check_lost("linkdown step 2");
+      expect_sticky(0, 1, "link back up after it was lost");
+      clear_status(32'h80);
+      expect_sticky(0, 0, "STATUS_CLEAR of LINK_LOST");
 
       // Both sides down: the block's probe brings the link up
       peer.go_silent();
@@ -2111,6 +2229,8 @@
       for (int i = 0; i < 20; i++) learn(next_local_record(10));
       wait_link_quiet();
       check_lost("linkdown step 3");
+      expect_sticky(0, 1, "link lost with both sides silent");
+      clear_status(32'h80);
 
       // Software takes the link down and the probe restarts it. The peer
       // stays quiet meanwhile, since any frame it sent would restart the link.
@@ -2122,6 +2242,7 @@
       link_up_both();
       wait_link_quiet();
       check_lost("linkdown step 4");
+      expect_sticky(0, 0, "LINK_DOWN written");
 
       // Held link: nothing is sent, received frames are dropped without an answer
       begin
@@ -2154,7 +2275,10 @@
           fail($sformatf("%0d frames rejected while held, peer delivered %0d to %0d", rejected_after - rejected_before,
                          delivered_late - delivered_before, peer.frames_delivered - delivered_early));
         check_hold_release();
+        expect_sticky(0, 0, "LINK_HOLD set and cleared");
         check_silent_timeouts();
+        expect_sticky(0, 1, "link lost after a held link");
+        clear_status(32'h80);
       end
 
       // Restart by software
@@ -2164,6 +2288,7 @@
       reg_write_word(REG_CONTROL, 32'h4);
       model.leave_up();
       link_up_both();
+      expect_sticky(0, 0, "LINK_RESTART written");
 
       // The peer restarts: the block answers its init
       for (int i = 0; i < 10; i++) learn(next_local_record(0));
@@ -2172,6 +2297,7 @@
       peer.restart();
       model.discard_unacked();
       link_up_both();
+      expect_sticky(0, 0, "init received from the peer");
       for (int i = 0; i < 30; i++) begin
         learn(next_local_record(10));
         peer_send(next_peer_record(10));
@@ -2285,6 +2411,8 @@
         learn_now(make_record(key, 14'(300 + i), 10'(i)));
       end
       wait_pushes_acked();
+      expect_stash_peak(STASH_DEPTH, "stash filled by learns");
+      expect_sticky(0, 0, "stash filled to its depth with no new key beyond it");
 
       // A peer record for a new key with its buckets full is blocked
       blocked = random_key();
@@ -2303,6 +2431,10 @@
       cycles(40);
       credit_before = peer.block_credit;
 
+      // STASH_FULL from the first try, and a clear while blocked does not stick
+      clear_status(32'h40);
+      expect_sticky(1, 0, "STATUS_CLEAR while a peer record is blocked");
+
       // Local learns go on while the merge unit stalls
       for (int i = 0; i < 10; i++) learn_now(make_record(placed[i], 14'(500 + i), 10'(model.lookup(placed[i]) + 1)));
       check_lookups(placed[0:9]);
@@ -2337,6 +2469,9 @@
       reg_write_word(REG_STATUS_CLEAR, 32'h10);
       read_status(link, out_of_sync, stash_used, replay_used);
       if (out_of_sync) fail("OUT_OF_SYNC not cleared by STATUS_CLEAR");
+      expect_sticky(1, 0, "STATUS_CLEAR of OUT_OF_SYNC alone");
+      clear_status(32'h40);
+      expect_sticky(0, 0, "STATUS_CLEAR once the blocked record was dropped");
 
       // A crossing record queued behind a blocked record keeps the tombstone
       // it crosses, also while the link is held
@@ -2360,11 +2495,13 @@
         check_key_buckets(crossing, "tombstone crossed by a record queued behind a blocked one");
         read_counter(REG_PEER_DROPPED, dropped);
         expect_equal("PEER_DROPPED after the second stall", dropped, 2);
+        expect_sticky(1, 0, "peer record blocked with the link held");
         reg_write_word(REG_CONTROL, 32'h0);
         link_up_both();
         peer.thaw_merged();
         reg_write_word(REG_STATUS_CLEAR, 32'h10);
         wait_link_quiet();
+        clear_status(32'h40);
       end
 
       // The peer withholds credit: the block sends up to the last credit, then
@@ -2384,6 +2521,7 @@
       wait_learns_taken();
       stop_traffic();
       check_counters("full");
+      expect_sticky(0, 0, "full");
     endtask
 
     // CROSSING RECORDS
@@ -2417,6 +2555,7 @@
       if (!learn_ready) fail("learn_ready fell while one learn was held");
       check_lookups('{key, late});
       check_key_buckets(key, "held re-learn");
+      expect_sticky(0, 0, "re-learn held on its own tombstone");
       peer.thaw_merged();
       wait_pushes_acked();
       cycles(60);
@@ -2763,11 +2902,20 @@
         peer.come_back();
         cycles(30);
         reset_core_in_traffic('{}, "core reset during the init exchange");
+        expect_sticky(0, 0, "after a core reset that followed a lost link");
         fast_timers();
         for (int i = 0; i < 20; i++) learn(next_local_record(0));
         wait_link_quiet();
       stop_traffic();
       check_counters("core resets");
+
+      // A core reset clears both sticky bits
+      set_sticky_bits("before a core reset");
+      core_reset();
+      expect_revision_early("after a core reset that cleared the sticky bits");
+      wait_core_ready();
+      link_up_both();
+      expect_sticky(0, 0, "after a core reset");
     endtask
 
     // REGISTER RESET
@@ -2836,6 +2984,17 @@
       stop_traffic();
       check_counters("register resets");
       check_clean_link("register resets");
+
+      // A register reset alone keeps both sticky bits
+      set_sticky_bits("before a register reset");
+      rst_reg_n = 0;
+      #(RESET_MIN_NS);
+      @(negedge clk_reg);
+      rst_reg_n = 1;
+      reg_expect(REG_REVISION, revision_word(), "REVISION after a register reset that kept the sticky bits");
+      expect_sticky(1, 1, "after a register reset alone");
+      clear_status(32'hC0);
+      expect_sticky(0, 0, "STATUS_CLEAR of both sticky bits");
     endtask
 
     // BOTH RESETS
@@ -2898,6 +3057,21 @@
       end
       stop_traffic();
       check_counters("both resets");
+
+      // Both resets clear both sticky bits
+      set_sticky_bits("before both resets");
+      rst_core_n = 0;
+      rst_reg_n = 0;
+      #(RESET_MIN_NS);
+      @(negedge clk_reg);
+      rst_reg_n = 1;
+      fork
+        expect_revision_early("in the first cycle after both resets cleared the sticky bits");
+        release_core_reset();
+      join
+      wait_core_ready();
+      link_up_both();
+      expect_sticky(0, 0, "after both resets");
     endtask
 
     // REGISTER MAP
@@ -2946,6 +3120,10 @@
       reg_read(REG_STATUS, word);
       expect_equal("STATUS default", word, 32'h22);
       reg_expect(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR");
+      clear_status(32'hFFFF_FFFF);
+      reg_read(REG_STATUS, word);
+      expect_equal("STATUS after STATUS_CLEAR with nothing set", word, 32'h22);
+      reg_expect(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR after a write");
       reg_expect(REG_STASH_PEAK, 32'h0, "STASH_PEAK default");
       foreach (timers[i]) reg_expect(timers[i], defaults[i], $sformatf("default of 0x%03h", timers[i]));
       reg_expect(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT default");
@@ -2985,6 +3163,8 @@
         reg_write_word(REG_REVISION, revision_writes[i]);
         reg_expect(REG_REVISION, revision_word(), $sformatf("REVISION after a write of 0x%08h", revision_writes[i]));
       end
+      reg_write_word(REG_REVISION, ~revision_word());
+      reg_expect(REG_REVISION, revision_word(), "REVISION after a write of its complement");
       reg_expect(REG_ID, ID_VALUE, "ID after writes to REVISION");
       reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after writes to REVISION");
       reg_expect(16'h00C, 32'h0, "unmapped 0x00C after writes to REVISION");
@@ -3133,6 +3313,7 @@
       stop_traffic();
       check_stash_peak("random", peak);
       check_counters("random");
+      expect_sticky(0, 0, "random");
       for (int i = 0; i < 6 && i < local_keys.size(); i++) check_key_buckets(local_keys[i], "random key");
     endtask
 
