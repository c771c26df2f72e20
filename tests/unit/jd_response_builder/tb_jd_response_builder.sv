// Response builder unit testbench

module tb_jd_response_builder;

  localparam int SET_WORDS = 289;

  logic        clk;
  logic        rst_n;
  logic        est_valid;
  logic        est_ready;
  logic        est_first;
  logic        est_last;
  logic [63:0] est_data;
  logic        rsp_en;
  logic [8:0]  rsp_addr;
  logic [63:0] rsp_wdata;
  logic [1:0]  gen_en;
  logic [7:0]  gen_addr;
  logic [1:0]  gen_mask;
  logic [63:0] gen_wdata;
  logic [4:0]  nsh;
  logic        mid_valid;
  logic        mid_ready;
  logic        mid_buf;
  logic [4:0]  mid_addr;
  logic [63:0] mid_data;
  logic        hdr_valid;
  logic [7:0]  hdr_slot;
  logic        hdr_accept;
  logic        hdr_discard;
  logic        acc_buf;
  logic [15:0] acc_code_mask;
  logic [31:0] acc_scramble;
  logic        build_end;
  logic        build_ok;
  logic        build_ack;

  jd_response_builder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_data      (est_data),
    .rsp_en        (rsp_en),
    .rsp_addr      (rsp_addr),
    .rsp_wdata     (rsp_wdata),
    .gen_en        (gen_en),
    .gen_addr      (gen_addr),
    .gen_mask      (gen_mask),
    .gen_wdata     (gen_wdata),
    .nsh           (nsh),
    .mid_valid     (mid_valid),
    .mid_ready     (mid_ready),
    .mid_buf       (mid_buf),
    .mid_addr      (mid_addr),
    .mid_data      (mid_data),
    .hdr_valid     (hdr_valid),
    .hdr_slot      (hdr_slot),
    .hdr_accept    (hdr_accept),
    .hdr_discard   (hdr_discard),
    .acc_buf       (acc_buf),
    .acc_code_mask (acc_code_mask),
    .acc_scramble  (acc_scramble),
    .build_end     (build_end),
    .build_ok      (build_ok),
    .build_ack     (build_ack)
  );

  int passed;
  int failed;
  int cycle;

  logic [63:0] rsp_mem [512];
  logic [63:0] mid_mem [2][32];
  logic [63:0] expect_rsp [512];
  logic [63:0] set_words [SET_WORDS];
  int          rsp_writes;
  logic [63:0] gen_mem [2][256];
  int          gen_count [2][256][2];
  int          gen_writes;
  int          gen_stray;
  int          gen_bad_request;
  logic        in_build;
  logic [4:0]  end_nsh;
  int          expect_nsh;
  int          nsh_checks;
  logic [63:0] model_pairs [2][256];
  int          model_nsh;
  bit          model_due;
  int          model_checks;
  int          good_builds;
  string       set_name;
  int          mid_writes;
  int          accepted_words;
  int          gap_percent;
  int          last_accept;
  int          end_cycle;
  logic        end_seen;

  // Plan of the scheduler's answers
  logic        plan_accept;
  logic        plan_buf;
  logic [15:0] plan_mask;
  logic [31:0] plan_scramble;
  int          header_count;
  logic [7:0]  last_header;
  int          build_ends;
  logic        last_build_ok;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Record the writes
  always @(posedge clk) begin
    if (rsp_en) begin
      rsp_mem[rsp_addr] <= rsp_wdata;
      rsp_writes <= rsp_writes + 1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (rst_n && gen_en[bank]) begin
        for (int half = 0; half < 2; half++) begin
          if (gen_mask[half]) begin
            gen_mem[bank][gen_addr][32*half +: 32] <= gen_wdata[32*half +: 32];
            gen_count[bank][gen_addr][half] <= gen_count[bank][gen_addr][half] + 1;
          end
        end
        gen_writes <= gen_writes + 1;
      end
    end
    if (rst_n && gen_en != 2'b00 && !in_build) begin
      gen_stray <= gen_stray + 1;
    end
    if (rst_n && gen_en != 2'b00 && (gen_en == 2'b11 || (gen_mask != 2'b01 && gen_mask != 2'b10))) begin
      gen_bad_request <= gen_bad_request + 1;
    end
    if (!rst_n || build_ack) begin
      in_build <= 1'b0;
    end else if (hdr_accept) begin
      in_build <= 1'b1;
    end
    if (mid_valid & mid_ready) begin
      mid_mem[mid_buf][mid_addr] <= mid_data;
      mid_writes <= mid_writes + 1;
    end
    if (est_valid & est_ready) begin
      accepted_words <= accepted_words + 1;
      last_accept <= cycle;
    end
    if (build_end && !end_seen) begin
      end_cycle <= cycle;
      end_nsh <= nsh;
    end
    end_seen <= build_end;
  end

  // Check the port rules
  always @(posedge clk) begin
    if (!rst_n && est_ready) begin
      failed++;
      $display("FAIL at cycle %0d: est_ready high in reset", cycle);
    end
    if (hdr_valid && est_ready) begin
      failed++;
      $display("FAIL at cycle %0d: est_ready high while a header waits", cycle);
    end
  end

  // Answer headers and results like the scheduler
  always @(negedge clk) begin
    hdr_accept <= 1'b0;
    hdr_discard <= 1'b0;
    build_ack <= 1'b0;
    mid_ready <= ($urandom_range(0, 3) != 0);
    if (rst_n && hdr_valid && !hdr_accept && !hdr_discard && ($urandom_range(0, 2) == 0)) begin
      header_count <= header_count + 1;
      last_header <= hdr_slot;
      if (plan_accept) begin
        hdr_accept <= 1'b1;
        acc_buf <= plan_buf;
        acc_code_mask <= plan_mask;
        acc_scramble <= plan_scramble;
      end else begin
        hdr_discard <= 1'b1;
      end
    end
    if (rst_n && build_end && !build_ack && ($urandom_range(0, 3) == 0)) begin
      build_ack <= 1'b1;
      build_ends <= build_ends + 1;
      last_build_ok <= build_ok;
    end
  end

  // Drive one estimate word, called at a falling edge
  task automatic send_word(input logic first, input logic last, input logic [63:0] data);
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
    end
    est_valid <= 1'b1;
    est_first <= first;
    est_last <= last;
    est_data <= data;
    #1;
    while (!est_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    est_valid <= 1'b0;
    est_first <= 1'bx;
    est_last <= 1'bx;
    est_data <= 'x;
  endtask

  // Fill a set with random taps and midamble values
  task automatic make_set(input logic [7:0] slot, input int style);
    set_words[0] = {56'h0, slot};
    for (int w = 1; w < SET_WORDS; w++) begin
      for (int h = 0; h < 4; h++) begin
        case (style)
          1: set_words[w][16*h +: 16] = 16'h7fff;
          2: set_words[w][16*h +: 16] = 16'h8000;
          default: set_words[w][16*h +: 16] = 16'($urandom);
        endcase
      end
    end
  endtask

  // Send a set, with est_last on word last_at and est_first on word first_at
  task automatic send_set(input int length, input int last_at, input int first_at);
    for (int w = 0; w < length; w++) begin
      send_word(w == 0 || w == first_at, w == last_at, set_words[w]);
    end
  endtask

  // Round to 12 significant bits and keep them at bit 4
  function automatic logic [15:0] ref_scale(input longint value);
    longint shifted;
    shifted = (value + 8) >>> 4;
    if (shifted > 2047) begin
      shifted = 2047;
    end
    if (shifted < -2048) begin
      shifted = -2048;
    end
    return 16'(shifted * 16);
  endfunction

  // Build the expected response buffer
  task automatic reference(input logic [15:0] mask, input logic [31:0] scramble);
    longint value_re;
    longint value_im;
    longint tap_re;
    longint tap_im;
    logic [15:0] out_re [32];
    logic [15:0] out_im [32];
    int phase;
    int l;
    for (int k = 0; k < 16; k++) begin
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 32; c++) begin
          value_re = 0;
          value_im = 0;
          for (int q = 0; q < 16; q++) begin
            l = c - q;
            if (l >= 0 && l < 16 && c < 31 && mask[k]) begin
              tap_re = longint'($signed(set_words[1 + 16*k + 8*a + l/2][32*(l%2) +: 16]));
              tap_im = longint'($signed(set_words[1 + 16*k + 8*a + l/2][32*(l%2) + 16 +: 16]));
              phase = (int'(scramble[2*q +: 2]) + 2 * int'($countones(4'(k) & 4'(q)) % 2)) % 4;
              case (phase)
                0: begin value_re += tap_re; value_im += tap_im; end
                1: begin value_re -= tap_im; value_im += tap_re; end
                2: begin value_re -= tap_re; value_im -= tap_im; end
                default: begin value_re += tap_im; value_im -= tap_re; end
              endcase
            end
          end
          out_re[c] = ref_scale(value_re);
          out_im[c] = ref_scale(value_im);
        end
        for (int w = 0; w < 16; w++) begin
          expect_rsp[32*k + 16*a + w] = {out_im[2*w+1], out_re[2*w+1], out_im[2*w], out_re[2*w]};
        end
      end
    end
  endtask

  // Wait for the builder's result
  task automatic wait_result(input int ends_before, input int limit, input bit want_ok);
    int waited;
    waited = 0;
    while (!(build_ends > ends_before && (last_build_ok || !want_ok)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  // Clear the records of the generator banks before a set
  task automatic clear_pairs();
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        gen_mem[bank][word] = 64'hdead_beef_dead_beef;
        gen_count[bank][word] = '{0, 0};
      end
    end
    gen_writes = 0;
  endtask

  // Compute NSH from the expected responses
  // The energy of a code sums I^2 + Q^2 of its 12-bit values over both antennas and chips 0 to 30.
  function automatic int reference_nsh();
    longint energy;
    longint largest;
    int     length;
    logic [31:0] value;
    longint re;
    longint im;
    largest = 0;
    for (int code = 0; code < 16; code++) begin
      energy = 0;
      for (int row = 0; row < 64; row++) begin
        if (row % 32 != 31) begin
          value = expect_rsp[(64 * code + row) / 2][32 * (row % 2) +: 32];
          re = longint'($signed(value[15:4]));
          im = longint'($signed(value[31:20]));
          energy += re * re + im * im;
        end
      end
      if (energy > largest) begin
        largest = energy;
      end
    end
    length = 0;
    while ((largest >> length) != 0) begin
      length++;
    end
    return (length - 14 > 1) ? length - 14 : 1;
  endfunction

  // Compare the pair-layout copy and NSH with the expected responses
  // Value r of code c (response value 64c + r) lies in half c[0] of word 4r + c[3:2], in gen0 for c[1] = 0.
  task automatic compare_pairs();
    int wrong;
    int twice;
    logic [31:0] value;
    int bank;
    int word;
    int half;
    wrong = 0;
    twice = 0;
    for (int code = 0; code < 16; code++) begin
      for (int row = 0; row < 64; row++) begin
        value = expect_rsp[(64 * code + row) / 2][32 * (row % 2) +: 32];
        bank = (code / 2) % 2;
        word = 4 * row + code / 4;
        half = code % 2;
        if (gen_count[bank][word][half] != 1) begin
          if (twice < 4) begin
            $display("  code %0d row %0d: gen%0d word %0d half %0d written %0d times", code, row, bank, word, half,
                     gen_count[bank][word][half]);
          end
          twice++;
        end
        if (gen_mem[bank][word][32*half +: 32] !== value) begin
          if (wrong < 4) begin
            $display("  code %0d row %0d: gen%0d word %0d half %0d got %08h expected %08h", code, row, bank, word,
                     half, gen_mem[bank][word][32*half +: 32], value);
          end
          wrong++;
        end
      end
    end
    check(twice == 0, $sformatf("%s: %0d pair-layout values not written exactly once", set_name, twice));
    check(wrong == 0, $sformatf("%s: %0d pair-layout values differ", set_name, wrong));
    check(gen_writes == 1024, $sformatf("%s: %0d generator bank writes", set_name, gen_writes));
    expect_nsh = reference_nsh();
    check(end_nsh == 5'(expect_nsh), $sformatf("%s: NSH %0d at the end of the build, expected %0d", set_name, end_nsh,
          expect_nsh));
    check(nsh == 5'(expect_nsh), $sformatf("%s: NSH %0d after the build, expected %0d", set_name, nsh, expect_nsh));
    if (model_due) begin
      wrong = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 256; word++) begin
          if (gen_mem[bank][word] !== model_pairs[bank][word]) begin
            wrong++;
          end
        end
      end
      check(wrong == 0, $sformatf("%s: %0d generator bank words differ from the model's pair copy", set_name, wrong));
      check(end_nsh == 5'(model_nsh), $sformatf("%s: NSH %0d, the model's %0d", set_name, end_nsh, model_nsh));
      model_due = 1'b0;
      model_checks++;
    end
    nsh_checks++;
  endtask

  // Check the generator banks two cycles after every good result
  // The sets are driven from one process, which waits at least four cycles after a result before it clears
  // the records for the next set.
  initial begin
    forever begin
      @(posedge clk iff (rst_n && build_ack && build_ok));
      good_builds++;
      repeat (2) @(posedge clk);
      compare_pairs();
    end
  end

  // Compare the buffers after a good set
  task automatic compare(input string name, input logic buffer);
    int wrong;
    wrong = 0;
    for (int w = 0; w < 512; w++) begin
      if (rsp_mem[w] !== expect_rsp[w]) begin
        if (wrong < 4) begin
          $display("  word %0d: got %016h expected %016h", w, rsp_mem[w], expect_rsp[w]);
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d response words differ", name, wrong));
    wrong = 0;
    for (int w = 0; w < 32; w++) begin
      if (mid_mem[buffer][w] !== set_words[257 + w]) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d midamble words differ", name, wrong));
    check(nsh_checks == good_builds, $sformatf("%s: pair-layout copy checked after %0d of %0d good builds", name,
          nsh_checks, good_builds));
    $display("%s: %0d response words, %0d midamble words and 1024 pair-layout values compared, NSH %0d", name, 512,
             32, end_nsh);
  endtask

  // Run one good set from header to result
  task automatic good_set(input string name, input logic [7:0] slot, input int style, input logic buffer,
                          input logic [15:0] mask, input logic [31:0] scramble);
    int ends_before;
    int headers_before;
    int start_cycle;
    make_set(slot, style);
    reference(mask, scramble);
    set_name = name;
    for (int w = 0; w < 512; w++) begin
      rsp_mem[w] = 64'hdead_beef_dead_beef;
    end
    plan_accept = 1'b1;
    plan_buf = buffer;
    plan_mask = mask;
    plan_scramble = scramble;
    ends_before = build_ends;
    headers_before = header_count;
    start_cycle = cycle;
    rsp_writes = 0;
    clear_pairs();
    send_set(SET_WORDS, SET_WORDS - 1, -1);
    wait_result(ends_before, 20000, 1'b1);
    check(header_count == headers_before + 1, $sformatf("%s: header seen once (%0d)", name, header_count - headers_before));
    check(last_header == slot, $sformatf("%s: header slot %0d", name, last_header));
    check(build_ends > ends_before && last_build_ok, $sformatf("%s: set built", name));
    check(rsp_writes == 512, $sformatf("%s: %0d response writes", name, rsp_writes));
    compare(name, buffer);
    $display("%s: built in %0d cycles, result %0d cycles after the last word", name, cycle - start_cycle,
             end_cycle - last_accept);
  endtask

  // Run one set that must end badly
  task automatic bad_set(input string name, input int length, input int last_at, input int first_at);
    int ends_before;
    make_set(8'h40, 0);
    plan_accept = 1'b1;
    plan_buf = 1'b0;
    plan_mask = 16'hffff;
    plan_scramble = 32'h0;
    ends_before = build_ends;
    send_set(length, last_at, first_at);
    wait_result(ends_before, 20000, 1'b0);
    check(build_ends == ends_before + 1 && !last_build_ok, $sformatf("%s: set reported bad", name));
    $display("%s: bad set reported", name);
  endtask

  // Compare with the reference model's buffers for the generated cases
  task automatic model_sets();
    string path;
    int    file;
    int    sets;
    int    fields;
    string keyword;
    logic [15:0] mask;
    logic [31:0] scramble;
    logic  first;
    logic  last;
    logic [63:0] data;
    logic  firsts [SET_WORDS];
    logic  lasts [SET_WORDS];
    if (!$value$plusargs("model_sets=%s", path)) begin
      check(1'b0, "no +model_sets file given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    sets = 0;
    forever begin
      fields = $fscanf(file, "%s", keyword);
      if (fields != 1 || keyword != "set") begin
        check(fields == 1 && keyword == "end", $sformatf("model file ends with '%s'", keyword));
        break;
      end
      fields = $fscanf(file, "%h %h", mask, scramble);
      for (int w = 0; w < SET_WORDS; w++) begin
        fields += $fscanf(file, "%h %h %h", first, last, data);
        firsts[w] = first;
        lasts[w] = last;
        set_words[w] = data;
      end
      for (int w = 0; w < 512; w++) begin
        fields += $fscanf(file, "%h", expect_rsp[w]);
      end
      fields += $fscanf(file, "%s %d", keyword, model_nsh);
      for (int w = 0; w < 512; w++) begin
        fields += $fscanf(file, "%h", model_pairs[w / 256][w % 256]);
      end
      if (fields != 4 + 3 * SET_WORDS + 1024 || keyword != "nsh") begin
        check(1'b0, $sformatf("model set %0d is malformed", sets));
        break;
      end
      sets++;
      set_name = $sformatf("model set %0d, mask %04h", sets, mask);
      model_due = 1'b1;
      plan_accept = 1'b1;
      plan_buf = 1'(sets);
      plan_mask = mask;
      plan_scramble = scramble;
      begin
        int ends_before;
        ends_before = build_ends;
        rsp_writes = 0;
        clear_pairs();
        for (int w = 0; w < SET_WORDS; w++) begin
          send_word(firsts[w], lasts[w], set_words[w]);
        end
        wait_result(ends_before, 20000, 1'b1);
        check(build_ends == ends_before + 1 && last_build_ok, $sformatf("model set %0d built", sets));
        compare($sformatf("model set %0d, mask %04h", sets, mask), 1'(sets));
      end
    end
    $fclose(file);
    check(sets > 0, "model file holds sets");
    check(model_checks == sets, $sformatf("pair copy and NSH of the model checked in %0d of %0d sets", model_checks,
          sets));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last = 1'b0;
    est_data = '0;
    hdr_accept = 1'b0;
    hdr_discard = 1'b0;
    build_ack = 1'b0;
    acc_buf = 1'b0;
    acc_code_mask = '0;
    acc_scramble = '0;
    mid_ready = 1'b0;
    header_count = 0;
    build_ends = 0;
    gap_percent = 0;
    rsp_writes = 0;
    mid_writes = 0;
    accepted_words = 0;
    gen_writes = 0;
    gen_stray = 0;
    gen_bad_request = 0;
    nsh_checks = 0;
    model_due = 1'b0;
    model_checks = 0;
    good_builds = 0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Discard words ahead of the first header
    $display("junk ahead of the first header");
    for (int w = 0; w < 7; w++) begin
      send_word(1'b0, w == 3, 64'(w));
    end
    check(header_count == 0, "no header taken from junk");

    $display("full load, random taps");
    good_set("full", 8'd3, 0, 1'b0, 16'hffff, $urandom);

    gap_percent = 40;
    $display("mask 0x5555 with gaps");
    good_set("mask5555", 8'd4, 0, 1'b1, 16'h5555, $urandom);

    gap_percent = 0;
    $display("saturating taps");
    good_set("positive", 8'd5, 1, 1'b0, 16'hffff, 32'h0);
    good_set("negative", 8'd6, 2, 1'b1, 16'h8001, 32'hffff_ffff);
    good_set("single", 8'd7, 0, 1'b0, 16'h0001, 32'h1b1b_e4e4);

    // Discard a set that the scheduler refuses
    $display("discarded set");
    make_set(8'd9, 0);
    plan_accept = 1'b0;
    begin
      int headers_before;
      int ends_before;
      headers_before = header_count;
      ends_before = build_ends;
      rsp_writes = 0;
      mid_writes = 0;
      gen_writes = 0;
      send_set(SET_WORDS, SET_WORDS - 1, -1);
      repeat (20) @(posedge clk);
      @(negedge clk);
      check(header_count == headers_before + 1, "discarded header seen");
      check(rsp_writes == 0 && mid_writes == 0 && gen_writes == 0, "discarded set writes nothing");
      check(build_ends == ends_before, "discarded set gives no result");
    end
    good_set("after discard", 8'd10, 0, 1'b1, 16'hf00f, $urandom);

    $display("sets that end early or late");
    bad_set("early last", 120, 119, -1);
    good_set("after early", 8'd11, 0, 1'b0, 16'hffff, $urandom);
    bad_set("early last in midamble", 270, 269, -1);
    good_set("after early midamble", 8'd12, 0, 1'b1, 16'h00ff, $urandom);
    bad_set("late last", SET_WORDS + 3, SET_WORDS + 2, -1);
    good_set("after late", 8'd13, 0, 1'b0, 16'hffff, $urandom);
    begin
      int ends_before;
      make_set(8'h41, 0);
      ends_before = build_ends;
      send_set(200, -1, -1);
      good_set("header inside a set", 8'd14, 0, 1'b1, 16'h1234, $urandom);
      check(build_ends == ends_before + 2, "cut set reported bad, then the next set built");
    end

    // Reset in the middle of a set
    $display("reset inside a set");
    make_set(8'd15, 0);
    plan_accept = 1'b1;
    plan_mask = 16'hffff;
    fork
      send_set(150, -1, -1);
      begin
        repeat (2000) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk);
    est_valid <= 1'b0;
    for (int w = 0; w < 20; w++) begin
      send_word(1'b0, 1'b0, 64'(w));
    end
    good_set("after reset", 8'd16, 0, 1'b0, 16'hffff, $urandom);

    $display("sets of the generated cases against the reference model");
    model_sets();

    repeat (10) @(posedge clk);
    check(gen_stray == 0, $sformatf("%0d generator bank writes outside a build", gen_stray));
    check(gen_bad_request == 0, $sformatf("%0d generator bank writes to both banks or not to one half", gen_bad_request));
    $display("pair-layout copy and NSH checked after %0d builds", nsh_checks);
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "time-out, %0d passed, %0d failed", passed, failed + 1);
  end

endmodule
