// Control, status, counters and indirect table read in the core domain.
module fss_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         init_done,

  // REGISTER CROSSING
  input  logic         core_req,        // synchronized request level
  input  logic         core_write,      // held by the bridge while core_req is high
  input  logic [15:0]  core_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  core_wdata,      // bits 30:16 belong to no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         core_busy,

  // CONFIGURATION
  output logic         cfg_link_hold,
  output logic         cmd_link_down,
  output logic         cmd_link_restart,
  output logic         status_clear_oos,
  output logic [15:0]  cfg_frame_timeout,
  output logic [15:0]  cfg_ack_timeout,
  output logic [15:0]  cfg_replay_timeout,
  output logic [7:0]   cfg_down_retries,
  output logic [15:0]  cfg_init_retry,
  output logic [15:0]  cfg_down_probe,
  output logic [15:0]  cfg_merge_stall_limit,

  // STATUS
  input  logic [1:0]   link_state,
  input  logic         out_of_sync,
  input  logic         peer_blocked,
  input  logic         link_lost_now,
  input  logic [5:0]   stash_used,
  input  logic [8:0]   replay_used,

  // EVENTS
  input  logic         ev_learn_applied,
  input  logic         ev_learn_dropped,
  input  logic         ev_peer_applied,
  input  logic         ev_peer_dropped,
  input  logic         ev_stale,
  input  logic         ev_lookup,
  input  logic         ev_lookup_hit,
  input  logic         ev_frame_sent,
  input  logic         ev_frame_accepted,
  input  logic         ev_frame_rejected,
  input  logic         ev_nak_sent,
  input  logic         ev_replay,
  input  logic         lost_add_valid,
  input  logic [8:0]   lost_add,

  // TABLE READ
  output logic         tbl_req,
  output logic         tbl_stash,
  output logic [1:0]   tbl_way,
  output logic [9:0]   tbl_index,
  input  logic         tbl_ack,
  input  logic [3:0]   tbl_flags,
  input  logic [127:0] tbl_data
);

  localparam logic [15:0] ADDR_CONTROL           = 16'h0010;
  localparam logic [15:0] ADDR_STATUS            = 16'h0014;
  localparam logic [15:0] ADDR_STATUS_CLEAR      = 16'h0018;
  localparam logic [15:0] ADDR_STASH_PEAK        = 16'h001C;
  localparam logic [15:0] ADDR_FRAME_TIMEOUT     = 16'h0020;
  localparam logic [15:0] ADDR_ACK_TIMEOUT       = 16'h0024;
  localparam logic [15:0] ADDR_REPLAY_TIMEOUT    = 16'h0028;
  localparam logic [15:0] ADDR_DOWN_RETRIES      = 16'h002C;
  localparam logic [15:0] ADDR_INIT_RETRY        = 16'h0030;
  localparam logic [15:0] ADDR_DOWN_PROBE        = 16'h0034;
  localparam logic [15:0] ADDR_MERGE_STALL_LIMIT = 16'h0038;
  localparam logic [15:0] ADDR_TABLE_SELECT      = 16'h0080;
  localparam logic [15:0] ADDR_TABLE_FLAGS       = 16'h0084;
  localparam logic [15:0] ADDR_TABLE_DATA0       = 16'h0088;
  localparam logic [15:0] ADDR_TABLE_DATA1       = 16'h008C;
  localparam logic [15:0] ADDR_TABLE_DATA2       = 16'h0090;
  localparam logic [15:0] ADDR_TABLE_DATA3       = 16'h0094;

  // COUNTER MAP
  localparam logic [15:0] ADDR_COUNTER_BASE = 16'h0040;
  localparam int          COUNTERS          = 13;
  localparam int          RECORDS_LOST      = 4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE_WAIT,
    ACK
  } state_t;

  state_t      state;
  logic        access_write;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        access_wdata_msb;
  logic        capture;
  logic        capture_clk;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;
  logic        rdata_clk;

  logic                       counter_clear;
  logic [COUNTERS-1:0]        event_seen;
  logic [8:0]                 lost_seen;
  logic [COUNTERS-1:0][31:0]  counter_value;
  logic [5:0]                 stash_peak;
  logic                       stash_full;
  logic                       link_lost;
  logic                       clear_stash_full;
  logic                       clear_link_lost;

  logic         table_clk;
  logic         table_load;
  logic [3:0]   table_flags;
  logic [127:0] table_data;

  logic        wdata_zero;
  logic [15:0] timer_limit;
  logic        frame_timeout_zero;
  logic        ack_timeout_zero;
  logic        replay_timeout_zero;
  logic        init_retry_zero;
  logic        down_probe_zero;
  logic        merge_stall_limit_zero;

  // ACCESS CAPTURE
  // The bridge holds address and data for as long as its request is up, so
  // they are taken here once, under an enable that follows the synchronized
  // request, and decoded from the copy.
  assign capture = (state == IDLE) & core_req & init_done;

  fss_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write     <= core_write;
    access_addr      <= core_addr;
    access_wdata     <= core_wdata[15:0];
    access_wdata_msb <= core_wdata[31];
  end

  assign write_strobe = (state == DECODE) & access_write;
  assign read_strobe  = (state == DECODE) & ~access_write;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      core_ack  <= 1'b0;
      core_busy <= 1'b1;
      tbl_req   <= 1'b0;
    end else begin
      core_busy <= ~init_done;
      tbl_req   <= 1'b0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (access_write && access_addr == ADDR_TABLE_SELECT) begin
            tbl_req <= 1'b1;
            state   <= TABLE_WAIT;
          end else begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end
        TABLE_WAIT: begin
          if (tbl_ack) begin
            core_ack <= 1'b1;
            state    <= ACK;
          end
        end
        default: begin
          if (!core_req) begin
            core_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // No reset on the held read data. A core reset may be asserted while the
  // bridge samples it, and clearing the word then could hand over a torn value.
  fss_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_strobe ? read_value : 32'd0;
  end

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_CONTROL:           read_value = {31'd0, cfg_link_hold};
      ADDR_STATUS:            read_value = {7'd0, replay_used, 2'd0, stash_used, link_lost, stash_full, init_done, out_of_sync,
                                            2'd0, link_state};
      ADDR_STASH_PEAK:        read_value = {26'd0, stash_peak};
      ADDR_FRAME_TIMEOUT:     read_value = {16'd0, cfg_frame_timeout[15:1], cfg_frame_timeout[0] & ~frame_timeout_zero};
      ADDR_ACK_TIMEOUT:       read_value = {16'd0, cfg_ack_timeout[15:1], cfg_ack_timeout[0] & ~ack_timeout_zero};
      ADDR_REPLAY_TIMEOUT:    read_value = {16'd0, cfg_replay_timeout[15:1], cfg_replay_timeout[0] & ~replay_timeout_zero};
      ADDR_DOWN_RETRIES:      read_value = {24'd0, cfg_down_retries};
      ADDR_INIT_RETRY:        read_value = {16'd0, cfg_init_retry[15:1], cfg_init_retry[0] & ~init_retry_zero};
      ADDR_DOWN_PROBE:        read_value = {16'd0, cfg_down_probe[15:1], cfg_down_probe[0] & ~down_probe_zero};
      ADDR_MERGE_STALL_LIMIT: read_value = {16'd0, cfg_merge_stall_limit[15:1], cfg_merge_stall_limit[0] & ~merge_stall_limit_zero};
      ADDR_TABLE_SELECT:      read_value = {tbl_stash, 19'd0, tbl_way, tbl_index};
      ADDR_TABLE_FLAGS:       read_value = {28'd0, table_flags};
      ADDR_TABLE_DATA0:       read_value = table_data[31:0];
      ADDR_TABLE_DATA1:       read_value = table_data[63:32];
      ADDR_TABLE_DATA2:       read_value = table_data[95:64];
      ADDR_TABLE_DATA3:       read_value = table_data[127:96];
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_addr == ADDR_COUNTER_BASE + 16'(4 * index)) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_link_down    <= 1'b0;
      cmd_link_restart <= 1'b0;
      counter_clear    <= 1'b0;
      status_clear_oos <= 1'b0;
    end else begin
      cmd_link_down    <= write_strobe & (access_addr == ADDR_CONTROL) & access_wdata[1];
      cmd_link_restart <= write_strobe & (access_addr == ADDR_CONTROL) & access_wdata[2];
      counter_clear    <= write_strobe & (access_addr == ADDR_CONTROL) & access_wdata[8];
      status_clear_oos <= write_strobe & (access_addr == ADDR_STATUS_CLEAR) & access_wdata[4];
    end
  end

  // CONFIGURATION
  // The gate opens only for a register write, so the write strobe is left
  // out inside and each register takes its own address.
  logic config_clk;

  // A timer register written with 0 holds 1, which its timer compares with,
  // and a flag that reads it back as 0.
  assign wdata_zero  = access_wdata == 16'd0;
  assign timer_limit = {access_wdata[15:1], access_wdata[0] | wdata_zero};

  fss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe | ~rst_n),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_link_hold         <= 1'b0;
      cfg_frame_timeout     <= 16'd64;
      cfg_ack_timeout       <= 16'd256;
      cfg_replay_timeout    <= 16'd2048;
      cfg_down_retries      <= 8'd4;
      cfg_init_retry        <= 16'd512;
      cfg_down_probe        <= 16'd8192;
      cfg_merge_stall_limit <= 16'd4096;
      tbl_stash             <= 1'b0;
      tbl_way               <= 2'd0;
      tbl_index             <= 10'd0;

      frame_timeout_zero     <= 1'b0;
      ack_timeout_zero       <= 1'b0;
      replay_timeout_zero    <= 1'b0;
      init_retry_zero        <= 1'b0;
      down_probe_zero        <= 1'b0;
      merge_stall_limit_zero <= 1'b0;
    end else begin
      case (access_addr)
        ADDR_CONTROL: begin
          cfg_link_hold <= access_wdata[0];
        end
        ADDR_FRAME_TIMEOUT: begin
          cfg_frame_timeout  <= timer_limit;
          frame_timeout_zero <= wdata_zero;
        end
        ADDR_ACK_TIMEOUT: begin
          cfg_ack_timeout  <= timer_limit;
          ack_timeout_zero <= wdata_zero;
        end
        ADDR_REPLAY_TIMEOUT: begin
          cfg_replay_timeout  <= timer_limit;
          replay_timeout_zero <= wdata_zero;
        end
        ADDR_DOWN_RETRIES: begin
          cfg_down_retries <= access_wdata[7:0];
        end
        ADDR_INIT_RETRY: begin
          cfg_init_retry  <= timer_limit;
          init_retry_zero <= wdata_zero;
        end
        ADDR_DOWN_PROBE: begin
          cfg_down_probe  <= timer_limit;
          down_probe_zero <= wdata_zero;
        end
        ADDR_MERGE_STALL_LIMIT: begin
          cfg_merge_stall_limit  <= timer_limit;
          merge_stall_limit_zero <= wdata_zero;
        end
        ADDR_TABLE_SELECT: begin
          tbl_stash <= access_wdata_msb;
          tbl_way   <= access_wdata[11:10];
          tbl_index <= access_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // TABLE READ RESULT
  assign table_load = tbl_ack | ~rst_n;

  fss_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_flags <= 4'd0;
      table_data  <= 128'd0;
    end else begin
      table_flags <= tbl_flags;
      table_data  <= tbl_data;
    end
  end

  // STASH HIGH-WATER MARK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_peak <= 6'd0;
    end else if (counter_clear || stash_used > stash_peak) begin
      stash_peak <= stash_used;
    end
  end

  // STICKY STATUS
  // A clear takes effect in the write's DECODE cycle, and a set in the same
  // cycle wins.
  assign clear_stash_full = write_strobe & (access_addr == ADDR_STATUS_CLEAR) & access_wdata[6];
  assign clear_link_lost  = write_strobe & (access_addr == ADDR_STATUS_CLEAR) & access_wdata[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_full <= 1'b0;
      link_lost  <= 1'b0;
    end else begin
      stash_full <= ev_learn_dropped | peer_blocked | (stash_full & ~clear_stash_full);
      link_lost  <= link_lost_now | (link_lost & ~clear_link_lost);
    end
  end

  // EVENT COUNTERS
  // Events are registered first, which takes the other units' logic off the
  // clock gate enables. A count appears one cycle after its event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      lost_seen  <= 9'd0;
    end else begin
      event_seen[0]            <= ev_learn_applied;
      event_seen[1]            <= ev_learn_dropped;
      event_seen[2]            <= ev_peer_applied;
      event_seen[3]            <= ev_peer_dropped;
      event_seen[RECORDS_LOST] <= lost_add_valid;
      event_seen[5]            <= ev_frame_sent;
      event_seen[6]            <= ev_frame_accepted;
      event_seen[7]            <= ev_frame_rejected;
      event_seen[8]            <= ev_nak_sent;
      event_seen[9]            <= ev_replay;
      event_seen[10]           <= ev_lookup;
      event_seen[11]           <= ev_lookup_hit;
      event_seen[12]           <= ev_stale;
      lost_seen                <= lost_add;
    end
  end

  // The carries are built as prefix trees whose levels are kept nets.
  // Synthesis sees time left on these paths before layout and would fold the
  // trees back into ripple chains, which then miss once the clock tree and
  // its skew are in.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        load;
    logic        count_clk;
    logic [31:0] count;
    logic [31:0] count_next;

    assign load = event_seen[index] | counter_clear | ~rst_n;

    // Counter 4 adds the lost count to its low nine bits, and the carry out
    // of those bits steps the upper part. The carries inside the upper part
    // depend on the count alone.
    if (index == RECORDS_LOST) begin : g_lost
      (* keep *) logic [4:0][8:0]  carry_generate;
      (* keep *) logic [3:0][8:0]  carry_propagate;
      (* keep *) logic [5:0][21:0] ones_prefix;

      assign carry_generate[0]  = count[8:0] & lost_seen;
      assign carry_propagate[0] = count[8:0] ^ lost_seen;
      for (genvar level = 1; level < 5; level++) begin : g_low_level
        localparam int SPAN = 1 << (level - 1);
        for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_bit
          if ((bit_index / SPAN) % 2 == 1) begin : g_join
            localparam int BELOW = (bit_index / SPAN) * SPAN - 1;
            assign carry_generate[level][bit_index]  = carry_generate[level-1][bit_index] |
                                                       (carry_propagate[level-1][bit_index] &
                                                        carry_generate[level-1][BELOW]);
            if (level < 4) begin : g_propagate
              assign carry_propagate[level][bit_index] = carry_propagate[level-1][bit_index] &
                                                         carry_propagate[level-1][BELOW];
            end
          end else begin : g_pass
            assign carry_generate[level][bit_index] = carry_generate[level-1][bit_index];
            if (level < 4) begin : g_propagate
              assign carry_propagate[level][bit_index] = carry_propagate[level-1][bit_index];
            end
          end
        end
      end

      assign ones_prefix[0] = count[30:9];
      for (genvar level = 1; level < 6; level++) begin : g_high_level
        localparam int SPAN = 1 << (level - 1);
        for (genvar bit_index = 0; bit_index < 22; bit_index++) begin : g_bit
          if ((bit_index / SPAN) % 2 == 1) begin : g_join
            assign ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index] &
                                                   ones_prefix[level-1][(bit_index / SPAN) * SPAN - 1];
          end else begin : g_pass
            assign ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index];
          end
        end
      end

      assign count_next = {count[31:9] ^ ({ones_prefix[5], 1'b1} & {23{carry_generate[4][8]}}),
                           carry_propagate[0] ^ {carry_generate[4][7:0], 1'b0}};
    end else begin : g_event
      (* keep *) logic [5:0][30:0] ones_prefix;

      assign ones_prefix[0] = count[30:0];
      for (genvar level = 1; level < 6; level++) begin : g_level
        localparam int SPAN = 1 << (level - 1);
        for (genvar bit_index = 0; bit_index < 31; bit_index++) begin : g_bit
          if ((bit_index / SPAN) % 2 == 1) begin : g_join
            assign ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index] &
                                                   ones_prefix[level-1][(bit_index / SPAN) * SPAN - 1];
          end else begin : g_pass
            assign ones_prefix[level][bit_index] = ones_prefix[level-1][bit_index];
          end
        end
      end

      assign count_next = count ^ {ones_prefix[5], 1'b1};
    end

    fss_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || counter_clear) begin
        count <= 32'd0;
      end else begin
        count <= count_next;
      end
    end

    assign counter_value[index] = count;
  end

endmodule
