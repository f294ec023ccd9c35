// Activation buffer

module top_act_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // activation port
  input  logic        act_valid,
  input  logic [63:0] act_data,
  output logic        act_ready,

  // settings
  input  logic        armed,
  input  logic [3:0]  last_block,
  input  logic [1:0]  batch_log2,

  // reads for the command stream
  input  logic        read_valid,
  input  logic [2:0]  read_token,
  input  logic [5:0]  read_beat,
  input  logic [1:0]  read_pick,
  output logic [7:0]  act0,
  output logic [7:0]  act1,

  // operation events
  input  logic        op_done,
  input  logic        op_batch8,
  output logic        batch_ready
);

  logic        accept;
  logic        batch8;
  logic [2:0]  token_mask;
  logic [5:0]  beat;
  logic [2:0]  token;
  logic        write_sel;
  logic        last_token_beat;
  logic        last_beat;
  logic        batch_done;
  logic [1:0]  done_mask;
  logic [1:0]  filled;
  logic [1:0]  filled_kept;
  logic [1:0]  filled_next;
  logic        ready_stay;
  logic        ready_move;

  logic        read_sel;
  logic        read_sel_next;
  logic [1:0]  free_pending;
  logic [1:0]  free_next;
  logic [1:0]  usable_next;

  logic        port_clk;
  logic [1:0]  port_write;
  logic [7:0]  port_addr;
  logic [63:0] port_data;

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_rdata [2];
  logic        data_sel;
  logic [63:0] word_out;

  assign accept = act_valid & act_ready;
  assign batch8 = batch_log2 == 2'd3;
  assign token_mask = {batch8, batch_log2 >= 2'd2, batch_log2 >= 2'd1};
  assign last_token_beat = beat == {last_block, 2'b11};
  assign last_beat = last_token_beat & (token == token_mask);
  assign batch_done = accept & last_beat;

  // count beats and tokens of the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      token <= '0;
      write_sel <= 1'b0;
    end else if (accept) begin
      beat <= last_token_beat ? 6'd0 : beat + 6'd1;
      token <= last_beat ? 3'd0 : token + {2'd0, last_token_beat};
      write_sel <= write_sel ^ (last_beat & ~batch8);
    end
  end

  // A batch of eight tokens takes both buffers, tokens 4 to 7 in the second.
  assign done_mask = batch8 ? 2'b11 : (write_sel ? 2'b10 : 2'b01);
  assign filled_kept = filled & ~free_pending;
  assign filled_next = filled_kept | (batch_done ? done_mask : 2'b00);

  // choose between both outcomes late, as on the fill port
  assign ready_stay = armed & ~filled_kept[write_sel] & ~(batch8 & filled_kept[~write_sel]);
  assign ready_move = armed & ~batch8 & ~filled_kept[~write_sel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      act_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      act_ready <= batch_done ? ready_move : ready_stay;
    end
  end

  // port register
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (act_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= act_data;
    port_addr <= {token[1:0], beat};
  end

  // decode the buffer written by each beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= '0;
    end else if (accept) begin
      port_write <= (write_sel ^ token[2]) ? 2'b10 : 2'b01;
    end else begin
      port_write <= '0;
    end
  end

  // Switch the read buffer as the operation's last command is decided, so
  // that the next operation can read from the following cycle. The old
  // buffer is freed a cycle later, after its held read data was last used.
  assign read_sel_next = read_sel ^ (op_done & ~op_batch8);
  assign free_next = op_done ? (op_batch8 ? 2'b11 : (read_sel ? 2'b10 : 2'b01)) : 2'b00;
  assign usable_next = filled_kept & ~free_next;

  // The batch flag is registered from next-cycle state, so that the
  // sequencer's stall decision starts from a flop. Its register also delays
  // a full buffer by the cycle that the last beat takes to reach the SRAM.
  // A buffer being freed is not ready, which matters for batches of eight,
  // where the read buffer does not switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel <= 1'b0;
      free_pending <= '0;
      batch_ready <= 1'b0;
    end else begin
      read_sel <= read_sel_next;
      free_pending <= free_next;
      batch_ready <= usable_next[read_sel_next] & (~batch8 | usable_next[~read_sel_next]);
    end
  end

  // two buffer SRAMs, written and read in turn
  for (genvar i = 0; i < 2; i++) begin : g_sram
    assign sram_write[i] = port_write[i];
    assign sram_enable[i] = sram_write[i] | (read_valid & ((read_sel ^ read_token[2]) == 1'(i)));
    assign sram_addr[i] = sram_write[i] ? port_addr : {read_token[1:0], read_beat};
  end

  sram_256x64 u_abuf0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (port_data),
    .rdata  (sram_rdata[0])
  );

  sram_256x64 u_abuf1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (port_data),
    .rdata  (sram_rdata[1])
  );

  // pick two activations from the held read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_sel <= 1'b0;
    end else if (read_valid) begin
      data_sel <= read_sel ^ read_token[2];
    end
  end

  assign word_out = data_sel ? sram_rdata[1] : sram_rdata[0];
  assign act0 = word_out[16 * read_pick +: 8];
  assign act1 = word_out[16 * read_pick + 8 +: 8];

endmodule
