// Carry-save 4:2 compressor

module mac_compressor #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:1] carry
);

  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] whole;
  logic [WIDTH-2:0] cout;
  logic [WIDTH-1:0] cin;

  // Pass the majority of in0..in2 to the next bit without waiting for its own carry in, so
  // that no carry ripples along the row. Carries out of the top bit are dropped (modulo 2^WIDTH).
  assign half = in0 ^ in1;
  assign whole = half ^ in2 ^ in3;
  assign cout = (half[WIDTH-2:0] & in2[WIDTH-2:0]) | (~half[WIDTH-2:0] & in0[WIDTH-2:0]);
  assign cin = {cout, 1'b0};

  // second full adder
  assign sum = whole ^ cin;
  assign carry = (whole[WIDTH-2:0] & cin[WIDTH-2:0]) | (~whole[WIDTH-2:0] & in3[WIDTH-2:0]);

endmodule
