// Synchronizer unit test

`timescale 1ns/1ps

module tb_jd_sync;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic [2:0] history [3];
  int         passed = 0;
  int         failed = 0;

  jd_sync #(.WIDTH(3)) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  always #5 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // Record the input as each edge sees it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history[0] <= '0;
      history[1] <= '0;
    end else begin
      history[0] <= d;
      history[1] <= history[0];
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("jd_sync: two-flop delay and reset, 3 bits");
    repeat (3) @(negedge clk);
    check(q === 3'b000, "q is zero in reset");
    rst_n = 1'b1;

    // Drive random data and compare two edges later
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      check(q === history[1], $sformatf("q %b, expected %b", q, history[1]));
      d = 3'($urandom);
      if ((cycle % 500) == 250) begin
        #1 rst_n = 1'b0;
        #1 check(q === 3'b000, "reset clears q at once");
        #2 rst_n = 1'b1;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_sync test failed");
    $finish;
  end

endmodule
