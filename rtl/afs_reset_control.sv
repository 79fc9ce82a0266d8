module afs_reset_control (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic bridge_core_rst,
  output logic bridge_reg_rst
);

  logic core_rst_sync;
  logic bridge_core_rst_sync;
  logic bridge_reg_rst_sync;
  logic core_rst_pin;
  logic bridge_rst_pin;

  // both edges of each reset pass the two flops
  afs_sync u_core_rst_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_rst_sync)
  );

  afs_sync u_bridge_core_rst_sync (
    .clk (clk),
    .d   (~reg_rst_n),
    .q   (bridge_core_rst_sync)
  );

  afs_sync u_bridge_reg_rst_sync (
    .clk (reg_clk),
    .d   (~reg_rst_n),
    .q   (bridge_reg_rst_sync)
  );

  // scan bypass
  assign core_rst_pin = ~rst_n;
  assign bridge_rst_pin = ~reg_rst_n;

  afs_reset_mux u_core_bypass (
    .test_mode        (test_mode),
    .test_reset       (core_rst_pin),
    .functional_reset (core_rst_sync),
    .reset            (core_rst)
  );

  afs_reset_mux u_bridge_core_bypass (
    .test_mode        (test_mode),
    .test_reset       (bridge_rst_pin),
    .functional_reset (bridge_core_rst_sync),
    .reset            (bridge_core_rst)
  );

  afs_reset_mux u_bridge_reg_bypass (
    .test_mode        (test_mode),
    .test_reset       (bridge_rst_pin),
    .functional_reset (bridge_reg_rst_sync),
    .reset            (bridge_reg_rst)
  );

endmodule
