module afs_tracker
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // phase-detect port
  input  logic        pd_valid,
  input  logic [31:0] pd_data,
  output logic        pd_ready,

  // lens port
  output logic        lens_valid,
  output logic [15:0] lens_position,
  input  logic        lens_ready,

  // frame path
  input  logic        frame_end,
  input  logic        trk_valid,
  input  logic [1:0]  trk_kind,
  input  logic [1:0]  trk_band,
  input  logic [3:0]  trk_row,
  input  logic [3:0]  trk_col,
  input  logic [63:0] trk_data,
  output logic        tracker_busy,

  // readout bank
  input  logic        ro_tracker_enable,
  input  logic [2:0]  ro_filter_shift,
  input  logic [15:0] ro_rows,
  input  logic [15:0] ro_cols,
  input  logic [31:0] ro_weights,
  input  logic [15:0] ro_step,
  input  logic [15:0] ro_lens_min,
  input  logic [15:0] ro_lens_max,
  input  logic [15:0] ro_home,
  input  logic [15:0] ro_confidence_min,
  input  logic [15:0] ro_gain,

  // status and readback
  output logic        lens_skip,
  output logic        lens_update,
  output logic [31:0] pd_sample,
  output logic [63:0] focus,
  output logic [63:0] smooth,
  output logic [15:0] lens_state_position,
  output logic        lens_state_direction,
  output logic        lens_state_valid
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // trailer to state update, one cycle more than the pipeline needs
  localparam int RUN_LATENCY = 13;

  logic        pd_take;
  logic [31:0] sample;
  logic        fresh;
  logic        latched_fresh;

  logic        header_seen;
  logic        record_seen;
  logic        trailer_seen;
  logic        selected;
  logic        frame_clean;
  logic [7:0]  band_weight;

  // weighted energy pipeline
  logic                            window_selected;
  logic [RECORD_ENERGY_BITS-1:0]   window_energy;
  logic [7:0]                      window_weight;
  logic [RECORD_ENERGY_BITS-1:0]   mac_energy;
  logic [7:0]                      mac_weight;
  logic [RECORD_ENERGY_BITS+7:0]   product;
  logic [1:0]                      header_pipe;
  logic [31:0]                     sum_low;
  logic [31:0]                     sum_high;
  logic                            sum_carry;
  logic [63:0]                     focus_total;

  // run control and snapshot
  logic [RUN_LATENCY-1:0] run_pipe;
  logic                   use_pd;
  logic signed [15:0]     disparity;
  logic [15:0]            confidence;

  // filter, hill climb and fusion
  logic [63:0]        shifted;
  logic [63:0]        smooth_next;
  logic               direction_next;
  logic [15:0]        base_position;
  logic               base_direction;
  logic [17:0]        climb_sum;
  logic signed [17:0] climb_signed;
  logic signed [17:0] climb_low;
  logic signed [17:0] climb_high;
  logic [15:0]        climb;
  logic signed [24:0] pd_product_low;
  logic signed [23:0] pd_product_high;
  logic signed [31:0] pd_product;
  logic [23:0]        pd_offset;
  logic [24:0]        pd_target_sum;
  logic signed [24:0] pd_target_signed;
  logic signed [24:0] pd_low;
  logic signed [24:0] pd_high;
  logic [15:0]        pd_target;
  logic signed [16:0] delta;
  logic signed [25:0] fusion_low;
  logic signed [24:0] fusion_high;
  logic signed [33:0] fusion;
  logic [15:0]        fused;

  // clock gate
  logic        tracker_enable;
  logic        tracker_clk;

  // tracker clock
  // Apart from the phase-detect port and the run control, the tracker is clocked only by a beat
  // of the stream, a run or a frame end. The focus sum and the filter stages advance only on those
  // edges, which may hold a record's share back until the trailer but never lose it. The run then
  // clocks them at every edge up to the state update, as when a trailer follows its last record at
  // once. A header clears the sum two edges later, after any share left over.
  assign tracker_enable = core_rst || trk_valid || tracker_busy || frame_end;

  afs_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // phase-detect sample
  // A sample taken in the frame-end cycle misses that latch and stays fresh for the next frame.
  // The port side stays on the free-running clock, because its load enable is the port's valid.
  assign pd_take = pd_valid && pd_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pd_ready <= 1'b0;
      sample <= '0;
      fresh <= 1'b0;
    end else begin
      pd_ready <= 1'b1;
      if (pd_take) begin
        sample <= pd_data;
        fresh <= 1'b1;
      end else if (frame_end) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (core_rst) begin
      pd_sample <= '0;
      latched_fresh <= 1'b0;
    end else begin
      if (frame_end) begin
        pd_sample <= fresh ? sample : 32'd0;
        latched_fresh <= fresh;
      end
    end
  end

  // stream decode
  assign header_seen = trk_valid && trk_kind == KIND_HEADER;
  assign record_seen = trk_valid && trk_kind == KIND_RECORD;
  assign trailer_seen = trk_valid && trk_kind == KIND_TRAILER;
  assign selected = record_seen && ro_rows[trk_row] && ro_cols[trk_col];
  assign band_weight = ro_weights[8*trk_band +: 8];
  assign frame_clean = trk_data[19:16] == 4'd0;

  // window select
  // The mask and weight lookups are registered before they gate the energy, because they start
  // late at the readout and cannot also drive the whole energy word in the same cycle. The run
  // count above absorbs the extra cycle.
  always_ff @(posedge tracker_clk) begin
    if (core_rst) begin
      window_selected <= 1'b0;
    end else begin
      window_selected <= selected;
    end
  end

  always_ff @(posedge tracker_clk) begin
    window_energy <= trk_data[RECORD_ENERGY_BITS-1:0];
    window_weight <= band_weight;
  end

  // weight times energy
  always_ff @(posedge tracker_clk) begin
    if (core_rst) begin
      mac_energy <= '0;
      mac_weight <= '0;
      product <= '0;
      header_pipe <= '0;
    end else begin
      mac_energy <= window_selected ? window_energy : '0;
      mac_weight <= window_selected ? window_weight : 8'd0;
      product <= mac_energy * mac_weight;
      header_pipe <= {header_pipe[0], header_seen};
    end
  end

  // focus accumulate
  // The low half passes its carry to the high half one cycle later. The sum is final two cycles
  // after the last product.
  always_ff @(posedge tracker_clk) begin
    if (core_rst || header_pipe[1]) begin
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, product[31:0]};
      sum_high <= sum_high + {11'd0, product[RECORD_ENERGY_BITS+7:32]} + {31'd0, sum_carry};
    end
  end

  assign focus_total = {sum_high, sum_low};

  // filter
  assign base_position = lens_state_valid ? lens_state_position : ro_home;
  assign base_direction = lens_state_valid && lens_state_direction;

  // The difference is a signed 65-bit value and the shift rounds towards minus infinity.
  always_ff @(posedge tracker_clk) begin
    shifted <= 64'(signed'({1'b0, focus_total} - {1'b0, smooth}) >>> ro_filter_shift);
    smooth_next <= lens_state_valid ? smooth + shifted : focus_total;
    direction_next <= base_direction ^ (lens_state_valid && smooth_next < smooth);
  end

  // hill climb
  assign climb_signed = climb_sum;
  assign climb_low = {2'b00, ro_lens_min};
  assign climb_high = {2'b00, ro_lens_max};

  always_ff @(posedge tracker_clk) begin
    if (direction_next) begin
      climb_sum <= {2'b00, base_position} - {2'b00, ro_step};
    end else begin
      climb_sum <= {2'b00, base_position} + {2'b00, ro_step};
    end

    if (climb_signed < climb_low) begin
      climb <= ro_lens_min;
    end else if (climb_signed > climb_high) begin
      climb <= ro_lens_max;
    end else begin
      climb <= climb_sum[15:0];
    end
  end

  // phase-detect target
  assign pd_offset = 24'(pd_product >>> 8);
  assign pd_target_signed = pd_target_sum;
  assign pd_low = {9'd0, ro_lens_min};
  assign pd_high = {9'd0, ro_lens_max};

  // both products are formed from two byte-wide halves of one operand over two cycles
  always_ff @(posedge tracker_clk) begin
    pd_product_low <= disparity * signed'({1'b0, ro_gain[7:0]});
    pd_product_high <= disparity * signed'(ro_gain[15:8]);
    pd_product <= 32'(pd_product_low) + signed'({pd_product_high, 8'd0});
    pd_target_sum <= {9'd0, base_position} + {pd_offset[23], pd_offset};

    if (pd_target_signed < pd_low) begin
      pd_target <= ro_lens_min;
    end else if (pd_target_signed > pd_high) begin
      pd_target <= ro_lens_max;
    end else begin
      pd_target <= pd_target_sum[15:0];
    end
  end

  // fusion
  always_ff @(posedge tracker_clk) begin
    delta <= signed'({1'b0, pd_target}) - signed'({1'b0, climb});
    fusion_low <= delta * signed'({1'b0, confidence[7:0]});
    fusion_high <= delta * signed'({1'b0, confidence[15:8]});
    fusion <= 34'(fusion_low) + 34'(signed'({fusion_high, 8'd0}));
    fused <= use_pd ? climb + 16'(fusion >>> 16) : climb;
  end

  // run control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run_pipe <= '0;
      tracker_busy <= 1'b0;
      lens_skip <= 1'b0;
      lens_update <= 1'b0;
      lens_valid <= 1'b0;
    end else begin
      run_pipe <= {run_pipe[RUN_LATENCY-2:0], 1'b0};
      lens_skip <= 1'b0;
      lens_update <= 1'b0;

      if (lens_valid && lens_ready) begin
        lens_valid <= 1'b0;
      end

      // trailer decision
      if (trailer_seen) begin
        if (frame_clean && lens_valid && ro_tracker_enable) begin
          lens_skip <= 1'b1;
        end else if (frame_clean && ro_tracker_enable) begin
          run_pipe[0] <= 1'b1;
          tracker_busy <= 1'b1;
        end
      end

      // state update
      if (run_pipe[RUN_LATENCY-1]) begin
        tracker_busy <= 1'b0;
        lens_valid <= 1'b1;
        lens_update <= 1'b1;
      end
    end
  end

  // run state
  always_ff @(posedge tracker_clk) begin
    if (core_rst) begin
      use_pd <= 1'b0;
      disparity <= '0;
      confidence <= '0;
      lens_position <= '0;
      lens_state_valid <= 1'b0;
      lens_state_position <= '0;
      lens_state_direction <= 1'b0;
      smooth <= '0;
      focus <= '0;
    end else begin
      if (trailer_seen) begin
        if (!ro_tracker_enable) begin
          lens_state_valid <= 1'b0;
          lens_state_position <= '0;
          lens_state_direction <= 1'b0;
          smooth <= '0;
        end else if (frame_clean && !lens_valid) begin
          use_pd <= latched_fresh && pd_sample[31:16] >= ro_confidence_min;
          disparity <= pd_sample[15:0];
          confidence <= pd_sample[31:16];
        end
      end

      if (run_pipe[RUN_LATENCY-1]) begin
        lens_state_valid <= 1'b1;
        lens_state_position <= fused;
        lens_state_direction <= direction_next;
        smooth <= smooth_next;
        focus <= focus_total;
        lens_position <= fused;
      end
    end
  end

endmodule
