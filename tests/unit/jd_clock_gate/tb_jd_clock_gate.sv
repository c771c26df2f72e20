// Clock gate unit test

`timescale 1ns/1ps

module tb_jd_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic expected_open = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   gated_edges = 0;
  int   expected_edges = 0;

  jd_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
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

  // Count the pulses that pass
  always @(posedge gated_clk) gated_edges++;

  always @(posedge clk) begin
    if (expected_open) expected_edges++;
  end

  // Change the enables at random points, including the high phase
  // A change while the clock is high must wait for the next low phase, so the pulse in progress
  // is neither cut nor started late.
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("jd_clock_gate: enable and test enable against the kit cell");
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      #($urandom_range(1, 4));
      enable = 1'($urandom);
      test_enable = ($urandom_range(0, 7) == 0);
      expected_open = enable | test_enable;
      @(posedge clk);
      #1;
      check(gated_clk === expected_open, "gated clock high exactly when open at the edge");
      #($urandom_range(1, 3));
      enable = 1'($urandom);
      test_enable = 1'($urandom);
      #0.1;
      check(gated_clk === expected_open, "no change while the clock is high");
    end
    @(negedge clk);
    check(gated_edges == expected_edges, $sformatf("%0d edges passed, %0d expected", gated_edges, expected_edges));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_clock_gate test failed");
    $finish;
  end

endmodule
