// Constant bit from one of the kit's tie cells, so that a metal change can move it to the other value.
module mac_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both branches name the cell alike, so a change of VALUE changes only its master.
  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_R tie_cell (
      .H (value)
    );
  end else begin : g_tie
    TIELOx1_ASAP7_75t_R tie_cell (
      .L (value)
    );
  end

endmodule
