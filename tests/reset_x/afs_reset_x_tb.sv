`timescale 1ns/1ps

module afs_reset_x_tb;
  import afs_pkg::*;

  localparam real CLK_PERIOD = 0.909;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 44;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_EDGES = 5;
  localparam int TILE_RESET_EDGES = 2;
  localparam int TILES = BANDS * LANES;
  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  // frame of four short lines with two windows on lines 1 and 2
  localparam int LINES = 4;
  localparam int BEATS = 24;
  localparam int LINE_GAP = 10;
  localparam int WINDOWS = 2;
  localparam int PACKET_BEATS = 2 + BANDS * WINDOWS;
  localparam int PACKET_TIMEOUT = 2000;
  localparam int LOADER_WAIT = 64;
  localparam logic [15:0] LENS_HOME = 16'd2000;
  localparam logic [15:0] LENS_STEP = 16'd64;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 pix_valid;
  logic                 pix_sof;
  logic                 pix_sol;
  logic                 pix_eol;
  logic                 pix_eof;
  logic [BEAT_BITS-1:0] pix_data;
  logic                 pd_valid;
  logic [31:0]          pd_data;
  logic                 pd_ready;
  logic                 stat_valid;
  logic [63:0]          stat_data;
  logic                 stat_last;
  logic                 stat_ready;
  logic                 lens_valid;
  logic [15:0]          lens_position;
  logic                 lens_ready;
  logic                 reg_clk = 1'b0;
  logic                 reg_rst_n;
  logic                 reg_req;
  logic                 reg_write;
  logic [15:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 irq;
  logic                 scan_en;
  logic                 test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  afs_top dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  int errors = 0;
  int core_checked = 0;
  int port_checked = 0;
  int tiles_watched = 0;
  bit core_check = 1'b0;
  bit port_check = 1'b0;
  bit tile_check = 1'b0;

  task automatic report(input string name, input string domain);
    if (errors < 20) begin
      $display("%t: %s unknown at a %s edge", $realtime, name, domain);
    end
    errors++;
  endtask

  task automatic fail(input string text);
    $display("%s", text);
    errors++;
  endtask

  // core outputs
  always @(posedge clk) begin
    if (core_check) begin
      core_checked++;
      if ($isunknown(pd_ready)) report("pd_ready", "clk");
      if ($isunknown(stat_valid)) report("stat_valid", "clk");
      if ($isunknown(stat_last)) report("stat_last", "clk");
      if ($isunknown(lens_valid)) report("lens_valid", "clk");
      if ($isunknown(irq)) report("irq", "clk");
      if (stat_valid === 1'b1 && $isunknown(stat_data)) report("stat_data", "clk");
      if (lens_valid === 1'b1 && $isunknown(lens_position)) report("lens_position", "clk");
    end
  end

  // register port outputs
  always @(posedge reg_clk) begin
    if (port_check) begin
      port_checked++;
      if ($isunknown(reg_ack)) report("reg_ack", "reg_clk");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", "reg_clk");
    end
  end

  // statistics packet and lens position
  int stat_beats = 0;
  int records_nonzero = 0;
  int lens_taken = 0;
  logic [63:0] stat_header = 'x;
  logic [63:0] stat_trailer = 'x;
  logic [15:0] lens_taken_position = 'x;

  always @(posedge clk) begin
    if (stat_valid === 1'b1 && stat_ready === 1'b1) begin
      if (stat_beats == 0) begin
        stat_header = stat_data;
      end else if (stat_last !== 1'b1 && stat_data !== '0) begin
        records_nonzero++;
      end
      if (stat_last === 1'b1) begin
        stat_trailer = stat_data;
      end
      stat_beats++;
    end
    if (lens_valid === 1'b1 && lens_ready === 1'b1) begin
      lens_taken_position = lens_position;
      lens_taken++;
    end
  end

  // register port
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 200);
    if (reg_ack !== 1'b1) begin
      $display("access to %h never acknowledged", address);
      errors++;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 200);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // pixel source
  function automatic logic [PIXEL_BITS-1:0] pixel(input int line, input int position);
    return PIXEL_BITS'(position * position * 7 + line * 1009 + (position % 5) * 2311);
  endfunction

  // Data stays unknown between lines, because the top must force it to zero outside a line.
  task automatic send_frame();
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_sof = line == 0 && beat == 0;
        pix_sol = beat == 0;
        pix_eol = beat == BEATS - 1;
        pix_eof = line == LINES - 1 && beat == BEATS - 1;
        for (int k = 0; k < LANES; k++) begin
          pix_data[k * PIXEL_BITS +: PIXEL_BITS] = pixel(line, LANES * beat + k);
        end
      end
      @(negedge clk);
      {pix_valid, pix_sof, pix_sol, pix_eol, pix_eof} = '0;
      pix_data = 'x;
      repeat (LINE_GAP - 1) @(negedge clk);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int wait_cycles;

    // unknown start
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    {pix_valid, pix_sof, pix_sol, pix_eol, pix_eof} = 'x;
    pix_data = 'x;
    pd_valid = 1'bx;
    pd_data = 'x;
    stat_ready = 1'bx;
    lens_ready = 1'bx;
    {reg_req, reg_write} = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    repeat (5) @(negedge clk);

    // both resets, idle inputs
    // Data buses stay unknown while their valid or request is low, since nothing may depend on them then.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {pix_valid, pix_sof, pix_sol, pix_eol, pix_eof} = '0;
    pd_valid = 1'b0;
    stat_ready = 1'b1;
    lens_ready = 1'b1;
    reg_req = 1'b0;

    // Checks start while the resets are still asserted, once the synchronizers have passed them on.
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        core_check = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge reg_clk);
        port_check = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES + TILE_RESET_EDGES) @(posedge clk);
        tile_check = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES) @(negedge clk);

    // release
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // register reads and a write
    register_access(1'b0, 16'h000, '0, value);
    if (value !== ID_VALUE) begin
      $display("ID read %h", value);
      errors++;
    end
    register_access(1'b1, 16'h010, 32'h0000_00FF, value);
    register_access(1'b0, 16'h00C, '0, value);
    repeat (IDLE_CYCLES) @(negedge clk);

    // grid of two windows of 8 beats from beat 4, on lines 1 and 2
    register_write(16'h020, 32'h0004_0004);
    register_write(16'h024, 32'h0001_0001);
    register_write(16'h028, 32'h0000_0001);

    // every band takes the filter (-1, 2, -1), so all sixteen tiles carry data
    for (int band = 0; band < BANDS; band++) begin
      register_write(16'h120 + 16'(band * 'h40), 32'h0000_0FFF);
      register_write(16'h124 + 16'(band * 'h40), 32'h0000_0002);
    end

    // tracker over both windows
    register_write(16'h204, 32'h0000_0001);
    register_write(16'h208, 32'h0000_0003);
    register_write(16'h20C, 32'h0101_0101);
    register_write(16'h210, 32'({16'd0, LENS_STEP}));
    register_write(16'h214, 32'h0FA0_0064);
    register_write(16'h218, 32'({16'd0, LENS_HOME}));

    // all bands and the tracker, then commit
    register_write(16'h004, 32'h0000_010F);
    register_write(16'h008, 32'h0000_0001);
    repeat (LOADER_WAIT) @(negedge clk);

    // one frame and its packet
    send_frame();
    wait_cycles = 0;
    while ((stat_trailer === 'x || lens_taken == 0) && wait_cycles < PACKET_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    // events of the frame, and the results of the tracker read back
    register_access(1'b0, 16'h00C, '0, status);
    register_access(1'b0, 16'h240, '0, value);
    register_access(1'b0, 16'h244, '0, value);
    register_access(1'b0, 16'h250, '0, value);
    repeat (IDLE_CYCLES) @(negedge clk);

    // packet
    if (stat_beats != PACKET_BEATS) begin
      fail($sformatf("packet of %0d beats, expected %0d", stat_beats, PACKET_BEATS));
    end
    if (stat_header !== {8'h48, 28'd0, 4'd0, 4'd1, 4'hF, 16'd0}) begin
      fail($sformatf("header %h", stat_header));
    end
    if (stat_trailer !== {8'h54, 35'd0, 1'b1, 4'd0, 16'd0}) begin
      fail($sformatf("trailer %h", stat_trailer));
    end
    if (records_nonzero == 0) begin
      fail("every record of the packet is zero");
    end

    // the first run moves up one step from home
    if (lens_taken != 1 || lens_taken_position !== LENS_HOME + LENS_STEP) begin
      fail($sformatf("%0d lens positions taken, last %0d", lens_taken, lens_taken_position));
    end
    if (status !== 32'h0000_0083) begin
      fail($sformatf("STATUS read %h after the frame", status));
    end
    if (irq !== 1'b1) begin
      fail("irq low after the frame");
    end

    $display("checked %0d clk edges and %0d reg_clk edges, the lane sums of %0d tiles, %0d statistics beats",
             core_checked, port_checked, tiles_watched, stat_beats);
    if (core_checked < IDLE_CYCLES || port_checked < 100 || tiles_watched != TILES) begin
      $display("too few edges or tiles checked");
      errors++;
    end
    if (errors > 0) begin
      $error("RESET_X FAIL: %0d unknown outputs or errors", errors);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule

// lane sum ports of every tile
// The tiles' outputs are watched as well, because the loader's writes after the first commit flush a
// tile that missed its reset before any frame, and the top's outputs never show it. The tile
// registers take the reset two edges after the top's, through tile_rst and rst_q.
module afs_reset_x_tile_watch
  import afs_pkg::*;
(
  input logic                       clk,
  input logic                       sum_out_valid,
  input logic [SUM_ENERGY_BITS-1:0] sum_out_energy,
  input logic [SUM_COUNT_BITS-1:0]  sum_out_count
);

  string tile = "";

  always @(posedge clk) begin
    if (afs_reset_x_tb.tile_check) begin
      if (tile == "") begin
        // path without the bench and the watch
        tile = $sformatf("%m");
        tile = tile.substr(15, tile.len() - 17);
        afs_reset_x_tb.tiles_watched++;
      end
      if ($isunknown({sum_out_valid, sum_out_energy, sum_out_count})) begin
        afs_reset_x_tb.report({tile, " lane sum"}, "clk");
      end
    end
  end

endmodule

bind afs_tile afs_reset_x_tile_watch u_reset_x_watch (
  .clk(clk),
  .sum_out_valid(sum_out_valid),
  .sum_out_energy(sum_out_energy),
  .sum_out_count(sum_out_count)
);
