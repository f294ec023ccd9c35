// Weight-fill path

module top_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill port
  input  logic         wfill_valid,
  input  logic [255:0] wfill_data,
  output logic         wfill_ready,

  // settings and pair state
  input  logic         armed,
  input  logic [3:0]   last_block,
  input  logic         release_valid,
  input  logic         release_pair,
  output logic [1:0]   loaded,

  // broadcast to the slices
  output logic [3:0]   slice_valid,
  output logic         slice_pair,
  output logic [7:0]   slice_addr,
  output logic [255:0] slice_data
);

  logic         accept;
  logic [7:0]   word;
  logic [1:0]   slice;
  logic         fill_pair;
  logic         last_word;
  logic         last_beat;
  logic         set_done;
  logic [1:0]   loaded_kept;
  logic [1:0]   loaded_next;
  logic         ready_stay;
  logic         ready_move;

  logic         port_clk;
  logic         port_valid;
  logic [255:0] port_data;
  logic [7:0]   port_word;
  logic [1:0]   port_slice;
  logic         port_pair;

  logic         centre_clk;

  assign accept = wfill_valid & wfill_ready;
  assign last_word = word == {last_block, 4'hF};
  assign last_beat = last_word & (slice == 2'd3);
  assign set_done = accept & last_beat;

  // count the beats of the weight set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      slice <= '0;
      fill_pair <= 1'b0;
    end else if (accept) begin
      word <= last_word ? 8'd0 : word + 8'd1;
      slice <= last_word ? slice + 2'd1 : slice;
      fill_pair <= fill_pair ^ last_beat;
    end
  end

  // mark pairs loaded by the fill and freed by the sequencer
  assign loaded_kept = loaded & ~(release_valid ? 2'b01 << release_pair : 2'b00);
  assign loaded_next = loaded_kept | (set_done ? 2'b01 << fill_pair : 2'b00);

  // Work out both outcomes from flops and let the port's valid pick one
  // late, so that the input budget leaves room for the decision.
  assign ready_stay = armed & ~loaded_kept[fill_pair];
  assign ready_move = armed & ~loaded_kept[~fill_pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
      wfill_ready <= 1'b0;
    end else begin
      loaded <= loaded_next;
      wfill_ready <= set_done ? ready_move : ready_stay;
    end
  end

  // port register
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (wfill_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= wfill_data;
    port_word <= word;
    port_slice <= slice;
    port_pair <= fill_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // centre stage driving the west and east buses
  clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (port_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    slice_data <= port_data;
    slice_addr <= port_word;
    slice_pair <= port_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= port_valid ? 4'b0001 << port_slice : 4'b0000;
    end
  end

endmodule
