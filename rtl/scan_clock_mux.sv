// Scan clock mux

module scan_clock_mux (
  input  logic fclk,
  input  logic tclk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // The kit has no two-input mux, so an inverter and an AND-OR stand in for one.
  INVx1_ASAP7_75t_R u_mode_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_clock_mux (
    .Y  (clk_out),
    .A1 (fclk),
    .A2 (test_mode_n),
    .B1 (tclk),
    .B2 (test_mode)
  );

endmodule
