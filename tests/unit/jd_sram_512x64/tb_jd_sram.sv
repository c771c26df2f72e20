// SRAM wrapper unit test

`timescale 1ns/1ps

module tb_jd_sram #(
  parameter int WORDS = 512
);

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        req_en = 1'b0;
  logic        req_we = 1'b0;
  logic [8:0]  req_addr = '0;
  logic [63:0] req_wdata = '0;
  logic [1:0]  req_mask = 2'b11;
  logic [63:0] rd_data;

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_mask;
  logic        macro_delay;
  logic        macro_bist;
  logic        open_write;
  logic [63:0] open_mask;

  logic [63:0] memory [WORDS];
  bit [1:0]    known [WORDS];
  bit          stage1_read;
  bit [1:0]    stage1_known;
  logic [63:0] stage1_data;
  bit          stage2_read;
  bit [1:0]    stage2_known;
  logic [63:0] stage2_data;
  bit [1:0]    expected_known = 2'b00;
  logic [63:0] expected_data;
  bit          last_request;
  bit          last_write;
  logic [8:0]  last_addr;
  logic [63:0] last_wdata;
  logic [1:0]  last_mask;
  bit          issue_enable = 1'b0;
  int          request_percent = 50;
  int          write_percent = 50;
  int          address_span = WORDS;
  int          scan_percent = 0;
  int          mask_percent = 0;
  int          requests = 0;
  int          accesses = 0;
  int          cancelled = 0;
  int          reads_checked = 0;
  int          half_writes = 0;
  int          open_writes = 0;
  int          passed = 0;
  int          failed = 0;

  always #4.35 clk = ~clk;

  // Instantiate the wrapper of this size
  if (WORDS == 512) begin : g_dut
    jd_sram_512x64 dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req_en    (req_en),
      .req_we    (req_we),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .rd_data   (rd_data)
    );

    assign macro_addr = dut.u_macro.A_ADDR;
    assign macro_bist = dut.u_macro.A_BIST_EN | dut.u_macro.A_BIST_MEN | dut.u_macro.A_BIST_CLK;
    assign open_write = 1'b0;
    assign open_mask = {64{1'b1}};
  end else begin : g_dut
    jd_sram_256x64 #(
      .HALF_WRITES (1'b1)
    ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req_en    (req_en),
      .req_we    (req_we),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .req_mask  (req_mask),
      .rd_data   (rd_data)
    );

    // Leave the mask open and half writes off on a second wrapper, as for every bank but gen0 and gen1
    jd_sram_256x64 open_dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .req_en    (req_en),
      .req_we    (req_we),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .rd_data   ()
    );

    assign macro_addr = {1'b0, dut.u_macro.A_ADDR};
    assign macro_bist = dut.u_macro.A_BIST_EN | dut.u_macro.A_BIST_MEN | dut.u_macro.A_BIST_CLK;
    assign open_write = open_dut.u_macro.A_MEN & open_dut.u_macro.A_WEN;
    assign open_mask = open_dut.u_macro.A_BM;
  end

  assign macro_enable = g_dut.dut.u_macro.A_MEN;
  assign macro_write = g_dut.dut.u_macro.A_WEN;
  assign macro_read = g_dut.dut.u_macro.A_REN;
  assign macro_wdata = g_dut.dut.u_macro.A_DIN;
  assign macro_mask = g_dut.dut.u_macro.A_BM;
  assign macro_delay = g_dut.dut.u_macro.A_DLY;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  function automatic int word_of(input logic [8:0] address);
    return int'(address) % WORDS;
  endfunction

  // Issue requests from a register, as the memory's client does
  always @(posedge clk) begin
    if (issue_enable && rst_n) begin
      req_en <= ($urandom_range(0, 99) < request_percent);
      req_we <= ($urandom_range(0, 99) < write_percent);
      req_addr <= 9'($urandom_range(0, address_span - 1) + ((WORDS == 256) ? 256 * $urandom_range(0, 1) : 0));
      req_wdata <= {$urandom, $urandom};
      req_mask <= (WORDS == 256 && $urandom_range(0, 99) < mask_percent) ? 2'($urandom_range(0, 3)) : 2'b11;
      scan_en <= ($urandom_range(0, 99) < scan_percent);
    end else begin
      req_en <= 1'b0;
    end
  end

  // Model the memory in request order
  // A read's word is due in the third cycle after its request and stays until the next read's.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_read <= 1'b0;
      stage2_read <= 1'b0;
      expected_known <= 2'b00;
      last_request <= 1'b0;
    end else begin
      if (stage2_read) begin
        expected_known <= stage2_known;
        expected_data <= stage2_data;
      end
      stage2_read <= stage1_read;
      stage2_known <= stage1_known;
      stage2_data <= stage1_data;
      stage1_read <= req_en & ~req_we;
      stage1_known <= known[word_of(req_addr)];
      stage1_data <= memory[word_of(req_addr)];
      if (req_en & req_we) begin
        for (int half = 0; half < 2; half++) begin
          if (req_mask[half]) begin
            memory[word_of(req_addr)][32*half +: 32] <= req_wdata[32*half +: 32];
            known[word_of(req_addr)][half] <= 1'b1;
          end
        end
        if (req_mask != 2'b11) half_writes++;
      end
      if (req_en) requests++;
      last_request <= req_en;
      last_write <= req_we;
      last_addr <= req_addr;
      last_wdata <= req_wdata;
      last_mask <= req_mask;
    end
  end

  // Count macro accesses
  always @(posedge clk) begin
    if (macro_enable === 1'b1) accesses++;
  end

  // Check the port and the macro pins between edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected_known != 2'b00) begin
        for (int half = 0; half < 2; half++) begin
          if (expected_known[half]) begin
            check(rd_data[32*half +: 32] === expected_data[32*half +: 32],
                  $sformatf("rd_data %h, expected %h in half %0d", rd_data, expected_data, half));
          end
        end
        reads_checked++;
      end
      check(macro_enable === last_request, "A_MEN follows the request by one cycle");
      if (last_request) begin
        check(macro_write === last_write && macro_read === !last_write, "A_WEN and A_REN follow the request");
        check(word_of(macro_addr) == word_of(last_addr), "A_ADDR follows the request");
        if (last_write) check(macro_wdata === last_wdata, "A_DIN follows the request");
        if (last_write) begin
          check(macro_mask === {{32{last_mask[1]}}, {32{last_mask[0]}}},
                $sformatf("A_BM %h for the half mask %b", macro_mask, last_mask));
        end
      end
    end else begin
      check(macro_enable === 1'b0, "macro idle in reset");
    end
    check(macro_delay === 1'b1 && macro_bist === 1'b0, "ties");
    if (WORDS == 512) check(macro_mask === {64{1'b1}}, "A_BM tied high");
    if (open_write === 1'b1) begin
      check(open_mask === {64{1'b1}}, "A_BM high on every write with the mask left open");
      open_writes++;
    end
  end

  // Reset in mid-traffic
  // A request registered at the last edge never reaches the macro, so a write there leaves its word unknown.
  task automatic reset_pulse();
    #($urandom_range(1, 7));
    rst_n = 1'b0;
    if (last_request) cancelled++;
    if (last_request && last_write) known[word_of(last_addr)] &= ~last_mask;
    repeat ($urandom_range(1, 3)) @(posedge clk);
    #($urandom_range(1, 7));
    rst_n = 1'b1;
  endtask

  task automatic run_phase(input string title, input int cycles, input int request, input int write, input int span,
                           input int scan, input int resets, input int mask = 0);
    $display("phase %s: %0d cycles, %0d%% requests, %0d%% writes, %0d words, %0d%% scan_en, %0d resets, %0d%% masked",
             title, cycles, request, write, span, scan, resets, mask);
    mask_percent = mask;
    request_percent = request;
    write_percent = write;
    address_span = span;
    scan_percent = scan;
    issue_enable = 1'b1;
    for (int part = 0; part <= resets; part++) begin
      repeat (cycles / (resets + 1)) @(posedge clk);
      if (part < resets) reset_pulse();
    end
    issue_enable = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("jd_sram_%0dx64: latency 3, hold until the next read, macro pins from registers", WORDS);
    for (int word = 0; word < WORDS; word++) known[word] = 2'b00;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    run_phase("fill", WORDS * 2, 100, 100, WORDS, 0, 0);
    run_phase("collide", CYCLES / 4, 80, 50, 4, 0, 0);
    run_phase("sparse", CYCLES / 4, 20, 30, WORDS, 0, 0);
    run_phase("reads", CYCLES / 8, 100, 5, WORDS, 0, 0);
    run_phase("scan_en", CYCLES / 8, 60, 50, 16, 50, 0);
    run_phase("resets", CYCLES / 4, 70, 50, 8, 0, 40);
    if (WORDS == 256) begin
      run_phase("halves", CYCLES / 4, 80, 60, 16, 0, 0, 70);
      run_phase("halves with resets", CYCLES / 8, 70, 50, 8, 0, 20, 70);
    end

    check(reads_checked > CYCLES / 4, $sformatf("only %0d read words checked", reads_checked));
    check(accesses == requests - cancelled, $sformatf("%0d macro accesses for %0d requests, %0d cancelled", accesses,
          requests, cancelled));
    if (WORDS == 256) begin
      check(half_writes > CYCLES / 16, $sformatf("only %0d masked writes", half_writes));
      check(open_writes > CYCLES / 8, $sformatf("only %0d writes with the mask left open", open_writes));
    end
    $display("%0d requests, %0d cancelled by reset, %0d macro accesses, %0d read-word checks", requests, cancelled,
             accesses, reads_checked);
    $display("%0d masked writes, %0d writes checked on the wrapper with the mask left open", half_writes, open_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_sram_%0dx64 test failed", WORDS);
    $finish;
  end

endmodule
