// Reset synchronizer unit test

`timescale 1ns/1ps

module tb_jd_reset_sync;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int   passed = 0;
  int   failed = 0;

  jd_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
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

  initial begin
    int seed;
    int edges;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("jd_reset_sync: asynchronous assertion, release after two edges, test-mode bypass");
    repeat (2) @(negedge clk);

    // Release at random points of the cycle and count edges to the output release
    for (int trial = 0; trial < 200; trial++) begin
      #($urandom_range(1, 9));
      rst_n_in = 1'b1;
      edges = 0;
      while (rst_n_out !== 1'b1 && edges < 5) begin
        @(posedge clk);
        edges++;
        #0.1;
      end
      check(edges == 2, $sformatf("release took %0d edges", edges));
      repeat ($urandom_range(0, 3)) @(posedge clk);

      // Assert between edges and expect the output at once
      #($urandom_range(1, 9));
      rst_n_in = 1'b0;
      #0.1;
      check(rst_n_out === 1'b0, "assertion reaches the output without an edge");
      repeat ($urandom_range(1, 3)) @(posedge clk);
    end

    // Follow the pin in test mode
    test_mode = 1'b1;
    for (int trial = 0; trial < 50; trial++) begin
      #($urandom_range(1, 9));
      rst_n_in = ~rst_n_in;
      #0.1;
      check(rst_n_out === rst_n_in, "test mode passes the pin through");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_reset_sync test failed");
    $finish;
  end

endmodule
