`timescale 1ns/1ps

module afs_gate_shares
  import afs_pkg::*;
(
  input logic clk,
  input logic frame_open,
  input logic rst_q,
  input logic band_enable_q,
  input logic beat_valid_q,
  input logic in_span_q,
  input logic tile_clk,
  input logic history_clk,
  input logic [8:0] stage_clk,
  input logic acc_clk,
  input logic held_clk,
  input logic lane_clk,
  input logic [COEFS-1:0] coefficient_clk,
  input logic shift_clk,
  input logic coring_clk,
  input logic threshold_clk
);

  localparam int GATES = 9 + 4 + COEFS + 3;

  bit counting = 1'b0;
  bit in_reset = 1'b0;
  bit framed = 1'b0;
  longint cycles = 0;
  longint band_cycles = 0;
  longint valid_cycles = 0;
  longint span_cycles = 0;
  longint idle_cycles = 0;
  longint blank_cycles = 0;
  longint tail_cycles = 0;
  longint lead_cycles = 0;
  longint gate_cycles [GATES];
  logic [GATES-1:0] gate_clk;

  // stages from pre-add to energy, then the history, the accumulator, the held sum, the lane sum and
  // the settings
  assign gate_clk = {threshold_clk, coring_clk, shift_clk, coefficient_clk, lane_clk, held_clk, acc_clk,
                     history_clk, stage_clk};

  initial
    foreach (gate_cycles[g])
      gate_cycles[g] = 0;

  // from the end of the tile reset to the end of the run
  always @(posedge clk) begin
    if (in_reset && rst_q === 1'b0)
      counting = 1'b1;
    in_reset = rst_q === 1'b1;
    if (frame_open === 1'b1)
      framed = 1'b1;
    if (counting) begin
      cycles++;
      if (beat_valid_q === 1'b1)
        valid_cycles++;
      if (in_span_q === 1'b1)
        span_cycles++;
      if (band_enable_q === 1'b1 && beat_valid_q !== 1'b1)
        idle_cycles++;
      if (frame_open === 1'b1)
        tail_cycles = 0;
      else if (framed) begin
        blank_cycles++;
        tail_cycles++;
      end else
        lead_cycles++;
    end
  end

  always @(posedge tile_clk)
    if (counting)
      band_cycles++;

  for (genvar g = 0; g < GATES; g++) begin : gen_gate
    always @(posedge gate_clk[g])
      if (counting)
        gate_cycles[g]++;
  end

  function automatic string gate_name(int g);
    string stages [9] = '{"preadd", "product", "product_sum", "tree_partial", "tree_sum", "post_value",
                          "magnitude", "square", "energy"};
    if (g < 9)
      return {stages[g], "_gate"};
    case (g)
      9: return "history_gate";
      10: return "acc_gate";
      11: return "held_gate";
      12: return "lane_gate";
      13 + COEFS: return "shift_gate";
      14 + COEFS: return "coring_gate";
      15 + COEFS: return "threshold_gate";
      default: return $sformatf("coefficient%0d_gate", g - 13);
    endcase
  endfunction

  function automatic void share(string name, longint count);
    $display("SHARE %s cycles=%0d all=%0.1f%% band_clock=%0.1f%%", name, count,
             cycles > 0 ? 100.0 * count / cycles : 0.0, band_cycles > 0 ? 100.0 * count / band_cycles : 0.0);
  endfunction

  final begin
    $display("SHARE %m from the end of the tile reset: %0d cycles", cycles);
    share("band_clock", band_cycles);
    share("valid_beats", valid_cycles);
    share("span_beats", span_cycles);
    share("idle", idle_cycles);
    share("before_first_frame", lead_cycles);
    share("blank_between_frames", blank_cycles - tail_cycles);
    share("after_last_frame", tail_cycles);
    for (int g = 0; g < GATES; g++)
      share(gate_name(g), gate_cycles[g]);
  end

endmodule

bind afs_top afs_gate_shares u_gate_shares (
  .clk(clk),
  .frame_open(frame_open),
  .rst_q(u_tile_r0_l0.rst_q),
  .band_enable_q(u_tile_r0_l0.band_enable_q),
  .beat_valid_q(u_tile_r0_l0.beat_valid_q),
  .in_span_q(u_tile_r0_l0.in_span_q),
  .tile_clk(u_tile_r0_l0.tile_clk),
  .history_clk(u_tile_r0_l0.u_fir.history_clk),
  .stage_clk({u_tile_r0_l0.u_post.energy_clk, u_tile_r0_l0.u_post.square_clk, u_tile_r0_l0.u_post.magnitude_clk,
              u_tile_r0_l0.u_post.value_clk, u_tile_r0_l0.u_fir.tree_clk, u_tile_r0_l0.u_fir.partial_clk,
              u_tile_r0_l0.u_fir.gen_coef[0].sum_clk, u_tile_r0_l0.u_fir.gen_coef[0].product_clk,
              u_tile_r0_l0.u_fir.preadd_clk}),
  .acc_clk(u_tile_r0_l0.u_accum.acc_clk),
  .held_clk(u_tile_r0_l0.u_accum.held_clk),
  .lane_clk(u_tile_r0_l0.u_accum.lane_clk),
  .coefficient_clk({u_tile_r0_l0.u_config.gen_coefficient[9].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[8].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[7].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[6].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[5].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[4].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[3].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[2].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[1].coefficient_clk,
                    u_tile_r0_l0.u_config.gen_coefficient[0].coefficient_clk}),
  .shift_clk(u_tile_r0_l0.u_config.shift_clk),
  .coring_clk(u_tile_r0_l0.u_config.coring_clk),
  .threshold_clk(u_tile_r0_l0.u_config.threshold_clk)
);
