module afs_tile_flags #(
  parameter int DELAY = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic in_span,
  input  logic span_first,
  input  logic span_last,
  output logic [DELAY-1:0] in_span_line,
  output logic in_span_aligned,
  output logic span_first_aligned,
  output logic span_last_aligned
);

  logic [DELAY-1:0] in_span_delay;
  logic [DELAY-1:0] span_first_delay;
  logic [DELAY-1:0] span_last_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_span_delay <= '0;
      span_first_delay <= '0;
      span_last_delay <= '0;
    end else begin
      in_span_delay <= {in_span_delay[DELAY-2:0], in_span};
      span_first_delay <= {span_first_delay[DELAY-2:0], span_first};
      span_last_delay <= {span_last_delay[DELAY-2:0], span_last};
    end
  end

  assign in_span_line = in_span_delay;
  assign in_span_aligned = in_span_delay[DELAY-1];
  assign span_first_aligned = span_first_delay[DELAY-1];
  assign span_last_aligned = span_last_delay[DELAY-1];

endmodule
