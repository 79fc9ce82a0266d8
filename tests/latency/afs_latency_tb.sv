`timescale 1ns/1ps

module afs_latency_tb;
  import afs_pkg::*;

  localparam real CLK_PERIOD = 0.909;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam int LINE_GAP = 8;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_COMMIT = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_GRID_X = 16'h020;
  localparam logic [15:0] ADDR_GRID_Y = 16'h024;
  localparam logic [15:0] ADDR_GRID_N = 16'h028;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 pix_valid = 1'b0;
  logic                 pix_sof = 1'b0;
  logic                 pix_sol = 1'b0;
  logic                 pix_eol = 1'b0;
  logic                 pix_eof = 1'b0;
  logic [BEAT_BITS-1:0] pix_data = '0;
  logic                 pd_valid = 1'b0;
  logic [31:0]          pd_data = '0;
  logic                 pd_ready;
  logic                 stat_valid;
  logic [63:0]          stat_data;
  logic                 stat_last;
  logic                 stat_ready = 1'b1;
  logic                 lens_valid;
  logic [15:0]          lens_position;
  logic                 lens_ready = 1'b1;
  logic                 reg_clk = 1'b0;
  logic                 reg_rst_n = 1'b0;
  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 irq;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  afs_top dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // grid of the scenario
  int grid_x0;
  int grid_wb;
  int grid_nx;
  int grid_y0;
  int grid_h;
  int grid_ny;
  logic [BANDS-1:0] band_enable;

  typedef struct {
    int edge_index;
    int address;
  } span_t;

  span_t pending [BANDS][$];

  int limit = 24;
  int edge_count = 0;
  int span_address = -1;
  int spans_ended = 0;
  int spans_written = 0;
  int latency_max = 0;
  int scenario_max = 0;
  int errors = 0;
  int late_spans = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // record writes
  // The write is taken at the edge where the memory sees ce_in and we_in, so the pins are
  // read before that edge's updates land.
  logic [BANDS-1:0] write_strobe;
  logic [7:0]       write_address [BANDS];

  assign write_strobe[0] = dut.u_sram_b0.u_memory.ce_in & dut.u_sram_b0.u_memory.we_in;
  assign write_strobe[1] = dut.u_sram_b1.u_memory.ce_in & dut.u_sram_b1.u_memory.we_in;
  assign write_strobe[2] = dut.u_sram_b2.u_memory.ce_in & dut.u_sram_b2.u_memory.we_in;
  assign write_strobe[3] = dut.u_sram_b3.u_memory.ce_in & dut.u_sram_b3.u_memory.we_in;
  assign write_address[0] = dut.u_sram_b0.u_memory.addr_in;
  assign write_address[1] = dut.u_sram_b1.u_memory.addr_in;
  assign write_address[2] = dut.u_sram_b2.u_memory.addr_in;
  assign write_address[3] = dut.u_sram_b3.u_memory.addr_in;

  always @(posedge clk) begin
    span_t span;
    int latency;

    // span ends at the input port
    if (pix_valid === 1'b1 && span_address >= 0) begin
      spans_ended++;
      for (int band = 0; band < BANDS; band++) begin
        if (band_enable[band]) begin
          pending[band].push_back('{edge_index: edge_count, address: span_address});
        end
      end
    end

    for (int band = 0; band < BANDS; band++) begin
      if ($isunknown(write_strobe[band]) && rst_n === 1'b1) begin
        $display("band %0d: unknown write strobe at edge %0d", band, edge_count);
        errors++;
      end else if (write_strobe[band] === 1'b1) begin
        if (pending[band].size() == 0) begin
          $display("band %0d: write to %0d at edge %0d with no span pending", band,
                   write_address[band], edge_count);
          errors++;
        end else begin
          span = pending[band].pop_front();
          latency = edge_count - span.edge_index;
          spans_written++;
          if (write_address[band] !== 8'(span.address)) begin
            $display("band %0d: span of window %0d (edge %0d) written to %0d at edge %0d", band,
                     span.address, span.edge_index, write_address[band], edge_count);
            errors++;
          end
          if (latency > latency_max) latency_max = latency;
          if (latency > scenario_max) scenario_max = latency;
          if (latency > limit) late_spans++;
          if (latency > limit && late_spans <= 8) begin
            $display("band %0d: window %0d written %0d cycles after its last beat", band,
                     span.address, latency);
          end
        end
      end

      // missing writes
      if (pending[band].size() > 0 && edge_count - pending[band][0].edge_index > limit + 64) begin
        span = pending[band].pop_front();
        $display("band %0d: span of window %0d (edge %0d) never written", band, span.address,
                 span.edge_index);
        errors++;
      end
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
      $display("register access to %h never acknowledged", address);
      errors++;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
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

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // reset and settings
  task automatic configure(input int x0, input int wb, input int nx, input int y0, input int h,
                           input int ny, input logic [BANDS-1:0] bands);
    logic [31:0] status;
    int polls = 0;

    grid_x0 = x0;
    grid_wb = wb;
    grid_nx = nx;
    grid_y0 = y0;
    grid_h = h;
    grid_ny = ny;
    band_enable = bands;

    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (48) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    register_write(ADDR_CTRL, {22'd0, 1'b0, 1'b0, 4'd0, bands});
    register_write(ADDR_GRID_X, {5'd0, 11'(wb - 4), 5'd0, 11'(x0)});
    register_write(ADDR_GRID_Y, {3'd0, 13'(h - 1), 3'd0, 13'(y0)});
    register_write(ADDR_GRID_N, {20'd0, 4'(ny - 1), 4'd0, 4'(nx - 1)});
    register_write(ADDR_COMMIT, 32'd1);

    // loader done, then a flush of the tile pipeline
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while ((status[16] || status[17]) && polls < 50);
    if (status[16] || status[17]) begin
      $display("settings copy or loader still busy after %0d polls", polls);
      errors++;
    end
    repeat (64) @(negedge clk);
  endtask

  // pixel stream
  task automatic send_frame(input int beats, input int lines, input int frame_gap);
    int row;
    int column;

    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < beats; x++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_sof = x == 0 && y == 0;
        pix_sol = x == 0;
        pix_eol = x == beats - 1;
        pix_eof = x == beats - 1 && y == lines - 1;
        pix_data = {$urandom, $urandom};
        span_address = -1;
        if (y >= grid_y0 && y < grid_y0 + grid_ny * grid_h &&
            x >= grid_x0 && x < grid_x0 + grid_nx * grid_wb &&
            (x - grid_x0) % grid_wb == grid_wb - 1) begin
          row = (y - grid_y0) / grid_h;
          column = (x - grid_x0) / grid_wb;
          span_address = 16 * row + column;
        end
      end
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_sol = 1'b0;
      pix_eol = 1'b0;
      pix_eof = 1'b0;
      pix_data = '0;
      span_address = -1;
      repeat (LINE_GAP - 1 + (y % 3) * 5) @(negedge clk);
    end
    repeat (frame_gap) @(negedge clk);
  endtask

  task automatic run_scenario(input string name, input int beats, input int lines,
                              input int x0, input int wb, input int nx, input int y0, input int h,
                              input int ny, input logic [BANDS-1:0] bands, input int frames);
    int ended_before = spans_ended;
    int written_before = spans_written;
    int frame_gap = 4 * nx * ny + 96;

    scenario_max = 0;
    configure(x0, wb, nx, y0, h, ny, bands);
    repeat (frames) send_frame(beats, lines, frame_gap);

    for (int band = 0; band < BANDS; band++) begin
      if (pending[band].size() > 0) begin
        $display("band %0d: %0d spans never written", band, pending[band].size());
        errors++;
        pending[band].delete();
      end
    end
    $display("%s: %0d spans, %0d writes, latency %0d cycles", name, spans_ended - ended_before,
             spans_written - written_before, scenario_max);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    $display("TAPS %0d, latency limit %0d cycles", TAPS, limit);

    // minimum width, back to back, last window at the line end, grid on the last line
    run_scenario("minimum", 64, 16, 0, 4, 16, 0, 1, 16, 4'b1111, 2);

    // taller windows, read-modify-write on later lines
    run_scenario("offset", 33, 14, 3, 6, 5, 2, 3, 4, 4'b1111, 2);

    // grid inside the line, two bands
    run_scenario("partial", 100, 32, 7, 9, 7, 0, 2, 16, 4'b1010, 1);

    // one window filling a short line on the frame's last line
    run_scenario("single", 4, 3, 0, 4, 1, 2, 1, 1, 4'b0100, 3);

    if (spans_written == 0) begin
      $display("no record write seen");
      errors++;
    end

    $display("FIGURE latency_cycles %0d", latency_max);
    if (errors > 0 || latency_max > limit) begin
      $error("LATENCY FAIL: %0d errors, %0d writes late, latency %0d cycles, limit %0d", errors,
             late_spans, latency_max, limit);
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
