// Complex MAC lane

module jd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_product,
  input  logic        in_first,
  input  logic        in_init_one,
  input  logic        in_init_mem,
  input  logic        in_last,
  input  logic        in_scale,
  input  logic        in_conj_a,
  input  logic        in_conj_b,
  input  logic        in_subtract,
  input  logic        in_noise,
  input  logic        in_unit,
  input  logic        in_zero,
  input  logic        in_floor,
  input  logic        in_r12,
  input  logic        in_hold_load,
  input  logic        in_hold_use,
  input  logic [5:0]  in_shift,
  input  logic [2:0]  in_init_shift,
  input  logic [23:0] in_a,
  input  logic [31:0] in_b,
  input  logic [15:0] noise,
  input  logic [15:0] one,
  input  logic [11:0] floor_w,
  output logic        out_valid,
  output logic [31:0] out_value,
  output logic [15:0] rounded_re
);

  localparam int TREE = 25;
  localparam int ACC = 40;
  // The tree adds 2^24 minus the twelve rows' sign-bit constants, so its two outputs always sum to a
  // positive 25-bit value and need no sign extension.
  localparam logic [TREE-1:0] TREE_BIAS = 25'd5595136;

  logic gated_clk;
  logic busy;
  logic o_valid;
  logic m_valid;
  logic f_valid;
  logic r_valid;

  // Keep the clock running while a token is in flight
  assign busy = enable | in_valid | o_valid | m_valid | f_valid | r_valid | out_valid;

  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operand stage
  // Stage registers load at every edge of the gated clock and the valid bits qualify them. Only the
  // accumulator holds, between the terms of a group.
  logic        o_product;
  logic        o_first;
  logic        o_init_one;
  logic        o_init_mem;
  logic        o_last;
  logic        o_scale;
  logic        o_conj_a;
  logic        o_conj_b;
  logic        o_subtract;
  logic        o_noise;
  logic        o_unit;
  logic        o_zero;
  logic        o_r12;
  logic        o_hold_load;
  logic        o_hold_use;
  logic [5:0]  o_shift;
  logic [2:0]  o_init_shift;
  logic [23:0] o_a;
  logic [31:0] o_b;
  logic [23:0] a_next;
  logic [11:0] scale_re;
  logic [15:0] r_re;
  logic [15:0] r_im;

  // Take a from the rounded first pass, four cycles after its last term
  // A floored pivot's diagonal takes the rounded floor in place of its own value, so that G[r][r] is
  // sqrt(FLOOR) and H stays within 12 bits.
  assign scale_re = in_floor ? floor_w : r_re[15:4];
  assign a_next = in_scale ? {r_im[15:4], scale_re} : in_a;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    o_product <= in_product;
    o_first <= in_first;
    o_init_one <= in_init_one;
    o_init_mem <= in_init_mem;
    o_last <= in_last;
    o_scale <= in_scale;
    o_conj_a <= in_conj_a;
    o_conj_b <= in_conj_b;
    o_subtract <= in_subtract;
    o_noise <= in_noise;
    o_unit <= in_unit;
    o_zero <= in_zero;
    o_r12 <= in_r12;
    o_hold_load <= in_hold_load;
    o_hold_use <= in_hold_use;
    o_shift <= in_shift;
    o_init_shift <= in_init_shift;
    o_a <= a_next;
    o_b <= in_b;
  end

  // Multiply stage
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;
  logic               neg_rr;
  logic               neg_ii;
  logic               neg_ri;
  logic               neg_ir;
  logic [5:0]         one_bre;
  logic [5:0]         two_bre;
  logic [5:0]         sgn_bre;
  logic [5:0]         one_bim;
  logic [5:0]         two_bim;
  logic [5:0]         sgn_bim;
  logic [12:0][TREE-1:0] rows_re;
  logic [12:0][TREE-1:0] rows_im;
  logic [TREE-1:0]    sum_re;
  logic [TREE-1:0]    carry_re;
  logic [TREE-1:0]    sum_im;
  logic [TREE-1:0]    carry_im;

  assign a_re = o_a[11:0];
  assign a_im = o_a[23:12];
  assign b_re = o_b[15:4];
  assign b_im = o_b[31:20];

  // Set product signs from the conjugate and subtract flags
  assign neg_rr = o_subtract;
  assign neg_ii = ~(o_conj_a ^ o_conj_b) ^ o_subtract;
  assign neg_ri = o_conj_b ^ o_subtract;
  assign neg_ir = o_conj_a ^ o_subtract;

  // Encode b in radix-4 Booth digits
  always_comb begin
    logic [12:0] y_re;
    logic [12:0] y_im;
    y_re = {b_re, 1'b0};
    y_im = {b_im, 1'b0};
    for (int i = 0; i < 6; i++) begin
      one_bre[i] = y_re[2*i+1] ^ y_re[2*i];
      two_bre[i] = (y_re[2*i+2] & ~y_re[2*i+1] & ~y_re[2*i]) | (~y_re[2*i+2] & y_re[2*i+1] & y_re[2*i]);
      sgn_bre[i] = y_re[2*i+2];
      one_bim[i] = y_im[2*i+1] ^ y_im[2*i];
      two_bim[i] = (y_im[2*i+2] & ~y_im[2*i+1] & ~y_im[2*i]) | (~y_im[2*i+2] & y_im[2*i+1] & y_im[2*i]);
      sgn_bim[i] = y_im[2*i+2];
    end
  end

  // Select partial product rows
  function automatic logic [12:0] booth_row(
    input logic [11:0] x,
    input logic        pick_one,
    input logic        pick_two,
    input logic        neg
  );
    logic [12:0] x13;
    logic [12:0] sel;
    logic [12:0] row;
    x13 = {x[11], x};
    sel[0] = pick_one & x13[0];
    for (int j = 1; j < 13; j++) begin
      sel[j] = (pick_one & x13[j]) | (pick_two & x13[j-1]);
    end
    row = sel ^ {13{neg}};
    row[12] = ~row[12];
    return row;
  endfunction

  // Build the rows of one component from two products
  function automatic logic [12:0][TREE-1:0] product_rows(
    input logic [11:0] x1,
    input logic [5:0]  one1,
    input logic [5:0]  two1,
    input logic [5:0]  neg1,
    input logic [11:0] x2,
    input logic [5:0]  one2,
    input logic [5:0]  two2,
    input logic [5:0]  neg2
  );
    logic [12:0][TREE-1:0] rows;
    logic [TREE-1:0]       row1;
    logic [TREE-1:0]       row2;
    logic [TREE-1:0]       last;
    // Place each row's negate bit in the free low bits of the row above
    for (int i = 0; i < 6; i++) begin
      row1 = TREE'(booth_row(x1, one1[i], two1[i], neg1[i])) << (2 * i);
      row2 = TREE'(booth_row(x2, one2[i], two2[i], neg2[i])) << (2 * i);
      if (i > 0) begin
        row1 = row1 | (TREE'(neg1[i-1]) << (2 * i - 2));
        row2 = row2 | (TREE'(neg2[i-1]) << (2 * i - 2));
      end
      rows[i] = row1;
      rows[6+i] = row2;
    end
    last = TREE_BIAS;
    last[10] = neg1[5] ^ neg2[5];
    last[11] = neg1[5] & neg2[5];
    rows[12] = last;
    return rows;
  endfunction

  // Add three rows in carry-save form, carry in the upper half
  function automatic logic [1:0][TREE-1:0] csa(
    input logic [TREE-1:0] x,
    input logic [TREE-1:0] y,
    input logic [TREE-1:0] z
  );
    logic [TREE-1:0] half;
    half = x ^ y;
    return {((x & y) | (z & half)) << 1, half ^ z};
  endfunction

  // Compress thirteen rows to two
  function automatic logic [1:0][TREE-1:0] tree(input logic [12:0][TREE-1:0] rows);
    logic [8:0][TREE-1:0] l1;
    logic [5:0][TREE-1:0] l2;
    logic [3:0][TREE-1:0] l3;
    logic [2:0][TREE-1:0] l4;
    l1[1:0] = csa(rows[0], rows[1], rows[2]);
    l1[3:2] = csa(rows[3], rows[4], rows[5]);
    l1[5:4] = csa(rows[6], rows[7], rows[8]);
    l1[7:6] = csa(rows[9], rows[10], rows[11]);
    l1[8] = rows[12];
    l2[1:0] = csa(l1[0], l1[1], l1[2]);
    l2[3:2] = csa(l1[3], l1[4], l1[5]);
    l2[5:4] = csa(l1[6], l1[7], l1[8]);
    l3[1:0] = csa(l2[0], l2[1], l2[2]);
    l3[3:2] = csa(l2[3], l2[4], l2[5]);
    l4[1:0] = csa(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];
    return csa(l4[0], l4[1], l4[2]);
  endfunction

  // Real part: a_re*b_re - a_im*b_im, imaginary part: a_re*b_im + a_im*b_re
  always_comb begin
    rows_re = product_rows(a_re, one_bre, two_bre, sgn_bre ^ {6{neg_rr}},
                           a_im, one_bim, two_bim, sgn_bim ^ {6{neg_ii}});
    rows_im = product_rows(a_re, one_bim, two_bim, sgn_bim ^ {6{neg_ri}},
                           a_im, one_bre, two_bre, sgn_bre ^ {6{neg_ir}});
    {carry_re, sum_re} = tree(rows_re);
    {carry_im, sum_im} = tree(rows_im);
  end

  // Select and align the initial value
  logic [15:0]        init_re;
  logic [15:0]        init_im;
  logic [22:0]        align_re;
  logic [22:0]        align_im;

  always_comb begin
    init_re = 16'd0;
    init_im = 16'd0;
    if (o_init_mem) begin
      init_re = o_b[15:0];
      init_im = o_b[31:16];
    end
    if (o_init_one) begin
      init_re = one;
    end
    align_re = {{7{init_re[15]}}, init_re} << o_init_shift;
    align_im = {{7{init_im[15]}}, init_im} << o_init_shift;
  end

  logic                m_product;
  logic                m_first;
  logic                m_last;
  logic                m_scale;
  logic                m_noise;
  logic                m_unit;
  logic                m_zero;
  logic                m_r12;
  logic                m_hold_load;
  logic                m_hold_use;
  logic [5:0]          m_shift;
  logic [TREE-1:0]     m_sum_re;
  logic [TREE-1:0]     m_carry_re;
  logic [TREE-1:0]     m_sum_im;
  logic [TREE-1:0]     m_carry_im;
  logic [22:0]         m_base_re;
  logic [22:0]         m_base_im;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= o_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    m_product <= o_product;
    m_first <= o_first;
    m_last <= o_last;
    m_scale <= o_scale;
    m_noise <= o_noise;
    m_unit <= o_unit;
    m_zero <= o_zero;
    m_r12 <= o_r12;
    m_hold_load <= o_hold_load;
    m_hold_use <= o_hold_use;
    m_shift <= o_shift;
    m_sum_re <= sum_re;
    m_carry_re <= carry_re;
    m_sum_im <= sum_im;
    m_carry_im <= carry_im;
    m_base_re <= align_re;
    m_base_im <= align_im;
  end

  // Accumulate stage
  // Fold the tree bias into two rows: s + c - 2^24
  function automatic logic [1:0][ACC-1:0] unbias(
    input logic [TREE-1:0] s,
    input logic [TREE-1:0] c
  );
    return {{{(ACC-TREE){1'b1}}, ~(s[24] ^ c[24]), s[23:0]},
            {{(ACC-TREE-1){1'b0}}, s[24] | c[24], 1'b0, c[23:0]}};
  endfunction

  logic [ACC-1:0] acc_re;
  logic [ACC-1:0] acc_im;
  logic [ACC-1:0] base_re;
  logic [ACC-1:0] base_im;
  logic [ACC-1:0] start_re;
  logic [ACC-1:0] start_im;
  logic [ACC-1:0] term_x_re;
  logic [ACC-1:0] term_y_re;
  logic [ACC-1:0] term_x_im;
  logic [ACC-1:0] term_y_im;
  logic [ACC-1:0] add_x_re;
  logic [ACC-1:0] add_y_re;
  logic [ACC-1:0] add_x_im;
  logic [ACC-1:0] add_y_im;
  logic [ACC-1:0] next_re;
  logic [ACC-1:0] next_im;

  always_comb begin
    {term_x_re, term_y_re} = unbias(m_sum_re, m_carry_re);
    {term_x_im, term_y_im} = unbias(m_sum_im, m_carry_im);
    if (!m_product) begin
      term_x_re = '0;
      term_y_re = '0;
      term_x_im = '0;
      term_y_im = '0;
    end
    base_re = {{(ACC-23){m_base_re[22]}}, m_base_re};
    base_im = {{(ACC-23){m_base_im[22]}}, m_base_im};
    start_re = ({ACC{m_first}} & base_re) | ({ACC{~m_first & ~m_scale}} & acc_re);
    start_im = ({ACC{m_first}} & base_im) | ({ACC{~m_first & ~m_scale}} & acc_im);
    add_x_re = start_re ^ term_x_re ^ term_y_re;
    add_y_re = ((start_re & term_x_re) | (term_y_re & (start_re ^ term_x_re))) << 1;
    add_x_im = start_im ^ term_x_im ^ term_y_im;
    add_y_im = ((start_im & term_x_im) | (term_y_im & (start_im ^ term_x_im))) << 1;
  end

  // Add the accumulator rows
  // The adders are modules of their own, so that synthesis keeps their prefix carry network.
  jd_feedback_adder #(
    .WIDTH (ACC)
  ) u_adder_re (
    .a        (add_x_re),
    .b        (add_y_re),
    .carry_in (1'b0),
    .sum      (next_re)
  );

  jd_feedback_adder #(
    .WIDTH (ACC)
  ) u_adder_im (
    .a        (add_x_im),
    .b        (add_y_im),
    .carry_in (1'b0),
    .sum      (next_im)
  );

  logic           f_noise;
  logic           f_unit;
  logic           f_zero;
  logic           f_r12;
  logic           f_hold_load;
  logic           f_hold_use;
  logic [5:0]     f_shift;
  logic [ACC-1:0] f_re;
  logic [ACC-1:0] f_im;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= m_valid & (m_last | m_scale);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (m_valid & ~m_scale) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
    f_noise <= m_noise;
    f_unit <= m_unit;
    f_zero <= m_zero;
    f_r12 <= m_r12;
    f_hold_load <= m_hold_load;
    f_hold_use <= m_hold_use;
    f_shift <= m_shift;
    f_re <= next_re;
    f_im <= next_im;
  end

  assign rounded_re = r_re;

  // Round stage: shift is the right shift plus one, so a left shift by one is 0
  // With r12 the value is rounded to 12 bits and stored times 16. Only the kept bits are incremented;
  // saturation comes from the high bits of the shifted value, in parallel with the increment.
  function automatic logic [15:0] round_shift(
    input logic [ACC-1:0] value,
    input logic [5:0]     shift,
    input logic           r12
  );
    logic [ACC+1:0] t;
    logic [16:0]    kept;
    logic           carry16;
    logic           carry12;
    logic           over16;
    logic           over12;
    t = {value, 2'b00};
    for (int k = 0; k < 6; k++) begin
      if (shift[k]) begin
        t = $signed(t) >>> (1 << k);
      end
    end
    kept = t[16:0] + 17'd1;
    carry16 = &t[15:0];
    carry12 = &t[11:0];
    over16 = carry16 ? ~(&t[ACC+1:17]) : ~((&t[ACC+1:16]) | ~(|t[ACC+1:16]));
    over12 = carry12 ? ~(&t[ACC+1:13]) : ~((&t[ACC+1:12]) | ~(|t[ACC+1:12]));
    if (r12) begin
      if (over12) begin
        return t[ACC+1] ? 16'h8000 : 16'h7ff0;
      end
      return {kept[12:1], 4'd0};
    end
    if (over16) begin
      return t[ACC+1] ? 16'h8000 : 16'h7fff;
    end
    return kept[16:1];
  endfunction

  // Hold a pivot group's accumulator until its INV is known
  // The scale pass rounds at bit e + 4 with e from 0 to 7, so the accumulator is kept from bit 3 and saturated
  // to 20 bits. Truncating below a rounding point leaves the rounding exact, and every clipped value still
  // saturates the 12-bit first pass.
  function automatic logic [19:0] hold_value(input logic [ACC-1:0] value);
    if (value[ACC-1:22] != {(ACC-22){value[ACC-1]}}) begin
      return value[ACC-1] ? 20'h80000 : 20'h7ffff;
    end
    return value[22:3];
  endfunction

  logic        hold_clk;
  logic [19:0] hold_re;
  logic [19:0] hold_im;
  logic [ACC-1:0] round_in_re;
  logic [ACC-1:0] round_in_im;

  jd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (f_valid & f_hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_re <= hold_value(f_re);
    hold_im <= hold_value(f_im);
  end

  // Round the held value in place of the accumulator
  assign round_in_re = f_hold_use ? {{(ACC-23){hold_re[19]}}, hold_re, 3'd0} : f_re;
  assign round_in_im = f_hold_use ? {{(ACC-23){hold_im[19]}}, hold_im, 3'd0} : f_im;

  logic        r_noise;
  logic        r_unit;
  logic        r_zero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= f_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    r_noise <= f_noise;
    r_unit <= f_unit;
    r_zero <= f_zero;
    r_re <= round_shift(round_in_re, f_shift, f_r12);
    r_im <= round_shift(round_in_im, f_shift, f_r12);
  end

  // Finish stage: noise, unit, zero
  logic [17:0] loaded;
  logic [15:0] final_re;
  logic [15:0] final_im;

  always_comb begin
    loaded = {{2{r_re[15]}}, r_re} + {2'd0, noise};
    final_re = r_re;
    final_im = r_im;
    if (r_noise) begin
      final_re = (~loaded[17] & (loaded[16] | loaded[15])) ? 16'h7fff : loaded[15:0];
    end
    if (r_unit) begin
      final_re = one;
      final_im = 16'd0;
    end
    if (r_zero) begin
      final_re = 16'd0;
      final_im = 16'd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_value <= {final_im, final_re};
  end

endmodule
