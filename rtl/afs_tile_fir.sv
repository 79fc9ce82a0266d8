module afs_tile_fir
  import afs_pkg::*;
#(
  parameter int FIR_BITS = PIXEL_BITS + 1 + COEF_BITS + $clog2(COEFS)
) (
  input  logic clk,
  input  logic test_enable,
  input  logic history_enable,
  input  logic [4:0] stage_enable,
  input  logic [1:0] lane,
  input  logic [BEAT_BITS-1:0] beat,
  input  logic [COEFS-1:0][COEF_BITS-1:0] coefficient,
  output logic signed [FIR_BITS-1:0] filtered
);

  // the window starts at the oldest pixel that lane 0 reads
  localparam int WINDOW_FIRST = LANES * LOOKBACK - HALF;
  localparam int HISTORY_PIXELS = LANES * (LOOKBACK + LOOKAHEAD) - WINDOW_FIRST;
  localparam int HISTORY_BITS = HISTORY_PIXELS * PIXEL_BITS;
  localparam int WINDOW_BITS = HISTORY_BITS + BEAT_BITS;

  localparam int LOW_BITS = COEF_BITS / 2;
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS;
  localparam int PRODUCT_BITS = PIXEL_BITS + 1 + COEF_BITS;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (COEFS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_BITS = PRODUCT_BITS + $clog2(GROUP_SIZE);

  logic [HISTORY_BITS-1:0] hist_pixels;
  logic [WINDOW_BITS-1:0] window;
  logic [TAPS-1:0][PIXEL_BITS-1:0] tap;
  logic [COEFS-1:0][PRODUCT_BITS-1:0] product;
  logic [GROUPS-1:0][GROUP_BITS-1:0] partial;
  logic signed [FIR_BITS-1:0] final_sum;
  logic signed [FIR_BITS-1:0] tree_sum;

  logic history_clk;
  logic preadd_clk;
  logic partial_clk;
  logic tree_clk;

  // Stage gates open for the value that the stage loads, so stage n takes stage_enable[n], the
  // span flag of that value.
  afs_clock_gate u_gate_history (
    .clk(clk),
    .enable(history_enable),
    .test_enable(test_enable),
    .gated_clk(history_clk)
  );

  afs_clock_gate u_gate_preadd (
    .clk(clk),
    .enable(stage_enable[0]),
    .test_enable(test_enable),
    .gated_clk(preadd_clk)
  );

  afs_clock_gate u_gate_partial (
    .clk(clk),
    .enable(stage_enable[3]),
    .test_enable(test_enable),
    .gated_clk(partial_clk)
  );

  afs_clock_gate u_gate_tree (
    .clk(clk),
    .enable(stage_enable[4]),
    .test_enable(test_enable),
    .gated_clk(tree_clk)
  );

  // pixel history
  assign window = {beat, hist_pixels};

  always_ff @(posedge history_clk) begin
    hist_pixels <= window[WINDOW_BITS-1 -: HISTORY_BITS];
  end

  // lane selection
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap[t] = window[(t + int'(lane)) * PIXEL_BITS +: PIXEL_BITS];
    end
  end

  // pre-add and products
  for (genvar i = 0; i < COEFS; i++) begin : gen_coef
    localparam int OPERAND_BITS = (i == HALF) ? PIXEL_BITS : PIXEL_BITS + 1;
    localparam int LOW_PRODUCT_BITS = OPERAND_BITS + LOW_BITS;
    localparam int HIGH_PRODUCT_BITS = OPERAND_BITS + HIGH_BITS;
    localparam int FULL_BITS = OPERAND_BITS + COEF_BITS;

    logic [LOW_BITS-1:0] coefficient_low;
    logic signed [HIGH_BITS-1:0] coefficient_high;
    logic [OPERAND_BITS-1:0] preadd_sum;
    logic [LOW_PRODUCT_BITS-1:0] product_low;
    logic signed [HIGH_PRODUCT_BITS-1:0] product_high;
    logic signed [FULL_BITS-1:0] product_sum;
    logic product_clk;
    logic sum_clk;

    afs_clock_gate u_gate_product (
      .clk(clk),
      .enable(stage_enable[1]),
      .test_enable(test_enable),
      .gated_clk(product_clk)
    );

    afs_clock_gate u_gate_sum (
      .clk(clk),
      .enable(stage_enable[2]),
      .test_enable(test_enable),
      .gated_clk(sum_clk)
    );

    if (i == HALF) begin : gen_center
      always_ff @(posedge preadd_clk) begin
        preadd_sum <= tap[HALF];
      end
    end else begin : gen_pair
      always_ff @(posedge preadd_clk) begin
        preadd_sum <= {1'b0, tap[i]} + {1'b0, tap[TAPS-1-i]};
      end
    end

    // The coefficient is split into an unsigned low half and a signed high half to spread the
    // multiply over two stages.
    assign coefficient_low = coefficient[i][LOW_BITS-1:0];
    assign coefficient_high = coefficient[i][COEF_BITS-1 -: HIGH_BITS];

    always_ff @(posedge product_clk) begin
      product_low <= LOW_PRODUCT_BITS'(preadd_sum) * LOW_PRODUCT_BITS'(coefficient_low);
      product_high <= HIGH_PRODUCT_BITS'($signed({1'b0, preadd_sum})) * HIGH_PRODUCT_BITS'(coefficient_high);
    end

    always_ff @(posedge sum_clk) begin
      product_sum <= {product_high, LOW_BITS'(0)} + FULL_BITS'(product_low);
    end

    assign product[i] = PRODUCT_BITS'(product_sum);
  end

  // adder tree, first level in groups of four
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int COUNT = (COEFS - FIRST < GROUP_SIZE) ? COEFS - FIRST : GROUP_SIZE;

    logic signed [GROUP_BITS-1:0] group_sum;
    logic [GROUP_BITS-1:0] tree_partial;

    always_comb begin
      group_sum = '0;
      for (int k = 0; k < COUNT; k++) begin
        group_sum = group_sum + GROUP_BITS'($signed(product[FIRST+k]));
      end
    end

    always_ff @(posedge partial_clk) begin
      tree_partial <= group_sum;
    end

    assign partial[g] = tree_partial;
  end

  // adder tree, final sum
  always_comb begin
    final_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      final_sum = final_sum + FIR_BITS'($signed(partial[g]));
    end
  end

  always_ff @(posedge tree_clk) begin
    tree_sum <= final_sum;
  end

  assign filtered = tree_sum;

endmodule
