// Lane array testbench

module tb_jd_lane_array;

  localparam int MAX_CYCLES = 200000;

  logic             clk;
  logic             rst_n;
  logic             start;
  logic             smp_buf;
  logic [15:0]      code_mask;
  logic [15:0]      noise;
  logic [4:0]       slot_nsh;
  logic             fb_free;
  logic             busy;
  logic             done;
  logic             field_done;
  logic             v_block;
  logic [15:0]      pivot_codes;
  logic [3:0]       steps;
  logic [4:0]       nsh;
  logic [9:0]       mem_en;
  logic [9:0]       mem_we;
  logic [9:0][8:0]  mem_addr;
  logic [9:0][63:0] mem_wdata;
  logic [9:0][63:0] mem_rdata;
  logic             loading;
  logic [9:0]       load_en;
  logic [8:0]       load_addr;
  logic [63:0]      load_data;

  jd_lane_array #(.LANES(4)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .smp_buf     (smp_buf),
    .code_mask   (code_mask),
    .noise       (noise),
    .slot_nsh    (slot_nsh),
    .fb_free     (fb_free),
    .busy        (busy),
    .done        (done),
    .field_done  (field_done),
    .v_block     (v_block),
    .pivot_codes (pivot_codes),
    .steps       (steps),
    .nsh         (nsh),
    .mem_en      (mem_en),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  // Banks behind the wrappers
  for (genvar b = 0; b < 10; b++) begin : g_bank
    logic        en;
    logic        we;
    logic [8:0]  addr;
    logic [63:0] wdata;
    logic        macro_enable;
    logic        macro_write;
    logic        macro_read;
    logic        requested;

    assign en = loading ? load_en[b] : mem_en[b];
    assign we = loading ? load_en[b] : mem_we[b];
    assign addr = loading ? load_addr : mem_addr[b];
    assign wdata = loading ? load_data : mem_wdata[b];

    if (b == 0 || b == 1 || b == 2 || b == 5) begin : g_large
      jd_sram_512x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .req_en    (en),
        .req_we    (we),
        .req_addr  (addr),
        .req_wdata (wdata),
        .rd_data   (mem_rdata[b])
      );

      assign macro_enable = u_sram.u_macro.A_MEN;
      assign macro_write = u_sram.u_macro.A_WEN;
      assign macro_read = u_sram.u_macro.A_REN;
    end else begin : g_small
      jd_sram_256x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .req_en    (en),
        .req_we    (we),
        .req_addr  (addr),
        .req_wdata (wdata),
        .rd_data   (mem_rdata[b])
      );

      assign macro_enable = u_sram.u_macro.A_MEN;
      assign macro_write = u_sram.u_macro.A_WEN;
      assign macro_read = u_sram.u_macro.A_REN;
    end

    // Check the macro pins of every access
    // The macro is enabled only in the cycle after a request, and a write never has its read enable on, which
    // would turn it into a write-through that reloads the read word.
    always @(posedge clk) begin
      if (!rst_n) begin
        requested <= 1'b0;
      end else begin
        requested <= en;
        if (macro_enable !== requested) begin
          if (pin_faults < 8) begin
            $display("FAIL bank %0d: A_MEN %b in the cycle after a request %b", b, macro_enable, requested);
          end
          pin_faults++;
        end
        if (macro_enable === 1'b1 && (macro_write ^ macro_read) !== 1'b1) begin
          if (pin_faults < 8) begin
            $display("FAIL bank %0d: access with A_WEN %b and A_REN %b", b, macro_write, macro_read);
          end
          pin_faults++;
        end
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected writes of every op, in program order
  string       op_name [$];
  int          op_model [$];
  int          op_first [$];
  int          op_count [$];
  int          op_reads [$];
  int          exp_key [$];
  logic [63:0] exp_word [$];
  logic [4:0]  want_nsh;
  logic [15:0] want_pivots;
  logic [3:0]  want_steps;
  int          passed;
  int          failed;
  int          op_index;
  int          op_start;
  int          cycle;
  int          unexpected;
  int          pin_faults;
  int          stray_reads;
  int          idle_requests;
  int          early_reads;
  logic [63:0] got [int];
  bit          op_writes [int];

  task automatic read_files(input string dir);
    int    file;
    string name;
    int    model;
    int    count;
    int    reads;
    int    bank;
    int    address;
    logic [63:0] word;
    int    mask;
    int    load;
    int    buffer;
    int    shift_value;
    int    pivots;
    int    step_count;
    file = $fopen({dir, "/setup.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "tb_jd_lane_array: no setup.txt in %s", dir);
    end
    if ($fscanf(file, "%h %h %h", mask, load, buffer) != 3 ||
        $fscanf(file, "%h %h %h", shift_value, pivots, step_count) != 3) begin
      $fatal(1, "tb_jd_lane_array: setup.txt unreadable");
    end
    $fclose(file);
    code_mask = 16'(mask);
    noise = 16'(load);
    smp_buf = 1'(buffer);
    want_nsh = 5'(shift_value);
    slot_nsh = want_nsh;
    want_pivots = 16'(pivots);
    want_steps = 4'(step_count);
    file = $fopen({dir, "/expect.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "tb_jd_lane_array: no expect.txt in %s", dir);
    end
    while ($fscanf(file, "op %s %d %d %h\n", name, model, count, reads) == 4) begin
      op_name.push_back(name);
      op_model.push_back(model);
      op_first.push_back(exp_key.size());
      op_count.push_back(count);
      op_reads.push_back(reads);
      for (int k = 0; k < count; k++) begin
        if ($fscanf(file, "%h %h %h\n", bank, address, word) != 3) begin
          $fatal(1, "tb_jd_lane_array: expect.txt ends inside op %s", name);
        end
        exp_key.push_back(bank * 1024 + address);
        exp_word.push_back(word);
      end
    end
    $fclose(file);
    if (op_name.size() == 0) begin
      $fatal(1, "tb_jd_lane_array: expect.txt holds no op");
    end
    $display("tb_jd_lane_array: %0d ops and %0d written words expected", op_name.size(), exp_key.size());
  endtask

  // Write one word through a wrapper port
  task automatic load_word(input int bank, input int address, input logic [63:0] word);
    @(negedge clk);
    load_en = 10'd0;
    load_en[bank] = 1'b1;
    load_addr = 9'(address);
    load_data = word;
  endtask

  task automatic load_banks(input string dir);
    int          file;
    int          bank;
    int          address;
    logic [63:0] word;
    int          words;
    loading = 1'b1;
    for (int b = 0; b < 10; b++) begin
      for (int a = 0; a < ((b == 0 || b == 1 || b == 2 || b == 5) ? 512 : 256); a++) begin
        load_word(b, a, {$urandom(), $urandom()});
      end
    end
    file = $fopen({dir, "/init.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "tb_jd_lane_array: no init.txt in %s", dir);
    end
    words = 0;
    while ($fscanf(file, "%h %h %h\n", bank, address, word) == 3) begin
      load_word(bank, address, word);
      words++;
    end
    $fclose(file);
    @(negedge clk);
    load_en = 10'd0;
    loading = 1'b0;
    repeat (4) @(negedge clk);
    $display("tb_jd_lane_array: banks filled at random, %0d image words loaded", words);
  endtask

  // Compare the writes of the op that just closed
  task automatic close_op();
    int first;
    int count;
    int wrong;
    int rtl_cycles;
    first = op_first[op_index];
    count = op_count[op_index];
    wrong = 0;
    for (int k = first; k < first + count; k++) begin
      if (!got.exists(exp_key[k])) begin
        if (wrong < 4) begin
          $display("FAIL op %s: bank %0d word %0d not written", op_name[op_index], exp_key[k] / 1024,
                   exp_key[k] % 1024);
        end
        wrong++;
      end else if (got[exp_key[k]] !== exp_word[k]) begin
        if (wrong < 4) begin
          $display("FAIL op %s: bank %0d word %0d is %h, model %h", op_name[op_index], exp_key[k] / 1024,
                   exp_key[k] % 1024, got[exp_key[k]], exp_word[k]);
        end
        wrong++;
      end
    end
    wrong += unexpected;
    rtl_cycles = cycle - op_start;
    if (wrong == 0) begin
      passed++;
      $display("op %2d %-10s %4d words ok   cycles %5d, model %5d", op_index, op_name[op_index], count, rtl_cycles,
               op_model[op_index]);
    end else begin
      failed++;
      $display("op %2d %-10s %4d of %0d words wrong", op_index, op_name[op_index], wrong, count);
    end
    got.delete();
    unexpected = 0;
    op_index++;
    op_start = cycle;
    list_writes();
  endtask

  // List the words that the current op writes
  task automatic list_writes();
    op_writes.delete();
    if (op_index < op_name.size()) begin
      for (int k = op_first[op_index]; k < op_first[op_index] + op_count[op_index]; k++) begin
        op_writes[exp_key[k]] = 1;
      end
    end
  endtask

  // Watch the write requests
  always @(posedge clk) begin
    if (rst_n && !loading) begin
      cycle <= cycle + 1;
      for (int b = 0; b < 10; b++) begin
        if (mem_en[b] && mem_we[b]) begin
          int  key;
          bit  known;
          key = b * 1024 + int'(mem_addr[b]);
          known = op_writes.exists(key);
          if (!known) begin
            if (unexpected < 4) begin
              $display("FAIL unexpected write of bank %0d word %0d in op %0d", b, mem_addr[b], op_index);
            end
            unexpected++;
          end
          got[key] = mem_wdata[b];
        end
      end
      // Check that no op reads a word of its own output before writing it
      // Every op reads its own output only where it has already written it, so an earlier read is a missed wait.
      for (int b = 0; b < 10; b++) begin
        int key;
        key = b * 1024 + int'(mem_addr[b]);
        if (mem_en[b] && !mem_we[b] && op_writes.exists(key) && !got.exists(key)) begin
          if (early_reads < 4) begin
            $display("FAIL read of bank %0d word %0d in op %0d before the op wrote it", b, mem_addr[b], op_index);
          end
          early_reads++;
        end
      end
      for (int b = 0; b < 10; b++) begin
        if (mem_en[b] && !mem_we[b] && (op_index >= op_name.size() || !op_reads[op_index][b])) begin
          if (stray_reads < 4) begin
            $display("FAIL read of bank %0d word %0d in op %0d, which does not read that bank", b, mem_addr[b],
                     op_index);
          end
          stray_reads++;
        end
      end
      if (!busy && mem_en != 10'd0) begin
        if (idle_requests < 4) begin
          $display("FAIL bank requests %b while the lane array is idle", mem_en);
        end
        idle_requests++;
      end
      if (u_dut.closing) begin
        if (op_index >= op_name.size()) begin
          $display("FAIL the engine ran more ops than the model");
          failed++;
        end else begin
          close_op();
        end
      end
    end
  end

  // Check the block marks of output2
  // Each mark must leave with the write of word 7 of its block in gen0, blocks 21 down to 0.
  int marks;
  int field_marks;

  always @(posedge clk) begin
    if (rst_n && !loading) begin
      if (field_done) begin
        field_marks++;
      end
      if (v_block) begin
        if (!(mem_en[3] && mem_we[3] && mem_addr[3] == 9'(8 * (21 - marks) + 7))) begin
          $display("FAIL block mark %0d without the write of word %0d of gen0", marks, 8 * (21 - marks) + 7);
          failed++;
        end
        marks++;
      end
    end
  end

  initial begin
    string dir;
    passed = 0;
    failed = 0;
    op_index = 0;
    unexpected = 0;
    pin_faults = 0;
    stray_reads = 0;
    idle_requests = 0;
    early_reads = 0;
    marks = 0;
    field_marks = 0;
    cycle = 0;
    if (!$value$plusargs("case=%s", dir)) begin
      $fatal(1, "tb_jd_lane_array: no +case folder given");
    end
    read_files(dir);
    list_writes();
    rst_n = 1'b0;
    start = 1'b0;
    fb_free = 1'b1;
    loading = 1'b0;
    load_en = 10'd0;
    load_addr = 9'd0;
    load_data = 64'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    load_banks(dir);
    @(negedge clk);
    start = 1'b1;
    op_start = cycle;
    @(negedge clk);
    start = 1'b0;

    // Change the slot's NSH after start, which the lane array must have latched
    slot_nsh = ~want_nsh;
    fork
      begin
        wait (done);
      end
      begin
        repeat (MAX_CYCLES) @(posedge clk);
        $display("FAIL the program did not finish in %0d cycles, stopped in op %0d", MAX_CYCLES, op_index);
        failed++;
      end
    join_any
    disable fork;
    @(posedge clk);
    if (op_index != op_name.size()) begin
      $display("FAIL %0d ops ran, the model ran %0d", op_index, op_name.size());
      failed++;
    end
    if (nsh !== want_nsh || pivot_codes !== want_pivots || steps !== want_steps) begin
      $display("FAIL registers: NSH %0d pivots %h steps %0d, model %0d %h %0d", nsh, pivot_codes, steps, want_nsh,
               want_pivots, want_steps);
      failed++;
    end else begin
      $display("registers ok: NSH %0d pivots %h steps %0d", nsh, pivot_codes, steps);
      passed++;
    end
    if (pin_faults != 0 || stray_reads != 0 || idle_requests != 0) begin
      $display("FAIL %0d macro pin faults, %0d reads of banks outside the op, %0d requests while idle", pin_faults,
               stray_reads, idle_requests);
      failed++;
    end else begin
      $display("bank enables ok: reads only in banks of the op, none while idle, no write-through");
      passed++;
    end
    if (early_reads != 0) begin
      $display("FAIL %0d reads of words that their op had not yet written", early_reads);
      failed++;
    end else begin
      $display("read order ok: no op read its own output before writing it");
      passed++;
    end
    if (marks != 22 || field_marks != 1) begin
      $display("FAIL %0d block marks and %0d field marks, expected 22 and 1", marks, field_marks);
      failed++;
    end else begin
      $display("block marks ok: 22 blocks of output2, one end of field 1");
      passed++;
    end
    $display("program cycles %0d", cycle - 1);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "jd_lane_array test failed");
    end
    $finish;
  end

endmodule
