module afs_pixel_input
  import afs_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  // pixel port
  input  logic                 pix_valid,
  input  logic                 pix_sof,
  input  logic                 pix_sol,
  input  logic                 pix_eol,
  input  logic                 pix_eof,
  input  logic [BEAT_BITS-1:0] pix_data,

  // frame state
  input  logic                 loader_busy,
  input  logic                 frame_in_progress,
  input  logic                 line_short,

  // beat in the input register
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_line,
  output logic                 beat_line_start,
  output logic                 beat_line_end,
  output logic                 beat_frame_start,
  output logic                 beat_measured,

  // frame events
  output logic                 frame_start,
  output logic [15:0]          frame_count,
  output logic                 frame_open,
  output logic                 frame_closing,
  output logic                 frame_close,
  output logic                 close_measured,
  output logic                 close_error,
  output logic                 ev_not_measured,
  output logic                 ev_stream_error
);

  logic                 valid_q;
  logic                 sof_q;
  logic                 sol_q;
  logic                 eol_q;
  logic                 eof_q;
  logic [BEAT_BITS-1:0] data_q;

  logic                 line_open_q;
  logic                 measured_q;
  logic                 error_q;

  logic                 start;
  logic                 line_marker;
  logic                 frame_active;
  logic                 frame_ends;
  logic                 measured_now;
  logic                 error_open;
  logic                 error_beat;
  logic                 error_start;
  logic                 error_next;

  logic                 forced_close_q;
  logic                 forced_measured_q;
  logic                 end_close_q;
  logic                 end_error_q;
  logic                 end_measured_q;
  logic                 end_close_delay_q;
  logic                 end_error_delay_q;
  logic                 end_measured_delay_q;

  // input register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      sol_q <= 1'b0;
      eol_q <= 1'b0;
      eof_q <= 1'b0;
    end else begin
      valid_q <= pix_valid;
      sof_q <= pix_sof;
      sol_q <= pix_sol;
      eol_q <= pix_eol;
      eof_q <= pix_eof;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= pix_data;
  end

  // line and frame membership
  // a beat with pix_sof also starts a line, and a missing pix_sol on it is not an error.
  assign start = valid_q && sof_q;
  assign line_marker = sol_q || sof_q;
  assign frame_active = frame_open || start;
  assign beat_line = valid_q && frame_active && (line_marker || line_open_q);
  assign beat_line_start = valid_q && frame_active && line_marker;
  assign beat_line_end = beat_line && (eol_q || eof_q);
  assign beat_frame_start = start;
  assign frame_ends = valid_q && eof_q && frame_active;

  assign beat_data = beat_line ? data_q : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_open <= 1'b0;
      line_open_q <= 1'b0;
    end else begin
      frame_open <= frame_active && !frame_ends;
      if (frame_ends) begin
        line_open_q <= 1'b0;
      end else if (beat_line_start) begin
        line_open_q <= !eol_q;
      end else if (beat_line_end || !valid_q) begin
        line_open_q <= 1'b0;
      end
    end
  end

  // stream checks
  // errors of the line in progress belong to the frame that was open before this beat, which
  // a pix_sof on this beat closes.
  assign error_open = frame_open && line_open_q && (!valid_q || line_marker);
  assign error_beat = (frame_open && !line_open_q && valid_q && !line_marker)
                   || (frame_active && valid_q && eof_q && !eol_q)
                   || line_short;
  assign error_start = start && frame_in_progress;

  // frame flags
  assign measured_now = !frame_in_progress && !loader_busy;
  assign beat_measured = start ? measured_now : measured_q;

  always_comb begin
    if (start) begin
      error_next = error_start || error_beat;
    end else begin
      error_next = error_q || error_open || error_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      measured_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      measured_q <= beat_measured;
      error_q <= error_next;
    end
  end

  // frame start
  // the start pulse comes straight from the input register. The register file then sees it in
  // the same cycle as the measured decision and cannot copy a bank under a measured frame.
  assign frame_start = start;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_count <= '0;
      ev_not_measured <= 1'b0;
      ev_stream_error <= 1'b0;
    end else begin
      ev_not_measured <= start && !measured_now;
      ev_stream_error <= error_open || error_beat || error_start;
      if (start) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // frame close
  // a pix_sof into an open frame closes that frame at once. An ordinary close at pix_eof waits
  // one cycle more, which keeps a following one-beat frame from closing in the same cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      forced_close_q <= 1'b0;
      forced_measured_q <= 1'b0;
      end_close_q <= 1'b0;
      end_error_q <= 1'b0;
      end_measured_q <= 1'b0;
      end_close_delay_q <= 1'b0;
      end_error_delay_q <= 1'b0;
      end_measured_delay_q <= 1'b0;
    end else begin
      forced_close_q <= start && frame_open;
      forced_measured_q <= measured_q;
      end_close_q <= frame_ends;
      end_error_q <= error_next;
      end_measured_q <= beat_measured;
      end_close_delay_q <= end_close_q;
      end_error_delay_q <= end_error_q;
      end_measured_delay_q <= end_measured_q;
    end
  end

  assign frame_closing = forced_close_q || end_close_q || end_close_delay_q;
  assign frame_close = forced_close_q || end_close_delay_q;
  assign close_error = forced_close_q || end_error_delay_q;
  assign close_measured = forced_close_q ? forced_measured_q : end_measured_delay_q;

endmodule
