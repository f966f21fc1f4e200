// Scan clock mux at the root of a functional clock.
module mcs_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic functional_mode;

  // The kit has no two-input mux, so the mux is an AO22 (A1&A2 | B1&B2)
  // with an inverter on the select. scan_mode is static in both modes,
  // so the AO22 never switches its select under a running clock.
  INVx1_ASAP7_75t_R u_select (
    .Y (functional_mode),
    .A (scan_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk),
    .A1 (functional_clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
