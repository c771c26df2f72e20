// Lane unit testbench

module tb_jd_lane;

  localparam int TOKENS = 6000;
  localparam logic signed [15:0] ONE = 16'sd8192;
  localparam logic [11:0] FLOOR_W = 12'd64;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_product;
  logic        in_first;
  logic        in_init_one;
  logic        in_init_mem;
  logic        in_last;
  logic        in_scale;
  logic        in_conj_a;
  logic        in_conj_b;
  logic        in_subtract;
  logic        in_noise;
  logic        in_unit;
  logic        in_zero;
  logic        in_floor;
  logic        in_r12;
  logic        in_hold_load;
  logic        in_hold_use;
  logic [5:0]  in_shift;
  logic [2:0]  in_init_shift;
  logic [23:0] in_a;
  logic [31:0] in_b;
  logic [15:0] noise;
  logic        out_valid;
  logic [31:0] out_value;

  jd_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (1'b1),
    .in_valid    (in_valid),
    .in_product  (in_product),
    .in_first    (in_first),
    .in_init_one (in_init_one),
    .in_init_mem (in_init_mem),
    .in_last     (in_last),
    .in_scale    (in_scale),
    .in_conj_a   (in_conj_a),
    .in_conj_b   (in_conj_b),
    .in_subtract (in_subtract),
    .in_noise    (in_noise),
    .in_unit     (in_unit),
    .in_zero     (in_zero),
    .in_floor    (in_floor),
    .in_r12      (in_r12),
    .in_hold_load (in_hold_load),
    .in_hold_use (in_hold_use),
    .in_shift    (in_shift),
    .in_init_shift (in_init_shift),
    .in_a        (in_a),
    .in_b        (in_b),
    .noise       (noise),
    .one         (ONE),
    .floor_w     (FLOOR_W),
    .out_valid   (out_valid),
    .out_value   (out_value)
  );

  // Token schedule, one entry per cycle
  typedef struct {
    bit          valid;
    bit          product;
    bit          first;
    bit          init_one;
    bit          init_mem;
    bit          last;
    bit          scale;
    bit          conj_a;
    bit          conj_b;
    bit          subtract;
    bit          noise;
    bit          unit;
    bit          zero;
    bit          floor;
    bit          r12;
    bit          hold_load;
    bit          hold_use;
    bit [5:0]    shift;
    bit [2:0]    init_shift;
    bit [23:0]   a;
    bit [31:0]   b;
  } token_t;

  token_t      schedule [TOKENS];
  logic [31:0] expected [$];
  bit          expected_scaled [$];
  int          passed;
  int          failed;
  int          holds;

  function automatic longint sext12(input bit [11:0] x);
    return longint'($signed(x));
  endfunction

  function automatic longint sext16(input bit [15:0] x);
    return longint'($signed(x));
  endfunction

  // Round, shift and saturate as the specification states
  function automatic bit [15:0] round_reference(input longint value, input int code, input bit r12);
    longint y;
    int     shift;
    shift = code - 1;
    if (shift < 0) begin
      y = value <<< 1;
    end else if (shift > 0) begin
      y = (value + (longint'(1) <<< (shift - 1))) >>> shift;
    end else begin
      y = value;
    end
    if (r12) begin
      if (y > 2047) begin
        y = 2047;
      end
      if (y < -2048) begin
        y = -2048;
      end
      return 16'(y * 16);
    end
    if (y > 32767) begin
      y = 32767;
    end
    if (y < -32768) begin
      y = -32768;
    end
    return 16'(y);
  endfunction

  // Reference: finish options on one result
  function automatic bit [31:0] finish_reference(
    input bit [15:0] re,
    input bit [15:0] im,
    input bit        add_noise,
    input bit        unit,
    input bit        zero
  );
    longint loaded;
    if (add_noise) begin
      loaded = sext16(re) + longint'(noise);
      if (loaded > 32767) begin
        loaded = 32767;
      end
      re = 16'(loaded);
    end
    if (unit) begin
      re = ONE;
      im = 16'd0;
    end
    if (zero) begin
      re = 16'd0;
      im = 16'd0;
    end
    return {im, re};
  endfunction

  // Build a random token schedule and its expected results
  task automatic build_schedule();
    int     cycle;
    int     scale_at [$];
    longint acc_re;
    longint acc_im;
    longint held_re;
    longint held_im;
    int     hold_free;
    bit [31:0] rounded [TOKENS];
    for (int c = 0; c < TOKENS; c++) begin
      schedule[c] = '{default: 0};
    end
    cycle = 4;
    hold_free = 0;
    holds = 0;
    while (cycle < TOKENS - 80) begin
      int     terms;
      int     kind;
      int     shift;
      int     init_shift;
      bit     use_scale;
      bit     conj_a;
      bit     conj_b;
      bit     opt_noise;
      bit     opt_unit;
      bit     opt_zero;
      bit     opt_r12;
      bit     use_hold;
      terms = $urandom_range(0, 7);
      kind = $urandom_range(0, 2);
      shift = $urandom_range(0, 30);
      if ($urandom_range(0, 3) == 0) begin
        shift = $urandom_range(0, 45);
      end
      init_shift = $urandom_range(0, 7);
      use_scale = ($urandom_range(0, 2) == 0);
      conj_a = 1'($urandom_range(0, 1));
      conj_b = 1'($urandom_range(0, 1));
      opt_noise = ($urandom_range(0, 4) == 0);
      opt_unit = ($urandom_range(0, 7) == 0);
      opt_zero = ($urandom_range(0, 7) == 0);
      opt_r12 = ($urandom_range(0, 2) == 0);
      use_hold = ($urandom_range(0, 3) == 0) && (cycle > hold_free);
      if (kind == 2 && terms == 0) begin
        kind = 0;
      end
      // Init token for a memory start
      if (kind == 2) begin
        while (schedule[cycle].valid) begin
          cycle++;
        end
        schedule[cycle].valid = 1;
        schedule[cycle].first = 1;
        schedule[cycle].init_mem = 1;
        schedule[cycle].shift = 6'(shift);
        schedule[cycle].init_shift = 3'(init_shift);
        schedule[cycle].b = $urandom();
        cycle++;
      end
      if (terms == 0) begin
        while (schedule[cycle].valid) begin
          cycle++;
        end
        schedule[cycle].valid = 1;
        schedule[cycle].first = 1;
        schedule[cycle].init_one = (kind == 1);
        schedule[cycle].last = 1;
        schedule[cycle].shift = 6'(shift);
        schedule[cycle].init_shift = 3'(init_shift);
        schedule[cycle].noise = opt_noise;
        schedule[cycle].unit = opt_unit;
        schedule[cycle].zero = opt_zero;
        schedule[cycle].r12 = opt_r12;
        schedule[cycle].hold_load = use_hold;
        cycle++;
      end
      for (int t = 0; t < terms; t++) begin
        while (schedule[cycle].valid) begin
          cycle++;
        end
        schedule[cycle].valid = 1;
        schedule[cycle].product = 1;
        schedule[cycle].first = (t == 0) && (kind != 2);
        schedule[cycle].init_one = (t == 0) && (kind == 1);
        schedule[cycle].last = (t == terms - 1);
        schedule[cycle].conj_a = conj_a;
        schedule[cycle].conj_b = conj_b;
        schedule[cycle].subtract = 1'($urandom_range(0, 1));
        schedule[cycle].shift = 6'(shift);
        schedule[cycle].init_shift = 3'(init_shift);
        schedule[cycle].noise = opt_noise;
        schedule[cycle].unit = opt_unit;
        schedule[cycle].zero = opt_zero;
        schedule[cycle].r12 = opt_r12;
        schedule[cycle].hold_load = use_hold && (t == terms - 1);
        schedule[cycle].a = 24'($urandom());
        schedule[cycle].b = $urandom();
        if ($urandom_range(0, 5) == 0) begin
          schedule[cycle].a = 24'h800800;
          schedule[cycle].b = 32'h80008000;
        end
        cycle++;
      end
      // Round the held group again later, among the tokens of later groups, and scale that pass
      if (use_hold) begin
        int at;
        at = cycle + $urandom_range(0, 12);
        while (schedule[at].valid || schedule[at + 4].valid) begin
          at++;
        end
        schedule[at].valid = 1;
        schedule[at].last = 1;
        schedule[at].hold_use = 1;
        schedule[at].r12 = 1;
        schedule[at].shift = 6'($urandom_range(5, 12));
        schedule[at + 4].valid = 1;
        schedule[at + 4].scale = 1;
        schedule[at + 4].product = 1;
        schedule[at + 4].shift = 6'($urandom_range(8, 20));
        schedule[at + 4].zero = ($urandom_range(0, 3) == 0);
        schedule[at + 4].floor = ($urandom_range(0, 3) == 0);
        schedule[at + 4].r12 = 1;
        schedule[at + 4].b = {16'd0, 16'($urandom())};
        hold_free = at;
        holds++;
        use_scale = 0;
      end
      // Scale pass exactly four cycles after the last term
      if (use_scale && !schedule[cycle + 3].valid) begin
        schedule[cycle + 3].valid = 1;
        schedule[cycle + 3].scale = 1;
        schedule[cycle + 3].product = 1;
        schedule[cycle + 3].last = 0;
        schedule[cycle + 3].shift = 6'($urandom_range(8, 20));
        schedule[cycle + 3].zero = opt_zero;
        schedule[cycle + 3].floor = ($urandom_range(0, 3) == 0);
        schedule[cycle + 3].r12 = opt_r12;
        schedule[cycle + 3].b = {16'd0, 16'($urandom())};
      end
      cycle = cycle + $urandom_range(0, 2);
    end

    // Walk the schedule with the reference
    acc_re = 0;
    acc_im = 0;
    for (int c = 0; c < TOKENS; c++) begin
      token_t tk;
      longint ar;
      longint ai;
      longint br;
      longint bi;
      longint pr;
      longint pi;
      longint start_re;
      longint start_im;
      tk = schedule[c];
      if (!tk.valid) begin
        continue;
      end
      if (tk.scale) begin
        tk.a = {rounded[c-4][31:20], tk.floor ? FLOOR_W : rounded[c-4][15:4]};
        schedule[c].a = tk.a;
      end
      ar = sext12(tk.a[11:0]);
      ai = sext12(tk.a[23:12]);
      br = sext12(tk.b[15:4]);
      bi = sext12(tk.b[31:20]);
      if (tk.conj_a) begin
        ai = -ai;
      end
      if (tk.conj_b) begin
        bi = -bi;
      end
      pr = ar * br - ai * bi;
      pi = ar * bi + ai * br;
      if (tk.subtract) begin
        pr = -pr;
        pi = -pi;
      end
      if (!tk.product) begin
        pr = 0;
        pi = 0;
      end
      if (tk.scale) begin
        bit [31:0] result;
        result = finish_reference(round_reference(pr, tk.shift, tk.r12), round_reference(pi, tk.shift, tk.r12), 0, 0,
                                  tk.zero);
        expected.push_back(result);
        expected_scaled.push_back(1);
        continue;
      end
      start_re = acc_re;
      start_im = acc_im;
      if (tk.first) begin
        start_re = 0;
        start_im = 0;
        if (tk.init_mem) begin
          start_re = sext16(tk.b[15:0]) <<< tk.init_shift;
          start_im = sext16(tk.b[31:16]) <<< tk.init_shift;
        end
        if (tk.init_one) begin
          start_re = sext16(ONE) <<< tk.init_shift;
        end
      end
      acc_re = start_re + pr;
      acc_im = start_im + pi;
      if (tk.hold_load) begin
        held_re = acc_re;
        held_im = acc_im;
      end
      if (tk.hold_use) begin
        bit [31:0] result;
        result = {round_reference(held_im, tk.shift, 1), round_reference(held_re, tk.shift, 1)};
        expected.push_back(result);
        expected_scaled.push_back(0);
        rounded[c] = result;
        continue;
      end
      if (tk.last) begin
        bit [31:0] result;
        result = finish_reference(round_reference(acc_re, tk.shift, tk.r12), round_reference(acc_im, tk.shift, tk.r12),
                                  tk.noise, tk.unit, tk.zero);
        expected.push_back(result);
        expected_scaled.push_back(0);
        rounded[c] = {round_reference(acc_im, tk.shift, tk.r12), round_reference(acc_re, tk.shift, tk.r12)};
      end
    end
  endtask

  // Drive tokens
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle_count;

  initial begin
    passed = 0;
    failed = 0;
    noise = 16'd700;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_hold_load = 1'b0;
    in_hold_use = 1'b0;
    build_schedule();
    $display("jd_lane: %0d results expected, %0d of them from held groups", expected.size(), holds);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < TOKENS; c++) begin
      @(negedge clk);
      in_valid = schedule[c].valid;
      in_product = schedule[c].product;
      in_first = schedule[c].first;
      in_init_one = schedule[c].init_one;
      in_init_mem = schedule[c].init_mem;
      in_last = schedule[c].last;
      in_scale = schedule[c].scale;
      in_floor = schedule[c].floor;
      in_conj_a = schedule[c].conj_a;
      in_conj_b = schedule[c].conj_b;
      in_subtract = schedule[c].subtract;
      in_noise = schedule[c].noise;
      in_unit = schedule[c].unit;
      in_zero = schedule[c].zero;
      in_r12 = schedule[c].r12;
      in_hold_load = schedule[c].hold_load;
      in_hold_use = schedule[c].hold_use;
      in_shift = schedule[c].shift;
      in_init_shift = schedule[c].init_shift;
      in_a = schedule[c].a;
      in_b = schedule[c].b;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d results missing", expected.size());
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "jd_lane test failed");
    end
    $finish;
  end

  // Check results
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL: unexpected result %h", out_value);
        failed++;
      end else begin
        logic [31:0] want;
        bit          want_scaled;
        want = expected.pop_front();
        want_scaled = expected_scaled.pop_front();
        if (want !== out_value) begin
          if (failed < 10) begin
            $display("FAIL result %0d: got %h, want %h (scale pass %0d)", passed + failed, out_value, want,
                     want_scaled);
          end
          failed++;
        end else begin
          passed++;
          if (passed % 500 == 0) begin
            $display("jd_lane: %0d results checked", passed);
          end
        end
      end
    end
  end

endmodule
