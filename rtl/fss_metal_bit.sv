// Constant bit that a change in the metal layers alone can invert.
module fss_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells are always placed, side by side. Only the one that gives VALUE drives the
  // output, so a metal change that moves the output net to the other cell's pin inverts the bit.
  /* verilator lint_off UNUSEDSIGNAL */
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );
  /* verilator lint_on UNUSEDSIGNAL */

  assign value = VALUE ? high : low;

endmodule
