// MAC slice

module mac_slice
  import gemv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_addr,
  input  logic [7:0]   cmd_act0,
  input  logic [7:0]   cmd_act1,
  input  logic         cmd_first,
  input  logic         cmd_last,
  input  logic         cmd_pair,

  // weight fill
  input  logic         wfill_valid,
  input  logic         wfill_pair,
  input  logic [7:0]   wfill_addr,
  input  logic [255:0] wfill_data,

  // partials
  output logic         part_valid,
  output logic [31:0]  part_data,

  // scan
  input  logic         scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

endmodule
