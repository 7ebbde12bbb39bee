// ----------------------------------------------------------------------------
// TIEHIx1_ASAP7_75t_L.v    behavioural tie-high cell for simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module TIEHIx1_ASAP7_75t_L (
  output wire H
);

  assign H = 1'b1;

endmodule
