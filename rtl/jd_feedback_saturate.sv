// Soft value saturation

module jd_feedback_saturate #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] value,
  output logic [10:0]      saturated
);

  logic sign;
  logic fits;

  // Keep the value when its top bits all match the sign
  assign sign = value[WIDTH-1];
  assign fits = (&value[WIDTH-1:10]) | ~(|value[WIDTH-1:10]);
  assign saturated = fits ? value[10:0] : {sign, {10{~sign}}};

endmodule
