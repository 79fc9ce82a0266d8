`timescale 1ns/1ps

module afs_reset_x_tb;
  import afs_pkg::*;

  localparam real CLK_PERIOD = 0.909;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 44;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_EDGES = 5;
  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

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
  bit core_check = 1'b0;
  bit port_check = 1'b0;

  task automatic report(input string name, input string domain);
    if (errors < 20) begin
      $display("%t: %s unknown at a %s edge", $realtime, name, domain);
    end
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

  initial begin
    logic [31:0] value;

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

    $display("checked %0d clk edges and %0d reg_clk edges", core_checked, port_checked);
    if (core_checked < IDLE_CYCLES || port_checked < 100) begin
      $display("too few edges checked");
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
