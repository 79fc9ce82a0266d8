`timescale 1ns/1ps

module afs_gating_tb;

  import afs_pkg::*;

  // register map
  localparam int CTRL = 'h004;
  localparam int COMMIT = 'h008;
  localparam int GRID_X = 'h020;
  localparam int GRID_Y = 'h024;
  localparam int GRID_N = 'h028;
  localparam int BAND_BASE = 'h100;
  localparam int TRK_CTRL = 'h200;
  localparam int TRK_ROWS = 'h204;
  localparam int TRK_COLS = 'h208;
  localparam int TRK_WEIGHTS = 'h20C;
  localparam int TRK_STEP = 'h210;
  localparam int TRK_LIMITS = 'h214;
  localparam int TRK_HOME = 'h218;
  localparam int PD_CTRL = 'h21C;

  // 32 cycles is the shortest core reset, 36 the shortest register-port reset
  localparam int RESET_CYCLES = 34;
  localparam int REGISTER_RESET_CYCLES = 38;

  // shared inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_sol = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eof = 1'b0;
  logic [BEAT_BITS-1:0] pix_data = '0;
  logic pd_valid = 1'b0;
  logic [31:0] pd_data = '0;
  logic stat_ready = 1'b1;
  logic lens_ready = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs of release 1.1
  logic dut_pd_ready;
  logic dut_stat_valid;
  logic [63:0] dut_stat_data;
  logic dut_stat_last;
  logic dut_lens_valid;
  logic [15:0] dut_lens_position;
  logic dut_reg_ack;
  logic [31:0] dut_reg_rdata;
  logic dut_irq;
  logic [SCAN_CHAINS-1:0] dut_scan_out;

  // outputs of release 1.0
  logic reference_pd_ready;
  logic reference_stat_valid;
  logic [63:0] reference_stat_data;
  logic reference_stat_last;
  logic reference_lens_valid;
  logic [15:0] reference_lens_position;
  logic reference_reg_ack;
  logic [31:0] reference_reg_rdata;
  logic reference_irq;
  logic [SCAN_CHAINS-1:0] reference_scan_out;

  afs_top dut (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_sof(pix_sof), .pix_sol(pix_sol), .pix_eol(pix_eol), .pix_eof(pix_eof),
    .pix_data(pix_data),
    .pd_valid(pd_valid), .pd_data(pd_data), .pd_ready(dut_pd_ready),
    .stat_valid(dut_stat_valid), .stat_data(dut_stat_data), .stat_last(dut_stat_last), .stat_ready(stat_ready),
    .lens_valid(dut_lens_valid), .lens_position(dut_lens_position), .lens_ready(lens_ready),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(dut_reg_ack), .reg_rdata(dut_reg_rdata),
    .irq(dut_irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(dut_scan_out)
  );

  afs_top_r10 reference (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_sof(pix_sof), .pix_sol(pix_sol), .pix_eol(pix_eol), .pix_eof(pix_eof),
    .pix_data(pix_data),
    .pd_valid(pd_valid), .pd_data(pd_data), .pd_ready(reference_pd_ready),
    .stat_valid(reference_stat_valid), .stat_data(reference_stat_data), .stat_last(reference_stat_last),
    .stat_ready(stat_ready),
    .lens_valid(reference_lens_valid), .lens_position(reference_lens_position), .lens_ready(lens_ready),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reference_reg_ack), .reg_rdata(reference_reg_rdata),
    .irq(reference_irq),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(reference_scan_out)
  );

  // run state
  string test_name = "";
  int errors = 0;
  int cycle = 0;
  bit armed = 1'b0;
  bit comparing = 1'b1;
  int compared_edges = 0;

  // pixel source position
  int line_number = -1;
  int line_beat = -1;
  bit in_line = 1'b0;
  bit stopping = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
  endfunction

  // xorshift, so that a seed gives the same run in any simulator
  logic [63:0] random_state = 64'h6A09_E667_F3BC_C909;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // output comparison

  function automatic void compare(string port, logic [63:0] current, logic [63:0] previous);
    if (current !== previous)
      fail($sformatf("%s is %h in release 1.1 and %h in release 1.0", port, current, previous));
  endfunction

  function automatic void compare_outputs();
    if (!comparing)
      return;
    compared_edges++;
    compare("pd_ready", 64'(dut_pd_ready), 64'(reference_pd_ready));
    compare("stat_valid", 64'(dut_stat_valid), 64'(reference_stat_valid));
    compare("stat_data", dut_stat_data, reference_stat_data);
    compare("stat_last", 64'(dut_stat_last), 64'(reference_stat_last));
    compare("lens_valid", 64'(dut_lens_valid), 64'(reference_lens_valid));
    compare("lens_position", 64'(dut_lens_position), 64'(reference_lens_position));
    compare("reg_ack", 64'(dut_reg_ack), 64'(reference_reg_ack));
    compare("reg_rdata", 64'(dut_reg_rdata), 64'(reference_reg_rdata));
    compare("irq", 64'(dut_irq), 64'(reference_irq));
    compare("scan_out", 64'(dut_scan_out), 64'(reference_scan_out));
  endfunction

  // Outputs settle after the rising edges, so each falling edge of either clock sees the cycle's
  // values.
  always @(negedge clk)
    compare_outputs();

  always @(negedge reg_clk)
    compare_outputs();

  // Equal unknowns would pass the comparison, so the data that the valid bits qualify must be known.
  always @(negedge clk) begin
    if (armed && comparing) begin
      if ($isunknown({dut_pd_ready, dut_stat_valid, dut_lens_valid, dut_irq}))
        fail("pd_ready, stat_valid, lens_valid or irq unknown");
      if (dut_stat_valid === 1'b1 && $isunknown({dut_stat_data, dut_stat_last}))
        fail("statistics beat with unknown bits");
      if (dut_lens_valid === 1'b1 && $isunknown(dut_lens_position))
        fail("lens position with unknown bits");
    end
  end

  always @(negedge reg_clk)
    if (armed && dut_reg_ack === 1'b1 && $isunknown(dut_reg_rdata))
      fail("register read data unknown at an acknowledge");

  // what a run exercised, counted on release 1.1

  int packets = 0;
  int measured_packets = 0;
  int records = 0;
  int nonzero_records = 0;
  int lens_positions = 0;
  int core_resets = 0;
  int midline_resets = 0;
  int band_rises = 0;
  int band_falls = 0;
  logic [3:0] bands_risen = '0;
  logic [3:0] bands_fallen = '0;
  int line_start_spans = 0;
  int wake_cycle = -1000;
  int fast_wake_frames = 0;
  bit in_packet = 1'b0;
  logic [3:0] band_seen = '0;
  logic tile_valid_seen = 1'b0;

  wire [3:0] dut_band_enable = {dut.u_tile_r3_l0.band_enable, dut.u_tile_r2_l0.band_enable,
                                dut.u_tile_r1_l0.band_enable, dut.u_tile_r0_l0.band_enable};

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      in_packet = 1'b0;
    else if (dut_stat_valid === 1'b1 && stat_ready === 1'b1) begin
      if (!in_packet)
        in_packet = 1'b1;
      else if (dut_stat_last === 1'b1) begin
        in_packet = 1'b0;
        packets++;
        if (dut_stat_data[19] === 1'b0)
          measured_packets++;
      end else begin
        records++;
        if (dut_stat_data !== '0)
          nonzero_records++;
      end
    end
    if (rst_n === 1'b1 && dut_lens_valid === 1'b1 && lens_ready === 1'b1)
      lens_positions++;

    for (int b = 0; b < 4; b++) begin
      if (band_seen[b] === 1'b0 && dut_band_enable[b] === 1'b1) begin
        band_rises++;
        bands_risen[b] = 1'b1;
        wake_cycle = cycle;
      end
      if (band_seen[b] === 1'b1 && dut_band_enable[b] === 1'b0) begin
        band_falls++;
        bands_fallen[b] = 1'b1;
      end
    end
    band_seen = dut_band_enable;

    // a span that opens on the first beat of a line belongs to a window at x0 = 0
    if (dut.u_tile_r0_l0.beat_valid === 1'b1 && dut.u_tile_r0_l0.beat_span_first === 1'b1
        && tile_valid_seen === 1'b0)
      line_start_spans++;
    tile_valid_seen = dut.u_tile_r0_l0.beat_valid;
  end

  function automatic void expect_at_least(string what, int count, int least);
    if (count < least)
      fail($sformatf("test %s exercised %0d %s, at least %0d expected", test_name, count, what, least));
  endfunction

  // band clock registers of one tile while its group gates are held closed

  bit holding = 1'b0;
  int held_edges = 0;
  int held_sums = 0;

  `define HELD_TILE u_tile_r1_l1

  // The accumulator gate takes in_span as its enable without a net of its own, so its clock is held
  // low in place of its enable.
  initial begin
    wait (holding);
    dut.`HELD_TILE.u_history_rules.waived = 1'b1;
    dut.`HELD_TILE.u_stage_gate_rules.waived = 1'b1;
    dut.`HELD_TILE.u_accum.u_lane_gate_rules.waived = 1'b1;
    force dut.`HELD_TILE.history_enable = 1'b0;
    force dut.`HELD_TILE.stage_enable = '0;
    force dut.`HELD_TILE.u_accum.acc_clk = 1'b0;
    force dut.`HELD_TILE.u_accum.u_gate_held.enable = 1'b0;
    force dut.`HELD_TILE.u_accum.lane_enable = 1'b0;
    force dut.`HELD_TILE.u_config.u_gate_shift.enable = 1'b0;
    force dut.`HELD_TILE.u_config.u_gate_coring.enable = 1'b0;
    force dut.`HELD_TILE.u_config.u_gate_threshold.enable = 1'b0;
    wait (!holding);
    release dut.`HELD_TILE.history_enable;
    release dut.`HELD_TILE.stage_enable;
    release dut.`HELD_TILE.u_accum.acc_clk;
    release dut.`HELD_TILE.u_accum.u_gate_held.enable;
    release dut.`HELD_TILE.u_accum.lane_enable;
    release dut.`HELD_TILE.u_config.u_gate_shift.enable;
    release dut.`HELD_TILE.u_config.u_gate_coring.enable;
    release dut.`HELD_TILE.u_config.u_gate_threshold.enable;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    dut.`HELD_TILE.u_history_rules.waived = 1'b0;
    dut.`HELD_TILE.u_stage_gate_rules.waived = 1'b0;
    dut.`HELD_TILE.u_accum.u_lane_gate_rules.waived = 1'b0;
  end

  for (genvar i = 0; i < COEFS; i++) begin : gen_hold
    initial begin
      wait (holding);
      force dut.`HELD_TILE.u_config.gen_coefficient[i].u_gate.enable = 1'b0;
      wait (!holding);
      release dut.`HELD_TILE.u_config.gen_coefficient[i].u_gate.enable;
    end
  end

  function automatic void compare_held(string name, logic [63:0] current, logic [63:0] previous);
    if (current !== previous)
      fail($sformatf("%s of the held tile is %h, release 1.0 gives %h", name, current, previous));
  endfunction

  always @(negedge clk) begin
    if (holding) begin
      held_edges++;
      if (reference.`HELD_TILE.sum_out_valid === 1'b1)
        held_sums++;
      compare_held("rst_q", 64'(dut.`HELD_TILE.rst_q), 64'(reference.`HELD_TILE.rst_q));
      compare_held("band_enable_q", 64'(dut.`HELD_TILE.band_enable_q), 64'(reference.`HELD_TILE.band_enable_q));
      compare_held("cfg_write_q", 64'(dut.`HELD_TILE.cfg_write_q), 64'(reference.`HELD_TILE.cfg_write_q));
      compare_held("cfg_address_q", 64'(dut.`HELD_TILE.cfg_address_q), 64'(reference.`HELD_TILE.cfg_address_q));
      compare_held("cfg_data_q", 64'(dut.`HELD_TILE.cfg_data_q), 64'(reference.`HELD_TILE.cfg_data_q));
      compare_held("lane_q", 64'(dut.`HELD_TILE.lane_q), 64'(reference.`HELD_TILE.lane_q));
      compare_held("hist_beat", 64'(dut.`HELD_TILE.hist_beat), 64'(reference.`HELD_TILE.hist_beat));
      compare_held("in_span_q", 64'(dut.`HELD_TILE.in_span_q), 64'(reference.`HELD_TILE.in_span_q));
      compare_held("span_first_q", 64'(dut.`HELD_TILE.span_first_q), 64'(reference.`HELD_TILE.span_first_q));
      compare_held("span_last_q", 64'(dut.`HELD_TILE.span_last_q), 64'(reference.`HELD_TILE.span_last_q));
      compare_held("in_span_delay", 64'(dut.`HELD_TILE.u_flags.in_span_delay),
                   64'(reference.`HELD_TILE.u_flags.in_span_delay));
      compare_held("span_first_delay", 64'(dut.`HELD_TILE.u_flags.span_first_delay),
                   64'(reference.`HELD_TILE.u_flags.span_first_delay));
      compare_held("span_last_delay", 64'(dut.`HELD_TILE.u_flags.span_last_delay),
                   64'(reference.`HELD_TILE.u_flags.span_last_delay));
      compare_held("acc_done", 64'(dut.`HELD_TILE.u_accum.acc_done), 64'(reference.`HELD_TILE.u_accum.acc_done));
      compare_held("sum_out_valid", 64'(dut.`HELD_TILE.sum_out_valid), 64'(reference.`HELD_TILE.sum_out_valid));
    end
  end

  // settings

  logic [3:0] set_bands;
  int set_x0;
  int set_wb;
  int set_y0;
  int set_h;
  int set_nx;
  int set_ny;
  logic [11:0] set_coefficient [4][COEFS];
  logic [3:0] set_shift [4];
  logic [14:0] set_coring [4];
  logic [14:0] set_threshold [4];

  // register values as the pending bank holds them, zero after a core reset
  logic [31:0] written [int];

  function automatic void set_grid(int x0, int wb, int y0, int h, int nx, int ny);
    set_x0 = x0;
    set_wb = wb;
    set_y0 = y0;
    set_h = h;
    set_nx = nx;
    set_ny = ny;
  endfunction

  function automatic void random_filters();
    for (int b = 0; b < 4; b++) begin
      int centre = 0;
      for (int i = 0; i < HALF; i++) begin
        int value = pick(-300, 300);
        set_coefficient[b][i] = 12'(value);
        centre -= 2 * value;
      end
      if (centre < -2048 || centre > 2047 || pick(0, 3) == 0)
        centre = pick(-2048, 2047);
      set_coefficient[b][HALF] = 12'(centre);
      set_shift[b] = 4'(pick(4, 11));
      set_coring[b] = 15'(pick(0, 3) == 0 ? 0 : pick(0, 400));
      set_threshold[b] = 15'(pick(50, 4000));
    end
  endfunction

  task automatic write_register(int address, logic [31:0] value);
    int waited = 0;
    @(posedge reg_clk);
    #0.05;
    reg_write = 1'b1;
    reg_addr = 16'(address);
    reg_wdata = value;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (dut_reg_ack !== 1'b1 && waited < 300);
    #0.05;
    reg_req = 1'b0;
    if (waited >= 300)
      fail($sformatf("no acknowledge for the write of %08h to 0x%03h", value, address));
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (dut_reg_ack !== 1'b0 && waited < 300);
    if (waited >= 300)
      fail("reg_ack stays high after a write");
  endtask

  task automatic write_setting(int address, logic [31:0] value);
    if (written.exists(address) && written[address] === value)
      return;
    if (!written.exists(address) && value === '0)
      return;
    write_register(address, value);
    written[address] = value;
  endtask

  task automatic write_settings();
    write_setting(CTRL, {23'h0, 1'b1, 4'h0, set_bands});
    write_setting(GRID_X, {5'h0, 11'(set_wb - 4), 5'h0, 11'(set_x0)});
    write_setting(GRID_Y, {3'h0, 13'(set_h - 1), 3'h0, 13'(set_y0)});
    write_setting(GRID_N, {20'h0, 4'(set_ny - 1), 4'h0, 4'(set_nx - 1)});
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < COEFS; i++)
        write_setting(BAND_BASE + 'h40 * b + 4 * i, 32'(set_coefficient[b][i]));
      write_setting(BAND_BASE + 'h40 * b + 'h28, 32'(set_shift[b]));
      write_setting(BAND_BASE + 'h40 * b + 'h2C, 32'(set_coring[b]));
      write_setting(BAND_BASE + 'h40 * b + 'h30, 32'(set_threshold[b]));
    end
    write_setting(TRK_CTRL, 32'd2);
    write_setting(TRK_ROWS, 32'hFFFF);
    write_setting(TRK_COLS, 32'hFFFF);
    write_setting(TRK_WEIGHTS, 32'h0403_0201);
    write_setting(TRK_STEP, 32'd64);
    write_setting(TRK_LIMITS, {16'd4000, 16'd100});
    write_setting(TRK_HOME, 32'd2000);
    write_setting(PD_CTRL, {16'h0180, 16'd1000});
  endtask

  task automatic commit();
    write_register(COMMIT, 32'h1);
  endtask

  // settings, commit, and the loader's run when the copy is taken at once
  task automatic configure();
    write_settings();
    commit();
    repeat (80) @(posedge clk);
  endtask

  // resets

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge clk);
    #0.37;
    rst_n = 1'b1;
    #0.61;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    armed = 1'b1;
  endtask

  // The pixel source either stops the frame at the reset or sends the rest of it, which the core
  // then takes as beats outside a frame.
  task automatic core_reset(bit stop_frame = 1'b0);
    core_resets++;
    if (in_line)
      midline_resets++;
    stopping = stop_frame && line_number >= 0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    written.delete();
  endtask

  // pixel source

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int k = 0; k < LANES; k++)
      beat[PIXEL_BITS * k +: PIXEL_BITS] = PIXEL_BITS'(pick(1, 16383));
    return beat;
  endfunction

  // idle beats carry junk, which the top must zero
  task automatic drive_idle();
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    pix_data = random_beat();
    in_line = 1'b0;
    line_beat = -1;
  endtask

  task automatic send_frame(int beats, int lines, int line_gap = 8);
    if (cycle - wake_cycle < 16)
      fast_wake_frames++;
    stopping = 1'b0;
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < beats; b++) begin
        @(posedge clk);
        #0.05;
        if (stopping) begin
          stopping = 1'b0;
          drive_idle();
          line_number = -1;
          return;
        end
        pix_valid = 1'b1;
        pix_sof = y == 0 && b == 0;
        pix_sol = b == 0;
        pix_eol = b == beats - 1;
        pix_eof = y == lines - 1 && b == beats - 1;
        pix_data = random_beat();
        line_number = y;
        line_beat = b;
        in_line = 1'b1;
      end
      repeat (y == lines - 1 ? 1 : line_gap) begin
        @(posedge clk);
        #0.05;
        drive_idle();
      end
    end
    line_number = -1;
  endtask

  task automatic at_beat(int y, int b);
    wait (line_number == y && line_beat == b);
  endtask

  // every packet out and every lens position taken
  task automatic settle(int quiet = 200);
    int still = 0;
    int waited = 0;
    while (still < quiet) begin
      @(posedge clk);
      waited++;
      if (dut_stat_valid === 1'b1 || dut_lens_valid === 1'b1 || in_packet)
        still = 0;
      else
        still++;
      if (waited > 40000) begin
        fail("statistics or lens port still busy after 40000 cycles");
        return;
      end
    end
  endtask

  // ready patterns and phase-detect samples
  int ready_mode = 0;

  always @(posedge clk) begin
    #0.05;
    stat_ready = ready_mode == 0 || random32() % 4 != 0;
    lens_ready = ready_mode == 0 || random32() % 2 != 0;
  end

  task automatic offer_sample();
    @(posedge clk);
    #0.05;
    pd_valid = 1'b1;
    pd_data = {16'(pick(0, 65535)), 16'(pick(-2000, 2000))};
    do
      @(posedge clk);
    while (dut_pd_ready !== 1'b1);
    #0.05;
    pd_valid = 1'b0;
    pd_data = random32();
  endtask

  // runs

  // a core reset in the middle of a line, with every grid at x0 = 0 and y0 = 0
  task automatic run_reset();
    set_bands = 4'hF;
    set_grid(0, 16, 0, 4, 4, 4);
    random_filters();
    configure();
    send_frame(64, 18);
    settle();
    send_frame(64, 18);
    settle();

    fork
      send_frame(64, 18);
      begin
        at_beat(5, 30);
        core_reset();
      end
    join
    settle();
    configure();
    send_frame(64, 18);
    settle();
    send_frame(64, 18);
    settle();

    // The frame that follows this reset runs under the loader, so the disabled bands' tiles take
    // its beats at their settings writes. The commit in it enables them at its end.
    fork
      send_frame(64, 18);
      begin
        at_beat(0, 3);
        core_reset(1'b1);
      end
    join
    repeat (4) @(posedge clk);
    fork
      send_frame(64, 18);
      begin
        repeat (20) @(posedge clk);
        write_settings();
        commit();
      end
    join
    settle();
    send_frame(64, 18);
    settle();

    // reset in a line of the last window row, and a grid of one window in the frame's corner
    fork
      send_frame(64, 18);
      begin
        at_beat(14, 63);
        core_reset();
      end
    join
    settle();
    set_grid(0, 5, 0, 1, 1, 1);
    configure();
    send_frame(64, 18);
    settle();
    send_frame(40, 6);
    settle();

    expect_at_least("core resets", core_resets, 3);
    expect_at_least("core resets inside a line", midline_resets, 3);
    expect_at_least("measured packets", measured_packets, 6);
    expect_at_least("non-zero records", nonzero_records, 150);
    expect_at_least("spans from the first beat of a line", line_start_spans, 60);
  endtask

  // band enables changed by commits inside frames and between them, grid at x0 = 0 and y0 = 0
  task automatic run_bands();
    logic [3:0] sequence_of [8] = '{4'h5, 4'hA, 4'h0, 4'hF, 4'h6, 4'h9, 4'h8, 4'hF};

    set_bands = 4'h0;
    set_grid(0, 8, 0, 3, 4, 5);
    random_filters();
    configure();
    send_frame(48, 16);
    settle();

    for (int i = 0; i < 8; i++) begin
      set_bands = sequence_of[i];
      if (i % 2 == 0)
        fork
          send_frame(48, 16);
          begin
            at_beat(4, 10);
            write_settings();
            commit();
          end
        join
      else begin
        write_settings();
        commit();
        send_frame(48, 16);
      end
      settle();
      send_frame(48, 16);
      settle();
    end

    // The next frame starts right after the copy, under the loader, so a disabled band takes beats
    // at its settings writes. The band is enabled at the end of the frame after.
    set_bands = 4'h7;
    fork
      send_frame(48, 16);
      begin
        at_beat(8, 0);
        write_settings();
        commit();
      end
    join
    wait (dut_band_enable == 4'h7);
    send_frame(48, 16);
    set_bands = 4'hF;
    fork
      send_frame(48, 16);
      begin
        at_beat(2, 0);
        write_settings();
        commit();
      end
    join
    wait (dut_band_enable == 4'hF);
    repeat (6) @(posedge clk);
    send_frame(48, 16);
    settle();
    send_frame(48, 16);
    settle();

    expect_at_least("band enable rises", band_rises, 8);
    expect_at_least("band enable falls", band_falls, 8);
    expect_at_least("bands enabled and disabled", int'(bands_risen == 4'hF && bands_fallen == 4'hF), 1);
    expect_at_least("frames started within 16 cycles of a band enable", fast_wake_frames, 1);
    expect_at_least("measured packets", measured_packets, 12);
    expect_at_least("non-zero records", nonzero_records, 300);
    expect_at_least("spans from the first beat of a line", line_start_spans, 150);
  endtask

  // grids with beats and lines outside their windows, and windows at x0 = 0
  task automatic run_gaps();
    int grids [8][8] = '{
      '{64, 16, 0, 8, 0, 3, 3, 2},
      '{64, 16, 5, 10, 2, 4, 4, 3},
      '{64, 16, 0, 4, 0, 1, 16, 16},
      '{48, 20, 0, 12, 3, 2, 2, 5},
      '{96, 12, 40, 4, 0, 2, 1, 6},
      '{64, 16, 0, 16, 0, 16, 4, 1},
      '{80, 14, 60, 5, 4, 3, 4, 3},
      '{64, 18, 0, 6, 1, 5, 1, 3}
    };
    int gaps [8] = '{8, 8, 23, 8, 11, 8, 30, 9};

    set_bands = 4'hF;
    set_grid(grids[0][2], grids[0][3], grids[0][4], grids[0][5], grids[0][6], grids[0][7]);
    random_filters();
    configure();
    ready_mode = 1;
    for (int g = 0; g < 8; g++) begin
      if (g < 7) begin
        fork
          send_frame(grids[g][0], grids[g][1], gaps[g]);
          begin
            at_beat(1, 0);
            set_grid(grids[g+1][2], grids[g+1][3], grids[g+1][4], grids[g+1][5], grids[g+1][6], grids[g+1][7]);
            if (g == 3)
              random_filters();
            write_settings();
            commit();
          end
        join
      end else
        send_frame(grids[g][0], grids[g][1], gaps[g]);
      settle();
    end
    ready_mode = 0;

    expect_at_least("measured packets", measured_packets, 8);
    expect_at_least("non-zero records", nonzero_records, 300);
    expect_at_least("spans from the first beat of a line", line_start_spans, 50);
  endtask

  // random settings, frames, ready patterns, commits and a core reset
  task automatic run_random();
    int frames = pick(5, 7);
    int reset_frame = pick(1, frames - 2);

    ready_mode = pick(0, 1);
    set_bands = 4'(pick(1, 15));
    random_grid(64, 16);
    random_filters();
    configure();
    for (int f = 0; f < frames; f++) begin
      int beats = pick(24, 120);
      int lines = pick(6, 24);
      int line_gap = pick(8, 20);
      int action = pick(0, 2);
      if (action == 2 && f != reset_frame) begin
        set_bands = 4'(pick(0, 15));
        random_grid(beats, lines);
        if (pick(0, 1) == 1)
          random_filters();
      end
      fork
        send_frame(beats, lines, line_gap);
        begin
          if (f == reset_frame) begin
            at_beat(pick(0, lines - 1), pick(0, beats - 1));
            core_reset();
          end else if (action == 2) begin
            at_beat(pick(0, lines - 1), 0);
            write_settings();
            commit();
          end
        end
        if (pick(0, 2) == 0)
          begin
            at_beat(pick(0, lines - 1), 0);
            offer_sample();
          end
      join
      if (f == reset_frame) begin
        settle();
        configure();
      end else if (pick(0, 3) == 0)
        repeat (pick(20, 200)) @(posedge clk);
      else
        settle();
    end
    settle();
    ready_mode = 0;

    expect_at_least("core resets", core_resets, 1);
    expect_at_least("packets", packets, 3);
    expect_at_least("non-zero records", nonzero_records, 1);
  endtask

  function automatic void random_grid(int beats, int lines);
    set_nx = pick(1, beats / 4 < 16 ? beats / 4 : 16);
    set_ny = pick(1, lines < 16 ? lines : 16);
    set_wb = pick(4, beats / set_nx);
    set_h = pick(1, lines / set_ny);
    set_x0 = pick(0, 3) == 0 ? 0 : pick(0, beats - set_nx * set_wb);
    set_y0 = pick(0, 3) == 0 ? 0 : pick(0, lines - set_ny * set_h);
  endfunction

  // Every register on the band clock must keep step with release 1.0 with the group gates of
  // its tile held closed. The records of that tile's band change, so the ports are compared only
  // again after the release and a core reset.
  task automatic run_band_clock();
    set_bands = 4'hF;
    set_grid(0, 12, 0, 3, 5, 4);
    random_filters();
    configure();
    send_frame(64, 14);
    settle();

    comparing = 1'b0;
    holding = 1'b1;
    send_frame(64, 14);
    settle();
    set_grid(3, 7, 1, 2, 6, 5);
    write_settings();
    commit();
    send_frame(64, 14);
    settle();
    send_frame(64, 14);
    settle();
    holding = 1'b0;

    core_reset();
    repeat (8) @(posedge clk);
    comparing = 1'b1;
    configure();
    send_frame(64, 14);
    settle();

    expect_at_least("cycles with the group gates held closed", held_edges, 3000);
    expect_at_least("lane sums of the held tile", held_sums, 40);
    expect_at_least("measured packets", measured_packets, 4);
  endtask

  // main
  initial begin
    int seed = 1;
    realtime limit_ns = 400_000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    if ($value$plusargs("seed=%d", seed))
      random_state = {32'(seed) ^ 32'h9E37_79B9, 32'(seed) * 32'h0019_660D + 32'h3C6E_F35F};

    fork
      forever begin
        #0.455 clk = 1'b1;
        #0.454 clk = 1'b0;
      end
      begin
        #1.3713;
        forever begin
          reg_clk = 1'b1;
          #2.0;
          reg_clk = 1'b0;
          #2.0;
        end
      end
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    for (int b = 0; b < 4; b++)
      for (int i = 0; i < COEFS; i++)
        set_coefficient[b][i] = '0;
    drive_idle();
    power_on();

    case (test_name)
      "reset": run_reset();
      "bands": run_bands();
      "gaps": run_gaps();
      "random": run_random();
      "band_clock": run_band_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("test %s: %0d packets (%0d measured), %0d records (%0d not zero), %0d lens positions",
             test_name, packets, measured_packets, records, nonzero_records, lens_positions);
    $display("test %s: %0d core resets (%0d inside a line), band enables %0d up and %0d down", test_name,
             core_resets, midline_resets, band_rises, band_falls);
    $display("test %s: %0d spans from the first beat of a line, %0d cycles with one tile's gates held closed",
             test_name, line_start_spans, held_edges);
    $display("test %s: outputs compared at %0d clock edges, %0d cycles", test_name, compared_edges, cycle);
    if (errors == 0)
      $display("DIFFERENTIAL PASS");
    else
      $display("DIFFERENTIAL FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

endmodule
