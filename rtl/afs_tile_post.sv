module afs_tile_post #(
  parameter int FIR_BITS = 30,
  parameter int SQUARE_BITS = 31
) (
  input  logic clk,
  input  logic test_enable,
  input  logic [3:0] stage_enable,
  input  logic signed [FIR_BITS-1:0] filtered,
  input  logic [3:0] shift,
  input  logic [14:0] coring,
  input  logic [14:0] threshold,
  output logic [SQUARE_BITS-1:0] energy,
  output logic over
);

  localparam int VALUE_BITS = 16;
  localparam int ROUND_BITS = FIR_BITS + 1;
  localparam int HALF_BITS = VALUE_BITS / 2;

  logic [VALUE_BITS-1:0] half_step;
  logic signed [ROUND_BITS-1:0] rounded;
  logic signed [ROUND_BITS-1:0] shifted;
  logic above_range;
  logic below_range;
  logic signed [VALUE_BITS-1:0] post_value;

  logic [VALUE_BITS-1:0] magnitude;
  logic cored;
  logic [VALUE_BITS-1:0] post_magnitude;
  logic post_over_magnitude;
  logic post_over_square;
  logic post_over_energy;

  logic [HALF_BITS-1:0] magnitude_high;
  logic [HALF_BITS-1:0] magnitude_low;
  logic [VALUE_BITS-2:0] post_square_high;
  logic [VALUE_BITS-1:0] post_square_cross;
  logic [VALUE_BITS-1:0] post_square_low;
  logic [SQUARE_BITS-1:0] post_energy;

  logic value_clk;
  logic magnitude_clk;
  logic square_clk;
  logic energy_clk;

  // stage gates
  afs_clock_gate u_gate_value (
    .clk(clk),
    .enable(stage_enable[0]),
    .test_enable(test_enable),
    .gated_clk(value_clk)
  );

  afs_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(stage_enable[1]),
    .test_enable(test_enable),
    .gated_clk(magnitude_clk)
  );

  afs_clock_gate u_gate_square (
    .clk(clk),
    .enable(stage_enable[2]),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  afs_clock_gate u_gate_energy (
    .clk(clk),
    .enable(stage_enable[3]),
    .test_enable(test_enable),
    .gated_clk(energy_clk)
  );

  // round half up, shift, saturate
  always_comb begin
    half_step = VALUE_BITS'((17'd1 << shift) >> 1);
    rounded = ROUND_BITS'(filtered) + ROUND_BITS'(half_step);
    shifted = rounded >>> shift;
    above_range = !shifted[ROUND_BITS-1] && shifted[ROUND_BITS-2:VALUE_BITS-1] != '0;
    below_range = shifted[ROUND_BITS-1] && shifted[ROUND_BITS-2:VALUE_BITS-1] != '1;
  end

  always_ff @(posedge value_clk) begin
    if (above_range) begin
      post_value <= 16'sh7fff;
    end else if (below_range) begin
      post_value <= 16'sh8000;
    end else begin
      post_value <= shifted[VALUE_BITS-1:0];
    end
  end

  // coring and threshold
  always_comb begin
    magnitude = post_value[VALUE_BITS-1] ? -post_value : post_value;
    cored = magnitude <= {1'b0, coring};
  end

  always_ff @(posedge magnitude_clk) begin
    post_magnitude <= cored ? '0 : magnitude;
    post_over_magnitude <= !cored && magnitude > {1'b0, threshold};
  end

  // square in two stages
  // The high square is kept to 15 bits because the magnitude never exceeds 32768.
  assign magnitude_high = post_magnitude[VALUE_BITS-1 -: HALF_BITS];
  assign magnitude_low = post_magnitude[HALF_BITS-1:0];

  always_ff @(posedge square_clk) begin
    post_over_square <= post_over_magnitude;
    post_square_high <= (VALUE_BITS-1)'(magnitude_high * magnitude_high);
    post_square_cross <= magnitude_high * magnitude_low;
    post_square_low <= magnitude_low * magnitude_low;
  end

  always_ff @(posedge energy_clk) begin
    post_over_energy <= post_over_square;
    post_energy <= {post_square_high, VALUE_BITS'(0)} + SQUARE_BITS'({post_square_cross, 1'b0, HALF_BITS'(0)}) + SQUARE_BITS'(post_square_low);
  end

  assign energy = post_energy;
  assign over = post_over_energy;

endmodule
