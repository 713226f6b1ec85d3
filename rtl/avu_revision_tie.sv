module avu_revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

`ifdef AVU_TIE_CELLS
  logic high;
  logic low;

  // Both cells are kept, and the one not chosen is left with its output open. A metal-only change can then move
  // the net to the other cell and flip the bit.
  (* keep *) sg13g2_tiehi u_high (.L_HI(high));
  (* keep *) sg13g2_tielo u_low (.L_LO(low));

  assign level = VALUE ? high : low;
`else
  assign level = VALUE;
`endif

endmodule
