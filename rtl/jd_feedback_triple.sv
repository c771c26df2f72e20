// Three-fold tap multiple

module jd_feedback_triple (
  input  logic [15:0] value,
  output logic [17:0] triple
);

  logic [17:0] single;
  logic [17:0] double;
  logic [17:0] half_sum;
  logic [17:0] carry;

  // Align the value and its double
  assign single = {{2{value[15]}}, value};
  assign double = {value[15], value, 1'b0};
  assign half_sum = single ^ double;

  // Ripple the carries
  assign carry[0] = 1'b0;
  for (genvar i = 0; i < 17; i++) begin : g_carry
    assign carry[i+1] = (single[i] & double[i]) | (half_sum[i] & carry[i]);
  end

  // Add the carries
  assign triple = half_sum ^ carry;

endmodule
