// Slot scheduler

module jd_scheduler #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_load,
  input  logic [15:0] set_code_mask,
  input  logic [15:0] set_mod_mask,
  input  logic [15:0] set_noise,
  input  logic [31:0] set_scramble,
  input  logic [7:0]  set_first_slot,

  output logic        ev_slot_done,
  output logic [7:0]  ev_done_slot,
  output logic        ev_drop,
  output logic        ev_drop_second,
  output logic        ev_drop_noset,
  output logic        ev_pivot,
  output logic [15:0] ev_pivot_codes,
  output logic        ev_est_discard,
  output logic        ev_set_taken,
  output logic        core_set_valid,

  output logic        offer_valid,
  output logic        offer_buf,
  output logic        offer_reuse,
  output logic        stop_fill,
  output logic        stop_buf,
  input  logic        slot_start,
  input  logic        slot_drop_old,
  input  logic        slot_drop_new,
  input  logic        slot_orphan,
  input  logic        slot_full,
  input  logic        slot_buf,
  input  logic [7:0]  slot_number,

  input  logic        hdr_valid,
  input  logic [7:0]  hdr_slot,
  output logic        hdr_accept,
  output logic        hdr_discard,
  output logic        acc_buf,
  output logic [15:0] acc_code_mask,
  output logic [31:0] acc_scramble,
  input  logic        build_end,
  input  logic        build_ok,
  output logic        build_ack,

  output logic        lane_start,
  output logic        lane_smp_buf,
  output logic [15:0] lane_code_mask,
  output logic [15:0] lane_noise,
  input  logic        lane_busy,
  input  logic        lane_done,
  input  logic [15:0] lane_pivot_codes,

  output logic [15:0] fb_code_mask,
  output logic [15:0] fb_mod_mask,
  output logic [31:0] fb_trailer_word,
  input  logic        fb_busy,
  input  logic        fb_slot_done,
  input  logic        fb_free,
  input  logic        fb_rsp_free,
  output logic        trl_req,
  output logic [31:0] trl_word,
  input  logic        trl_ack,

  output logic [1:0]  own_smp_lanes,
  output logic        own_rsp_builder
);

  localparam int POINTER = $clog2(DEPTH);

  typedef enum logic [1:0] {
    B_FREE,
    B_FILLING,
    B_FULL,
    B_DETECT
  } buffer_t;

  typedef enum logic [2:0] {
    A_IDLE,
    A_BUILD,
    A_BUILT,
    A_LANES,
    A_FEEDBACK
  } active_t;

  // Sample buffers
  buffer_t          buf_state [2];
  logic [7:0]       buf_slot [2];
  logic [POINTER-1:0]   buf_entry [2];
  logic             older_buf;
  logic [1:0]       live;
  logic [1:0]       free;
  logic [1:0]       needs_set;
  logic [1:0]       waiting;

  // Slot holding the response buffer
  active_t          active;
  logic             active_void;
  logic             active_buf;
  logic [7:0]       active_slot;
  logic [15:0]      active_code;
  logic [15:0]      active_mod;
  logic [15:0]      active_noise;
  logic             active_taken;
  logic             active_pivot;
  logic             active_has_set;

  // Slot order for symbols and trailers
  logic             order_dropped [DEPTH];
  logic             order_noset [DEPTH];
  logic             order_badset [DEPTH];
  logic [7:0]       order_slot [DEPTH];
  logic [POINTER-1:0]   head;
  logic [POINTER-1:0]   tail;
  logic [POINTER:0]     count;
  logic             room_one;
  logic             room_two;
  logic             head_dropped;

  // Set-up
  logic             pending_valid;
  logic [15:0]      pending_code;
  logic [15:0]      pending_mod;
  logic [15:0]      pending_noise;
  logic [31:0]      pending_scramble;
  logic [7:0]       pending_first;
  logic             current_valid;
  logic [15:0]      current_code;
  logic [15:0]      current_mod;
  logic [15:0]      current_noise;
  logic [31:0]      current_scramble;

  // Pairing
  logic             newest_valid;
  logic [7:0]       newest_slot;
  logic [7:0]       ahead_by;
  logic [7:0]       behind_first;
  logic [1:0]       match;
  logic             hit;
  logic             hit_buf;
  logic             other_buf;
  logic             hold;
  logic             rsp_ready;
  logic             promote;
  logic             have_set;
  logic             writer_event;
  logic             decide;
  logic             noset;
  logic             stale;
  logic             drop_other;
  logic [1:0]       wait_head;
  logic             drop_wait;
  logic             end_now;
  logic             bad_set;

  // Per-cycle actions
  logic             start_now;
  logic             reassign;
  logic             push;
  logic             push_dropped;
  logic             pop;
  logic             drop_buffer;
  logic             drop_which;
  logic             drop_noset;
  logic             drop_badset;
  logic             drop_now;
  logic             discard_now;

  // Summarize the buffers
  assign active_has_set = ((active == A_BUILD) & ~active_void) | (active == A_BUILT);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      live[b] = (buf_state[b] == B_FILLING) | (buf_state[b] == B_FULL);
      free[b] = buf_state[b] == B_FREE;
      needs_set[b] = live[b] & ~(active_has_set & (active_buf == b[0]));
      waiting[b] = (buf_state[b] == B_FULL) & needs_set[b];
    end
  end

  assign room_one = count < (POINTER+1)'(DEPTH);
  assign room_two = count < (POINTER+1)'(DEPTH - 1);

  // Offer a buffer for the next slot
  // A start keeps a second entry free, so that truncating the slot never finds the order full.
  always_comb begin
    offer_buf = 1'b0;
    offer_reuse = 1'b0;
    if (free[0]) begin
      offer_buf = 1'b0;
    end else if (free[1]) begin
      offer_buf = 1'b1;
    end else if (waiting[older_buf]) begin
      offer_buf = older_buf;
      offer_reuse = 1'b1;
    end else begin
      offer_buf = ~older_buf;
      offer_reuse = 1'b1;
    end
  end

  assign offer_valid = room_two & (free[0] | free[1] | waiting[0] | waiting[1]);

  // Pair the header with a slot
  assign writer_event = slot_start | slot_drop_new | slot_orphan | slot_full;
  assign decide = hdr_valid & ~writer_event;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      match[b] = needs_set[b] & (buf_slot[b] == hdr_slot);
    end
  end

  assign hit = match[0] | match[1];
  assign hit_buf = ~match[0];
  assign other_buf = ~hit_buf;
  assign ahead_by = hdr_slot - newest_slot;
  assign hold = ~newest_valid | ((ahead_by != 8'd0) & ~ahead_by[7]);
  assign rsp_ready = (active == A_IDLE) & fb_rsp_free;

  // Select the set-up
  assign behind_first = hdr_slot - pending_first;
  assign promote = pending_valid & (behind_first < 8'd128);
  assign have_set = current_valid | promote;

  assign hdr_accept = decide & hit & rsp_ready & have_set;
  assign noset = decide & hit & rsp_ready & ~have_set;
  assign stale = decide & ~hit & ~hold;
  assign hdr_discard = noset | stale;

  assign acc_buf = hit_buf;
  assign acc_code_mask = promote ? pending_code : current_code;
  assign acc_scramble = promote ? pending_scramble : current_scramble;

  // Drop an older slot that still waits when a newer one gets its set
  // Sets arrive in slot order, so the older slot's set is lost and it would block the order.
  assign drop_other = hdr_accept & needs_set[other_buf] & (older_buf == other_buf);

  // Take the builder's result
  assign end_now = build_end & ~writer_event;
  assign build_ack = end_now;
  assign bad_set = end_now & (active == A_BUILD) & ~build_ok;

  // Drop the slot at the head of the order when it waits for its set and a start finds fewer than two free places
  // Without two free places every later slot is dropped at its start or takes over the place of the slot that it
  // cuts, so no later header can drop the waiting slot, and it would hold every trailer behind it for ever. A
  // waiting slot behind the head is kept, since the head leaves by itself. The start's own or cut slot is dropped
  // in the same cycle, which ev_drop_second counts.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wait_head[b] = waiting[b] & (buf_entry[b] == head);
    end
  end

  assign drop_wait = (slot_start | slot_drop_new) & ~room_two & (wait_head[0] | wait_head[1]);

  // Drop a started slot from the header side, or a waiting slot at a start
  // Header decisions and builder results wait for cycles without slot events, so at most one source drops.
  assign drop_buffer = noset | drop_other | (bad_set & ~active_void) | drop_wait;
  assign drop_which = drop_wait ? wait_head[1] : (noset ? hit_buf : (drop_other ? other_buf : active_buf));
  assign drop_noset = noset;
  assign drop_badset = bad_set;
  assign stop_fill = drop_buffer & (buf_state[drop_which] == B_FILLING);
  assign stop_buf = drop_which;

  // Start detection
  // The slot must head the order, so the slot before it has left the feedback unit, and the set
  // was only taken once that unit had released rsp.
  assign start_now = (active == A_BUILT) & (buf_state[active_buf] == B_FULL) & (count != '0) & (head == buf_entry[active_buf])
                     & ~order_dropped[head] & ~lane_busy;

  // Order the slots
  assign reassign = slot_start & slot_drop_old & live[slot_buf] & (buf_state[slot_buf] == B_FILLING) & ~room_two;
  assign push_dropped = (slot_drop_new | slot_orphan) & room_one;
  assign push = (slot_start & ~reassign) | push_dropped;
  assign head_dropped = order_dropped[head];
  assign pop = (count != '0) & ((fb_slot_done & ~head_dropped) | (trl_ack & head_dropped));

  assign drop_now = (slot_start & slot_drop_old & live[slot_buf]) | slot_drop_new | slot_orphan | drop_buffer;
  assign discard_now = stale | (end_now & (active == A_BUILD) & (active_void | ~build_ok));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        order_dropped[e] <= 1'b0;
        order_noset[e] <= 1'b0;
        order_badset[e] <= 1'b0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (slot_start & slot_drop_old & live[slot_buf] & ~reassign) begin
        order_dropped[buf_entry[slot_buf]] <= 1'b1;
      end
      if (drop_buffer) begin
        order_dropped[buf_entry[drop_which]] <= 1'b1;
        order_noset[buf_entry[drop_which]] <= drop_noset;
        order_badset[buf_entry[drop_which]] <= drop_badset;
      end
      if (push) begin
        order_dropped[tail] <= push_dropped;
        order_noset[tail] <= 1'b0;
        order_badset[tail] <= 1'b0;
        tail <= tail + POINTER'(1);
      end
      if (pop) begin
        head <= head + POINTER'(1);
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_slot[tail] <= slot_number;
    end else if (reassign) begin
      order_slot[buf_entry[slot_buf]] <= slot_number;
    end
  end

  assign trl_req = (count != '0) & head_dropped;
  assign trl_word = {order_slot[head], 16'h0000, 3'b000, order_badset[head], 1'b0, order_noset[head], 2'b10};

  // Track the sample buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_state[0] <= B_FREE;
      buf_state[1] <= B_FREE;
      older_buf <= 1'b0;
      newest_valid <= 1'b0;
    end else begin
      if (drop_buffer) begin
        buf_state[drop_which] <= B_FREE;
      end
      if (slot_start) begin
        buf_state[slot_buf] <= B_FILLING;
        older_buf <= ~slot_buf;
      end
      if (slot_full & (buf_state[slot_buf] == B_FILLING)) begin
        buf_state[slot_buf] <= B_FULL;
      end
      if (start_now) begin
        buf_state[active_buf] <= B_DETECT;
      end
      if (lane_done & (active == A_LANES)) begin
        buf_state[active_buf] <= B_FREE;
      end
      if (slot_start | slot_drop_new) begin
        newest_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      buf_slot[slot_buf] <= slot_number;
      buf_entry[slot_buf] <= reassign ? buf_entry[slot_buf] : tail;
    end
    if (slot_start | slot_drop_new) begin
      newest_slot <= slot_number;
    end
  end

  // Follow the slot that holds the response buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= A_IDLE;
      active_void <= 1'b0;
      active_buf <= 1'b0;
      active_pivot <= 1'b0;
    end else begin
      case (active)
        A_IDLE: begin
          if (hdr_accept) begin
            active <= A_BUILD;
            active_void <= 1'b0;
            active_buf <= hit_buf;
            active_pivot <= 1'b0;
          end
        end
        A_BUILD: begin
          if (end_now & build_ok & ~active_void) begin
            active <= A_BUILT;
          end else if (end_now) begin
            active <= A_IDLE;
          end else if (slot_start & slot_drop_old & (slot_buf == active_buf)) begin
            active_void <= 1'b1;
          end
        end
        A_BUILT: begin
          if (start_now) begin
            active <= A_LANES;
          end else if (slot_start & slot_drop_old & (slot_buf == active_buf)) begin
            active <= A_IDLE;
          end
        end
        A_LANES: begin
          if (lane_done) begin
            active <= A_FEEDBACK;
            active_pivot <= lane_pivot_codes != 16'h0000;
          end
        end
        default: begin
          if (fb_slot_done) begin
            active <= A_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the set-up into the slot
  always_ff @(posedge clk) begin
    if (hdr_accept) begin
      active_slot <= hdr_slot;
      active_code <= promote ? pending_code : current_code;
      active_mod <= promote ? pending_mod : current_mod;
      active_noise <= promote ? pending_noise : current_noise;
      active_taken <= promote;
    end
  end

  // Keep the current and pending sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (set_load) begin
        pending_valid <= 1'b1;
      end else if (hdr_accept & promote) begin
        pending_valid <= 1'b0;
      end
      if (hdr_accept & promote) begin
        current_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_load) begin
      pending_code <= set_code_mask;
      pending_mod <= set_mod_mask;
      pending_noise <= set_noise;
      pending_scramble <= set_scramble;
      pending_first <= set_first_slot;
    end
    if (hdr_accept & promote) begin
      current_code <= pending_code;
      current_mod <= pending_mod;
      current_noise <= pending_noise;
      current_scramble <= pending_scramble;
    end
  end

  // Register the set flag for the APB synchronizer
  // At a promotion pending_valid falls as current_valid rises, so the raw OR could pulse low into the other domain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_set_valid <= 1'b0;
    end else begin
      core_set_valid <= current_valid | pending_valid;
    end
  end

  // Drive the lane array and the feedback unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
    end else begin
      lane_start <= start_now;
    end
  end

  assign lane_smp_buf = active_buf;
  assign lane_code_mask = active_code;
  assign lane_noise = active_noise;
  assign fb_code_mask = active_code;
  assign fb_mod_mask = active_mod;
  assign fb_trailer_word = {active_slot, active_code, 2'b00, active_taken, 1'b0, active_pivot, 3'b001};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      own_smp_lanes[b] = buf_state[b] == B_DETECT;
    end
  end

  assign own_rsp_builder = (active == A_IDLE) | (active == A_BUILD) | (active == A_BUILT);

  // Report events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_slot_done <= 1'b0;
      ev_drop <= 1'b0;
      ev_drop_second <= 1'b0;
      ev_drop_noset <= 1'b0;
      ev_pivot <= 1'b0;
      ev_est_discard <= 1'b0;
      ev_set_taken <= 1'b0;
    end else begin
      ev_slot_done <= fb_slot_done & (active == A_FEEDBACK);
      ev_drop <= drop_now;
      ev_drop_second <= drop_wait;
      ev_drop_noset <= drop_noset;
      ev_pivot <= lane_done & (active == A_LANES);
      ev_est_discard <= discard_now;
      ev_set_taken <= hdr_accept & promote;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_slot_done) begin
      ev_done_slot <= active_slot;
    end
    if (lane_done) begin
      ev_pivot_codes <= lane_pivot_codes;
    end
  end

`ifndef SYNTHESIS
  // Check the slot sequence
  // Checks start at the first reset, since some simulations start registers at random values
  bit checks_on = 1'b0;

  always @(negedge rst_n) begin
    checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!lane_start || (fb_free && !fb_busy))
      else $error("jd_scheduler: lane start while the feedback unit holds its banks");
      assert (!push || room_one)
      else $error("jd_scheduler: slot order overflow");
      assert (!fb_slot_done || (active == A_FEEDBACK && count != '0 && !head_dropped))
      else $error("jd_scheduler: slot done from the feedback unit with no slot in it");
      assert (!lane_done || active == A_LANES)
      else $error("jd_scheduler: lane array done with no slot in it");
      assert (!trl_ack || trl_req)
      else $error("jd_scheduler: trailer acknowledged with no request");
      assert (!end_now || active == A_BUILD)
      else $error("jd_scheduler: builder result with no set in it");
    end
  end
`endif

endmodule
