// Command sequencer

module top_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // settings
  input  logic       run,
  input  logic       ops_waiting,
  input  logic [3:0] last_block,
  input  logic [1:0] batch_log2,

  // weight sets, token batches and chunk banks
  input  logic [1:0] loaded,
  input  logic       batch_ready,
  input  logic       part_credit,
  output logic       fill_release,
  output logic       release_pair,

  // activation reads
  output logic       read_valid,
  output logic [2:0] read_token,
  output logic [5:0] read_beat,
  output logic [1:0] read_pick,
  input  logic [7:0] act0,
  input  logic [7:0] act1,

  // operation events
  output logic       busy,
  output logic       op_start,
  output logic       op_done,
  output logic       op_batch8,

  // command to the slices
  output logic       cmd_valid,
  output logic [7:0] cmd_addr,
  output logic [7:0] cmd_act0,
  output logic [7:0] cmd_act1,
  output logic       cmd_first,
  output logic       cmd_last,
  output logic       cmd_pair
);

  logic       active;
  logic [7:0] word;
  logic [5:0] pass;
  logic [3:0] op_last_block;
  logic [1:0] op_batch_log2;
  logic       pair;
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [2:0] credits_spent;

  logic       first_word;
  logic       last_word;
  logic       set_start;
  logic       chunk_start;
  logic       last_pass;
  logic       credit_ready;

  logic [2:0] token_mask;
  logic [2:0] token;
  logic       set_end;
  logic       set_ready;
  logic       op_ready;
  logic       issue;
  logic       next_to_last;

  logic       stage_valid;
  logic [7:0] stage_word;
  logic       stage_first;
  logic       stage_last;
  logic       stage_pair;

  // decode the position in the operation
  assign token_mask = {op_batch_log2 == 2'd3, op_batch_log2 >= 2'd2, op_batch_log2 >= 2'd1};
  assign token = pass[2:0] & token_mask;
  assign set_end = token == token_mask;
  assign next_to_last = set_end & (word == {op_last_block, 4'hE});

  // Stall only where a weight set begins. Passes within a weight set run
  // back to back, and chunk and operation starts are weight-set starts.
  assign set_ready = loaded[~pair] & run;
  assign op_ready = ops_waiting & batch_ready;
  assign issue = ~set_start | (set_ready & (~chunk_start | credit_ready) & (active | op_ready));

  assign op_start = issue & ~active;
  assign op_done = issue & last_word & last_pass;
  assign op_batch8 = op_batch_log2 == 2'd3;
  assign busy = active;

  // Step through words, passes and weight sets. The position flags are
  // kept in registers, so that the stall decision starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
      pass <= '0;
      pair <= 1'b1;
      first_word <= 1'b1;
      last_word <= 1'b0;
      set_start <= 1'b1;
      chunk_start <= 1'b1;
      last_pass <= 1'b0;
    end else if (issue) begin
      active <= ~op_done;
      word <= last_word ? 8'd0 : word + 8'd1;
      pass <= last_word ? pass + 6'd1 : pass;
      pair <= pair ^ set_start;
      first_word <= last_word;
      last_word <= ~last_word & (word == {op_last_block, 4'hE});
      set_start <= last_word & set_end;
      chunk_start <= last_word & (pass[2:0] == 3'd7);
      last_pass <= last_word ? pass == 6'd62 : last_pass;
    end
  end

  // sample the pass length and batch as the operation starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_last_block <= 4'hF;
      op_batch_log2 <= 2'd2;
    end else if (op_start) begin
      op_last_block <= last_block;
      op_batch_log2 <= batch_log2;
    end
  end

  // Count free chunk banks. Both outcomes of a chunk start are prepared
  // from flops, so that the stall decision only selects one.
  assign credits_kept = credits + {2'd0, part_credit};
  assign credits_spent = credits_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      credit_ready <= 1'b1;
    end else if (issue && chunk_start) begin
      credits <= credits_spent;
      credit_ready <= credits_spent != 3'd0;
    end else begin
      credits <= credits_kept;
      credit_ready <= credits_kept != 3'd0;
    end
  end

  // Free the pair one cycle ahead of the weight set's last command, so that
  // the fill's ready flop can offer the pair from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_release <= 1'b0;
    end else begin
      fill_release <= issue & next_to_last;
    end
  end

  assign release_pair = pair;

  // read one activation word for every four commands
  assign read_valid = issue & (word[1:0] == 2'd0);
  assign read_token = token;
  assign read_beat = word[7:2];
  assign read_pick = stage_word[1:0];

  // stage beside the buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= word;
    stage_first <= first_word;
    stage_last <= last_word;
    stage_pair <= pair ^ set_start;
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= stage_word;
    cmd_first <= stage_first;
    cmd_last <= stage_last;
    cmd_pair <= stage_pair;
    cmd_act0 <= act0;
    cmd_act1 <= act1;
  end

endmodule
