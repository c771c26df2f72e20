// Reciprocal square root

module jd_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] value,
  input  logic [15:0] floor_value,
  output logic        busy,
  output logic        ready,
  output logic [10:0] mant,
  output logic [2:0]  expo,
  output logic        floored
);

  localparam int WIDTH = 30;

  logic       gated_clk;
  logic [4:0] phase;

  // Run the clock only while a pivot is in progress
  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = |phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= {phase[3:0], start & ~busy};
    end
  end

  assign ready = phase[4];

  // Apply the floor
  logic below;

  assign below = $signed(value) < $signed(floor_value);

`ifndef SYNTHESIS
  // Checks start at the first reset, since some simulations start registers at random values
  bit checks_on = 1'b0;

  always @(negedge rst_n) begin
    checks_on <= 1'b1;
  end

  // Check that every input is positive after the floor
  logic [14:0] pivot;

  assign pivot = below ? floor_value[14:0] : value[14:0];

  always @(posedge clk) begin
    if (checks_on && rst_n && start && !busy) begin
      assert (pivot != 15'd0)
      else $error("jd_rsqrt: input %0d is not positive after the floor %0d", $signed(value), $signed(floor_value));
    end
  end
`endif

  // Normalize to q in [2^14, 2^16)
  function automatic logic [18:0] normalize(input logic [14:0] x);
    logic [5:0]  pair;
    logic [2:0]  shift;
    logic [15:0] scaled;
    for (int j = 2; j < 8; j++) begin
      pair[j-2] = (x[2*j] | ((j < 7) ? x[2*j+1] : 1'b0));
    end
    shift = 3'd2;
    for (int j = 3; j < 8; j++) begin
      if (pair[j-2]) begin
        shift = 3'(j);
      end
    end
    scaled = '0;
    for (int j = 2; j < 8; j++) begin
      if (shift == 3'(j)) begin
        scaled = {1'b0, x} << (14 - 2 * j);
      end
    end
    return {shift, scaled};
  endfunction

  // Normalize the input and the floor side by side, then choose
  // The floor comparison then runs beside the normalization, not ahead of it, on the path to the seed registers.
  logic [2:0]  exponent;
  logic [15:0] normal;
  logic [2:0]  value_exponent;
  logic [15:0] value_normal;
  logic [2:0]  floor_exponent;
  logic [15:0] floor_normal;

  assign {value_exponent, value_normal} = normalize(value[14:0]);
  assign {floor_exponent, floor_normal} = normalize(floor_value[14:0]);
  assign exponent = below ? floor_exponent : value_exponent;
  assign normal = below ? floor_normal : value_normal;

  // Look up the seed
  logic [11:0] seed;
  logic [13:0] seed_square;

  always_comb begin
    seed = 12'd0;
    seed_square = 14'd0;
    case (normal[15:9])
      7'd32: begin
        seed = 12'd4064;
        seed_square = 14'd16129;
      end
      7'd33: begin
        seed = 12'd4003;
        seed_square = 14'd15648;
      end
      7'd34: begin
        seed = 12'd3945;
        seed_square = 14'd15198;
      end
      7'd35: begin
        seed = 12'd3889;
        seed_square = 14'd14769;
      end
      7'd36: begin
        seed = 12'd3835;
        seed_square = 14'd14362;
      end
      7'd37: begin
        seed = 12'd3784;
        seed_square = 14'd13983;
      end
      7'd38: begin
        seed = 12'd3734;
        seed_square = 14'd13615;
      end
      7'd39: begin
        seed = 12'd3687;
        seed_square = 14'd13275;
      end
      7'd40: begin
        seed = 12'd3641;
        seed_square = 14'd12946;
      end
      7'd41: begin
        seed = 12'd3597;
        seed_square = 14'd12635;
      end
      7'd42: begin
        seed = 12'd3554;
        seed_square = 14'd12334;
      end
      7'd43: begin
        seed = 12'd3513;
        seed_square = 14'd12051;
      end
      7'd44: begin
        seed = 12'd3473;
        seed_square = 14'd11779;
      end
      7'd45: begin
        seed = 12'd3435;
        seed_square = 14'd11522;
      end
      7'd46: begin
        seed = 12'd3398;
        seed_square = 14'd11275;
      end
      7'd47: begin
        seed = 12'd3362;
        seed_square = 14'd11038;
      end
      7'd48: begin
        seed = 12'd3327;
        seed_square = 14'd10809;
      end
      7'd49: begin
        seed = 12'd3293;
        seed_square = 14'd10589;
      end
      7'd50: begin
        seed = 12'd3261;
        seed_square = 14'd10384;
      end
      7'd51: begin
        seed = 12'd3229;
        seed_square = 14'd10182;
      end
      7'd52: begin
        seed = 12'd3198;
        seed_square = 14'd9987;
      end
      7'd53: begin
        seed = 12'd3168;
        seed_square = 14'd9801;
      end
      7'd54: begin
        seed = 12'd3139;
        seed_square = 14'd9622;
      end
      7'd55: begin
        seed = 12'd3110;
        seed_square = 14'd9445;
      end
      7'd56: begin
        seed = 12'd3083;
        seed_square = 14'd9282;
      end
      7'd57: begin
        seed = 12'd3056;
        seed_square = 14'd9120;
      end
      7'd58: begin
        seed = 12'd3029;
        seed_square = 14'd8959;
      end
      7'd59: begin
        seed = 12'd3004;
        seed_square = 14'd8812;
      end
      7'd60: begin
        seed = 12'd2979;
        seed_square = 14'd8666;
      end
      7'd61: begin
        seed = 12'd2955;
        seed_square = 14'd8527;
      end
      7'd62: begin
        seed = 12'd2931;
        seed_square = 14'd8389;
      end
      7'd63: begin
        seed = 12'd2908;
        seed_square = 14'd8258;
      end
      7'd64: begin
        seed = 12'd2885;
        seed_square = 14'd8128;
      end
      7'd65: begin
        seed = 12'd2863;
        seed_square = 14'd8004;
      end
      7'd66: begin
        seed = 12'd2841;
        seed_square = 14'd7882;
      end
      7'd67: begin
        seed = 12'd2820;
        seed_square = 14'd7766;
      end
      7'd68: begin
        seed = 12'd2800;
        seed_square = 14'd7656;
      end
      7'd69: begin
        seed = 12'd2779;
        seed_square = 14'd7541;
      end
      7'd70: begin
        seed = 12'd2760;
        seed_square = 14'd7439;
      end
      7'd71: begin
        seed = 12'd2740;
        seed_square = 14'd7331;
      end
      7'd72: begin
        seed = 12'd2721;
        seed_square = 14'd7230;
      end
      7'd73: begin
        seed = 12'd2703;
        seed_square = 14'd7134;
      end
      7'd74: begin
        seed = 12'd2684;
        seed_square = 14'd7035;
      end
      7'd75: begin
        seed = 12'd2667;
        seed_square = 14'd6946;
      end
      7'd76: begin
        seed = 12'd2649;
        seed_square = 14'd6852;
      end
      7'd77: begin
        seed = 12'd2632;
        seed_square = 14'd6765;
      end
      7'd78: begin
        seed = 12'd2615;
        seed_square = 14'd6677;
      end
      7'd79: begin
        seed = 12'd2599;
        seed_square = 14'd6596;
      end
      7'd80: begin
        seed = 12'd2582;
        seed_square = 14'd6510;
      end
      7'd81: begin
        seed = 12'd2567;
        seed_square = 14'd6435;
      end
      7'd82: begin
        seed = 12'd2551;
        seed_square = 14'd6355;
      end
      7'd83: begin
        seed = 12'd2536;
        seed_square = 14'd6280;
      end
      7'd84: begin
        seed = 12'd2521;
        seed_square = 14'd6206;
      end
      7'd85: begin
        seed = 12'd2506;
        seed_square = 14'd6132;
      end
      7'd86: begin
        seed = 12'd2491;
        seed_square = 14'd6059;
      end
      7'd87: begin
        seed = 12'd2477;
        seed_square = 14'd5991;
      end
      7'd88: begin
        seed = 12'd2463;
        seed_square = 14'd5924;
      end
      7'd89: begin
        seed = 12'd2449;
        seed_square = 14'd5857;
      end
      7'd90: begin
        seed = 12'd2436;
        seed_square = 14'd5795;
      end
      7'd91: begin
        seed = 12'd2422;
        seed_square = 14'd5728;
      end
      7'd92: begin
        seed = 12'd2409;
        seed_square = 14'd5667;
      end
      7'd93: begin
        seed = 12'd2396;
        seed_square = 14'd5606;
      end
      7'd94: begin
        seed = 12'd2384;
        seed_square = 14'd5550;
      end
      7'd95: begin
        seed = 12'd2371;
        seed_square = 14'd5489;
      end
      7'd96: begin
        seed = 12'd2359;
        seed_square = 14'd5434;
      end
      7'd97: begin
        seed = 12'd2347;
        seed_square = 14'd5379;
      end
      7'd98: begin
        seed = 12'd2335;
        seed_square = 14'd5324;
      end
      7'd99: begin
        seed = 12'd2323;
        seed_square = 14'd5269;
      end
      7'd100: begin
        seed = 12'd2311;
        seed_square = 14'd5215;
      end
      7'd101: begin
        seed = 12'd2300;
        seed_square = 14'd5166;
      end
      7'd102: begin
        seed = 12'd2289;
        seed_square = 14'd5116;
      end
      7'd103: begin
        seed = 12'd2278;
        seed_square = 14'd5067;
      end
      7'd104: begin
        seed = 12'd2267;
        seed_square = 14'd5018;
      end
      7'd105: begin
        seed = 12'd2256;
        seed_square = 14'd4970;
      end
      7'd106: begin
        seed = 12'd2245;
        seed_square = 14'd4921;
      end
      7'd107: begin
        seed = 12'd2235;
        seed_square = 14'd4878;
      end
      7'd108: begin
        seed = 12'd2224;
        seed_square = 14'd4830;
      end
      7'd109: begin
        seed = 12'd2214;
        seed_square = 14'd4786;
      end
      7'd110: begin
        seed = 12'd2204;
        seed_square = 14'd4743;
      end
      7'd111: begin
        seed = 12'd2194;
        seed_square = 14'd4700;
      end
      7'd112: begin
        seed = 12'd2185;
        seed_square = 14'd4662;
      end
      7'd113: begin
        seed = 12'd2175;
        seed_square = 14'd4619;
      end
      7'd114: begin
        seed = 12'd2165;
        seed_square = 14'd4577;
      end
      7'd115: begin
        seed = 12'd2156;
        seed_square = 14'd4539;
      end
      7'd116: begin
        seed = 12'd2147;
        seed_square = 14'd4501;
      end
      7'd117: begin
        seed = 12'd2138;
        seed_square = 14'd4463;
      end
      7'd118: begin
        seed = 12'd2129;
        seed_square = 14'd4426;
      end
      7'd119: begin
        seed = 12'd2120;
        seed_square = 14'd4389;
      end
      7'd120: begin
        seed = 12'd2111;
        seed_square = 14'd4351;
      end
      7'd121: begin
        seed = 12'd2102;
        seed_square = 14'd4314;
      end
      7'd122: begin
        seed = 12'd2093;
        seed_square = 14'd4277;
      end
      7'd123: begin
        seed = 12'd2085;
        seed_square = 14'd4245;
      end
      7'd124: begin
        seed = 12'd2077;
        seed_square = 14'd4212;
      end
      7'd125: begin
        seed = 12'd2068;
        seed_square = 14'd4176;
      end
      7'd126: begin
        seed = 12'd2060;
        seed_square = 14'd4144;
      end
      7'd127: begin
        seed = 12'd2052;
        seed_square = 14'd4112;
      end
      default: begin
        seed = 12'd0;
        seed_square = 14'd0;
      end
    endcase
  end

  logic [15:0] q;
  logic [11:0] y0;
  logic [13:0] t1;
  logic [13:0] d;

  always_ff @(posedge gated_clk) begin
    if (start & ~busy) begin
      q <= normal;
      y0 <= seed;
      t1 <= seed_square;
      expo <= exponent;
      floored <= below;
    end
  end

  // Multiply t1*q, then y0*d, in carry-save form
  function automatic logic [1:0][WIDTH-1:0] csa(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] half;
    half = x ^ y;
    return {((x & y) | (z & half)) << 1, half ^ z};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] multiply(
    input logic [13:0] x,
    input logic [15:0] y
  );
    logic [13:0][WIDTH-1:0] rows;
    logic [9:0][WIDTH-1:0]  l1;
    logic [6:0][WIDTH-1:0]  l2;
    logic [4:0][WIDTH-1:0]  l3;
    logic [3:0][WIDTH-1:0]  l4;
    logic [2:0][WIDTH-1:0]  l5;
    for (int i = 0; i < 14; i++) begin
      rows[i] = WIDTH'(y & {16{x[i]}}) << i;
    end
    l1[1:0] = csa(rows[0], rows[1], rows[2]);
    l1[3:2] = csa(rows[3], rows[4], rows[5]);
    l1[5:4] = csa(rows[6], rows[7], rows[8]);
    l1[7:6] = csa(rows[9], rows[10], rows[11]);
    l1[8] = rows[12];
    l1[9] = rows[13];
    l2[1:0] = csa(l1[0], l1[1], l1[2]);
    l2[3:2] = csa(l1[3], l1[4], l1[5]);
    l2[5:4] = csa(l1[6], l1[7], l1[8]);
    l2[6] = l1[9];
    l3[1:0] = csa(l2[0], l2[1], l2[2]);
    l3[3:2] = csa(l2[3], l2[4], l2[5]);
    l3[4] = l2[6];
    l4[1:0] = csa(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];
    l4[3] = l3[4];
    l5[1:0] = csa(l4[0], l4[1], l4[2]);
    l5[2] = l4[3];
    return csa(l5[0], l5[1], l5[2]);
  endfunction

  // Add two rows with a prefix carry network
  function automatic logic [WIDTH-1:0] add(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y
  );
    logic [WIDTH-1:0] g;
    logic [WIDTH-1:0] p;
    logic [WIDTH-1:0] gn;
    logic [WIDTH-1:0] pn;
    g = x & y;
    p = x ^ y;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      gn = g;
      pn = p;
      for (int i = 0; i < WIDTH; i++) begin
        if ((i / span) % 2 == 1) begin
          gn[i] = g[i] | (p[i] & g[(i / span) * span - 1]);
          pn[i] = p[i] & p[(i / span) * span - 1];
        end
      end
      g = gn;
      p = pn;
    end
    return x ^ y ^ {g[WIDTH-2:0], 1'b0};
  endfunction

  logic [13:0]      factor_x;
  logic [15:0]      factor_y;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [WIDTH-1:0] product;

  assign factor_x = (phase[0] ? t1 : 14'd0) | (phase[2] ? {2'd0, y0} : 14'd0);
  assign factor_y = (phase[0] ? q : 16'd0) | (phase[2] ? {2'd0, d} : 16'd0);

  assign {tree_carry, tree_sum} = multiply(factor_x, factor_y);

  always_ff @(posedge gated_clk) begin
    if (phase[0] | phase[2]) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  assign product = add(product_sum, product_carry);

  // Newton step: d = 3*4096 - s, y1 = y0*d / 2^13
  logic [13:0] correction;
  logic [16:0] y1;
  logic [15:0] rounded;

  assign correction = 14'd12288 - product[29:16];
  assign y1 = product[29:13];
  assign rounded = 16'((y1 + 17'd1) >> 1);

  always_ff @(posedge gated_clk) begin
    if (phase[1]) begin
      d <= correction;
    end
    if (phase[3]) begin
      mant <= (|rounded[15:11]) ? 11'd2047 : rounded[10:0];
    end
  end

endmodule
