// Reset synchronizer with asynchronous assertion and synchronous release.
module mcs_reset_sync (
  input  logic clk,
  input  logic reset_n,      // pin, asynchronous, active low
  input  logic scan_mode,
  output logic reset         // active high, asserted asynchronously
);

  logic first_n;
  logic second;

  // The first flop is set by the pin and the second cleared, and both
  // outputs are inverted, so the second output is an active-high reset
  // without an inverter between the two stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_n),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (second),
    .D      (first_n),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // SCAN MODE HOLDS THE RESET INACTIVE
  assign reset = second & ~scan_mode;

endmodule
