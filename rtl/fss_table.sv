// Connection table of four ways, each of four memory banks.
module fss_table
  import fss_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_mode,
  input  logic                               scan_en,

  // LOOKUP READ
  input  logic                               lookup_read,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]    lookup_index,
  input  logic [SIGNATURE_BITS-1:0]          lookup_signature,

  // UPDATE READ AND WRITE
  input  logic                               update_read,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]    update_index,
  input  logic                               update_write,
  input  logic [WAYS-1:0]                    update_write_mask,
  input  logic [INDEX_BITS-1:0]              update_write_index,
  input  logic [ENTRY_BITS-1:0]              update_write_entry,

  // INIT SWEEP
  input  logic                               init_write,
  input  logic [7:0]                         init_address,

  // READ DATA
  output logic [WAYS-1:0][ENTRY_BITS-1:0]    read_data,
  output logic [1:0]                         block_hit,
  output logic [1:0][24:0]                   block_result
);

  // LOOKUP SIGNATURE PIPELINE
  logic [SIGNATURE_BITS-1:0] signature_address;
  logic [SIGNATURE_BITS-1:0] signature_read;
  logic [SIGNATURE_BITS-1:0] signature_data;
  logic                      signature_clk;

  fss_clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (lookup_read),
    .test_enable (scan_en),
    .gclk        (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature_address <= lookup_signature;
  end

  always_ff @(posedge clk) begin
    signature_read <= signature_address;
    signature_data <= signature_read;
  end

  // BLOCK WRITE DATA
  // Ways 0 and 1 form the north-west block, ways 2 and 3 the south-east one.
  logic [1:0][ENTRY_BITS-1:0] block_write_data;

  for (genvar block = 0; block < 2; block++) begin : g_block_data
    logic block_clk;

    fss_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update_write & update_write_mask[2*block +: 2] != 2'b00) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (!rst_n) begin
        block_write_data[block] <= '0;
      end else begin
        block_write_data[block] <= update_write_entry;
      end
    end
  end

  // WAYS
  logic [WAYS-1:0] way_hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                  access;
    logic [7:0]            address;
    logic [BANKS-1:0]      bank_enable;
    logic                  write_enable;
    logic [1:0]            bank_address;
    logic [1:0]            bank_read;
    logic [BANKS-1:0][ENTRY_BITS-1:0] bank_data;
    logic [INDEX_BITS-1:0] index_next;
    logic [BANKS-1:0]      bank_enable_next;

    // Address register at the block
    assign access = init_write | update_write | update_read | lookup_read;

    always_comb begin
      if (update_write) begin
        index_next = update_write_index;
      end else if (update_read) begin
        index_next = update_index[way];
      end else begin
        index_next = lookup_index[way];
      end
    end

    always_comb begin
      bank_enable_next = '0;
      if (init_write) begin
        bank_enable_next = '1;
      end else if (!update_write || update_write_mask[way]) begin
        bank_enable_next[index_next[9:8]] = access;
      end
    end

    always_ff @(posedge clk) begin
      if (access) begin
        address      <= init_write ? init_address : index_next[7:0];
        bank_address <= index_next[9:8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable  <= '0;
        write_enable <= 1'b0;
      end else begin
        bank_enable  <= bank_enable_next;
        write_enable <= init_write | (update_write & update_write_mask[way]);
      end
    end

    // Macros
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      fss_sram_256x64 u_sram (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .enable       (bank_enable[bank]),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (block_write_data[way / 2]),
        .read_data    (bank_data[bank])
      );
    end

    // Bank-selected read data register
    always_ff @(posedge clk) begin
      bank_read      <= bank_address;
      read_data[way] <= bank_data[bank_read];
    end

    // A macro that is not clocked holds its last word, so the register must select the bank that
    // was read in the cycle before and take that bank's new word. The sign-off's simulator shares
    // $past of a generate scope's own names among its iterations, so they are named by scope.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_check
      table_read_bank_enabled: assert property (@(posedge clk) (rst_n && bank_read == bank && $past(g_way[way].bank_enable != '0 && !g_way[way].write_enable && !scan_mode)) !== 1'b1 || ($past(g_way[way].bank_enable[bank])));
      table_read_bank_word: assert property (@(posedge clk) (rst_n && $past(g_way[way].bank_enable[bank] && !g_way[way].write_enable && !scan_mode, 2)) !== 1'b1 || (read_data[way] === $past(g_way[way].bank_data[bank])));
    end

    // Signature compare
    assign way_hit[way] = read_data[way][STATE_LIVE] &&
                          entry_signature(read_data[way]) == signature_data;
  end

  // BLOCK RESULT
  for (genvar block = 0; block < 2; block++) begin : g_block
    logic [ENTRY_BITS-1:0] entry;

    assign entry = way_hit[2*block] ? read_data[2*block] : read_data[2*block+1];

    always_ff @(posedge clk) begin
      block_hit[block]    <= way_hit[2*block] | way_hit[2*block+1];
      block_result[block] <= {entry[STATE_PEER], entry_backend(entry), entry_version(entry)};
    end
  end

endmodule
