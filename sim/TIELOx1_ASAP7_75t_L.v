// ----------------------------------------------------------------------------
// TIELOx1_ASAP7_75t_L.v    behavioural tie-low cell for simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module TIELOx1_ASAP7_75t_L (
  output wire L
);

  assign L = 1'b0;

endmodule
