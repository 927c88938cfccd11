# Each table macro takes the clock gated by its neighbour bank's enable and keeps its own chip enable
s/^      fss_sram_256x64 u_sram (/      fss_sram_gate_swapped u_sram (\n        .gate_enable  (bank_enable[bank ^ 1]),/
$a\
\
// Table memory clocked by the neighbour bank's enable.\
module fss_sram_gate_swapped (\
  input  logic        clk,\
  input  logic        scan_mode,\
  input  logic        gate_enable,\
  input  logic        enable,\
  input  logic        write_enable,\
  input  logic [7:0]  address,\
  input  logic [63:0] write_data,\
  output logic [63:0] read_data\
);\
\
  logic ram_clock;\
\
  fss_clock_gate u_clock_gate (\
    .clk         (clk),\
    .enable      (gate_enable & ~scan_mode),\
    .test_enable (scan_mode),\
    .gclk        (ram_clock)\
  );\
\
  fakeram_256x64 u_ram (\
    .clk     (ram_clock),\
    .ce_in   (enable & ~scan_mode),\
    .we_in   (write_enable),\
    .addr_in (address),\
    .wd_in   (write_data),\
    .rd_out  (read_data)\
  );\
\
endmodule
