// Feedback and slicer unit

module jd_feedback #(
  parameter int BSHIFT = 4,
  parameter int VBASE_0 = 0,
  parameter int VBASE_1 = 0,
  parameter int BBASE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      code_mask,
  input  logic [15:0]      mod_mask,
  input  logic [31:0]      trailer_word,
  input  logic             field_done,
  input  logic             v_block,
  output logic             rsp_en,
  output logic             gen_en,
  output logic [8:0]       v_addr,
  input  logic             rsp_gnt,
  input  logic             gen_gnt,
  input  logic [63:0]      rsp_rdata,
  input  logic [63:0]      gen_rdata,
  output logic [3:0]       fb_en,
  output logic [3:0][8:0]  fb_addr,
  input  logic [3:0][63:0] fb_rdata,
  output logic             push,
  output logic [31:0]      push_data,
  output logic             push_last,
  input  logic [4:0]       fill,
  input  logic             trl_req,
  input  logic [31:0]      trl_word,
  output logic             trl_ack,
  output logic             busy,
  output logic             slot_done,
  output logic             fb_free,
  output logic             rsp_free
);

  // Size T for full-scale v and taps
  localparam longint T_LIMIT = (longint'(1) << (BSHIFT + 15)) + (longint'(1) << (BSHIFT - 1)) + 32 * 3 * (longint'(1) << 15);
  localparam int TOTAL = $clog2(T_LIMIT + 1) + 1;
  localparam int ROW = 22;
  localparam int SOFT_LSB = BSHIFT + 3;
  localparam int SLICE_LSB = BSHIFT + 11;
  localparam int V_HIGH = TOTAL - BSHIFT;
  localparam int LOOP_CYCLES = 3;
  localparam int LOOP_LIMIT = 5;
  localparam int BLOCK_GAP = LOOP_CYCLES - 2;
  localparam int GAP_BITS = $clog2(BLOCK_GAP + 1);
  localparam int V_DEPTH = 3;
  localparam int OUT_DEPTH = 16;
  localparam int LAST_BLOCK = 21;

  // Each of the 32 rows of a symbol carries an offset of 2**17, which the v row takes back together with
  // the rounding term, so that T = v * 2**BSHIFT + 2**(BSHIFT-1) - 1 - S and y = T >> BSHIFT.
  localparam logic [V_HIGH-1:0] V_BIAS = V_HIGH'(-(2 ** (22 - BSHIFT)));
  localparam logic [BSHIFT-1:0] ROUND_LOW = BSHIFT'((2 ** (BSHIFT - 1)) - 1);

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    TRAILER
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [3:0] code;
    logic [4:0] block;
    logic       field;
  } tag_t;

  typedef struct packed {
    logic re_three;
    logic re_negative;
    logic im_three;
    logic im_negative;
  } decision_t;

  logic gated_clk;
  logic clock_enable;

  state_t state_q;
  logic   free_q;
  logic   slot_done_q;
  logic   trl_ack_q;
  logic [4:0] blocks_ready_q;

  logic        fetch_field_q;
  logic [4:0]  fetch_block_q;
  logic [3:0]  fetch_code_q;
  logic        fetch_half_q;
  logic        fetch_done_q;
  logic [GAP_BITS-1:0] gap_q;

  logic        request_field_q;
  logic [4:0]  request_block_q;
  logic [2:0]  request_word_q;
  logic        request_done_q;
  logic [2:0]  return_q;
  logic [2:0]  return_gen_q;
  logic [1:0]  v_count_q;
  logic [1:0]  v_alloc_q;
  logic [2:0]  v_write_q;
  logic [2:0]  v_read_q;
  logic [63:0] v_word_q [V_DEPTH];

  logic        push_q;
  logic        push_last_q;
  logic [31:0] push_data_q;
  logic [4:0]  pending_q;

  tag_t [6:1]  tag_q;
  tag_t        fetch_tag;

  logic        v_ready;
  logic        room;
  logic        word_room;
  logic        start;
  logic        fetch;
  logic        commit;
  logic        slot_commit;
  logic        drop_commit;
  logic        pipe_empty;
  logic        request_field_ready;
  logic [2:0]  v_used;
  logic        v_space;
  logic        granted;
  logic        v_pop;
  logic        v_alloc;

  // Gate the unit clock while idle
  assign clock_enable = (state_q != IDLE) | field_done | trl_req | push_q | trl_ack_q | slot_done_q;

  jd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Admit the next symbol
  // A symbol is admitted only when its v word has arrived, its output word has room counting every
  // word in flight, and the decisions it needs will be visible when its second half reaches the
  // select, because the tap reads that follow cannot be held.
  assign v_ready = fetch_code_q[0] | (v_count_q != v_alloc_q);
  assign room = ({1'b0, fill} + {1'b0, pending_q}) < 6'(OUT_DEPTH);
  assign word_room = ~code_mask[fetch_code_q] | room;
  assign start = (state_q == SLOT) & ~fetch_done_q & ~fetch_half_q & (gap_q == '0) & v_ready & word_room;
  assign fetch = start | fetch_half_q;
  assign v_alloc = start & ~fetch_code_q[0];

  // Read eight taps a cycle
  assign fb_en = {4{fetch}};

  for (genvar m = 0; m < 4; m++) begin : g_fb_addr
    assign fb_addr[m] = 9'(BBASE) + {4'd0, fetch_code_q, fetch_half_q};
  end

  // Step through codes, blocks and fields
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_field_q <= 1'b0;
      fetch_block_q <= 5'(LAST_BLOCK);
      fetch_code_q <= 4'd0;
      fetch_half_q <= 1'b0;
      fetch_done_q <= 1'b0;
      gap_q <= '0;
    end else if (state_q == IDLE) begin
      fetch_field_q <= 1'b0;
      fetch_block_q <= 5'(LAST_BLOCK);
      fetch_code_q <= 4'd0;
      fetch_half_q <= 1'b0;
      fetch_done_q <= 1'b0;
      gap_q <= '0;
    end else if (fetch) begin
      fetch_half_q <= ~fetch_half_q;
      if (fetch_half_q) begin
        fetch_code_q <= fetch_code_q + 4'd1;
      end
      if (fetch_half_q && fetch_code_q == 4'd15) begin
        gap_q <= GAP_BITS'(BLOCK_GAP);
        if (fetch_block_q == 5'd0) begin
          fetch_block_q <= 5'(LAST_BLOCK);
          fetch_field_q <= 1'b1;
          fetch_done_q <= fetch_field_q;
        end else begin
          fetch_block_q <= fetch_block_q - 5'd1;
        end
      end
    end else if (gap_q != '0) begin
      gap_q <= gap_q - 1'b1;
    end
  end

  // Request v words ahead
  // Field 1 lies in the response bank, complete when the slot starts. Field 2 lies in gen0, and block n
  // may be read once 22 - n blocks have been marked, since output2 writes them from block 21 down.
  assign request_field_ready = ~request_field_q | (({1'b0, blocks_ready_q} + {1'b0, request_block_q}) > 6'd21);
  assign v_used = 3'(v_count_q) + 3'(return_q[0]) + 3'(return_q[1]) + 3'(return_q[2]);
  assign v_space = v_used < 3'(V_DEPTH);
  assign rsp_en = (state_q == SLOT) & ~request_done_q & ~request_field_q & v_space;
  assign gen_en = (state_q == SLOT) & ~request_done_q & request_field_q & request_field_ready & v_space;
  assign v_addr = (request_field_q ? 9'(VBASE_1) : 9'(VBASE_0)) + {1'b0, request_block_q, request_word_q};
  assign granted = (rsp_en & rsp_gnt) | (gen_en & gen_gnt);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_field_q <= 1'b0;
      request_block_q <= 5'(LAST_BLOCK);
      request_word_q <= 3'd0;
      request_done_q <= 1'b0;
      return_q <= 3'd0;
      return_gen_q <= 3'd0;
    end else begin
      return_q <= {return_q[1:0], granted};
      return_gen_q <= {return_gen_q[1:0], gen_en & gen_gnt};
      if (state_q == IDLE) begin
        request_field_q <= 1'b0;
        request_block_q <= 5'(LAST_BLOCK);
        request_word_q <= 3'd0;
        request_done_q <= 1'b0;
      end else if (granted) begin
        request_word_q <= request_word_q + 3'd1;
        if (request_word_q == 3'd7) begin
          if (request_block_q == 5'd0) begin
            request_block_q <= 5'(LAST_BLOCK);
            request_field_q <= 1'b1;
            request_done_q <= request_field_q;
          end else begin
            request_block_q <= request_block_q - 5'd1;
          end
        end
      end
    end
  end

  // Hold returned v words until both codes have used them
  assign v_pop = tag_q[5].valid & ~tag_q[5].half & tag_q[5].code[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_count_q <= 2'd0;
      v_alloc_q <= 2'd0;
      v_write_q <= 3'b001;
      v_read_q <= 3'b001;
    end else begin
      v_count_q <= v_count_q + 2'(return_q[2]) - 2'(v_pop);
      v_alloc_q <= v_alloc_q + 2'(v_alloc) - 2'(v_pop);
      if (return_q[2]) begin
        v_write_q <= {v_write_q[1:0], v_write_q[2]};
      end
      if (v_pop) begin
        v_read_q <= {v_read_q[1:0], v_read_q[2]};
      end
    end
  end

  for (genvar e = 0; e < V_DEPTH; e++) begin : g_v_word
    always_ff @(posedge gated_clk) begin
      if (return_q[2] && v_write_q[e]) begin
        v_word_q[e] <= return_gen_q[2] ? gen_rdata : rsp_rdata;
      end
    end
  end

  // Carry the symbol tags down the pipeline
  // Stage 3 meets the tap words, stage 4 selects, stage 5 adds and stage 6 slices, so a decision is
  // visible three cycles after the select that used the last decision of the block before.
  assign fetch_tag.valid = fetch;
  assign fetch_tag.half = fetch_half_q;
  assign fetch_tag.code = fetch_code_q;
  assign fetch_tag.block = fetch_block_q;
  assign fetch_tag.field = fetch_field_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[5:1], fetch_tag};
    end
  end

  assign pipe_empty = ~(tag_q[1].valid | tag_q[2].valid | tag_q[3].valid | tag_q[4].valid | tag_q[5].valid | tag_q[6].valid);

  // Zero inactive taps and form their triples
  // Taps of masked codes and every tap of a field's first block are zeroed, so that the decisions
  // they meet need no zero value.
  logic [15:0] tap_re_q [8];
  logic [15:0] tap_im_q [8];
  logic [17:0] tap_re3_q [8];
  logic [17:0] tap_im3_q [8];
  logic [7:0]  tap_active;
  logic        first_block;
  logic [3:0]  read_select_q;

  assign first_block = tag_q[3].block == 5'(LAST_BLOCK);
  assign tap_active = (tag_q[3].half ? code_mask[15:8] : code_mask[7:0]) & {8{~first_block}};

  for (genvar t = 0; t < 8; t++) begin : g_tap
    logic [15:0] tap_re;
    logic [15:0] tap_im;
    logic [17:0] tap_re3;
    logic [17:0] tap_im3;

    assign tap_re = fb_rdata[t/2][32*(t%2) +: 16] & {16{tap_active[t]}};
    assign tap_im = fb_rdata[t/2][32*(t%2)+16 +: 16] & {16{tap_active[t]}};

    jd_feedback_triple u_triple_re (
      .value  (tap_re),
      .triple (tap_re3)
    );

    jd_feedback_triple u_triple_im (
      .value  (tap_im),
      .triple (tap_im3)
    );

    always_ff @(posedge gated_clk) begin
      tap_re_q[t] <= tap_re;
      tap_im_q[t] <= tap_im;
      tap_re3_q[t] <= tap_re3;
      tap_im3_q[t] <= tap_im3;
    end
  end

  // Pick the decision bank and half for the select
  // Block n reads the bank that block n+1 wrote, which is the bank of the other parity.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_q <= 4'd0;
    end else begin
      read_select_q[0] <= tag_q[3].block[0] & ~tag_q[3].half;
      read_select_q[1] <= tag_q[3].block[0] & tag_q[3].half;
      read_select_q[2] <= ~tag_q[3].block[0] & ~tag_q[3].half;
      read_select_q[3] <= ~tag_q[3].block[0] & tag_q[3].half;
    end
  end

  // Select and compress 16 terms per component
  decision_t decision_q [2][16];

  logic [15:0][ROW-1:0] rows_re;
  logic [15:0][ROW-1:0] rows_im;
  logic [15:0]          corrections_re;
  logic [15:0]          corrections_im;
  logic [1:0][ROW-1:0]  partial_re;
  logic [1:0][ROW-1:0]  partial_im;
  logic [1:0][ROW-1:0]  partial_re_q;
  logic [1:0][ROW-1:0]  partial_im_q;
  logic [1:0]           late_re_q;
  logic [1:0]           late_im_q;

  for (genvar t = 0; t < 8; t++) begin : g_term
    logic [17:0] row_rr;
    logic [17:0] row_ii;
    logic [17:0] row_ri;
    logic [17:0] row_ir;
    decision_t   tap_decision;

    assign tap_decision = ({4{read_select_q[0]}} & decision_q[0][t])
                        | ({4{read_select_q[1]}} & decision_q[0][t+8])
                        | ({4{read_select_q[2]}} & decision_q[1][t])
                        | ({4{read_select_q[3]}} & decision_q[1][t+8]);

    // Real part takes -Br.dr + Bi.di
    jd_feedback_term u_term_rr (
      .value      (tap_re_q[t]),
      .triple     (tap_re3_q[t]),
      .three      (tap_decision.re_three),
      .negate     (~tap_decision.re_negative),
      .row        (row_rr),
      .correction (corrections_re[2*t])
    );

    jd_feedback_term u_term_ii (
      .value      (tap_im_q[t]),
      .triple     (tap_im3_q[t]),
      .three      (tap_decision.im_three),
      .negate     (tap_decision.im_negative),
      .row        (row_ii),
      .correction (corrections_re[2*t+1])
    );

    // Imaginary part takes -Br.di - Bi.dr
    jd_feedback_term u_term_ri (
      .value      (tap_re_q[t]),
      .triple     (tap_re3_q[t]),
      .three      (tap_decision.im_three),
      .negate     (~tap_decision.im_negative),
      .row        (row_ri),
      .correction (corrections_im[2*t])
    );

    jd_feedback_term u_term_ir (
      .value      (tap_im_q[t]),
      .triple     (tap_im3_q[t]),
      .three      (tap_decision.re_three),
      .negate     (~tap_decision.re_negative),
      .row        (row_ir),
      .correction (corrections_im[2*t+1])
    );

    assign rows_re[2*t] = ROW'(row_rr);
    assign rows_re[2*t+1] = ROW'(row_ii);
    assign rows_im[2*t] = ROW'(row_ri);
    assign rows_im[2*t+1] = ROW'(row_ir);
  end

  jd_feedback_compress #(.WIDTH(ROW)) u_compress_re (
    .rows        (rows_re),
    .corrections (corrections_re[13:0]),
    .partial     (partial_re)
  );

  jd_feedback_compress #(.WIDTH(ROW)) u_compress_im (
    .rows        (rows_im),
    .corrections (corrections_im[13:0]),
    .partial     (partial_im)
  );

  always_ff @(posedge gated_clk) begin
    partial_re_q <= partial_re;
    partial_im_q <= partial_im;
    late_re_q <= corrections_re[15:14];
    late_im_q <= corrections_im[15:14];
  end

  // Add v or the first half's total
  logic [63:0]       v_word;
  logic [31:0]       v_value;
  logic [V_HIGH-1:0] v_high_re;
  logic [V_HIGH-1:0] v_high_im;
  logic [TOTAL-1:0]  total_re;
  logic [TOTAL-1:0]  total_im;
  logic [TOTAL-1:0]  total_re_q;
  logic [TOTAL-1:0]  total_im_q;

  always_comb begin
    v_word = '0;
    for (int e = 0; e < V_DEPTH; e++) begin
      v_word = v_word | ({64{v_read_q[e]}} & v_word_q[e]);
    end
  end

  assign v_value = tag_q[5].code[0] ? v_word[63:32] : v_word[31:0];
  assign v_high_re = {{(V_HIGH-16){v_value[15]}}, v_value[15:0]} + V_BIAS;
  assign v_high_im = {{(V_HIGH-16){v_value[31]}}, v_value[31:16]} + V_BIAS;

  jd_feedback_merge #(.WIDTH(TOTAL), .ROW(ROW)) u_merge_re (
    .partial     (partial_re_q),
    .corrections (late_re_q),
    .second_half (tag_q[5].half),
    .v_row       ({v_high_re, ROUND_LOW}),
    .saved       (total_re_q),
    .total       (total_re)
  );

  jd_feedback_merge #(.WIDTH(TOTAL), .ROW(ROW)) u_merge_im (
    .partial     (partial_im_q),
    .corrections (late_im_q),
    .second_half (tag_q[5].half),
    .v_row       ({v_high_im, ROUND_LOW}),
    .saved       (total_im_q),
    .total       (total_im)
  );

  always_ff @(posedge gated_clk) begin
    total_re_q <= total_re;
    total_im_q <= total_im;
  end

  // Slice and saturate
  decision_t   decision;
  logic        qam;
  logic [10:0] soft_re;
  logic [10:0] soft_im;
  logic [31:0] symbol_word;
  logic        symbol_write;
  logic        symbol_push;

  assign qam = mod_mask[tag_q[6].code];
  assign decision.re_negative = total_re_q[TOTAL-1];
  assign decision.im_negative = total_im_q[TOTAL-1];
  assign decision.re_three = qam & (total_re_q[TOTAL-1] ? ~(&total_re_q[TOTAL-2:SLICE_LSB]) : (|total_re_q[TOTAL-2:SLICE_LSB]));
  assign decision.im_three = qam & (total_im_q[TOTAL-1] ? ~(&total_im_q[TOTAL-2:SLICE_LSB]) : (|total_im_q[TOTAL-2:SLICE_LSB]));

  jd_feedback_saturate #(.WIDTH(TOTAL-SOFT_LSB)) u_saturate_re (
    .value     (total_re_q[TOTAL-1:SOFT_LSB]),
    .saturated (soft_re)
  );

  jd_feedback_saturate #(.WIDTH(TOTAL-SOFT_LSB)) u_saturate_im (
    .value     (total_im_q[TOTAL-1:SOFT_LSB]),
    .saturated (soft_im)
  );

  assign symbol_word = {tag_q[6].code, tag_q[6].field, tag_q[6].block, soft_re, soft_im};
  assign symbol_write = tag_q[6].valid & tag_q[6].half;
  assign symbol_push = symbol_write & code_mask[tag_q[6].code];

  // Store the decisions of the block by parity
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 16; k++) begin
          decision_q[b][k] <= '0;
        end
      end
    end else if (symbol_write) begin
      decision_q[tag_q[6].block[0]][tag_q[6].code] <= decision;
    end
  end

  // Push symbols and trailers
  // Every push is counted in pending from its commit until the cycle it leaves, so fill plus pending
  // bounds the output buffer.
  assign slot_commit = (state_q == SLOT) & fetch_done_q & pipe_empty & (pending_q == 5'd0) & room;
  assign drop_commit = (state_q == IDLE) & trl_req & ~trl_ack_q & ~push_q & room;
  assign commit = (start & code_mask[fetch_code_q]) | slot_commit | drop_commit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      push_last_q <= 1'b0;
      pending_q <= 5'd0;
    end else begin
      push_q <= symbol_push | slot_commit | drop_commit;
      push_last_q <= slot_commit | drop_commit;
      pending_q <= pending_q + 5'(commit) - 5'(push_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_commit) begin
      push_data_q <= trailer_word;
    end else if (drop_commit) begin
      push_data_q <= trl_word;
    end else if (symbol_push) begin
      push_data_q <= symbol_word;
    end
  end

  assign push = push_q;
  assign push_data = push_data_q;
  assign push_last = push_last_q;

  // Run the slot
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      free_q <= 1'b1;
      slot_done_q <= 1'b0;
      trl_ack_q <= 1'b0;
      blocks_ready_q <= 5'd0;
    end else begin
      slot_done_q <= 1'b0;
      trl_ack_q <= drop_commit;
      if (v_block) begin
        blocks_ready_q <= blocks_ready_q + 5'd1;
      end
      case (state_q)
        IDLE: begin
          if (field_done) begin
            state_q <= SLOT;
            free_q <= 1'b0;
          end
        end
        SLOT: begin
          if (slot_commit) begin
            state_q <= TRAILER;
          end
        end
        default: begin
          state_q <= IDLE;
          free_q <= 1'b1;
          slot_done_q <= 1'b1;
          blocks_ready_q <= 5'd0;
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;
  assign slot_done = slot_done_q;
  assign trl_ack = trl_ack_q;
  assign fb_free = free_q;
  assign rsp_free = free_q;

`ifndef SYNTHESIS
  // Check the unit in simulation
  // Checks start at the first reset, since some simulations start registers at random values
  bit checks_on = 1'b0;

  always @(negedge rst_n) begin
    checks_on <= 1'b1;
  end

  int unsigned cycle_count;
  int unsigned code15_visible [2];
  logic        start_waited;
  logic        block_held [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 0;
      start_waited <= 1'b0;
      block_held[0] <= 1'b0;
      block_held[1] <= 1'b0;
    end else if (checks_on) begin
      cycle_count <= cycle_count + 1;

      // Check the slot handshakes, buffer bounds and memory ownership
      assert (!field_done || state_q == IDLE)
        else $error("first field done while a slot is in progress");
      assert (!v_block || (state_q == SLOT && blocks_ready_q < 5'd22))
        else $error("block of the second field marked outside a slot or beyond block 0");
      assert ({1'b0, fill} + {1'b0, pending_q} <= 6'(OUT_DEPTH))
        else $error("output words in flight exceed the buffer: fill %0d pending %0d", fill, pending_q);
      assert (v_used <= 3'(V_DEPTH))
        else $error("v buffer overflow");
      assert (!v_pop || v_count_q != 2'd0)
        else $error("v buffer underflow");
      assert (!(free_q && (fb_en != 4'd0)))
        else $error("feedback bank read after release");
      assert (!(free_q && (rsp_en || gen_en)))
        else $error("v read after release");

      // Time the decision loop
      // The first decision of a block must become visible at most LOOP_LIMIT cycles after the last
      // decision of the block before it, unless the block waited for v or for room, and never sooner
      // than LOOP_CYCLES, which would mean the select read a stale decision.
      if ((state_q == SLOT) && !fetch_done_q && !fetch_half_q && (fetch_code_q == 4'd0) && (gap_q == '0) && !start) begin
        start_waited <= 1'b1;
      end
      if (start && (fetch_code_q == 4'd0)) begin
        start_waited <= 1'b0;
        block_held[fetch_block_q[0]] <= start_waited;
      end
      if (symbol_write && (tag_q[6].code == 4'd15)) begin
        code15_visible[tag_q[6].block[0]] <= cycle_count + 1;
      end
      if (symbol_write && (tag_q[6].code == 4'd0) && (tag_q[6].block != 5'(LAST_BLOCK))) begin
        assert ((cycle_count + 1 - code15_visible[~tag_q[6].block[0]]) >= LOOP_CYCLES)
          else $error("decision of block %0d read before the block before it was decided", tag_q[6].block);
        if (!block_held[tag_q[6].block[0]]) begin
          assert ((cycle_count + 1 - code15_visible[~tag_q[6].block[0]]) <= LOOP_LIMIT)
            else $error("decision loop of block %0d took %0d cycles", tag_q[6].block, cycle_count + 1 - code15_visible[~tag_q[6].block[0]]);
        end
      end
    end
  end
`endif

endmodule
