// Ring engine

module ring_engine
  import gemv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // partials from the slices
  input  logic [SLICES-1:0]     part_valid,
  input  logic [SLICES*32-1:0]  part_data,
  output logic                  part_credit,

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

  // result
  output logic                  res_valid,
  output logic [FLIT_BITS-1:0]  res_data,
  input  logic                  res_ready,

  // register bus
  input  logic                  rb_req,
  input  logic                  rb_we,
  input  logic [11:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack,
  output logic [31:0]           rb_rdata,

  // scan
  input  logic                  scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

endmodule
