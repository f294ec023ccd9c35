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

  localparam int WORD_BITS = 128;
  localparam int WEIGHT_BITS = 8 * MAC_COLUMNS;

  logic                   rst_n_q;
  logic                   cmd_valid_q;
  logic [7:0]             cmd_addr_q;
  logic [7:0]             cmd_act0_q;
  logic [7:0]             cmd_act1_q;
  logic                   cmd_first_q;
  logic                   cmd_last_q;
  logic                   cmd_pair_q;
  logic                   wfill_valid_q;
  logic                   wfill_pair_q;
  logic [7:0]             wfill_addr_q;
  logic [WEIGHT_BITS-1:0] wfill_even_q;
  logic [WEIGHT_BITS-1:0] wfill_odd_q;

  logic [1:0]             read_pair;
  logic [1:0]             write_pair;
  logic [1:0]             memory_enable;
  logic [7:0]             memory_addr [2];
  logic [WORD_BITS-1:0]   memory_wdata_even;
  logic [WORD_BITS-1:0]   memory_wdata_odd;
  logic [WORD_BITS-1:0]   rdata_even0;
  logic [WORD_BITS-1:0]   rdata_odd0;
  logic [WORD_BITS-1:0]   rdata_even1;
  logic [WORD_BITS-1:0]   rdata_odd1;

  logic [1:0]             read_valid;
  logic                   read_first;
  logic                   read_last;
  logic [7:0]             read_act0;
  logic [7:0]             read_act1;
  logic                   read_act_clk;

  logic                   weight_even0_clk;
  logic                   weight_odd0_clk;
  logic                   weight_even1_clk;
  logic                   weight_odd1_clk;
  logic                   weight_act_clk;
  logic [WEIGHT_BITS-1:0] weight_even0_q;
  logic [WEIGHT_BITS-1:0] weight_odd0_q;
  logic [WEIGHT_BITS-1:0] weight_even1_q;
  logic [WEIGHT_BITS-1:0] weight_odd1_q;
  logic                   weight_valid;
  logic                   weight_first;
  logic                   weight_last;
  logic [1:0][7:0]        weight_act0;
  logic [1:0][7:0]        weight_act1;

  logic                   carry_save_valid;
  logic                   carry_save_first;
  logic                   carry_save_last;
  logic                   product_valid;
  logic                   product_first;
  logic                   product_last;
  logic                   partial_load;

  logic [31:0]            partials [MAC_COLUMNS];
  logic [4:0]             beat;
  logic [31:0]            beat_data;
  logic                   part_clk;
  logic                   part_valid_q;
  logic [31:0]            part_data_q;

  // Register the ports
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= 1'b0;
      wfill_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      wfill_valid_q <= wfill_valid;
    end
  end

  // The port registers run on the free clock. A gate here would need its enable straight from
  // the port, which puts logic ahead of the port register and into the port budget.
  always_ff @(posedge clk) begin
    cmd_addr_q <= cmd_addr;
    cmd_act0_q <= cmd_act0;
    cmd_act1_q <= cmd_act1;
    cmd_first_q <= cmd_first;
    cmd_last_q <= cmd_last;
    cmd_pair_q <= cmd_pair;
    wfill_pair_q <= wfill_pair;
    wfill_addr_q <= wfill_addr;
    wfill_even_q <= wfill_data[WEIGHT_BITS-1:0];
    wfill_odd_q <= wfill_data[WORD_BITS +: WEIGHT_BITS];
  end

  // Select the access of each pair
  assign read_pair = {cmd_valid_q & cmd_pair_q, cmd_valid_q & ~cmd_pair_q};
  assign write_pair = {wfill_valid_q & wfill_pair_q, wfill_valid_q & ~wfill_pair_q};

  // A fill and a command reach the SRAMs at the same edge, so a fill beat never overtakes a
  // command that was accepted before it. Where both name one pair, the fill wins.
  for (genvar p = 0; p < 2; p++) begin : gen_access
    assign memory_enable[p] = read_pair[p] | write_pair[p];
    assign memory_addr[p] = write_pair[p] ? wfill_addr_q : cmd_addr_q;
  end

  assign memory_wdata_even = WORD_BITS'(wfill_even_q);
  assign memory_wdata_odd = WORD_BITS'(wfill_odd_q);

  // Read and fill the weight SRAMs
  sram_256x128 u_wmem_even0 (
    .clk    (clk),
    .enable (memory_enable[0]),
    .write  (write_pair[0]),
    .addr   (memory_addr[0]),
    .wdata  (memory_wdata_even),
    .rdata  (rdata_even0)
  );

  sram_256x128 u_wmem_odd0 (
    .clk    (clk),
    .enable (memory_enable[0]),
    .write  (write_pair[0]),
    .addr   (memory_addr[0]),
    .wdata  (memory_wdata_odd),
    .rdata  (rdata_odd0)
  );

  sram_256x128 u_wmem_even1 (
    .clk    (clk),
    .enable (memory_enable[1]),
    .write  (write_pair[1]),
    .addr   (memory_addr[1]),
    .wdata  (memory_wdata_even),
    .rdata  (rdata_even1)
  );

  sram_256x128 u_wmem_odd1 (
    .clk    (clk),
    .enable (memory_enable[1]),
    .write  (write_pair[1]),
    .addr   (memory_addr[1]),
    .wdata  (memory_wdata_odd),
    .rdata  (rdata_odd1)
  );

  // Carry the command through the read
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid <= '0;
    end else begin
      read_valid <= read_pair;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= cmd_first_q;
    read_last <= cmd_last_q;
  end

  clock_gate u_cg_read_act (
    .clk         (clk),
    .enable      (cmd_valid_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (read_act_clk)
  );

  always_ff @(posedge read_act_clk) begin
    read_act0 <= cmd_act0_q;
    read_act1 <= cmd_act1_q;
  end

  // Register the read data beside each macro
  clock_gate u_cg_weight_even0 (
    .clk         (clk),
    .enable      (read_valid[0] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (weight_even0_clk)
  );

  clock_gate u_cg_weight_odd0 (
    .clk         (clk),
    .enable      (read_valid[0] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (weight_odd0_clk)
  );

  clock_gate u_cg_weight_even1 (
    .clk         (clk),
    .enable      (read_valid[1] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (weight_even1_clk)
  );

  clock_gate u_cg_weight_odd1 (
    .clk         (clk),
    .enable      (read_valid[1] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (weight_odd1_clk)
  );

  always_ff @(posedge weight_even0_clk) begin
    weight_even0_q <= rdata_even0[WEIGHT_BITS-1:0];
  end

  always_ff @(posedge weight_odd0_clk) begin
    weight_odd0_q <= rdata_odd0[WEIGHT_BITS-1:0];
  end

  always_ff @(posedge weight_even1_clk) begin
    weight_even1_q <= rdata_even1[WEIGHT_BITS-1:0];
  end

  always_ff @(posedge weight_odd1_clk) begin
    weight_odd1_q <= rdata_odd1[WEIGHT_BITS-1:0];
  end

  // Carry the command past the read data
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= |read_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_first <= read_first;
    weight_last <= read_last;
  end

  clock_gate u_cg_weight_act (
    .clk         (clk),
    .enable      (|read_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (weight_act_clk)
  );

  // Keep one copy of the activations for each pair, zero unless that pair was read. The
  // multipliers then select the pair in their partial products, with no wide select net.
  always_ff @(posedge weight_act_clk) begin
    for (int p = 0; p < 2; p++) begin
      weight_act0[p] <= read_act0 & {8{read_valid[p]}};
      weight_act1[p] <= read_act1 & {8{read_valid[p]}};
    end
  end

  // Carry the command to the accumulators
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      carry_save_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_load <= 1'b0;
    end else begin
      carry_save_valid <= weight_valid;
      product_valid <= carry_save_valid;
      partial_load <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    carry_save_first <= weight_first;
    carry_save_last <= weight_last;
    product_first <= carry_save_first;
    product_last <= carry_save_last;
  end

  // Multiply and accumulate in each column
  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : gen_column
    mac_column u_column (
      .clk               (clk),
      .scan_en           (scan_en),
      .carry_save_enable (weight_valid | ~rst_n_q),
      .product_enable    (carry_save_valid | ~rst_n_q),
      .acc_enable        (product_valid | ~rst_n_q),
      .partial_enable    (partial_load | ~rst_n_q),
      .weight_even       ({weight_even1_q[8*c +: 8], weight_even0_q[8*c +: 8]}),
      .weight_odd        ({weight_odd1_q[8*c +: 8], weight_odd0_q[8*c +: 8]}),
      .act_even          (weight_act0),
      .act_odd           (weight_act1),
      .first             (product_first),
      .partial           (partials[c])
    );
  end

  // Count the beats of the hand-off, 16 meaning idle
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      beat <= 5'd16;
    end else if (partial_load) begin
      beat <= '0;
    end else if (!beat[4]) begin
      beat <= beat + 5'd1;
    end
  end

  // Select the column of the beat, and 0 past the last column
  always_comb begin
    beat_data = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      beat_data = beat_data | (partials[c] & {32{beat == 5'(c)}});
    end
  end

  // Register the partial port
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= ~beat[4];
    end
  end

  clock_gate u_cg_part (
    .clk         (clk),
    .enable      (~beat[4] | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_data_q <= beat_data;
  end

  assign part_valid = part_valid_q;
  assign part_data = part_data_q;

  // The layout flow stitches the chains
  assign scan_out = '0;

endmodule
