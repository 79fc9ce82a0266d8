module afs_broadcast
  import afs_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  // beat and span flags
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_valid,
  input  logic                 span_first,
  input  logic                 span_last,
  input  logic                 span_inside,

  // band controls
  input  logic [BANDS-1:0]     act_band_enable,
  input  logic [BANDS-1:0]     cfg_write,
  input  logic [3:0]           cfg_address,
  input  logic [15:0]          cfg_data,
  input  logic                 loader_busy,

  // one copy per pin channel
  output logic [BEAT_BITS-1:0] channel_data [2],
  output logic [1:0]           channel_valid,
  output logic [1:0]           channel_first,
  output logic [1:0]           channel_last,
  output logic [1:0]           channel_inside,

  // one copy per band
  output logic [BANDS-1:0]     tile_rst,
  output logic [BANDS-1:0]     tile_band_enable,
  output logic [BANDS-1:0]     tile_cfg_write,
  output logic [3:0]           tile_cfg_address [BANDS],
  output logic [15:0]          tile_cfg_data [BANDS]
);

  logic beat_valid_q;
  logic beat_enable;
  logic config_enable;
  logic config_clk;

  // beat clock
  // The data copies load a valid beat and the zero beat after it. The input register forces its
  // data to zero outside a line, so a closed gate holds the same zero. The core reset opens the
  // gate as well, which clears the copies before the first line after power-up.
  always_ff @(posedge clk) begin
    beat_valid_q <= beat_valid;
  end

  assign beat_enable = beat_valid || beat_valid_q || core_rst;

  // beat copies
  // rows 0 and 1 face one pin channel and rows 2 and 3 the other. Each channel has its own
  // copy, which drives only the eight tiles along that channel.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic beat_clk;

    afs_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge clk) begin
      if (core_rst) begin
        channel_valid[channel] <= 1'b0;
        channel_first[channel] <= 1'b0;
        channel_last[channel] <= 1'b0;
        channel_inside[channel] <= 1'b0;
      end else begin
        channel_valid[channel] <= beat_valid;
        channel_first[channel] <= span_first;
        channel_last[channel] <= span_last;
        channel_inside[channel] <= span_inside;
      end
    end

    always_ff @(posedge beat_clk) begin
      channel_data[channel] <= beat_data;
    end
  end

  // configuration clock
  // The loader changes cfg_address and cfg_data only in reset or while it is busy, and it stays
  // busy for some cycles after its last change, so the copies below still follow them one edge
  // later.
  assign config_enable = loader_busy || core_rst;

  afs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // band controls
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    always_ff @(posedge clk) begin
      tile_rst[band] <= core_rst;
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        tile_band_enable[band] <= 1'b0;
        tile_cfg_write[band] <= 1'b0;
      end else begin
        tile_band_enable[band] <= act_band_enable[band];
        tile_cfg_write[band] <= cfg_write[band];
      end
    end

    always_ff @(posedge config_clk) begin
      tile_cfg_address[band] <= cfg_address;
      tile_cfg_data[band] <= cfg_data;
    end
  end

endmodule
