// Metal revision field built from ASAP7 tie cells
// Each bit is its own tie cell, so that a metal-only change can move one bit's
// net onto the opposite tie cell that the flow places beside it.
module cdr_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_high
      TIEHIx1_ASAP7_75t_L tie_cell (
        .H (value[i])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L tie_cell (
        .L (value[i])
      );
    end
  end

endmodule
