// Flops of a netlist with 1 ps from clock to output. With zero-delay cells a
// flop on a deeper clock branch would take its neighbour's new value in the
// same time step. Every drive strength maps to the x1 model of its kind.
`timescale 1ps/1ps

module sdfh_delayed (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire q_bar;

  SDFHx1_ASAP7_75t_R u_flop (
    .QN  (q_bar),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #1 QN = q_bar;

endmodule

module dffhqn_delayed (
  output QN,
  input  D,
  input  CLK
);

  wire q_bar;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN  (q_bar),
    .D   (D),
    .CLK (CLK)
  );

  assign #1 QN = q_bar;

endmodule
