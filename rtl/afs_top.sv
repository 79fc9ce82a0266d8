module afs_top
  import afs_pkg::*;
(
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // pixels
  input  logic                   pix_valid,
  input  logic                   pix_sof,
  input  logic                   pix_sol,
  input  logic                   pix_eol,
  input  logic                   pix_eof,
  input  logic [BEAT_BITS-1:0]   pix_data,

  // phase detect
  input  logic                   pd_valid,
  input  logic [31:0]            pd_data,
  output logic                   pd_ready,

  // statistics
  output logic                   stat_valid,
  output logic [63:0]            stat_data,
  output logic                   stat_last,
  input  logic                   stat_ready,

  // lens
  output logic                   lens_valid,
  output logic [15:0]            lens_position,
  input  logic                   lens_ready,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic                   irq,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  // chains 16 to 19 belong to the top's own registers and are stitched by the flow. Their
  // inputs stay open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic        core_rst;
  logic        bridge_core_rst;
  logic        bridge_reg_rst;

  // register access
  logic        access;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // active bank
  logic [BANDS-1:0]                           act_band_enable;
  logic [10:0]                                act_x0;
  logic [11:0]                                act_wb;
  logic [12:0]                                act_y0;
  logic [13:0]                                act_h;
  logic [4:0]                                 act_nx;
  logic [4:0]                                 act_ny;
  logic [BANDS-1:0][COEFS-1:0][COEF_BITS-1:0] act_coefficient;
  logic [BANDS-1:0][3:0]                      act_shift;
  logic [BANDS-1:0][14:0]                     act_coring;
  logic [BANDS-1:0][14:0]                     act_threshold;

  // readout bank
  logic [BANDS-1:0] ro_band_enable;
  logic [4:0]       ro_nx;
  logic [4:0]       ro_ny;
  logic             ro_stat_idle;
  logic             ro_tracker_enable;
  logic [2:0]       ro_filter_shift;
  logic [15:0]      ro_rows;
  logic [15:0]      ro_cols;
  logic [31:0]      ro_weights;
  logic [15:0]      ro_step;
  logic [15:0]      ro_lens_min;
  logic [15:0]      ro_lens_max;
  logic [15:0]      ro_home;
  logic [15:0]      ro_confidence_min;
  logic [15:0]      ro_gain;

  // loader
  logic             load_start;
  logic             loader_busy;
  logic [BANDS-1:0] cfg_write;
  logic [3:0]       cfg_address;
  logic [15:0]      cfg_data;

  // tracker
  logic        tracker_busy;
  logic        lens_skip;
  logic        lens_update;
  logic [31:0] pd_sample;
  logic [63:0] focus;
  logic [63:0] smooth;
  logic [15:0] lens_state_position;
  logic        lens_state_direction;
  logic        lens_state_valid;

  // frame events
  logic        frame_start;
  logic [15:0] frame_count;
  logic        frame_end;
  logic        frame_end_drop;
  logic        frame_in_progress;
  logic        readout_busy;
  logic        ev_overrun;
  logic        ev_not_measured;
  logic        ev_stream_error;
  logic        ev_frame_done;

  // tracker stream
  logic        trk_valid;
  logic [1:0]  trk_kind;
  logic [1:0]  trk_band;
  logic [3:0]  trk_row;
  logic [3:0]  trk_col;
  logic [63:0] trk_data;

  // input register stage
  logic [BEAT_BITS-1:0] beat_data;
  logic        beat_line;
  logic        beat_line_start;
  logic        beat_line_end;
  logic        beat_frame_start;
  logic        beat_measured;
  logic        frame_open;
  logic        frame_closing;
  logic        frame_close;
  logic        close_measured;
  logic        close_error;

  // spans
  logic        span_first;
  logic        span_last;
  logic        span_inside;
  logic        line_short;
  logic        record_strobe;
  logic [BANDS-1:0] address_empty;
  logic [8:0]  address_data [BANDS];
  logic [BANDS-1:0] address_pop;
  logic [BANDS-1:0] record_busy;
  logic [255:0] window_map;
  logic        end_measured;
  logic        end_error;
  logic [15:0] end_number;

  // broadcast
  logic [BEAT_BITS-1:0] channel_data [2];
  logic [1:0]  channel_valid;
  logic [1:0]  channel_first;
  logic [1:0]  channel_last;
  logic [1:0]  channel_inside;
  logic [BANDS-1:0] tile_rst;
  logic [BANDS-1:0] tile_band_enable;
  logic [BANDS-1:0] tile_cfg_write;
  logic [3:0]  tile_cfg_address [BANDS];
  logic [15:0] tile_cfg_data [BANDS];

  // tile array
  logic [LANES-1:0]                  lane_sum_valid [BANDS];
  logic [SUM_ENERGY_BITS-1:0]        lane_sum_energy [BANDS][LANES];
  logic [SUM_COUNT_BITS-1:0]         lane_sum_count [BANDS][LANES];
  logic [TILE_SCAN_CHAINS-1:0]       lane_scan [BANDS][LANES];

  // record memories
  logic [BANDS-1:0] record_request;
  logic [BANDS-1:0] record_write;
  logic [7:0]       record_address [BANDS];
  logic [63:0]      record_write_data [BANDS];
  logic [BANDS-1:0] readout_request;
  logic [7:0]       readout_address;
  logic [63:0]      read_data [BANDS];

  // reset and register port
  afs_reset_control u_reset_control (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .core_rst        (core_rst),
    .bridge_core_rst (bridge_core_rst),
    .bridge_reg_rst  (bridge_reg_rst)
  );

  afs_reg_bridge u_reg_bridge (
    .reg_clk         (reg_clk),
    .bridge_reg_rst  (bridge_reg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .bridge_core_rst (bridge_core_rst),
    .core_rst        (core_rst),
    .access          (access),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata)
  );

  afs_reg_file u_reg_file (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .access               (access),
    .access_write         (access_write),
    .access_word          (access_word),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .frame_start          (frame_start),
    .frame_count          (frame_count),
    .frame_end            (frame_end),
    .frame_end_drop       (frame_end_drop),
    .ev_overrun           (ev_overrun),
    .ev_not_measured      (ev_not_measured),
    .ev_stream_error      (ev_stream_error),
    .ev_frame_done        (ev_frame_done),
    .frame_in_progress    (frame_in_progress),
    .readout_busy         (readout_busy),
    .loader_busy          (loader_busy),
    .load_start           (load_start),
    .lens_skip            (lens_skip),
    .lens_update          (lens_update),
    .pd_sample            (pd_sample),
    .focus                (focus),
    .smooth               (smooth),
    .lens_state_position  (lens_state_position),
    .lens_state_direction (lens_state_direction),
    .lens_state_valid     (lens_state_valid),
    .act_band_enable      (act_band_enable),
    .act_x0               (act_x0),
    .act_wb               (act_wb),
    .act_y0               (act_y0),
    .act_h                (act_h),
    .act_nx               (act_nx),
    .act_ny               (act_ny),
    .act_coefficient      (act_coefficient),
    .act_shift            (act_shift),
    .act_coring           (act_coring),
    .act_threshold        (act_threshold),
    .ro_band_enable       (ro_band_enable),
    .ro_nx                (ro_nx),
    .ro_ny                (ro_ny),
    .ro_stat_idle         (ro_stat_idle),
    .ro_tracker_enable    (ro_tracker_enable),
    .ro_filter_shift      (ro_filter_shift),
    .ro_rows              (ro_rows),
    .ro_cols              (ro_cols),
    .ro_weights           (ro_weights),
    .ro_step              (ro_step),
    .ro_lens_min          (ro_lens_min),
    .ro_lens_max          (ro_lens_max),
    .ro_home              (ro_home),
    .ro_confidence_min    (ro_confidence_min),
    .ro_gain              (ro_gain),
    .irq                  (irq)
  );

  afs_config_loader u_config_loader (
    .clk             (clk),
    .core_rst        (core_rst),
    .load_start      (load_start),
    .act_coefficient (act_coefficient),
    .act_shift       (act_shift),
    .act_coring      (act_coring),
    .act_threshold   (act_threshold),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .loader_busy     (loader_busy)
  );

  afs_tracker u_tracker (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .pd_valid             (pd_valid),
    .pd_data              (pd_data),
    .pd_ready             (pd_ready),
    .lens_valid           (lens_valid),
    .lens_position        (lens_position),
    .lens_ready           (lens_ready),
    .frame_end            (frame_end),
    .trk_valid            (trk_valid),
    .trk_kind             (trk_kind),
    .trk_band             (trk_band),
    .trk_row              (trk_row),
    .trk_col              (trk_col),
    .trk_data             (trk_data),
    .tracker_busy         (tracker_busy),
    .ro_tracker_enable    (ro_tracker_enable),
    .ro_filter_shift      (ro_filter_shift),
    .ro_rows              (ro_rows),
    .ro_cols              (ro_cols),
    .ro_weights           (ro_weights),
    .ro_step              (ro_step),
    .ro_lens_min          (ro_lens_min),
    .ro_lens_max          (ro_lens_max),
    .ro_home              (ro_home),
    .ro_confidence_min    (ro_confidence_min),
    .ro_gain              (ro_gain),
    .lens_skip            (lens_skip),
    .lens_update          (lens_update),
    .pd_sample            (pd_sample),
    .focus                (focus),
    .smooth               (smooth),
    .lens_state_position  (lens_state_position),
    .lens_state_direction (lens_state_direction),
    .lens_state_valid     (lens_state_valid)
  );

  // pixel input and spans
  afs_pixel_input u_pixel_input (
    .clk               (clk),
    .core_rst          (core_rst),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_eol           (pix_eol),
    .pix_eof           (pix_eof),
    .pix_data          (pix_data),
    .loader_busy       (loader_busy),
    .frame_in_progress (frame_in_progress),
    .line_short        (line_short),
    .beat_data         (beat_data),
    .beat_line         (beat_line),
    .beat_line_start   (beat_line_start),
    .beat_line_end     (beat_line_end),
    .beat_frame_start  (beat_frame_start),
    .beat_measured     (beat_measured),
    .frame_start       (frame_start),
    .frame_count       (frame_count),
    .frame_open        (frame_open),
    .frame_closing     (frame_closing),
    .frame_close       (frame_close),
    .close_measured    (close_measured),
    .close_error       (close_error),
    .ev_not_measured   (ev_not_measured),
    .ev_stream_error   (ev_stream_error)
  );

  afs_span_control u_span_control (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .act_band_enable   (act_band_enable),
    .act_x0            (act_x0),
    .act_wb            (act_wb),
    .act_y0            (act_y0),
    .act_h             (act_h),
    .act_nx            (act_nx),
    .act_ny            (act_ny),
    .loader_busy       (loader_busy),
    .beat_line         (beat_line),
    .beat_line_start   (beat_line_start),
    .beat_line_end     (beat_line_end),
    .beat_frame_start  (beat_frame_start),
    .beat_measured     (beat_measured),
    .span_first        (span_first),
    .span_last         (span_last),
    .span_inside       (span_inside),
    .line_short        (line_short),
    .record_strobe     (record_strobe),
    .address_empty     (address_empty),
    .address_data      (address_data),
    .address_pop       (address_pop),
    .record_busy       (record_busy),
    .window_map        (window_map),
    .frame_open        (frame_open),
    .frame_closing     (frame_closing),
    .frame_close       (frame_close),
    .close_measured    (close_measured),
    .close_error       (close_error),
    .frame_end         (frame_end),
    .end_measured      (end_measured),
    .end_error         (end_error),
    .end_number        (end_number),
    .frame_in_progress (frame_in_progress)
  );

  afs_broadcast u_broadcast (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .beat_data        (beat_data),
    .beat_valid       (beat_line),
    .span_first       (span_first),
    .span_last        (span_last),
    .span_inside      (span_inside),
    .act_band_enable  (act_band_enable),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .loader_busy      (loader_busy),
    .channel_data     (channel_data),
    .channel_valid    (channel_valid),
    .channel_first    (channel_first),
    .channel_last     (channel_last),
    .channel_inside   (channel_inside),
    .tile_rst         (tile_rst),
    .tile_band_enable (tile_band_enable),
    .tile_cfg_write   (tile_cfg_write),
    .tile_cfg_address (tile_cfg_address),
    .tile_cfg_data    (tile_cfg_data)
  );

  // tile array
  // band r is array row r and lane l is column l. Each band's chains run from lane 0 to lane 3.
  afs_tile u_tile_r0_l0 (
    .clk             (clk),
    .rst             (tile_rst[0]),
    .lane_index      (2'd0),
    .band_enable     (tile_band_enable[0]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[0]),
    .cfg_address     (tile_cfg_address[0]),
    .cfg_data        (tile_cfg_data[0]),
    .sum_in_valid    (1'b0),
    .sum_in_energy   ('0),
    .sum_in_count    ('0),
    .sum_out_valid   (lane_sum_valid[0][0]),
    .sum_out_energy  (lane_sum_energy[0][0]),
    .sum_out_count   (lane_sum_count[0][0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (lane_scan[0][0])
  );

  afs_tile u_tile_r0_l1 (
    .clk             (clk),
    .rst             (tile_rst[0]),
    .lane_index      (2'd1),
    .band_enable     (tile_band_enable[0]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[0]),
    .cfg_address     (tile_cfg_address[0]),
    .cfg_data        (tile_cfg_data[0]),
    .sum_in_valid    (lane_sum_valid[0][0]),
    .sum_in_energy   (lane_sum_energy[0][0]),
    .sum_in_count    (lane_sum_count[0][0]),
    .sum_out_valid   (lane_sum_valid[0][1]),
    .sum_out_energy  (lane_sum_energy[0][1]),
    .sum_out_count   (lane_sum_count[0][1]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[0][0]),
    .scan_out        (lane_scan[0][1])
  );

  afs_tile u_tile_r0_l2 (
    .clk             (clk),
    .rst             (tile_rst[0]),
    .lane_index      (2'd2),
    .band_enable     (tile_band_enable[0]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[0]),
    .cfg_address     (tile_cfg_address[0]),
    .cfg_data        (tile_cfg_data[0]),
    .sum_in_valid    (lane_sum_valid[0][1]),
    .sum_in_energy   (lane_sum_energy[0][1]),
    .sum_in_count    (lane_sum_count[0][1]),
    .sum_out_valid   (lane_sum_valid[0][2]),
    .sum_out_energy  (lane_sum_energy[0][2]),
    .sum_out_count   (lane_sum_count[0][2]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[0][1]),
    .scan_out        (lane_scan[0][2])
  );

  afs_tile u_tile_r0_l3 (
    .clk             (clk),
    .rst             (tile_rst[0]),
    .lane_index      (2'd3),
    .band_enable     (tile_band_enable[0]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[0]),
    .cfg_address     (tile_cfg_address[0]),
    .cfg_data        (tile_cfg_data[0]),
    .sum_in_valid    (lane_sum_valid[0][2]),
    .sum_in_energy   (lane_sum_energy[0][2]),
    .sum_in_count    (lane_sum_count[0][2]),
    .sum_out_valid   (lane_sum_valid[0][3]),
    .sum_out_energy  (lane_sum_energy[0][3]),
    .sum_out_count   (lane_sum_count[0][3]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[0][2]),
    .scan_out        (lane_scan[0][3])
  );

  afs_tile u_tile_r1_l0 (
    .clk             (clk),
    .rst             (tile_rst[1]),
    .lane_index      (2'd0),
    .band_enable     (tile_band_enable[1]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[1]),
    .cfg_address     (tile_cfg_address[1]),
    .cfg_data        (tile_cfg_data[1]),
    .sum_in_valid    (1'b0),
    .sum_in_energy   ('0),
    .sum_in_count    ('0),
    .sum_out_valid   (lane_sum_valid[1][0]),
    .sum_out_energy  (lane_sum_energy[1][0]),
    .sum_out_count   (lane_sum_count[1][0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (lane_scan[1][0])
  );

  afs_tile u_tile_r1_l1 (
    .clk             (clk),
    .rst             (tile_rst[1]),
    .lane_index      (2'd1),
    .band_enable     (tile_band_enable[1]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[1]),
    .cfg_address     (tile_cfg_address[1]),
    .cfg_data        (tile_cfg_data[1]),
    .sum_in_valid    (lane_sum_valid[1][0]),
    .sum_in_energy   (lane_sum_energy[1][0]),
    .sum_in_count    (lane_sum_count[1][0]),
    .sum_out_valid   (lane_sum_valid[1][1]),
    .sum_out_energy  (lane_sum_energy[1][1]),
    .sum_out_count   (lane_sum_count[1][1]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[1][0]),
    .scan_out        (lane_scan[1][1])
  );

  afs_tile u_tile_r1_l2 (
    .clk             (clk),
    .rst             (tile_rst[1]),
    .lane_index      (2'd2),
    .band_enable     (tile_band_enable[1]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[1]),
    .cfg_address     (tile_cfg_address[1]),
    .cfg_data        (tile_cfg_data[1]),
    .sum_in_valid    (lane_sum_valid[1][1]),
    .sum_in_energy   (lane_sum_energy[1][1]),
    .sum_in_count    (lane_sum_count[1][1]),
    .sum_out_valid   (lane_sum_valid[1][2]),
    .sum_out_energy  (lane_sum_energy[1][2]),
    .sum_out_count   (lane_sum_count[1][2]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[1][1]),
    .scan_out        (lane_scan[1][2])
  );

  afs_tile u_tile_r1_l3 (
    .clk             (clk),
    .rst             (tile_rst[1]),
    .lane_index      (2'd3),
    .band_enable     (tile_band_enable[1]),
    .beat_valid      (channel_valid[0]),
    .beat_span_first (channel_first[0]),
    .beat_span_last  (channel_last[0]),
    .beat_in_span    (channel_inside[0]),
    .beat_data       (channel_data[0]),
    .cfg_write       (tile_cfg_write[1]),
    .cfg_address     (tile_cfg_address[1]),
    .cfg_data        (tile_cfg_data[1]),
    .sum_in_valid    (lane_sum_valid[1][2]),
    .sum_in_energy   (lane_sum_energy[1][2]),
    .sum_in_count    (lane_sum_count[1][2]),
    .sum_out_valid   (lane_sum_valid[1][3]),
    .sum_out_energy  (lane_sum_energy[1][3]),
    .sum_out_count   (lane_sum_count[1][3]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[1][2]),
    .scan_out        (lane_scan[1][3])
  );

  afs_tile u_tile_r2_l0 (
    .clk             (clk),
    .rst             (tile_rst[2]),
    .lane_index      (2'd0),
    .band_enable     (tile_band_enable[2]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[2]),
    .cfg_address     (tile_cfg_address[2]),
    .cfg_data        (tile_cfg_data[2]),
    .sum_in_valid    (1'b0),
    .sum_in_energy   ('0),
    .sum_in_count    ('0),
    .sum_out_valid   (lane_sum_valid[2][0]),
    .sum_out_energy  (lane_sum_energy[2][0]),
    .sum_out_count   (lane_sum_count[2][0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (lane_scan[2][0])
  );

  afs_tile u_tile_r2_l1 (
    .clk             (clk),
    .rst             (tile_rst[2]),
    .lane_index      (2'd1),
    .band_enable     (tile_band_enable[2]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[2]),
    .cfg_address     (tile_cfg_address[2]),
    .cfg_data        (tile_cfg_data[2]),
    .sum_in_valid    (lane_sum_valid[2][0]),
    .sum_in_energy   (lane_sum_energy[2][0]),
    .sum_in_count    (lane_sum_count[2][0]),
    .sum_out_valid   (lane_sum_valid[2][1]),
    .sum_out_energy  (lane_sum_energy[2][1]),
    .sum_out_count   (lane_sum_count[2][1]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[2][0]),
    .scan_out        (lane_scan[2][1])
  );

  afs_tile u_tile_r2_l2 (
    .clk             (clk),
    .rst             (tile_rst[2]),
    .lane_index      (2'd2),
    .band_enable     (tile_band_enable[2]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[2]),
    .cfg_address     (tile_cfg_address[2]),
    .cfg_data        (tile_cfg_data[2]),
    .sum_in_valid    (lane_sum_valid[2][1]),
    .sum_in_energy   (lane_sum_energy[2][1]),
    .sum_in_count    (lane_sum_count[2][1]),
    .sum_out_valid   (lane_sum_valid[2][2]),
    .sum_out_energy  (lane_sum_energy[2][2]),
    .sum_out_count   (lane_sum_count[2][2]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[2][1]),
    .scan_out        (lane_scan[2][2])
  );

  afs_tile u_tile_r2_l3 (
    .clk             (clk),
    .rst             (tile_rst[2]),
    .lane_index      (2'd3),
    .band_enable     (tile_band_enable[2]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[2]),
    .cfg_address     (tile_cfg_address[2]),
    .cfg_data        (tile_cfg_data[2]),
    .sum_in_valid    (lane_sum_valid[2][2]),
    .sum_in_energy   (lane_sum_energy[2][2]),
    .sum_in_count    (lane_sum_count[2][2]),
    .sum_out_valid   (lane_sum_valid[2][3]),
    .sum_out_energy  (lane_sum_energy[2][3]),
    .sum_out_count   (lane_sum_count[2][3]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[2][2]),
    .scan_out        (lane_scan[2][3])
  );

  afs_tile u_tile_r3_l0 (
    .clk             (clk),
    .rst             (tile_rst[3]),
    .lane_index      (2'd0),
    .band_enable     (tile_band_enable[3]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[3]),
    .cfg_address     (tile_cfg_address[3]),
    .cfg_data        (tile_cfg_data[3]),
    .sum_in_valid    (1'b0),
    .sum_in_energy   ('0),
    .sum_in_count    ('0),
    .sum_out_valid   (lane_sum_valid[3][0]),
    .sum_out_energy  (lane_sum_energy[3][0]),
    .sum_out_count   (lane_sum_count[3][0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (lane_scan[3][0])
  );

  afs_tile u_tile_r3_l1 (
    .clk             (clk),
    .rst             (tile_rst[3]),
    .lane_index      (2'd1),
    .band_enable     (tile_band_enable[3]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[3]),
    .cfg_address     (tile_cfg_address[3]),
    .cfg_data        (tile_cfg_data[3]),
    .sum_in_valid    (lane_sum_valid[3][0]),
    .sum_in_energy   (lane_sum_energy[3][0]),
    .sum_in_count    (lane_sum_count[3][0]),
    .sum_out_valid   (lane_sum_valid[3][1]),
    .sum_out_energy  (lane_sum_energy[3][1]),
    .sum_out_count   (lane_sum_count[3][1]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[3][0]),
    .scan_out        (lane_scan[3][1])
  );

  afs_tile u_tile_r3_l2 (
    .clk             (clk),
    .rst             (tile_rst[3]),
    .lane_index      (2'd2),
    .band_enable     (tile_band_enable[3]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[3]),
    .cfg_address     (tile_cfg_address[3]),
    .cfg_data        (tile_cfg_data[3]),
    .sum_in_valid    (lane_sum_valid[3][1]),
    .sum_in_energy   (lane_sum_energy[3][1]),
    .sum_in_count    (lane_sum_count[3][1]),
    .sum_out_valid   (lane_sum_valid[3][2]),
    .sum_out_energy  (lane_sum_energy[3][2]),
    .sum_out_count   (lane_sum_count[3][2]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[3][1]),
    .scan_out        (lane_scan[3][2])
  );

  afs_tile u_tile_r3_l3 (
    .clk             (clk),
    .rst             (tile_rst[3]),
    .lane_index      (2'd3),
    .band_enable     (tile_band_enable[3]),
    .beat_valid      (channel_valid[1]),
    .beat_span_first (channel_first[1]),
    .beat_span_last  (channel_last[1]),
    .beat_in_span    (channel_inside[1]),
    .beat_data       (channel_data[1]),
    .cfg_write       (tile_cfg_write[3]),
    .cfg_address     (tile_cfg_address[3]),
    .cfg_data        (tile_cfg_data[3]),
    .sum_in_valid    (lane_sum_valid[3][2]),
    .sum_in_energy   (lane_sum_energy[3][2]),
    .sum_in_count    (lane_sum_count[3][2]),
    .sum_out_valid   (lane_sum_valid[3][3]),
    .sum_out_energy  (lane_sum_energy[3][3]),
    .sum_out_count   (lane_sum_count[3][3]),
    .scan_en         (scan_en),
    .scan_in         (lane_scan[3][2]),
    .scan_out        (lane_scan[3][3])
  );

  for (genvar band = 0; band < BANDS; band++) begin : g_scan
    assign scan_out[4*band+3:4*band] = lane_scan[band][LANES-1];
  end

  assign scan_out[SCAN_CHAINS-1:BANDS*TILE_SCAN_CHAINS] = '0;

  // record units and memories
  afs_record_unit u_record_b0 (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .record_strobe     (record_strobe),
    .address_empty     (address_empty[0]),
    .address_data      (address_data[0]),
    .address_pop       (address_pop[0]),
    .sum_valid         (lane_sum_valid[0][LANES-1]),
    .sum_energy        (lane_sum_energy[0][LANES-1]),
    .sum_count         (lane_sum_count[0][LANES-1]),
    .memory_request    (record_request[0]),
    .memory_write      (record_write[0]),
    .memory_address    (record_address[0]),
    .memory_write_data (record_write_data[0]),
    .memory_read_data  (read_data[0]),
    .busy              (record_busy[0])
  );

  afs_sram u_sram_b0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .record_request    (record_request[0]),
    .record_write      (record_write[0]),
    .record_address    (record_address[0]),
    .record_write_data (record_write_data[0]),
    .readout_request   (readout_request[0]),
    .readout_address   (readout_address),
    .read_data         (read_data[0])
  );

  afs_record_unit u_record_b1 (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .record_strobe     (record_strobe),
    .address_empty     (address_empty[1]),
    .address_data      (address_data[1]),
    .address_pop       (address_pop[1]),
    .sum_valid         (lane_sum_valid[1][LANES-1]),
    .sum_energy        (lane_sum_energy[1][LANES-1]),
    .sum_count         (lane_sum_count[1][LANES-1]),
    .memory_request    (record_request[1]),
    .memory_write      (record_write[1]),
    .memory_address    (record_address[1]),
    .memory_write_data (record_write_data[1]),
    .memory_read_data  (read_data[1]),
    .busy              (record_busy[1])
  );

  afs_sram u_sram_b1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .record_request    (record_request[1]),
    .record_write      (record_write[1]),
    .record_address    (record_address[1]),
    .record_write_data (record_write_data[1]),
    .readout_request   (readout_request[1]),
    .readout_address   (readout_address),
    .read_data         (read_data[1])
  );

  afs_record_unit u_record_b2 (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .record_strobe     (record_strobe),
    .address_empty     (address_empty[2]),
    .address_data      (address_data[2]),
    .address_pop       (address_pop[2]),
    .sum_valid         (lane_sum_valid[2][LANES-1]),
    .sum_energy        (lane_sum_energy[2][LANES-1]),
    .sum_count         (lane_sum_count[2][LANES-1]),
    .memory_request    (record_request[2]),
    .memory_write      (record_write[2]),
    .memory_address    (record_address[2]),
    .memory_write_data (record_write_data[2]),
    .memory_read_data  (read_data[2]),
    .busy              (record_busy[2])
  );

  afs_sram u_sram_b2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .record_request    (record_request[2]),
    .record_write      (record_write[2]),
    .record_address    (record_address[2]),
    .record_write_data (record_write_data[2]),
    .readout_request   (readout_request[2]),
    .readout_address   (readout_address),
    .read_data         (read_data[2])
  );

  afs_record_unit u_record_b3 (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .record_strobe     (record_strobe),
    .address_empty     (address_empty[3]),
    .address_data      (address_data[3]),
    .address_pop       (address_pop[3]),
    .sum_valid         (lane_sum_valid[3][LANES-1]),
    .sum_energy        (lane_sum_energy[3][LANES-1]),
    .sum_count         (lane_sum_count[3][LANES-1]),
    .memory_request    (record_request[3]),
    .memory_write      (record_write[3]),
    .memory_address    (record_address[3]),
    .memory_write_data (record_write_data[3]),
    .memory_read_data  (read_data[3]),
    .busy              (record_busy[3])
  );

  afs_sram u_sram_b3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .record_request    (record_request[3]),
    .record_write      (record_write[3]),
    .record_address    (record_address[3]),
    .record_write_data (record_write_data[3]),
    .readout_request   (readout_request[3]),
    .readout_address   (readout_address),
    .read_data         (read_data[3])
  );

  // readout
  afs_readout u_readout (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .end_measured      (end_measured),
    .end_error         (end_error),
    .end_number        (end_number),
    .frame_end_drop    (frame_end_drop),
    .ro_band_enable    (ro_band_enable),
    .ro_nx             (ro_nx),
    .ro_ny             (ro_ny),
    .ro_stat_idle      (ro_stat_idle),
    .ro_tracker_enable (ro_tracker_enable),
    .window_map        (window_map),
    .readout_request   (readout_request),
    .readout_address   (readout_address),
    .read_data         (read_data),
    .stat_valid        (stat_valid),
    .stat_data         (stat_data),
    .stat_last         (stat_last),
    .stat_ready        (stat_ready),
    .trk_valid         (trk_valid),
    .trk_kind          (trk_kind),
    .trk_band          (trk_band),
    .trk_row           (trk_row),
    .trk_col           (trk_col),
    .trk_data          (trk_data),
    .tracker_busy      (tracker_busy),
    .readout_busy      (readout_busy),
    .ev_overrun        (ev_overrun),
    .ev_frame_done     (ev_frame_done)
  );

endmodule
