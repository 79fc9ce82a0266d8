module afs_tile_accum
  import afs_pkg::*;
#(
  parameter int SQUARE_BITS = 31
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [1:0] lane,
  input  logic [SQUARE_BITS-1:0] energy,
  input  logic over,
  input  logic in_span,
  input  logic span_first,
  input  logic span_last,
  input  logic sum_in_valid,
  input  logic [SUM_ENERGY_BITS-1:0] sum_in_energy,
  input  logic [SUM_COUNT_BITS-1:0] sum_in_count,
  output logic sum_out_valid,
  output logic [SUM_ENERGY_BITS-1:0] sum_out_energy,
  output logic [SUM_COUNT_BITS-1:0] sum_out_count
);

  logic [TILE_ENERGY_BITS-1:0] energy_sum;
  logic [TILE_COUNT_BITS-1:0] count_sum;
  logic [TILE_ENERGY_BITS-1:0] energy_next;
  logic [TILE_COUNT_BITS-1:0] count_next;
  logic [TILE_ENERGY_BITS-1:0] acc_energy;
  logic [TILE_COUNT_BITS-1:0] acc_count;
  logic acc_done;
  logic [TILE_ENERGY_BITS-1:0] held_energy;
  logic [TILE_COUNT_BITS-1:0] held_count;

  logic lane_zero;
  logic chain_valid;
  logic [SUM_ENERGY_BITS-1:0] chain_energy;
  logic [SUM_COUNT_BITS-1:0] chain_count;

  logic [2:0] done_delay;
  logic lane_enable;
  logic acc_clk;
  logic held_clk;
  logic lane_clk;

  // accumulator gates
  afs_clock_gate u_gate_acc (
    .clk(clk),
    .enable(in_span),
    .test_enable(test_enable),
    .gated_clk(acc_clk)
  );

  afs_clock_gate u_gate_held (
    .clk(clk),
    .enable(in_span && span_last),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  // span accumulator
  // The clear selects after the adder, so the late span flags do not pass through the carry chain.
  always_comb begin
    energy_sum = acc_energy + TILE_ENERGY_BITS'(energy);
    count_sum = acc_count + TILE_COUNT_BITS'(over);
    energy_next = span_first ? TILE_ENERGY_BITS'(energy) : energy_sum;
    count_next = span_first ? TILE_COUNT_BITS'(over) : count_sum;
  end

  always_ff @(posedge acc_clk) begin
    acc_energy <= energy_next;
    acc_count <= count_next;
  end

  // held span sum
  always_ff @(posedge held_clk) begin
    held_energy <= energy_next;
    held_count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= in_span && span_last;
    end
  end

  // lane sum
  assign lane_zero = lane == 2'd0;
  assign chain_valid = lane_zero ? acc_done : sum_in_valid;
  assign chain_energy = lane_zero ? '0 : sum_in_energy;
  assign chain_count = lane_zero ? '0 : sum_in_count;

  // The outputs are cleared while idle so that they never show a held sum that was not written since reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_out_valid <= 1'b0;
    end else begin
      sum_out_valid <= chain_valid;
    end
  end

  // Every lane of a band sees the same span flags, so the sum from the west arrives one to three
  // cycles after this tile's own span end. The gate opens for those cycles, for the cycle that
  // clears the output after a sum, and for the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[1:0], acc_done};
    end
  end

  assign lane_enable = rst || sum_out_valid || acc_done || done_delay != '0;

  afs_clock_gate u_gate_lane (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst || !chain_valid) begin
      sum_out_energy <= '0;
      sum_out_count <= '0;
    end else begin
      sum_out_energy <= SUM_ENERGY_BITS'(held_energy) + chain_energy;
      sum_out_count <= SUM_COUNT_BITS'(held_count) + chain_count;
    end
  end

endmodule
