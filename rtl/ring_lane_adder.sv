// Ring lane adder

module ring_lane_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [31:0] generate_bit;
  logic [31:0] propagate_bit;
  logic [31:0] group_generate [6];
  logic [31:0] group_propagate [6];

  // Form the bit generate and propagate terms
  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;

  // Combine them in a Sklansky prefix tree of five levels
  // A 32-bit add at the slow corner needs the logarithmic carry tree to fit
  // behind the bank select. Synthesis builds a ripple-carry chain otherwise.
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 5; level++) begin : gen_level
    for (genvar i = 0; i < 32; i++) begin : gen_bit
      localparam int LOW = ((i >> level) << level) - 1;

      if (((i >> level) & 1) == 1) begin : gen_combine
        assign group_generate[level + 1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][LOW]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][LOW];
      end else begin : gen_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  // Add the carries into each bit
  assign sum = propagate_bit ^ {group_generate[5][30:0], 1'b0};

endmodule
