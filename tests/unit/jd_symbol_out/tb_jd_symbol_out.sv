// Symbol output unit test

`timescale 1ns/1ps

module tb_jd_symbol_out;

  localparam int CAPACITY = 17;
  localparam int STOP_FILL = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        push = 1'b0;
  logic [31:0] push_data = '0;
  logic        push_last = 1'b0;
  logic [4:0]  fill;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_last;
  logic        sym_ready = 1'b0;

  logic [32:0] queue [$];
  longint      push_edges [$];
  longint      edge_index = 0;
  bit          expected_valid = 1'b0;
  int          expected_fill = 0;
  bit          taken_before = 1'b0;
  int          fill_history [8];
  int          lag = 0;
  int          push_percent = 50;
  int          ready_percent = 50;
  bit          pushing = 1'b0;
  int          sequence_number = 0;
  int          words_pushed = 0;
  int          words_taken = 0;
  int          most_held = 0;
  int          passed = 0;
  int          failed = 0;

  jd_symbol_out dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .fill      (fill),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_last  (sym_last),
    .sym_ready (sym_ready)
  );

  always #4.35 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // Push and drive ready between edges
  // The pusher looks at fill as it was lag cycles ago, which stands for the words it has in flight.
  always @(negedge clk) begin
    for (int age = 7; age > 0; age--) fill_history[age] = fill_history[age - 1];
    fill_history[0] = int'(fill);
    if (rst_n && pushing && fill_history[lag] < STOP_FILL && $urandom_range(0, 99) < push_percent) begin
      push = 1'b1;
      push_data = {8'($urandom), 24'(sequence_number)};
      push_last = 1'($urandom);
      sequence_number++;
    end else begin
      push = 1'b0;
    end
    sym_ready = ($urandom_range(0, 99) < ready_percent);
  end

  // Check the port against the queue at every edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      push_edges.delete();
      expected_valid = 1'b0;
      expected_fill = 0;
      taken_before = 1'b0;
    end else begin
      edge_index++;
      check(sym_valid === expected_valid, $sformatf("sym_valid %b, expected %b", sym_valid, expected_valid));
      check(int'(fill) == expected_fill, $sformatf("fill %0d, expected %0d", fill, expected_fill));
      if (sym_valid === 1'b1) begin
        check(queue.size() > 0 && {sym_last, sym_data} === queue[0],
              $sformatf("word %h shown, %h expected", {sym_last, sym_data}, (queue.size() > 0) ? queue[0] : 'x));
      end

      // Take, then push
      expected_fill = expected_fill + int'(push) - int'(taken_before);
      taken_before = sym_valid & sym_ready;
      if (sym_valid && sym_ready && queue.size() > 0) begin
        void'(queue.pop_front());
        void'(push_edges.pop_front());
        words_taken++;
      end
      if (push) begin
        queue.push_back({push_last, push_data});
        push_edges.push_back(edge_index);
        words_pushed++;
      end
      check(queue.size() <= CAPACITY, $sformatf("%0d words held, more than the %0d places", queue.size(), CAPACITY));
      if (queue.size() > most_held) most_held = queue.size();

      // A word pushed before this edge must be shown after it
      expected_valid = (push_edges.size() > 0) && (push_edges[0] < edge_index);
    end
  end

  task automatic run_phase(input string title, input int cycles, input int push_chance, input int ready_chance,
                           input int pusher_lag, input int resets);
    $display("phase %s: %0d cycles, %0d%% push, %0d%% ready, pusher %0d cycles late, %0d resets", title, cycles,
             push_chance, ready_chance, pusher_lag, resets);
    push_percent = push_chance;
    ready_percent = ready_chance;
    lag = pusher_lag;
    pushing = 1'b1;
    for (int part = 0; part <= resets; part++) begin
      repeat (cycles / (resets + 1)) @(posedge clk);
      if (part < resets) begin
        #($urandom_range(1, 7));
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #($urandom_range(1, 7));
        rst_n = 1'b1;
      end
    end
  endtask

  initial begin
    int seed;
    int probe_lag;
    int taken_at_start;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("jd_symbol_out: order, hold until taken, no bubble, fill level, headroom with stop at %0d", STOP_FILL);
    for (int age = 0; age < 8; age++) fill_history[age] = 0;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    run_phase("random", 20000, 50, 50, 0, 0);
    run_phase("slow reader", 20000, 80, 10, 1, 0);
    run_phase("late pusher", 20000, 100, 5, 5, 0);
    check(most_held == CAPACITY, $sformatf("at most %0d words held, the late pusher should fill all %0d", most_held,
                                           CAPACITY));
    taken_at_start = words_taken;
    run_phase("streaming", 10000, 100, 100, 1, 0);
    check(words_taken - taken_at_start >= 9990, $sformatf("%0d words in 10000 cycles with ready high",
                                                           words_taken - taken_at_start));
    run_phase("bursts", 20000, 70, 60, 3, 0);
    run_phase("resets", 20000, 60, 40, 2, 100);

    // Exceed the headroom on request, to show the buffer's limit
    if ($value$plusargs("probe_lag=%d", probe_lag)) begin
      run_phase("headroom probe", 5000, 100, 5, probe_lag, 0);
    end

    pushing = 1'b0;
    repeat (40) @(posedge clk);
    $display("%0d words pushed, %0d taken, at most %0d held", words_pushed, words_taken, most_held);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_symbol_out test failed");
    $finish;
  end

endmodule
