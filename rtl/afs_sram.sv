module afs_sram (
  input  logic        clk,
  input  logic        scan_en,

  // record unit
  input  logic        record_request,
  input  logic        record_write,
  input  logic [7:0]  record_address,
  input  logic [63:0] record_write_data,

  // readout
  input  logic        readout_request,
  input  logic [7:0]  readout_address,

  output logic [63:0] read_data
);

  logic       request;
  logic [7:0] address;

  // port sharing
  // the readout only runs between the frame end and the next span end, and the two never ask
  // in the same cycle. The record unit wins if they do.
  assign request = record_request || readout_request;
  assign address = record_request ? record_address : readout_address;

  fakeram_256x64 u_memory (
    .clk     (clk),
    .ce_in   (request && !scan_en),
    .we_in   (record_request && record_write),
    .addr_in (address),
    .wd_in   (record_write_data),
    .rd_out  (read_data)
  );

endmodule
