// GEMV tile top

module gemv_tile
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ring in
  input  logic                  ring_in_valid,
  input  logic [HDR_BITS-1:0]   ring_in_hdr,
  input  logic [FLIT_BITS-1:0]  ring_in_data,
  output logic                  ring_in_credit,

  // ring out
  output logic                  ring_out_valid,
  output logic [HDR_BITS-1:0]   ring_out_hdr,
  output logic [FLIT_BITS-1:0]  ring_out_data,
  input  logic                  ring_out_credit,

  // weight fill
  input  logic                  wfill_valid,
  input  logic [255:0]          wfill_data,
  output logic                  wfill_ready,

  // activation
  input  logic                  act_valid,
  input  logic [63:0]           act_data,
  output logic                  act_ready,

  // result
  output logic                  res_valid,
  output logic [FLIT_BITS-1:0]  res_data,
  input  logic                  res_ready,

  // register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
