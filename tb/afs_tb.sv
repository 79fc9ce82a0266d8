`timescale 1ns/1ps

module afs_tb;

  import afs_pkg::*;

  localparam int RING = 32;
  localparam int GENS = 64;
  localparam int MAX_PACKET = 1100;
  localparam int WORKLOAD_BEATS = 262144;
  localparam logic [31:0] ID_VALUE = 32'h4146_5301;
  localparam longint ENERGY_MAX = 64'h1FFF_FFFF_FFFF;
  localparam longint COUNT_MAX = 64'h7_FFFF;

  // register map
  localparam int ID = 'h000;
  localparam int CTRL = 'h004;
  localparam int COMMIT = 'h008;
  localparam int STATUS = 'h00C;
  localparam int IRQ_ENABLE = 'h010;
  localparam int FRAME_COUNT = 'h014;
  localparam int PD_SAMPLE = 'h018;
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
  localparam int FOCUS_LO = 'h240;
  localparam int FOCUS_HI = 'h244;
  localparam int SMOOTH_LO = 'h248;
  localparam int SMOOTH_HI = 'h24C;
  localparam int LENS_STATE = 'h250;

  // status bits
  localparam int FRAME_DONE = 0;
  localparam int COMMIT_TAKEN = 1;
  localparam int OVERRUN = 2;
  localparam int DROPPED = 3;
  localparam int NOT_MEASURED = 4;
  localparam int STREAM_ERROR = 5;
  localparam int LENS_SKIP = 6;
  localparam int LENS_UPDATE = 7;

  // commit tracking
  localparam int COMMIT_NONE = 0;
  localparam int COMMIT_AT_ONCE = 1;
  localparam int COMMIT_IN_FLIGHT = 2;
  localparam int COMMIT_WAITING = 3;
  localparam int COMMIT_EITHER = 4;

  // frame slots
  localparam int SLOT_FREE = 0;
  localparam int SLOT_STARTED = 1;
  localparam int SLOT_ENDED = 2;
  localparam int SLOT_RETIRED = 3;

  // pixel styles
  localparam int STYLE_NOISE = 0;
  localparam int STYLE_SCENE = 1;
  localparam int STYLE_FLAT = 2;
  localparam int STYLE_CHECKER = 3;
  localparam int STYLE_WORKLOAD = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic [55:0] pix_data = '0;
  logic        pd_valid = 1'b0;
  logic [31:0] pd_data = '0;
  logic        pd_ready;
  logic        stat_valid;
  logic [63:0] stat_data;
  logic        stat_last;
  logic        stat_ready = 1'b0;
  logic        lens_valid;
  logic [15:0] lens_position;
  logic        lens_ready = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  afs_top dut (.*);

  // run state
  string   test_name = "";
  int      errors = 0;
  bit      armed = 1'b0;
  int      cycle = 0;
  real     period_ns = 0.909;
  realtime rst_length = 32.1;
  realtime reg_rst_length = 32.8;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.3f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
  endfunction

  // random numbers of the bench's own, so a run repeats whatever seeds the simulator gets
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] pixel_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    logic [31:0] span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic int pixel_pick(int low, int high);
    logic [31:0] span = 32'(high - low + 1);
    pixel_state ^= pixel_state << 13;
    pixel_state ^= pixel_state >> 7;
    pixel_state ^= pixel_state << 17;
    return low + int'(pixel_state[47:16] % span);
  endfunction

  // settings: pending shadow and committed generations
  logic [31:0] pending [256];
  logic [31:0] desired [256];
  logic [31:0] gen_bank [GENS][256];
  int          gen_next = 0;
  int          active_gen = 0;
  int          active_alt = -1;
  int          commit_state = COMMIT_NONE;
  int          commit_gen = 0;
  int          last_copy_cycle = 0;

  function automatic logic [31:0] bank_mask(int address);
    int word = address & 'hFFFC;
    int offset = word & 'h3F;
    if (word >= BAND_BASE && word < BAND_BASE + 4 * 'h40) begin
      if (offset < 4 * COEFS)
        return 32'h0000_0FFF;
      if (offset == 'h28)
        return 32'h0000_000F;
      if (offset == 'h2C || offset == 'h30)
        return 32'h0000_7FFF;
      return 32'h0;
    end
    case (word)
      CTRL: return 32'h0000_030F;
      GRID_X: return 32'h07FF_07FF;
      GRID_Y: return 32'h1FFF_1FFF;
      GRID_N: return 32'h0000_0F0F;
      TRK_CTRL: return 32'h0000_0007;
      TRK_ROWS, TRK_COLS, TRK_STEP, TRK_HOME: return 32'h0000_FFFF;
      TRK_WEIGHTS, TRK_LIMITS, PD_CTRL: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int new_gen();
    int g = gen_next % GENS;
    gen_next++;
    for (int w = 0; w < 256; w++)
      gen_bank[g][w] = pending[w];
    return g;
  endfunction

  function automatic logic [31:0] setting(int g, int address);
    return gen_bank[g][(address >> 2) & 255];
  endfunction

  function automatic logic [3:0] bands_of(int g);
    logic [31:0] word = setting(g, CTRL);
    return word[3:0];
  endfunction

  function automatic bit tracker_of(int g);
    logic [31:0] word = setting(g, CTRL);
    return word[8];
  endfunction

  function automatic bit idle_of(int g);
    logic [31:0] word = setting(g, CTRL);
    return word[9];
  endfunction

  function automatic int x0_of(int g);
    logic [31:0] word = setting(g, GRID_X);
    return int'(word[10:0]);
  endfunction

  function automatic int wb_of(int g);
    logic [31:0] word = setting(g, GRID_X);
    return int'(word[26:16]) + 4;
  endfunction

  function automatic int y0_of(int g);
    logic [31:0] word = setting(g, GRID_Y);
    return int'(word[12:0]);
  endfunction

  function automatic int h_of(int g);
    logic [31:0] word = setting(g, GRID_Y);
    return int'(word[28:16]) + 1;
  endfunction

  function automatic int nx_of(int g);
    logic [31:0] word = setting(g, GRID_N);
    return int'(word[3:0]) + 1;
  endfunction

  function automatic int ny_of(int g);
    logic [31:0] word = setting(g, GRID_N);
    return int'(word[11:8]) + 1;
  endfunction

  function automatic int band_count(logic [3:0] bands);
    return int'(bands[0]) + int'(bands[1]) + int'(bands[2]) + int'(bands[3]);
  endfunction

  function automatic int readout_beats(int g);
    return 2 + band_count(bands_of(g)) * nx_of(g) * ny_of(g);
  endfunction

  // frames
  int          frame_state [RING];
  int          frame_number [RING];
  int          frame_gen [RING];
  int          frame_alt [RING];
  int          frame_measure [RING];
  int          frame_trunc [RING];
  bit          frame_drop [RING];
  bit          frame_error [RING];
  int          frame_epoch [RING];
  int          frame_eof [RING];
  int          frame_trailer [RING];
  int          frame_lens [RING];
  int          frame_beats_total [RING];
  bit          frame_matched [RING];
  logic [31:0] frame_pd [RING];
  bit          frame_pd_fresh [RING];
  bit          frame_ran [RING];
  logic [44:0] frame_energy [RING][2][4][256];
  logic [18:0] frame_count [RING][2][4][256];
  bit          frame_opened [RING][2][256];
  bit          frame_short [RING][2];

  int  frames_started = 0;
  int  next_retire = 0;
  int  epoch = 0;
  bit  in_frame = 1'b0;
  int  last_eof = -1000;
  int  seen_not_measured = 0;
  int  seen_measured_either = 0;
  int  seen_truncated = 0;
  int  packets_checked = 0;
  int  records_checked = 0;
  int  lens_checked = 0;
  int  frames_dropped = 0;

  // beats of the frame on the port
  logic [55:0] frame_beats [$];
  int          line_start [$];
  int          line_beats [$];

  // frame plan, set by a run before send_frame
  int          plan_beats = 64;
  int          plan_lines = 20;
  int          plan_line_gap = 8;
  int          plan_style = STYLE_SCENE;
  int          plan_level = 0;
  int          plan_seed = 0;
  int          plan_short_line = -1;
  int          plan_short_beats = 0;
  int          plan_measure = 0;
  int          plan_trunc = 0;
  bit          plan_drop = 1'b0;
  bit          plan_error = 1'b0;
  int          plan_pd_line = -1;
  logic [31:0] plan_pd_value = '0;
  int          workload_offset = 0;
  int          eof_take = 0;
  logic [55:0] workload_pixels [WORKLOAD_BEATS];

  // scene of the frame
  int scene_base;
  int scene_slope;
  int scene_period;
  int scene_step;
  int scene_noise;
  int scene_shear;

  // phase detect
  logic [31:0] pd_register = '0;
  bit          pd_fresh = 1'b0;
  logic [31:0] pd_latched = '0;
  bit          pd_latched_fresh = 1'b0;
  bit          pd_busy = 1'b0;
  logic [31:0] pd_value = '0;
  bit          frame_request = 1'b0;

  // tracker model
  bit          trk_valid = 1'b0;
  logic [63:0] trk_smooth = '0;
  logic [15:0] trk_position = '0;
  bit          trk_down = 1'b0;
  logic [63:0] focus_reg = '0;
  logic [63:0] smooth_reg = '0;
  int          lens_expect [$];
  int          lens_slot [$];
  int          lens_log [$];

  // status model
  logic [7:0] status_expect = '0;
  logic [7:0] irq_enable_shadow = '0;

  // port modes
  int  stat_mode = 0;
  int  lens_mode = 0;
  int  stat_low_run = 0;
  int  lens_low_run = 0;
  bit  stat_silent = 1'b0;
  logic [63:0] packet [$];
  bit  record_stream = 1'b0;
  logic [63:0] stream_log [$];

  // register master
  bit      reg_busy = 1'b0;
  bit      reg_abort = 1'b0;
  bit      reg_aborted = 1'b0;
  realtime reg_ack_time = 0;
  bit      reg_outstanding = 1'b0;
  bit          job_start = 1'b0;
  bit          job_write = 1'b0;
  int          job_address = 0;
  logic [31:0] job_data = '0;
  logic [31:0] job_rdata = '0;

  // filter model

  function automatic void measure(int slot, int cand, int g);
    int x0 = x0_of(g);
    int wb = wb_of(g);
    int y0 = y0_of(g);
    int h = h_of(g);
    int nx = nx_of(g);
    int ny = ny_of(g);
    logic [3:0] bands = bands_of(g);
    int coef [4][10];
    int shift [4];
    int coring [4];
    int threshold [4];
    int px [];

    for (int b = 0; b < 4; b++) begin
      logic [31:0] word;
      for (int i = 0; i < COEFS; i++) begin
        word = setting(g, BAND_BASE + 'h40 * b + 4 * i);
        coef[b][i] = int'($signed(word[11:0]));
      end
      word = setting(g, BAND_BASE + 'h40 * b + 'h28);
      shift[b] = int'(word[3:0]);
      word = setting(g, BAND_BASE + 'h40 * b + 'h2C);
      coring[b] = int'(word[14:0]);
      word = setting(g, BAND_BASE + 'h40 * b + 'h30);
      threshold[b] = int'(word[14:0]);
    end

    for (int a = 0; a < 256; a++) begin
      frame_opened[slot][cand][a] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        frame_energy[slot][cand][b][a] = '0;
        frame_count[slot][cand][b][a] = '0;
      end
    end
    frame_short[slot][cand] = 1'b0;

    for (int y = 0; y < line_beats.size(); y++) begin
      int length = line_beats[y];
      int row;
      int done;
      bit first;

      if (y < y0 || y >= y0 + ny * h)
        continue;
      row = (y - y0) / h;
      first = ((y - y0) % h) == 0;
      if (length < x0 + nx * wb)
        frame_short[slot][cand] = 1'b1;
      done = 0;
      for (int c = 0; c < nx; c++)
        if (x0 + (c + 1) * wb - 1 < length)
          done = c + 1;
      if (first)
        for (int c = 0; c < done; c++)
          frame_opened[slot][cand][16 * row + c] = 1'b1;
      if (done == 0 || bands == 0)
        continue;

      px = new[4 * length + 2 * HALF];
      foreach (px[n])
        px[n] = 0;
      for (int beat = 0; beat < length; beat++)
        for (int k = 0; k < 4; k++)
          px[HALF + 4 * beat + k] = int'(frame_beats[line_start[y] + beat][14 * k +: 14]);

      for (int b = 0; b < 4; b++) begin
        if (!bands[b])
          continue;
        for (int c = 0; c < done; c++) begin
          longint energy = 0;
          longint count = 0;
          int address = 16 * row + c;
          longint old_energy;
          longint old_count;
          for (int n = 4 * (x0 + c * wb); n < 4 * (x0 + (c + 1) * wb); n++) begin
            longint acc = longint'(coef[b][HALF]) * px[n + HALF];
            longint v;
            for (int i = 0; i < HALF; i++)
              acc += longint'(coef[b][i]) * (px[n + i] + px[n + 2 * HALF - i]);
            if (shift[b] > 0)
              acc = (acc + (64'sd1 <<< (shift[b] - 1))) >>> shift[b];
            v = acc < -32768 ? -32768 : (acc > 32767 ? 32767 : acc);
            if ((v < 0 ? -v : v) <= coring[b])
              v = 0;
            if ((v < 0 ? -v : v) > threshold[b])
              count++;
            energy += v * v;
          end
          old_energy = first ? 0 : longint'(frame_energy[slot][cand][b][address]);
          old_count = first ? 0 : longint'(frame_count[slot][cand][b][address]);
          old_energy += energy;
          old_count += count;
          frame_energy[slot][cand][b][address] = old_energy > ENERGY_MAX ? 45'(ENERGY_MAX) : 45'(old_energy);
          frame_count[slot][cand][b][address] = old_count > COUNT_MAX ? 19'(COUNT_MAX) : 19'(old_count);
        end
      end
    end
  endfunction

  // the index-th record of a packet, band by band in raster order
  function automatic logic [63:0] expected_record(int slot, int cand, int g, int index, output bit unopened);
    logic [3:0] bands = bands_of(g);
    int per_band = nx_of(g) * ny_of(g);
    int nth = index / per_band;
    int window = index % per_band;
    int address = 16 * (window / nx_of(g)) + window % nx_of(g);
    int band = 0;
    for (int b = 0; b < 4; b++)
      if (bands[b]) begin
        if (nth == 0)
          band = b;
        nth--;
      end
    unopened = !frame_opened[slot][cand][address];
    if (unopened)
      return 64'h0;
    return {frame_count[slot][cand][band][address], frame_energy[slot][cand][band][address]};
  endfunction

  function automatic logic [63:0] expected_header(int number, int g);
    logic [3:0] nx_field = 4'(nx_of(g) - 1);
    logic [3:0] ny_field = 4'(ny_of(g) - 1);
    return {8'h48, 28'h0, ny_field, nx_field, bands_of(g), 16'(number)};
  endfunction

  // tracker model

  function automatic int clamp_lens(longint x, int low, int high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return int'(x);
  endfunction

  function automatic void tracker_step(int slot, int cand, int g);
    logic [3:0] bands = bands_of(g);
    logic [31:0] word;
    logic [15:0] rows;
    logic [15:0] cols;
    logic [31:0] weights;
    logic [63:0] focus = '0;
    logic signed [66:0] difference;
    logic signed [66:0] smooth;
    int k;
    int step;
    int low;
    int high;
    int home;
    int conf_min;
    int gain;
    int base;
    bit down;
    bit reverse;
    int climb;
    int target;
    int result;

    word = setting(g, TRK_ROWS);
    rows = word[15:0];
    word = setting(g, TRK_COLS);
    cols = word[15:0];
    weights = setting(g, TRK_WEIGHTS);
    word = setting(g, TRK_CTRL);
    k = int'(word[2:0]);
    word = setting(g, TRK_STEP);
    step = int'(word[15:0]);
    word = setting(g, TRK_LIMITS);
    low = int'(word[15:0]);
    high = int'(word[31:16]);
    word = setting(g, TRK_HOME);
    home = int'(word[15:0]);
    word = setting(g, PD_CTRL);
    conf_min = int'(word[15:0]);
    gain = int'($signed(word[31:16]));

    for (int b = 0; b < 4; b++) begin
      if (!bands[b])
        continue;
      for (int r = 0; r < ny_of(g); r++)
        for (int c = 0; c < nx_of(g); c++)
          if (rows[r] && cols[c] && frame_opened[slot][cand][16 * r + c])
            focus += 64'(weights[8 * b +: 8]) * 64'(frame_energy[slot][cand][b][16 * r + c]);
    end

    if (trk_valid) begin
      difference = $signed({3'b000, focus}) - $signed({3'b000, trk_smooth});
      smooth = $signed({3'b000, trk_smooth}) + (difference >>> k);
    end else
      smooth = $signed({3'b000, focus});
    reverse = trk_valid && (smooth < $signed({3'b000, trk_smooth}));
    base = trk_valid ? int'(trk_position) : home;
    down = (trk_valid ? trk_down : 1'b0) ^ reverse;
    climb = clamp_lens(down ? longint'(base) - step : longint'(base) + step, low, high);
    result = climb;
    if (frame_pd_fresh[slot] && int'(frame_pd[slot][31:16]) >= conf_min) begin
      int disparity = int'($signed(frame_pd[slot][15:0]));
      int product = disparity * gain;
      longint pull;
      target = clamp_lens(longint'(base) + longint'(product >>> 8), low, high);
      pull = longint'(target - climb) * longint'(frame_pd[slot][31:16]);
      result = climb + int'(pull >>> 16);
    end

    trk_valid = 1'b1;
    trk_smooth = smooth[63:0];
    trk_position = 16'(result);
    trk_down = down;
    focus_reg = focus;
    smooth_reg = smooth[63:0];
    status_expect[LENS_UPDATE] = 1'b1;
    frame_ran[slot] = 1'b1;
    lens_expect.push_back(result & 'hFFFF);
    lens_slot.push_back(slot);
  endfunction

  // retiring frames in order

  function automatic void retire(int slot, int cand, bit truncated, bit not_measured, bit unopened,
                                 bit stream_error);
    int g = cand ? frame_alt[slot] : frame_gen[slot];
    frame_state[slot] = SLOT_RETIRED;
    next_retire = frame_number[slot] + 1;
    status_expect[FRAME_DONE] = 1'b1;
    if (truncated)
      status_expect[OVERRUN] = 1'b1;
    if (not_measured)
      status_expect[NOT_MEASURED] = 1'b1;
    if (stream_error)
      status_expect[STREAM_ERROR] = 1'b1;
    if (!tracker_of(g)) begin
      trk_valid = 1'b0;
      trk_smooth = '0;
      trk_position = '0;
      trk_down = 1'b0;
      smooth_reg = '0;
    end else if (!truncated && !not_measured && !unopened && !stream_error) begin
      if (lens_expect.size() > 0)
        status_expect[LENS_SKIP] = 1'b1;
      else
        tracker_step(slot, cand, g);
    end
  endfunction

  function automatic void retire_dropped(int slot);
    frames_dropped++;
    frame_state[slot] = SLOT_RETIRED;
    next_retire = frame_number[slot] + 1;
    status_expect[DROPPED] = 1'b1;
    if (frame_measure[slot] == 1)
      status_expect[NOT_MEASURED] = 1'b1;
  endfunction

  // frames before number that sent nothing must be the dropped ones
  function automatic bit retire_before(int number);
    while (next_retire < number) begin
      int slot = next_retire % RING;
      if (frame_state[slot] != SLOT_ENDED || frame_number[slot] != next_retire) begin
        fail($sformatf("frame %0d is not ended when frame %0d is retired", next_retire, number));
        return 1'b0;
      end
      if (!frame_drop[slot]) begin
        fail($sformatf("no packet for frame %0d before frame %0d", next_retire, number));
        frame_state[slot] = SLOT_RETIRED;
        next_retire++;
        continue;
      end
      retire_dropped(slot);
    end
    return 1'b1;
  endfunction

  function automatic string compare_packet(int slot, int cand);
    int g = cand ? frame_alt[slot] : frame_gen[slot];
    int number = frame_number[slot];
    logic [63:0] trailer = packet[packet.size() - 1];
    logic [63:0] expected;
    bit not_measured = trailer[19];
    bit truncated = trailer[16];
    int records = packet.size() - 2;
    int full;
    bit sent_unopened = 1'b0;
    bit later_unopened = 1'b0;
    bit unopened;
    bit stream_error;
    bit clean;

    if (packet[0] !== expected_header(number, g))
      return $sformatf("header %016h, expected %016h", packet[0], expected_header(number, g));
    if (frame_measure[slot] == 0 && not_measured)
      return "not_measured set on a frame that must be measured";
    if (frame_measure[slot] == 1 && !not_measured)
      return "not_measured clear on a frame that started with the loader busy";
    if (frame_trunc[slot] == 0 && truncated)
      return "truncated set on a packet that had time to finish";
    if (frame_trunc[slot] == 1 && !truncated)
      return "truncated clear on a packet that was still stalled at the next pix_sof";

    full = not_measured ? 0 : band_count(bands_of(g)) * nx_of(g) * ny_of(g);
    if (truncated ? records > full : records != full)
      return $sformatf("%0d records, expected %0d%s", records, full, truncated ? " at most" : "");
    for (int i = 0; i < full; i++) begin
      bit zero;
      expected = expected_record(slot, cand, g, i, zero);
      if (i < records) begin
        sent_unopened |= zero;
        if (packet[i + 1] !== expected)
          return $sformatf("record %0d is %016h, expected %016h", i, packet[i + 1], expected);
      end else
        later_unopened |= zero;
    end

    unopened = trailer[17];
    if (unopened != sent_unopened && !(truncated && later_unopened && unopened))
      return $sformatf("unopened flag %0d, expected %0d", unopened, sent_unopened);
    stream_error = frame_error[slot] || (!not_measured && frame_short[slot][cand]);
    clean = !truncated && !unopened && !stream_error && !not_measured;
    expected = {8'h54, 35'h0, clean && tracker_of(g), not_measured, stream_error, unopened, truncated,
                16'(number)};
    if (trailer !== expected)
      return $sformatf("trailer %016h, expected %016h", trailer, expected);
    return "";
  endfunction

  function automatic void check_packet();
    int number;
    int slot;
    string message [2];
    int chosen = -1;
    logic [63:0] trailer = packet[packet.size() - 1];

    if (packet.size() < 2 || packet[0][63:56] != 8'h48 || trailer[63:56] != 8'h54) begin
      fail($sformatf("malformed packet of %0d beats, first %016h, last %016h", packet.size(), packet[0],
                     trailer));
      return;
    end
    number = int'(packet[0][15:0]);
    slot = number % RING;
    if (frame_state[slot] != SLOT_ENDED || frame_number[slot] != number) begin
      fail($sformatf("packet for frame %0d, which is not waiting for one", number));
      return;
    end
    if (!retire_before(number))
      return;
    if (frame_drop[slot])
      fail($sformatf("frame %0d sent a packet but had to be dropped", number));

    for (int cand = 0; cand < 2; cand++) begin
      if (cand == 1 && frame_alt[slot] < 0)
        break;
      message[cand] = compare_packet(slot, cand);
      if (message[cand] == "") begin
        chosen = cand;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("frame %0d packet: %s", number, message[0]));
      if (frame_alt[slot] >= 0)
        $display("  with the other settings: %s", message[1]);
      chosen = 0;
    end else
      frame_matched[slot] = 1'b1;

    frame_trailer[slot] = cycle;
    if (frame_measure[slot] == 2) begin
      if (trailer[19])
        seen_not_measured++;
      else
        seen_measured_either++;
    end
    if (trailer[16])
      seen_truncated++;
    packets_checked++;
    records_checked += packet.size() - 2;
    retire(slot, chosen, trailer[16], trailer[19], trailer[17], trailer[18]);
  endfunction

  // a stat_idle packet passes without the port, at the latest when its lens position appears
  function automatic void retire_idle_now(int slot);
    int g = frame_gen[slot];
    bit unopened = 1'b0;
    if (!retire_before(frame_number[slot]))
      return;
    if (band_count(bands_of(g)) > 0)
      for (int r = 0; r < ny_of(g); r++)
        for (int c = 0; c < nx_of(g); c++)
          unopened |= !frame_opened[slot][0][16 * r + c];
    frame_matched[slot] = 1'b1;
    retire(slot, 0, 1'b0, frame_measure[slot] == 1, unopened,
           frame_error[slot] || (frame_measure[slot] != 1 && frame_short[slot][0]));
  endfunction

  function automatic bit idle_waiting(int slot);
    return frame_state[slot] == SLOT_ENDED && frame_number[slot] == next_retire && frame_alt[slot] < 0
           && !frame_drop[slot] && idle_of(frame_gen[slot]);
  endfunction

  task automatic retire_idle(int slot, int number, int wait_cycles);
    int mark = epoch;
    stat_silent = 1'b1;
    repeat (wait_cycles) @(posedge clk);
    stat_silent = 1'b0;
    if (mark == epoch && frame_number[slot] == number && idle_waiting(slot))
      retire_idle_now(slot);
  endtask

  // frame start and end bookkeeping

  function automatic int frame_begin();
    int slot = frames_started % RING;
    if (frame_state[slot] == SLOT_STARTED || frame_state[slot] == SLOT_ENDED)
      fail($sformatf("bench: frame slot %0d still busy at frame %0d", slot, frames_started));
    frame_state[slot] = SLOT_STARTED;
    frame_number[slot] = frames_started;
    frame_gen[slot] = active_gen;
    frame_alt[slot] = active_alt;
    frame_measure[slot] = plan_measure;
    frame_trunc[slot] = plan_trunc;
    frame_drop[slot] = plan_drop;
    frame_error[slot] = plan_error;
    frame_epoch[slot] = epoch;
    frame_trailer[slot] = -1;
    frame_lens[slot] = -1;
    frame_matched[slot] = 1'b0;
    frame_ran[slot] = 1'b0;
    frame_beats_total[slot] = 0;
    frames_started++;
    in_frame = 1'b1;
    return slot;
  endfunction

  function automatic void commit_copied();
    active_gen = commit_gen;
    active_alt = -1;
    commit_state = COMMIT_NONE;
    status_expect[COMMIT_TAKEN] = 1'b1;
    last_copy_cycle = cycle;
  endfunction

  task automatic frame_end(int slot);
    int g = frame_gen[slot];
    if (frame_epoch[slot] != epoch)
      return;
    in_frame = 1'b0;
    last_eof = cycle;
    frame_eof[slot] = cycle;
    frame_beats_total[slot] = frame_beats.size();

    // phase-detect latch
    frame_pd[slot] = pd_register;
    frame_pd_fresh[slot] = pd_fresh;
    pd_latched = pd_register;
    pd_latched_fresh = pd_fresh;
    pd_fresh = 1'b0;

    if (frame_measure[slot] != 1) begin
      measure(slot, 0, frame_gen[slot]);
      if (frame_alt[slot] >= 0)
        measure(slot, 1, frame_alt[slot]);
    end
    frame_state[slot] = SLOT_ENDED;

    // settings copy at this frame end
    case (commit_state)
      COMMIT_IN_FLIGHT: begin
        active_alt = commit_gen;
        commit_state = COMMIT_EITHER;
      end
      COMMIT_WAITING, COMMIT_EITHER:
        commit_copied();
      default: ;
    endcase

    if (idle_of(g) && frame_alt[slot] < 0 && !frame_drop[slot])
      fork
        retire_idle(slot, frame_number[slot], 24 + readout_beats(g) + 120);
      join_none
  endtask

  function automatic void commit_begin();
    commit_gen = new_gen();
    if (frames_started == 0)
      commit_state = COMMIT_AT_ONCE;
    else if (in_frame)
      commit_state = COMMIT_IN_FLIGHT;
    else if (cycle <= last_eof + 27) begin
      active_alt = commit_gen;
      commit_state = COMMIT_EITHER;
    end else
      commit_state = COMMIT_WAITING;
  endfunction

  function automatic void commit_acknowledged();
    if (commit_state == COMMIT_AT_ONCE)
      commit_copied();
    else if (commit_state == COMMIT_IN_FLIGHT)
      commit_state = COMMIT_WAITING;
  endfunction

  // resets of the model

  function automatic void core_reset_model();
    epoch++;
    for (int s = 0; s < RING; s++)
      frame_state[s] = SLOT_FREE;
    frames_started = 0;
    next_retire = 0;
    in_frame = 1'b0;
    last_eof = -1000;
    packet.delete();
    lens_expect.delete();
    lens_slot.delete();
    for (int w = 0; w < 256; w++)
      pending[w] = '0;
    active_gen = new_gen();
    active_alt = -1;
    commit_state = COMMIT_NONE;
    trk_valid = 1'b0;
    trk_smooth = '0;
    trk_position = '0;
    trk_down = 1'b0;
    focus_reg = '0;
    smooth_reg = '0;
    status_expect = '0;
    irq_enable_shadow = '0;
    pd_latched = '0;
    pd_latched_fresh = 1'b0;
  endfunction

  function automatic void core_release_model();
    pd_register = '0;
    pd_fresh = 1'b0;
  endfunction

  // reset pins

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    core_reset_model();
    #(length);
    rst_n = 1'b1;
    core_release_model();
  endtask

  task automatic register_reset(realtime length);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_abort = reg_busy;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // drivers

  function automatic int scene_pixel(int y, int n);
    int value;
    case (plan_style)
      STYLE_NOISE: value = pixel_pick(0, 16383);
      STYLE_FLAT: value = plan_level;
      STYLE_CHECKER: value = ((n + y) % 2) ? 16383 : 0;
      default: begin
        value = scene_base + ((n * scene_slope) >> 2);
        if (((n + y * scene_shear) / scene_period) % 2)
          value += scene_step;
        value += pixel_pick(0, 2 * scene_noise) - scene_noise;
      end
    endcase
    return value < 0 ? 0 : (value > 16383 ? 16383 : value);
  endfunction

  function automatic logic [55:0] make_beat(int y, int beat);
    logic [55:0] word;
    if (plan_style == STYLE_WORKLOAD)
      return workload_pixels[workload_offset + frame_beats.size()];
    for (int k = 0; k < 4; k++)
      word[14 * k +: 14] = 14'(scene_pixel(y, 4 * beat + k));
    return word;
  endfunction

  task automatic drive_idle();
    logic [63:0] junk = {random32(), random32()};
    pix_valid <= #0.05 1'b0;
    pix_sof <= #0.05 1'b0;
    pix_sol <= #0.05 1'b0;
    pix_eol <= #0.05 1'b0;
    pix_eof <= #0.05 1'b0;
    pix_data <= #0.05 junk[55:0];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pd_offer(logic [31:0] value);
    while (pd_busy)
      @(posedge clk);
    pd_value = value;
    pd_busy = 1'b1;
    wait (!pd_busy);
  endtask

  // the drivers run as processes of their own, so the timed code is compiled once
  initial begin : phase_detect_source
    forever begin
      wait (pd_busy);
      @(posedge clk);
      pd_valid <= #0.05 1'b1;
      pd_data <= #0.05 pd_value;
      do
        @(posedge clk);
      while (!(pd_ready && rst_n));
      pd_valid <= #0.05 1'b0;
      pd_data <= #0.05 random32();
      pd_busy = 1'b0;
    end
  end

  task automatic send_frame();
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  initial begin : pixel_source
    forever begin
      @(posedge clk);
      if (frame_request) begin
        pixel_frame();
        frame_request = 1'b0;
      end else
        drive_idle();
    end
  end

  task automatic pixel_frame();
    int slot = -1;
    int mark = epoch;

    if (plan_seed != 0)
      pixel_state = {32'(plan_seed), 32'h1234_5677};
    scene_base = pixel_pick(0, 9000);
    scene_slope = pixel_pick(0, 12);
    scene_period = pixel_pick(2, 40);
    scene_step = pixel_pick(0, 6000);
    scene_noise = pixel_pick(0, 80);
    scene_shear = pixel_pick(0, 3);
    frame_beats.delete();
    line_start.delete();
    line_beats.delete();

    for (int y = 0; y < plan_lines; y++) begin
      int length = (y == plan_short_line) ? plan_short_beats : plan_beats;
      line_start.push_back(frame_beats.size());
      line_beats.push_back(length);
      if (y == plan_pd_line && !pd_busy) begin
        pd_value = plan_pd_value;
        pd_busy = 1'b1;
      end
      for (int beat = 0; beat < length; beat++) begin
        logic [55:0] word = make_beat(y, beat);
        frame_beats.push_back(word);
        if (y > 0 || beat > 0)
          @(posedge clk);
        pix_valid <= #0.05 1'b1;
        pix_sof <= #0.05 y == 0 && beat == 0;
        pix_sol <= #0.05 beat == 0;
        pix_eol <= #0.05 beat == length - 1;
        pix_eof <= #0.05 y == plan_lines - 1 && beat == length - 1;
        pix_data <= #0.05 word;
        if (y == 0 && beat == 0) begin
          eof_take = cycle + plan_lines * (plan_beats + plan_line_gap) - plan_line_gap;
          if (plan_short_line >= 0 && plan_short_line < plan_lines)
            eof_take -= plan_beats - plan_short_beats;
          if (rst_n && mark == epoch)
            slot = frame_begin();
        end
      end
      if (y < plan_lines - 1)
        repeat (plan_line_gap) begin
          @(posedge clk);
          drive_idle();
        end
    end
    @(posedge clk);
    drive_idle();
    if (slot >= 0)
      frame_end(slot);
    workload_offset += frame_beats.size();
  endtask

  // ready patterns
  always @(posedge clk) begin
    case (stat_mode)
      0: stat_ready <= 1'b1;
      1: begin
        if (stat_low_run >= 3 || random32() % 4 != 0) begin
          stat_ready <= 1'b1;
          stat_low_run = 0;
        end else begin
          stat_ready <= 1'b0;
          stat_low_run++;
        end
      end
      3: ;
      default: stat_ready <= 1'b0;
    endcase
    case (lens_mode)
      0: lens_ready <= 1'b1;
      1: begin
        if (lens_low_run >= 5 || random32() % 2 != 0) begin
          lens_ready <= 1'b1;
          lens_low_run = 0;
        end else begin
          lens_ready <= 1'b0;
          lens_low_run++;
        end
      end
      default: lens_ready <= 1'b0;
    endcase
  end

  // ready stays high except while a trailer is offered
  always begin
    @(posedge clk);
    #0.05;
    if (stat_mode == 3)
      stat_ready = !(stat_valid && stat_last);
  end

  // register master

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    job_write = write;
    job_address = address;
    job_data = data;
    job_start = 1'b1;
    wait (!job_start);
    rdata = job_rdata;
    reg_busy = 1'b0;
  endtask

  initial begin : register_master
    forever begin
      wait (job_start);
      register_transfer(job_write, job_address, job_data, job_rdata);
      job_start = 1'b0;
    end
  end

  task automatic register_transfer(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    bit commit = write && (address & 'hFFFC) == COMMIT && data[0];
    reg_aborted = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack) begin
      @(posedge reg_clk);
      if (++waited > 400) begin
        fail("reg_ack stays high before a request");
        break;
      end
    end
    if (commit)
      commit_begin();
    reg_write <= #0.05 write;
    reg_addr <= #0.05 16'(address);
    reg_wdata <= #0.05 data;
    reg_req <= #0.05 1'b1;
    reg_outstanding = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abort) begin
        reg_req = 1'b0;
        reg_abort = 1'b0;
        reg_aborted = 1'b1;
        reg_outstanding = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (++waited > 600) begin
        fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
        reg_req <= #0.05 1'b0;
        reg_outstanding = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_ack_time = $realtime;
    reg_outstanding = 1'b0;
    if (write) begin
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
      shadow_write(address, data);
      if (commit)
        commit_acknowledged();
    end
    reg_req <= #0.05 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 600) begin
        fail("reg_ack does not fall after the request");
        break;
      end
    end while (reg_ack && !reg_abort);
    if (reg_abort) begin
      reg_abort = 1'b0;
      reg_aborted = 1'b1;
    end
  endtask

  function automatic void shadow_write(int address, logic [31:0] data);
    int word = address & 'hFFFC;
    logic [31:0] mask = bank_mask(word);
    if (mask != 0)
      pending[word >> 2] = data & mask;
    else if (word == IRQ_ENABLE)
      irq_enable_shadow = data[7:0];
    else if (word == STATUS)
      status_expect &= ~data[7:0];
  endfunction

  task automatic reg_wr(int address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_rd(int address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  function automatic bit expected_read(int address, output logic [31:0] value);
    int word = address & 'hFFFC;
    value = '0;
    if (bank_mask(word) != 0) begin
      value = pending[word >> 2];
      return 1'b1;
    end
    case (word)
      ID: value = ID_VALUE;
      COMMIT: begin
        value = commit_state == COMMIT_WAITING ? 32'h1 : 32'h0;
        return commit_state == COMMIT_NONE || commit_state == COMMIT_WAITING;
      end
      STATUS: return 1'b0;
      IRQ_ENABLE: value = {24'h0, irq_enable_shadow};
      FRAME_COUNT: value = frames_started & 'hFFFF;
      PD_SAMPLE: value = pd_latched_fresh ? pd_latched : 32'h0;
      FOCUS_LO: value = focus_reg[31:0];
      FOCUS_HI: value = focus_reg[63:32];
      SMOOTH_LO: value = smooth_reg[31:0];
      SMOOTH_HI: value = smooth_reg[63:32];
      LENS_STATE: value = {14'h0, trk_valid, trk_down, trk_position};
      default: value = '0;
    endcase
    return 1'b1;
  endfunction

  task automatic reg_check(int address);
    logic [31:0] value;
    logic [31:0] expected;
    reg_rd(address, value);
    if (reg_aborted)
      return;
    if (expected_read(address, expected) && value !== expected)
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, value, expected));
  endtask

  // results and state that the tracker leaves in registers
  task automatic check_results();
    int addresses [7] = '{FOCUS_LO, FOCUS_HI, SMOOTH_LO, SMOOTH_HI, LENS_STATE, PD_SAMPLE, FRAME_COUNT};
    foreach (addresses[i])
      reg_check(addresses[i]);
  endtask

  // sticky status against the model, then cleared; read-only bits must be idle
  task automatic check_status(logic [7:0] dont_care = 8'h0);
    logic [31:0] value;
    logic [7:0] enabled;
    reg_rd(STATUS, value);
    if ((value[7:0] & ~dont_care) !== (status_expect & ~dont_care))
      fail($sformatf("STATUS[7:0] %02h, expected %02h", value[7:0], status_expect));
    if (value[19:16] !== {3'b000, commit_state == COMMIT_WAITING})
      fail($sformatf("STATUS[19:16] %01h while idle", value[19:16]));
    if (value[31:20] !== 0 || value[15:8] !== 0)
      fail($sformatf("STATUS unused bits %08h", value));
    @(posedge clk);
    @(posedge clk);
    enabled = value[7:0] & irq_enable_shadow;
    if (irq !== (enabled != 0))
      fail($sformatf("irq %b with STATUS %02h and IRQ_ENABLE %02h", irq, value[7:0], irq_enable_shadow));
    reg_wr(STATUS, 32'hFF);
    reg_rd(STATUS, value);
    if (value[7:0] !== 8'h0)
      fail($sformatf("STATUS[7:0] %02h after clearing", value[7:0]));
    repeat (3) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq high after STATUS was cleared");
  endtask

  // settings helpers

  function automatic void want(int address, logic [31:0] value);
    desired[(address >> 2) & 255] = value;
  endfunction

  function automatic void want_ctrl(logic [3:0] bands, bit tracker, bit stat_idle);
    want(CTRL, {22'h0, stat_idle, tracker, 4'h0, bands});
  endfunction

  function automatic void want_grid(int x0, int wb, int y0, int h, int nx, int ny);
    want(GRID_X, {5'h0, 11'(wb - 4), 5'h0, 11'(x0)});
    want(GRID_Y, {3'h0, 13'(h - 1), 3'h0, 13'(y0)});
    want(GRID_N, {20'h0, 4'(ny - 1), 4'h0, 4'(nx - 1)});
  endfunction

  function automatic void want_band(int band, int shift, int coring, int threshold);
    want(BAND_BASE + 'h40 * band + 'h28, 32'(shift));
    want(BAND_BASE + 'h40 * band + 'h2C, 32'(coring));
    want(BAND_BASE + 'h40 * band + 'h30, 32'(threshold));
  endfunction

  function automatic void want_coef(int band, int i, int value);
    want(BAND_BASE + 'h40 * band + 4 * i, 32'(value) & 32'hFFF);
  endfunction

  // a zero-sum profile from the centre outwards, so flat areas give nothing
  function automatic void want_profile(int band, int centre, int first, int second, int third);
    int taps [10];
    for (int i = 0; i < 10; i++)
      taps[i] = 0;
    taps[HALF] = centre;
    taps[HALF - 1] = first;
    taps[HALF - 2] = second;
    taps[HALF - 3] = third;
    for (int i = 0; i < COEFS; i++)
      want_coef(band, i, taps[i]);
  endfunction

  function automatic void want_tracker(int k, int rows, int cols, logic [31:0] weights, int step,
                                       int lens_min, int lens_max, int home, int conf_min, int gain);
    want(TRK_CTRL, 32'(k));
    want(TRK_ROWS, 32'(rows));
    want(TRK_COLS, 32'(cols));
    want(TRK_WEIGHTS, weights);
    want(TRK_STEP, 32'(step));
    want(TRK_LIMITS, {16'(lens_max), 16'(lens_min)});
    want(TRK_HOME, 32'(home));
    want(PD_CTRL, {16'(gain), 16'(conf_min)});
  endfunction

  function automatic void random_band(int band);
    logic [31:0] junk = random32();
    int centre = 0;
    bit zero_sum = pick(0, 1) == 1;
    for (int i = 0; i < HALF; i++) begin
      int value = pick(-2048, 2047);
      if (zero_sum)
        value = value / 8;
      centre -= 2 * value;
      want(BAND_BASE + 'h40 * band + 4 * i, {junk[31:12], 12'(value)});
    end
    if (!zero_sum || centre < -2048 || centre > 2047)
      centre = pick(-2048, 2047);
    want(BAND_BASE + 'h40 * band + 4 * HALF, {junk[31:12], 12'(centre)});
    want(BAND_BASE + 'h40 * band + 'h28, {junk[31:4], 4'(pick(4, 15))});
    want(BAND_BASE + 'h40 * band + 'h2C, {junk[31:15], 15'(pick(0, 2) == 0 ? 0 : pick(0, 4000))});
    want(BAND_BASE + 'h40 * band + 'h30, {junk[31:15], 15'(pick(0, 3) == 0 ? pick(0, 32767) : pick(0, 9000))});
  endfunction

  function automatic void random_tracker();
    logic [31:0] junk = random32();
    int low = pick(0, 30000);
    int high = low + pick(0, 30000);
    want_tracker(pick(0, 7), int'(random32() | 1), int'(random32() | 1), random32(), pick(0, 600), low, high,
                 pick(low, high), pick(0, 3) == 0 ? pick(0, 65535) : pick(0, 20000), int'(random32()));
    want(TRK_CTRL, {junk[31:3], 3'(pick(0, 7))});
  endfunction

  function automatic void random_grid(int beats, int lines, bit exact);
    int nx = pick(1, 16);
    int ny = pick(1, 16);
    int wb;
    int h;
    if (nx > beats / 4)
      nx = beats / 4;
    if (ny > lines)
      ny = lines;
    wb = pick(4, beats / nx);
    h = pick(1, lines / ny);
    if (exact)
      want_grid(pick(0, beats - nx * wb), wb, pick(0, lines - ny * h), h, nx, ny);
    else
      want_grid(pick(0, beats - 4), wb, pick(0, lines - 1), h, nx, ny);
  endfunction

  task automatic apply_settings();
    for (int w = 0; w < 256; w++)
      if (bank_mask(w * 4) != 0 && (desired[w] & bank_mask(w * 4)) != pending[w])
        reg_wr(w * 4, desired[w]);
  endtask

  // a copy taken at once starts the loader, which the next frame must not meet
  task automatic commit_settings();
    bit at_once;
    apply_settings();
    at_once = frames_started == 0;
    reg_wr(COMMIT, 32'h1);
    if (at_once)
      repeat (64) @(posedge clk);
  endtask

  // settings used by most runs: all bands, tracker on, a grid that fits the frame
  function automatic void want_default(int beats, int lines);
    want_ctrl(4'hF, 1'b1, 1'b0);
    want_grid(2, (beats - 4) / 4, 1, (lines - 2) / 3, 4, 3);
    want_profile(0, 560, 360, -260, -400);
    want_profile(1, 800, -200, -150, -50);
    want_profile(2, 1200, -600, 0, 0);
    want_profile(3, 384, -192, 0, 0);
    for (int b = 0; b < 4; b++)
      want_band(b, 8 + b, 16 * b, 800 + 400 * b);
    want_tracker(2, 'hFFFF, 'hFFFF, 32'h0403_0201, 64, 100, 4000, 2000, 1000, 'h0180);
  endfunction

  // time the readout of a frame with these settings may take
  function automatic int blank_for(int g, int slowdown);
    return 24 + 80 + slowdown * readout_beats(g) + 64;
  endfunction

  // frame then blank
  task automatic frame_and_blank(int slowdown = 1);
    send_frame();
    idle(blank_for(frame_gen[(frames_started - 1) % RING], slowdown));
  endtask

  // every frame retired and every lens position taken
  task automatic wait_quiet(int limit = 40000);
    int waited = 0;
    while (waited < limit) begin
      int slot = next_retire % RING;
      if (!in_frame && next_retire == frames_started && lens_expect.size() == 0 && packet.size() == 0)
        break;
      if (next_retire < frames_started && frame_state[slot] == SLOT_ENDED && frame_drop[slot]
          && cycle > frame_eof[slot] + 3000)
        retire_dropped(slot);
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no quiet state: frame %0d of %0d retired, %0d lens positions outstanding", next_retire,
                     frames_started, lens_expect.size()));
    repeat (8) @(posedge clk);
  endtask

  task automatic reset_plan();
    plan_short_line = -1;
    plan_measure = 0;
    plan_trunc = 0;
    plan_drop = 1'b0;
    plan_error = 1'b0;
    plan_pd_line = -1;
    plan_seed = 0;
    plan_style = STYLE_SCENE;
    plan_line_gap = 8;
  endtask

  // both resets, then settings committed at once and the loader left to finish
  task automatic start_engine(int beats, int lines);
    fork
      core_reset(rst_length);
      register_reset(reg_rst_length);
    join
    repeat (8) @(posedge clk);
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(beats, lines);
    commit_settings();
  endtask

  // monitors and protocol checks

  int   core_low = 0;
  int   core_high = 0;
  int   bridge_low = 0;
  int   bridge_high = 0;
  logic last_stat_valid = 1'b0;
  logic last_stat_ready = 1'b0;
  logic last_stat_last = 1'b0;
  logic [63:0] last_stat_data = '0;
  logic last_lens_valid = 1'b0;
  logic last_lens_ready = 1'b0;
  logic [15:0] last_lens_position = '0;
  logic last_req = 1'b0;
  logic last_ack = 1'b0;
  logic last_outstanding = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end

    if (armed) begin
      // valid and ready
      if (rst_n && last_stat_valid && !last_stat_ready
          && (stat_valid !== 1'b1 || stat_data !== last_stat_data || stat_last !== last_stat_last))
        fail($sformatf("statistics beat %016h withdrawn or changed before it was taken", last_stat_data));
      if (rst_n && last_lens_valid && !last_lens_ready
          && (lens_valid !== 1'b1 || lens_position !== last_lens_position))
        fail($sformatf("lens position %0d withdrawn or changed before it was taken", last_lens_position));

      // outputs in and out of reset
      if (core_low >= 8 && (pd_ready !== 1'b0 || stat_valid !== 1'b0 || lens_valid !== 1'b0 || irq !== 1'b0))
        fail($sformatf("core reset: pd_ready %b stat_valid %b lens_valid %b irq %b", pd_ready, stat_valid,
                       lens_valid, irq));
      if (core_high >= 6 && pd_ready !== 1'b1)
        fail("pd_ready low out of reset");
      if (stat_silent && stat_valid !== 1'b0)
        fail("stat_valid high with stat_idle");

      // statistics stream
      if (!rst_n)
        packet.delete();
      else if (stat_valid && stat_ready) begin
        packet.push_back(stat_data);
        if (record_stream)
          stream_log.push_back(stat_data);
        if (stat_last) begin
          check_packet();
          packet.delete();
        end else if (packet.size() > MAX_PACKET) begin
          fail("statistics packet without stat_last");
          packet.delete();
        end
      end

      // lens positions
      if (rst_n && lens_valid && lens_ready) begin
        lens_log.push_back(int'(lens_position));
        if (lens_expect.size() == 0 && idle_waiting(next_retire % RING))
          retire_idle_now(next_retire % RING);
        if (lens_expect.size() == 0)
          fail($sformatf("lens position %0d that the model did not produce", lens_position));
        else begin
          int expected;
          int slot;
          expected = lens_expect.pop_front();
          slot = lens_slot.pop_front();
          frame_lens[slot] = cycle;
          lens_checked++;
          if (int'(lens_position) != expected) begin
            fail($sformatf("lens position %0d for frame %0d, expected %0d", lens_position, frame_number[slot],
                           expected));
            frame_matched[slot] = 1'b0;
          end
        end
      end

      // phase-detect transfers
      if (rst_n && pd_valid && pd_ready) begin
        pd_register = pd_data;
        pd_fresh = 1'b1;
      end
    end

    last_stat_valid = stat_valid;
    last_stat_ready = stat_ready;
    last_stat_last = stat_last;
    last_stat_data = stat_data;
    last_lens_valid = lens_valid;
    last_lens_ready = lens_ready;
    last_lens_position = lens_position;
  end

  // four-phase handshake as seen from the master
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      bridge_low++;
      bridge_high = 0;
    end else begin
      bridge_high++;
      bridge_low = 0;
    end
    if (armed) begin
      if (bridge_low >= 4 && reg_ack !== 1'b0)
        fail("reg_ack high during the register-port reset");
      if (bridge_high >= 4) begin
        if (reg_ack && !last_ack && !last_req)
          fail("reg_ack rose without a request");
        if (reg_ack && !last_ack && !last_outstanding)
          fail("reg_ack for a request that was already acknowledged");
        if (!reg_ack && last_ack && last_req)
          fail("reg_ack fell while the request was high");
        if (reg_ack && last_ack && reg_rdata !== last_rdata)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    last_req = reg_req;
    last_outstanding = reg_outstanding;
    last_ack = reg_ack;
    last_rdata = reg_rdata;
  end

  // workload

  logic [31:0] workload_geometry [16];
  logic [47:0] workload_config [1024];
  logic [31:0] workload_pd [256];
  logic [63:0] workload_stat [16384];
  logic [15:0] workload_lens [256];

  task automatic run_workload();
    int frames;
    int beats;
    int lines;
    int line_gap;
    int frame_gap;
    int stat_total;
    int lens_total;
    int slots [16];
    int position = 0;
    longint matched_pixels = 0;
    longint valid_cycles = 0;
    int blank = 0;
    int lens_index = 0;

    for (int i = 0; i < 16; i++)
      workload_geometry[i] = '0;
    for (int i = 0; i < 1024; i++)
      workload_config[i] = '1;
    for (int i = 0; i < 16384; i++)
      workload_stat[i] = '0;
    $readmemh("tests/cases/workload/geometry.hex", workload_geometry);
    $readmemh("tests/cases/workload/config.hex", workload_config);
    $readmemh("tests/cases/workload/pixels.hex", workload_pixels);
    $readmemh("tests/cases/workload/pd.hex", workload_pd);
    $readmemh("tests/cases/workload/stat.hex", workload_stat);
    $readmemh("tests/cases/workload/lens.hex", workload_lens);
    frames = int'(workload_geometry[0]);
    beats = int'(workload_geometry[1]);
    lines = int'(workload_geometry[2]);
    line_gap = int'(workload_geometry[3]);
    frame_gap = int'(workload_geometry[4]);
    stat_total = int'(workload_geometry[5]);
    lens_total = int'(workload_geometry[6]);
    if (frames < 1 || frames > 16 || beats < 4 || lines < 1 || line_gap < 8 || frame_gap < 64
        || frames * beats * lines > WORKLOAD_BEATS || stat_total < 2 * frames || stat_total > 16384
        || lens_total > frames) begin
      fail("workload geometry is missing or out of range");
      return;
    end

    stat_mode = 0;
    lens_mode = 0;
    record_stream = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      logic [47:0] entry = workload_config[i];
      if (entry === '1) begin
        fail("workload configuration has no COMMIT write");
        return;
      end
      reg_wr(int'(entry[47:32]), entry[31:0]);
      if (int'(entry[47:32]) == COMMIT && entry[0])
        break;
    end
    if (commit_state != COMMIT_NONE)
      fail("workload commit was not taken at once");
    repeat (64) @(posedge clk);

    reset_plan();
    plan_style = STYLE_WORKLOAD;
    plan_beats = beats;
    plan_lines = lines;
    plan_line_gap = line_gap;
    workload_offset = 0;
    for (int f = 0; f < frames; f++) begin
      plan_pd_line = lines / 2;
      plan_pd_value = workload_pd[f];
      slots[f] = frames_started % RING;
      send_frame();
      idle(frame_gap - 1);
    end
    wait_quiet();

    // against the model's vectors
    if (stream_log.size() != stat_total)
      fail($sformatf("%0d statistics beats, the vectors hold %0d", stream_log.size(), stat_total));
    if (lens_log.size() != lens_total)
      fail($sformatf("%0d lens positions, the vectors hold %0d", lens_log.size(), lens_total));
    for (int f = 0; f < frames; f++) begin
      logic [63:0] header = workload_stat[position];
      int length = 2 + band_count(header[19:16]) * (int'(header[23:20]) + 1) * (int'(header[27:24]) + 1);
      bit matched = 1'b1;
      bit runs;
      for (int i = 0; i < length; i++)
        if (position + i >= stream_log.size() || stream_log[position + i] !== workload_stat[position + i])
          matched = 1'b0;
      runs = workload_stat[position + length - 1][20];
      if (!matched)
        fail($sformatf("workload frame %0d: packet differs from the vectors", f));
      if (runs) begin
        if (lens_index >= lens_log.size() || lens_log[lens_index] != int'(workload_lens[lens_index])) begin
          fail($sformatf("workload frame %0d: lens position differs from the vectors", f));
          matched = 1'b0;
        end
        lens_index++;
      end
      position += length;
      valid_cycles += beats * lines;
      if (matched && frame_matched[slots[f]])
        matched_pixels += 4 * beats * lines;
      if (frame_trailer[slots[f]] >= 0 && frame_trailer[slots[f]] - frame_eof[slots[f]] > blank)
        blank = frame_trailer[slots[f]] - frame_eof[slots[f]];
      if (frame_lens[slots[f]] >= 0 && frame_lens[slots[f]] - frame_eof[slots[f]] > blank)
        blank = frame_lens[slots[f]] - frame_eof[slots[f]];
    end
    $display("FIGURE pixels_per_kilocycle %0d", valid_cycles > 0 ? 1000 * matched_pixels / valid_cycles : 0);
    $display("FIGURE blank_work_cycles %0d", blank);
    check_results();
    check_status();
  endtask

  // random settings

  task automatic run_random();
    int frames = 8;
    int beats [9];
    int lines [9];

    for (int f = 0; f < 9; f++) begin
      beats[f] = pick(48, 128);
      lines[f] = pick(14, 34);
    end
    stat_mode = 1;
    lens_mode = 1;
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_ctrl(4'hF, 1'b1, 1'b0);
    random_grid(beats[0], lines[0], 1'b1);
    for (int b = 0; b < 4; b++)
      random_band(b);
    random_tracker();
    reg_wr(IRQ_ENABLE, random32());
    commit_settings();

    for (int f = 0; f < frames; f++) begin
      reset_plan();
      plan_beats = beats[f];
      plan_lines = lines[f];
      plan_style = pick(0, 3) == 0 ? STYLE_NOISE : STYLE_SCENE;
      if (pick(0, 2) != 0) begin
        plan_pd_line = pick(0, plan_lines - 2);
        plan_pd_value = random32();
      end
      fork
        send_frame();
        begin
          repeat (pick(2, 60)) @(posedge clk);
          if (commit_state == COMMIT_NONE && active_alt < 0 && pick(0, 5) != 0) begin
            logic [3:0] bands = 4'(pick(0, 15));
            if (bands == 0 && pick(0, 1) == 0)
              bands = 4'hF;
            want_ctrl(bands, pick(0, 6) != 0, pick(0, 6) == 0);
            if (pick(0, 3) != 0)
              random_grid(beats[f + 1], lines[f + 1], pick(0, 7) != 0);
            for (int b = 0; b < 4; b++)
              if (pick(0, 2) == 0)
                random_band(b);
            if (pick(0, 1) == 0)
              random_tracker();
            commit_settings();
          end
        end
      join
      idle(blank_for(frame_gen[(frames_started - 1) % RING], 4));
    end
    wait_quiet();
    check_results();
    check_status();
  endtask

  // commits around frame ends

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // eof_take belongs to the frame started after mark
  task automatic at_eof(int mark, int offset);
    while (frames_started == mark)
      @(posedge clk);
    wait_until(eof_take + offset);
  endtask

  task automatic run_commit();
    int offsets [9] = '{-70, -30, -16, -8, 0, 6, 14, 22, 34};
    int starts [8] = '{26, 30, 36, 44, 54, 66, 80, 120};

    stat_mode = 0;
    lens_mode = 0;

    // sof while the loader makes its run after reset
    reset_plan();
    plan_beats = 64;
    plan_lines = 12;
    plan_measure = 1;
    send_frame();
    idle(200);
    wait_quiet();
    if (seen_not_measured != 0)
      fail("bench: plan_measure 1 counted as either");

    // commit right after a core reset, frame soon after the acknowledge
    core_reset(rst_length);
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(96, 36);
    apply_settings();
    reg_wr(COMMIT, 32'h1);
    reset_plan();
    plan_beats = 96;
    plan_lines = 36;
    plan_measure = 2;
    repeat (2) @(posedge clk);
    send_frame();
    idle(300);
    reset_plan();
    plan_beats = 96;
    plan_lines = 36;
    frame_and_blank();
    wait_quiet();
    check_status();

    // frame-end drain with a coefficient change: grid ends on the last line and beat, one band
    want_ctrl(4'h1, 1'b1, 1'b0);
    want_grid(16, 20, 0, 9, 4, 4);
    want_profile(0, -1500, 900, -300, 200);
    fork
      frame_and_blank();
      begin
        repeat (100) @(posedge clk);
        commit_settings();
      end
    join
    want_ctrl(4'hF, 1'b1, 1'b0);
    want_profile(0, 1700, -850, 0, 0);
    want_profile(1, -900, 450, 0, 0);
    want_profile(2, 1000, -300, -200, 0);
    want_profile(3, 2047, -1000, 0, -23);
    fork
      frame_and_blank();
      begin
        repeat (100) @(posedge clk);
        commit_settings();
        if (commit_state != COMMIT_WAITING)
          fail("bench: commit was not acknowledged inside the frame");
        reg_check(COMMIT);
      end
    join
    frame_and_blank();
    wait_quiet();
    check_status();

    // commits just old_value, at and just after a frame end
    plan_beats = 64;
    plan_lines = 20;
    for (int i = 0; i < 9; i++) begin
      int target;
      want_ctrl(i % 2 ? 4'hF : 4'h5, 1'b1, 1'b0);
      want_grid(i % 2 ? 1 : 0, 14 + i % 2, 1, 4, i % 2 ? 4 : 3, 3 + i % 2);
      want_profile(0, 300 + 100 * i, -150 - 50 * i, 0, 0);
      want_profile(2, -400 - 20 * i, 100, 100, 0);
      fork
        send_frame();
        begin
          repeat (40) @(posedge clk);
          apply_settings();
          target = eof_take + offsets[i];
          wait_until(target);
          reg_wr(COMMIT, 32'h1);
        end
      join
      idle(blank_for(frame_gen[(frames_started - 1) % RING], 1));
      frame_and_blank();
    end
    wait_quiet();
    check_status();

    // the next frame starts while the loader is busy
    plan_lines = 16;
    for (int i = 0; i < 8; i++) begin
      want_ctrl(4'h1, 1'b1, 1'b0);
      want_grid(0, 16, 0, 16, 1, 1);
      want_profile(0, 200 + 64 * i, -100 - 32 * i, 0, 0);
      reset_plan();
      plan_beats = 64;
      plan_lines = 16;
      plan_trunc = 2;
      fork
        send_frame();
        begin
          repeat (40) @(posedge clk);
          commit_settings();
        end
      join
      wait_until(eof_take + starts[i] - 1);
      reset_plan();
      plan_beats = 64;
      plan_lines = 16;
      plan_measure = i == 7 ? 0 : 2;
      frame_and_blank();
    end
    wait_quiet();
    if (seen_not_measured == 0 || seen_measured_either == 0)
      fail($sformatf("loader-busy sweep: %0d frames not measured and %0d measured, both must occur",
                     seen_not_measured, seen_measured_either));
    check_results();
    check_status();
  endtask

  // back-pressure

  task automatic stall_packet(int after_beats, int hold_from_eof);
    int mark;
    if (hold_from_eof)
      stat_mode = 2;
    else begin
      while (packet.size() < after_beats)
        @(posedge clk);
      stat_mode = 2;
    end
    mark = frames_started;
    while (frames_started == mark)
      @(posedge clk);
    repeat (30) @(posedge clk);
    stat_mode = 1;
  endtask

  task automatic lens_positions_of(int seeds [3], int pattern, output int positions [3]);
    int first = lens_log.size();
    stat_mode = 0;
    start_engine(64, 20);
    want_grid(0, 16, 1, 6, 4, 3);
    commit_settings();
    reset_plan();
    plan_beats = 64;
    plan_lines = 20;
    plan_seed = 7;
    frame_and_blank();
    for (int f = 0; f < 3; f++) begin
      reset_plan();
      plan_beats = 64;
      plan_lines = 20;
      plan_seed = seeds[f];
      plan_pd_line = 6;
      plan_pd_value = {16'(20000 + 9000 * f), 16'(-300 + 250 * f)};
      if (pattern == 1)
        stat_mode = 0;
      send_frame();
      if (pattern == 2)
        stat_mode = 2;
      fork
        begin
          repeat (60) @(posedge clk);
          pd_offer({16'(50000 - 7000 * f), 16'(900 - 500 * f)});
        end
        idle(900);
        begin
          repeat (400) @(posedge clk);
          stat_mode = 0;
        end
      join
    end
    wait_quiet();
    check_results();
    if (lens_log.size() - first < 4)
      fail("bench: too few lens positions under one stat_ready pattern");
    for (int i = 0; i < 3; i++)
      positions[i] = lens_log.size() >= 3 ? lens_log[lens_log.size() - 3 + i] : -1;
  endtask

  task automatic run_backpressure();
    int mark;
    int seeds [3] = '{11, 23, 37};
    int first [3];
    int second [3];

    // overrun with the stall after some records, then on the header
    start_engine(96, 24);
    want_grid(0, 16, 0, 6, 6, 4);
    commit_settings();
    stat_mode = 1;
    lens_mode = 1;
    reset_plan();
    plan_beats = 96;
    plan_lines = 24;
    frame_and_blank(4);
    plan_trunc = 1;
    mark = frames_started;
    fork
      send_frame();
      stall_packet(40, 0);
      begin
        at_eof(mark, 0);
        idle(250);
        plan_trunc = 0;
        send_frame();
      end
    join
    idle(blank_for(active_gen, 4));
    plan_trunc = 1;
    mark = frames_started;
    fork
      send_frame();
      begin
        at_eof(mark, 0);
        stall_packet(0, 1);
      end
      begin
        at_eof(mark, 1);
        idle(150);
        plan_trunc = 0;
        send_frame();
      end
    join
    idle(blank_for(active_gen, 4));
    wait_quiet();
    if (seen_truncated != 2)
      fail($sformatf("%0d truncated packets, expected 2", seen_truncated));
    check_results();
    check_status();

    // same frames under two stat_ready patterns
    lens_positions_of(seeds, 1, first);
    lens_positions_of(seeds, 2, second);
    for (int i = 0; i < 3; i++)
      if (first[i] != second[i])
        fail($sformatf("frame %0d: lens position %0d with stat_ready high, %0d with a stalled readout", i,
                       first[i], second[i]));

    // readout with the statistics port idle
    stat_mode = 0;
    want_ctrl(4'hF, 1'b1, 1'b1);
    fork
      frame_and_blank();
      begin
        repeat (100) @(posedge clk);
        commit_settings();
      end
    join
    wait_quiet();
    stat_mode = 2;
    for (int f = 0; f < 3; f++) begin
      reset_plan();
      plan_beats = 64;
      plan_lines = 20;
      plan_pd_line = 5;
      plan_pd_value = {16'(30000 + f), 16'(-700 + 600 * f)};
      if (f == 2) begin
        want_ctrl(4'h6, 1'b1, 1'b0);
        fork
          frame_and_blank();
          begin
            repeat (100) @(posedge clk);
            commit_settings();
          end
        join
      end else
        frame_and_blank();
    end
    stat_mode = 0;
    frame_and_blank();
    wait_quiet();
    check_results();
    check_status();
  endtask

  // phase detect

  task automatic run_phase_detect();
    logic [31:0] samples [10];
    start_engine(64, 20);
    want_grid(1, 15, 0, 10, 4, 2);
    want_tracker(1, 'h3, 'hF, 32'h0102_0304, 150, 500, 9000, 4000, 1000, -'h0140);
    commit_settings();
    stat_mode = 1;
    lens_mode = 1;
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank();
    for (int f = 0; f < 10; f++) begin
      reset_plan();
      plan_beats = 64;
      plan_lines = 20;
      plan_seed = 100 + f % 4;
      case (f)
        1: begin
          plan_pd_line = 4;
          plan_pd_value = {16'd40000, 16'(-1234)};
        end
        2: begin
          plan_pd_line = 4;
          plan_pd_value = {16'd999, 16'd3000};
        end
        3: begin
          plan_pd_line = 2;
          plan_pd_value = {16'd65535, 16'(-32768)};
        end
        5: begin
          plan_pd_line = 10;
          plan_pd_value = {16'd1000, 16'd32767};
        end
        default: ;
      endcase
      fork
        send_frame();
        begin
          if (f == 3) begin
            repeat (400) @(posedge clk);
            pd_offer({16'd12000, 16'd700});
          end
          if (f == 6) begin
            want_tracker(0, 'hFFFF, 'h6, 32'hFF00_FF01, 2000, 3000, 3100, 3050, 0, 'h7FFF);
            commit_settings();
          end
          if (f == 7) begin
            want_ctrl(4'hF, 1'b0, 1'b0);
            commit_settings();
          end
          if (f == 8) begin
            want_ctrl(4'hF, 1'b1, 1'b0);
            want_tracker(7, 'hFFFF, 'hFFFF, 32'h0101_0101, 9, 0, 65535, 65000, 65535, -'h8000);
            commit_settings();
          end
        end
      join
      fork
        idle(blank_for(frame_gen[(frames_started - 1) % RING], 4));
        if (f == 3) begin
          repeat (80) @(posedge clk);
          pd_offer({16'd20000, 16'(-20)});
        end
      join
      wait_quiet();
      check_results();
    end
    check_status();
  endtask

  // band enables

  task automatic run_bands();
    logic [3:0] sequence_of [7] = '{4'h1, 4'hA, 4'h0, 4'hF, 4'h4, 4'hB, 4'h8};

    // bands stay disabled after reset until settings are committed
    repeat (300) @(posedge clk);
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(64, 20);
    want_profile(0, 700, -100, -100, -150);
    want_coef(0, 0, -300);
    want_coef(1, 0, 511);
    want_coef(2, 0, -2048);
    want_coef(3, 0, 2047);
    commit_settings();
    stat_mode = 1;
    lens_mode = 1;
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank(4);

    for (int i = 0; i < 7; i++) begin
      want_ctrl(sequence_of[i], 1'b1, 1'b0);
      if (i == 4)
        want_profile(3, -600, 300, 0, 0);
      fork
        frame_and_blank(4);
        begin
          repeat (50) @(posedge clk);
          commit_settings();
        end
      join
    end
    frame_and_blank(4);

    // a core reset leaves every band disabled until the next commit
    wait_quiet();
    core_reset(rst_length);
    repeat (200) @(posedge clk);
    frame_and_blank(4);
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(64, 20);
    want_ctrl(4'h9, 1'b1, 1'b0);
    commit_settings();
    frame_and_blank(4);
    frame_and_blank(4);
    wait_quiet();
    check_results();
    check_status();
  endtask

  // window grids

  task automatic grid_frame(int beats, int lines, int x0, int wb, int y0, int h, int nx, int ny);
    want_grid(x0, wb, y0, h, nx, ny);
    fork
      send_frame();
      begin
        repeat (30) @(posedge clk);
        commit_settings();
      end
    join
    idle(blank_for(frame_gen[(frames_started - 1) % RING], 4));
    reset_plan();
    plan_beats = beats;
    plan_lines = lines;
  endtask

  task automatic run_windows();
    start_engine(64, 18);
    stat_mode = 1;
    lens_mode = 0;
    reset_plan();
    plan_beats = 64;
    plan_lines = 18;
    grid_frame(64, 18, 0, 4, 0, 1, 16, 16);
    grid_frame(128, 34, 0, 8, 1, 2, 16, 16);
    grid_frame(96, 24, 7, 9, 3, 5, 5, 3);
    grid_frame(96, 36, 16, 20, 0, 9, 4, 4);
    grid_frame(96, 22, 0, 16, 2, 4, 6, 5);
    plan_short_line = 6;
    plan_short_beats = 40;
    grid_frame(96, 22, 0, 16, 2, 4, 6, 5);
    plan_short_line = 7;
    plan_short_beats = 72;
    grid_frame(96, 24, 16, 20, 0, 9, 4, 4);
    plan_short_line = 11;
    plan_short_beats = 12;
    grid_frame(96, 20, 16, 20, 0, 9, 4, 4);
    grid_frame(72, 20, 0, 16, 2, 4, 6, 5);
    grid_frame(72, 20, 3, 4, 5, 1, 16, 12);
    grid_frame(64, 20, 60, 4, 19, 1, 1, 1);
    send_frame();
    idle(blank_for(frame_gen[(frames_started - 1) % RING], 4));
    wait_quiet();
    check_results();
    check_status();
  endtask

  // saturation

  task automatic run_saturation();
    start_engine(64, 20);
    want_grid(0, 2051, 0, 64, 1, 1);
    for (int i = 0; i < COEFS; i++) begin
      want_coef(0, i, -2048);
      want_coef(1, i, 2047);
      want_coef(2, i, -2048);
      want_coef(3, i, i == HALF ? 2047 : 0);
    end
    want_band(0, 0, 32767, 32767);
    want_band(1, 0, 32766, 0);
    want_band(2, 15, 32767, 0);
    want_band(3, 1, 0, 32766);
    want_tracker(0, 'h1, 'h1, 32'hFFFF_FFFF, 1, 0, 65535, 100, 0, 0);
    commit_settings();
    stat_mode = 0;
    lens_mode = 0;
    reset_plan();
    plan_beats = 2051;
    plan_lines = 64;
    plan_style = STYLE_FLAT;
    plan_level = 16383;
    frame_and_blank();
    wait_quiet();
    check_results();

    // extremes on small windows
    want_grid(0, 4, 0, 2, 16, 10);
    for (int i = 0; i < COEFS; i++) begin
      want_coef(0, i, i % 2 ? 2047 : -2048);
      want_coef(1, i, i % 2 ? -2048 : 2047);
    end
    want_band(0, 0, 0, 0);
    want_band(1, 3, 32767, 32766);
    want_band(2, 15, 0, 0);
    want_band(3, 0, 100, 32767);
    commit_settings();
    plan_beats = 64;
    plan_lines = 20;
    plan_style = STYLE_CHECKER;
    frame_and_blank();
    plan_style = STYLE_NOISE;
    frame_and_blank();
    frame_and_blank();
    wait_quiet();
    check_results();
    check_status();
  endtask

  // register port

  task automatic run_registers();
    int unmapped [14] = '{'h01C, 'h02C, 'h030, 'h0FC, 'h134, 'h138, 'h13C, 'h220, 'h23C, 'h254, 'h300, 'h400,
                          'h7FC, 'hFFFC};
    int readonly [9] = '{ID, FRAME_COUNT, PD_SAMPLE, FOCUS_LO, FOCUS_HI, SMOOTH_LO, SMOOTH_HI, LENS_STATE,
                         COMMIT};
    logic [31:0] value;
    int mark;

    // reset values
    for (int w = 0; w < 'h100; w++)
      reg_check(w * 4);

    // every banked register, with junk in the unused bits
    for (int w = 0; w < 256; w++)
      if (bank_mask(w * 4) != 0)
        reg_wr(w * 4, random32());
    for (int w = 0; w < 256; w++)
      if (bank_mask(w * 4) != 0)
        reg_check(w * 4 + (w % 4));
    reg_wr(IRQ_ENABLE, 32'hFFFF_FF5A);
    reg_check(IRQ_ENABLE);

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], random32());
      reg_check(unmapped[i]);
    end
    for (int i = COEFS; i < 10; i++) begin
      reg_wr(BAND_BASE + 'h40 * (i % 4) + 4 * i, random32());
      reg_check(BAND_BASE + 'h40 * (i % 4) + 4 * i);
    end
    foreach (readonly[i]) begin
      if (readonly[i] == COMMIT)
        reg_wr(COMMIT, 32'hFFFF_FFFE);
      else
        reg_wr(readonly[i], random32());
      reg_check(readonly[i]);
    end

    // settings for traffic, written through byte addresses with the low bits set
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(64, 20);
    for (int w = 0; w < 256; w++)
      if (bank_mask(w * 4) != 0 && desired[w] != pending[w])
        reg_wr(w * 4 + 3, desired[w]);
    reg_wr(COMMIT, 32'h1);
    repeat (64) @(posedge clk);
    reg_wr(IRQ_ENABLE, 32'h1);
    stat_mode = 1;
    lens_mode = 1;
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank(4);
    wait_quiet();
    check_results();
    check_status();

    // pending is not active until the commit, and the commit waits for the frame end
    want_ctrl(4'h3, 1'b1, 1'b0);
    want_grid(4, 8, 2, 3, 5, 5);
    apply_settings();
    frame_and_blank(4);
    fork
      frame_and_blank(4);
      begin
        repeat (50) @(posedge clk);
        reg_rd(STATUS, value);
        if (!value[18])
          fail("STATUS.frame_in_progress clear inside a frame");
        reg_wr(COMMIT, 32'h1);
        reg_check(COMMIT);
        reg_rd(STATUS, value);
        if (!value[16])
          fail("STATUS.commit_pending clear while a commit waits");
        reg_wr(COMMIT, 32'h0);
        reg_check(COMMIT);
      end
    join
    reg_check(COMMIT);
    frame_and_blank(4);
    wait_quiet();

    // readout busy while the port stalls
    mark = frames_started;
    fork
      send_frame();
      begin
        at_eof(mark, 30);
        stat_mode = 2;
        repeat (10) @(posedge clk);
        reg_rd(STATUS, value);
        if (!value[19])
          fail("STATUS.readout_busy clear during a stalled packet");
        stat_mode = 1;
      end
    join
    idle(blank_for(active_gen, 4));
    wait_quiet();
    check_results();

    // single-bit clears
    reg_wr(IRQ_ENABLE, 32'h82);
    reg_rd(STATUS, value);
    if (value[7:0] !== status_expect)
      fail($sformatf("STATUS[7:0] %02h, expected %02h", value[7:0], status_expect));
    for (int b = 0; b < 8; b++) begin
      reg_wr(STATUS, 32'h1 << b);
      reg_rd(STATUS, value);
      if (value[7:0] !== status_expect)
        fail($sformatf("STATUS[7:0] %02h after clearing bit %0d, expected %02h", value[7:0], b, status_expect));
    end
    repeat (3) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq high with STATUS clear");

    // back-to-back traffic during frames
    fork
      frame_and_blank(4);
      for (int i = 0; i < 40; i++)
        reg_check(i % 2 ? ID : GRID_X + 4 * (i % 3));
    join
    wait_quiet();
    check_results();
    check_status();
  endtask

  // resets in traffic

  task automatic traffic_frame(int reset_kind, int reset_at);
    reset_plan();
    plan_beats = 80;
    plan_lines = 20;
    plan_pd_line = 3;
    plan_pd_value = random32();
    fork
      send_frame();
      begin
        logic [31:0] value;
        repeat (reset_at) @(posedge clk);
        #0.29;
        if (reset_kind != 1)
          fork
            reg_rd(TRK_HOME, value);
          join_none
        repeat (3) @(posedge reg_clk);
        #0.41;
        case (reset_kind)
          0: register_reset(reg_rst_length);
          1: begin
            fork
              pd_offer(32'h7777_1111);
            join_none
            @(posedge clk);
            #0.17;
            core_reset(rst_length);
          end
          default: fork
            core_reset(rst_length);
            register_reset(reg_rst_length);
          join
        endcase
        reg_check(reset_kind == 0 ? CTRL : ID);
      end
    join
  endtask

  task automatic run_resets();
    int mark;
    start_engine(80, 20);
    stat_mode = 1;
    lens_mode = 1;
    reset_plan();
    plan_beats = 80;
    plan_lines = 20;
    frame_and_blank(4);

    // register-port reset alone, in a frame and in a transfer
    traffic_frame(0, 700);
    idle(blank_for(active_gen, 4));
    frame_and_blank(4);
    wait_quiet();
    for (int w = 0; w < 256; w++)
      if (bank_mask(w * 4) != 0)
        reg_check(w * 4);
    check_results();
    check_status();

    // core reset alone, in a frame
    traffic_frame(1, 900);
    idle(300);
    reg_check(CTRL);
    reg_check(FRAME_COUNT);
    check_results();
    check_status();
    for (int w = 0; w < 256; w++)
      desired[w] = pending[w];
    want_default(80, 20);
    commit_settings();
    frame_and_blank(4);

    // core reset alone, in a packet
    mark = frames_started;
    fork
      send_frame();
      begin
        at_eof(mark, 40);
        #0.33;
        core_reset(rst_length);
        reg_check(ID);
      end
    join
    idle(300);
    wait_quiet();
    check_status();
    commit_settings();
    frame_and_blank(4);

    // both together
    traffic_frame(2, 500);
    idle(300);
    check_results();
    check_status();
    want_default(80, 20);
    want_ctrl(4'h7, 1'b1, 1'b0);
    commit_settings();
    frame_and_blank(4);
    frame_and_blank(4);
    wait_quiet();
    check_results();
    check_status();

    // test mode passes rst_n straight to the core, without the synchronizer edges
    @(posedge clk);
    #0.05;
    test_mode = 1'b1;
    repeat (6) @(posedge clk);
    #0.05;
    if (pd_ready !== 1'b1)
      fail("test_mode with rst_n high holds the core in reset");
    #0.3;
    rst_n = 1'b0;
    core_reset_model();
    @(posedge clk);
    #0.05;
    if (pd_ready !== 1'b0)
      fail("test_mode: pd_ready still high at the first clk edge after rst_n falls");
    repeat (40) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    core_release_model();
    @(posedge clk);
    #0.05;
    if (pd_ready !== 1'b1)
      fail("test_mode: pd_ready still low at the first clk edge after rst_n rises");
    reg_check(CTRL);
    reg_check(FRAME_COUNT);
    reg_check(LENS_STATE);
    test_mode = 1'b0;
    core_reset(rst_length);
    repeat (80) @(posedge clk);
    reg_check(ID);
    check_status();
  endtask

  // a reset in each cycle of a register transfer

  task automatic run_reset_cycles();
    logic [31:0] mask = bank_mask(CTRL);
    int late_acks = 0;

    for (int k = 0; k < 48; k++) begin
      bit write = k % 2 == 0;
      logic [31:0] old_value = random32() & mask | 32'h1;
      logic [31:0] new_value = (random32() & mask) ^ 32'h2;
      logic [31:0] value;
      logic [31:0] readback;
      realtime release_time = 0;
      realtime ack_time;
      bit done;

      reg_wr(CTRL, old_value);
      fork
        begin
          reg_access(write, CTRL, new_value, value);
          done = !reg_aborted;
          ack_time = reg_ack_time;
        end
        begin
          wait (reg_req);
          repeat (k) @(posedge clk);
          #(0.13 * (k % 7) + 0.031);
          core_reset(rst_length);
          release_time = $realtime;
        end
      join
      if (!done)
        fail($sformatf("core reset %0d cycles into a transfer aborted it", k));
      reg_rd(CTRL, readback);
      if (ack_time < release_time) begin
        if (!write && value !== old_value)
          fail($sformatf("read acknowledged before the reset ended returns %08h, expected %08h", value, old_value));
        if (readback !== 32'h0)
          fail($sformatf("CTRL %08h after a core reset, expected 0", readback));
      end else begin
        if (!write && value !== 32'h0)
          fail($sformatf("read held over a core reset returns %08h, expected 0", value));
        if (readback !== (write ? new_value : 32'h0))
          fail($sformatf("CTRL %08h after a write held over a core reset, expected %08h", readback,
                         write ? new_value : 32'h0));
      end
      pending[CTRL >> 2] = readback;
      repeat (pick(0, 5)) @(posedge clk);
    end

    for (int k = 0; k < 48; k++) begin
      bit write = k % 2 == 0;
      logic [31:0] old_value = random32() & mask;
      logic [31:0] new_value = (random32() & mask) | 32'h100;
      logic [31:0] value;
      logic [31:0] readback;

      reg_wr(CTRL, old_value);
      fork
        reg_access(write, CTRL, new_value, value);
        begin
          wait (reg_req);
          repeat (k) @(posedge clk);
          #(0.11 * (k % 5) + 0.029);
          register_reset(reg_rst_length);
        end
      join
      reg_rd(CTRL, readback);
      if (readback !== old_value && !(write && readback === new_value))
        fail($sformatf("CTRL %08h after a register-port reset in a transfer, expected %08h%s", readback,
                       old_value, write ? $sformatf(" or %08h", new_value) : ""));
      pending[CTRL >> 2] = readback;
      repeat (pick(0, 5)) @(posedge clk);
    end

    // The register-port side runs normally at the two reg_clk edges after reg_rst_n falls, so an
    // acknowledge due at one of them must still rise. The request is dropped before the release to
    // keep it from being performed again.
    for (int k = 0; k < 8; k++) begin
      bit acked;
      @(posedge reg_clk);
      #0.05;
      reg_write = 1'b0;
      reg_addr = 16'(ID);
      reg_req = 1'b1;
      reg_outstanding = 1'b1;
      repeat (k + 1) @(posedge reg_clk);
      #0.41;
      acked = reg_ack;
      reg_rst_n = 1'b0;
      for (int e = 1; e <= 2; e++) begin
        @(posedge reg_clk);
        #0.05;
        if (reg_ack && !acked) begin
          late_acks++;
          if (reg_rdata !== ID_VALUE)
            fail($sformatf("late acknowledge of an ID read returns %08h, expected %08h", reg_rdata, ID_VALUE));
        end
        acked |= reg_ack;
      end
      reg_req = 1'b0;
      reg_outstanding = 1'b0;
      #(reg_rst_length);
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
    end
    if (late_acks == 0)
      fail("no reg_ack rose at the reg_clk edges before a register-port reset took effect");

    reg_check(ID);
    check_status(8'h02);
  endtask

  // statistics and lens stalls across two frame ends

  task automatic run_overrun();
    int held;
    int mark;
    start_engine(64, 20);
    want_grid(0, 16, 0, 5, 4, 4);
    commit_settings();
    stat_mode = 0;
    lens_mode = 0;
    reset_plan();
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank();
    wait_quiet();
    check_status();

    // statistics stall: frame N truncated, N+1 dropped, its phase-detect latch still taken
    plan_trunc = 1;
    mark = frames_started;
    fork
      send_frame();
      begin
        at_eof(mark, 0);
        stat_mode = 2;
      end
    join
    idle(120);
    reset_plan();
    plan_beats = 64;
    plan_lines = 20;
    plan_drop = 1'b1;
    plan_pd_line = 4;
    plan_pd_value = {16'd60000, 16'd500};
    send_frame();
    idle(120);
    reg_check(PD_SAMPLE);
    stat_mode = 0;
    idle(300);
    reset_plan();
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank();
    wait_quiet();
    reg_check(PD_SAMPLE);
    check_results();
    check_status();

    // lens stall: the position of frame M stays offered, M+1 and M+2 skip
    frame_and_blank();
    wait_quiet();
    lens_mode = 2;
    frame_and_blank();
    wait_until(cycle + 50);
    held = lens_position;
    if (!lens_valid)
      fail("no lens position offered while the lens port stalls");
    frame_and_blank();
    frame_and_blank();
    check_results();
    if (lens_position !== 16'(held) || !lens_valid)
      fail("lens position changed during the stall");
    lens_mode = 0;
    frame_and_blank();
    wait_quiet();
    check_results();
    check_status();

    // frame ends while the tracker runs on the previous trailer
    for (int i = 0; i < 2; i++)
      trailer_before_end(i == 0 ? 5 : 10);
    frame_and_blank();
    wait_quiet();
    check_results();
    check_status();
  endtask

  // The trailer of one frame is held on the port and taken about lead cycles before the next frame's
  // end event, whose grid ends on the pix_eof beat. The tracker counts as busy for 14 cycles after a
  // trailer, so that frame must be dropped.
  task automatic trailer_before_end(int lead);
    int mark;
    stat_mode = 3;
    reset_plan();
    plan_beats = 64;
    plan_lines = 20;
    frame_and_blank();
    if (!(stat_valid && stat_last))
      fail("bench: no trailer held on the port");
    mark = frames_started;
    plan_drop = 1'b1;
    fork
      send_frame();
      begin
        at_eof(mark, 19 - lead);
        stat_mode = 0;
      end
    join
    plan_drop = 1'b0;
    idle(300);
    wait_quiet();
  endtask

  // main
  initial begin
    string text;
    int seed = 1;
    int period_ps;
    realtime limit_ns = 2_000_000;

    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = {32'(seed) ^ 32'h5DEE_CE66, 32'(seed) * 32'h0019_660D + 32'h3C6E_F35F};
    period_ps = int'(period_ns * 1000.0);
    rst_length = ((32 * period_ps > 32000) ? 32 * period_ps : 32000) / 1000.0 + 0.05;
    reg_rst_length = ((36 * period_ps > 32000) ? 36 * period_ps : 32000) / 1000.0 + 0.05;

    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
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
    join_none

    case (test_name)
      "workload": limit_ns = 200_000;
      "saturation": limit_ns = 600_000;
      default: limit_ns = 300_000;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    for (int w = 0; w < 256; w++) begin
      pending[w] = '0;
      desired[w] = '0;
    end
    for (int s = 0; s < RING; s++)
      frame_state[s] = SLOT_FREE;

    // Every register, memory word and output may start at any value (the gate-level runs start from
    // random states), so both resets are asserted at time zero for their minimum lengths and no output
    // is judged until 8 cycles after the release.
    power_on();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "commit": run_commit();
      "backpressure": run_backpressure();
      "phase_detect": run_phase_detect();
      "bands": run_bands();
      "windows": run_windows();
      "saturation": run_saturation();
      "registers": run_registers();
      "resets": run_resets();
      "reset_cycles": run_reset_cycles();
      "overrun": run_overrun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_model();
    #(reg_rst_length + 0.37);
    rst_n = 1'b1;
    #0.61;
    reg_rst_n = 1'b1;
    core_release_model();
    repeat (8) @(posedge clk);
    armed = 1'b1;
  endtask

  task automatic finish_run();
    $display("checked %0d packets with %0d records, %0d lens positions, %0d truncated, %0d dropped, %0d not measured",
             packets_checked, records_checked, lens_checked, seen_truncated, frames_dropped, seen_not_measured);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

endmodule
