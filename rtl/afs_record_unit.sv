module afs_record_unit
  import afs_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  // span end from the span controller
  input  logic                          record_strobe,
  input  logic                          address_empty,
  input  logic [8:0]                    address_data,
  output logic                          address_pop,

  // band span sum from lane 3
  input  logic                          sum_valid,
  input  logic [SUM_ENERGY_BITS-1:0]    sum_energy,
  input  logic [SUM_COUNT_BITS-1:0]     sum_count,

  // memory port
  output logic                          memory_request,
  output logic                          memory_write,
  output logic [7:0]                    memory_address,
  output logic [63:0]                   memory_write_data,
  input  logic [63:0]                   memory_read_data,

  output logic                          busy
);

  logic                          read_issue;
  logic                          read_q;
  logic                          add_q;
  logic                          read_first_q;
  logic                          add_first_q;
  logic [7:0]                    read_address_q;
  logic [7:0]                    add_address_q;

  logic [RECORD_ENERGY_BITS-1:0] old_energy;
  logic [RECORD_COUNT_BITS-1:0]  old_count;
  logic [RECORD_ENERGY_BITS:0]   energy_total;
  logic [RECORD_COUNT_BITS:0]    count_total;
  logic [RECORD_ENERGY_BITS-1:0] energy_next;
  logic [RECORD_COUNT_BITS-1:0]  count_next;

  logic                          update_enable;
  logic                          update_clk;

  assign read_issue = record_strobe && !address_empty;
  assign address_pop = read_issue;

  // update clock
  // The strobe stands in for the read issue, which keeps the FIFO's empty flag off the enable.
  assign update_enable = record_strobe || read_q || add_q;

  afs_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // read, add, write pipeline
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_q <= 1'b0;
      add_q <= 1'b0;
    end else begin
      read_q <= read_issue;
      add_q <= read_q;
    end
  end

  always_ff @(posedge update_clk) begin
    if (read_issue) begin
      read_first_q <= address_data[8];
      read_address_q <= address_data[7:0];
    end
    add_first_q <= read_first_q;
    add_address_q <= read_address_q;
  end

  // saturating add
  // the first line of a window row adds to zero instead of the stored record. No pass clears
  // the memory between frames.
  assign old_energy = add_first_q ? '0 : memory_read_data[RECORD_ENERGY_BITS-1:0];
  assign old_count = add_first_q ? '0 : memory_read_data[63:RECORD_ENERGY_BITS];
  assign energy_total = {1'b0, old_energy} + (RECORD_ENERGY_BITS+1)'(sum_energy);
  assign count_total = {1'b0, old_count} + (RECORD_COUNT_BITS+1)'(sum_count);
  assign energy_next = energy_total[RECORD_ENERGY_BITS] ? '1 : energy_total[RECORD_ENERGY_BITS-1:0];
  assign count_next = count_total[RECORD_COUNT_BITS] ? '1 : count_total[RECORD_COUNT_BITS-1:0];

  // memory port registers
  // the read and the write of one span are two cycles apart and span ends at least four. The
  // one address register therefore never serves two accesses at once.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_request <= read_issue || (add_q && sum_valid);
      memory_write <= add_q && sum_valid;
    end
  end

  always_ff @(posedge update_clk) begin
    if (read_issue) begin
      memory_address <= address_data[7:0];
    end else if (add_q) begin
      memory_address <= add_address_q;
    end
  end

  always_ff @(posedge update_clk) begin
    if (add_q) begin
      memory_write_data <= {count_next, energy_next};
    end
  end

  // the write is left out of busy, which puts the frame end on the edge that writes the last
  // record.
  assign busy = read_q || add_q;

endmodule
