// Lane array engine

module jd_lane_array #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             smp_buf,
  input  logic [15:0]      code_mask,
  input  logic [15:0]      noise,
  input  logic [4:0]       slot_nsh,
  input  logic             fb_free,
  output logic             busy,
  output logic             done,
  output logic             field_done,
  output logic             v_block,
  output logic [15:0]      pivot_codes,
  output logic [3:0]       steps,
  output logic [4:0]       nsh,
  output logic [9:0]       mem_en,
  output logic [9:0]       mem_we,
  output logic [9:0][8:0]  mem_addr,
  output logic [9:0][63:0] mem_wdata,
  input  logic [9:0][63:0] mem_rdata
);

  // Stop elaboration for a lane count without a program
  // Some simulators only warn at elaboration, so the check also runs at time zero.
  if (LANES != 4) begin : g_lanes
    $fatal(1, "jd_lane_array: the job program is written for LANES = 4, not %0d", LANES);
`ifndef SYNTHESIS
    initial begin
      $fatal(1, "jd_lane_array: the job program is written for LANES = 4, not %0d", LANES);
    end
`endif
  end

  localparam int BANKS = 10;
  localparam int DEPTH = 9;

  // Banks that each path reaches in the job program
  // The operand selects and request registers exist only for these banks. The table check compares
  // them with the program.
  localparam logic [BANKS-1:0] VALUE_BANKS = 10'b1001110111;
  localparam logic [BANKS-1:0] X_BANKS = 10'b0010101000;
  localparam logic [BANKS-1:0] Y_BANKS = 10'b0101111100;
  localparam logic [BANKS-1:0] WRITE_BANKS = 10'b1111111100;
  localparam logic SAMPLE_READS = 1'b1;
  localparam logic [BANKS-1:0] READ_BANKS = VALUE_BANKS | X_BANKS | Y_BANKS | {8'd0, {2{SAMPLE_READS}}};

  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_COPY = 2'd2;

  localparam logic [1:0] GSEL_ALL = 2'd0;
  localparam logic [1:0] GSEL_UPPER = 2'd1;
  localparam logic [1:0] GSEL_LOWER = 2'd2;

  localparam logic [1:0] INIT_IDENT = 2'd1;
  localparam logic [1:0] INIT_MEM = 2'd2;

  localparam logic [1:0] FMT_SMP8 = 2'd1;

  localparam logic [1:0] PHASE_INIT = 2'd0;
  localparam logic [1:0] PHASE_TERM = 2'd1;
  localparam logic [1:0] PHASE_EMPTY = 2'd2;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_OPEN = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;

  // Job program
  typedef struct packed {
    logic [1:0]      kind;
    logic [6:0]      rows;
    logic [4:0]      nblk;
    logic            reverse;
    logic [1:0]      gsel;
    logic [1:0]      init;
    logic [3:0]      init_x;
    logic [3:0]      init_y;
    logic [8:0]      init_base;
    logic [3:0]      init_blk;
    logic [3:0]      init_row;
    logic [3:0]      init_grp;
    logic [5:0]      shift;
    logic            nsh;
    logic            noise;
    logic            unit;
    logic            pivot;
    logic            scale;
    logic            lzero;
    logic            r12;
    logic            drain;
    logic            pair;
    logic            split;
    logic [3:0]      pair_x;
    logic [3:0]      pair_y;
    logic [3:0]      pair_x2;
    logic [3:0]      pair_y2;
    logic [8:0]      pair_base;
    logic [3:0]      pair_blk;
    logic [3:0]      pair_row;
    logic [3:0]      pair_grp;
    logic            rowd;
    logic [3:0]      rowd_bank;
    logic [8:0]      rowd_base;
    logic [3:0]      rowd_blk;
    logic [3:0]      rowd_row;
    logic [1:0]      wspace;
    logic            fb;
    logic [1:0]      field_end;
    logic            step_end;
    logic            loop_end;
    logic [5:0]      loop_start;
    logic            copy_mode;
    logic [2:0]      sg_en;
    logic [2:0]      sg_only;
    logic [2:0][1:0] sg_lo;
    logic [2:0][1:0] sg_hi_kind;
    logic [2:0][6:0] sg_hi_n;
    logic [2:0][5:0] sg_tmod;
    logic [2:0][4:0] sg_blk;
  } op_fields_t;

  logic [5:0]       op;
  logic [1:0]       seg;
  op_fields_t       fields;
  op_fields_t       table_fields;
  logic             sg_sub;
  logic [1:0]       sa_fmt;
  logic [3:0]       sa_bank;
  logic             sa_conj;
  logic [11:0]      sa_base;
  logic [3:0]       sa_blk;
  logic [3:0]       sa_row;
  logic [3:0]       sa_grp;
  logic [3:0]       sa_low;
  logic [3:0]       sa_high;
  logic [3:0]       sb_x;
  logic [3:0]       sb_y;
  logic             sb_conj;
  logic [8:0]       sb_base;
  logic [3:0]       sb_blk;
  logic [3:0]       sb_row;
  logic [3:0]       sb_grp;
  logic [3:0]       sb_low;
  logic [3:0]       sb_high;
  logic [9:0]       ra_lo;
  logic [9:0]       ra_hi;
  logic [9:0]       rx_lo;
  logic [9:0]       rx_hi;
  logic [9:0]       ry_lo;
  logic [9:0]       ry_hi;
  logic [9:0]       ri_lo;
  logic [9:0]       ri_hi;
  logic [9:0]       rp_lo;
  logic [9:0]       rp_hi;
  logic [9:0]       rz_lo;
  logic [9:0]       rz_hi;
  logic [15:0]      c_one;
  logic [15:0]      c_floor;
  logic [11:0]      c_floor_w;
  logic [5:0]       c_scale_shift;
  logic [3:0]       c_step_cap;
  logic [3:0]       c_converged_lsb;
  logic [95:0]      op_label;

  jd_job_table u_table (
    .op              (op),
    .seg             (seg),
    .op_kind         (table_fields.kind),
    .op_rows         (table_fields.rows),
    .op_nblk         (table_fields.nblk),
    .op_reverse      (table_fields.reverse),
    .op_gsel         (table_fields.gsel),
    .op_init         (table_fields.init),
    .op_init_x       (table_fields.init_x),
    .op_init_y       (table_fields.init_y),
    .op_init_base    (table_fields.init_base),
    .op_init_blk     (table_fields.init_blk),
    .op_init_row     (table_fields.init_row),
    .op_init_grp     (table_fields.init_grp),
    .op_shift        (table_fields.shift),
    .op_nsh          (table_fields.nsh),
    .op_noise        (table_fields.noise),
    .op_unit         (table_fields.unit),
    .op_pivot        (table_fields.pivot),
    .op_scale        (table_fields.scale),
    .op_lzero        (table_fields.lzero),
    .op_norm         (),
    .op_r12          (table_fields.r12),
    .op_drain        (table_fields.drain),
    .op_pair         (table_fields.pair),
    .op_split        (table_fields.split),
    .op_pair_x       (table_fields.pair_x),
    .op_pair_y       (table_fields.pair_y),
    .op_pair_x2      (table_fields.pair_x2),
    .op_pair_y2      (table_fields.pair_y2),
    .op_pair_base    (table_fields.pair_base),
    .op_pair_blk     (table_fields.pair_blk),
    .op_pair_row     (table_fields.pair_row),
    .op_pair_grp     (table_fields.pair_grp),
    .op_rowd         (table_fields.rowd),
    .op_rowd_bank    (table_fields.rowd_bank),
    .op_rowd_base    (table_fields.rowd_base),
    .op_rowd_blk     (table_fields.rowd_blk),
    .op_rowd_row     (table_fields.rowd_row),
    .op_wspace       (table_fields.wspace),
    .op_fb           (table_fields.fb),
    .op_field_end    (table_fields.field_end),
    .op_step_end     (table_fields.step_end),
    .op_loop_end     (table_fields.loop_end),
    .op_loop_start   (table_fields.loop_start),
    .op_copy_mode    (table_fields.copy_mode),
    .sg_en           (table_fields.sg_en),
    .sg_lo           (table_fields.sg_lo),
    .sg_hi_kind      (table_fields.sg_hi_kind),
    .sg_hi_n         (table_fields.sg_hi_n),
    .sg_tmod         (table_fields.sg_tmod),
    .sg_only         (table_fields.sg_only),
    .sg_blk          (table_fields.sg_blk),
    .sg_sub          (sg_sub),
    .sa_fmt          (sa_fmt),
    .sa_bank         (sa_bank),
    .sa_conj         (sa_conj),
    .sa_base         (sa_base),
    .sa_blk          (sa_blk),
    .sa_row          (sa_row),
    .sa_grp          (sa_grp),
    .sa_low          (sa_low),
    .sa_high         (sa_high),
    .sb_x            (sb_x),
    .sb_y            (sb_y),
    .sb_conj         (sb_conj),
    .sb_base         (sb_base),
    .sb_blk          (sb_blk),
    .sb_row          (sb_row),
    .sb_grp          (sb_grp),
    .sb_low          (sb_low),
    .sb_high         (sb_high),
    .ra_lo           (ra_lo),
    .ra_hi           (ra_hi),
    .rx_lo           (rx_lo),
    .rx_hi           (rx_hi),
    .ry_lo           (ry_lo),
    .ry_hi           (ry_hi),
    .ri_lo           (ri_lo),
    .ri_hi           (ri_hi),
    .rp_lo           (rp_lo),
    .rp_hi           (rp_hi),
    .rz_lo           (rz_lo),
    .rz_hi           (rz_hi),
    .c_one           (c_one),
    .c_floor         (c_floor),
    .c_floor_w       (c_floor_w),
    .c_scale_shift   (c_scale_shift),
    .c_nsh_bits      (),
    .c_step_cap      (c_step_cap),
    .c_converged_lsb (c_converged_lsb),
    .op_label        (op_label)
  );

  // Scale each counter by a power-of-two stride code (0 means no term)
  function automatic logic [11:0] scaled(
    input logic [6:0] count,
    input logic [3:0] code
  );
    logic [11:0] value;
    value = 12'd0;
    for (int k = 1; k < 13; k++) begin
      if (code == 4'(k)) begin
        value = 12'(count) << (k - 1);
      end
    end
    return value;
  endfunction

  // Add five terms to a base in carry-save form
  function automatic logic [11:0] affine(
    input logic [11:0] base,
    input logic [11:0] t0,
    input logic [11:0] t1,
    input logic [11:0] t2,
    input logic [11:0] t3,
    input logic [11:0] t4
  );
    logic [11:0] s0;
    logic [11:0] c0;
    logic [11:0] s1;
    logic [11:0] c1;
    logic [11:0] s2;
    logic [11:0] c2;
    logic [11:0] s3;
    logic [11:0] c3;
    s0 = base ^ t0 ^ t1;
    c0 = ((base & t0) | (t1 & (base ^ t0))) << 1;
    s1 = t2 ^ t3 ^ t4;
    c1 = ((t2 & t3) | (t4 & (t2 ^ t3))) << 1;
    s2 = s0 ^ c0 ^ s1;
    c2 = ((s0 & c0) | (s1 & (s0 ^ c0))) << 1;
    s3 = s2 ^ c2 ^ c1;
    c3 = ((s2 & c2) | (c1 & (s2 ^ c2))) << 1;
    return s3 + c3;
  endfunction

  // Map a program bank code to its port
  function automatic logic [3:0] physical(input logic [3:0] code);
    return (code == 4'd0) ? {3'd0, smp_buf} : code;
  endfunction

  // Sequencer state
  logic [2:0]              state;
  logic [4:0]              blk;
  logic [6:0]              ord;
  logic [6:0]              row;
  logic [1:0]              grp;
  logic [1:0]              phase;
  logic [6:0]              term;
  logic [5:0]              tlow;
  logic [1:0]              thigh;
  logic                    fb_granted;
  logic [4:0]              nsh_value;
  logic [15:0]             inv_valid;
  logic [15:0][10:0]       inv_mant;
  logic [15:0][2:0]        inv_expo;
  logic                    converged;

  // Signals used ahead of their logic
  logic                    load;
  logic                    next_valid;
  logic                    cand_valid;
  logic [8:0]              c_a_word;
  logic [8:0]              c_x_word;
  logic [BANKS-1:0]        c_banks;
  logic                    c_result;
  logic                    c_row_end;
  logic                    c_inv_shift;
  logic [1:0]              seg_cur;
  logic                    issue;
  logic                    issue_rewrite;
  logic [6:0]              open_row;
  logic [4:0]              open_blk;
  logic [1:0]              open_grp;
  logic [1:0]              open_phase;
  logic [1:0]              open_seg;
  logic [6:0]              open_term;
  logic [5:0]              open_low;
  logic [1:0]              open_high;
  logic [3:0][31:0]        copy_cache;
  logic                    wq_pop;
  logic                    rsqrt_start;
  logic                    rsqrt_ready;
  logic [2:0]              rsqrt_expo;
  logic                    rsqrt_floored;
  logic [3:0]              pivot_row;

  // Token pipeline from issue to the operand stage
  typedef struct packed {
    logic        valid;
    logic        product;
    logic        first;
    logic [3:0]  lane_first;
    logic [3:0]  init_one;
    logic        init_mem;
    logic        init_copy;
    logic        cached;
    logic        last;
    logic        scale;
    logic        conj_a;
    logic        conj_b;
    logic        subtract;
    logic [3:0]  noise;
    logic [3:0]  unit;
    logic [3:0]  zero;
    logic [3:0]  floor;
    logic        r12;
    logic [5:0]  shift;
    logic [2:0]  init_shift;
    logic        a_en;
    logic        a_smp;
    logic [3:0]  a_bank;
    logic [1:0]  a_part;
    logic        x_en;
    logic        x_rd;
    logic [3:0]  x_bank;
    logic [3:0]  y_bank;
    logic        write;
    logic        pivot;
    logic        hold_use;
    logic [6:0]  row;
    logic [1:0]  grp;
    logic [4:0]  blk;
  } token_t;

  token_t tok;
  token_t fresh;
  token_t cand;
  token_t pipe_1;
  token_t pipe_2;
  token_t pipe_3;

  assign seg = (phase == PHASE_TERM) ? seg_cur : 2'd0;

  // Index the three segments
  // Read segment 2 at the unused index 3, so that no state reads past the three-entry arrays.
  logic [1:0] seg_index;

  assign seg_index = seg_cur[1] ? 2'd2 : seg_cur;

  // Split a segment's first term by its modulus into low and high parts
  function automatic logic [7:0] split_term(
    input logic [6:0] t,
    input logic [5:0] tmod
  );
    if (t >= {1'b0, tmod}) begin
      return {6'(t - {1'b0, tmod}), 2'd1};
    end
    return {t[5:0], 2'd0};
  endfunction

  // Plan the segments of a group
  // Every segment's first term is split here, beside the emptiness test, so that the choice of segment only
  // selects a split that is ready. Splitting after the choice put both in series on the path into tlow.
  typedef struct packed {
    logic [2:0]      nonempty;
    logic [2:0][6:0] lo;
    logic [2:0][6:0] hi;
    logic [2:0][5:0] low;
    logic [2:0][1:0] high;
  } plan_t;

  function automatic plan_t plan(
    input logic [6:0] r,
    input logic [1:0] g,
    input logic [4:0] b
  );
    logic [2:0]      nonempty;
    logic [2:0][6:0] lo;
    logic [2:0][6:0] hi;
    logic [2:0][5:0] low;
    logic [2:0][1:0] high;
    for (int k = 0; k < 3; k++) begin
      case (fields.sg_lo[k])
        2'd1: lo[k] = r + 7'd1;
        2'd2: lo[k] = {3'd0, g, 2'b00};
        default: lo[k] = 7'd0;
      endcase
      case (fields.sg_hi_kind[k])
        2'd1: hi[k] = r;
        2'd2: hi[k] = {3'd0, g, 2'b00} + 7'd4;
        default: hi[k] = fields.sg_hi_n[k];
      endcase
      nonempty[k] = fields.sg_en[k] & (lo[k] < hi[k]) & (~fields.sg_only[k] | (b == fields.sg_blk[k]));
      {low[k], high[k]} = split_term(lo[k], fields.sg_tmod[k]);
    end
    return {nonempty, lo, hi, low, high};
  endfunction

  logic [2:0]      cur_ne;
  logic [2:0][6:0] cur_lo;
  logic [2:0][6:0] cur_hi;
  logic [2:0][5:0] cur_low;
  logic [2:0][1:0] cur_high;

  assign {cur_ne, cur_lo, cur_hi, cur_low, cur_high} = plan(row, grp, blk);

  // Find the next group
  logic [1:0] diag_grp;
  logic       grp_more;
  logic [1:0] next_grp;
  logic [6:0] next_ord;
  logic [6:0] next_row;
  logic [4:0] next_blk;
  logic       row_more;
  logic       blk_more;
  logic       op_more;

  assign diag_grp = row[3:2];

  always_comb begin
    case (fields.gsel)
      GSEL_ALL: grp_more = (grp != 2'd3);
      GSEL_UPPER: grp_more = (grp != 2'd3);
      GSEL_LOWER: grp_more = (grp != diag_grp);
      default: grp_more = 1'b0;
    endcase
    row_more = (ord + 7'd1) != fields.rows;
    blk_more = fields.reverse ? (blk != 5'd0) : ((blk + 5'd1) != fields.nblk);
    op_more = grp_more | row_more | blk_more;
    next_blk = blk;
    next_ord = ord + 7'd1;
    if (grp_more) begin
      next_ord = ord;
    end else if (!row_more) begin
      next_ord = 7'd0;
      next_blk = fields.reverse ? (blk - 5'd1) : (blk + 5'd1);
    end
    next_row = fields.reverse ? (fields.rows - 7'd1 - next_ord) : next_ord;
    if (grp_more) begin
      next_grp = grp + 2'd1;
    end else if (fields.gsel == GSEL_ALL || fields.gsel == GSEL_LOWER) begin
      next_grp = 2'd0;
    end else begin
      next_grp = next_row[3:2];
    end
  end

  logic [2:0]      nxt_ne;
  logic [2:0][6:0] nxt_lo;
  logic [2:0][6:0] nxt_hi;
  logic [2:0][5:0] nxt_low;
  logic [2:0][1:0] nxt_high;

  assign {nxt_ne, nxt_lo, nxt_hi, nxt_low, nxt_high} = plan(next_row, next_grp, next_blk);

  // First position of the next group
  logic [1:0] first_phase;
  logic [1:0] first_seg;
  logic [6:0] first_term;

  always_comb begin
    first_seg = 2'd0;
    first_term = 7'd0;
    if (nxt_ne[0]) begin
      first_seg = 2'd0;
      first_term = nxt_lo[0];
    end else if (nxt_ne[1]) begin
      first_seg = 2'd1;
      first_term = nxt_lo[1];
    end else begin
      first_seg = 2'd2;
      first_term = nxt_lo[2];
    end
    if (fields.init == INIT_MEM) begin
      first_phase = PHASE_INIT;
    end else if (|nxt_ne) begin
      first_phase = PHASE_TERM;
    end else begin
      first_phase = PHASE_EMPTY;
    end
  end

  // Next position inside the current group
  logic       in_group;
  logic [1:0] step_seg;
  logic [6:0] step_term;
  logic       first_in_group;

  always_comb begin
    in_group = 1'b0;
    step_seg = seg_index;
    step_term = term + 7'd1;
    if (phase == PHASE_TERM && (term + 7'd1) < cur_hi[seg_index]) begin
      in_group = 1'b1;
    end else if (phase != PHASE_EMPTY) begin
      for (int k = 2; k >= 0; k--) begin
        if (cur_ne[k] && (phase == PHASE_INIT || 2'(k) > seg_cur)) begin
          in_group = 1'b1;
          step_seg = 2'(k);
          step_term = cur_lo[k];
        end
      end
    end
    first_in_group = (phase == PHASE_INIT) || (phase == PHASE_EMPTY);
    if (phase == PHASE_TERM && fields.init != INIT_MEM) begin
      first_in_group = (term == cur_lo[seg_index]);
      for (int k = 0; k < 3; k++) begin
        if (cur_ne[k] && 2'(k) < seg_cur) begin
          first_in_group = 1'b0;
        end
      end
    end
  end

  // Candidate token
  logic        cand_last;
  logic        cand_write;
  logic        cand_pivot;
  logic        cand_product;
  logic        cand_copy;
  logic        cand_a_en;
  logic        cand_x_en;
  logic [11:0] a_index;
  logic [11:0] b_index;
  logic [11:0] i_index;
  logic [3:0]  a_phys;
  logic [8:0]  a_word;
  logic [1:0]  a_part;
  logic [3:0]  x_phys;
  logic [3:0]  y_phys;
  logic [8:0]  x_word;

  always_comb begin
    a_index = affine(sa_base, scaled({2'd0, blk}, sa_blk), scaled(row, sa_row), scaled({5'd0, grp}, sa_grp),
                     scaled({1'b0, tlow}, sa_low), scaled({5'd0, thigh}, sa_high));
    b_index = affine({3'd0, sb_base}, scaled({2'd0, blk}, sb_blk), scaled(row, sb_row), scaled({5'd0, grp}, sb_grp),
                     scaled({1'b0, tlow}, sb_low), scaled({5'd0, thigh}, sb_high));
    i_index = affine({3'd0, fields.init_base}, scaled({2'd0, blk}, fields.init_blk), scaled(row, fields.init_row),
                     scaled({5'd0, grp}, fields.init_grp), 12'd0, 12'd0);
  end

  // A column-order copy writes row 2p after its fourth read and row 2p+1 from the held upper halves
  logic cand_column;
  logic cand_cached;
  logic group_end;

  assign cand_copy = (fields.kind == KIND_COPY);
  assign cand_column = cand_copy & ~fields.copy_mode;
  assign cand_cached = cand_column & term[2];
  assign group_end = ~in_group;
  assign cand_last = cand_column ? ((term[1:0] == 2'd3) | term[2]) : group_end;
  assign cand_product = (phase == PHASE_TERM) & ~cand_copy;
  assign cand_write = cand_last & (fields.pair | fields.rowd) & ~fields.scale;
  assign cand_pivot = cand_last & fields.pivot & (grp == diag_grp);
  assign cand_a_en = (phase == PHASE_TERM) & ~cand_cached;
  assign cand_x_en = (phase == PHASE_INIT) | ((phase == PHASE_TERM) & ~cand_copy);

  always_comb begin
    a_phys = physical(sa_bank);
    if (sa_fmt == FMT_SMP8) begin
      a_word = a_index[10:2];
      a_part = a_index[1:0];
    end else begin
      a_word = a_index[9:1];
      a_part = {1'b0, a_index[0]};
    end
    if (phase == PHASE_INIT) begin
      x_phys = physical(fields.init_x);
      y_phys = physical(fields.init_y);
      x_word = i_index[8:0];
    end else begin
      x_phys = physical(sb_x);
      y_phys = physical(sb_y);
      x_word = b_index[8:0];
    end
  end

  // Lane flags of the candidate
  logic [3:0] lane_diag;
  logic [3:0] scale_below;
  logic [3:0] scale_floor;
  logic [3:0] lane_below;
  logic [3:0] lane_copy;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_diag[l] = ({3'd0, grp, 2'(l)} == row);
      lane_below[l] = ({3'd0, grp, 2'(l)} < row);
      lane_copy[l] = (term[1:0] == 2'(l)) | term[2];
      if (fields.copy_mode) begin
        lane_copy[l] = (term[0] == 1'(l / 2));
      end
    end
  end

  // Pivot group waiting for INV, and scale passes four cycles after their group
  // The scale pass reads the lanes' rounded first pass in the one cycle that it holds this group's value. The
  // pivot group's first pass needs e of its own INV, so the lanes hold its accumulator, and its rewrite rounds
  // the held value while the next groups go on.
  logic       ps_valid;
  logic [3:0] ps_row;
  logic [1:0] ps_grp;
  logic [4:0] ps_blk;
  logic [4:1] chain_valid;
  logic [4:1][3:0] chain_row;
  logic [4:1][1:0] chain_grp;
  logic [4:1][4:0] chain_blk;
  logic       scale_due;
  logic       rewrite_ready;

  assign scale_due = chain_valid[4];

  // Lanes below the diagonal in the row of the due scale pass
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      scale_below[l] = fields.lzero & ({chain_grp[4], 2'(l)} < chain_row[4]);
      scale_floor[l] = fields.pivot & ({chain_grp[4], 2'(l)} == chain_row[4]) & rsqrt_floored;
    end
  end

  // Mark the rewrite ready once the rsqrt unit has taken its pivot
  // The unit registers e and the floor flag as it starts, and the rewrite needs only e. Its scale pass issues
  // at least four cycles later and reads m from INV three cycles after that, after the unit's result. Only one
  // pivot is outstanding, so the unit's e and floor flag are the outstanding pivot's until its rewrite issues.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_ready <= 1'b0;
    end else if (rsqrt_start) begin
      rewrite_ready <= 1'b1;
    end else if (issue_rewrite) begin
      rewrite_ready <= 1'b0;
    end
  end

  // Write unit
  logic [1:0]       wq_valid;
  logic [1:0][127:0] wq_data;
  logic [1:0]       wq_pend_pair;
  logic [1:0]       wq_pend_z0;
  logic [1:0]       wq_pend_z1;
  logic [1:0][3:0]  wq_x;
  logic [1:0][3:0]  wq_y;
  logic [1:0][8:0]  wq_paddr;
  logic [1:0][3:0]  wq_z;
  logic [1:0][8:0]  wq_zaddr;
  logic        wr_pair;
  logic        wr_z0;
  logic        wr_z1;
  logic [BANKS-1:0] wr_hit;
  logic [BANKS-1:0][8:0] wr_addr;
  logic [BANKS-1:0] wr_upper;

  always_comb begin
    wr_pair = wq_valid[0] & wq_pend_pair[0];
    wr_z0 = wq_valid[0] & wq_pend_z0[0];
    if (wr_pair && (wq_z[0] == wq_x[0] || wq_z[0] == wq_y[0])) begin
      wr_z0 = 1'b0;
    end
    wr_z1 = wq_valid[0] & wq_pend_z1[0] & ~wq_pend_z0[0];
    if (wr_pair && (wq_z[0] == wq_x[0] || wq_z[0] == wq_y[0])) begin
      wr_z1 = 1'b0;
    end
    wr_hit = '0;
    wr_addr = '0;
    wr_upper = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wr_pair && wq_x[0] == 4'(b)) begin
        wr_hit[b] = 1'b1;
        wr_addr[b] = wq_paddr[0];
      end
      if (wr_pair && wq_y[0] == 4'(b)) begin
        wr_hit[b] = 1'b1;
        wr_addr[b] = wq_paddr[0];
        wr_upper[b] = 1'b1;
      end
      if (wr_z0 && wq_z[0] == 4'(b)) begin
        wr_hit[b] = 1'b1;
        wr_addr[b] = wq_zaddr[0];
      end
      if (wr_z1 && wq_z[0] == 4'(b)) begin
        wr_hit[b] = 1'b1;
        wr_addr[b] = wq_zaddr[0] + 9'd1;
        wr_upper[b] = 1'b1;
      end
    end
  end

  // Results of earlier rows still to be written, by group
  // The last term of a segment that ends at r reads row r-1 of the op's own output. Its b operand is columns 4g
  // to 4g+3 of that row (G, F or HT), and in chol its a operand is G[r-1][r] from the row-major copy, column r.
  // solve and inverse take a from the chol before them, which has landed. So the term waits for the earlier
  // rows of group g, and in an op with pivot also of group r/4. Earlier terms read rows below r-1, which the
  // last terms of row r-1 in the same groups waited for.
  logic            cand_reads_row;
  logic            cand_result;
  logic [3:0]      cand_wait_groups;
  logic [3:0]      c_wait_groups;
  logic [3:0][3:0] older_results;
  logic [3:0][1:0] row_results;
  logic [3:0]      older_busy;
  logic [1:0][1:0] wq_grp;

  assign cand_reads_row = fields.drain & (phase == PHASE_TERM) & (fields.sg_hi_kind[seg_index] == 2'd1) &
                          ((term + 7'd1) == cur_hi[seg_index]);
  assign cand_result = cand_last & (fields.pair | fields.rowd);

  always_comb begin
    cand_wait_groups = 4'd0;
    if (cand_reads_row) begin
      cand_wait_groups[grp] = 1'b1;
      if (fields.pivot) begin
        cand_wait_groups[diag_grp] = 1'b1;
      end
    end
  end

  // Count results by group, those of the current row apart
  // The results of one group land in row order, since each row's term waits for the group's earlier rows.
  // Both outcomes of issue are formed ahead, so that issue only selects the next counts and busy flags.
  logic [3:0][3:0] older_popped;
  logic [3:0][1:0] row_popped;
  logic [3:0][3:0] older_issued;
  logic [3:0][1:0] row_issued;
  logic [3:0]      busy_popped;
  logic [3:0]      busy_issued;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      older_popped[g] = older_results[g];
      row_popped[g] = row_results[g];
      if (wq_pop && wq_grp[0] == 2'(g)) begin
        if (older_results[g] != 4'd0) begin
          older_popped[g] = older_results[g] - 4'd1;
        end else begin
          row_popped[g] = row_results[g] - 2'd1;
        end
      end
      row_issued[g] = row_popped[g];
      if (c_result && cand.grp == 2'(g)) begin
        row_issued[g] = row_popped[g] + 2'd1;
      end
      older_issued[g] = older_popped[g];
      if (c_row_end) begin
        older_issued[g] = older_popped[g] + {2'd0, row_issued[g]};
        row_issued[g] = 2'd0;
      end
      busy_popped[g] = (older_popped[g] != 4'd0);
      busy_issued[g] = (older_issued[g] != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_results <= '0;
      row_results <= '0;
      older_busy <= 4'd0;
    end else if (issue) begin
      older_results <= older_issued;
      row_results <= row_issued;
      older_busy <= busy_issued;
    end else begin
      older_results <= older_popped;
      row_results <= row_popped;
      older_busy <= busy_popped;
    end
  end

  // Issue control
  logic [BANKS-1:0] cand_banks;
  logic             conflict;
  logic             in_flight;
  logic             all_idle;
  logic             drain_wait;
  logic [1:0]       ws_count;
  logic             ws_block;
  logic             rewrite_slot;
  logic             issue_scale;
  logic             pivot_wait;
  logic             c_inv_wait;
  logic             rsqrt_busy;
  logic [DEPTH:1]   tag_valid;

  always_comb begin
    cand_banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (cand_a_en && a_phys == 4'(b)) begin
        cand_banks[b] = 1'b1;
      end
      if (cand_x_en && (x_phys == 4'(b) || y_phys == 4'(b))) begin
        cand_banks[b] = 1'b1;
      end
    end
  end

  assign conflict = |(c_banks & wr_hit);
  assign in_flight = |tag_valid;
  assign all_idle = ~in_flight & ~wq_valid[0] & ~wq_valid[1] & ~ps_valid & ~(|chain_valid) & ~rsqrt_busy;
  assign drain_wait = |(older_busy & c_wait_groups);
  assign ws_block = c_result & (ws_count != 2'd0);
  assign issue_scale = (state == STATE_RUN || state == STATE_FLUSH) & scale_due;
  assign rewrite_slot = rewrite_ready & (ws_count == 2'd0);
  assign issue_rewrite = (state == STATE_RUN || state == STATE_FLUSH) & rewrite_slot & ~issue_scale;
  assign pivot_wait = cand.pivot & ps_valid;
  assign issue = (state == STATE_RUN) & cand_valid & ~scale_due & ~rewrite_slot & ~pivot_wait & ~c_inv_wait &
                 ~drain_wait & ~ws_block & ~conflict;
  assign load = (state == STATE_RUN) & next_valid & (~cand_valid | issue);

  // Select the split first terms of the next positions
  // A step inside one segment counts tlow and thigh on, so the step's split serves only a new segment.
  logic [5:0] step_low;
  logic [1:0] step_high;
  logic [5:0] first_low;
  logic [1:0] first_high;

  always_comb begin
    step_low = cur_low[step_seg];
    step_high = cur_high[step_seg];
    first_low = nxt_low[first_seg];
    first_high = nxt_high[first_seg];
  end

  // Advance the sequencer
  logic       closing;
  logic [5:0] next_op;
  logic       loop_back;

  logic [4:0] steps_after;

  assign closing = (state == STATE_FLUSH) & all_idle;
  assign steps_after = {1'b0, steps} + {4'd0, fields.step_end};
  assign loop_back = fields.loop_end & (steps_after < {1'b0, c_step_cap});

  // A step whose pivots repeat those of the step before skips its solve
  always_comb begin
    next_op = op + 6'd1;
    if (fields.step_end && converged) begin
      next_op = op + 6'd2;
    end else if (loop_back) begin
      next_op = fields.loop_start;
    end
  end

  // Decode the operation about to open and register its fields with op
  // Loading the fields at the edge that loads op keeps the table decode out of the paths from op into the
  // counters, and costs no cycle. Only the segment fields still come from the table of the current op.
  logic [5:0] upcoming_op;
  op_fields_t upcoming;
  logic       fields_load;
  logic       fields_clk;

  assign upcoming_op = (state == STATE_IDLE) ? 6'd0 : next_op;
  assign fields_load = ((state == STATE_IDLE) & start) | closing;

  jd_job_table u_next_table (
    .op              (upcoming_op),
    .seg             (2'd0),
    .op_kind         (upcoming.kind),
    .op_rows         (upcoming.rows),
    .op_nblk         (upcoming.nblk),
    .op_reverse      (upcoming.reverse),
    .op_gsel         (upcoming.gsel),
    .op_init         (upcoming.init),
    .op_init_x       (upcoming.init_x),
    .op_init_y       (upcoming.init_y),
    .op_init_base    (upcoming.init_base),
    .op_init_blk     (upcoming.init_blk),
    .op_init_row     (upcoming.init_row),
    .op_init_grp     (upcoming.init_grp),
    .op_shift        (upcoming.shift),
    .op_nsh          (upcoming.nsh),
    .op_noise        (upcoming.noise),
    .op_unit         (upcoming.unit),
    .op_pivot        (upcoming.pivot),
    .op_scale        (upcoming.scale),
    .op_lzero        (upcoming.lzero),
    .op_norm         (),
    .op_r12          (upcoming.r12),
    .op_drain        (upcoming.drain),
    .op_pair         (upcoming.pair),
    .op_split        (upcoming.split),
    .op_pair_x       (upcoming.pair_x),
    .op_pair_y       (upcoming.pair_y),
    .op_pair_x2      (upcoming.pair_x2),
    .op_pair_y2      (upcoming.pair_y2),
    .op_pair_base    (upcoming.pair_base),
    .op_pair_blk     (upcoming.pair_blk),
    .op_pair_row     (upcoming.pair_row),
    .op_pair_grp     (upcoming.pair_grp),
    .op_rowd         (upcoming.rowd),
    .op_rowd_bank    (upcoming.rowd_bank),
    .op_rowd_base    (upcoming.rowd_base),
    .op_rowd_blk     (upcoming.rowd_blk),
    .op_rowd_row     (upcoming.rowd_row),
    .op_wspace       (upcoming.wspace),
    .op_fb           (upcoming.fb),
    .op_field_end    (upcoming.field_end),
    .op_step_end     (upcoming.step_end),
    .op_loop_end     (upcoming.loop_end),
    .op_loop_start   (upcoming.loop_start),
    .op_copy_mode    (upcoming.copy_mode),
    .sg_en           (upcoming.sg_en),
    .sg_lo           (upcoming.sg_lo),
    .sg_hi_kind      (upcoming.sg_hi_kind),
    .sg_hi_n         (upcoming.sg_hi_n),
    .sg_tmod         (upcoming.sg_tmod),
    .sg_only         (upcoming.sg_only),
    .sg_blk          (upcoming.sg_blk),
    .sg_sub          (),
    .sa_fmt          (),
    .sa_bank         (),
    .sa_conj         (),
    .sa_base         (),
    .sa_blk          (),
    .sa_row          (),
    .sa_grp          (),
    .sa_low          (),
    .sa_high         (),
    .sb_x            (),
    .sb_y            (),
    .sb_conj         (),
    .sb_base         (),
    .sb_blk          (),
    .sb_row          (),
    .sb_grp          (),
    .sb_low          (),
    .sb_high         (),
    .ra_lo           (),
    .ra_hi           (),
    .rx_lo           (),
    .rx_hi           (),
    .ry_lo           (),
    .ry_hi           (),
    .ri_lo           (),
    .ri_hi           (),
    .rp_lo           (),
    .rp_hi           (),
    .rz_lo           (),
    .rz_hi           (),
    .c_one           (),
    .c_floor         (),
    .c_floor_w       (),
    .c_scale_shift   (),
    .c_nsh_bits      (),
    .c_step_cap      (),
    .c_converged_lsb (),
    .op_label        ()
  );

  jd_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
    end else begin
      fields <= upcoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      op <= 6'd0;
      blk <= 5'd0;
      ord <= 7'd0;
      row <= 7'd0;
      grp <= 2'd0;
      phase <= PHASE_INIT;
      seg_cur <= 2'd0;
      term <= 7'd0;
      tlow <= 6'd0;
      thigh <= 2'd0;
      fb_granted <= 1'b0;
      ws_count <= 2'd0;
      next_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (ws_count != 2'd0) begin
        ws_count <= ws_count - 2'd1;
      end
      if (issue_rewrite) begin
        ws_count <= fields.wspace;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_OPEN;
            op <= upcoming_op;
            fb_granted <= 1'b0;
          end
        end
        STATE_OPEN: begin
          if (fields.kind == KIND_END) begin
            state <= STATE_IDLE;
          end else if (!fields.fb || fb_granted || fb_free) begin
            fb_granted <= fb_granted | fields.fb;
            state <= STATE_RUN;
            next_valid <= 1'b1;
            cand_valid <= 1'b0;
            blk <= open_blk;
            ord <= 7'd0;
            row <= open_row;
            grp <= open_grp;
            phase <= open_phase;
            seg_cur <= open_seg;
            term <= open_term;
            tlow <= open_low;
            thigh <= open_high;
          end
        end
        STATE_RUN: begin
          if (issue && c_result) begin
            ws_count <= fields.wspace;
          end
          if (issue && !load) begin
            cand_valid <= 1'b0;
          end
          if (!next_valid && (!cand_valid || issue)) begin
            state <= STATE_FLUSH;
          end
          if (load) begin
            cand_valid <= 1'b1;
            if (in_group) begin
              seg_cur <= step_seg;
              term <= step_term;
              phase <= PHASE_TERM;
              if (step_seg == seg_cur && phase == PHASE_TERM) begin
                if ({1'b0, tlow} + 7'd1 == {1'b0, fields.sg_tmod[seg_index]}) begin
                  tlow <= 6'd0;
                  thigh <= thigh + 2'd1;
                end else begin
                  tlow <= tlow + 6'd1;
                end
              end else begin
                tlow <= step_low;
                thigh <= step_high;
              end
            end else if (op_more) begin
              blk <= next_blk;
              ord <= next_ord;
              row <= next_row;
              grp <= next_grp;
              phase <= first_phase;
              seg_cur <= first_seg;
              term <= first_term;
              tlow <= first_low;
              thigh <= first_high;
            end else begin
              next_valid <= 1'b0;
            end
          end
        end
        default: begin
          if (all_idle) begin
            op <= upcoming_op;
            state <= STATE_OPEN;
          end
        end
      endcase
    end
  end

  // First position of an operation
  logic [2:0]      opn_ne;
  logic [2:0][6:0] opn_lo;
  logic [2:0][6:0] opn_hi;
  logic [2:0][5:0] opn_low;
  logic [2:0][1:0] opn_high;

  assign open_row = fields.reverse ? (fields.rows - 7'd1) : 7'd0;
  assign open_blk = fields.reverse ? (fields.nblk - 5'd1) : 5'd0;
  assign open_grp = (fields.gsel == GSEL_UPPER || fields.gsel == 2'd3) ? open_row[3:2] : 2'd0;

  always_comb begin
    {opn_ne, opn_lo, opn_hi, opn_low, opn_high} = plan(open_row, open_grp, open_blk);
    open_seg = 2'd0;
    open_term = 7'd0;
    if (opn_ne[0]) begin
      open_seg = 2'd0;
      open_term = opn_lo[0];
    end else if (opn_ne[1]) begin
      open_seg = 2'd1;
      open_term = opn_lo[1];
    end else begin
      open_seg = 2'd2;
      open_term = opn_lo[2];
    end
    open_low = opn_low[open_seg];
    open_high = opn_high[open_seg];
    if (fields.init == INIT_MEM) begin
      open_phase = PHASE_INIT;
    end else if (|opn_ne) begin
      open_phase = PHASE_TERM;
    end else begin
      open_phase = PHASE_EMPTY;
    end
  end

  logic [5:0] wb_shift;
  logic [4:0] nsh_add;

  assign nsh_add = fields.nsh ? nsh_value : 5'd0;
  assign wb_shift = fields.shift + {1'b0, nsh_add} + 6'd1;

  always_comb begin
    tok = '0;
    if (issue_scale) begin
      tok.valid = 1'b1;
      tok.product = 1'b1;
      tok.scale = 1'b1;
      tok.r12 = 1'b1;
      tok.shift = c_scale_shift + 6'd5;
      tok.write = fields.pair | fields.rowd;
      tok.row = {3'd0, chain_row[4]};
      tok.grp = chain_grp[4];
      tok.blk = chain_blk[4];
      tok.zero = scale_below;
      tok.floor = scale_floor;
    end else if (issue_rewrite) begin
      tok.valid = 1'b1;
      tok.last = 1'b1;
      tok.hold_use = 1'b1;
      tok.r12 = 1'b1;
      tok.shift = {3'd0, rsqrt_expo} + 6'd5;
      tok.row = {3'd0, ps_row};
      tok.grp = ps_grp;
      tok.blk = ps_blk;
    end else if (issue) begin
      tok = cand;
      if (c_inv_shift) begin
        tok.shift = {3'd0, inv_expo[cand.row[3:0]]} + 6'd5;
      end
    end
  end

  // Derive the token of the next position
  always_comb begin
    fresh = '0;
    fresh.valid = 1'b1;
    fresh.product = cand_product;
    fresh.first = first_in_group & ~cand_copy;
    fresh.lane_first = cand_copy ? lane_copy : 4'd0;
    fresh.init_mem = (phase == PHASE_INIT);
    fresh.init_copy = cand_column & ~cand_cached;
    fresh.cached = cand_cached;
    fresh.last = cand_last;
    fresh.conj_a = sa_conj;
    fresh.conj_b = sb_conj;
    fresh.subtract = sg_sub;
    fresh.init_one = {4{first_in_group & (fields.init == INIT_IDENT)}} & lane_diag;
    fresh.noise = {4{fields.noise}} & lane_diag;
    fresh.unit = {4{fields.unit & ~code_mask[row[3:0]]}} & lane_diag;
    fresh.zero = {4{fields.lzero}} & lane_below;
    fresh.shift = wb_shift;
    fresh.r12 = fields.r12;
    if (fields.r12) begin
      fresh.shift = wb_shift + 6'd4;
    end
    if (cand_pivot) begin
      fresh.shift = wb_shift;
      fresh.r12 = 1'b0;
    end
    if (cand_copy) begin
      fresh.shift = 6'd1;
      fresh.r12 = 1'b0;
    end
    fresh.init_shift = fields.shift[2:0];
    fresh.a_en = cand_a_en;
    fresh.a_smp = (sa_fmt == FMT_SMP8);
    fresh.a_bank = a_phys;
    fresh.a_part = a_part;
    fresh.x_en = cand_x_en | (cand_copy & ~cand_cached);
    fresh.x_rd = cand_x_en;
    fresh.x_bank = cand_copy ? a_phys : x_phys;
    fresh.y_bank = cand_copy ? a_phys : y_phys;
    fresh.write = cand_write;
    fresh.pivot = cand_pivot;
    fresh.row = cand_column ? {row[5:0], term[2]} : row;
    fresh.grp = grp;
    fresh.blk = blk;
  end

  // Wait with the last term of a scaled group until INV of its row is valid
  // The flag follows INV of the candidate's row as a register of its own, so that issue sees one flop.
  logic [15:0] inv_next;

  always_comb begin
    inv_next = inv_valid;
    if (rsqrt_ready) begin
      inv_next[pivot_row] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_inv_wait <= 1'b0;
    end else if (load) begin
      c_inv_wait <= fields.scale & cand_last & ~cand_pivot & ~cand_copy & ~inv_next[row[3:0]];
    end else begin
      c_inv_wait <= c_inv_wait & ~inv_next[cand.row[3:0]];
    end
  end

  // Hold the next token with its addresses and stall conditions
  always_ff @(posedge clk) begin
    if (load) begin
      cand <= fresh;
      c_a_word <= a_word;
      c_x_word <= x_word;
      c_banks <= cand_banks;
      c_wait_groups <= cand_wait_groups;
      c_result <= cand_result;
      c_row_end <= group_end & ~grp_more;
      c_inv_shift <= fields.scale & ~cand_pivot & ~cand_copy;
    end
  end

  // Memory requests
  logic [BANKS-1:0] rd_hit;
  logic [BANKS-1:0][8:0] rd_addr;

  always_comb begin
    rd_hit = '0;
    rd_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (tok.valid && tok.a_en && tok.a_bank == 4'(b)) begin
        rd_hit[b] = READ_BANKS[b];
        rd_addr[b] = c_a_word;
      end
      if (tok.valid && tok.x_rd && (tok.x_bank == 4'(b) || tok.y_bank == 4'(b))) begin
        rd_hit[b] = READ_BANKS[b];
        rd_addr[b] = c_x_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= '0;
      mem_we <= '0;
    end else begin
      mem_en <= (rd_hit & READ_BANKS) | (wr_hit & WRITE_BANKS);
      mem_we <= wr_hit & WRITE_BANKS;
    end
  end

  // Mark each block of output2 with its last write
  // The pulse leaves with the write request of word 7, so a read that follows it finds the whole block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_block <= 1'b0;
    end else begin
      v_block <= fields.field_end[1] & wr_z1 & (wq_zaddr[0][2:1] == 2'd3);
    end
  end

  // Gate each bank's address register
  for (genvar b = 0; b < BANKS; b++) begin : g_request
    if (READ_BANKS[b] || WRITE_BANKS[b]) begin : g_used
      logic addr_clk;

      jd_clock_gate u_addr_gate (
        .clk         (clk),
        .enable      (rd_hit[b] | wr_hit[b]),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
      );

      always_ff @(posedge addr_clk) begin
        mem_addr[b] <= rd_addr[b] | wr_addr[b];
      end
    end else begin : g_unused
      assign mem_addr[b] = 9'd0;
    end
  end

  // Drive the write data from two buses
  // A write takes the lower or the upper word of the queue head, so one bit a bank picks the bus.
  logic        wd_clk;
  logic [63:0] wd_lower;
  logic [63:0] wd_upper;
  logic [BANKS-1:0] wd_upper_sel;

  jd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|wr_hit),
    .test_enable (scan_en),
    .gated_clk   (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    wd_lower <= wq_data[0][63:0];
    wd_upper <= wq_data[0][127:64];
    wd_upper_sel <= wr_upper;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mem_wdata[b] = '0;
      if (WRITE_BANKS[b]) begin
        mem_wdata[b] = wd_upper_sel[b] ? wd_upper : wd_lower;
      end
    end
  end

  // Delay the token to the operand stage
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = tok.valid | (|tag_valid);

  jd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_1 <= '0;
      pipe_2 <= '0;
      pipe_3 <= '0;
    end else begin
      pipe_1 <= tok;
      pipe_2 <= pipe_1;
      pipe_3 <= pipe_2;
    end
  end

  // Register the one-hot operand selects
  logic [BANKS-1:0]      sel_low;
  logic [BANKS-1:0]      sel_high;
  logic [7:0]            sel_sample;
  logic [BANKS-1:0]      sel_x;
  logic [BANKS-1:0]      sel_y;
  logic                  sel_inv;
  logic                  sel_copy;
  logic                  sel_cache;
  logic [15:0]           inv_operand;
  token_t                stage;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      sel_low <= '0;
      sel_high <= '0;
      sel_sample <= '0;
      sel_x <= '0;
      sel_y <= '0;
      sel_inv <= 1'b0;
      sel_copy <= 1'b0;
      sel_cache <= 1'b0;
    end else begin
      stage <= pipe_3;
      sel_inv <= pipe_3.valid & pipe_3.scale;
      sel_copy <= pipe_3.valid & pipe_3.init_copy;
      sel_cache <= pipe_3.valid & pipe_3.cached;
      for (int b = 0; b < BANKS; b++) begin
        sel_low[b] <= VALUE_BANKS[b] & pipe_3.valid & pipe_3.a_en & ~pipe_3.a_smp & (pipe_3.a_bank == 4'(b)) &
                      ~pipe_3.a_part[0];
        sel_high[b] <= VALUE_BANKS[b] & pipe_3.valid & pipe_3.a_en & ~pipe_3.a_smp & (pipe_3.a_bank == 4'(b)) &
                       pipe_3.a_part[0];
        sel_x[b] <= X_BANKS[b] & pipe_3.valid & pipe_3.x_en & (pipe_3.x_bank == 4'(b));
        sel_y[b] <= Y_BANKS[b] & pipe_3.valid & pipe_3.x_en & (pipe_3.y_bank == 4'(b));
      end
      for (int k = 0; k < 8; k++) begin
        sel_sample[k] <= SAMPLE_READS & pipe_3.valid & pipe_3.a_en & pipe_3.a_smp & (pipe_3.a_bank == 4'(k / 4)) &
                         (pipe_3.a_part == 2'(k % 4));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (pipe_3.valid & pipe_3.scale) begin
      inv_operand <= {1'b0, inv_mant[pipe_3.row[3:0]], 4'd0};
    end
  end

  // Operand network
  logic [BANKS-1:0][31:0] value_term;
  logic [BANKS-1:0][63:0] x_term;
  logic [BANKS-1:0][63:0] y_term;
  logic [7:0][23:0]       sample_term;
  logic [31:0]            a_full;
  logic [23:0]            a_common;
  logic [63:0]            x_word_data;
  logic [63:0]            y_word_data;
  logic [3:0][31:0]       lane_b;
  logic [3:0][23:0]       lane_a;

  // Mask each bank's read word with its registered one-hot select
  for (genvar b = 0; b < BANKS; b++) begin : g_operand
    assign value_term[b] = VALUE_BANKS[b] ? (({32{sel_low[b]}} & mem_rdata[b][31:0]) |
                                             ({32{sel_high[b]}} & mem_rdata[b][63:32])) : 32'd0;
    assign x_term[b] = X_BANKS[b] ? ({64{sel_x[b]}} & mem_rdata[b]) : 64'd0;
    assign y_term[b] = Y_BANKS[b] ? ({64{sel_y[b]}} & mem_rdata[b]) : 64'd0;
  end

  // Widen each sample to s * 256 and keep its upper 12 bits
  for (genvar k = 0; k < 8; k++) begin : g_sample
    assign sample_term[k] = {24{sel_sample[k]}} & {mem_rdata[k/4][16*(k%4)+8 +: 8], 4'd0,
                                                    mem_rdata[k/4][16*(k%4) +: 8], 4'd0};
  end

  // Merge the masked words
  always_comb begin
    a_full = '0;
    x_word_data = '0;
    y_word_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      a_full = a_full | value_term[b];
      x_word_data = x_word_data | x_term[b];
      y_word_data = y_word_data | y_term[b];
    end
    a_common = {a_full[31:20], a_full[15:4]};
    for (int k = 0; k < 8; k++) begin
      a_common = a_common | sample_term[k];
    end
  end

  // Route words, INV and copy values to the lanes
  always_comb begin
    logic [31:0] word;
    lane_b[0] = x_word_data[31:0];
    lane_b[1] = x_word_data[63:32];
    lane_b[2] = y_word_data[31:0];
    lane_b[3] = y_word_data[63:32];
    for (int l = 0; l < 4; l++) begin
      word = lane_b[l] | ({32{sel_inv}} & {16'd0, inv_operand});
      if (sel_copy) begin
        word = a_full;
      end
      if (sel_cache) begin
        word = copy_cache[l];
      end
      lane_b[l] = word;
      lane_a[l] = a_common;
    end
  end

  // Hold the upper halves of a column-order copy

  for (genvar l = 0; l < 4; l++) begin : g_cache
    logic cache_clk;

    jd_clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (sel_copy & stage.lane_first[l]),
      .test_enable (scan_en),
      .gated_clk   (cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      copy_cache[l] <= x_word_data[63:32];
    end
  end

  // Lanes
  logic [3:0]        out_valid;
  logic [3:0][31:0]  out_value;
  logic [3:0][15:0]  rounded_re;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    jd_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (stage.valid),
      .in_valid      (stage.valid),
      .in_product    (stage.product),
      .in_first      (stage.first | stage.lane_first[l]),
      .in_init_one   (stage.init_one[l]),
      .in_init_mem   (stage.init_mem | stage.lane_first[l]),
      .in_last       (stage.last),
      .in_scale      (stage.scale),
      .in_conj_a     (stage.conj_a),
      .in_conj_b     (stage.conj_b),
      .in_subtract   (stage.subtract),
      .in_noise      (stage.noise[l]),
      .in_unit       (stage.unit[l]),
      .in_zero       (stage.zero[l]),
      .in_floor      (stage.floor[l]),
      .in_r12        (stage.r12),
      .in_hold_load  (stage.pivot),
      .in_hold_use   (stage.hold_use),
      .in_shift      (stage.shift),
      .in_init_shift (stage.lane_first[l] ? 3'd0 : stage.init_shift),
      .in_a          (lane_a[l]),
      .in_b          (lane_b[l]),
      .noise         (noise),
      .one           (c_one),
      .floor_w       (c_floor_w),
      .out_valid     (out_valid[l]),
      .out_value     (out_value[l]),
      .rounded_re    (rounded_re[l])
    );
  end

  // Follow each token to the lane outputs
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        pivot;
    logic [6:0]  row;
    logic [1:0]  grp;
    logic [4:0]  blk;
  } tag_t;

  tag_t tag_5;
  tag_t tag_6;
  tag_t tag_7;
  tag_t tag_8;
  tag_t tag_9;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_5 <= '0;
      tag_6 <= '0;
      tag_7 <= '0;
      tag_8 <= '0;
      tag_9 <= '0;
    end else begin
      tag_5 <= {stage.valid, stage.write, stage.pivot, stage.row, stage.grp, stage.blk};
      tag_6 <= tag_5;
      tag_7 <= tag_6;
      tag_8 <= tag_7;
      tag_9 <= tag_8;
    end
  end

  assign tag_valid = {tag_9.valid, tag_8.valid, tag_7.valid, tag_6.valid, tag_5.valid, stage.valid, pipe_3.valid,
                      pipe_2.valid, pipe_1.valid};

  tag_t result;

  assign result = tag_9;

  // Destination addresses of a result
  // The strided terms are formed from the tag two stages ahead and the sums one stage ahead, each registered with
  // its tag, since the affine sum from the result tag into the write queue was the longest path after routing in
  // run R6 (-0.858 ns at slow). Every token of an operation has left the pipeline before the next operation opens, so
  // the fields are those of the tags.
  logic [1:0]  term_pgrp;
  logic [11:0] pair_blk_term;
  logic [11:0] pair_row_term;
  logic [11:0] pair_grp_term;
  logic [11:0] rowd_blk_term;
  logic [11:0] rowd_row_term;
  logic [8:0]  res_paddr;
  logic [8:0]  res_zaddr;
  logic [3:0]  res_x;
  logic [3:0]  res_y;
  logic [11:0] pair_sum;
  logic [11:0] rowd_sum;

  assign term_pgrp = fields.split ? {1'b0, tag_7.grp[1]} : tag_7.grp;

  always_ff @(posedge pipe_clk) begin
    pair_blk_term <= scaled({2'd0, tag_7.blk}, fields.pair_blk);
    pair_row_term <= scaled(tag_7.row, fields.pair_row);
    pair_grp_term <= scaled({5'd0, term_pgrp}, fields.pair_grp);
    rowd_blk_term <= scaled({2'd0, tag_7.blk}, fields.rowd_blk);
    rowd_row_term <= scaled(tag_7.row, fields.rowd_row);
  end

  assign pair_sum = affine({3'd0, fields.pair_base}, pair_blk_term, pair_row_term, pair_grp_term, 12'd0, 12'd0);
  assign rowd_sum = affine({3'd0, fields.rowd_base}, rowd_blk_term, rowd_row_term, {9'd0, tag_8.grp, 1'b0}, 12'd0,
                           12'd0);

  always_ff @(posedge pipe_clk) begin
    res_paddr <= pair_sum[8:0];
    res_zaddr <= rowd_sum[8:0];
    res_x <= physical((fields.split & tag_8.grp[0]) ? fields.pair_x2 : fields.pair_x);
    res_y <= physical((fields.split & tag_8.grp[0]) ? fields.pair_y2 : fields.pair_y);
  end

  // Queue results for writing
  logic         wq_clk;
  logic         wq_push;
  logic         push_upper;
  logic         entry0_load;
  logic         entry1_load;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [127:0] push_data;

  assign wq_push = result.valid & result.write;
  assign wq_pop = wq_valid[0] & ~(wq_pend_pair[0] & ~wr_pair) & ~(wq_pend_z0[0] & ~wr_z0) &
                  ~(wq_pend_z1[0] & ~wr_z1);

  jd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (wq_push | wq_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (wq_clk)
  );

  always_ff @(posedge wq_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        wq_valid[k] <= 1'b0;
        wq_pend_pair[k] <= 1'b0;
        wq_pend_z0[k] <= 1'b0;
        wq_pend_z1[k] <= 1'b0;
      end
    end else begin
      if (wq_valid[0]) begin
        if (wr_pair) begin
          wq_pend_pair[0] <= 1'b0;
        end
        if (wr_z0) begin
          wq_pend_z0[0] <= 1'b0;
        end
        if (wr_z1) begin
          wq_pend_z1[0] <= 1'b0;
        end
      end
      if (wq_pop) begin
        wq_valid[0] <= wq_valid[1];
        wq_pend_pair[0] <= wq_pend_pair[1];
        wq_pend_z0[0] <= wq_pend_z0[1];
        wq_pend_z1[0] <= wq_pend_z1[1];
        wq_valid[1] <= 1'b0;
      end
      if (wq_push) begin
        if (push_upper) begin
          wq_valid[1] <= 1'b1;
          wq_pend_pair[1] <= fields.pair;
          wq_pend_z0[1] <= fields.rowd;
          wq_pend_z1[1] <= fields.rowd;
        end else begin
          wq_valid[0] <= 1'b1;
          wq_pend_pair[0] <= fields.pair;
          wq_pend_z0[0] <= fields.rowd;
          wq_pend_z1[0] <= fields.rowd;
        end
      end
    end
  end

  // Load the two entries behind their own gates

  assign push_upper = (wq_valid[0] & ~wq_pop) | (wq_valid[1] & wq_pop);
  assign entry0_load = wq_pop | (wq_push & ~push_upper);
  assign entry1_load = wq_push & push_upper;
  assign push_data = {out_value[3], out_value[2], out_value[1], out_value[0]};

  jd_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  jd_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (wq_push && !push_upper) begin
      wq_data[0] <= push_data;
      wq_x[0] <= res_x;
      wq_y[0] <= res_y;
      wq_paddr[0] <= res_paddr;
      wq_z[0] <= physical(fields.rowd_bank);
      wq_zaddr[0] <= res_zaddr;
      wq_grp[0] <= result.grp;
    end else begin
      wq_data[0] <= wq_data[1];
      wq_x[0] <= wq_x[1];
      wq_y[0] <= wq_y[1];
      wq_paddr[0] <= wq_paddr[1];
      wq_z[0] <= wq_z[1];
      wq_zaddr[0] <= wq_zaddr[1];
      wq_grp[0] <= wq_grp[1];
    end
  end

  always_ff @(posedge entry1_clk) begin
    wq_data[1] <= push_data;
    wq_x[1] <= res_x;
    wq_y[1] <= res_y;
    wq_paddr[1] <= res_paddr;
    wq_z[1] <= physical(fields.rowd_bank);
    wq_zaddr[1] <= res_zaddr;
    wq_grp[1] <= result.grp;
  end

  // Schedule the scale pass of a group
  logic       chain_enter;
  logic [3:0] enter_row;
  logic [1:0] enter_grp;
  logic [4:0] enter_blk;

  assign chain_enter = (issue & cand.last & fields.scale & ~cand.pivot) | issue_rewrite;
  assign enter_row = issue_rewrite ? ps_row : cand.row[3:0];
  assign enter_grp = issue_rewrite ? ps_grp : cand.grp;
  assign enter_blk = issue_rewrite ? ps_blk : cand.blk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_row <= 4'd0;
      ps_grp <= 2'd0;
      ps_blk <= 5'd0;
      chain_valid <= '0;
    end else begin
      if (issue_rewrite) begin
        ps_valid <= 1'b0;
      end
      if (issue && cand.pivot) begin
        ps_valid <= 1'b1;
        ps_row <= cand.row[3:0];
        ps_grp <= cand.grp;
        ps_blk <= cand.blk;
      end
      chain_valid <= {chain_valid[3:1], chain_enter};
    end
  end

  always_ff @(posedge clk) begin
    chain_row[1] <= enter_row;
    chain_grp[1] <= enter_grp;
    chain_blk[1] <= enter_blk;
    for (int k = 2; k <= 4; k++) begin
      chain_row[k] <= chain_row[k-1];
      chain_grp[k] <= chain_grp[k-1];
      chain_blk[k] <= chain_blk[k-1];
    end
  end

  // Send pivots to the reciprocal square root
  logic [15:0] rsqrt_value;
  logic [10:0] rsqrt_mant;

  // Take the pivot from the round stage unless noise or unit change it after rounding
  logic   early_pivot;
  tag_t   rounding;

  // Register the choice when the operation opens, so that the rsqrt input select starts at a flop of its own
  // The first rsqrt stage has little slack, so the select must not pass through gates on the fields.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_pivot <= 1'b0;
    end else if (state == STATE_OPEN) begin
      early_pivot <= ~fields.noise & ~fields.unit;
    end
  end
  assign rounding = tag_8;
  assign rsqrt_start = early_pivot ? (rounding.valid & rounding.pivot) : (result.valid & result.pivot);

  logic [3:0][15:0] out_real;

  for (genvar l = 0; l < 4; l++) begin : g_real
    assign out_real[l] = out_value[l][15:0];
  end

  always_comb begin
    rsqrt_value = '0;
    for (int l = 0; l < 4; l++) begin
      if (early_pivot && rounding.row[1:0] == 2'(l)) begin
        rsqrt_value = rounded_re[l];
      end
      if (!early_pivot && result.row[1:0] == 2'(l)) begin
        rsqrt_value = out_real[l];
      end
    end
  end

  jd_rsqrt u_rsqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (rsqrt_start),
    .value   (rsqrt_value),
    .floor_value (c_floor),
    .busy    (rsqrt_busy),
    .ready   (rsqrt_ready),
    .mant    (rsqrt_mant),
    .expo    (rsqrt_expo),
    .floored (rsqrt_floored)
  );

  // Store INV and follow convergence
  logic mant_close;

  for (genvar k = 0; k < 16; k++) begin : g_inv
    logic inv_clk;

    jd_clock_gate u_inv_gate (
      .clk         (clk),
      .enable      (rsqrt_ready & (pivot_row == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (inv_clk)
    );

    always_ff @(posedge inv_clk) begin
      inv_mant[k] <= rsqrt_mant;
      inv_expo[k] <= rsqrt_expo;
    end
  end

  assign mant_close = ((rsqrt_mant >= inv_mant[pivot_row]) ? (rsqrt_mant - inv_mant[pivot_row]) :
                       (inv_mant[pivot_row] - rsqrt_mant)) <= {7'd0, c_converged_lsb};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_valid <= '0;
      pivot_row <= 4'd0;
      pivot_codes <= '0;
      converged <= 1'b0;
    end else begin
      if (start && state == STATE_IDLE) begin
        pivot_codes <= '0;
      end
      if (state == STATE_OPEN && fields.pivot) begin
        inv_valid <= '0;
        converged <= (steps != 4'd0);
      end
      if (rsqrt_start) begin
        pivot_row <= early_pivot ? rounding.row[3:0] : result.row[3:0];
      end
      if (rsqrt_ready) begin
        inv_valid[pivot_row] <= 1'b1;
        if (rsqrt_floored) begin
          pivot_codes[pivot_row] <= 1'b1;
        end
        if (rsqrt_expo != inv_expo[pivot_row] || !mant_close) begin
          converged <= 1'b0;
        end
      end
    end
  end

  // Take the slot's NSH at start, count steps and mark the ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nsh_value <= 5'd0;
      steps <= 4'd0;
      done <= 1'b0;
      field_done <= 1'b0;
    end else begin
      done <= 1'b0;
      field_done <= 1'b0;
      if (start && state == STATE_IDLE) begin
        nsh_value <= slot_nsh;
        steps <= 4'd0;
      end
      if (closing) begin
        if (fields.step_end) begin
          steps <= steps + 4'd1;
        end
        field_done <= fields.field_end[0];
      end
      if (state == STATE_OPEN && fields.kind == KIND_END) begin
        done <= 1'b1;
      end
    end
  end

  assign nsh = nsh_value;
  assign busy = (state != STATE_IDLE);

`ifndef SYNTHESIS
  // Count the cycles of each operation and what held the issue
  int op_cycles;
  int run_cycles;
  int tokens;
  int stall_pivot;
  int stall_scale;
  int stall_drain;
  int stall_space;
  int stall_bank;
  int flush_cycles;

  always @(posedge clk) begin
    if (state == STATE_IDLE) begin
      op_cycles <= 0;
      run_cycles <= 0;
      tokens <= 0;
      stall_pivot <= 0;
      stall_scale <= 0;
      stall_drain <= 0;
      stall_space <= 0;
      stall_bank <= 0;
      flush_cycles <= 0;
    end else begin
      op_cycles <= op_cycles + 1;
      run_cycles <= run_cycles + 1;
      if (issue) begin
        tokens <= tokens + 1;
      end else if (state == STATE_RUN && cand_valid) begin
        if (scale_due) begin
          stall_scale <= stall_scale + 1;
        end else if (rewrite_slot || pivot_wait || c_inv_wait) begin
          stall_pivot <= stall_pivot + 1;
        end else if (drain_wait) begin
          stall_drain <= stall_drain + 1;
        end else if (ws_block) begin
          stall_space <= stall_space + 1;
        end else if (conflict) begin
          stall_bank <= stall_bank + 1;
        end
      end
      if (state == STATE_FLUSH) begin
        flush_cycles <= flush_cycles + 1;
      end
      if (closing) begin
        $display("jd_lane_array: op %0d %s %0d cycles: %0d tokens, waits pivot %0d scale %0d drain %0d",
                 op, op_label, op_cycles + 1, tokens, stall_pivot, stall_scale, stall_drain);
        $display("jd_lane_array: op %0d waits write spacing %0d bank %0d, flush %0d", op, stall_space, stall_bank,
                 flush_cycles + 1);
        op_cycles <= 0;
        tokens <= 0;
        stall_pivot <= 0;
        stall_scale <= 0;
        stall_drain <= 0;
        stall_space <= 0;
        stall_bank <= 0;
        flush_cycles <= 0;
      end
      if (state == STATE_OPEN && fields.kind == KIND_END) begin
        $display("jd_lane_array: program done in %0d cycles, steps %0d, NSH %0d, pivots %h", run_cycles + 1,
                 steps, nsh_value, pivot_codes);
      end
    end
  end

  // Checks start at the first reset, since some simulations start registers at random values
  bit checks_on = 1'b0;

  always @(negedge rst_n) begin
    checks_on <= 1'b1;
  end

  // Check one request for each bank in a cycle, and no read of a bank in its write cycle
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        int requests;
        requests = 0;
        if (tok.valid && tok.a_en && tok.a_bank == 4'(b)) begin
          requests++;
        end
        if (tok.valid && tok.x_rd && tok.x_bank == 4'(b)) begin
          requests++;
        end
        if (tok.valid && tok.x_rd && tok.y_bank == 4'(b)) begin
          requests++;
        end
        if (wr_pair && wq_x[0] == 4'(b)) begin
          requests++;
        end
        if (wr_pair && wq_y[0] == 4'(b)) begin
          requests++;
        end
        if ((wr_z0 || wr_z1) && wq_z[0] == 4'(b)) begin
          requests++;
        end
        if (wr_z0 && wr_z1 && wq_z[0] == 4'(b)) begin
          requests++;
        end
        assert (requests <= 1)
        else $error("jd_lane_array: op %0d makes %0d requests to bank %0d in one cycle", op, requests, b);
      end
      assert ((rd_hit & wr_hit) == '0)
      else $error("jd_lane_array: read and write of one bank in one cycle, banks %b", rd_hit & wr_hit);
      assert (((rd_hit & ~READ_BANKS) | (wr_hit & ~WRITE_BANKS)) == '0)
      else $error("jd_lane_array: op %0d reaches a bank outside the bank masks", op);
    end
  end

  // Check every address against the regions of the program table
  always @(posedge clk) begin
    if (checks_on && rst_n && load && cand_a_en) begin
      assert ({1'b0, a_word} >= ra_lo && {1'b0, a_word} < ra_hi)
      else $error("jd_lane_array: op %0d a word %0d outside [%0d, %0d)", op, a_word, ra_lo, ra_hi);
    end
    if (checks_on && rst_n && load && phase == PHASE_TERM && !cand_copy) begin
      assert ({1'b0, x_word} >= rx_lo && {1'b0, x_word} < rx_hi && {1'b0, x_word} >= ry_lo && {1'b0, x_word} < ry_hi)
      else $error("jd_lane_array: op %0d b word %0d outside [%0d, %0d) or [%0d, %0d)", op, x_word, rx_lo, rx_hi,
                  ry_lo, ry_hi);
    end
    if (checks_on && rst_n && load && phase == PHASE_INIT) begin
      assert ({1'b0, x_word} >= ri_lo && {1'b0, x_word} < ri_hi)
      else $error("jd_lane_array: op %0d init word %0d outside [%0d, %0d)", op, x_word, ri_lo, ri_hi);
    end
    if (checks_on && rst_n && wq_push && fields.pair) begin
      assert ({1'b0, res_paddr} >= rp_lo && {1'b0, res_paddr} < rp_hi)
      else $error("jd_lane_array: op %0d pair word %0d outside [%0d, %0d)", op, res_paddr, rp_lo, rp_hi);
    end
    if (checks_on && rst_n && wq_push && fields.rowd) begin
      assert ({1'b0, res_zaddr} >= rz_lo && {1'b0, res_zaddr} + 10'd1 < rz_hi)
      else $error("jd_lane_array: op %0d row word %0d outside [%0d, %0d)", op, res_zaddr, rz_lo, rz_hi);
    end
  end

  // Check that the registered fields follow op
  always @(posedge clk) begin
    if (checks_on && rst_n && state != STATE_IDLE) begin
      assert (fields == table_fields)
      else $error("jd_lane_array: op %0d runs with the fields of another op", op);
    end
  end

  // Check the result counts and that each group's results of a drain op land in row order
  logic [3:0]      pushed_any;
  logic [3:0][6:0] pushed_row;

  always @(posedge clk) begin
    if (!rst_n || state == STATE_OPEN) begin
      pushed_any <= 4'd0;
    end else if (checks_on) begin
      if (wq_push && fields.drain) begin
        assert (!pushed_any[result.grp] || result.row > pushed_row[result.grp])
        else $error("jd_lane_array: op %0d writes row %0d of group %0d after row %0d", op, result.row, result.grp,
                    pushed_row[result.grp]);
        pushed_any[result.grp] <= 1'b1;
        pushed_row[result.grp] <= result.row;
      end
      for (int g = 0; g < 4; g++) begin
        assert (older_results[g] != 4'd15)
        else $error("jd_lane_array: result count of group %0d at its limit in op %0d", g, op);
        assert (!(issue && c_result && cand.grp == 2'(g) && row_results[g] == 2'd3))
        else $error("jd_lane_array: more than three results of group %0d in one row of op %0d", g, op);
      end
      if (wq_pop) begin
        assert (older_results[wq_grp[0]] != 4'd0 || row_results[wq_grp[0]] != 2'd0)
        else $error("jd_lane_array: write of group %0d in op %0d that no result counted", wq_grp[0], op);
      end
    end
  end

  // Check that no result arrives at a full queue
  always @(posedge clk) begin
    if (checks_on && rst_n && wq_push) begin
      assert (!(wq_valid[0] && wq_valid[1] && !wq_pop))
      else $error("jd_lane_array: write queue overflow in op %0d", op);
    end
  end
`endif

endmodule
