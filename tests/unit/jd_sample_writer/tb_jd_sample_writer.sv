// Sample writer unit testbench

module tb_jd_sample_writer;

  logic             clk;
  logic             rst_n;
  logic             smp_valid;
  logic             smp_first;
  logic [7:0]       smp_slot;
  logic [31:0]      smp_data;
  logic [1:0]       wr_en;
  logic [1:0][8:0]  wr_addr;
  logic [1:0][63:0] wr_wdata;
  logic             mid_valid;
  logic             mid_ready;
  logic             mid_buf;
  logic [4:0]       mid_addr;
  logic [63:0]      mid_data;
  logic             offer_valid;
  logic             offer_buf;
  logic             offer_reuse;
  logic             stop_fill;
  logic             stop_buf;
  logic             slot_start;
  logic             slot_drop_old;
  logic             slot_drop_new;
  logic             slot_orphan;
  logic             slot_full;
  logic             slot_buf;
  logic [7:0]       slot_number;

  jd_sample_writer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_slot      (smp_slot),
    .smp_data      (smp_data),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_wdata      (wr_wdata),
    .mid_valid     (mid_valid),
    .mid_ready     (mid_ready),
    .mid_buf       (mid_buf),
    .mid_addr      (mid_addr),
    .mid_data      (mid_data),
    .offer_valid   (offer_valid),
    .offer_buf     (offer_buf),
    .offer_reuse   (offer_reuse),
    .stop_fill     (stop_fill),
    .stop_buf      (stop_buf),
    .slot_start    (slot_start),
    .slot_drop_old (slot_drop_old),
    .slot_drop_new (slot_drop_new),
    .slot_orphan   (slot_orphan),
    .slot_full     (slot_full),
    .slot_buf      (slot_buf),
    .slot_number   (slot_number)
  );

  int passed;
  int failed;
  int cycle;
  int gap_percent;
  bit mid_on;

  logic [63:0] bank [2][512];
  logic [63:0] mid_expect [2][32];
  logic        mid_written [2][32];
  int          writes [2];
  int          mid_takes;
  int          starts;
  int          drops_old;
  int          drops_new;
  int          orphans;
  int          fulls;
  logic        last_buf;
  logic [7:0]  last_number;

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

  // Model the banks and count events
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en[b]) begin
        bank[b][wr_addr[b]] <= wr_wdata[b];
        writes[b] <= writes[b] + 1;
      end
    end
    if (mid_valid & mid_ready) begin
      mid_expect[mid_buf][mid_addr] <= mid_data;
      mid_written[mid_buf][mid_addr] <= 1'b1;
      mid_takes <= mid_takes + 1;
    end
    if (slot_start) begin
      starts <= starts + 1;
      drops_old <= drops_old + int'(slot_drop_old);
      last_buf <= slot_buf;
      last_number <= slot_number;
    end
    if (slot_drop_new) begin
      drops_new <= drops_new + 1;
      last_number <= slot_number;
    end
    if (slot_orphan) begin
      orphans <= orphans + 1;
      last_number <= slot_number;
    end
    if (slot_full) begin
      fulls <= fulls + 1;
      last_buf <= slot_buf;
    end
  end

  // Drive the midamble side port
  always @(negedge clk) begin
    if (!mid_on) begin
      mid_valid <= 1'b0;
    end else if (!mid_valid || mid_ready) begin
      mid_valid <= ($urandom_range(0, 9) < 7);
      mid_buf <= 1'($urandom);
      mid_addr <= 5'($urandom);
      mid_data <= {$urandom, $urandom};
    end
  end

  // The sample word of chip c in slot s
  function automatic logic [31:0] chip_word(input logic [7:0] slot, input int c);
    return {slot, 8'(c * 37), 6'h2a, 10'(c)};
  endfunction

  // Send chips first_chip to last_chip - 1 of a slot, called at a falling edge
  task automatic send_chips(input logic [7:0] slot, input int first_chip, input int last_chip, input bit with_first);
    for (int c = first_chip; c < last_chip; c++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        smp_valid <= 1'b0;
        smp_first <= 1'bx;
        smp_slot <= 'x;
        smp_data <= 'x;
        @(negedge clk);
      end
      smp_valid <= 1'b1;
      smp_first <= with_first && c == first_chip;
      smp_slot <= slot;
      smp_data <= chip_word(slot, c);
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    smp_first <= 1'bx;
    smp_slot <= 'x;
    smp_data <= 'x;
  endtask

  // Compare a slot's words in a bank
  task automatic compare_slot(input string name, input int b, input logic [7:0] slot, input int words);
    int wrong;
    wrong = 0;
    for (int w = 0; w < words; w++) begin
      if (bank[b][w] !== {chip_word(slot, 2 * w + 1), chip_word(slot, 2 * w)}) begin
        if (wrong < 3) begin
          $display("  bank %0d word %0d: got %016h", b, w, bank[b][w]);
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d words differ in bank %0d", name, wrong, words, b));
  endtask

  task automatic settle();
    repeat (4) @(negedge clk);
  endtask

  task automatic clear_counts();
    writes[0] = 0;
    writes[1] = 0;
    starts = 0;
    drops_old = 0;
    drops_new = 0;
    orphans = 0;
    fulls = 0;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    gap_percent = 0;
    mid_on = 1'b0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_slot = '0;
    smp_data = '0;
    offer_valid = 1'b0;
    offer_buf = 1'b0;
    offer_reuse = 1'b0;
    stop_fill = 1'b0;
    stop_buf = 1'b0;
    mid_valid = 1'b0;
    mid_takes = 0;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 32; w++) begin
        mid_written[b][w] = 1'b0;
      end
    end
    clear_counts();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("orphan words after reset");
    send_chips(8'h10, 100, 130, 1'b0);
    settle();
    check(orphans == 1, $sformatf("one orphan event for one run (%0d)", orphans));
    check(last_number == 8'h10, "orphan carries the slot number");
    check(writes[0] + writes[1] == 0, "orphan words are not written");

    $display("one slot into bank 1 with gaps");
    clear_counts();
    offer_valid = 1'b1;
    offer_buf = 1'b1;
    gap_percent = 30;
    send_chips(8'h11, 0, 864, 1'b1);
    settle();
    check(starts == 1 && drops_old == 0 && last_number == 8'h11, "slot started");
    check(fulls == 1 && last_buf == 1'b1, "slot full in bank 1");
    check(writes[1] == 432 && writes[0] == 0, $sformatf("432 writes to bank 1 (%0d, %0d)", writes[1], writes[0]));
    compare_slot("gaps", 1, 8'h11, 432);

    $display("words after the 864th are ignored");
    clear_counts();
    send_chips(8'h11, 864, 900, 1'b0);
    settle();
    check(writes[0] + writes[1] == 0 && fulls == 0 && orphans == 0, "no writes or events");

    $display("full rate slot into bank 0 with the midamble port busy");
    clear_counts();
    mid_on = 1'b1;
    offer_buf = 1'b0;
    offer_reuse = 1'b1;
    gap_percent = 0;
    send_chips(8'h12, 0, 864, 1'b1);
    settle();
    mid_on = 1'b0;
    settle();
    check(starts == 1 && drops_old == 1, "reuse start reports the old slot");
    check(fulls == 1 && last_buf == 1'b0, "slot full in bank 0");
    compare_slot("full rate", 0, 8'h12, 432);
    check(mid_takes > 300, $sformatf("midamble port kept moving (%0d words)", mid_takes));
    begin
      int wrong;
      wrong = 0;
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 32; w++) begin
          if (mid_written[b][w] && bank[b][432 + w] !== mid_expect[b][w]) begin
            wrong++;
          end
        end
      end
      check(wrong == 0, $sformatf("%0d midamble words differ", wrong));
    end

    $display("truncated slot");
    clear_counts();
    offer_reuse = 1'b0;
    offer_buf = 1'b1;
    send_chips(8'h13, 0, 500, 1'b1);
    offer_buf = 1'b0;
    send_chips(8'h14, 0, 864, 1'b1);
    settle();
    check(starts == 2 && drops_old == 1, "truncation reports the old slot");
    check(last_buf == 1'b1, "new slot stays in the truncated buffer");
    check(fulls == 1, "new slot fills");
    compare_slot("after truncation", 1, 8'h14, 432);

    $display("no buffer offered");
    clear_counts();
    offer_valid = 1'b0;
    send_chips(8'h15, 0, 864, 1'b1);
    settle();
    check(drops_new == 1 && starts == 0 && last_number == 8'h15, "new slot dropped");
    check(writes[0] + writes[1] == 0 && fulls == 0, "dropped slot writes nothing");

    $display("stopped slot");
    clear_counts();
    offer_valid = 1'b1;
    offer_buf = 1'b0;
    fork
      send_chips(8'h16, 0, 864, 1'b1);
      begin
        repeat (300) @(negedge clk);
        stop_fill = 1'b1;
        stop_buf = 1'b1;
        @(negedge clk);
        stop_buf = 1'b0;
        @(negedge clk);
        stop_fill = 1'b0;
      end
    join
    settle();
    check(starts == 1 && fulls == 0, "stopped slot never fills");
    check(writes[0] == 150, $sformatf("writes end at the stop (%0d)", writes[0]));

    $display("starts in consecutive cycles");
    clear_counts();
    send_chips(8'h17, 0, 1, 1'b1);
    send_chips(8'h18, 0, 1, 1'b1);
    send_chips(8'h19, 0, 864, 1'b1);
    settle();
    check(starts == 3 && drops_old == 2, $sformatf("three starts, two truncations (%0d, %0d)", starts, drops_old));
    check(fulls == 1, "last slot fills");
    compare_slot("consecutive", 0, 8'h19, 432);

    $display("reset in mid-slot");
    clear_counts();
    fork
      send_chips(8'h1a, 0, 864, 1'b1);
      begin
        repeat (400) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    settle();
    check(orphans == 1 && fulls == 0, "rest of the slot is one orphan run");

    repeat (5) @(negedge clk);
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "time-out, %0d passed, %0d failed", passed, failed + 1);
  end

endmodule
