// Job program of the lane array

module jd_job_table (
  input  logic [5:0]      op,
  input  logic [1:0]      seg,
  output logic [1:0] op_kind,
  output logic [6:0] op_rows,
  output logic [4:0] op_nblk,
  output logic       op_reverse,
  output logic [1:0] op_gsel,
  output logic [1:0] op_init,
  output logic [3:0] op_init_x,
  output logic [3:0] op_init_y,
  output logic [8:0] op_init_base,
  output logic [3:0] op_init_blk,
  output logic [3:0] op_init_row,
  output logic [3:0] op_init_grp,
  output logic [5:0] op_shift,
  output logic       op_nsh,
  output logic       op_noise,
  output logic       op_unit,
  output logic       op_pivot,
  output logic       op_scale,
  output logic       op_lzero,
  output logic       op_norm,
  output logic       op_r12,
  output logic       op_drain,
  output logic       op_pair,
  output logic       op_split,
  output logic [3:0] op_pair_x,
  output logic [3:0] op_pair_y,
  output logic [3:0] op_pair_x2,
  output logic [3:0] op_pair_y2,
  output logic [8:0] op_pair_base,
  output logic [3:0] op_pair_blk,
  output logic [3:0] op_pair_row,
  output logic [3:0] op_pair_grp,
  output logic       op_rowd,
  output logic [3:0] op_rowd_bank,
  output logic [8:0] op_rowd_base,
  output logic [3:0] op_rowd_blk,
  output logic [3:0] op_rowd_row,
  output logic [1:0] op_wspace,
  output logic       op_fb,
  output logic [1:0] op_field_end,
  output logic       op_step_end,
  output logic       op_loop_end,
  output logic [5:0] op_loop_start,
  output logic       op_copy_mode,
  output logic [2:0]      sg_en,
  output logic [2:0]      sg_only,
  output logic [2:0][1:0] sg_lo,
  output logic [2:0][1:0] sg_hi_kind,
  output logic [2:0][6:0] sg_hi_n,
  output logic [2:0][5:0] sg_tmod,
  output logic [2:0][4:0] sg_blk,
  output logic       sg_sub,
  output logic [1:0] sa_fmt,
  output logic [3:0] sa_bank,
  output logic       sa_conj,
  output logic [11:0] sa_base,
  output logic [3:0] sa_blk,
  output logic [3:0] sa_row,
  output logic [3:0] sa_grp,
  output logic [3:0] sa_low,
  output logic [3:0] sa_high,
  output logic [3:0] sb_x,
  output logic [3:0] sb_y,
  output logic       sb_conj,
  output logic [8:0] sb_base,
  output logic [3:0] sb_blk,
  output logic [3:0] sb_row,
  output logic [3:0] sb_grp,
  output logic [3:0] sb_low,
  output logic [3:0] sb_high,
  output logic [9:0]      ra_lo,
  output logic [9:0]      ra_hi,
  output logic [9:0]      rx_lo,
  output logic [9:0]      rx_hi,
  output logic [9:0]      ry_lo,
  output logic [9:0]      ry_hi,
  output logic [9:0]      ri_lo,
  output logic [9:0]      ri_hi,
  output logic [9:0]      rp_lo,
  output logic [9:0]      rp_hi,
  output logic [9:0]      rz_lo,
  output logic [9:0]      rz_hi,
  output logic [15:0]     c_one,
  output logic [15:0]     c_floor,
  output logic [5:0]      c_scale_shift,
  output logic [5:0]      c_nsh_bits,
  output logic [3:0]      c_step_cap,
  output logic [3:0]      c_converged_lsb,
  output logic [95:0]     op_label
);

  // Fixed-point constants
  assign c_one = 16'd8192;
  assign c_floor = 16'd32;
  assign c_scale_shift = 6'd6;
  assign c_nsh_bits = 6'd14;
  assign c_step_cap = 4'd2;
  assign c_converged_lsb = 4'd2;

  // Operations
  always_comb begin
    op_kind = '0;
    op_rows = '0;
    op_nblk = '0;
    op_reverse = '0;
    op_gsel = '0;
    op_init = '0;
    op_init_x = '0;
    op_init_y = '0;
    op_init_base = '0;
    op_init_blk = '0;
    op_init_row = '0;
    op_init_grp = '0;
    op_shift = '0;
    op_nsh = '0;
    op_noise = '0;
    op_unit = '0;
    op_pivot = '0;
    op_scale = '0;
    op_lzero = '0;
    op_norm = '0;
    op_r12 = '0;
    op_drain = '0;
    op_pair = '0;
    op_split = '0;
    op_pair_x = '0;
    op_pair_y = '0;
    op_pair_x2 = '0;
    op_pair_y2 = '0;
    op_pair_base = '0;
    op_pair_blk = '0;
    op_pair_row = '0;
    op_pair_grp = '0;
    op_rowd = '0;
    op_rowd_bank = '0;
    op_rowd_base = '0;
    op_rowd_blk = '0;
    op_rowd_row = '0;
    op_wspace = '0;
    op_fb = '0;
    op_field_end = '0;
    op_step_end = '0;
    op_loop_end = '0;
    op_loop_start = '0;
    op_copy_mode = '0;
    sg_en = '0;
    sg_only = '0;
    sg_lo = '0;
    sg_hi_kind = '0;
    sg_hi_n = '0;
    sg_tmod = '0;
    sg_blk = '0;
    ri_lo = '0;
    ri_hi = '0;
    rp_lo = '0;
    rp_hi = '0;
    rz_lo = '0;
    rz_hi = '0;
    op_label = "end";
    case (op)
      6'd0: begin
        op_label = "copy_a";
        op_kind = 2'd2;
        op_rows = 7'd32;
        op_nblk = 5'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd3;
        op_pair_y = 4'd4;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd5;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd0;
        rp_hi = 10'd256;
      end
      6'd1: begin
        op_label = "norm";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd1;
        op_norm = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd62;
        sg_tmod[0] = 6'd31;
      end
      6'd2: begin
        op_label = "corr0";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_gsel = 2'd1;
        op_nsh = 1'd1;
        op_noise = 1'd1;
        op_unit = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd5;
        op_pair_y = 4'd6;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd62;
        sg_tmod[0] = 6'd31;
        rp_lo = 10'd0;
        rp_hi = 10'd64;
      end
      6'd3: begin
        op_label = "corr1";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_nsh = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd5;
        op_pair_y = 4'd6;
        op_pair_base = 9'd64;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd15;
        sg_tmod[0] = 6'd16;
        sg_en[1] = 1'b1;
        sg_hi_n[1] = 7'd15;
        sg_tmod[1] = 6'd16;
        rp_lo = 10'd64;
        rp_hi = 10'd128;
      end
      6'd4: begin
        op_label = "chol0";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_gsel = 2'd1;
        op_init = 2'd2;
        op_init_x = 4'd5;
        op_init_y = 4'd6;
        op_init_row = 4'd3;
        op_init_grp = 4'd1;
        op_shift = 6'd6;
        op_pivot = 1'd1;
        op_scale = 1'd1;
        op_lzero = 1'd1;
        op_r12 = 1'd1;
        op_drain = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd7;
        op_pair_y = 4'd8;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd9;
        op_rowd_row = 4'd4;
        op_wspace = 2'd1;
        op_fb = 1'd1;
        op_step_end = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_kind[0] = 2'd1;
        sg_tmod[0] = 6'd16;
        ri_lo = 10'd0;
        ri_hi = 10'd64;
        rp_lo = 10'd0;
        rp_hi = 10'd64;
        rz_lo = 10'd0;
        rz_hi = 10'd128;
      end
      6'd5: begin
        op_label = "solve0";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_init = 2'd2;
        op_init_x = 4'd5;
        op_init_y = 4'd6;
        op_init_base = 9'd64;
        op_init_row = 4'd3;
        op_init_grp = 4'd1;
        op_shift = 6'd6;
        op_scale = 1'd1;
        op_r12 = 1'd1;
        op_drain = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd3;
        op_pair_y = 4'd4;
        op_pair_base = 9'd64;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd6;
        op_rowd_base = 9'd128;
        op_rowd_row = 4'd4;
        op_wspace = 2'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_kind[0] = 2'd1;
        sg_tmod[0] = 6'd16;
        ri_lo = 10'd64;
        ri_hi = 10'd128;
        rp_lo = 10'd64;
        rp_hi = 10'd128;
        rz_lo = 10'd128;
        rz_hi = 10'd256;
      end
      6'd6: begin
        op_label = "chol1";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_gsel = 2'd1;
        op_init = 2'd2;
        op_init_x = 4'd5;
        op_init_y = 4'd6;
        op_init_row = 4'd3;
        op_init_grp = 4'd1;
        op_shift = 6'd6;
        op_pivot = 1'd1;
        op_scale = 1'd1;
        op_lzero = 1'd1;
        op_r12 = 1'd1;
        op_drain = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd7;
        op_pair_y = 4'd8;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd9;
        op_rowd_row = 4'd4;
        op_wspace = 2'd1;
        op_fb = 1'd1;
        op_step_end = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd16;
        sg_tmod[0] = 6'd16;
        sg_en[1] = 1'b1;
        sg_hi_kind[1] = 2'd1;
        sg_tmod[1] = 6'd16;
        ri_lo = 10'd0;
        ri_hi = 10'd64;
        rp_lo = 10'd0;
        rp_hi = 10'd64;
        rz_lo = 10'd0;
        rz_hi = 10'd128;
      end
      6'd7: begin
        op_label = "solve1";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_init = 2'd2;
        op_init_x = 4'd5;
        op_init_y = 4'd6;
        op_init_base = 9'd64;
        op_init_row = 4'd3;
        op_init_grp = 4'd1;
        op_shift = 6'd6;
        op_scale = 1'd1;
        op_r12 = 1'd1;
        op_drain = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd3;
        op_pair_y = 4'd4;
        op_pair_base = 9'd64;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd6;
        op_rowd_base = 9'd128;
        op_rowd_row = 4'd4;
        op_wspace = 2'd1;
        op_fb = 1'd1;
        op_loop_end = 1'd1;
        op_loop_start = 6'd6;
        sg_en[0] = 1'b1;
        sg_hi_kind[0] = 2'd1;
        sg_tmod[0] = 6'd16;
        ri_lo = 10'd64;
        ri_hi = 10'd128;
        rp_lo = 10'd64;
        rp_hi = 10'd128;
        rz_lo = 10'd128;
        rz_hi = 10'd256;
      end
      6'd8: begin
        op_label = "inverse";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_init = 2'd1;
        op_shift = 6'd5;
        op_scale = 1'd1;
        op_r12 = 1'd1;
        op_drain = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd7;
        op_pair_y = 4'd8;
        op_pair_base = 9'd64;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd5;
        op_rowd_base = 9'd256;
        op_rowd_row = 4'd4;
        op_wspace = 2'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_lo[0] = 2'd2;
        sg_hi_kind[0] = 2'd1;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd64;
        rp_hi = 10'd128;
        rz_lo = 10'd256;
        rz_hi = 10'd384;
      end
      6'd9: begin
        op_label = "copy_h";
        op_kind = 2'd2;
        op_rows = 7'd8;
        op_nblk = 5'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd7;
        op_pair_y = 4'd8;
        op_pair_base = 9'd128;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd5;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd128;
        rp_hi = 10'd192;
      end
      6'd10: begin
        op_label = "feedback";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_shift = 6'd4;
        op_pair = 1'd1;
        op_split = 1'd1;
        op_pair_x = 4'd6;
        op_pair_y = 4'd7;
        op_pair_x2 = 4'd8;
        op_pair_y2 = 4'd9;
        op_pair_row = 4'd2;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_lo[0] = 2'd1;
        sg_hi_n[0] = 7'd17;
        sg_tmod[0] = 6'd32;
        rp_lo = 10'd0;
        rp_hi = 10'd32;
      end
      6'd11: begin
        op_label = "taps";
        op_kind = 2'd1;
        op_rows = 7'd32;
        op_nblk = 5'd2;
        op_shift = 6'd63;
        op_nsh = 1'd1;
        op_r12 = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd5;
        op_pair_y = 4'd3;
        op_pair_blk = 4'd8;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_kind[0] = 2'd2;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd0;
        rp_hi = 10'd256;
      end
      6'd12: begin
        op_label = "whiten";
        op_kind = 2'd1;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_shift = 6'd3;
        op_r12 = 1'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd5;
        op_pair_y = 4'd2;
        op_pair_base = 9'd384;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_fb = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_kind[0] = 2'd2;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd384;
        rp_hi = 10'd448;
      end
      6'd13: begin
        op_label = "copy_ht";
        op_kind = 2'd2;
        op_rows = 7'd16;
        op_nblk = 5'd1;
        op_pair = 1'd1;
        op_pair_x = 4'd5;
        op_pair_y = 4'd2;
        op_pair_base = 9'd448;
        op_pair_row = 4'd3;
        op_pair_grp = 4'd1;
        op_copy_mode = 1'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd2;
        sg_tmod[0] = 6'd16;
        rp_lo = 10'd448;
        rp_hi = 10'd512;
      end
      6'd14: begin
        op_label = "lead1";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd1;
        op_shift = 6'd7;
        op_r12 = 1'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd4;
        op_wspace = 2'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd32;
        sg_tmod[0] = 6'd16;
        rz_lo = 10'd0;
        rz_hi = 10'd184;
      end
      6'd15: begin
        op_label = "filter1";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd22;
        op_shift = 6'd7;
        op_r12 = 1'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd4;
        op_rowd_base = 9'd8;
        op_rowd_blk = 4'd4;
        op_wspace = 2'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd62;
        sg_tmod[0] = 6'd31;
        sg_en[1] = 1'b1;
        sg_hi_n[1] = 7'd16;
        sg_tmod[1] = 6'd16;
        sg_en[2] = 1'b1;
        sg_only[2] = 1'b1;
        sg_hi_n[2] = 7'd32;
        sg_tmod[2] = 6'd16;
        sg_blk[2] = 5'd21;
        rz_lo = 10'd0;
        rz_hi = 10'd184;
      end
      6'd16: begin
        op_label = "output1";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd22;
        op_shift = 6'd6;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd2;
        op_rowd_blk = 4'd4;
        op_wspace = 2'd1;
        op_field_end = 2'd1;
        sg_en[0] = 1'b1;
        sg_lo[0] = 2'd2;
        sg_hi_n[0] = 7'd16;
        sg_tmod[0] = 6'd16;
        rz_lo = 10'd0;
        rz_hi = 10'd176;
      end
      6'd17: begin
        op_label = "lead2";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd1;
        op_shift = 6'd7;
        op_r12 = 1'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd4;
        op_wspace = 2'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd32;
        sg_tmod[0] = 6'd16;
        sg_en[1] = 1'b1;
        sg_hi_n[1] = 7'd32;
        sg_tmod[1] = 6'd16;
        rz_lo = 10'd0;
        rz_hi = 10'd184;
      end
      6'd18: begin
        op_label = "filter2";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd22;
        op_shift = 6'd7;
        op_r12 = 1'd1;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd4;
        op_rowd_base = 9'd8;
        op_rowd_blk = 4'd4;
        op_wspace = 2'd1;
        sg_en[0] = 1'b1;
        sg_hi_n[0] = 7'd62;
        sg_tmod[0] = 6'd31;
        sg_en[1] = 1'b1;
        sg_hi_n[1] = 7'd16;
        sg_tmod[1] = 6'd16;
        sg_en[2] = 1'b1;
        sg_only[2] = 1'b1;
        sg_hi_n[2] = 7'd32;
        sg_tmod[2] = 6'd16;
        rz_lo = 10'd0;
        rz_hi = 10'd184;
      end
      6'd19: begin
        op_label = "output2";
        op_kind = 2'd1;
        op_rows = 7'd1;
        op_nblk = 5'd22;
        op_shift = 6'd6;
        op_rowd = 1'd1;
        op_rowd_bank = 4'd2;
        op_rowd_base = 9'd176;
        op_rowd_blk = 4'd4;
        op_wspace = 2'd1;
        op_field_end = 2'd2;
        sg_en[0] = 1'b1;
        sg_lo[0] = 2'd2;
        sg_hi_n[0] = 7'd16;
        sg_tmod[0] = 6'd16;
        rz_lo = 10'd176;
        rz_hi = 10'd352;
      end
      default: begin
        op_kind = '0;
      end
    endcase
  end

  // Segments
  always_comb begin
    sg_sub = '0;
    sa_fmt = '0;
    sa_bank = '0;
    sa_conj = '0;
    sa_base = '0;
    sa_blk = '0;
    sa_row = '0;
    sa_grp = '0;
    sa_low = '0;
    sa_high = '0;
    sb_x = '0;
    sb_y = '0;
    sb_conj = '0;
    sb_base = '0;
    sb_blk = '0;
    sb_row = '0;
    sb_grp = '0;
    sb_low = '0;
    sb_high = '0;
    ra_lo = '0;
    ra_hi = '0;
    rx_lo = '0;
    rx_hi = '0;
    ry_lo = '0;
    ry_hi = '0;
    case ({op, seg})
      {6'd0, 2'd0}: begin
        sa_bank = 4'd2;
        sa_row = 4'd2;
        sa_grp = 4'd9;
        sa_low = 4'd7;
        ra_lo = 10'd0;
        ra_hi = 10'd512;
      end
      {6'd1, 2'd0}: begin
        sa_fmt = 2'd2;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd2, 2'd0}: begin
        sa_bank = 4'd2;
        sa_conj = 1'd1;
        sa_row = 4'd7;
        sa_low = 4'd1;
        sa_high = 4'd6;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd0;
        ra_hi = 10'd512;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd3, 2'd0}: begin
        sa_bank = 4'd2;
        sa_conj = 1'd1;
        sa_base = 12'd16;
        sa_row = 4'd7;
        sa_low = 4'd1;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd512;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd3, 2'd1}: begin
        sa_bank = 4'd2;
        sa_conj = 1'd1;
        sa_base = 12'd48;
        sa_row = 4'd7;
        sa_low = 4'd1;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_base = 9'd128;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd512;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd4, 2'd0}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd9;
        sa_conj = 1'd1;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd7;
        sb_y = 4'd8;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd128;
        rx_lo = 10'd0;
        rx_hi = 10'd64;
        ry_lo = 10'd0;
        ry_hi = 10'd64;
      end
      {6'd5, 2'd0}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd9;
        sa_conj = 1'd1;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd128;
        rx_lo = 10'd64;
        rx_hi = 10'd128;
        ry_lo = 10'd64;
        ry_hi = 10'd128;
      end
      {6'd6, 2'd0}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd6;
        sa_conj = 1'd1;
        sa_base = 12'd256;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd128;
        ra_hi = 10'd256;
        rx_lo = 10'd64;
        rx_hi = 10'd128;
        ry_lo = 10'd64;
        ry_hi = 10'd128;
      end
      {6'd6, 2'd1}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd9;
        sa_conj = 1'd1;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd7;
        sb_y = 4'd8;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd128;
        rx_lo = 10'd0;
        rx_hi = 10'd64;
        ry_lo = 10'd0;
        ry_hi = 10'd64;
      end
      {6'd7, 2'd0}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd9;
        sa_conj = 1'd1;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd128;
        rx_lo = 10'd64;
        rx_hi = 10'd128;
        ry_lo = 10'd64;
        ry_hi = 10'd128;
      end
      {6'd8, 2'd0}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd9;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd7;
        sb_y = 4'd8;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd128;
        rx_lo = 10'd64;
        rx_hi = 10'd128;
        ry_lo = 10'd64;
        ry_hi = 10'd128;
      end
      {6'd9, 2'd0}: begin
        sa_bank = 4'd5;
        sa_base = 12'd512;
        sa_row = 4'd2;
        sa_grp = 4'd7;
        sa_low = 4'd5;
        ra_lo = 10'd256;
        ra_hi = 10'd384;
      end
      {6'd10, 2'd0}: begin
        sa_bank = 4'd5;
        sa_base = 12'd496;
        sa_row = 4'd1;
        sa_low = 4'd5;
        sb_x = 4'd3;
        sb_y = 4'd4;
        sb_base = 9'd60;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd256;
        ra_hi = 10'd384;
        rx_lo = 10'd64;
        rx_hi = 10'd128;
        ry_lo = 10'd64;
        ry_hi = 10'd128;
      end
      {6'd11, 2'd0}: begin
        sa_bank = 4'd2;
        sa_blk = 4'd6;
        sa_row = 4'd1;
        sa_low = 4'd7;
        sb_x = 4'd7;
        sb_y = 4'd8;
        sb_base = 9'd128;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd512;
        rx_lo = 10'd128;
        rx_hi = 10'd192;
        ry_lo = 10'd128;
        ry_hi = 10'd192;
      end
      {6'd12, 2'd0}: begin
        sa_bank = 4'd6;
        sa_base = 12'd256;
        sa_row = 4'd5;
        sa_low = 4'd1;
        sb_x = 4'd7;
        sb_y = 4'd8;
        sb_base = 9'd128;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd128;
        ra_hi = 10'd256;
        rx_lo = 10'd128;
        rx_hi = 10'd192;
        ry_lo = 10'd128;
        ry_hi = 10'd192;
      end
      {6'd13, 2'd0}: begin
        sa_bank = 4'd5;
        sa_base = 12'd512;
        sa_row = 4'd5;
        sa_grp = 4'd3;
        sa_low = 4'd2;
        ra_lo = 10'd256;
        ra_hi = 10'd384;
      end
      {6'd14, 2'd0}: begin
        sa_fmt = 2'd1;
        sa_low = 4'd2;
        sa_high = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd0;
        ra_hi = 10'd432;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd15, 2'd0}: begin
        sa_fmt = 2'd1;
        sa_blk = 4'd6;
        sa_low = 4'd2;
        sa_high = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd0;
        ra_hi = 10'd432;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd15, 2'd1}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd4;
        sa_blk = 4'd5;
        sa_low = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd2;
        sb_conj = 1'd1;
        sb_base = 9'd384;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd184;
        rx_lo = 10'd384;
        rx_hi = 10'd448;
        ry_lo = 10'd384;
        ry_hi = 10'd448;
      end
      {6'd15, 2'd2}: begin
        sg_sub = 1'd1;
        sa_base = 12'd864;
        sa_low = 4'd1;
        sa_high = 4'd5;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd432;
        ra_hi = 10'd464;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd16, 2'd0}: begin
        sa_bank = 4'd4;
        sa_base = 12'd16;
        sa_blk = 4'd5;
        sa_low = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd2;
        sb_base = 9'd448;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd184;
        rx_lo = 10'd448;
        rx_hi = 10'd512;
        ry_lo = 10'd448;
        ry_hi = 10'd512;
      end
      {6'd17, 2'd0}: begin
        sa_fmt = 2'd1;
        sa_base = 12'd992;
        sa_low = 4'd2;
        sa_high = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd0;
        ra_hi = 10'd432;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd17, 2'd1}: begin
        sg_sub = 1'd1;
        sa_base = 12'd896;
        sa_low = 4'd1;
        sa_high = 4'd5;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_base = 9'd64;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd432;
        ra_hi = 10'd464;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd18, 2'd0}: begin
        sa_fmt = 2'd1;
        sa_base = 12'd992;
        sa_blk = 4'd6;
        sa_low = 4'd2;
        sa_high = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd0;
        ra_hi = 10'd432;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd18, 2'd1}: begin
        sg_sub = 1'd1;
        sa_bank = 4'd4;
        sa_blk = 4'd5;
        sa_low = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd2;
        sb_conj = 1'd1;
        sb_base = 9'd384;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd184;
        rx_lo = 10'd384;
        rx_hi = 10'd448;
        ry_lo = 10'd384;
        ry_hi = 10'd448;
      end
      {6'd18, 2'd2}: begin
        sg_sub = 1'd1;
        sa_base = 12'd896;
        sa_low = 4'd1;
        sa_high = 4'd5;
        sb_x = 4'd5;
        sb_y = 4'd3;
        sb_conj = 1'd1;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        sb_high = 4'd8;
        ra_lo = 10'd432;
        ra_hi = 10'd464;
        rx_lo = 10'd0;
        rx_hi = 10'd256;
        ry_lo = 10'd0;
        ry_hi = 10'd256;
      end
      {6'd19, 2'd0}: begin
        sa_bank = 4'd4;
        sa_base = 12'd16;
        sa_blk = 4'd5;
        sa_low = 4'd1;
        sb_x = 4'd5;
        sb_y = 4'd2;
        sb_base = 9'd448;
        sb_grp = 4'd1;
        sb_low = 4'd3;
        ra_lo = 10'd0;
        ra_hi = 10'd184;
        rx_lo = 10'd448;
        rx_hi = 10'd512;
        ry_lo = 10'd448;
        ry_hi = 10'd512;
      end
      default: begin
        sg_sub = 1'b0;
      end
    endcase
  end

endmodule
