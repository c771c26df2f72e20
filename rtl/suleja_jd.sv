// Suleja-JD joint detector

module suleja_jd #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [7:0]  smp_slot,
  input  logic [31:0] smp_data,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic        est_first,
  input  logic        est_last,
  input  logic [63:0] est_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [31:0] sym_data,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq
);

  // Bank numbers
  localparam int BANK_RSP = 2;
  localparam int BANK_GEN0 = 3;
  localparam int BANK_FB0 = 6;

  // Domain resets
  logic core_reset_n;
  logic apb_reset_n;

  jd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  jd_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Register file and set-up crossing
  logic        set_load;
  logic [15:0] set_code_mask;
  logic [15:0] set_mod_mask;
  logic [15:0] set_noise;
  logic [31:0] set_scramble;
  logic [7:0]  set_first_slot;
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

  jd_apb_regs u_apb_regs (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .set_load       (set_load),
    .set_code_mask  (set_code_mask),
    .set_mod_mask   (set_mod_mask),
    .set_noise      (set_noise),
    .set_scramble   (set_scramble),
    .set_first_slot (set_first_slot),
    .ev_slot_done   (ev_slot_done),
    .ev_done_slot   (ev_done_slot),
    .ev_drop        (ev_drop),
    .ev_drop_second (ev_drop_second),
    .ev_drop_noset  (ev_drop_noset),
    .ev_pivot       (ev_pivot),
    .ev_pivot_codes (ev_pivot_codes),
    .ev_est_discard (ev_est_discard),
    .ev_set_taken   (ev_set_taken),
    .core_set_valid (core_set_valid)
  );

  // Sample writer
  logic [1:0]       writer_en;
  logic [1:0][8:0]  writer_addr;
  logic [1:0][63:0] writer_wdata;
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

  jd_sample_writer u_sample_writer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_slot      (smp_slot),
    .smp_data      (smp_data),
    .wr_en         (writer_en),
    .wr_addr       (writer_addr),
    .wr_wdata      (writer_wdata),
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

  // Response builder
  // The builder's NSH holds from the end of a build to the next accepted header. The scheduler accepts a
  // header only once the slot before has left the feedback unit, so the lane array has latched the NSH of
  // that slot at its start.
  logic        builder_en;
  logic [8:0]  builder_addr;
  logic [63:0] builder_wdata;
  logic [1:0]  builder_gen_en;
  logic [7:0]  builder_gen_addr;
  logic [1:0]  builder_gen_mask;
  logic [63:0] builder_gen_wdata;
  logic [4:0]  build_nsh;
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

  jd_response_builder u_response_builder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_data      (est_data),
    .rsp_en        (builder_en),
    .rsp_addr      (builder_addr),
    .rsp_wdata     (builder_wdata),
    .gen_en        (builder_gen_en),
    .gen_addr      (builder_gen_addr),
    .gen_mask      (builder_gen_mask),
    .gen_wdata     (builder_gen_wdata),
    .nsh           (build_nsh),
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

  // Scheduler
  logic        lane_start;
  logic        lane_smp_buf;
  logic [15:0] lane_code_mask;
  logic [15:0] lane_noise;
  logic        lane_busy;
  logic        lane_done;
  logic        lane_field_done;
  logic        lane_v_block;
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

  jd_scheduler u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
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

  // Lane array
  logic [9:0]       lane_en;
  logic [9:0]       lane_we;
  logic [9:0][8:0]  lane_addr;
  logic [9:0][63:0] lane_wdata;
  logic [9:0][63:0] bank_rdata;

  jd_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (lane_start),
    .smp_buf     (lane_smp_buf),
    .code_mask   (lane_code_mask),
    .noise       (lane_noise),
    .slot_nsh    (build_nsh),
    .fb_free     (fb_free),
    .busy        (lane_busy),
    .done        (lane_done),
    .field_done  (lane_field_done),
    .v_block     (lane_v_block),
    .pivot_codes (lane_pivot_codes),
    .steps       (),
    .nsh         (),
    .mem_en      (lane_en),
    .mem_we      (lane_we),
    .mem_addr    (lane_addr),
    .mem_wdata   (lane_wdata),
    .mem_rdata   (bank_rdata)
  );

  // Feedback unit and symbol output
  logic             feedback_rsp_en;
  logic             feedback_gen_en;
  logic [8:0]       feedback_v_addr;
  logic             feedback_rsp_gnt;
  logic             feedback_gen_gnt;
  logic [3:0]       feedback_fb_en;
  logic [3:0][8:0]  feedback_fb_addr;
  logic [3:0][63:0] feedback_fb_rdata;
  logic             push;
  logic [31:0]      push_data;
  logic             push_last;
  logic [4:0]       fill;

  jd_feedback u_feedback (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .code_mask    (fb_code_mask),
    .mod_mask     (fb_mod_mask),
    .trailer_word (fb_trailer_word),
    .field_done   (lane_field_done),
    .v_block      (lane_v_block),
    .rsp_en       (feedback_rsp_en),
    .gen_en       (feedback_gen_en),
    .v_addr       (feedback_v_addr),
    .rsp_gnt      (feedback_rsp_gnt),
    .gen_gnt      (feedback_gen_gnt),
    .rsp_rdata    (bank_rdata[BANK_RSP]),
    .gen_rdata    (bank_rdata[BANK_GEN0]),
    .fb_en        (feedback_fb_en),
    .fb_addr      (feedback_fb_addr),
    .fb_rdata     (feedback_fb_rdata),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .fill         (fill),
    .trl_req      (trl_req),
    .trl_word     (trl_word),
    .trl_ack      (trl_ack),
    .busy         (fb_busy),
    .slot_done    (fb_slot_done),
    .fb_free      (fb_free),
    .rsp_free     (fb_rsp_free)
  );

  jd_symbol_out u_symbol_out (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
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

  // Bank request multiplexers
  logic [9:0]       bank_en;
  logic [9:0]       bank_we;
  logic [9:0][8:0]  bank_addr;
  logic [9:0][63:0] bank_wdata;
  logic [1:0][1:0]  gen_mask;

  // Route every bank's requests
  // The lane array's requests take priority over the feedback unit's reads of v in the response bank and in
  // gen0, and the lane array touches the feedback banks only while the feedback unit has released them.
  // The builder writes gen0 and gen1 while it owns the response buffer. It takes a set only once the slot
  // before has left the feedback unit, and the lane array starts the set's slot only after the build, so
  // neither of them uses these banks then.
  assign feedback_rsp_gnt = !own_rsp_builder && !lane_en[BANK_RSP];
  assign feedback_gen_gnt = !own_rsp_builder && !lane_en[BANK_GEN0];

  always_comb begin
    bank_en = lane_en;
    bank_we = lane_we;
    bank_addr = lane_addr;
    bank_wdata = lane_wdata;

    // Select sample buffer owners
    for (int bank = 0; bank < 2; bank++) begin
      if (!own_smp_lanes[bank]) begin
        bank_en[bank] = writer_en[bank];
        bank_we[bank] = writer_en[bank];
        bank_addr[bank] = writer_addr[bank];
        bank_wdata[bank] = writer_wdata[bank];
      end
    end

    // Share the response buffer
    if (own_rsp_builder) begin
      bank_en[BANK_RSP] = builder_en;
      bank_we[BANK_RSP] = builder_en;
      bank_addr[BANK_RSP] = builder_addr;
      bank_wdata[BANK_RSP] = builder_wdata;
    end else if (!lane_en[BANK_RSP]) begin
      bank_en[BANK_RSP] = feedback_rsp_en;
      bank_we[BANK_RSP] = 1'b0;
      bank_addr[BANK_RSP] = feedback_v_addr;
    end

    // Share gen0 for v of field 2
    if (!lane_en[BANK_GEN0]) begin
      bank_en[BANK_GEN0] = feedback_gen_en;
      bank_we[BANK_GEN0] = 1'b0;
      bank_addr[BANK_GEN0] = feedback_v_addr;
    end

    // Give the generator banks to the builder
    gen_mask = {2'b11, 2'b11};
    if (own_rsp_builder) begin
      for (int index = 0; index < 2; index++) begin
        bank_en[BANK_GEN0 + index] = builder_gen_en[index];
        bank_we[BANK_GEN0 + index] = builder_gen_en[index];
        bank_addr[BANK_GEN0 + index] = {1'b0, builder_gen_addr};
        bank_wdata[BANK_GEN0 + index] = builder_gen_wdata;
        gen_mask[index] = builder_gen_mask;
      end
    end

    // Share the feedback banks
    for (int index = 0; index < 4; index++) begin
      if (!lane_en[BANK_FB0 + index]) begin
        bank_en[BANK_FB0 + index] = feedback_fb_en[index];
        bank_we[BANK_FB0 + index] = 1'b0;
        bank_addr[BANK_FB0 + index] = feedback_fb_addr[index];
      end
    end
  end

  // Return feedback bank data
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      feedback_fb_rdata[index] = bank_rdata[BANK_FB0 + index];
    end
  end

  // Memories
  jd_sram_512x64 u_smp0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[0]),
    .req_we    (bank_we[0]),
    .req_addr  (bank_addr[0]),
    .req_wdata (bank_wdata[0]),
    .rd_data   (bank_rdata[0])
  );

  jd_sram_512x64 u_smp1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[1]),
    .req_we    (bank_we[1]),
    .req_addr  (bank_addr[1]),
    .req_wdata (bank_wdata[1]),
    .rd_data   (bank_rdata[1])
  );

  jd_sram_512x64 u_rsp (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[2]),
    .req_we    (bank_we[2]),
    .req_addr  (bank_addr[2]),
    .req_wdata (bank_wdata[2]),
    .rd_data   (bank_rdata[2])
  );

  jd_sram_256x64 #(
    .HALF_WRITES (1'b1)
  ) u_gen0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[3]),
    .req_we    (bank_we[3]),
    .req_addr  (bank_addr[3]),
    .req_wdata (bank_wdata[3]),
    .req_mask  (gen_mask[0]),
    .rd_data   (bank_rdata[3])
  );

  jd_sram_256x64 #(
    .HALF_WRITES (1'b1)
  ) u_gen1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[4]),
    .req_we    (bank_we[4]),
    .req_addr  (bank_addr[4]),
    .req_wdata (bank_wdata[4]),
    .req_mask  (gen_mask[1]),
    .rd_data   (bank_rdata[4])
  );

  jd_sram_512x64 u_fft (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[5]),
    .req_we    (bank_we[5]),
    .req_addr  (bank_addr[5]),
    .req_wdata (bank_wdata[5]),
    .rd_data   (bank_rdata[5])
  );

  jd_sram_256x64 u_fb0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[6]),
    .req_we    (bank_we[6]),
    .req_addr  (bank_addr[6]),
    .req_wdata (bank_wdata[6]),
    .rd_data   (bank_rdata[6])
  );

  jd_sram_256x64 u_fb1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[7]),
    .req_we    (bank_we[7]),
    .req_addr  (bank_addr[7]),
    .req_wdata (bank_wdata[7]),
    .rd_data   (bank_rdata[7])
  );

  jd_sram_256x64 u_fb2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[8]),
    .req_we    (bank_we[8]),
    .req_addr  (bank_addr[8]),
    .req_wdata (bank_wdata[8]),
    .rd_data   (bank_rdata[8])
  );

  jd_sram_256x64 u_fb3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .req_en    (bank_en[9]),
    .req_we    (bank_we[9]),
    .req_addr  (bank_addr[9]),
    .req_wdata (bank_wdata[9]),
    .rd_data   (bank_rdata[9])
  );

`ifndef SYNTHESIS
  // Check that nothing else uses the generator banks while the builder owns them
  // The checks start after the first core reset, since registers start at random values in some simulations.
  bit core_reset_seen = 1'b0;

  always @(negedge core_reset_n) begin
    core_reset_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_reset_seen && core_reset_n && own_rsp_builder) begin
      assert (!lane_en[BANK_GEN0] && !lane_en[BANK_GEN0 + 1] && !feedback_gen_en)
      else $error("suleja_jd: generator bank requested by another unit while the builder owns it");
    end
    if (core_reset_seen && core_reset_n && builder_gen_en != 2'b00) begin
      assert (own_rsp_builder)
      else $error("suleja_jd: builder write to gen0 or gen1 outside its ownership");
    end
  end
`endif

endmodule
