// Ring loop measurement on the ring engine

module ringloop_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import gemv_pkg::*;

  localparam realtime CLK_HALF = 0.44445ns;
  localparam int CHUNK_FLITS = 128;
  localparam int DOWNSTREAM_CREDITS = 8;
  localparam int QUIET_CYCLES = 20;
  localparam int WAIT_LIMIT = 5000;

  // At rank 0 and tag 0, local chunk 0 leaves as chunk 7 with hop 0, and local
  // chunk 1 adds the upstream hop 0 of chunk 6 and leaves as chunk 6 with hop 1.
  localparam logic [2:0] UP_CHUNK = 3'd6;
  localparam logic [2:0] OUT_CHUNK = 3'd6;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [SLICES-1:0]             part_valid = '0;
  logic [SLICES*32-1:0]          part_data = '0;
  logic                          part_credit;
  logic                          ring_in_valid = 1'b0;
  logic [HDR_BITS-1:0]           ring_in_hdr = '0;
  logic [FLIT_BITS-1:0]          ring_in_data = '0;
  logic                          ring_in_credit;
  logic                          ring_out_valid;
  logic [HDR_BITS-1:0]           ring_out_hdr;
  logic [FLIT_BITS-1:0]          ring_out_data;
  logic                          ring_out_credit = 1'b0;
  logic                          res_valid;
  logic [FLIT_BITS-1:0]          res_data;
  logic                          res_ready = 1'b1;
  logic                          rb_req = 1'b0;
  logic                          rb_we = 1'b0;
  logic [11:0]                   rb_addr = '0;
  logic [31:0]                   rb_wdata = '0;
  logic                          rb_ack;
  logic [31:0]                   rb_rdata;
  logic                          scan_en = 1'b0;
  logic [PART_SCAN_CHAINS-1:0]   scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  ring_engine dut (.*);

  always #(CLK_HALF) clk = ~clk;

  // Partial and upstream lane values
  function automatic logic [31:0] local_lane(int beat, int lane);
    return 32'h0100_0000 * (lane + 1) + 32'(beat * 3);
  endfunction

  function automatic logic [31:0] upstream_lane(int index, int lane);
    return 32'h1000_0000 + 32'h0001_0000 * lane + 32'(index * 7);
  endfunction

  // Number the clock edges. The edge that captures ring_in_valid loads the
  // ring-in port register, and ring_out_valid is high after the edge that
  // loads the ring-out port register.
  int edge_count = 0;
  int in_edge [CHUNK_FLITS];
  int out_edge [CHUNK_FLITS];
  int ring_in_credits = 0;
  int out_flits = 0;
  int added_flits = 0;
  int last_out_edge = 0;
  bit adding = 1'b0;
  int faults = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (ring_in_valid === 1'b1) begin
      in_edge[ring_in_hdr[6:0]] = edge_count;
    end
  end

  // Watch the ring-out port as the downstream rank and return its credits
  always @(posedge clk) begin
    #0.1ns;
    ring_out_credit = 1'b0;
    if (ring_in_credit === 1'b1) begin
      ring_in_credits++;
    end
    if (ring_out_valid === 1'b1) begin
      check_flit();
      last_out_edge = edge_count;
      out_flits++;
      ring_out_credit = 1'b1;
    end else if (ring_out_valid !== 1'b0 && rst_n === 1'b1) begin
      faults++;
      $display("ringloop: ring_out_valid is %b at edge %0d", ring_out_valid, edge_count);
    end
  end

  task automatic check_flit();
    logic [6:0] index;
    logic [FLIT_BITS-1:0] expected;
    index = ring_out_hdr[6:0];
    for (int lane = 0; lane < 4; lane++) begin
      expected[32*lane +: 32] = adding ? upstream_lane(index, lane) + local_lane(CHUNK_FLITS + index, lane)
                                       : local_lane(index, lane);
    end
    if (ring_out_hdr !== {4'd0, 3'd0, adding ? 3'd1 : 3'd0, adding ? OUT_CHUNK : 3'd7, index}
        || ring_out_data !== expected) begin
      faults++;
      if (faults <= 5) begin
        $display("ringloop: edge %0d flit %h %h, expected data %h", edge_count, ring_out_hdr, ring_out_data, expected);
      end
    end
    if (adding) begin
      out_edge[index] = edge_count;
      added_flits++;
    end
  endtask

  task automatic wait_for(input string what, ref int count, input int target);
    int waited = 0;
    while (count < target && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (count < target) begin
      $error("ringloop: %s reached %0d of %0d within %0d cycles", what, count, target, WAIT_LIMIT);
      $finish;
    end
  endtask

  initial begin
    int sent;
    int loop;
    int shortest;
    int longest;

    for (int i = 0; i < CHUNK_FLITS; i++) begin
      in_edge[i] = -1;
      out_edge[i] = -1;
    end

    // Reset the engine
    repeat (8) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;

    // Give the downstream rank's initial credits
    repeat (8) @(posedge clk);
    for (int i = 0; i < DOWNSTREAM_CREDITS; i++) begin
      @(posedge clk);
      #0.2ns;
      ring_out_credit = 1'b1;
    end

    // Fill local chunks 0 and 1 with partial beats
    for (int beat = 0; beat < 2 * CHUNK_FLITS; beat++) begin
      @(posedge clk);
      #0.2ns;
      part_valid = '1;
      for (int lane = 0; lane < 4; lane++) begin
        part_data[32*lane +: 32] = local_lane(beat, lane);
      end
    end
    @(posedge clk);
    #0.2ns;
    part_valid = '0;
    $display("ringloop: %0d partial beats written, local chunks 0 and 1", 2 * CHUNK_FLITS);

    // Let chunk 0 leave whole, so that chunk 1 heads the send queue
    wait_for("chunk 0 flits", out_flits, CHUNK_FLITS);
    while (edge_count - last_out_edge < QUIET_CYCLES) @(posedge clk);
    $display("ringloop: chunk 0 sent, %0d flits, ring quiet at edge %0d", out_flits, edge_count);
    adding = 1'b1;

    // Send the upstream hop 0 flits of the matching header, one per credit
    sent = 0;
    while (sent < CHUNK_FLITS) begin
      @(posedge clk);
      #0.2ns;
      if (sent < ring_in_credits) begin
        ring_in_valid = 1'b1;
        ring_in_hdr = {4'd0, 3'd0, 3'd0, UP_CHUNK, 7'(sent)};
        for (int lane = 0; lane < 4; lane++) begin
          ring_in_data[32*lane +: 32] = upstream_lane(sent, lane);
        end
        sent++;
      end else begin
        ring_in_valid = 1'b0;
      end
    end
    @(posedge clk);
    #0.2ns;
    ring_in_valid = 1'b0;
    wait_for("added flits", added_flits, CHUNK_FLITS);

    // Measure the loop of every flit
    shortest = 1000;
    longest = 0;
    for (int i = 0; i < CHUNK_FLITS; i++) begin
      if (in_edge[i] < 0 || out_edge[i] < 0) begin
        $error("ringloop: flit %0d was not seen at both ports", i);
        $finish;
      end
      loop = out_edge[i] - in_edge[i];
      shortest = (loop < shortest) ? loop : shortest;
      longest = (loop > longest) ? loop : longest;
    end
    $display("ringloop: %0d flits added and sent, loops from %0d to %0d cycles, first flit %0d",
             CHUNK_FLITS, shortest, longest, out_edge[0] - in_edge[0]);
    if (faults != 0) begin
      $error("ringloop: %0d wrong flits", faults);
    end else begin
      $display("ring loop %0d cycles", longest);
    end
    $finish;
  end

endmodule
