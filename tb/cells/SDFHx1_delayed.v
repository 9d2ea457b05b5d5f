// Scan flop with output delay

`timescale 1ns/1ps

// The kit's model switches QN in zero time, so a flop behind a deeper clock
// branch can capture its neighbour's new value. A 10 ps delay on QN lets
// every flop sample before any output moves.
module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN  (cell_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.010 QN = cell_qn;

endmodule
