// Functional or scan clock select built from kit cells.
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // An AND-OR mux glitches only when the select moves while a clock is high.
  // scan_mode changes with every clock stopped low, so no glitch reaches the tree.
  INVx1_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
