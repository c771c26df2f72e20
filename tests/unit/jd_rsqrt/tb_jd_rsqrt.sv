// Reciprocal square root testbench

module tb_jd_rsqrt;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [15:0] value;
  logic [15:0] floor_value;
  logic        busy;
  logic        ready;
  logic [10:0] mant;
  logic [2:0]  expo;
  logic        floored;
  int          passed;
  int          failed;
  int          file;
  int          cycles;

  jd_rsqrt dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .value   (value),
    .floor_value (floor_value),
    .busy    (busy),
    .ready   (ready),
    .mant    (mant),
    .expo    (expo),
    .floored (floored)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Run every pivot and compare with the model
  initial begin
    string path;
    int    code;
    int    want_mant;
    int    want_expo;
    int    want_floor;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_jd_rsqrt: no +vectors file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_jd_rsqrt: cannot open %s", path);
    end
    if ($fscanf(file, "floor %d\n", code) != 1) begin
      $fatal(1, "tb_jd_rsqrt: %s does not start with the floor", path);
    end
    floor_value = 16'(code);
    rst_n = 1'b0;
    start = 1'b0;
    value = 16'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while ($fscanf(file, "%h %h %h %h", code, want_mant, want_expo, want_floor) == 4) begin
      @(negedge clk);
      start = 1'b1;
      value = 16'(code);
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!ready) begin
        @(negedge clk);
        cycles++;
      end
      if (mant !== 11'(want_mant) || expo !== 3'(want_expo) || floored !== 1'(want_floor)) begin
        if (failed < 10) begin
          $display("FAIL pivot %0d: got m %0d e %0d floor %0d, want m %0d e %0d floor %0d", $signed(16'(code)),
                   mant, expo, floored, want_mant, want_expo, want_floor);
        end
        failed++;
      end else begin
        passed++;
      end
      if ((passed + failed) % 16384 == 0) begin
        $display("jd_rsqrt: %0d pivots checked, latency %0d cycles", passed + failed, cycles);
      end
    end
    $fclose(file);
    if (passed + failed != 65536) begin
      $display("FAIL: %0d vectors read, 65536 expected", passed + failed);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "jd_rsqrt test failed");
    end
    $finish;
  end

endmodule
