// Feedback term select

module jd_feedback_term (
  input  logic [15:0] value,
  input  logic [17:0] triple,
  input  logic        three,
  input  logic        negate,
  output logic [17:0] row,
  output logic        correction
);

  logic [17:0] magnitude;
  logic [17:0] signed_term;

  // Pick the tap or its three-fold multiple
  assign magnitude = ({18{three}} & triple) | ({18{~three}} & {{2{value[15]}}, value});

  // Invert for a negative term
  // The +1 that completes the two's complement leaves as the correction bit.
  assign signed_term = magnitude ^ {18{negate}};
  assign correction = negate;

  // Offset the term by 2**17 so that the row is never negative
  assign row = {~signed_term[17], signed_term[16:0]};

endmodule
