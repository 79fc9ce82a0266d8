module afs_tile
  import afs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] lane_index,
  input  logic band_enable,
  input  logic beat_valid,
  input  logic beat_span_first,
  input  logic beat_span_last,
  input  logic beat_in_span,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic cfg_write,
  input  logic [3:0] cfg_address,
  input  logic [15:0] cfg_data,
  input  logic sum_in_valid,
  input  logic [SUM_ENERGY_BITS-1:0] sum_in_energy,
  input  logic [SUM_COUNT_BITS-1:0] sum_in_count,
  output logic sum_out_valid,
  output logic [SUM_ENERGY_BITS-1:0] sum_out_energy,
  output logic [SUM_COUNT_BITS-1:0] sum_out_count,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int FIR_BITS = PIXEL_BITS + 1 + COEF_BITS + $clog2(COEFS);
  localparam int SQUARE_BITS = 31;

  // capture to square: the lookahead, then nine stages from pre-add to square
  localparam int ENERGY_LATENCY = LOOKAHEAD + 9;

  // span flag positions ahead of the energy, one for each stage from pre-add to square
  localparam int STAGES = 9;
  localparam int FIRST_STAGE_FLAG = LOOKAHEAD - 1;

  // the history takes the beats that the last outputs of a line read, and the zeros ahead of the next
  localparam int IDLE_BEATS = (LOOKAHEAD > LOOKBACK) ? LOOKAHEAD : LOOKBACK;

  logic rst_q;
  logic band_enable_q;
  logic band_enable_delayed;
  logic cfg_write_q;
  logic [3:0] cfg_address_q;
  logic [14:0] cfg_data_q;
  logic gate_enable;
  logic tile_clk;

  logic [1:0] lane_q;
  logic [BEAT_BITS-1:0] hist_beat;
  logic beat_valid_q;
  logic in_span_q;
  logic span_first_q;
  logic span_last_q;

  logic [COEFS-1:0][COEF_BITS-1:0] coefficient;
  logic [3:0] shift;
  logic [14:0] coring;
  logic [14:0] threshold;
  logic signed [FIR_BITS-1:0] filtered;
  logic [SQUARE_BITS-1:0] energy;
  logic over;
  logic in_span_aligned;
  logic span_first_aligned;
  logic span_last_aligned;
  logic [ENERGY_LATENCY-1:0] in_span_line;
  logic [STAGES-1:0] stage_enable;
  logic band_wake;
  logic history_start;
  logic [1:0] history_count;
  logic history_enable;

  // captures on the free-running clock
  // These registers form the gate enable, so they must see every edge to let a gated tile wake up.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    band_enable_q <= band_enable;
    band_enable_delayed <= band_enable_q;
    cfg_write_q <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_data_q <= cfg_data[14:0];
  end

  // clock gate
  assign gate_enable = band_enable_q || cfg_write_q || rst_q;

  afs_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // beat capture
  // Input captures have no reset. The stage behind each one is reset by rst_q, so a port value is
  // dropped exactly when rst is high in the same cycle, and a write right after reset is kept.
  always_ff @(posedge tile_clk) begin
    lane_q <= lane_index;
    hist_beat <= beat_data;
    beat_valid_q <= beat_valid;
    in_span_q <= beat_in_span && beat_valid;
    span_first_q <= beat_span_first;
    span_last_q <= beat_span_last;
  end

  // history gate
  // The history takes each valid beat and the idle beats after it, so that it holds zeros ahead
  // of the next line as with the clock running. A reset or a band that wakes up clears it the same
  // way, from the beat that the input register holds.
  assign band_wake = band_enable_q && !band_enable_delayed;
  assign history_start = rst_q || beat_valid_q || band_wake;

  always_ff @(posedge tile_clk) begin
    if (history_start) begin
      history_count <= 2'(IDLE_BEATS);
    end else if (history_count != '0) begin
      history_count <= history_count - 1'b1;
    end
  end

  assign history_enable = history_start || history_count != '0;

  // filter stage gates
  // Each stage opens for the span flag of the value that it loads, one position ahead of the
  // flag of the value that it holds.
  assign stage_enable = in_span_line[FIRST_STAGE_FLAG +: STAGES];

  // band settings
  afs_tile_config u_config (
    .clk(tile_clk),
    .rst(rst_q),
    .test_enable(scan_en),
    .write(cfg_write_q),
    .address(cfg_address_q),
    .data(cfg_data_q),
    .coefficient(coefficient),
    .shift(shift),
    .coring(coring),
    .threshold(threshold)
  );

  // filter
  afs_tile_fir #(
    .FIR_BITS(FIR_BITS)
  ) u_fir (
    .clk(tile_clk),
    .test_enable(scan_en),
    .history_enable(history_enable),
    .stage_enable(stage_enable[4:0]),
    .lane(lane_q),
    .beat(hist_beat),
    .coefficient(coefficient),
    .filtered(filtered)
  );

  // shift, coring, square
  afs_tile_post #(
    .FIR_BITS(FIR_BITS),
    .SQUARE_BITS(SQUARE_BITS)
  ) u_post (
    .clk(tile_clk),
    .test_enable(scan_en),
    .stage_enable(stage_enable[8:5]),
    .filtered(filtered),
    .shift(shift),
    .coring(coring),
    .threshold(threshold),
    .energy(energy),
    .over(over)
  );

  // span flags
  afs_tile_flags #(
    .DELAY(ENERGY_LATENCY)
  ) u_flags (
    .clk(tile_clk),
    .rst(rst_q),
    .in_span(in_span_q),
    .span_first(span_first_q),
    .span_last(span_last_q),
    .in_span_line(in_span_line),
    .in_span_aligned(in_span_aligned),
    .span_first_aligned(span_first_aligned),
    .span_last_aligned(span_last_aligned)
  );

  // span accumulator and lane sum
  afs_tile_accum #(
    .SQUARE_BITS(SQUARE_BITS)
  ) u_accum (
    .clk(tile_clk),
    .rst(rst_q),
    .test_enable(scan_en),
    .lane(lane_q),
    .energy(energy),
    .over(over),
    .in_span(in_span_aligned),
    .span_first(span_first_aligned),
    .span_last(span_last_aligned),
    .sum_in_valid(sum_in_valid),
    .sum_in_energy(sum_in_energy),
    .sum_in_count(sum_in_count),
    .sum_out_valid(sum_out_valid),
    .sum_out_energy(sum_out_energy),
    .sum_out_count(sum_out_count)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
