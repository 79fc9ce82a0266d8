module afs_tile_config
  import afs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic write,
  input  logic [3:0] address,
  input  logic [14:0] data,
  input  logic test_enable,
  output logic [COEFS-1:0][COEF_BITS-1:0] coefficient,
  output logic [3:0] shift,
  output logic [14:0] coring,
  output logic [14:0] threshold
);

  localparam logic [3:0] SHIFT_ADDRESS = 4'd10;
  localparam logic [3:0] CORING_ADDRESS = 4'd11;
  localparam logic [3:0] THRESHOLD_ADDRESS = 4'd12;

  logic [14:0] load_data;
  logic shift_clk;
  logic coring_clk;
  logic threshold_clk;

  // Each setting has its own gate, open only for a write to its address or for the reset, so
  // the registers load without a hold multiplexer.
  assign load_data = rst ? '0 : data;

  // coefficients
  for (genvar i = 0; i < COEFS; i++) begin : gen_coefficient
    logic coefficient_clk;

    afs_clock_gate u_gate (
      .clk(clk),
      .enable(rst || (write && address == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      coefficient[i] <= load_data[COEF_BITS-1:0];
    end
  end

  // shift, coring, threshold
  afs_clock_gate u_gate_shift (
    .clk(clk),
    .enable(rst || (write && address == SHIFT_ADDRESS)),
    .test_enable(test_enable),
    .gated_clk(shift_clk)
  );

  afs_clock_gate u_gate_coring (
    .clk(clk),
    .enable(rst || (write && address == CORING_ADDRESS)),
    .test_enable(test_enable),
    .gated_clk(coring_clk)
  );

  afs_clock_gate u_gate_threshold (
    .clk(clk),
    .enable(rst || (write && address == THRESHOLD_ADDRESS)),
    .test_enable(test_enable),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= load_data[3:0];
  end

  always_ff @(posedge coring_clk) begin
    coring <= load_data;
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= load_data;
  end

endmodule
