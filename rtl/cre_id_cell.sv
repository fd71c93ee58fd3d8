// ID bit cell
//
// Each bit of the release number has both a tie-high and a tie-low cell, kept through
// synthesis, so that a metal-only change can move the bit from one to the other. VALUE
// chooses the cell that drives the bit. The other cell's output stays on a kept wire of
// its own.

module cre_id_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic id_bit
);

  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (tie_high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (
    .L (tie_low)
  );

  assign id_bit = VALUE ? tie_high : tie_low;

endmodule
