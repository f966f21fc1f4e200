// Simulation model of the ASAP7 flop with asynchronous set and reset and inverted output.
`timescale 1ns/1ps
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  // The kit's primitive model lets Verilator pass a value through two of these flops on one edge,
  // so this model updates with a nonblocking assignment. Set wins over reset, as in the kit's table.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end

endmodule
