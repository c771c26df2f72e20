// Slot control testbench: scheduler, sample writer and response builder

module tb_jd_scheduler;

  localparam int LANE_FB_WAIT = 100;
  localparam int LANE_FIELD0 = 1500;
  localparam int LANE_FIELD1 = 2900;
  localparam int LANE_END = 3000;
  localparam int FB_DECIDE = 800;

  localparam logic [7:0] ST_DONE = 8'h01;
  localparam logic [7:0] ST_DROP = 8'h02;
  localparam logic [7:0] ST_NOSET = 8'h06;
  localparam logic [7:0] ST_BADSET = 8'h12;
  localparam logic [7:0] ST_PIVOT = 8'h08;

  logic clk;
  logic rst_n;

  // Ports of the core
  logic        smp_valid;
  logic        smp_first;
  logic [7:0]  smp_slot;
  logic [31:0] smp_data;
  logic        est_valid;
  logic        est_ready;
  logic        est_first;
  logic        est_last;
  logic [63:0] est_data;
  logic        set_load;
  logic [15:0] set_code_mask;
  logic [15:0] set_mod_mask;
  logic [15:0] set_noise;
  logic [31:0] set_scramble;
  logic [7:0]  set_first_slot;

  // Between the units
  logic [1:0]       wr_en;
  logic [1:0][8:0]  wr_addr;
  logic [1:0][63:0] wr_wdata;
  logic        mid_valid;
  logic        mid_ready;
  logic        mid_buf;
  logic [4:0]  mid_addr;
  logic [63:0] mid_data;
  logic        offer_valid;
  logic        offer_buf;
  logic        offer_reuse;
  logic        stop_fill;
  logic        stop_buf;
  logic        slot_start;
  logic        slot_drop_old;
  logic        slot_drop_new;
  logic        slot_orphan;
  logic        slot_full;
  logic        slot_buf;
  logic [7:0]  slot_number;
  logic        rsp_en;
  logic [8:0]  rsp_addr;
  logic [63:0] rsp_wdata;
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

  // Scheduler outputs
  logic        ev_slot_done;
  logic [7:0]  ev_done_slot;
  logic        ev_drop;
  logic        ev_drop_second;
  logic        ev_drop_noset;
  logic        ev_pivot;
  logic [15:0] ev_pivot_codes;
  logic        ev_est_discard;
  logic        ev_set_taken;
  logic        core_set_valid;
  logic        lane_start;
  logic        lane_smp_buf;
  logic [15:0] lane_code_mask;
  logic [15:0] lane_noise;
  logic        lane_busy;
  logic        lane_done;
  logic [15:0] lane_pivot_codes;
  logic [15:0] fb_code_mask;
  logic [15:0] fb_mod_mask;
  logic [31:0] fb_trailer_word;
  logic        fb_busy;
  logic        fb_slot_done;
  logic        fb_free;
  logic        fb_rsp_free;
  logic        trl_req;
  logic [31:0] trl_word;
  logic        trl_ack;
  logic [1:0]  own_smp_lanes;
  logic        own_rsp_builder;

  jd_sample_writer u_writer (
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

  jd_response_builder u_builder (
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

  jd_scheduler u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .set_load         (set_load),
    .set_code_mask    (set_code_mask),
    .set_mod_mask     (set_mod_mask),
    .set_noise        (set_noise),
    .set_scramble     (set_scramble),
    .set_first_slot   (set_first_slot),
    .ev_slot_done     (ev_slot_done),
    .ev_done_slot     (ev_done_slot),
    .ev_drop          (ev_drop),
    .ev_drop_second   (ev_drop_second),
    .ev_drop_noset    (ev_drop_noset),
    .ev_pivot         (ev_pivot),
    .ev_pivot_codes   (ev_pivot_codes),
    .ev_est_discard   (ev_est_discard),
    .ev_set_taken     (ev_set_taken),
    .core_set_valid   (core_set_valid),
    .offer_valid      (offer_valid),
    .offer_buf        (offer_buf),
    .offer_reuse      (offer_reuse),
    .stop_fill        (stop_fill),
    .stop_buf         (stop_buf),
    .slot_start       (slot_start),
    .slot_drop_old    (slot_drop_old),
    .slot_drop_new    (slot_drop_new),
    .slot_orphan      (slot_orphan),
    .slot_full        (slot_full),
    .slot_buf         (slot_buf),
    .slot_number      (slot_number),
    .hdr_valid        (hdr_valid),
    .hdr_slot         (hdr_slot),
    .hdr_accept       (hdr_accept),
    .hdr_discard      (hdr_discard),
    .acc_buf          (acc_buf),
    .acc_code_mask    (acc_code_mask),
    .acc_scramble     (acc_scramble),
    .build_end        (build_end),
    .build_ok         (build_ok),
    .build_ack        (build_ack),
    .lane_start       (lane_start),
    .lane_smp_buf     (lane_smp_buf),
    .lane_code_mask   (lane_code_mask),
    .lane_noise       (lane_noise),
    .lane_busy        (lane_busy),
    .lane_done        (lane_done),
    .lane_pivot_codes (lane_pivot_codes),
    .fb_code_mask     (fb_code_mask),
    .fb_mod_mask      (fb_mod_mask),
    .fb_trailer_word  (fb_trailer_word),
    .fb_busy          (fb_busy),
    .fb_slot_done     (fb_slot_done),
    .fb_free          (fb_free),
    .fb_rsp_free      (fb_rsp_free),
    .trl_req          (trl_req),
    .trl_word         (trl_word),
    .trl_ack          (trl_ack),
    .own_smp_lanes    (own_smp_lanes),
    .own_rsp_builder  (own_rsp_builder)
  );

  int passed;
  int failed;
  int cycle;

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

  // Memories behind the ownership muxes
  logic [63:0] smp_mem [2][512];
  logic [63:0] rsp_mem [512];
  int          violations;
  int          rsp_writes;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en[b]) begin
        smp_mem[b][wr_addr[b]] <= wr_wdata[b];
        if (own_smp_lanes[b]) begin
          violations++;
          $display("FAIL at cycle %0d: writer writes bank %0d while the lane array owns it", cycle, b);
        end
      end
    end
    if (rsp_en) begin
      rsp_mem[rsp_addr] <= rsp_wdata;
      rsp_writes <= rsp_writes + 1;
      if (!own_rsp_builder) begin
        violations++;
        $display("FAIL at cycle %0d: builder writes rsp while it does not own it", cycle);
      end
    end
  end

  // Check the buffer offered to the next slot
  // A slot may take only a free buffer, or the buffer of an older slot that still waits for its set, which is then
  // dropped. The buffer being filled, the one under detection and the one whose slot holds its set are never offered.
  int offer_faults;
  int offers_withheld;

  always @(posedge clk) begin
    if (rst_n) begin
      if (offer_valid && (u_sched.buf_state[offer_buf] == 2'd1 || own_smp_lanes[offer_buf]
                          || (u_sched.active_has_set && u_sched.active_buf == offer_buf))) begin
        if (offer_faults < 4) begin
          $display("FAIL at cycle %0d: buffer %0d offered in state %0d", cycle, offer_buf,
                   u_sched.buf_state[offer_buf]);
        end
        offer_faults++;
      end
      if (!offer_valid && u_sched.room_two) begin
        offers_withheld++;
      end
    end
  end

  // Lane array model
  int          lane_count;
  logic [7:0]  run_slot;
  logic        run_buf;
  logic [15:0] run_mask;
  logic [1:0]  field_done;
  int          lane_starts;
  int          starts_while_fb_busy;

  function automatic logic [31:0] chip_word(input logic [7:0] slot, input int c);
    return {slot, 8'(c * 29), 6'h15, 10'(c)};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
      lane_done <= 1'b0;
      field_done <= '0;
      lane_count <= 0;
      lane_pivot_codes <= '0;
    end else begin
      lane_done <= 1'b0;
      field_done <= '0;
      if (lane_start) begin
        lane_starts++;
        if (lane_busy) begin
          violations++;
          $display("FAIL at cycle %0d: lane start while busy", cycle);
        end
        if (!fb_rsp_free || fb_busy) begin
          starts_while_fb_busy++;
        end
        lane_busy <= 1'b1;
        lane_count <= 0;
        run_slot <= fb_trailer_word[31:24];
        run_buf <= lane_smp_buf;
        run_mask <= lane_code_mask;

        // Check that samples, midamble and responses all belong to the slot
        if (smp_mem[lane_smp_buf][0] !== {chip_word(fb_trailer_word[31:24], 1), chip_word(fb_trailer_word[31:24], 0)}) begin
          violations++;
          $display("FAIL at cycle %0d: slot %0d starts on samples of another slot", cycle, fb_trailer_word[31:24]);
        end
        if (smp_mem[lane_smp_buf][432] !== {56'h0, fb_trailer_word[31:24]}) begin
          violations++;
          $display("FAIL at cycle %0d: slot %0d starts on another midamble", cycle, fb_trailer_word[31:24]);
        end
        if (rsp_mem[0][15:0] !== 16'(fb_trailer_word[31:24]) * 16'd64) begin
          violations++;
          $display("FAIL at cycle %0d: slot %0d starts on responses %04h", cycle, fb_trailer_word[31:24], rsp_mem[0][15:0]);
        end
      end else if (lane_busy) begin
        if (!own_smp_lanes[run_buf] || own_rsp_builder || lane_code_mask != run_mask || lane_smp_buf != run_buf) begin
          violations++;
          $display("FAIL at cycle %0d: slot %0d lost its banks or context", cycle, run_slot);
        end

        // Wait for the feedback banks before the first job that writes them
        if (!(lane_count == LANE_FB_WAIT && !fb_free)) begin
          lane_count <= lane_count + 1;
        end
        if (lane_count == LANE_FIELD0) begin
          field_done[0] <= 1'b1;
        end
        if (lane_count == LANE_FIELD1) begin
          field_done[1] <= 1'b1;
        end
        if (lane_count == LANE_END) begin
          lane_done <= 1'b1;
          lane_busy <= 1'b0;
          lane_pivot_codes <= (run_slot[1:0] == 2'd3) ? 16'h0004 : 16'h0000;
        end
      end
    end
  end

  // Feedback unit model
  typedef enum logic [1:0] {
    F_IDLE,
    F_SLOT,
    F_ACK
  } fb_t;

  fb_t         fb_state;
  int          fb_count;
  logic        fb_field1;
  logic        fb_stall;
  logic [31:0] fb_context;
  logic [31:0] out_log [$];
  int          rsp_writes_while_fb;

  assign fb_free = fb_state != F_SLOT;
  assign fb_rsp_free = fb_state != F_SLOT;
  assign fb_busy = fb_state == F_SLOT;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_state <= F_IDLE;
      fb_slot_done <= 1'b0;
      trl_ack <= 1'b0;
      fb_count <= 0;
      fb_field1 <= 1'b0;
    end else begin
      fb_slot_done <= 1'b0;
      trl_ack <= 1'b0;
      case (fb_state)
        F_IDLE: begin
          if (field_done[0]) begin
            fb_state <= F_SLOT;
            fb_count <= 0;
            fb_field1 <= 1'b0;
            fb_context <= fb_trailer_word;
          end else if (trl_req && !fb_stall) begin
            out_log.push_back(trl_word);
            trl_ack <= 1'b1;
            fb_state <= F_ACK;
          end
        end
        F_SLOT: begin
          if (rsp_en) begin
            rsp_writes_while_fb++;
          end
          // The pivot flag joins the trailer when the lane array finishes
          if ((fb_trailer_word & ~32'(ST_PIVOT)) != (fb_context & ~32'(ST_PIVOT)) || fb_code_mask != fb_context[23:8]) begin
            violations++;
            $display("FAIL at cycle %0d: feedback context changed in slot %0d", cycle, fb_context[31:24]);
          end
          if (field_done[1]) begin
            fb_field1 <= 1'b1;
          end
          if (fb_field1 && !fb_stall) begin
            fb_count <= fb_count + 1;
          end
          if (fb_field1 && fb_count == FB_DECIDE) begin
            out_log.push_back(fb_trailer_word);
            fb_slot_done <= 1'b1;
            fb_state <= F_IDLE;
          end
        end
        default: begin
          fb_state <= F_IDLE;
        end
      endcase
    end
  end

  // Time from the last input word to the start
  int          last_input;
  int          start_delay;

  always @(posedge clk) begin
    if ((est_valid && est_ready) || smp_valid) begin
      last_input <= cycle;
    end
    if (lane_start) begin
      start_delay <= cycle - last_input;
    end
  end

  // Count events
  int          drops;
  int          drops_noset;
  int          discards;
  int          sets_taken;
  int          slots_done;
  int          pivots;
  logic [7:0]  done_slots [$];

  always @(posedge clk) begin
    if (rst_n) begin
      drops <= drops + int'(ev_drop) + int'(ev_drop_second);
      drops_noset <= drops_noset + int'(ev_drop_noset);
      discards <= discards + int'(ev_est_discard);
      sets_taken <= sets_taken + int'(ev_set_taken);
      pivots <= pivots + int'(ev_pivot && ev_pivot_codes != 0);
      if (ev_slot_done) begin
        slots_done <= slots_done + 1;
        done_slots.push_back(ev_done_slot);
      end
    end
  end

  // Expected trailers
  logic [31:0] expect_log [$];

  task automatic expect_done(input logic [7:0] slot, input logic [15:0] mask);
    expect_log.push_back({slot, mask, ST_DONE | ((slot[1:0] == 2'd3) ? ST_PIVOT : 8'h00)});
  endtask

  task automatic expect_drop(input logic [7:0] slot, input logic [7:0] status);
    expect_log.push_back({slot, 16'h0000, status});
  endtask

  task automatic clear_counts();
    drops = 0;
    drops_noset = 0;
    discards = 0;
    sets_taken = 0;
    slots_done = 0;
    pivots = 0;
    violations = 0;
    lane_starts = 0;
    starts_while_fb_busy = 0;
    rsp_writes_while_fb = 0;
    out_log.delete();
    expect_log.delete();
    done_slots.delete();
  endtask

  // Stream drivers, called at a falling edge
  int smp_gap;
  int est_gap;

  task automatic send_slot(input logic [7:0] slot, input int first_chip, input int last_chip, input bit with_first);
    for (int c = first_chip; c < last_chip; c++) begin
      while ($urandom_range(0, 99) < smp_gap) begin
        smp_valid <= 1'b0;
        @(negedge clk);
      end
      smp_valid <= 1'b1;
      smp_first <= with_first && c == first_chip;
      smp_slot <= slot;
      smp_data <= chip_word(slot, c);
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
  endtask

  task automatic send_est(input logic first, input logic last, input logic [63:0] data);
    while ($urandom_range(0, 99) < est_gap) begin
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
  endtask

  // Send words first_word to last_word - 1 of a set, est_last on word last_at
  task automatic send_set(input logic [7:0] slot, input int first_word, input int last_word, input int last_at);
    logic [63:0] data;
    for (int w = first_word; w < last_word; w++) begin
      if (w == 0) begin
        data = {56'h0, slot};
      end else if (w == 1) begin
        data = {48'h0, 16'(slot) * 16'd64};
      end else if (w == 257) begin
        data = {56'h0, slot};
      end else begin
        data = '0;
      end
      send_est(w == 0, w == last_at, data);
    end
  endtask

  task automatic good_set(input logic [7:0] slot);
    send_set(slot, 0, 289, 288);
  endtask

  task automatic good_slot(input logic [7:0] slot);
    send_slot(slot, 0, 864, 1'b1);
  endtask

  task automatic commit(input logic [15:0] mask, input logic [7:0] first);
    set_load <= 1'b1;
    set_code_mask <= mask;
    set_mod_mask <= ~mask;
    set_noise <= 16'(mask) + 16'd7;
    set_scramble <= 32'h1b1b_e4e4;
    set_first_slot <= first;
    @(negedge clk);
    set_load <= 1'b0;
  endtask

  task automatic reset_core(input int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Wait until every slot has left and compare the trailers
  task automatic finish(input string name, input int limit);
    int waited;
    int taken_trailers;
    waited = 0;
    while (waited < limit && (out_log.size() < expect_log.size() || u_sched.count != 0 || lane_busy
                              || fb_state != F_IDLE)) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(out_log.size() == expect_log.size(),
          $sformatf("%s: %0d trailers, %0d expected", name, out_log.size(), expect_log.size()));
    // Compare trailers without the set-taken bit, which the slot whose header made a set current carries
    taken_trailers = 0;
    for (int i = 0; i < expect_log.size(); i++) begin
      if (i < out_log.size()) begin
        check((out_log[i] & ~32'h20) == expect_log[i],
              $sformatf("%s: trailer %0d is %08h, expected %08h", name, i, out_log[i], expect_log[i]));
        taken_trailers += int'(out_log[i][5]);
      end
    end
    check(taken_trailers <= sets_taken,
          $sformatf("%s: %0d trailers carry the set-taken bit, only %0d sets were taken", name, taken_trailers,
                    sets_taken));
    check(violations == 0, $sformatf("%s: %0d ownership or pairing violations", name, violations));
    check(starts_while_fb_busy == 0, $sformatf("%s: %0d starts while the feedback unit held rsp", name, starts_while_fb_busy));
    $display("%s: %0d trailers, %0d drops, %0d discards, %0d slots done, %0d sets taken", name, out_log.size(), drops,
             discards, slots_done, sets_taken);
  endtask

  task automatic wait_for(input string what, ref logic signal_value, input int limit);
    int waited;
    waited = 0;
    while (!signal_value && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(signal_value, $sformatf("waited for %s", what));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    offer_faults = 0;
    offers_withheld = 0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_slot = '0;
    smp_data = '0;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_last = 1'b0;
    est_data = '0;
    set_load = 1'b0;
    set_code_mask = '0;
    set_mod_mask = '0;
    set_noise = '0;
    set_scramble = '0;
    set_first_slot = '0;
    fb_stall = 1'b0;
    smp_gap = 0;
    est_gap = 0;
    rsp_writes = 0;
    clear_counts();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Normal slots
    $display("three slots back to back");
    smp_gap = 90;
    commit(16'h0003, 8'd0);
    fork
      begin
        good_slot(8'd1);
        good_slot(8'd2);
        good_slot(8'd3);
      end
      begin
        good_set(8'd1);
        good_set(8'd2);
        good_set(8'd3);
      end
    join
    expect_done(8'd1, 16'h0003);
    expect_done(8'd2, 16'h0003);
    expect_done(8'd3, 16'h0003);
    finish("back to back", 60000);
    check(sets_taken == 1 && drops == 0 && discards == 0, "one set taken, nothing dropped");
    check(pivots == 1, "pivot reported for slot 3");
    check(done_slots.size() == 3 && done_slots[0] == 8'd1 && done_slots[2] == 8'd3, "slot done events in order");

    // Full load start latency
    $display("full load set after its samples");
    clear_counts();
    commit(16'hffff, 8'd5);
    good_slot(8'd5);
    good_set(8'd5);
    expect_done(8'd5, 16'hffff);
    finish("full load", 30000);
    $display("full load: lane start %0d cycles after the last estimate word", start_delay);
    check(start_delay < 80, "lane start soon after the last word");
    commit(16'h0003, 8'd6);

    // A header ahead of its samples waits
    $display("header ahead of the samples, stale header");
    clear_counts();
    est_gap = 20;
    smp_gap = 10;
    fork
      begin
        good_set(8'd2);
        good_set(8'd7);
      end
      begin
        repeat (2000) @(negedge clk);
        check(!est_ready && hdr_valid, "header of slot 7 waits for its samples");
        good_slot(8'd7);
      end
    join
    expect_done(8'd7, 16'h0003);
    finish("ahead and stale", 60000);
    check(discards == 1, "stale set of slot 2 discarded");
    est_gap = 0;
    smp_gap = 90;

    // Review case 3: a later commit leaves an accepted slot alone
    $display("set-up committed for a later slot");
    clear_counts();
    fork
      begin
        good_slot(8'd10);
        good_slot(8'd11);
        good_slot(8'd12);
      end
      begin
        good_set(8'd10);
        wait_for("slot 10 detecting", lane_busy, 20000);
        commit(16'h000d, 8'd12);
        check(lane_code_mask == 16'h0003 && fb_code_mask == 16'h0003, "slot 10 keeps its set-up after the commit");
        good_set(8'd11);
        good_set(8'd12);
      end
    join
    expect_done(8'd10, 16'h0003);
    expect_done(8'd11, 16'h0003);
    expect_done(8'd12, 16'h000d);
    finish("later commit", 60000);
    check(sets_taken == 1, "pending set taken at slot 12");
    begin
      clear_counts();
      commit(16'h0101, 8'd15);
      fork
        good_slot(8'd13);
        good_set(8'd13);
      join
      expect_done(8'd13, 16'h000d);
      finish("pending ahead", 60000);
      check(core_set_valid, "core holds a set");
    end

    // Review case 1: the feedback unit stops while the next slots arrive
    $display("feedback unit stopped by the symbol port");
    clear_counts();
    commit(16'h0001, 8'd20);
    fb_stall = 1'b1;
    smp_gap = 0;
    fork
      begin
        good_slot(8'd20);
        good_slot(8'd21);
        wait_for("slot 20 done in the lanes", lane_done, 20000);
        good_slot(8'd22);
        good_slot(8'd23);
      end
      begin
        good_set(8'd20);
        good_set(8'd21);
        good_set(8'd22);
        good_set(8'd23);
      end
      begin
        wait_for("slot 20 in the feedback unit", fb_busy, 30000);
        repeat (8000) @(negedge clk);
        check(hdr_valid && !est_ready, "a header is held while v of slot 20 is read");
        check(rsp_writes_while_fb == 0, "no response writes while the feedback unit reads");
        check(lane_starts == 1, "no other slot started");
        check(u_sched.buf_state[0] == 2 && u_sched.buf_state[1] == 2, "both buffers hold full slots");
        fb_stall = 1'b0;
      end
    join
    expect_done(8'd20, 16'h0001);
    expect_drop(8'd21, ST_DROP);
    expect_done(8'd22, 16'h0001);
    expect_done(8'd23, 16'h0001);
    finish("stopped feedback", 80000);
    check(drops == 1 && discards == 1, "waiting slot 21 dropped and its set discarded");
    smp_gap = 90;

    // Drops
    $display("truncated slot and bad sets");
    clear_counts();
    commit(16'hffff, 8'd40);
    fork
      begin
        send_slot(8'd40, 0, 200, 1'b1);
        good_slot(8'd41);
      end
      begin
        good_set(8'd40);
        good_set(8'd41);
      end
    join
    expect_drop(8'd40, ST_DROP);
    expect_done(8'd41, 16'hffff);
    finish("truncated", 60000);
    check(drops == 1 && discards == 1, "truncated slot counted and its set discarded");

    clear_counts();
    commit(16'h0001, 8'd42);
    fork
      begin
        good_slot(8'd42);
        good_slot(8'd43);
        good_slot(8'd44);
        good_slot(8'd45);
      end
      begin
        send_set(8'd42, 0, 150, 149);
        good_set(8'd43);
        send_set(8'd44, 0, 291, -1);
        good_set(8'd45);
      end
    join
    expect_drop(8'd42, ST_BADSET);
    expect_done(8'd43, 16'h0001);
    expect_drop(8'd44, ST_BADSET);
    expect_done(8'd45, 16'h0001);
    finish("bad sets", 80000);
    check(drops == 2 && discards == 2, "bad sets drop their slots");

    // An older slot whose set never comes
    $display("older slot without its set");
    clear_counts();
    fork
      begin
        good_slot(8'd46);
        good_slot(8'd47);
      end
      good_set(8'd47);
    join
    expect_drop(8'd46, ST_DROP);
    expect_done(8'd47, 16'h0001);
    finish("lost set", 30000);
    check(drops == 1 && discards == 0, "older waiting slot dropped when the newer slot gets its set");

    // Review case 4: core reset alone in mid-slot, at several points of the estimate set
    foreach (reset_points[i]) begin
      int point;
      logic [7:0] slot;
      point = reset_points[i];
      slot = 8'(100 + 3 * i);
      $display("core reset at word %0d of the estimate set of slot %0d", point, slot);
      clear_counts();
      smp_gap = 70;
      fork
        begin
          send_slot(slot, 0, 864, 1'b1);
        end
        begin
          send_set(slot, 0, point, 288);
          reset_core(3);
          commit(16'h0003, 8'd0);
          send_set(slot, point, 289, 288);
        end
      join
      smp_gap = 90;
      fork
        begin
          good_slot(slot + 8'd1);
          good_slot(slot + 8'd2);
        end
        begin
          good_set(slot + 8'd1);
          good_set(slot + 8'd2);
        end
      join
      expect_drop(slot, ST_DROP);
      expect_done(slot + 8'd1, 16'h0003);
      expect_done(slot + 8'd2, 16'h0003);
      finish($sformatf("reset at word %0d", point), 60000);
      check(drops == 1 && discards == 0, "orphan run counted once, nothing discarded");
    end

    // Core reset while a slot is detected and the next one fills
    $display("core reset during detection");
    clear_counts();
    fork
      begin
        good_slot(8'd130);
        send_slot(8'd131, 0, 300, 1'b1);
        reset_core(3);
        commit(16'h0003, 8'd132);
        send_slot(8'd131, 300, 864, 1'b0);
        good_slot(8'd132);
        good_slot(8'd133);
      end
      begin
        good_set(8'd130);
        wait_for("slot 130 detecting", lane_busy, 30000);
        wait (!rst_n);
        @(negedge clk);
        wait (rst_n);
        @(negedge clk);
        good_set(8'd132);
        good_set(8'd133);
      end
    join
    expect_drop(8'd131, ST_DROP);
    expect_done(8'd132, 16'h0003);
    expect_done(8'd133, 16'h0003);
    finish("reset in detection", 60000);
    check(drops == 1, "rest of the filling slot dropped once");

    // No set after a core reset, and slot numbers that start again lower
    $display("core reset with no commit after it");
    clear_counts();
    reset_core(2);
    fork
      begin
        good_slot(8'd8);
        good_slot(8'd9);
      end
      begin
        good_set(8'd8);
        commit(16'h0003, 8'd9);
        good_set(8'd9);
      end
    join
    expect_drop(8'd8, ST_NOSET);
    expect_done(8'd9, 16'h0003);
    finish("no set", 60000);
    check(drops == 1 && drops_noset == 1, "slot without a set dropped with its reason");

    // Many short slots while the feedback unit stops
    $display("burst of truncated slots");
    clear_counts();
    smp_gap = 0;
    fb_stall = 1'b1;
    fork
      good_slot(8'd10);
      good_set(8'd10);
    join
    wait_for("slot 10 in the feedback unit", fb_busy, 30000);
    for (int s = 11; s < 23; s++) begin
      send_slot(8'(s), 0, 40, 1'b1);
    end
    fork
      good_slot(8'd23);
      good_set(8'd23);
      begin
        repeat (2000) @(negedge clk);
        fb_stall = 1'b0;
      end
    join
    expect_done(8'd10, 16'h0003);
    for (int s = 11; s < 16; s++) begin
      expect_drop(8'(s), ST_DROP);
    end
    expect_done(8'd23, 16'h0003);
    finish("burst", 60000);
    check(drops == 12, $sformatf("every short slot counted (%0d)", drops));

    // Two complete slots that never get a set, with cut slots between them that fill the order behind the first.
    // The start that finds no free buffer and one free place must drop the first waiting slot as well as itself.
    $display("two slots without sets and cut slots between them");
    clear_counts();
    smp_gap = 0;
    commit(16'h000f, 8'd60);
    good_slot(8'd60);
    for (int s = 61; s < 66; s++) begin
      send_slot(8'(s), 0, 2 + 4 * (s - 61), 1'b1);
    end
    good_slot(8'd66);
    fork
      good_slot(8'd67);
      good_set(8'd67);
    join
    fork
      good_slot(8'd68);
      good_set(8'd68);
    join
    fork
      good_slot(8'd69);
      good_set(8'd69);
    join
    for (int s = 60; s < 68; s++) begin
      expect_drop(8'(s), ST_DROP);
    end
    expect_done(8'd68, 16'h000f);
    expect_done(8'd69, 16'h000f);
    finish("sets that never come", 80000);
    check(drops == 8 && discards == 1, $sformatf("eight drops (%0d) and one discarded set (%0d)", drops, discards));

    // The same with a free buffer: after a core reset with no commit, the header of the last complete slot drops it
    // for want of a set and frees its buffer. The next start finds the buffer but one free place, and must drop the
    // waiting slot at the head of the order.
    $display("slot without a set at the head of the order, a free buffer and one free place");
    clear_counts();
    reset_core(2);
    good_slot(8'd80);
    for (int s = 81; s < 86; s++) begin
      send_slot(8'(s), 0, 3, 1'b1);
    end
    fork
      good_slot(8'd86);
      good_set(8'd86);
    join
    check(drops_noset == 1 && u_sched.count == 7 && (u_sched.buf_state[0] == 0 || u_sched.buf_state[1] == 0),
          "slot 86 dropped for want of a set, a buffer free and one place left");
    good_slot(8'd87);
    commit(16'h0003, 8'd88);
    fork
      good_slot(8'd88);
      good_set(8'd88);
    join
    for (int s = 80; s < 86; s++) begin
      expect_drop(8'(s), ST_DROP);
    end
    expect_drop(8'd86, ST_NOSET);
    expect_drop(8'd87, ST_DROP);
    expect_done(8'd88, 16'h0003);
    finish("free buffer, one place", 60000);
    check(drops == 8 && drops_noset == 1, $sformatf("eight drops (%0d), one for want of a set", drops));

    check(offer_faults == 0, $sformatf("%0d cycles offered a buffer that a slot still holds", offer_faults));
    check(offers_withheld > 0, "no cycle found both buffers held");
    $display("offer: %0d cycles with both buffers held and no offer", offers_withheld);
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

  int reset_points [6] = '{1, 2, 100, 257, 270, 288};

  initial begin
    #50ms;
    $fatal(1, "time-out, %0d passed, %0d failed", passed, failed + 1);
  end

endmodule
