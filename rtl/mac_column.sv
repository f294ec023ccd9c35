// Column MAC unit

module mac_column (
  input  logic            clk,
  input  logic            scan_en,

  // stage enables, each already including the reset
  input  logic            carry_save_enable,
  input  logic            product_enable,
  input  logic            acc_enable,
  input  logic            partial_enable,

  input  logic [1:0][7:0] weight_even,
  input  logic [1:0][7:0] weight_odd,
  input  logic [1:0][7:0] act_even,
  input  logic [1:0][7:0] act_odd,
  input  logic            first,

  output logic [31:0]     partial
);

  logic        carry_save_clk;
  logic        product_clk;
  logic        acc_clk;
  logic        partial_clk;

  logic [15:0] mult_sum;
  logic [16:6] mult_carry;
  logic [15:0] sum_q;
  logic [16:6] carry_q;
  logic [16:0] product;
  logic [16:0] product_q;
  logic [31:0] acc_base;
  logic [31:0] acc_next;
  logic [31:0] acc_q;
  logic [31:0] partial_q;

  // Gate each stage with its own valid
  clock_gate u_cg_carry_save (
    .clk         (clk),
    .enable      (carry_save_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_save_clk)
  );

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // Form and compress the partial products (multiply stage 1)
  mac_multiplier u_multiplier (
    .weight_even (weight_even),
    .weight_odd  (weight_odd),
    .act_even    (act_even),
    .act_odd     (act_odd),
    .sum         (mult_sum),
    .carry       (mult_carry)
  );

  always_ff @(posedge carry_save_clk) begin
    sum_q <= mult_sum;
    carry_q <= mult_carry;
  end

  // Add the carry-save pair, with the constant bits of the tree put back (multiply stage 2)
  assign product = {1'b1, sum_q} + {carry_q, 6'b0};

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // Accumulate, restarting at the first word of a pass
  assign acc_base = first ? '0 : acc_q;
  assign acc_next = acc_base + {{15{product_q[16]}}, product_q};

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_next;
  end

  // Hold the finished pass for the hand-off
  always_ff @(posedge partial_clk) begin
    partial_q <= acc_q;
  end

  assign partial = partial_q;

endmodule
