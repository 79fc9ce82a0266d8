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
  assign core_rst = test_mode ? ~rst_n : core_rst_sync;
  assign bridge_core_rst = test_mode ? ~reg_rst_n : bridge_core_rst_sync;
  assign bridge_reg_rst = test_mode ? ~reg_rst_n : bridge_reg_rst_sync;

endmodule
