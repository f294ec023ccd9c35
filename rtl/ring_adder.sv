// Ring add pipeline

module ring_adder
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // add issue
  input  logic                  issue,
  input  logic [1:0]            add_bank,
  input  logic [6:0]            add_index,
  input  logic                  add_result,
  input  logic [FLIT_BITS-1:0]  upstream_data,

  // registered bank read data
  input  logic [3:0][FLIT_BITS-1:0] bank_data,

  // sum stage
  output logic                  sum_valid,
  output logic [1:0]            sum_bank,
  output logic [6:0]            sum_index,
  output logic                  sum_result,
  output logic [FLIT_BITS-1:0]  sum_data
);

  logic                  read_valid;
  logic [1:0]            read_bank;
  logic [6:0]            read_index;
  logic                  read_result;
  logic                  read_clk;
  logic [FLIT_BITS-1:0]  read_upstream;

  logic                  data_valid;
  logic [1:0]            data_bank;
  logic [6:0]            data_index;
  logic                  data_result;
  logic                  data_clk;
  logic [FLIT_BITS-1:0]  data_upstream;
  logic [3:0][3:0]       data_select;

  logic [FLIT_BITS-1:0]  local_data;
  logic [FLIT_BITS-1:0]  lane_sum;
  logic                  sum_clk;

  // Carry the add through the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      sum_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= add_bank;
    read_index <= add_index;
    read_result <= add_result;
    data_bank <= read_bank;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 4; b++) begin
        data_select[lane][b] <= (read_index[1:0] == 2'(b));
      end
    end
    data_index <= read_index;
    data_result <= read_result;
    sum_bank <= data_bank;
    sum_index <= data_index;
    sum_result <= data_result;
  end

  // Delay the upstream flit alongside the read
  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_upstream <= upstream_data;
  end

  clock_gate u_cg_data (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_upstream <= read_upstream;
  end

  // Add the four lanes
  // Each lane has its own one-hot copy of the macro-pair select, because one
  // select net for all 128 bits costs more than a tenth of the period.
  always_comb begin
    local_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 4; b++) begin
        local_data[32*lane +: 32] = local_data[32*lane +: 32]
                                  | (bank_data[b][32*lane +: 32] & {32{data_select[lane][b]}});
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    ring_lane_adder u_add (
      .a   (local_data[32*lane +: 32]),
      .b   (data_upstream[32*lane +: 32]),
      .sum (lane_sum[32*lane +: 32])
    );
  end

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (data_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_data <= lane_sum;
  end

endmodule
