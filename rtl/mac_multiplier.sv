// Two-product multiplier, carry-save output

module mac_multiplier (
  input  logic [1:0][7:0] weight_even,
  input  logic [1:0][7:0] weight_odd,
  input  logic [1:0][7:0] act_even,
  input  logic [1:0][7:0] act_odd,
  output logic [15:0]     sum,
  output logic [16:6]     carry
);

  // Modified Baugh-Wooley row of weight x act[index]: the products that hold exactly one
  // sign bit are inverted, and the correction is added once for both products below. The
  // activation of the pair that is not read is 0, so an AND-OR per bit selects the pair.
  function automatic logic [16:0] partial_row(
    input logic [1:0][7:0] weight,
    input logic [1:0][7:0] act,
    input int              index
  );
    logic [7:0] bits;
    bits = (weight[0] & {8{act[0][index]}}) | (weight[1] & {8{act[1][index]}});
    if (index == 7) begin
      bits = bits ^ 8'h7f;
    end else begin
      bits = bits ^ 8'h80;
    end
    return 17'(bits) << index;
  endfunction

  // Each product needs -2^15 + 2^8, so both together need 2^16 + 2^9 modulo 2^17. The sum of
  // two INT8 products lies from -32512 to 32768, so 17 bits hold it exactly. The correction
  // bits sit above the first row, which spans bits 7:0 only.
  localparam logic [16:0] CORRECTION = 17'h10200;

  logic [16:0] rows [16];
  logic [16:0] level1_sum [4];
  logic [16:1] level1_carry [4];
  logic [16:0] level2_sum [2];
  logic [16:1] level2_carry [2];
  logic [16:0] level3_sum;
  logic [16:1] level3_carry;

  // Interleave the rows of both products, so that every compressor adds rows of equal weight
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[2*j] = partial_row(weight_even, act_even, j);
      rows[2*j+1] = partial_row(weight_odd, act_odd, j);
    end
    rows[0] = rows[0] | CORRECTION;
  end

  // Compress 16 rows to 8
  for (genvar g = 0; g < 4; g++) begin : gen_level1
    mac_compressor #(.WIDTH(17)) u_compressor (
      .in0   (rows[4*g]),
      .in1   (rows[4*g+1]),
      .in2   (rows[4*g+2]),
      .in3   (rows[4*g+3]),
      .sum   (level1_sum[g]),
      .carry (level1_carry[g])
    );
  end

  // Compress 8 rows to 4
  for (genvar g = 0; g < 2; g++) begin : gen_level2
    mac_compressor #(.WIDTH(17)) u_compressor (
      .in0   (level1_sum[2*g]),
      .in1   ({level1_carry[2*g], 1'b0}),
      .in2   (level1_sum[2*g+1]),
      .in3   ({level1_carry[2*g+1], 1'b0}),
      .sum   (level2_sum[g]),
      .carry (level2_carry[g])
    );
  end

  // Compress 4 rows to 2
  mac_compressor #(.WIDTH(17)) u_level3 (
    .in0   (level2_sum[0]),
    .in1   ({level2_carry[0], 1'b0}),
    .in2   (level2_sum[1]),
    .in3   ({level2_carry[1], 1'b0}),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // This tree never sets carry bits 5:1 and always sets sum bit 16, whatever the inputs (an
  // exhaustive simulation of all weights and activations of either pair shows it). Those bits
  // are not registered, and the column puts the constant back in its carry-propagate add.
  assign sum = level3_sum[15:0];
  assign carry = level3_carry[16:6];

endmodule
