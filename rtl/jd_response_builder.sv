// Response builder

module jd_response_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic        est_first,
  input  logic        est_last,
  input  logic [63:0] est_data,

  output logic        rsp_en,
  output logic [8:0]  rsp_addr,
  output logic [63:0] rsp_wdata,

  output logic [1:0]  gen_en,
  output logic [7:0]  gen_addr,
  output logic [1:0]  gen_mask,
  output logic [63:0] gen_wdata,
  output logic [4:0]  nsh,

  output logic        mid_valid,
  input  logic        mid_ready,
  output logic        mid_buf,
  output logic [4:0]  mid_addr,
  output logic [63:0] mid_data,

  output logic        hdr_valid,
  output logic [7:0]  hdr_slot,
  input  logic        hdr_accept,
  input  logic        hdr_discard,
  input  logic        acc_buf,
  input  logic [15:0] acc_code_mask,
  input  logic [31:0] acc_scramble,

  output logic        build_end,
  output logic        build_ok,
  input  logic        build_ack
);

  localparam int WIDTH = 21;
  localparam int COLUMNS = 4;
  localparam int RING = 16 + COLUMNS;
  localparam logic [8:0] TAP_WORDS = 9'd256;
  localparam logic [8:0] SET_WORDS = 9'd288;
  localparam logic signed [WIDTH-1:0] MAX_VALUE = 2047;
  localparam logic signed [WIDTH-1:0] MIN_VALUE = -2048;
  localparam int ENERGY = 29;
  localparam int SQUARE = 23;
  localparam int NSH_BASE = 15;

  typedef enum logic [1:0] {
    SEEK,
    HEADER,
    LOAD,
    CLOSE
  } port_t;

  typedef enum logic [1:0] {
    E_IDLE,
    E_FILL,
    E_RUN,
    E_ZERO
  } engine_t;

  port_t           state;
  engine_t         engine;
  logic            in_valid;
  logic            in_first;
  logic            in_last;
  logic [63:0]     in_data;
  logic            accept;
  logic            take;
  logic            in_valid_next;
  logic [8:0]      word_index;
  logic            all_words;
  logic [15:0]     code_mask;
  logic [31:0]     scramble;
  logic            is_tap;
  logic            bad_word;
  logic            tap_lo;
  logic            tap_hi;
  logic            mid_take;
  logic            set_done;
  logic [4:0]      group;
  logic [3:0]      taps;
  logic [6:0]      step;
  logic            group_active;
  logic            ring_shift;
  logic            ring_clk;
  logic            sum_clk;
  logic [31:0]     ring [RING];
  logic [31:0]     tap_in;
  logic [6:0]      step_next;
  logic [3:0]      q_next;
  logic            parity_next;
  logic [1:0]      chip_phase_next;
  logic signed [6:0] tap_index;
  logic [1:0]      chip_phase;
  logic [COLUMNS-1:0] term_valid;
  logic            block_start;
  logic signed [WIDTH-1:0] sum_re [COLUMNS];
  logic signed [WIDTH-1:0] sum_im [COLUMNS];
  logic            set_word;
  logic            block_done;
  logic [8:0]      block_addr;
  logic            zero_now;
  logic [11:0]     value_re [COLUMNS];
  logic [11:0]     value_im [COLUMNS];
  logic            value_busy;
  logic [2:0]      value_step;
  logic            value_shift;
  logic            gen_bank;
  logic            code_first;
  logic            code_last;
  logic [11:0]     square_operand;
  logic [SQUARE-1:0] square_sum_next;
  logic [SQUARE-1:0] square_carry_next;
  logic            square_valid;
  logic            square_first;
  logic            square_last;
  logic [SQUARE-1:0] square_sum;
  logic [SQUARE-1:0] square_carry;
  logic [ENERGY-1:0] energy_start;
  logic [ENERGY-1:0] energy_add_x;
  logic [ENERGY-1:0] energy_add_y;
  logic [ENERGY-1:0] energy_next;
  logic [ENERGY-1:0] energy;
  logic [ENERGY-1:NSH_BASE] energy_bits;
  logic [ENERGY-1:NSH_BASE] energy_bits_next;
  logic            draining;

  // Round to 12 significant bits
  function automatic logic [11:0] scale(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] shifted;
    shifted = (value + WIDTH'(8)) >>> 4;
    if (shifted > MAX_VALUE) begin
      scale = 12'h7ff;
    end else if (shifted < MIN_VALUE) begin
      scale = 12'h800;
    end else begin
      scale = shifted[11:0];
    end
  endfunction

  // Add three rows in carry-save form
  function automatic logic [1:0][SQUARE-1:0] csa(
    input logic [SQUARE-1:0] x,
    input logic [SQUARE-1:0] y,
    input logic [SQUARE-1:0] z
  );
    logic [SQUARE-1:0] half;
    half = x ^ y;
    return {((x & y) | (z & half)) << 1, half ^ z};
  endfunction

  // Square a 12-bit value in carry-save form
  // A negative x gives u = ~x = |x| - 1, so x^2 = u^2 + 2u + 1. The square u^2 is the sum of u_i at
  // weight 2i and of u_i u_j at weight i + j + 1 for i < j. Every row is positive and x^2 is at most 2^22,
  // so no carry leaves the top column.
  function automatic logic [1:0][SQUARE-1:0] square_rows(input logic [11:0] x);
    logic [10:0]              u;
    logic [SQUARE-1:0]        row;
    logic [SQUARE-1:0]        rows [12];
    logic [7:0][SQUARE-1:0]   l1;
    logic [5:0][SQUARE-1:0]   l2;
    logic [3:0][SQUARE-1:0]   l3;
    logic [2:0][SQUARE-1:0]   l4;
    u = x[10:0] ^ {11{x[11]}};
    for (int i = 0; i < 11; i++) begin
      row = '0;
      row[2*i] = u[i];
      for (int j = i + 1; j < 11; j++) begin
        row[i+j+1] = u[i] & u[j];
      end
      rows[i] = row;
    end
    rows[11] = SQUARE'({u & {11{x[11]}}, x[11]});
    l1[1:0] = csa(rows[0], rows[1], rows[2]);
    l1[3:2] = csa(rows[3], rows[4], rows[5]);
    l1[5:4] = csa(rows[6], rows[7], rows[8]);
    l1[7:6] = csa(rows[9], rows[10], rows[11]);
    l2[1:0] = csa(l1[0], l1[1], l1[2]);
    l2[3:2] = csa(l1[3], l1[4], l1[5]);
    l2[5:4] = l1[7:6];
    l3[1:0] = csa(l2[0], l2[1], l2[2]);
    l3[3:2] = csa(l2[3], l2[4], l2[5]);
    l4[1:0] = csa(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];
    return csa(l4[0], l4[1], l4[2]);
  endfunction

  // Add a tap turned by a code chip
  // A negated tap is added as its complement with a carry in, so one adder does the whole step.
  function automatic logic signed [WIDTH-1:0] rotate_add(
    input logic signed [WIDTH-1:0] base,
    input logic [15:0]           own,
    input logic [15:0]           other,
    input logic                  swap,
    input logic                  negate,
    input logic                  valid
  );
    logic signed [WIDTH-1:0] operand;
    logic                  invert;
    invert = valid & negate;
    operand = valid ? WIDTH'($signed(swap ? other : own)) : '0;
    rotate_add = base + (operand ^ {WIDTH{invert}}) + WIDTH'(invert);
  endfunction

  // Register the estimate word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      if (accept) begin
        in_first <= est_first;
        in_last <= est_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= est_data;
    end
  end

  assign accept = est_valid & est_ready;
  assign in_valid_next = accept | (in_valid & ~take);

  // Keep ready registered
  // A word whose low tap went into the ring this cycle leaves next cycle, so ready can rise already.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= ~in_valid_next | tap_lo;
    end
  end

  // Classify the word in the set
  assign is_tap = word_index <= TAP_WORDS;
  assign set_word = (state == LOAD) & in_valid & ~all_words;
  assign bad_word = set_word & (in_first | (in_last != (word_index == SET_WORDS)));

  assign tap_lo = set_word & ~bad_word & is_tap & (engine == E_FILL) & ~taps[0];
  assign tap_hi = set_word & ~bad_word & is_tap & (engine == E_FILL) & taps[0];

  assign mid_valid = set_word & ~bad_word & ~is_tap;
  assign mid_take = mid_valid & mid_ready;
  assign mid_data = in_data;
  assign mid_addr = word_index[4:0] - 5'd1;

  // Consume the word
  always_comb begin
    case (state)
      SEEK:    take = in_valid & ~in_first;
      HEADER:  take = hdr_accept | hdr_discard;
      LOAD:    take = tap_hi | mid_take | (bad_word & ~in_first);
      default: take = 1'b0;
    endcase
  end

  assign hdr_valid = state == HEADER;
  assign hdr_slot = in_data[7:0];

  assign set_done = all_words & (engine == E_IDLE) & ~draining;

  assign build_end = state == CLOSE;

  // Follow the set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEK;
      word_index <= '0;
      all_words <= 1'b0;
      build_ok <= 1'b0;
    end else begin
      case (state)
        SEEK: begin
          if (in_valid & in_first) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (hdr_accept) begin
            state <= LOAD;
            word_index <= 9'd1;
            all_words <= 1'b0;
          end else if (hdr_discard) begin
            state <= SEEK;
          end
        end
        LOAD: begin
          if (bad_word) begin
            state <= CLOSE;
            build_ok <= 1'b0;
          end else if (set_done) begin
            state <= CLOSE;
            build_ok <= 1'b1;
          end
          if (take) begin
            word_index <= word_index + 9'd1;
          end
          if (mid_take & (word_index == SET_WORDS)) begin
            all_words <= 1'b1;
          end
        end
        default: begin
          if (build_ack) begin
            state <= SEEK;
          end
        end
      endcase
    end
  end

  // Latch the slot's set-up
  always_ff @(posedge clk) begin
    if (hdr_accept) begin
      mid_buf <= acc_buf;
      code_mask <= acc_code_mask;
      scramble <= acc_scramble;
    end
  end

  // Sequence the code groups
  assign group_active = code_mask[group[4:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= E_IDLE;
      group <= '0;
      taps <= '0;
      step <= '0;
    end else if (hdr_accept) begin
      engine <= E_FILL;
      group <= '0;
      taps <= '0;
    end else if (bad_word) begin
      engine <= E_IDLE;
    end else begin
      case (engine)
        E_FILL: begin
          if (tap_lo | tap_hi) begin
            taps <= taps + 4'd1;
          end
          if (tap_hi & (taps == 4'd15) & group_active) begin
            engine <= E_RUN;
            step <= '0;
          end else if (tap_hi & (taps == 4'd15)) begin
            engine <= E_ZERO;
            step <= '0;
          end
        end
        E_RUN, E_ZERO: begin
          step <= step + 7'd1;
          if ((engine == E_RUN) ? (step == 7'd127) : (step[4:0] == 5'd31)) begin
            group <= group + 5'd1;
            if (group == 5'd31) begin
              engine <= E_IDLE;
            end else begin
              engine <= E_FILL;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Gate the ring clock
  assign ring_shift = tap_lo | tap_hi | (engine == E_RUN);

  jd_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_shift),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Shift taps in and rotate them
  // Taps enter at position 0, so tap l sits at 15 - l after a group and moves up by one each
  // cycle. Outputs 4m to 4m+3 are built in 16 cycles, block m = 7 first, and in cycle j output
  // 4m + i takes tap 4m + i - 15 + j, which always sits at position 2 - i modulo the ring length.
  assign tap_in = taps[0] ? in_data[63:32] : in_data[31:0];

  always_ff @(posedge ring_clk) begin
    ring[0] <= (engine == E_RUN) ? ring[RING-1] : tap_in;
    for (int i = 1; i < RING; i++) begin
      ring[i] <= ring[i-1];
    end
  end

  // Prepare the next cycle's code chip
  // Every output of the block uses chip 15 - j in cycle j.
  assign step_next = (engine == E_RUN) ? step + 7'd1 : 7'd0;
  assign q_next = ~step_next[3:0];
  assign parity_next = ^(group[4:1] & q_next);
  assign chip_phase_next = scramble[{q_next, 1'b0} +: 2] + {parity_next, 1'b0};
  assign tap_index = 7'(signed'({1'b0, ~step_next[6:4], 2'b00})) - 7'sd15 + 7'(signed'({1'b0, step_next[3:0]}));

  always_ff @(posedge clk) begin
    chip_phase <= chip_phase_next;
    for (int i = 0; i < COLUMNS; i++) begin
      term_valid[i] <= (tap_index + 7'(i) >= 0) & (tap_index + 7'(i) <= 7'sd15);
    end
  end

  // Accumulate the block
  assign block_start = step[3:0] == 4'd0;

  jd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (engine == E_RUN),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      sum_re[i] <= rotate_add(block_start ? '0 : sum_re[i], ring[(RING + 2 - i) % RING][15:0],
                              ring[(RING + 2 - i) % RING][31:16], chip_phase[0], ^chip_phase, term_valid[i]);
      sum_im[i] <= rotate_add(block_start ? '0 : sum_im[i], ring[(RING + 2 - i) % RING][31:16],
                              ring[(RING + 2 - i) % RING][15:0], chip_phase[0], chip_phase[1], term_valid[i]);
    end
  end

  // Mark a finished block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= (engine == E_RUN) & (step[3:0] == 4'd15) & ~bad_word;
    end
  end

  always_ff @(posedge clk) begin
    if (engine == E_RUN) begin
      block_addr <= {group, ~step[6:4], 1'b0};
    end
  end

  // Pace the block's four values
  // Each value stays at the head for two cycles, one for each square. The pair-layout copy takes it in the
  // first cycle, and the response words take the first and third values. A bad word stops the pacing, so
  // that no square of a cut set reaches the largest energy once the next header is accepted.
  assign zero_now = (engine == E_ZERO) & ~bad_word;
  assign value_shift = value_busy & value_step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_busy <= 1'b0;
      value_step <= '0;
    end else if (bad_word) begin
      value_busy <= 1'b0;
    end else if (block_done) begin
      value_busy <= 1'b1;
      value_step <= '0;
    end else if (value_busy) begin
      value_busy <= value_step != 3'd7;
      value_step <= value_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (block_done) begin
        value_re[i] <= scale(sum_re[i]);
        value_im[i] <= scale(sum_im[i]);
      end else if (zero_now) begin
        value_re[i] <= '0;
        value_im[i] <= '0;
      end else if (value_shift) begin
        value_re[i] <= value_re[(i + 1) % COLUMNS];
        value_im[i] <= value_im[(i + 1) % COLUMNS];
      end
    end
  end

  // Write responses and zero words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_en <= 1'b0;
    end else begin
      rsp_en <= block_done | (value_shift & (value_step == 3'd3)) | (zero_now & ~step[4]);
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      rsp_addr <= block_addr;
    end else if (value_shift & (value_step == 3'd3)) begin
      rsp_addr <= rsp_addr + 9'd1;
    end else if (zero_now) begin
      rsp_addr <= {group, ~step[3:0]};
    end
  end

  assign rsp_wdata = {value_im[1], 4'h0, value_re[1], 4'h0, value_im[0], 4'h0, value_re[0], 4'h0};

  // Write the pair-layout copy of the responses
  // Value r = 32a + chip of code c goes to half c[0] of word 4r + c[3:2] in gen0 for c[1] = 0 and in gen1
  // otherwise. A masked group writes its 32 zero values one per cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_en <= '0;
    end else if (block_done) begin
      gen_en <= {block_addr[6], ~block_addr[6]};
    end else if (zero_now) begin
      gen_en <= {group[2], ~group[2]};
    end else if (value_shift & (value_step != 3'd7)) begin
      gen_en <= {gen_bank, ~gen_bank};
    end else begin
      gen_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      gen_bank <= block_addr[6];
      gen_addr <= {block_addr[4], block_addr[3:1], 2'b00, block_addr[8:7]};
      gen_mask <= {block_addr[5], ~block_addr[5]};
    end else if (zero_now) begin
      gen_bank <= group[2];
      gen_addr <= {group[0], step[4:0], group[4:3]};
      gen_mask <= {group[1], ~group[1]};
    end else if (value_shift) begin
      gen_addr[3:2] <= gen_addr[3:2] + 2'd1;
    end
  end

  assign gen_wdata = {2{value_im[0], 4'h0, value_re[0], 4'h0}};

  // Square the values
  // Chip 31 of every group is zero, since no tap reaches it, so adding its square leaves each sum exact.
  always_ff @(posedge clk) begin
    if (block_done) begin
      code_first <= (block_addr[4] == 1'b0) & (block_addr[3:1] == 3'd7);
      code_last <= (block_addr[4] == 1'b1) & (block_addr[3:1] == 3'd0);
    end
  end

  assign square_operand = value_step[0] ? value_im[0] : value_re[0];
  assign {square_carry_next, square_sum_next} = square_rows(square_operand);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= value_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (value_busy) begin
      square_sum <= square_sum_next;
      square_carry <= square_carry_next;
      square_first <= code_first & (value_step == 3'd0);
      square_last <= code_last & (value_step == 3'd7);
    end
  end

  // Add the square's two rows to the running sum
  // The adder is a module of its own, so that synthesis keeps its prefix carry network.
  assign energy_start = square_first ? '0 : energy;
  assign energy_add_x = energy_start ^ ENERGY'(square_sum) ^ ENERGY'(square_carry);
  assign energy_add_y = ((energy_start & ENERGY'(square_sum)) |
                         (ENERGY'(square_carry) & (energy_start ^ ENERGY'(square_sum)))) << 1;

  jd_feedback_adder #(
    .WIDTH (ENERGY)
  ) u_energy_adder (
    .a        (energy_add_x),
    .b        (energy_add_y),
    .carry_in (1'b0),
    .sum      (energy_next)
  );

  always_ff @(posedge clk) begin
    if (square_valid) begin
      energy <= energy_next;
    end
  end

  // Derive NSH from the largest energy
  // NSH = max(1, bitlength(largest energy) - 14). The bit length of the largest of several values is that of
  // their OR, so no comparison is needed, and only bits 15 and up move NSH above 1.
  assign energy_bits_next = energy_bits | energy_next[ENERGY-1:NSH_BASE];

  always_ff @(posedge clk) begin
    if (hdr_accept) begin
      energy_bits <= '0;
      nsh <= 5'd1;
    end else if (square_valid & square_last & (state == LOAD)) begin
      energy_bits <= energy_bits_next;
      nsh <= 5'd1;
      for (int bit_index = NSH_BASE; bit_index < ENERGY; bit_index++) begin
        if (energy_bits_next[bit_index]) begin
          nsh <= 5'(bit_index - 13);
        end
      end
    end
  end

  // Hold the end of the build until every write has been issued
  // The last square of the last active code sets NSH at the edge that ends the build.
  assign draining = block_done | value_busy | (square_valid & ~square_last);

endmodule
