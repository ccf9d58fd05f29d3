// Test bypass mux that selects the core clock for the divided domain.
module cfe_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // test_mode is static in every mode, so a plain AND-OR cell is glitch free
  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
