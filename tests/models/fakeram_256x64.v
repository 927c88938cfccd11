// Behavioural model of the kit's 256 by 64 SRAM macro for RTL simulation.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];
  integer word;

  // ACCESS
  // A write replaces the whole word, as the macro has no bit mask. rd_out
  // takes the word as it was before the edge, also on a write, and goes
  // unknown while ce_in is low, so that nothing can rely on it holding.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (corrupt_mem_on_X_p && ^{we_in, addr_in} === 1'bx) begin
        $display("%m: we_in %b, addr_in %h unknown while enabled, every word lost", we_in, addr_in);
        for (word = 0; word < WORD_DEPTH; word = word + 1) memory[word] <= {BITS{1'bx}};
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
