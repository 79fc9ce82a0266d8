`timescale 1ns/1ps

module afs_tile_gate_rules (
  input logic clk,
  input logic tile_clk,
  input logic band_enable_q,
  input logic cfg_write_q,
  input logic rst_q,
  input logic scan_en
);

  bit armed = 1'b0;
  bit reported = 1'b0;
  bit allowed = 1'b0;
  bit pulsed = 1'b0;

  // enable as the gate latched it before this edge
  always @(posedge clk) begin
    allowed = band_enable_q || cfg_write_q || rst_q || scan_en;
    if (rst_q)
      armed = 1'b1;
  end

  always @(posedge tile_clk)
    pulsed = 1'b1;

  always @(negedge clk) begin
    if (armed && pulsed && !allowed && !reported) begin
      $error("%m: tile clock pulsed with its band disabled and no configuration write or reset");
      reported = 1'b1;
    end
    pulsed = 1'b0;
  end

endmodule

module afs_tile_flags_rules #(
  parameter int DELAY = 12
) (
  input logic clk,
  input logic rst,
  input logic [DELAY-1:0] in_span_delay,
  input logic [DELAY-1:0] span_first_delay,
  input logic [DELAY-1:0] span_last_delay
);

  bit reset_taken = 1'b0;
  bit reported = 1'b0;

  always @(posedge clk) begin
    if (reset_taken && !reported
        && (in_span_delay != '0 || span_first_delay != '0 || span_last_delay != '0)) begin
      $error("%m: span flags not all clear after a tile reset (in_span %b, span_first %b, span_last %b)",
             in_span_delay, span_first_delay, span_last_delay);
      reported = 1'b1;
    end
    reset_taken = rst;
  end

endmodule

module afs_tile_config_rules
  import afs_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic write,
  input logic [3:0] address,
  input logic [14:0] data,
  input logic [COEFS-1:0][COEF_BITS-1:0] coefficient,
  input logic [3:0] shift,
  input logic [14:0] coring,
  input logic [14:0] threshold
);

  bit known = 1'b0;
  logic [COEFS-1:0][COEF_BITS-1:0] coefficient_next;
  logic [3:0] shift_next;
  logic [14:0] coring_next;
  logic [14:0] threshold_next;

  always @(posedge clk) begin
    if (known) begin
      if (coefficient != coefficient_next)
        $error("%m: coefficients changed without a write to their address");
      if (shift != shift_next)
        $error("%m: shift changed without a write to address 10");
      if (coring != coring_next)
        $error("%m: coring changed to %0d without a write to address 11 (expected %0d)", coring,
               coring_next);
      if (threshold != threshold_next)
        $error("%m: threshold changed without a write to address 12");
    end

    // what this edge may load
    coefficient_next = coefficient;
    shift_next = shift;
    coring_next = coring;
    threshold_next = threshold;
    if (rst) begin
      coefficient_next = '0;
      shift_next = '0;
      coring_next = '0;
      threshold_next = '0;
      known = 1'b1;
    end else if (write) begin
      if (address < 4'(COEFS))
        coefficient_next[address] = data[COEF_BITS-1:0];
      if (address == 4'd10)
        shift_next = data[3:0];
      if (address == 4'd11)
        coring_next = data;
      if (address == 4'd12)
        threshold_next = data;
    end
  end

endmodule

module afs_tracker_rules (
  input logic clk,
  input logic core_rst,
  input logic frame_end,
  input logic pd_valid,
  input logic pd_ready,
  input logic latched_fresh
);

  bit known = 1'b0;
  bit reported = 1'b0;
  bit fresh = 1'b0;
  bit latched = 1'b0;

  always @(posedge clk) begin
    if (known && !reported && latched_fresh != latched) begin
      $error("%m: latched phase-detect flag is %b, but the flag was %b at the last frame end",
             latched_fresh, latched);
      reported = 1'b1;
    end

    // sample flag from the port, latched at each frame end
    if (core_rst) begin
      fresh = 1'b0;
      latched = 1'b0;
      known = 1'b1;
    end else begin
      if (frame_end)
        latched = fresh;
      if (pd_valid && pd_ready)
        fresh = 1'b1;
      else if (frame_end)
        fresh = 1'b0;
    end
  end

endmodule

bind afs_tile afs_tile_gate_rules u_gate_rules (
  .clk(clk),
  .tile_clk(tile_clk),
  .band_enable_q(band_enable_q),
  .cfg_write_q(cfg_write_q),
  .rst_q(rst_q),
  .scan_en(scan_en)
);

bind afs_tile_flags afs_tile_flags_rules #(.DELAY(DELAY)) u_flags_rules (
  .clk(clk),
  .rst(rst),
  .in_span_delay(in_span_delay),
  .span_first_delay(span_first_delay),
  .span_last_delay(span_last_delay)
);

bind afs_tile_config afs_tile_config_rules u_config_rules (
  .clk(clk),
  .rst(rst),
  .write(write),
  .address(address),
  .data(data),
  .coefficient(coefficient),
  .shift(shift),
  .coring(coring),
  .threshold(threshold)
);

bind afs_tracker afs_tracker_rules u_tracker_rules (
  .clk(clk),
  .core_rst(core_rst),
  .frame_end(frame_end),
  .pd_valid(pd_valid),
  .pd_ready(pd_ready),
  .latched_fresh(latched_fresh)
);
