// ============================================================================
// pme_clock_mux.sv : scan clock select at a domain root
// ============================================================================

module pme_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // Kit cells keep one named, untouched cell at each tree root for the clock constraints.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
