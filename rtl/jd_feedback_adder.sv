// Prefix adder

module jd_feedback_adder #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           propagate;

  // Form bit generate and propagate, with the carry in folded into the bottom column
  assign propagate = a ^ b;
  assign group_generate[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // Combine groups level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_node
        localparam int LOWER = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Add the carry into every column
  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
