`timescale 1ns/1ps

// Share of clock edges at which each of the top's clock gates has its enable high, in the
// testbench's workload run, counted from the first edge to the last, reset included. These are the
// shares that the choice of the top's gates rests on (run record Release 1.1 power, the top's
// gates). The tiles' gates are counted by afs_gate_shares; the probe leaves them out.

module afs_top_gate_share (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  longint high = 0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1)
      high++;
  end

  function automatic bit in_tile(string path);
    string key = ".u_tile_";
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  final begin
    string path = $sformatf("%m");
    if (!in_tile(path))
      $display("TOP_SHARE %s enable_high=%0d edges=%0d share=%0.2f%%", path, high, edges,
               edges > 0 ? 100.0 * high / edges : 0.0);
  end

endmodule

// the column walk of the span controller has no gate; its registers load at core_rst or beat_line
module afs_top_walk_share (
  input logic clk,
  input logic core_rst,
  input logic beat_line
);

  longint edges = 0;
  longint high = 0;

  always @(posedge clk) begin
    edges++;
    if (core_rst === 1'b1 || beat_line === 1'b1)
      high++;
  end

  final
    $display("TOP_SHARE %m enable_high=%0d edges=%0d share=%0.2f%% (no gate)", high, edges,
             edges > 0 ? 100.0 * high / edges : 0.0);

endmodule

bind afs_clock_gate afs_top_gate_share u_top_gate_share (
  .clk(clk),
  .enable(enable)
);

bind afs_span_control afs_top_walk_share u_column_walk_share (
  .clk(clk),
  .core_rst(core_rst),
  .beat_line(beat_line)
);
