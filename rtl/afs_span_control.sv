module afs_span_control
  import afs_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  // active settings
  input  logic [BANDS-1:0]     act_band_enable,
  input  logic [10:0]          act_x0,
  input  logic [11:0]          act_wb,
  input  logic [12:0]          act_y0,
  input  logic [13:0]          act_h,
  input  logic [4:0]           act_nx,
  input  logic [4:0]           act_ny,
  input  logic                 loader_busy,

  // beat in the input register
  input  logic                 beat_line,
  input  logic                 beat_line_start,
  input  logic                 beat_line_end,
  input  logic                 beat_frame_start,
  input  logic                 beat_measured,

  // span flags of that beat
  output logic                 span_first,
  output logic                 span_last,
  output logic                 span_inside,
  output logic                 line_short,

  // record units
  output logic                 record_strobe,
  output logic [BANDS-1:0]     address_empty,
  output logic [8:0]           address_data [BANDS],
  input  logic [BANDS-1:0]     address_pop,
  input  logic [BANDS-1:0]     record_busy,
  output logic [255:0]         window_map,

  // frame end
  input  logic                 frame_open,
  input  logic                 frame_closing,
  input  logic                 frame_close,
  input  logic                 close_measured,
  input  logic                 close_error,
  output logic                 frame_end,
  output logic                 end_measured,
  output logic                 end_error,
  output logic [15:0]          end_number,
  output logic                 frame_in_progress
);

  localparam int READ_EDGE = 15 + LOOKAHEAD;
  localparam int STROBE_STAGES = READ_EDGE - 2;

  logic [15:0] first_last_q;
  logic [17:0] first_row_end_q;
  logic        left_edge_q;
  logic [3:0]  last_column_q;
  logic        top_row_q;

  logic [13:0] next_y_q;
  logic [13:0] following_y_q;
  logic [17:0] row_after_q;
  logic [17:0] row_start_q;
  logic [4:0]  row_count_q;
  logic [3:0]  row_q;
  logic        in_rows_q;
  logic        first_line_q;
  logic        plan_begin_q;
  logic        plan_end_q;

  logic [4:0]  base_count;
  logic        line_begins;
  logic        line_leaves;
  logic        line_in_rows;
  logic        line_first;
  logic [3:0]  line_row;

  logic [11:0] x_next_q;
  logic        x_over_q;
  logic [15:0] span_start_q;
  logic [15:0] span_end_q;
  logic [3:0]  column_q;
  logic        columns_left_q;
  logic        continues_q;

  logic        start_match;
  logic        end_match;
  logic [3:0]  column_now;
  logic        columns_left_after;
  logic        window_line;
  logic        hit_first;
  logic        hit_inside;
  logic        hit_last;

  logic        last_q;
  logic        first_line_span_q;
  logic [7:0]  address_q;
  logic        clear_map_q;
  logic [STROBE_STAGES-1:0] strobe_q;

  logic        pending_empty;
  logic [1:0]  pending_head;
  logic        drain_idle;
  logic        fire;

  logic        line_started_q;
  logic        line_enable;
  logic        map_enable;
  logic        line_clk;
  logic        map_clk;

  // line clock
  // The grid terms and the line plan follow the active bank and the row state one edge late. The
  // bank changes only at a reset or a copy, after which the loader is busy, and the row state only
  // at a reset or a line start, so the clock runs at every edge that follows a change.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_started_q <= 1'b0;
    end else begin
      line_started_q <= beat_line_start;
    end
  end

  assign line_enable = core_rst || loader_busy || line_started_q || beat_line_start;

  afs_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // grid terms
  always_ff @(posedge line_clk) begin
    first_last_q <= 16'(act_x0) + 16'(act_wb) - 16'd1;
    left_edge_q <= act_x0 == '0;
    last_column_q <= 4'(act_nx - 5'd1);
    top_row_q <= act_y0 == '0;
    first_row_end_q <= 18'(act_y0) + 18'(act_h);
  end

  // line plan
  // the plan for the next line settles one cycle after a line starts. Streams need at least
  // one idle cycle between lines for it.
  always_ff @(posedge line_clk) begin
    following_y_q <= next_y_q + 14'd1;
    row_after_q <= row_start_q + 18'(act_h);
    plan_begin_q <= (row_start_q == 18'(next_y_q)) && (row_count_q != act_ny);
    plan_end_q <= (row_start_q == 18'(next_y_q)) && (row_count_q == act_ny);
  end

  assign base_count = beat_frame_start ? '0 : row_count_q;
  assign line_begins = beat_frame_start ? top_row_q : plan_begin_q;
  assign line_leaves = !beat_frame_start && plan_end_q;

  always_comb begin
    line_in_rows = in_rows_q;
    line_first = first_line_q;
    line_row = row_q;
    if (beat_line_start) begin
      line_first = line_begins;
      if (line_begins) begin
        line_in_rows = 1'b1;
        line_row = base_count[3:0];
      end else if (line_leaves || beat_frame_start) begin
        line_in_rows = 1'b0;
      end
    end
  end

  // row state
  always_ff @(posedge line_clk) begin
    if (core_rst) begin
      next_y_q <= '0;
      row_start_q <= '0;
      row_count_q <= '0;
      row_q <= '0;
      in_rows_q <= 1'b0;
      first_line_q <= 1'b0;
    end else if (beat_line_start) begin
      if (beat_frame_start) begin
        next_y_q <= 14'd1;
        row_start_q <= top_row_q ? first_row_end_q : 18'(act_y0);
      end else begin
        next_y_q <= following_y_q;
        row_start_q <= plan_begin_q ? row_after_q : row_start_q;
      end
      row_count_q <= line_begins ? base_count + 5'd1 : base_count;
      row_q <= line_row;
      in_rows_q <= line_in_rows;
      first_line_q <= line_first;
    end
  end

  // column walk
  // compares and sums start from registers, and the line start only selects among them at the
  // end. That select has the widest fan-out of the input stage.
  assign start_match = !x_over_q && (span_start_q == 16'(x_next_q));
  assign end_match = !x_over_q && (span_end_q == 16'(x_next_q));
  assign column_now = beat_line_start ? '0 : column_q;
  assign window_line = beat_line && line_in_rows;

  assign hit_first = window_line
                  && (beat_line_start ? left_edge_q : (columns_left_q && start_match));
  assign hit_inside = hit_first || (window_line && !beat_line_start && continues_q);
  assign hit_last = hit_inside && !beat_line_start && end_match;

  always_comb begin
    if (beat_line_start) begin
      columns_left_after = 1'b1;
    end else if (hit_last) begin
      columns_left_after = column_q != last_column_q;
    end else begin
      columns_left_after = columns_left_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x_next_q <= '0;
      x_over_q <= 1'b0;
      span_start_q <= '0;
      span_end_q <= '0;
      column_q <= '0;
      columns_left_q <= 1'b0;
      continues_q <= 1'b0;
    end else if (beat_line) begin
      continues_q <= hit_inside && !hit_last;
      columns_left_q <= columns_left_after;
      if (beat_line_start) begin
        x_next_q <= 12'd1;
        x_over_q <= 1'b0;
        span_start_q <= 16'(act_x0);
        span_end_q <= first_last_q;
        column_q <= '0;
      end else begin
        x_next_q <= x_next_q + 12'd1;
        if (&x_next_q) begin
          x_over_q <= 1'b1;
        end
        if (hit_last) begin
          span_start_q <= span_start_q + 16'(act_wb);
          span_end_q <= span_end_q + 16'(act_wb);
          column_q <= column_q + 4'd1;
        end
      end
    end
  end

  assign span_first = hit_first && beat_measured;
  assign span_inside = hit_inside && beat_measured;
  assign span_last = hit_last && beat_measured;
  assign line_short = beat_line_end && line_in_rows && columns_left_after;

  // span end record
  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_q <= 1'b0;
      clear_map_q <= 1'b0;
    end else begin
      last_q <= span_last;
      clear_map_q <= beat_frame_start && beat_measured;
    end
  end

  always_ff @(posedge clk) begin
    first_line_span_q <= line_first;
    address_q <= {line_row, column_now};
  end

  // window map
  assign map_enable = core_rst || clear_map_q || (last_q && first_line_span_q);

  afs_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (core_rst || clear_map_q) begin
      window_map <= '0;
    end else if (last_q && first_line_span_q) begin
      window_map[address_q] <= 1'b1;
    end
  end

  // address fifos
  // span ends are at least 4 cycles apart and wait about 16 cycles for their band sum. No more
  // than 5 entries are ever held.
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    afs_fifo #(
      .WIDTH (9),
      .DEPTH (8)
    ) u_address_fifo (
      .clk       (clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .push      (last_q && act_band_enable[band]),
      .push_data ({first_line_span_q, address_q}),
      .pop       (address_pop[band]),
      .pop_data  (address_data[band]),
      .empty     (address_empty[band])
    );
  end

  // band sum strobe
  always_ff @(posedge clk) begin
    if (core_rst) begin
      strobe_q <= '0;
    end else begin
      strobe_q <= {strobe_q[STROBE_STAGES-2:0], last_q};
    end
  end

  assign record_strobe = strobe_q[STROBE_STAGES-1];

  // frame end
  // with 8 idle cycles between lines, at most three frames can close during one drain of about
  // 20 cycles. The pending fifo holds four.
  assign drain_idle = (&address_empty) && !(|record_busy);
  assign fire = !pending_empty && drain_idle;

  afs_fifo #(
    .WIDTH (2),
    .DEPTH (4)
  ) u_pending_fifo (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (frame_close),
    .push_data ({close_measured, close_error}),
    .pop       (fire),
    .pop_data  (pending_head),
    .empty     (pending_empty)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_end <= 1'b0;
      end_measured <= 1'b0;
      end_error <= 1'b0;
      end_number <= '0;
    end else begin
      frame_end <= fire;
      if (fire) begin
        end_measured <= pending_head[1];
        end_error <= pending_head[0];
      end
      if (frame_end) begin
        end_number <= end_number + 1'b1;
      end
    end
  end

  assign frame_in_progress = frame_open || frame_closing || !pending_empty || frame_end;

endmodule
