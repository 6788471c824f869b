// Revision bit from a tie pair
//
// Both tie cells stay in the layout side by side, and the bit is taken from
// one of them. A later revision can then move the bit to the other cell by
// an edit of metal and vias alone. Synthesis and layout keep both cells and
// leave the bit unknown to the read logic, so that no constant is folded.

module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // The cell that the bit does not use has no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
