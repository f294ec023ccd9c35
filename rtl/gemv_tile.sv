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

  logic                  core_rst_sync;
  logic                  core_rst_n;
  logic                  reg_rst_sync;
  logic                  reg_rst_n_q;

  logic                  run;
  logic                  wfill_armed;
  logic                  act_armed;
  logic [3:0]            last_block;
  logic [1:0]            batch_log2;
  logic                  ops_waiting;

  logic                  request_level;
  logic                  hold_we;
  logic [15:0]           hold_addr;
  logic [31:0]           hold_wdata;
  logic                  busy_level;
  logic                  ack_level;
  logic [31:0]           rdata_hold;

  logic                  rb_req;
  logic                  rb_we;
  logic [11:0]           rb_addr;
  logic [31:0]           rb_wdata;
  logic                  rb_ack;
  logic [31:0]           rb_rdata;

  logic [1:0]            loaded;
  logic                  fill_release;
  logic                  release_pair;
  logic [SLICES-1:0]     fill_valid;
  logic                  fill_pair;
  logic [7:0]            fill_addr;
  logic [255:0]          fill_data;

  logic                  read_valid;
  logic [2:0]            read_token;
  logic [5:0]            read_beat;
  logic [1:0]            read_pick;
  logic [7:0]            act0;
  logic [7:0]            act1;
  logic                  batch_ready;

  logic                  busy;
  logic                  op_start;
  logic                  op_done;
  logic                  op_batch8;
  logic                  part_credit;

  logic                  cmd_valid;
  logic [7:0]            cmd_addr;
  logic [7:0]            cmd_act0;
  logic [7:0]            cmd_act1;
  logic                  cmd_first;
  logic                  cmd_last;
  logic                  cmd_pair;

  logic [SLICES-1:0]     part_valid;
  logic [SLICES*32-1:0]  part_data;

  // synchronize and register the core reset
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync;
  end

  // synchronize and register the register-clock reset
  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (reg_rst_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst_n_q <= reg_rst_sync;
  end

  // register port
  top_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (reg_rst_n_q),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .busy_level    (busy_level),
    .ack_level     (ack_level),
    .rdata_hold    (rdata_hold)
  );

  top_reg_core u_reg_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request_level (request_level),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .busy_level    (busy_level),
    .ack_level     (ack_level),
    .rdata_hold    (rdata_hold),
    .rb_req        (rb_req),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack),
    .rb_rdata      (rb_rdata),
    .run           (run),
    .wfill_armed   (wfill_armed),
    .act_armed     (act_armed),
    .last_block    (last_block),
    .batch_log2    (batch_log2),
    .ops_waiting   (ops_waiting),
    .busy          (busy),
    .op_start      (op_start),
    .op_done       (op_done)
  );

  // sequencer
  top_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .ops_waiting  (ops_waiting),
    .last_block   (last_block),
    .batch_log2   (batch_log2),
    .loaded       (loaded),
    .batch_ready  (batch_ready),
    .part_credit  (part_credit),
    .fill_release (fill_release),
    .release_pair (release_pair),
    .read_valid   (read_valid),
    .read_token   (read_token),
    .read_beat    (read_beat),
    .read_pick    (read_pick),
    .act0         (act0),
    .act1         (act1),
    .busy         (busy),
    .op_start     (op_start),
    .op_done      (op_done),
    .op_batch8    (op_batch8),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_act0     (cmd_act0),
    .cmd_act1     (cmd_act1),
    .cmd_first    (cmd_first),
    .cmd_last     (cmd_last),
    .cmd_pair     (cmd_pair)
  );

  // activation buffer
  top_act_buffer u_act_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_ready   (act_ready),
    .armed       (act_armed),
    .last_block  (last_block),
    .batch_log2  (batch_log2),
    .read_valid  (read_valid),
    .read_token  (read_token),
    .read_beat   (read_beat),
    .read_pick   (read_pick),
    .act0        (act0),
    .act1        (act1),
    .op_done     (op_done),
    .op_batch8   (op_batch8),
    .batch_ready (batch_ready)
  );

  // weight-fill path
  top_fill_path u_fill_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wfill_valid   (wfill_valid),
    .wfill_data    (wfill_data),
    .wfill_ready   (wfill_ready),
    .armed         (wfill_armed),
    .last_block    (last_block),
    .release_valid (fill_release),
    .release_pair  (release_pair),
    .loaded        (loaded),
    .slice_valid   (fill_valid),
    .slice_pair    (fill_pair),
    .slice_addr    (fill_addr),
    .slice_data    (fill_data)
  );

  // MAC slices, west to east
  mac_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_act0    (cmd_act0),
    .cmd_act1    (cmd_act1),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .cmd_pair    (cmd_pair),
    .wfill_valid (fill_valid[0]),
    .wfill_pair  (fill_pair),
    .wfill_addr  (fill_addr),
    .wfill_data  (fill_data),
    .part_valid  (part_valid[0]),
    .part_data   (part_data[31:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  mac_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_act0    (cmd_act0),
    .cmd_act1    (cmd_act1),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .cmd_pair    (cmd_pair),
    .wfill_valid (fill_valid[1]),
    .wfill_pair  (fill_pair),
    .wfill_addr  (fill_addr),
    .wfill_data  (fill_data),
    .part_valid  (part_valid[1]),
    .part_data   (part_data[63:32]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  mac_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_act0    (cmd_act0),
    .cmd_act1    (cmd_act1),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .cmd_pair    (cmd_pair),
    .wfill_valid (fill_valid[2]),
    .wfill_pair  (fill_pair),
    .wfill_addr  (fill_addr),
    .wfill_data  (fill_data),
    .part_valid  (part_valid[2]),
    .part_data   (part_data[95:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  mac_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_act0    (cmd_act0),
    .cmd_act1    (cmd_act1),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .cmd_pair    (cmd_pair),
    .wfill_valid (fill_valid[3]),
    .wfill_pair  (fill_pair),
    .wfill_addr  (fill_addr),
    .wfill_data  (fill_data),
    .part_valid  (part_valid[3]),
    .part_data   (part_data[127:96]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // ring engine
  ring_engine u_ring (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .part_valid      (part_valid),
    .part_data       (part_data),
    .part_credit     (part_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hdr     (ring_in_hdr),
    .ring_in_data    (ring_in_data),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hdr    (ring_out_hdr),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // The layout flow stitches the top's own chains 20 to 23.
  assign scan_out[23:20] = 4'b0000;

endmodule
