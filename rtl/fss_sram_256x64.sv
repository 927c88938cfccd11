// Table memory of 256 words of 64 bits.
module fss_sram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro is kept disabled during scan so that shifting never writes it.
  logic chip_enable;
  logic ram_clock;

  assign chip_enable = enable & ~scan_mode;

  // CLOCK GATE
  // The macro is clocked only in a cycle in which it is accessed. In scan mode the gate is held
  // open, so the macro's clock pin is timed as in functional mode while its enable is held off.
  fss_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_mode),
    .gclk        (ram_clock)
  );

  // The gate passes an edge only when the enable was high before it. Edges before reset, with
  // the enable still unknown, are not checked.
  ram_clock_on_access: assert property (@(posedge ram_clock) (scan_mode | chip_enable) !== 1'b0);

  fakeram_256x64 u_ram (
    .clk     (ram_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
