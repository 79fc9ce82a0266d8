module afs_readout
  import afs_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  // frame events
  input  logic                 frame_start,
  input  logic                 frame_end,
  input  logic                 end_measured,
  input  logic                 end_error,
  input  logic [15:0]          end_number,
  output logic                 frame_end_drop,

  // readout settings
  input  logic [BANDS-1:0]     ro_band_enable,
  input  logic [4:0]           ro_nx,
  input  logic [4:0]           ro_ny,
  input  logic                 ro_stat_idle,
  input  logic                 ro_tracker_enable,

  // records
  input  logic [255:0]         window_map,
  output logic [BANDS-1:0]     readout_request,
  output logic [7:0]           readout_address,
  input  logic [63:0]          read_data [BANDS],

  // statistics port
  output logic                 stat_valid,
  output logic [63:0]          stat_data,
  output logic                 stat_last,
  input  logic                 stat_ready,

  // tracker stream
  output logic                 trk_valid,
  output logic [1:0]           trk_kind,
  output logic [1:0]           trk_band,
  output logic [3:0]           trk_row,
  output logic [3:0]           trk_col,
  output logic [63:0]          trk_data,
  input  logic                 tracker_busy,

  // status
  output logic                 readout_busy,
  output logic                 ev_overrun,
  output logic                 ev_frame_done
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] RECORD = 2'd1;
  localparam logic [1:0] TRAILER = 2'd2;
  localparam int QUEUE_DEPTH = 4;
  localparam int ITEM_BITS = 2 + 2 + 8 + 1 + 64;

  typedef enum logic [2:0] {
    IDLE,
    SEND_HEADER,
    SEND_RECORDS,
    SEND_TRAILER,
    WAIT_TRAILER,
    FINISH
  } state_t;

  state_t       state_q;
  logic [15:0]  number_q;
  logic         measured_q;
  logic         error_q;
  logic         truncated_q;
  logic         truncated;
  logic         unopened_q;

  logic [1:0]   band_q;
  logic [3:0]   row_q;
  logic [3:0]   col_q;
  logic [2:0]   reserved_q;

  logic         issue;
  logic [1:0]   issue_kind;
  logic         sending;
  logic         fetching;
  logic         trailer_offered_q;
  logic         overrun;
  logic [1:0]   first_band;
  logic [BANDS-1:0] bands_left_q;
  logic [1:0]   following_band;
  logic [3:0]   column_limit_q;
  logic [3:0]   row_limit_q;
  logic         last_column;
  logic         last_row;

  logic         fetch_valid_q;
  logic [1:0]   fetch_kind_q;
  logic [1:0]   fetch_band_q;
  logic         return_valid_q;
  logic [1:0]   return_kind_q;
  logic [1:0]   return_band_q;
  logic [7:0]   return_address_q;
  logic         return_marked_q;
  logic [63:0]  return_data;

  logic [ITEM_BITS-1:0] queue_head;
  logic         queue_empty;
  logic         queue_pop;
  logic [1:0]   head_kind;
  logic [1:0]   head_band;
  logic [7:0]   head_address;
  logic         head_marked;
  logic [63:0]  head_data;
  logic         head_discard;

  logic         out_valid_q;
  logic [1:0]   out_kind_q;
  logic [1:0]   out_band_q;
  logic [7:0]   out_address_q;
  logic         taken;
  logic         load;
  logic         clean;
  logic [63:0]  header_beat;
  logic [63:0]  trailer_beat;

  logic         packet_enable;
  logic         packet_clk;

  // packet clock
  // The registers without a reset serve one packet at a time. They load or are read only from
  // the frame end that starts a packet to the return to IDLE, and this clock runs over that time.
  assign packet_enable = frame_end || (state_q != IDLE);

  afs_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_enable),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  // band order
  always_comb begin
    first_band = '0;
    following_band = '0;
    for (int band = BANDS - 1; band >= 0; band--) begin
      if (ro_band_enable[band]) begin
        first_band = 2'(band);
      end
      if (bands_left_q[band]) begin
        following_band = 2'(band);
      end
    end
  end

  // grid limits
  // the readout bank changes only between packets, and these copies settle before the first
  // fetch.
  always_ff @(posedge packet_clk) begin
    column_limit_q <= 4'(ro_nx - 5'd1);
    row_limit_q <= 4'(ro_ny - 5'd1);
  end

  assign last_column = col_q == column_limit_q;
  assign last_row = row_q == row_limit_q;

  // overrun
  // a frame start counts as an overrun until the trailer reaches the port. Records that are
  // fetched but not yet offered are then dropped, and the trailer carries the truncated flag.
  assign fetching = (state_q == SEND_HEADER) || (state_q == SEND_RECORDS);
  assign sending = (state_q != IDLE) && (state_q != FINISH) && !trailer_offered_q;
  assign overrun = frame_start && sending;
  assign truncated = truncated_q || overrun;

  // packet sequence
  assign issue = (fetching || (state_q == SEND_TRAILER)) && (reserved_q != 3'(QUEUE_DEPTH));

  always_comb begin
    case (state_q)
      SEND_HEADER: issue_kind = HEADER;
      SEND_RECORDS: issue_kind = RECORD;
      default: issue_kind = TRAILER;
    endcase
  end

  assign readout_busy = (state_q != IDLE) || tracker_busy;
  assign frame_end_drop = frame_end && readout_busy;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state_q <= IDLE;
      truncated_q <= 1'b0;
    end else begin
      if (overrun) begin
        truncated_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (frame_end && !frame_end_drop) begin
            state_q <= SEND_HEADER;
            truncated_q <= 1'b0;
          end
        end

        SEND_HEADER: begin
          if (issue) begin
            if (measured_q && (|ro_band_enable) && !truncated) begin
              state_q <= SEND_RECORDS;
            end else begin
              state_q <= SEND_TRAILER;
            end
          end
        end

        SEND_RECORDS: begin
          if (overrun) begin
            state_q <= SEND_TRAILER;
          end else if (issue && last_column && last_row && !(|bands_left_q)) begin
            state_q <= SEND_TRAILER;
          end
        end

        SEND_TRAILER: begin
          if (issue) begin
            state_q <= WAIT_TRAILER;
          end
        end

        // waiting for the registered trailer event keeps the busy flag up until the tracker has
        // seen the trailer and raised its own.
        WAIT_TRAILER: begin
          if (ev_frame_done) begin
            state_q <= FINISH;
          end
        end

        FINISH: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // frame context
  always_ff @(posedge packet_clk) begin
    if (state_q == IDLE && frame_end && !frame_end_drop) begin
      number_q <= end_number;
      measured_q <= end_measured;
      error_q <= end_error;
    end
  end

  // window walk
  always_ff @(posedge packet_clk) begin
    if (state_q == SEND_HEADER) begin
      band_q <= first_band;
      bands_left_q <= ro_band_enable & ~(BANDS'(1) << first_band);
      row_q <= '0;
      col_q <= '0;
    end else if (state_q == SEND_RECORDS && issue) begin
      if (!last_column) begin
        col_q <= col_q + 4'd1;
      end else begin
        col_q <= '0;
        if (!last_row) begin
          row_q <= row_q + 4'd1;
        end else begin
          row_q <= '0;
          band_q <= following_band;
          bands_left_q[following_band] <= 1'b0;
        end
      end
    end
  end

  // memory fetch
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch_valid_q <= 1'b0;
      return_valid_q <= 1'b0;
      readout_request <= '0;
    end else begin
      fetch_valid_q <= issue;
      return_valid_q <= fetch_valid_q;
      for (int band = 0; band < BANDS; band++) begin
        readout_request[band] <= issue && (issue_kind == RECORD) && (band_q == 2'(band));
      end
    end
  end

  always_ff @(posedge packet_clk) begin
    fetch_kind_q <= issue_kind;
    fetch_band_q <= band_q;
    readout_address <= {row_q, col_q};
    return_kind_q <= fetch_kind_q;
    return_band_q <= fetch_band_q;
    return_address_q <= readout_address;
    return_marked_q <= window_map[readout_address];
  end

  // unmarked windows read as zero
  assign return_data = return_marked_q ? read_data[return_band_q] : '0;

  // beat queue
  afs_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (return_valid_q),
    .push_data ({return_kind_q, return_band_q, return_address_q, return_marked_q, return_data}),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty)
  );

  assign {head_kind, head_band, head_address, head_marked, head_data} = queue_head;

  // queue head
  assign head_discard = !queue_empty && truncated && (head_kind == RECORD);
  assign taken = out_valid_q && (stat_ready || ro_stat_idle);
  assign load = !queue_empty && !head_discard && (!out_valid_q || taken);
  assign queue_pop = load || head_discard;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + 3'(issue) - 3'(queue_pop);
    end
  end

  // header and trailer
  assign clean = !truncated && !unopened_q && !error_q && measured_q;
  assign header_beat = {8'h48, 28'd0, row_limit_q, column_limit_q, ro_band_enable, number_q};
  assign trailer_beat = {8'h54, 35'd0, clean && ro_tracker_enable, !measured_q, error_q, unopened_q,
                         truncated, number_q};

  // output register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid_q <= 1'b0;
      stat_valid <= 1'b0;
      stat_last <= 1'b0;
      unopened_q <= 1'b0;
      trailer_offered_q <= 1'b0;
    end else begin
      if (load) begin
        out_valid_q <= 1'b1;
        stat_valid <= !ro_stat_idle;
        stat_last <= head_kind == TRAILER;
      end else if (taken) begin
        out_valid_q <= 1'b0;
        stat_valid <= 1'b0;
        stat_last <= 1'b0;
      end
      if (state_q == IDLE) begin
        trailer_offered_q <= 1'b0;
      end else if (load && head_kind == TRAILER) begin
        trailer_offered_q <= 1'b1;
      end
      if (state_q == IDLE) begin
        unopened_q <= 1'b0;
      end else if (load && head_kind == RECORD && !head_marked) begin
        unopened_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge packet_clk) begin
    if (load) begin
      out_kind_q <= head_kind;
      out_band_q <= head_band;
      out_address_q <= head_address;
      case (head_kind)
        HEADER: stat_data <= header_beat;
        RECORD: stat_data <= head_data;
        default: stat_data <= trailer_beat;
      endcase
    end
  end

  // tracker stream
  always_ff @(posedge clk) begin
    if (core_rst) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= taken;
    end
  end

  always_ff @(posedge packet_clk) begin
    trk_kind <= out_kind_q;
    trk_band <= out_band_q;
    trk_row <= out_address_q[7:4];
    trk_col <= out_address_q[3:0];
    trk_data <= stat_data;
  end

  // events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_overrun <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      ev_overrun <= overrun;
      ev_frame_done <= taken && (out_kind_q == TRAILER);
    end
  end

endmodule
