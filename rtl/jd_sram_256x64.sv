// 256 x 64 SRAM wrapper

module jd_sram_256x64 #(
  parameter bit HALF_WRITES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [1:0]  req_mask = 2'b11,
  output logic [63:0] rd_data
);

  logic        bank_clk;
  logic        bank_enable;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic        read_capture;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [1:0]  macro_mask;
  logic [63:0] macro_rdata;

  // Gate the register bank
  assign bank_enable = req_en | read_capture;

  jd_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Track the access pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      macro_enable <= req_en;
      read_capture <= macro_enable & macro_read;
    end
  end

  // Register the request, dropping address bit 8
  always_ff @(posedge bank_clk) begin
    macro_write <= req_en & req_we;
    macro_read <= req_en & ~req_we;
    macro_addr <= req_addr[7:0];
    macro_wdata <= req_wdata;
  end

  // Register the half mask where the bank takes half-word writes
  if (HALF_WRITES) begin : g_half
    always_ff @(posedge bank_clk) begin
      macro_mask <= req_mask;
    end
  end else begin : g_whole
    assign macro_mask = 2'b11;
  end

  // Capture the read word
  // The register loads at every enabled edge, not only two edges after a read. The macro holds
  // A_DOUT from one read to the next, so no hold mux is needed behind its output pins.
  always_ff @(posedge bank_clk) begin
    rd_data <= macro_rdata;
  end

  // Spread the half masks, tie the delay high and the BIST port off
  // Bit 0 of the mask enables bits 31:0 and bit 1 bits 63:32. Without HALF_WRITES, or with the mask left
  // open, every write is a whole word. The macro ignores the mask on reads.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        ({{32{macro_mask[1]}}, {32{macro_mask[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
