// LVT tie cells of the metal revision fields, for the four-state run
// The kit ships Verilog models of its RVT cells only.
module TIELOx1_ASAP7_75t_L (
  output L
);
  assign L = 1'b0;
endmodule

module TIEHIx1_ASAP7_75t_L (
  output H
);
  assign H = 1'b1;
endmodule
