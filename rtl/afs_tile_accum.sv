module afs_tile_accum
  import afs_pkg::*;
#(
  parameter int SQUARE_BITS = 31
) (
  input  logic clk,
  input  logic rst,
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

  // span accumulator
  // The clear selects after the adder, so the late span flags do not pass through the carry chain.
  always_comb begin
    energy_sum = acc_energy + TILE_ENERGY_BITS'(energy);
    count_sum = acc_count + TILE_COUNT_BITS'(over);
    energy_next = span_first ? TILE_ENERGY_BITS'(energy) : energy_sum;
    count_next = span_first ? TILE_COUNT_BITS'(over) : count_sum;
  end

  always_ff @(posedge clk) begin
    if (in_span) begin
      acc_energy <= energy_next;
      acc_count <= count_next;
    end
  end

  // held span sum
  always_ff @(posedge clk) begin
    if (in_span && span_last) begin
      held_energy <= energy_next;
      held_count <= count_next;
    end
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
    if (rst || !chain_valid) begin
      sum_out_valid <= 1'b0;
      sum_out_energy <= '0;
      sum_out_count <= '0;
    end else begin
      sum_out_valid <= 1'b1;
      sum_out_energy <= SUM_ENERGY_BITS'(held_energy) + chain_energy;
      sum_out_count <= SUM_COUNT_BITS'(held_count) + chain_count;
    end
  end

endmodule
