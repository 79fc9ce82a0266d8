module afs_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS:0]   write_pointer_q;
  logic [POINTER_BITS:0]   read_pointer_q;
  logic                    storage_clk;

  // storage
  // every user bounds its own number of entries below the depth, and a push never finds the
  // fifo full.
  afs_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      entry_q[write_pointer_q[POINTER_BITS-1:0]] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  assign pop_data = entry_q[read_pointer_q[POINTER_BITS-1:0]];
  assign empty = write_pointer_q == read_pointer_q;

endmodule
