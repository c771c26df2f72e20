// Carry-save row compressor

module jd_feedback_csa #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] majority;

  // Add three bits in every column
  assign half_sum = a ^ b;
  assign sum = half_sum ^ c;
  assign majority = (a & b) | (half_sum & c);

  // Shift the carries up one column
  // The free bottom column takes one extra bit of weight one, and the carry out of the top column is
  // dropped, so the rows add modulo 2**WIDTH.
  assign carry = {majority[WIDTH-2:0], carry_in};

endmodule
