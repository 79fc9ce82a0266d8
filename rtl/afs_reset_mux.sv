module afs_reset_mux (
  input  logic test_mode,
  input  logic test_reset,
  input  logic functional_reset,
  output logic reset
);

  logic test_mode_n;

  // The bypass is one kit cell, so that case analysis on test_mode cuts the raw reset off the
  // logic in functional mode. A written mux was merged into the reset fan-out by synthesis.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_cell (
    .A1(test_mode),
    .A2(test_reset),
    .B1(test_mode_n),
    .B2(functional_reset),
    .Y(reset)
  );

endmodule
