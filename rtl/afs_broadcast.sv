module afs_broadcast
  import afs_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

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

  // beat copies
  // rows 0 and 1 face one pin channel and rows 2 and 3 the other. Each channel has its own
  // copy, which drives only the eight tiles along that channel.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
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

    always_ff @(posedge clk) begin
      channel_data[channel] <= beat_data;
    end
  end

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

    always_ff @(posedge clk) begin
      tile_cfg_address[band] <= cfg_address;
      tile_cfg_data[band] <= cfg_data;
    end
  end

endmodule
