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

  logic                  rst_q;
  logic [SLICES-1:0]     part_valid_q;
  logic [SLICES*32-1:0]  part_data_q;
  logic                  beat;
  logic [FLIT_BITS-1:0]  beat_data;

  logic [2:0]            rank;
  logic                  rank_write;
  logic                  tag_write;
  logic [2:0]            write_value;
  logic [2:0]            alloc_tag;

  logic [15:0]           expect_hdr;
  logic [15:0]           held_hdr;
  logic [15:0]           advanced_hdr;
  logic                  advance;
  logic                  head_valid;
  logic                  head_match;
  logic [FLIT_BITS-1:0]  head_data;
  logic                  pop;
  logic                  drop;
  logic [3:0]            entries_used;

  logic                  issue;
  logic [1:0]            add_bank;
  logic [6:0]            add_index;
  logic                  add_result;
  logic                  sum_valid;
  logic [1:0]            sum_bank;
  logic [6:0]            sum_index;
  logic                  sum_result;
  logic [FLIT_BITS-1:0]  sum_data;

  logic                  bypass;
  logic                  send_room;
  logic                  send_busy;
  logic                  send_issue;
  logic [1:0]            head;
  logic [7:0]            sent;
  logic [2:0]            head_k;
  logic [2:0]            head_tag;
  logic [2:0]            head_chunk;
  logic                  head_result;
  logic [3:0]            out_credits;

  logic                  result_push;
  logic                  result_load;
  logic [FLIT_BITS-1:0]  result_data;
  logic                  result_pop;

  logic                  chunk_freed;

  logic [3:0]            read_enable;
  logic [3:0][6:0]       read_addr;
  logic [3:0]            read_enable_q;
  logic [3:0]            write_enable;
  logic [3:0][6:0]       write_addr;
  logic [3:0]            write_beat;
  logic [3:0]            write_held;
  logic                  hold_load;
  logic                  hold_clk;
  logic [FLIT_BITS-1:0]  held_data;
  logic [3:0][FLIT_BITS-1:0] write_data;
  logic [3:0][FLIT_BITS-1:0] read_data;
  logic [3:0][1:0]       read_clk;
  logic [3:0][FLIT_BITS-1:0] bank_data;

  // Register the reset and the partial beats
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      part_valid_q <= '0;
    end else begin
      part_valid_q <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_data_q <= part_data;
  end

  // Write a lane as 0 when its slice sent no beat
  assign beat = |part_valid_q;

  always_comb begin
    for (int lane = 0; lane < SLICES; lane++) begin
      beat_data[32*lane +: 32] = part_data_q[32*lane +: 32] & {32{part_valid_q[lane]}};
    end
  end

  // Receive buffer
  ring_receive_buffer u_receive (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hdr    (ring_in_hdr),
    .ring_in_data   (ring_in_data),
    .ring_in_credit (ring_in_credit),
    .expect_hdr     (expect_hdr),
    .held_hdr       (held_hdr),
    .advanced_hdr   (advanced_hdr),
    .advance        (advance),
    .head_valid     (head_valid),
    .head_match     (head_match),
    .head_data      (head_data),
    .pop            (pop),
    .entries_used   (entries_used)
  );

  // Chunk-bank control
  ring_bank_control u_control (
    .clk          (clk),
    .rst_n        (rst_q),
    .rank_write   (rank_write),
    .tag_write    (tag_write),
    .write_value  (write_value),
    .rank         (rank),
    .alloc_tag    (alloc_tag),
    .beat         (beat),
    .expect_hdr   (expect_hdr),
    .held_hdr     (held_hdr),
    .advanced_hdr (advanced_hdr),
    .advance      (advance),
    .head_valid   (head_valid),
    .head_match   (head_match),
    .pop          (pop),
    .drop         (drop),
    .issue        (issue),
    .add_bank     (add_bank),
    .add_index    (add_index),
    .add_result   (add_result),
    .sum_valid    (sum_valid),
    .sum_bank     (sum_bank),
    .sum_index    (sum_index),
    .bypass       (bypass),
    .send_room    (send_room),
    .send_issue   (send_issue),
    .head         (head),
    .sent         (sent),
    .head_k       (head_k),
    .head_tag     (head_tag),
    .head_chunk   (head_chunk),
    .head_result  (head_result),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_beat   (write_beat),
    .write_held   (write_held),
    .hold_load    (hold_load),
    .chunk_freed  (chunk_freed),
    .part_credit  (part_credit)
  );

  // Keep a write-back that a beat delays by one cycle
  clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (hold_load | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= sum_data;
  end

  // Macro pairs, lanes 0 and 1 in the low macro and lanes 2 and 3 in the high one
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (write_beat[p]) begin
        write_data[p] = beat_data;
      end else if (write_held[p]) begin
        write_data[p] = held_data;
      end else begin
        write_data[p] = sum_data;
      end
    end
  end

  regfile_128x64 u_bank0_low (
    .clk   (clk),
    .read  (read_enable[0]),
    .raddr (read_addr[0]),
    .rdata (read_data[0][63:0]),
    .write (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0][63:0])
  );

  regfile_128x64 u_bank0_high (
    .clk   (clk),
    .read  (read_enable[0]),
    .raddr (read_addr[0]),
    .rdata (read_data[0][127:64]),
    .write (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0][127:64])
  );

  regfile_128x64 u_bank1_low (
    .clk   (clk),
    .read  (read_enable[1]),
    .raddr (read_addr[1]),
    .rdata (read_data[1][63:0]),
    .write (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1][63:0])
  );

  regfile_128x64 u_bank1_high (
    .clk   (clk),
    .read  (read_enable[1]),
    .raddr (read_addr[1]),
    .rdata (read_data[1][127:64]),
    .write (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1][127:64])
  );

  regfile_128x64 u_bank2_low (
    .clk   (clk),
    .read  (read_enable[2]),
    .raddr (read_addr[2]),
    .rdata (read_data[2][63:0]),
    .write (write_enable[2]),
    .waddr (write_addr[2]),
    .wdata (write_data[2][63:0])
  );

  regfile_128x64 u_bank2_high (
    .clk   (clk),
    .read  (read_enable[2]),
    .raddr (read_addr[2]),
    .rdata (read_data[2][127:64]),
    .write (write_enable[2]),
    .waddr (write_addr[2]),
    .wdata (write_data[2][127:64])
  );

  regfile_128x64 u_bank3_low (
    .clk   (clk),
    .read  (read_enable[3]),
    .raddr (read_addr[3]),
    .rdata (read_data[3][63:0]),
    .write (write_enable[3]),
    .waddr (write_addr[3]),
    .wdata (write_data[3][63:0])
  );

  regfile_128x64 u_bank3_high (
    .clk   (clk),
    .read  (read_enable[3]),
    .raddr (read_addr[3]),
    .rdata (read_data[3][127:64]),
    .write (write_enable[3]),
    .waddr (write_addr[3]),
    .wdata (write_data[3][127:64])
  );

  // Register the read data beside each macro
  // The macro's clock-to-output takes over a quarter of the period, so no
  // logic sits between its pins and these registers.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_read
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic [63:0] data_q;

      clock_gate u_cg_read (
        .clk         (clk),
        .enable      (read_enable_q[b] | ~rst_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk[b][half])
      );

      always_ff @(posedge read_clk[b][half]) begin
        data_q <= read_data[b][64*half +: 64];
      end

      assign bank_data[b][64*half +: 64] = data_q;
    end
  end

  // Add pipeline
  ring_adder u_adder (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .issue         (issue),
    .add_bank      (add_bank),
    .add_index     (add_index),
    .add_result    (add_result),
    .upstream_data (head_data),
    .bank_data     (bank_data),
    .sum_valid     (sum_valid),
    .sum_bank      (sum_bank),
    .sum_index     (sum_index),
    .sum_result    (sum_result),
    .sum_data      (sum_data)
  );

  // Ring-out and result sender
  ring_sender u_sender (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hdr    (ring_out_hdr),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit),
    .sum_valid       (sum_valid),
    .sum_bank        (sum_bank),
    .sum_index       (sum_index),
    .sum_result      (sum_result),
    .sum_data        (sum_data),
    .head            (head),
    .sent            (sent),
    .head_k          (head_k),
    .head_tag        (head_tag),
    .head_chunk      (head_chunk),
    .head_result     (head_result),
    .send_issue      (send_issue),
    .bank_data       (bank_data),
    .bypass          (bypass),
    .send_room       (send_room),
    .send_busy       (send_busy),
    .result_push     (result_push),
    .result_load     (result_load),
    .result_data     (result_data),
    .result_pop      (result_pop),
    .out_credits     (out_credits)
  );

  // Result FIFO
  ring_result_fifo u_result (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .push      (result_push),
    .load      (result_load),
    .push_data (result_data),
    .pop       (result_pop),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // Registers
  ring_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_q),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .rank_write   (rank_write),
    .tag_write    (tag_write),
    .write_value  (write_value),
    .rank         (rank),
    .alloc_tag    (alloc_tag),
    .drop         (drop),
    .chunk_freed  (chunk_freed),
    .entries_used (entries_used),
    .out_credits  (out_credits)
  );

  // The layout swaps the flops for scan flops and stitches the chains
  assign scan_out = '0;

endmodule
