`timescale 1ns/1ps

// Each rule samples at the band clock edge and judges at the falling edge, after every gated clock
// of that edge has pulsed or stayed low. The rules arm at the first tile reset, because an
// unknown enable before it pulses the gated clocks in four-state simulation. A testbench that
// holds a tile's gates closed on purpose sets waived in that tile's rules.

module afs_lane_gate_rules (
  input logic clk,
  input logic rst,
  input logic chain_valid,
  input logic lane_clk
);

  bit armed = 1'b0;
  bit waived = 1'b0;
  bit reported = 1'b0;
  bit sampled = 1'b0;
  bit arriving = 1'b0;
  bit pulsed = 1'b0;

  always @(posedge clk) begin
    arriving = chain_valid === 1'b1;
    sampled = 1'b1;
    if (rst === 1'b1)
      armed = 1'b1;
  end

  always @(posedge lane_clk)
    pulsed = 1'b1;

  always @(negedge clk) begin
    if (armed && !waived && sampled && arriving && !pulsed && !reported) begin
      $error("%m: lane gate closed at an edge that takes a lane sum from the west");
      reported = 1'b1;
    end
    sampled = 1'b0;
    pulsed = 1'b0;
  end

endmodule

module afs_history_rules
  import afs_pkg::*;
#(
  // from the oldest pixel that lane 0 reads to the pixel ahead of the input register
  parameter int HISTORY_PIXELS = LANES * (LOOKBACK + LOOKAHEAD) - (LANES * LOOKBACK - HALF)
) (
  input logic clk,
  input logic tile_clk,
  input logic rst_q,
  input logic band_enable_q,
  input logic history_clk,
  input logic [HISTORY_PIXELS*PIXEL_BITS-1:0] hist_pixels
);

  localparam int HISTORY_BITS = HISTORY_PIXELS * PIXEL_BITS;

  // the next line's first outputs read this many beats ahead of its first pixel
  localparam int IDLE_BEATS = (LOOKAHEAD > LOOKBACK) ? LOOKAHEAD : LOOKBACK;
  localparam int NEWEST_BITS = IDLE_BEATS * BEAT_BITS;

  // a reset shorter than this cannot pass the input register and the whole history
  localparam int FLUSH_EDGES = HISTORY_PIXELS / LANES + 2;

  bit armed = 1'b0;
  bit waived = 1'b0;
  int reset_edges = 0;
  bit reset_reported = 1'b0;
  bit idle_reported = 1'b0;
  bit sampled = 1'b0;
  bit band_on = 1'b0;
  bit pulsed = 1'b0;

  // history at the end of the tile reset
  always @(posedge clk) begin
    if (reset_edges >= FLUSH_EDGES && !waived && rst_q === 1'b0 && hist_pixels !== '0
        && !reset_reported) begin
      $error("%m: history not clear when the tile reset ends (%0d pixels not zero)",
             pixels_set(hist_pixels));
      reset_reported = 1'b1;
    end
    reset_edges = rst_q === 1'b1 ? reset_edges + 1 : 0;
    if (reset_edges > 0)
      armed = 1'b1;
  end

  // newest beats while the history gate is closed
  always @(posedge tile_clk) begin
    band_on = band_enable_q === 1'b1;
    sampled = 1'b1;
  end

  always @(posedge history_clk)
    pulsed = 1'b1;

  always @(negedge tile_clk) begin
    if (armed && !waived && sampled && band_on && !pulsed
        && hist_pixels[HISTORY_BITS-1 -: NEWEST_BITS] !== '0 && !idle_reported) begin
      $error("%m: history gate closed with the band enabled and pixels left in its newest %0d beats",
             IDLE_BEATS);
      idle_reported = 1'b1;
    end
    sampled = 1'b0;
    pulsed = 1'b0;
  end

  function automatic int pixels_set(logic [HISTORY_BITS-1:0] pixels);
    int count = 0;
    for (int p = 0; p < HISTORY_PIXELS; p++)
      if (pixels[p * PIXEL_BITS +: PIXEL_BITS] !== '0)
        count++;
    return count;
  endfunction

endmodule

// The rule keeps its own line of the span flags behind the tile input register. Stage n loads the
// value of flag n + 2 of that line, and the accumulator the value of flag 11.
module afs_stage_gate_rules #(
  parameter int STAGES = 9
) (
  input logic tile_clk,
  input logic rst_q,
  input logic in_span_q,
  input logic scan_en,
  input logic [STAGES-1:0] stage_clk,
  input logic acc_clk
);

  localparam int FIRST_FLAG = 2;
  localparam int ACC_FLAG = FIRST_FLAG + STAGES;

  bit armed = 1'b0;
  bit waived = 1'b0;
  bit sampled = 1'b0;
  bit testing = 1'b0;
  logic [ACC_FLAG:0] flags = '0;
  logic [STAGES:0] loads = '0;
  logic [STAGES:0] pulsed = '0;
  logic [STAGES:0] closed_reported = '0;
  logic [STAGES:0] open_reported = '0;

  always @(posedge tile_clk) begin
    loads = flags[ACC_FLAG:FIRST_FLAG];
    testing = scan_en !== 1'b0;
    sampled = armed;
    if (rst_q === 1'b1) begin
      flags = '0;
      armed = 1'b1;
    end else
      flags = {flags[ACC_FLAG-1:0], in_span_q};
  end

  for (genvar n = 0; n < STAGES; n++) begin : gen_stage
    always @(posedge stage_clk[n])
      pulsed[n] = 1'b1;
  end

  always @(posedge acc_clk)
    pulsed[STAGES] = 1'b1;

  always @(negedge tile_clk) begin
    if (sampled && !testing && !waived)
      for (int n = 0; n <= STAGES; n++) begin
        if (loads[n] === 1'b1 && !pulsed[n] && !closed_reported[n]) begin
          $error("%m: %s gate closed at an edge that loads a value in span", stage_name(n));
          closed_reported[n] = 1'b1;
        end
        if (loads[n] === 1'b0 && pulsed[n] && !open_reported[n]) begin
          $error("%m: %s gate open at an edge that loads a value outside every span", stage_name(n));
          open_reported[n] = 1'b1;
        end
      end
    sampled = 1'b0;
    pulsed = '0;
  end

  function automatic string stage_name(int n);
    string names [STAGES+1] = '{"pre-add", "product", "product sum", "tree partial", "tree sum",
                                "post value", "magnitude", "square", "energy", "accumulator"};
    return names[n];
  endfunction

endmodule

bind afs_tile_accum afs_lane_gate_rules u_lane_gate_rules (
  .clk(clk),
  .rst(rst),
  .chain_valid(chain_valid),
  .lane_clk(lane_clk)
);

bind afs_tile afs_history_rules u_history_rules (
  .clk(clk),
  .tile_clk(tile_clk),
  .rst_q(rst_q),
  .band_enable_q(band_enable_q),
  .history_clk(u_fir.history_clk),
  .hist_pixels(u_fir.hist_pixels)
);

// product and product sum gates are one per coefficient, all on the same enable, so the first of
// each stands for its stage
bind afs_tile afs_stage_gate_rules u_stage_gate_rules (
  .tile_clk(tile_clk),
  .rst_q(rst_q),
  .in_span_q(in_span_q),
  .scan_en(scan_en),
  .stage_clk({u_post.energy_clk, u_post.square_clk, u_post.magnitude_clk, u_post.value_clk,
              u_fir.tree_clk, u_fir.partial_clk, u_fir.gen_coef[0].sum_clk, u_fir.gen_coef[0].product_clk,
              u_fir.preadd_clk}),
  .acc_clk(u_accum.acc_clk)
);
