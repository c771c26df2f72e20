// Half-symbol merge and add

module jd_feedback_merge #(
  parameter int WIDTH = 23,
  parameter int ROW = 22
) (
  input  logic [1:0][ROW-1:0] partial,
  input  logic [1:0]          corrections,
  input  logic                second_half,
  input  logic [WIDTH-1:0]    v_row,
  input  logic [WIDTH-1:0]    saved,
  output logic [WIDTH-1:0]    total
);

  logic [WIDTH-1:0] other;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  // Take v on the first half and the first half's total on the second
  assign other = ({WIDTH{second_half}} & saved) | ({WIDTH{~second_half}} & v_row);

  // Reduce three rows to two
  jd_feedback_csa #(.WIDTH(WIDTH)) u_csa (
    .a        (WIDTH'(partial[0])),
    .b        (WIDTH'(partial[1])),
    .c        (other),
    .carry_in (corrections[0]),
    .sum      (sum),
    .carry    (carry)
  );

  // Resolve the sum
  jd_feedback_adder #(.WIDTH(WIDTH)) u_adder (
    .a        (sum),
    .b        (carry),
    .carry_in (corrections[1]),
    .sum      (total)
  );

endmodule
