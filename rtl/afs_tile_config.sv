module afs_tile_config
  import afs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic write,
  input  logic [3:0] address,
  input  logic [14:0] data,
  output logic [COEFS-1:0][COEF_BITS-1:0] coefficient,
  output logic [3:0] shift,
  output logic [14:0] coring,
  output logic [14:0] threshold
);

  localparam logic [3:0] SHIFT_ADDRESS = 4'd10;
  localparam logic [3:0] CORING_ADDRESS = 4'd11;
  localparam logic [3:0] THRESHOLD_ADDRESS = 4'd12;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient <= '0;
      shift <= '0;
      coring <= '0;
      threshold <= '0;
    end else if (write) begin
      for (int i = 0; i < COEFS; i++) begin
        if (address == 4'(i)) begin
          coefficient[i] <= data[COEF_BITS-1:0];
        end
      end
      if (address == SHIFT_ADDRESS) begin
        shift <= data[3:0];
      end
      if (address == CORING_ADDRESS) begin
        coring <= data[14:0];
      end
      if (address == THRESHOLD_ADDRESS) begin
        threshold <= data[14:0];
      end
    end
  end

endmodule
