// Result FIFO

module ring_result_fifo
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic                  load,
  input  logic [FLIT_BITS-1:0]  push_data,
  output logic                  pop,

  // result pins
  output logic                  res_valid,
  output logic [FLIT_BITS-1:0]  res_data,
  input  logic                  res_ready
);

  localparam int SLOTS = 8;

  logic                  ready_q;
  logic [FLIT_BITS-1:0]  slot_data [SLOTS];
  logic [SLOTS-1:0]      slot_clk;
  logic [2:0]            write_ptr;
  logic [2:0]            read_ptr;
  logic [3:0]            count;
  logic                  full;
  logic                  valid_q;
  logic                  out_clk;
  logic [FLIT_BITS-1:0]  out_data_q;

  // Register the ready port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= res_ready;
    end
  end

  // Send the oldest flit when ready was high two cycles before the pins
  assign pop = ready_q & (count != 4'd0);
  assign full = (count == 4'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (push & ~pop) begin
        count <= count + 4'd1;
      end else if (pop & ~push) begin
        count <= count - 4'd1;
      end
    end
  end

  // Write the slots, each on its own gated clock
  // The free slot at the write pointer also takes sums that end up written
  // back, which keeps the bypass decision out of the gate enable. It is never
  // loaded while the FIFO is full, when it holds the oldest flit.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic [FLIT_BITS-1:0]  data_q;

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      ((load & ~full & (write_ptr == 3'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      data_q <= push_data;
    end

    assign slot_data[i] = data_q;
  end

  // Register the result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pop;
    end
  end

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= slot_data[read_ptr];
  end

  assign res_valid = valid_q;
  assign res_data = out_data_q;

endmodule
