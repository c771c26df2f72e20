// Sixteen-row compressor

module jd_feedback_compress #(
  parameter int WIDTH = 22
) (
  input  logic [15:0][WIDTH-1:0] rows,
  input  logic [13:0]            corrections,
  output logic [1:0][WIDTH-1:0]  partial
);

  logic [4:0][WIDTH-1:0] sum1;
  logic [4:0][WIDTH-1:0] carry1;
  logic [2:0][WIDTH-1:0] sum2;
  logic [2:0][WIDTH-1:0] carry2;
  logic [1:0][WIDTH-1:0] sum3;
  logic [1:0][WIDTH-1:0] carry3;
  logic [1:0][WIDTH-1:0] sum4;
  logic [1:0][WIDTH-1:0] carry4;
  logic [WIDTH-1:0]      sum5;
  logic [WIDTH-1:0]      carry5;

  // Reduce 16 rows to 11
  for (genvar i = 0; i < 5; i++) begin : g_level1
    jd_feedback_csa #(.WIDTH(WIDTH)) u_csa (
      .a        (rows[3*i]),
      .b        (rows[3*i+1]),
      .c        (rows[3*i+2]),
      .carry_in (corrections[i]),
      .sum      (sum1[i]),
      .carry    (carry1[i])
    );
  end

  // Reduce 11 rows to 8
  jd_feedback_csa #(.WIDTH(WIDTH)) u_level2_0 (
    .a        (sum1[0]),
    .b        (carry1[0]),
    .c        (sum1[1]),
    .carry_in (corrections[5]),
    .sum      (sum2[0]),
    .carry    (carry2[0])
  );

  jd_feedback_csa #(.WIDTH(WIDTH)) u_level2_1 (
    .a        (carry1[1]),
    .b        (sum1[2]),
    .c        (carry1[2]),
    .carry_in (corrections[6]),
    .sum      (sum2[1]),
    .carry    (carry2[1])
  );

  jd_feedback_csa #(.WIDTH(WIDTH)) u_level2_2 (
    .a        (sum1[3]),
    .b        (carry1[3]),
    .c        (sum1[4]),
    .carry_in (corrections[7]),
    .sum      (sum2[2]),
    .carry    (carry2[2])
  );

  // Reduce 8 rows to 6
  jd_feedback_csa #(.WIDTH(WIDTH)) u_level3_0 (
    .a        (sum2[0]),
    .b        (carry2[0]),
    .c        (sum2[1]),
    .carry_in (corrections[8]),
    .sum      (sum3[0]),
    .carry    (carry3[0])
  );

  jd_feedback_csa #(.WIDTH(WIDTH)) u_level3_1 (
    .a        (carry2[1]),
    .b        (sum2[2]),
    .c        (carry2[2]),
    .carry_in (corrections[9]),
    .sum      (sum3[1]),
    .carry    (carry3[1])
  );

  // Reduce 6 rows to 4
  jd_feedback_csa #(.WIDTH(WIDTH)) u_level4_0 (
    .a        (sum3[0]),
    .b        (carry3[0]),
    .c        (sum3[1]),
    .carry_in (corrections[10]),
    .sum      (sum4[0]),
    .carry    (carry4[0])
  );

  jd_feedback_csa #(.WIDTH(WIDTH)) u_level4_1 (
    .a        (carry3[1]),
    .b        (carry1[4]),
    .c        (rows[15]),
    .carry_in (corrections[11]),
    .sum      (sum4[1]),
    .carry    (carry4[1])
  );

  // Reduce 4 rows to 3
  jd_feedback_csa #(.WIDTH(WIDTH)) u_level5 (
    .a        (sum4[0]),
    .b        (carry4[0]),
    .c        (sum4[1]),
    .carry_in (corrections[12]),
    .sum      (sum5),
    .carry    (carry5)
  );

  // Reduce 3 rows to 2
  jd_feedback_csa #(.WIDTH(WIDTH)) u_level6 (
    .a        (sum5),
    .b        (carry5),
    .c        (carry4[1]),
    .carry_in (corrections[13]),
    .sum      (partial[0]),
    .carry    (partial[1])
  );

endmodule
