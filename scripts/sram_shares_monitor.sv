// Counts each SRAM macro's enabled cycles and clock edges in the bench's workload window and in the whole run.
module sram_shares_monitor;

  localparam int TABLE_MACROS = fss_pkg::WAYS * fss_pkg::BANKS;
  localparam int MACROS = TABLE_MACROS + 4;
  localparam int SETTLE_CYCLES = 3000;
  localparam int WINDOW_CYCLES = 16000;

  // MACRO PINS
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] clock;
  string             name [MACROS];

  for (genvar way = 0; way < fss_pkg::WAYS; way++) begin : g_way
    for (genvar bank = 0; bank < fss_pkg::BANKS; bank++) begin : g_bank
      localparam int INDEX = way * fss_pkg::BANKS + bank;
      assign enable[INDEX] = redbud_fss_tb.dut.u_table.g_way[way].g_bank[bank].u_sram.u_ram.ce_in;
      assign clock[INDEX]  = redbud_fss_tb.dut.u_table.g_way[way].g_bank[bank].u_sram.u_ram.clk;
      initial name[INDEX] = $sformatf("u_table.g_way[%0d].g_bank[%0d].u_sram.u_ram", way, bank);
    end
  end

  assign enable[TABLE_MACROS]     = redbud_fss_tb.dut.u_framer.u_replay_low.u_ram.ce_in;
  assign enable[TABLE_MACROS + 1] = redbud_fss_tb.dut.u_framer.u_replay_high.u_ram.ce_in;
  assign enable[TABLE_MACROS + 2] = redbud_fss_tb.dut.u_merge.u_queue_low.u_ram.ce_in;
  assign enable[TABLE_MACROS + 3] = redbud_fss_tb.dut.u_merge.u_queue_high.u_ram.ce_in;
  assign clock[TABLE_MACROS]      = redbud_fss_tb.dut.u_framer.u_replay_low.u_ram.clk;
  assign clock[TABLE_MACROS + 1]  = redbud_fss_tb.dut.u_framer.u_replay_high.u_ram.clk;
  assign clock[TABLE_MACROS + 2]  = redbud_fss_tb.dut.u_merge.u_queue_low.u_ram.clk;
  assign clock[TABLE_MACROS + 3]  = redbud_fss_tb.dut.u_merge.u_queue_high.u_ram.clk;

  initial begin
    name[TABLE_MACROS]     = "u_framer.u_replay_low.u_ram";
    name[TABLE_MACROS + 1] = "u_framer.u_replay_high.u_ram";
    name[TABLE_MACROS + 2] = "u_merge.u_queue_low.u_ram";
    name[TABLE_MACROS + 3] = "u_merge.u_queue_high.u_ram";
  end

  // COUNTS
  typedef struct {
    longint edges;
    longint lookups;
    longint learns;
    longint enabled [MACROS];
    longint clocked [MACROS];
  } counts_t;

  counts_t total = '{default: 0};
  counts_t settled = '{default: 0};       // as at the last falling edge of clk_core
  counts_t at_start = '{default: 0};
  counts_t at_end = '{default: 0};

  always @(posedge redbud_fss_tb.clk_core) begin
    total.edges++;
    if (redbud_fss_tb.lookup_valid && redbud_fss_tb.lookup_ready) total.lookups++;
    if (redbud_fss_tb.learn_valid && redbud_fss_tb.learn_ready) total.learns++;
    for (int i = 0; i < MACROS; i++)
      if (enable[i] === 1'b1) total.enabled[i]++;
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_clock
    always @(posedge clock[i])
      if (clock[i] === 1'b1) total.clocked[i]++;
  end

  // WINDOW
  // The same reads of cycle as run_workload makes, at the same edges, so that this process meets
  // the bench's always block in the same order as the bench's task does. The window holds the
  // edges after window_start up to window_end, as the bench counts its lookups.
  longint window_start = -1;
  longint window_end = -1;

  initial begin
    wait (redbud_fss_tb.lookup_auto && redbud_fss_tb.learn_feed && redbud_fss_tb.peer_feed);
    repeat (SETTLE_CYCLES) @(posedge redbud_fss_tb.clk_core);
    while (redbud_fss_tb.cycle % 4 != 0) @(posedge redbud_fss_tb.clk_core);
    window_start = redbud_fss_tb.cycle;
    repeat (WINDOW_CYCLES) @(posedge redbud_fss_tb.clk_core);
    window_end = redbud_fss_tb.cycle;
    $display("SRAM SHARES window read %0d", window_end);
  end

  // A read may come before or after the edge's counts, so the counts of the edge before are kept.
  bit started = 0;
  bit ended = 0;

  always @(negedge redbud_fss_tb.clk_core) begin
    if (total.edges != redbud_fss_tb.cycle)
      $display("SRAM SHARES FAULT edge %0d, the bench's cycle is %0d", total.edges, redbud_fss_tb.cycle);
    if (!started && window_start >= 0) begin
      started = 1;
      if (total.edges == window_start) at_start = total;
      else if (total.edges == window_start + 1) at_start = settled;
      else $display("SRAM SHARES FAULT window start %0d read at edge %0d", window_start, total.edges);
    end
    if (!ended && window_end >= 0) begin
      ended = 1;
      if (total.edges == window_end) at_end = total;
      else if (total.edges == window_end + 1) at_end = settled;
      else $display("SRAM SHARES FAULT window end %0d read at edge %0d", window_end, total.edges);
    end
    // Marks around the end, which place the bench's window line at its edge in the log
    if (window_start >= 0 && total.edges >= window_start + WINDOW_CYCLES - 1 &&
        total.edges <= window_start + WINDOW_CYCLES + 2)
      $display("SRAM SHARES falling edge %0d", total.edges);
    settled = total;
  end

  // REPORT
  final begin
    if (ended)
      $display("SRAM SHARES window %0d %0d cycles %0d lookups %0d learns %0d", window_start, window_end,
               at_end.edges - at_start.edges, at_end.lookups - at_start.lookups, at_end.learns - at_start.learns);
    else
      $display("SRAM SHARES window none");
    $display("SRAM SHARES run cycles %0d", settled.edges);
    for (int i = 0; i < MACROS; i++)
      $display("SRAM SHARES macro %s %0d %0d %0d %0d", name[i], at_end.enabled[i] - at_start.enabled[i],
               at_end.clocked[i] - at_start.clocked[i], settled.enabled[i], settled.clocked[i]);
  end

endmodule

bind redbud_fss_tb sram_shares_monitor u_sram_shares ();
