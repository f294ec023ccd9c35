// Chunk-bank control

module ring_bank_control
  import gemv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // registers
  input  logic              rank_write,
  input  logic              tag_write,
  input  logic [2:0]        write_value,
  output logic [2:0]        rank,
  output logic [2:0]        alloc_tag,

  // partial beats
  input  logic              beat,

  // receive-buffer head
  output logic [15:0]       expect_hdr,
  output logic [15:0]       held_hdr,
  output logic [15:0]       advanced_hdr,
  output logic              advance,
  input  logic              head_valid,
  input  logic              head_match,
  output logic              pop,
  output logic              drop,

  // add issue
  output logic              issue,
  output logic [1:0]        add_bank,
  output logic [6:0]        add_index,
  output logic              add_result,

  // sum stage
  input  logic              sum_valid,
  input  logic [1:0]        sum_bank,
  input  logic [6:0]        sum_index,

  // sender
  input  logic              bypass,
  input  logic              send_room,
  output logic              send_issue,
  output logic [1:0]        head,
  output logic [7:0]        sent,
  output logic [2:0]        head_k,
  output logic [2:0]        head_tag,
  output logic [2:0]        head_chunk,
  output logic              head_result,

  // chunk-bank ports
  output logic [3:0]        read_enable,
  output logic [3:0][6:0]   read_addr,
  output logic [3:0]        write_enable,
  output logic [3:0][6:0]   write_addr,
  output logic [3:0]        write_beat,
  output logic [3:0]        write_held,
  output logic              hold_load,

  // bank release
  output logic              chunk_freed,
  output logic              part_credit
);

  localparam logic [7:0] CHUNK_WORDS = 8'd128;
  localparam logic [2:0] LAST_HOP = 3'(RANKS - 2);
  localparam logic [2:0] RESULT_K = 3'(RANKS - 1);

  logic [3:0]       bank_valid;
  logic [2:0]       bank_k [4];
  logic [2:0]       bank_tag [4];
  logic [3:0]       bank_valid_next;
  logic [2:0]       bank_k_next [4];
  logic [2:0]       bank_tag_next [4];
  logic [2:0]       bank_chunk [4];
  logic [3:0]       bank_complete;
  logic [7:0]       bank_done [4];

  logic [1:0]       tail;
  logic [2:0]       tail_k;
  logic [6:0]       word_count;
  logic             allocate;
  logic             beat_write;
  logic             tail_finish;

  logic [2:0]       expect_tag;
  logic [2:0]       expect_hop;
  logic [6:0]       expect_index;
  logic [2:0]       expect_tag_next;
  logic [2:0]       expect_hop_next;
  logic [6:0]       expect_index_next;
  logic [2:0]       advanced_tag;
  logic [2:0]       advanced_hop;
  logic [6:0]       advanced_index;
  logic [2:0]       held_tag;
  logic [2:0]       held_hop;
  logic [6:0]       held_index;
  logic [2:0]       rank_next;
  logic [2:0]       expect_chunk;
  logic [3:0]       candidate;
  logic             candidate_found;
  logic [1:0]       candidate_bank;

  logic [7:0]       ready_words [4];
  logic [3:0]       below_ready;
  logic             sendable;
  logic             freed;
  logic             part_credit_q;

  logic             add_read;
  logic             write_back;
  logic             write_direct;
  logic             hold_valid;
  logic [1:0]       hold_bank;
  logic [6:0]       hold_index;

  // Keep the rank of this tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank <= '0;
    end else if (rank_write) begin
      rank <= write_value;
    end
  end

  // Form the expected header for the receive buffer to match
  assign expect_hdr = {expect_tag, expect_hop, expect_chunk, expect_index};

  // Issue the add once the whole local chunk is written, or drop a stray flit
  always_comb begin
    candidate_found = 1'b0;
    candidate_bank = '0;
    for (int b = 3; b >= 0; b--) begin
      if (candidate[b]) begin
        candidate_found = 1'b1;
        candidate_bank = 2'(b);
      end
    end
  end

  // A send from the same macro pair takes the read port first
  assign add_read = head_valid & head_match & candidate_found & bank_complete[candidate_bank];
  assign issue = add_read & ~(send_issue & (expect_index[1:0] == sent[1:0]));
  assign drop = head_valid & ~head_match;
  assign pop = issue | drop;

  assign add_bank = candidate_bank;
  assign add_index = expect_index;
  assign add_result = (expect_hop == LAST_HOP);

  // Advance the expected header
  // Both possible next headers are formed from registers alone, so that the
  // receive buffer can compare its entries with each while the issue settles.
  assign rank_next = rank_write ? write_value : rank;

  always_comb begin
    advanced_tag = expect_tag;
    advanced_hop = expect_hop;
    advanced_index = expect_index + 7'd1;
    if (expect_index == 7'd127) begin
      if (expect_hop == LAST_HOP) begin
        advanced_hop = '0;
        advanced_tag = expect_tag + 3'd1;
      end else begin
        advanced_hop = expect_hop + 3'd1;
      end
    end
  end

  always_comb begin
    held_tag = expect_tag;
    held_hop = expect_hop;
    held_index = expect_index;
    if (tag_write) begin
      held_tag = write_value;
      held_hop = '0;
      held_index = '0;
    end
  end

  assign advance = issue & ~tag_write;
  assign held_hdr = {held_tag, held_hop, rank_next - 3'd2 - held_hop, held_index};
  assign advanced_hdr = {advanced_tag, advanced_hop, rank_next - 3'd2 - advanced_hop, advanced_index};

  always_comb begin
    if (advance) begin
      expect_tag_next = advanced_tag;
      expect_hop_next = advanced_hop;
      expect_index_next = advanced_index;
    end else begin
      expect_tag_next = held_tag;
      expect_hop_next = held_hop;
      expect_index_next = held_index;
    end
  end

  // Register the expected chunk number as well, so that the header compare
  // starts straight from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_tag <= '0;
      expect_hop <= '0;
      expect_index <= '0;
      expect_chunk <= 3'd6;
    end else begin
      expect_tag <= expect_tag_next;
      expect_hop <= expect_hop_next;
      expect_index <= expect_index_next;
      expect_chunk <= rank_next - 3'd2 - expect_hop_next;
    end
  end

  // Describe the head chunk
  assign head_k = bank_k[head];
  assign head_tag = bank_tag[head];
  assign head_chunk = bank_chunk[head];
  assign head_result = (head_k == RESULT_K);

  // Count the words of each chunk that can leave from its bank
  // The first chunk of an operation is sent as its beats arrive. Later chunks
  // are sent as far as the add pipeline has finished them. Every bank is
  // compared with the send count, and the head select comes last.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bank_k[b] != 3'd0) begin
        ready_words[b] = bank_done[b];
      end else if (bank_complete[b]) begin
        ready_words[b] = CHUNK_WORDS;
      end else begin
        ready_words[b] = {1'b0, word_count};
      end
      below_ready[b] = bank_valid[b] & (sent < ready_words[b]);
    end
  end

  // Send from the head bank whenever a word is ready and the output has room
  assign sendable = below_ready[head];
  assign send_issue = sendable & send_room;

  // Free the head bank in the cycle that its last word issues
  // The sender carries each word's header fields along its bank-read pipeline,
  // so the head can move on while the last words are still being read, and the
  // next chunk's first word can issue in the following cycle.
  assign freed = bank_valid[head] & (sent == CHUNK_WORDS - 8'd1) & (bypass | send_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      sent <= '0;
    end else if (freed) begin
      head <= head + 2'd1;
      sent <= '0;
    end else if (bypass | send_issue) begin
      sent <= sent + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_credit_q <= 1'b0;
    end else begin
      part_credit_q <= freed;
    end
  end

  assign chunk_freed = freed;
  assign part_credit = part_credit_q;

  // Fill the tail bank with partial beats
  // A beat that finds the tail bank still holding an older chunk is dropped.
  // The sequencer's bank credits keep this from happening.
  assign allocate = beat & ~bank_valid[tail];
  assign beat_write = beat & ~(bank_valid[tail] & bank_complete[tail]);
  assign tail_finish = beat_write & (word_count == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      tail_k <= '0;
      word_count <= '0;
    end else if (beat_write) begin
      word_count <= word_count + 7'd1;
      if (tail_finish) begin
        tail <= tail + 2'd1;
        tail_k <= tail_k + 3'd1;
      end
    end
  end

  // Hand out the operation tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= '0;
    end else if (tag_write) begin
      alloc_tag <= write_value;
    end else if (allocate & (tail_k == 3'd0)) begin
      alloc_tag <= alloc_tag + 3'd1;
    end
  end

  // Update the state of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid_next[b] = bank_valid[b];
      bank_k_next[b] = bank_k[b];
      bank_tag_next[b] = bank_tag[b];
      if (freed & (head == 2'(b))) begin
        bank_valid_next[b] = 1'b0;
      end
      if (allocate & (tail == 2'(b))) begin
        bank_valid_next[b] = 1'b1;
        bank_k_next[b] = tail_k;
        bank_tag_next[b] = (tail_k == 3'd0) ? alloc_tag : alloc_tag - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_complete <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_k[b] <= '0;
        bank_tag[b] <= '0;
        bank_chunk[b] <= '0;
        bank_done[b] <= '0;
      end
    end else begin
      bank_valid <= bank_valid_next;
      for (int b = 0; b < 4; b++) begin
        bank_k[b] <= bank_k_next[b];
        bank_tag[b] <= bank_tag_next[b];
        if (hold_valid & (hold_bank == 2'(b))) begin
          bank_done[b] <= {1'b0, hold_index} + 8'd1;
        end
        if (sum_valid & ~hold_load & (sum_bank == 2'(b))) begin
          bank_done[b] <= {1'b0, sum_index} + 8'd1;
        end
        if (allocate & (tail == 2'(b))) begin
          bank_chunk[b] <= rank - 3'd1 - tail_k;
          bank_complete[b] <= 1'b0;
          bank_done[b] <= '0;
        end
        if (tail_finish & (tail == 2'(b))) begin
          bank_complete[b] <= 1'b1;
        end
      end
    end
  end

  // Look up the bank of the expected flit for the next cycle
  // The lookup works on the next state of the banks and of the expected
  // header, to keep the tag and hop compares off the issue path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        candidate[b] <= bank_valid_next[b] & (bank_tag_next[b] == expect_tag_next)
                      & (bank_k_next[b] == expect_hop_next + 3'd1);
      end
    end
  end

  // Drive the read ports of the macro pairs
  // Word w of a chunk sits in macro pair w mod 4, at row 32 x bank + w / 4, so
  // a send and an add meet on one pair only while their indices agree mod 4.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_enable[p] = (issue & (expect_index[1:0] == 2'(p))) | (send_issue & (sent[1:0] == 2'(p)));
      read_addr[p] = (issue & (expect_index[1:0] == 2'(p))) ? {candidate_bank, expect_index[6:2]}
                                                            : {head, sent[6:2]};
    end
  end

  // Hold a write-back for one cycle when a beat writes its macro pair
  // Beats in consecutive cycles and write-backs in consecutive cycles each
  // take consecutive pairs, so a held write-back never meets the next beat,
  // and the next write-back never meets the held one.
  assign write_back = sum_valid & ~bypass;
  assign write_direct = write_back & ~(beat_write & (sum_index[1:0] == word_count[1:0]));
  assign hold_load = write_back & ~write_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_bank <= sum_bank;
      hold_index <= sum_index;
    end
  end

  // Drive the write ports with beats, held write-backs and write-backs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_beat[p] = beat_write & (word_count[1:0] == 2'(p));
      write_held[p] = hold_valid & (hold_index[1:0] == 2'(p));
      write_enable[p] = write_beat[p] | write_held[p] | (write_direct & (sum_index[1:0] == 2'(p)));
      if (write_beat[p]) begin
        write_addr[p] = {tail, word_count[6:2]};
      end else if (write_held[p]) begin
        write_addr[p] = {hold_bank, hold_index[6:2]};
      end else begin
        write_addr[p] = {sum_bank, sum_index[6:2]};
      end
    end
  end

endmodule
