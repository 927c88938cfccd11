// Flow-state sync unit of one packet pipeline.
module redbud_fss
  import fss_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // read once the layout flow stitches the chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // LEARN PORT
  input  logic         learn_valid,
  output logic         learn_ready,
  input  logic [127:0] learn_data,

  // LOOKUP PORT
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [103:0] lookup_key,
  output logic         result_valid,
  output logic [25:0]  result_data,

  // SYNC LINK
  output logic         sync_tx_valid,
  input  logic         sync_tx_ready,
  output logic [255:0] sync_tx_data,
  output logic         sync_tx_last,
  input  logic         sync_rx_valid,
  output logic         sync_rx_ready,
  input  logic [255:0] sync_rx_data,
  input  logic         sync_rx_last,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // RESETS
  logic rst_n;
  logic rst_reg_sync_n;

  fss_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  fss_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // Scan chains are stitched in the layout flow, which drives these ports.
  assign scan_out = 16'd0;

  // LEARN QUEUE
  logic                   init_done;
  logic                   learn_rec_valid;
  logic                   learn_rec_ready;
  logic [RECORD_BITS-1:0] learn_rec;

  fss_learn u_learn (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .init_done       (init_done),
    .learn_valid     (learn_valid),
    .learn_ready     (learn_ready),
    .learn_data      (learn_data),
    .learn_rec_valid (learn_rec_valid),
    .learn_rec_ready (learn_rec_ready),
    .learn_rec       (learn_rec)
  );

  // STASH SIGNALS
  logic                        window_all_free;
  logic [SEQ_BITS-1:0]         window_start;
  logic [SEQ_BITS-1:0]         window_next;
  logic                        window_wraps;
  logic [KEY_BITS-1:0]         update_stash_key;
  logic                        stash_select_direct;
  logic                        stash_select_forward;
  logic [STASH_INDEX_BITS-1:0] stash_select_index;
  logic                        stash_found;
  logic [STASH_INDEX_BITS-1:0] stash_entry;
  logic                        stash_live;
  logic                        stash_tombstone;
  logic                        stash_moving;
  logic                        stash_peer;
  logic [BACKEND_BITS-1:0]     stash_backend;
  logic [VERSION_BITS-1:0]     stash_version;
  logic [STASH_INDEX_BITS-1:0] stash_read_index;
  logic [KEY_BITS-1:0]         stash_read_key;
  logic                        stash_read_occupied;
  logic                        stash_read_moving;
  logic                        stash_write;
  logic [STASH_INDEX_BITS-1:0] stash_write_index;
  logic [KEY_BITS-1:0]         stash_write_key;
  logic [BACKEND_BITS-1:0]     stash_write_backend;
  logic [VERSION_BITS-1:0]     stash_write_version;
  logic                        stash_write_peer;
  logic                        stash_write_live;
  logic                        stash_write_tombstone;
  logic                        stash_write_moving;
  logic                        stash_clear;
  logic [STASH_INDEX_BITS-1:0] stash_clear_index;
  logic                        stash_free_found;
  logic [STASH_INDEX_BITS-1:0] stash_free_index;
  logic [5:0]                  stash_used;

  // LOOKUP
  logic [1:0]                      slot;
  logic                            lookup_table_read;
  logic [WAYS-1:0][INDEX_BITS-1:0] lookup_table_index;
  logic [SIGNATURE_BITS-1:0]       lookup_table_signature;
  logic [1:0]                      block_hit;
  logic [1:0][24:0]                block_result;
  logic [KEY_BITS-1:0]             lookup_stash_key;
  logic                            ev_lookup;
  logic                            ev_lookup_hit;

  // The stash has one search port. In lookup slots its select result is the
  // lookup's stash result.
  fss_lookup u_lookup (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .slot            (slot),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_key      (lookup_key),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .table_read      (lookup_table_read),
    .table_index     (lookup_table_index),
    .table_signature (lookup_table_signature),
    .block_hit       (block_hit),
    .block_result    (block_result),
    .stash_key       (lookup_stash_key),
    .stash_hit       (stash_found),
    .stash_result    ({stash_peer, stash_backend, stash_version}),
    .ev_lookup       (ev_lookup),
    .ev_lookup_hit   (ev_lookup_hit)
  );

  // TABLE
  logic                            update_table_read;
  logic [WAYS-1:0][INDEX_BITS-1:0] update_table_index;
  logic                            table_write;
  logic [WAYS-1:0]                 table_write_mask;
  logic [INDEX_BITS-1:0]           table_write_index;
  logic [ENTRY_BITS-1:0]           table_write_entry;
  logic                            init_write;
  logic [7:0]                      init_address;
  logic [WAYS-1:0][ENTRY_BITS-1:0] table_read_data;

  fss_table u_table (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .lookup_read        (lookup_table_read),
    .lookup_index       (lookup_table_index),
    .lookup_signature   (lookup_table_signature),
    .update_read        (update_table_read),
    .update_index       (update_table_index),
    .update_write       (table_write),
    .update_write_mask  (table_write_mask),
    .update_write_index (table_write_index),
    .update_write_entry (table_write_entry),
    .init_write         (init_write),
    .init_address       (init_address),
    .read_data          (table_read_data),
    .block_hit          (block_hit),
    .block_result       (block_result)
  );

  // STASH
  fss_stash u_stash (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .window_all_free  (window_all_free),
    .window_start     (window_start),
    .window_next      (window_next),
    .window_wraps     (window_wraps),
    .lookup_key       (lookup_stash_key),
    .update_key       (update_stash_key),
    .select_direct    (stash_select_direct),
    .select_forward   (stash_select_forward),
    .select_index     (stash_select_index),
    .select_found     (stash_found),
    .select_entry     (stash_entry),
    .select_live      (stash_live),
    .select_tombstone (stash_tombstone),
    .select_moving    (stash_moving),
    .select_peer      (stash_peer),
    .select_backend   (stash_backend),
    .select_version   (stash_version),
    .read_index       (stash_read_index),
    .read_key         (stash_read_key),
    .read_occupied    (stash_read_occupied),
    .read_moving      (stash_read_moving),
    .write_valid      (stash_write),
    .write_index      (stash_write_index),
    .write_key        (stash_write_key),
    .write_backend    (stash_write_backend),
    .write_version    (stash_write_version),
    .write_peer       (stash_write_peer),
    .write_live       (stash_write_live),
    .write_tombstone  (stash_write_tombstone),
    .write_moving     (stash_write_moving),
    .clear_valid      (stash_clear),
    .clear_index      (stash_clear_index),
    .free_found       (stash_free_found),
    .free_index       (stash_free_index),
    .stash_used       (stash_used)
  );

  // UPDATE
  logic                   peer_rec_valid;
  logic                   peer_rec_ready;
  logic [RECORD_BITS-1:0] peer_rec;
  logic                   peer_blocked;
  logic                   peer_retire;
  logic                   peer_drop;
  logic                   push_valid;
  logic [RECORD_BITS-1:0] push_rec;
  logic [15:0]            tx_next_seq;
  logic                   replay_room;
  logic [15:0]            tomb_free_seq;
  logic                   tomb_free_all;
  logic                   tbl_req;
  logic                   tbl_stash;
  logic [1:0]             tbl_way;
  logic [9:0]             tbl_index;
  logic                   tbl_ack;
  logic [3:0]             tbl_flags;
  logic [127:0]           tbl_data;
  logic                   ev_learn_applied;
  logic                   ev_learn_dropped;
  logic                   ev_peer_applied;
  logic                   ev_stale;

  fss_update u_update (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slot                  (slot),
    .init_done             (init_done),
    .learn_rec_valid       (learn_rec_valid),
    .learn_rec_ready       (learn_rec_ready),
    .learn_rec             (learn_rec),
    .peer_rec_valid        (peer_rec_valid),
    .peer_rec_ready        (peer_rec_ready),
    .peer_rec              (peer_rec),
    .peer_blocked          (peer_blocked),
    .peer_retire           (peer_retire),
    .peer_drop             (peer_drop),
    .push_valid            (push_valid),
    .push_rec              (push_rec),
    .tx_next_seq           (tx_next_seq),
    .tomb_free_seq         (tomb_free_seq),
    .replay_room           (replay_room),
    .tomb_free_all         (tomb_free_all),
    .window_all_free       (window_all_free),
    .window_start          (window_start),
    .window_next           (window_next),
    .window_wraps          (window_wraps),
    .tbl_req               (tbl_req),
    .tbl_stash             (tbl_stash),
    .tbl_way               (tbl_way),
    .tbl_index             (tbl_index),
    .tbl_ack               (tbl_ack),
    .tbl_flags             (tbl_flags),
    .tbl_data              (tbl_data),
    .ev_learn_applied      (ev_learn_applied),
    .ev_learn_dropped      (ev_learn_dropped),
    .ev_peer_applied       (ev_peer_applied),
    .ev_stale              (ev_stale),
    .table_read            (update_table_read),
    .table_index           (update_table_index),
    .table_write           (table_write),
    .table_write_mask      (table_write_mask),
    .table_write_index     (table_write_index),
    .table_write_entry     (table_write_entry),
    .init_write            (init_write),
    .init_address          (init_address),
    .read_data             (table_read_data),
    .stash_key             (update_stash_key),
    .stash_select_direct   (stash_select_direct),
    .stash_select_forward  (stash_select_forward),
    .stash_select_index    (stash_select_index),
    .stash_found           (stash_found),
    .stash_entry           (stash_entry),
    .stash_live            (stash_live),
    .stash_tombstone       (stash_tombstone),
    .stash_moving          (stash_moving),
    .stash_peer            (stash_peer),
    .stash_backend         (stash_backend),
    .stash_version         (stash_version),
    .stash_read_index      (stash_read_index),
    .stash_read_key        (stash_read_key),
    .stash_read_occupied   (stash_read_occupied),
    .stash_read_moving     (stash_read_moving),
    .stash_write           (stash_write),
    .stash_write_index     (stash_write_index),
    .stash_write_key       (stash_write_key),
    .stash_write_backend   (stash_write_backend),
    .stash_write_version   (stash_write_version),
    .stash_write_peer      (stash_write_peer),
    .stash_write_live      (stash_write_live),
    .stash_write_tombstone (stash_write_tombstone),
    .stash_write_moving    (stash_write_moving),
    .stash_clear           (stash_clear),
    .stash_clear_index     (stash_clear_index),
    .stash_free_found      (stash_free_found),
    .stash_free_index      (stash_free_index)
  );

  // SYNC LINK
  logic [1:0]  link_state;
  logic        link_quiet;
  logic [15:0] init_first;
  logic        rx_header_valid;
  logic [15:0] rx_ack;
  logic [15:0] rx_credit;
  logic        rx_nak;
  logic        rx_init;
  logic        rx_init_ack;
  logic        rx_bad;
  logic        rx_frame_any;
  logic        send_nak;
  logic [15:0] rx_expected;
  logic [15:0] rx_credit_limit;
  logic [15:0] rx_retire_seq;
  logic        cfg_link_hold;
  logic        cmd_link_down;
  logic        cmd_link_restart;
  logic        status_clear_oos;
  logic [15:0] cfg_frame_timeout;
  logic [15:0] cfg_ack_timeout;
  logic [15:0] cfg_replay_timeout;
  logic [7:0]  cfg_down_retries;
  logic [15:0] cfg_init_retry;
  logic [15:0] cfg_down_probe;
  logic [15:0] cfg_merge_stall_limit;
  logic [8:0]  replay_used;
  logic        out_of_sync;
  logic        lost_add_valid;
  logic [8:0]  lost_add;
  logic        ev_frame_sent;
  logic        ev_replay;
  logic        ev_nak_sent;
  logic        ev_peer_dropped;
  logic        ev_frame_accepted;
  logic        ev_frame_rejected;
  logic        link_lost_now;

  fss_framer u_framer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .push_rec           (push_rec),
    .tx_next_seq        (tx_next_seq),
    .replay_room        (replay_room),
    .sync_tx_valid      (sync_tx_valid),
    .sync_tx_ready      (sync_tx_ready),
    .sync_tx_data       (sync_tx_data),
    .sync_tx_last       (sync_tx_last),
    .rx_header_valid    (rx_header_valid),
    .rx_ack             (rx_ack),
    .rx_credit          (rx_credit),
    .rx_nak             (rx_nak),
    .rx_init            (rx_init),
    .rx_init_ack        (rx_init_ack),
    .rx_bad             (rx_bad),
    .rx_frame_any       (rx_frame_any),
    .send_nak           (send_nak),
    .rx_expected        (rx_expected),
    .rx_credit_limit    (rx_credit_limit),
    .rx_retire_seq      (rx_retire_seq),
    .link_state         (link_state),
    .link_quiet         (link_quiet),
    .init_first         (init_first),
    .cfg_link_hold      (cfg_link_hold),
    .cmd_link_down      (cmd_link_down),
    .cmd_link_restart   (cmd_link_restart),
    .cfg_frame_timeout  (cfg_frame_timeout),
    .cfg_ack_timeout    (cfg_ack_timeout),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_down_retries   (cfg_down_retries),
    .cfg_init_retry     (cfg_init_retry),
    .cfg_down_probe     (cfg_down_probe),
    .replay_used        (replay_used),
    .lost_add_valid     (lost_add_valid),
    .lost_add           (lost_add),
    .ev_frame_sent      (ev_frame_sent),
    .ev_replay          (ev_replay),
    .ev_nak_sent        (ev_nak_sent),
    .link_lost_now      (link_lost_now)
  );

  fss_merge u_merge (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .sync_rx_valid         (sync_rx_valid),
    .sync_rx_ready         (sync_rx_ready),
    .sync_rx_data          (sync_rx_data),
    .sync_rx_last          (sync_rx_last),
    .peer_rec_valid        (peer_rec_valid),
    .peer_rec_ready        (peer_rec_ready),
    .peer_rec              (peer_rec),
    .peer_blocked          (peer_blocked),
    .peer_retire           (peer_retire),
    .peer_drop             (peer_drop),
    .tomb_free_seq         (tomb_free_seq),
    .tomb_free_all         (tomb_free_all),
    .link_state            (link_state),
    .link_quiet            (link_quiet),
    .init_first            (init_first),
    .tx_next_seq           (tx_next_seq),
    .rx_header_valid       (rx_header_valid),
    .rx_ack                (rx_ack),
    .rx_credit             (rx_credit),
    .rx_nak                (rx_nak),
    .rx_init               (rx_init),
    .rx_init_ack           (rx_init_ack),
    .rx_bad                (rx_bad),
    .rx_frame_any          (rx_frame_any),
    .send_nak              (send_nak),
    .rx_expected           (rx_expected),
    .rx_credit_limit       (rx_credit_limit),
    .rx_retire_seq         (rx_retire_seq),
    .cfg_merge_stall_limit (cfg_merge_stall_limit),
    .status_clear_oos      (status_clear_oos),
    .out_of_sync           (out_of_sync),
    .ev_peer_dropped       (ev_peer_dropped),
    .ev_frame_accepted     (ev_frame_accepted),
    .ev_frame_rejected     (ev_frame_rejected)
  );

  // REGISTERS
  logic        core_req;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_busy;

  fss_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .init_done             (init_done),
    .core_req              (core_req),
    .core_write            (core_write),
    .core_addr             (core_addr),
    .core_wdata            (core_wdata),
    .core_ack              (core_ack),
    .core_rdata            (core_rdata),
    .core_busy             (core_busy),
    .cfg_link_hold         (cfg_link_hold),
    .cmd_link_down         (cmd_link_down),
    .cmd_link_restart      (cmd_link_restart),
    .status_clear_oos      (status_clear_oos),
    .cfg_frame_timeout     (cfg_frame_timeout),
    .cfg_ack_timeout       (cfg_ack_timeout),
    .cfg_replay_timeout    (cfg_replay_timeout),
    .cfg_down_retries      (cfg_down_retries),
    .cfg_init_retry        (cfg_init_retry),
    .cfg_down_probe        (cfg_down_probe),
    .cfg_merge_stall_limit (cfg_merge_stall_limit),
    .link_state            (link_state),
    .out_of_sync           (out_of_sync),
    .peer_blocked          (peer_blocked),
    .link_lost_now         (link_lost_now),
    .stash_used            (stash_used),
    .replay_used           (replay_used),
    .ev_learn_applied      (ev_learn_applied),
    .ev_learn_dropped      (ev_learn_dropped),
    .ev_peer_applied       (ev_peer_applied),
    .ev_peer_dropped       (ev_peer_dropped),
    .ev_stale              (ev_stale),
    .ev_lookup             (ev_lookup),
    .ev_lookup_hit         (ev_lookup_hit),
    .ev_frame_sent         (ev_frame_sent),
    .ev_frame_accepted     (ev_frame_accepted),
    .ev_frame_rejected     (ev_frame_rejected),
    .ev_nak_sent           (ev_nak_sent),
    .ev_replay             (ev_replay),
    .lost_add_valid        (lost_add_valid),
    .lost_add              (lost_add),
    .tbl_req               (tbl_req),
    .tbl_stash             (tbl_stash),
    .tbl_way               (tbl_way),
    .tbl_index             (tbl_index),
    .tbl_ack               (tbl_ack),
    .tbl_flags             (tbl_flags),
    .tbl_data              (tbl_data)
  );

  fss_reg_bridge u_reg_bridge (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_sync_n),
    .clk_core   (clk_core),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .core_busy  (core_busy),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

endmodule
