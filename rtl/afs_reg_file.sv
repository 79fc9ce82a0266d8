module afs_reg_file
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // bridge access
  input  logic        access,
  input  logic        access_write,
  input  logic [13:0] access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // frame path
  input  logic        frame_start,
  input  logic [15:0] frame_count,
  input  logic        frame_end,
  input  logic        frame_end_drop,
  input  logic        ev_overrun,
  input  logic        ev_not_measured,
  input  logic        ev_stream_error,
  input  logic        ev_frame_done,
  input  logic        frame_in_progress,
  input  logic        readout_busy,

  // loader
  input  logic        loader_busy,
  output logic        load_start,

  // tracker
  input  logic        lens_skip,
  input  logic        lens_update,
  input  logic [31:0] pd_sample,
  input  logic [63:0] focus,
  input  logic [63:0] smooth,
  input  logic [15:0] lens_state_position,
  input  logic        lens_state_direction,
  input  logic        lens_state_valid,

  // active bank
  output logic [BANDS-1:0]                        act_band_enable,
  output logic [10:0]                             act_x0,
  output logic [11:0]                             act_wb,
  output logic [12:0]                             act_y0,
  output logic [13:0]                             act_h,
  output logic [4:0]                              act_nx,
  output logic [4:0]                              act_ny,
  output logic [BANDS-1:0][COEFS-1:0][COEF_BITS-1:0] act_coefficient,
  output logic [BANDS-1:0][3:0]                   act_shift,
  output logic [BANDS-1:0][14:0]                  act_coring,
  output logic [BANDS-1:0][14:0]                  act_threshold,

  // readout bank
  output logic [BANDS-1:0] ro_band_enable,
  output logic [4:0]       ro_nx,
  output logic [4:0]       ro_ny,
  output logic             ro_stat_idle,
  output logic             ro_tracker_enable,
  output logic [2:0]       ro_filter_shift,
  output logic [15:0]      ro_rows,
  output logic [15:0]      ro_cols,
  output logic [31:0]      ro_weights,
  output logic [15:0]      ro_step,
  output logic [15:0]      ro_lens_min,
  output logic [15:0]      ro_lens_max,
  output logic [15:0]      ro_home,
  output logic [15:0]      ro_confidence_min,
  output logic [15:0]      ro_gain,

  output logic             irq
);

  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  // word addresses
  localparam logic [7:0] WORD_ID = 8'h00;
  localparam logic [7:0] WORD_CTRL = 8'h01;
  localparam logic [7:0] WORD_COMMIT = 8'h02;
  localparam logic [7:0] WORD_STATUS = 8'h03;
  localparam logic [7:0] WORD_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] WORD_FRAME_COUNT = 8'h05;
  localparam logic [7:0] WORD_PD_SAMPLE = 8'h06;
  localparam logic [7:0] WORD_GRID_X = 8'h08;
  localparam logic [7:0] WORD_GRID_Y = 8'h09;
  localparam logic [7:0] WORD_GRID_N = 8'h0A;
  localparam logic [7:0] WORD_TRK_CTRL = 8'h80;
  localparam logic [7:0] WORD_TRK_ROWS = 8'h81;
  localparam logic [7:0] WORD_TRK_COLS = 8'h82;
  localparam logic [7:0] WORD_TRK_WEIGHTS = 8'h83;
  localparam logic [7:0] WORD_TRK_STEP = 8'h84;
  localparam logic [7:0] WORD_TRK_LIMITS = 8'h85;
  localparam logic [7:0] WORD_TRK_HOME = 8'h86;
  localparam logic [7:0] WORD_PD_CTRL = 8'h87;
  localparam logic [7:0] WORD_FOCUS_LO = 8'h90;
  localparam logic [7:0] WORD_FOCUS_HI = 8'h91;
  localparam logic [7:0] WORD_SMOOTH_LO = 8'h92;
  localparam logic [7:0] WORD_SMOOTH_HI = 8'h93;
  localparam logic [7:0] WORD_LENS_STATE = 8'h94;

  // band words 0x40 + 0x10 * band + item
  localparam logic [3:0] ITEM_SHIFT = 4'hA;
  localparam logic [3:0] ITEM_CORING = 4'hB;
  localparam logic [3:0] ITEM_THRESHOLD = 4'hC;

  logic       in_map;
  logic [7:0] word;
  logic       band_word;
  logic [1:0] word_band;
  logic [3:0] word_item;
  logic       write_access;

  // pending bank
  logic [BANDS-1:0] pending_band_enable;
  logic             pending_tracker_enable;
  logic             pending_stat_idle;
  logic [10:0]      pending_x0;
  logic [10:0]      pending_width;
  logic [12:0]      pending_y0;
  logic [12:0]      pending_height;
  logic [3:0]       pending_nx;
  logic [3:0]       pending_ny;
  logic [BANDS-1:0][COEFS-1:0][COEF_BITS-1:0] pending_coefficient;
  logic [BANDS-1:0][3:0]  pending_shift;
  logic [BANDS-1:0][14:0] pending_coring;
  logic [BANDS-1:0][14:0] pending_threshold;
  logic [2:0]       pending_filter_shift;
  logic [15:0]      pending_rows;
  logic [15:0]      pending_cols;
  logic [31:0]      pending_weights;
  logic [15:0]      pending_step;
  logic [15:0]      pending_lens_min;
  logic [15:0]      pending_lens_max;
  logic [15:0]      pending_home;
  logic [15:0]      pending_confidence_min;
  logic [15:0]      pending_gain;

  // active bank beyond the act_ outputs
  logic             active_tracker_enable;
  logic             active_stat_idle;
  logic [2:0]       active_filter_shift;
  logic [15:0]      active_rows;
  logic [15:0]      active_cols;
  logic [31:0]      active_weights;
  logic [15:0]      active_step;
  logic [15:0]      active_lens_min;
  logic [15:0]      active_lens_max;
  logic [15:0]      active_home;
  logic [15:0]      active_confidence_min;
  logic [15:0]      active_gain;

  // control and status
  logic       commit_pending;
  logic       frame_started;
  logic       copy;
  logic [7:0] status;
  logic [7:0] status_event;
  logic [7:0] status_clear;
  logic [7:0] irq_enable;

  // clock gates
  logic       pending_enable;
  logic       active_enable;
  logic       readout_enable;
  logic       pending_clk;
  logic       active_clk;
  logic       readout_clk;

  // decode
  assign in_map = access_word[13:8] == 6'd0;
  assign word = access_word[7:0];
  assign band_word = word[7:6] == 2'b01;
  assign word_band = word[5:4];
  assign word_item = word[3:0];
  assign write_access = access && access_write && in_map;

  // bank clocks
  // Each bank's clock runs for the core reset and for its own loads. The active bank's clock runs
  // for a pending commit at a frame end or before the first frame, which covers every copy
  // without the frame start from the input register, so the copy still selects the load.
  assign pending_enable = core_rst || write_access;
  assign active_enable = core_rst || (commit_pending && (frame_end || !frame_started));
  assign readout_enable = core_rst || frame_end;

  afs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  afs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  afs_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // pending writes
  always_ff @(posedge pending_clk) begin
    if (core_rst) begin
      pending_band_enable <= '0;
      pending_tracker_enable <= 1'b0;
      pending_stat_idle <= 1'b0;
      pending_x0 <= '0;
      pending_width <= '0;
      pending_y0 <= '0;
      pending_height <= '0;
      pending_nx <= '0;
      pending_ny <= '0;
      pending_coefficient <= '0;
      pending_shift <= '0;
      pending_coring <= '0;
      pending_threshold <= '0;
      pending_filter_shift <= '0;
      pending_rows <= '0;
      pending_cols <= '0;
      pending_weights <= '0;
      pending_step <= '0;
      pending_lens_min <= '0;
      pending_lens_max <= '0;
      pending_home <= '0;
      pending_confidence_min <= '0;
      pending_gain <= '0;
    end else if (write_access) begin
      case (word)
        WORD_CTRL: begin
          pending_band_enable <= access_wdata[3:0];
          pending_tracker_enable <= access_wdata[8];
          pending_stat_idle <= access_wdata[9];
        end
        WORD_GRID_X: begin
          pending_x0 <= access_wdata[10:0];
          pending_width <= access_wdata[26:16];
        end
        WORD_GRID_Y: begin
          pending_y0 <= access_wdata[12:0];
          pending_height <= access_wdata[28:16];
        end
        WORD_GRID_N: begin
          pending_nx <= access_wdata[3:0];
          pending_ny <= access_wdata[11:8];
        end
        WORD_TRK_CTRL: pending_filter_shift <= access_wdata[2:0];
        WORD_TRK_ROWS: pending_rows <= access_wdata[15:0];
        WORD_TRK_COLS: pending_cols <= access_wdata[15:0];
        WORD_TRK_WEIGHTS: pending_weights <= access_wdata;
        WORD_TRK_STEP: pending_step <= access_wdata[15:0];
        WORD_TRK_LIMITS: begin
          pending_lens_min <= access_wdata[15:0];
          pending_lens_max <= access_wdata[31:16];
        end
        WORD_TRK_HOME: pending_home <= access_wdata[15:0];
        WORD_PD_CTRL: begin
          pending_confidence_min <= access_wdata[15:0];
          pending_gain <= access_wdata[31:16];
        end
        default: begin
        end
      endcase

      if (band_word) begin
        for (int i = 0; i < COEFS; i++) begin
          if (word_item == 4'(i)) begin
            pending_coefficient[word_band][i] <= access_wdata[COEF_BITS-1:0];
          end
        end
        if (word_item == ITEM_SHIFT) begin
          pending_shift[word_band] <= access_wdata[3:0];
        end
        if (word_item == ITEM_CORING) begin
          pending_coring[word_band] <= access_wdata[14:0];
        end
        if (word_item == ITEM_THRESHOLD) begin
          pending_threshold[word_band] <= access_wdata[14:0];
        end
      end
    end
  end

  // commit
  // An immediate copy is held off in the cycle of the first frame start. That frame keeps the
  // settings and tile coefficients it started with.
  assign copy = commit_pending && (frame_end || (!frame_started && !frame_start));
  assign load_start = copy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_pending <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      commit_pending <= (write_access && word == WORD_COMMIT && access_wdata[0]) || (commit_pending && !copy);
      if (frame_start) begin
        frame_started <= 1'b1;
      end
    end
  end

  // active and readout banks
  // Both banks load at the same edge. The readout bank takes the active settings that measured
  // the ending frame.
  always_ff @(posedge readout_clk) begin
    if (core_rst) begin
      ro_band_enable <= '0;
      ro_nx <= 5'd1;
      ro_ny <= 5'd1;
      ro_stat_idle <= 1'b0;
      ro_tracker_enable <= 1'b0;
      ro_filter_shift <= '0;
      ro_rows <= '0;
      ro_cols <= '0;
      ro_weights <= '0;
      ro_step <= '0;
      ro_lens_min <= '0;
      ro_lens_max <= '0;
      ro_home <= '0;
      ro_confidence_min <= '0;
      ro_gain <= '0;
    end else begin
      if (frame_end && !frame_end_drop) begin
        ro_band_enable <= act_band_enable;
        ro_nx <= act_nx;
        ro_ny <= act_ny;
        ro_stat_idle <= active_stat_idle;
        ro_tracker_enable <= active_tracker_enable;
        ro_filter_shift <= active_filter_shift;
        ro_rows <= active_rows;
        ro_cols <= active_cols;
        ro_weights <= active_weights;
        ro_step <= active_step;
        ro_lens_min <= active_lens_min;
        ro_lens_max <= active_lens_max;
        ro_home <= active_home;
        ro_confidence_min <= active_confidence_min;
        ro_gain <= active_gain;
      end
    end
  end

  always_ff @(posedge active_clk) begin
    if (core_rst) begin
      act_band_enable <= '0;
      act_x0 <= '0;
      act_wb <= 12'd4;
      act_y0 <= '0;
      act_h <= 14'd1;
      act_nx <= 5'd1;
      act_ny <= 5'd1;
      act_coefficient <= '0;
      act_shift <= '0;
      act_coring <= '0;
      act_threshold <= '0;
      active_tracker_enable <= 1'b0;
      active_stat_idle <= 1'b0;
      active_filter_shift <= '0;
      active_rows <= '0;
      active_cols <= '0;
      active_weights <= '0;
      active_step <= '0;
      active_lens_min <= '0;
      active_lens_max <= '0;
      active_home <= '0;
      active_confidence_min <= '0;
      active_gain <= '0;
    end else begin
      if (copy) begin
        act_band_enable <= pending_band_enable;
        act_x0 <= pending_x0;
        act_wb <= {1'b0, pending_width} + 12'd4;
        act_y0 <= pending_y0;
        act_h <= {1'b0, pending_height} + 14'd1;
        act_nx <= {1'b0, pending_nx} + 5'd1;
        act_ny <= {1'b0, pending_ny} + 5'd1;
        act_coefficient <= pending_coefficient;
        act_shift <= pending_shift;
        act_coring <= pending_coring;
        act_threshold <= pending_threshold;
        active_tracker_enable <= pending_tracker_enable;
        active_stat_idle <= pending_stat_idle;
        active_filter_shift <= pending_filter_shift;
        active_rows <= pending_rows;
        active_cols <= pending_cols;
        active_weights <= pending_weights;
        active_step <= pending_step;
        active_lens_min <= pending_lens_min;
        active_lens_max <= pending_lens_max;
        active_home <= pending_home;
        active_confidence_min <= pending_confidence_min;
        active_gain <= pending_gain;
      end
    end
  end

  // status and interrupt
  // An event wins over a clearing write of its bit in the same cycle, to avoid losing it.
  assign status_event[0] = ev_frame_done;
  assign status_event[1] = copy;
  assign status_event[2] = ev_overrun;
  assign status_event[3] = frame_end && frame_end_drop;
  assign status_event[4] = ev_not_measured;
  assign status_event[5] = ev_stream_error;
  assign status_event[6] = lens_skip;
  assign status_event[7] = lens_update;
  assign status_clear = (write_access && word == WORD_STATUS) ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      if (write_access && word == WORD_IRQ_ENABLE) begin
        irq_enable <= access_wdata[7:0];
      end
      irq <= |(status & irq_enable);
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    if (in_map) begin
      case (word)
        WORD_ID: access_rdata = ID_VALUE;
        WORD_CTRL: access_rdata = {22'd0, pending_stat_idle, pending_tracker_enable, 4'd0, pending_band_enable};
        WORD_COMMIT: access_rdata = {31'd0, commit_pending};
        WORD_STATUS: access_rdata = {12'd0, readout_busy, frame_in_progress, loader_busy, commit_pending, 8'd0, status};
        WORD_IRQ_ENABLE: access_rdata = {24'd0, irq_enable};
        WORD_FRAME_COUNT: access_rdata = {16'd0, frame_count};
        WORD_PD_SAMPLE: access_rdata = pd_sample;
        WORD_GRID_X: access_rdata = {5'd0, pending_width, 5'd0, pending_x0};
        WORD_GRID_Y: access_rdata = {3'd0, pending_height, 3'd0, pending_y0};
        WORD_GRID_N: access_rdata = {20'd0, pending_ny, 4'd0, pending_nx};
        WORD_TRK_CTRL: access_rdata = {29'd0, pending_filter_shift};
        WORD_TRK_ROWS: access_rdata = {16'd0, pending_rows};
        WORD_TRK_COLS: access_rdata = {16'd0, pending_cols};
        WORD_TRK_WEIGHTS: access_rdata = pending_weights;
        WORD_TRK_STEP: access_rdata = {16'd0, pending_step};
        WORD_TRK_LIMITS: access_rdata = {pending_lens_max, pending_lens_min};
        WORD_TRK_HOME: access_rdata = {16'd0, pending_home};
        WORD_PD_CTRL: access_rdata = {pending_gain, pending_confidence_min};
        WORD_FOCUS_LO: access_rdata = focus[31:0];
        WORD_FOCUS_HI: access_rdata = focus[63:32];
        WORD_SMOOTH_LO: access_rdata = smooth[31:0];
        WORD_SMOOTH_HI: access_rdata = smooth[63:32];
        WORD_LENS_STATE: access_rdata = {14'd0, lens_state_valid, lens_state_direction, lens_state_position};
        default: begin
        end
      endcase

      if (band_word) begin
        for (int i = 0; i < COEFS; i++) begin
          if (word_item == 4'(i)) begin
            access_rdata = {{(32-COEF_BITS){1'b0}}, pending_coefficient[word_band][i]};
          end
        end
        if (word_item == ITEM_SHIFT) begin
          access_rdata = {28'd0, pending_shift[word_band]};
        end
        if (word_item == ITEM_CORING) begin
          access_rdata = {17'd0, pending_coring[word_band]};
        end
        if (word_item == ITEM_THRESHOLD) begin
          access_rdata = {17'd0, pending_threshold[word_band]};
        end
      end
    end
  end

endmodule
