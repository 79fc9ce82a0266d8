module afs_config_loader
  import afs_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic load_start,

  // active filter settings
  input  logic [BANDS-1:0][COEFS-1:0][COEF_BITS-1:0] act_coefficient,
  input  logic [BANDS-1:0][3:0]                      act_shift,
  input  logic [BANDS-1:0][14:0]                     act_coring,
  input  logic [BANDS-1:0][14:0]                     act_threshold,

  // tile configuration bus
  output logic [BANDS-1:0] cfg_write,
  output logic [3:0]       cfg_address,
  output logic [15:0]      cfg_data,
  output logic             loader_busy
);

  localparam int ITEMS = COEFS + 3;
  localparam logic [3:0] LAST_ITEM = 4'(ITEMS - 1);
  localparam logic [1:0] LAST_BAND = 2'(BANDS - 1);
  localparam logic [3:0] ADDRESS_SHIFT = 4'd10;

  // Hold the first write back after reset until the tiles' own reset pipeline has released,
  // and keep busy after the last write until the tiles have captured it.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic [3:0]  settle_count;
  logic [2:0]  drain_count;
  logic        writing;
  logic [1:0]  band;
  logic [3:0]  item;
  logic [3:0]  item_address;
  logic [15:0] item_data;

  // item select
  always_comb begin
    item_address = item;
    item_data = '0;
    for (int i = 0; i < COEFS; i++) begin
      if (item == 4'(i)) begin
        item_data[COEF_BITS-1:0] = act_coefficient[band][i];
      end
    end
    if (item == 4'(COEFS)) begin
      item_address = ADDRESS_SHIFT;
      item_data[3:0] = act_shift[band];
    end
    if (item == 4'(COEFS + 1)) begin
      item_address = ADDRESS_SHIFT + 4'd1;
      item_data[14:0] = act_coring[band];
    end
    if (item == 4'(COEFS + 2)) begin
      item_address = ADDRESS_SHIFT + 4'd2;
      item_data[14:0] = act_threshold[band];
    end
  end

  // write sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      settle_count <= SETTLE_CYCLES;
      drain_count <= DRAIN_CYCLES;
      writing <= 1'b1;
      band <= '0;
      item <= '0;
      loader_busy <= 1'b1;
      cfg_write <= '0;
      cfg_address <= '0;
      cfg_data <= '0;
    end else begin
      cfg_write <= '0;
      cfg_address <= item_address;
      cfg_data <= item_data;
      if (load_start) begin
        writing <= 1'b1;
        band <= '0;
        item <= '0;
        drain_count <= DRAIN_CYCLES;
        loader_busy <= 1'b1;
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end else if (writing) begin
        cfg_write[band] <= 1'b1;
        if (item == LAST_ITEM) begin
          item <= '0;
          band <= band + 2'd1;
          if (band == LAST_BAND) begin
            writing <= 1'b0;
          end
        end else begin
          item <= item + 4'd1;
        end
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end else begin
        loader_busy <= 1'b0;
      end
    end
  end

endmodule
