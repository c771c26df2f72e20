// Sample writer

module jd_sample_writer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  input  logic             smp_first,
  input  logic [7:0]       smp_slot,
  input  logic [31:0]      smp_data,

  output logic [1:0]       wr_en,
  output logic [1:0][8:0]  wr_addr,
  output logic [1:0][63:0] wr_wdata,

  input  logic             mid_valid,
  output logic             mid_ready,
  input  logic             mid_buf,
  input  logic [4:0]       mid_addr,
  input  logic [63:0]      mid_data,

  input  logic             offer_valid,
  input  logic             offer_buf,
  input  logic             offer_reuse,
  input  logic             stop_fill,
  input  logic             stop_buf,

  output logic             slot_start,
  output logic             slot_drop_old,
  output logic             slot_drop_new,
  output logic             slot_orphan,
  output logic             slot_full,
  output logic             slot_buf,
  output logic [7:0]       slot_number
);

  localparam logic [9:0] LAST_CHIP = 10'd863;
  localparam logic [8:0] MID_BASE = 9'd432;

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    SKIP
  } state_t;

  state_t      state;
  logic        in_valid;
  logic        in_first;
  logic [7:0]  in_slot;
  logic [31:0] in_data;
  logic        current_buf;
  logic [9:0]  chip;
  logic [31:0] low_chip;
  logic        word_first;
  logic        word_next;
  logic        filling;
  logic        write_now;
  logic        mid_take;
  logic        stopped;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [8:0]  request_addr;
  logic [63:0] request_data;

  // Register the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_first <= smp_first;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= smp_slot;
    in_data <= smp_data;
  end

  // Classify the word
  assign word_first = in_valid & in_first;
  assign word_next = in_valid & ~in_first;
  assign filling = state == FILL;

  // Report slot events
  assign slot_start = word_first & (filling | offer_valid);
  assign slot_drop_old = filling | offer_reuse;
  assign slot_drop_new = word_first & ~filling & ~offer_valid;
  assign slot_orphan = word_next & (state == IDLE);
  assign slot_full = word_next & filling & (chip == LAST_CHIP);
  assign slot_buf = filling ? current_buf : offer_buf;
  assign slot_number = in_slot;

  // Stop a slot that the scheduler dropped
  // A stop never comes in a cycle with a slot event, so it cannot cancel a slot that starts.
  assign stopped = stop_fill & filling & (stop_buf == current_buf);

  // Track the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current_buf <= 1'b0;
      chip <= '0;
    end else if (word_first) begin
      if (slot_start) begin
        state <= FILL;
        current_buf <= slot_buf;
        chip <= 10'd1;
      end else begin
        state <= SKIP;
      end
    end else if (slot_orphan | slot_full | stopped) begin
      state <= SKIP;
    end else if (word_next & filling) begin
      chip <= chip + 10'd1;
    end
  end

  // Hold the even chip
  always_ff @(posedge clk) begin
    if (word_first | (word_next & filling & ~chip[0])) begin
      low_chip <= in_data;
    end
  end

  // Share the free cycles with the midamble
  assign write_now = word_next & filling & chip[0];
  assign mid_ready = ~write_now;
  assign mid_take = mid_valid & ~write_now;

  assign write_addr = write_now ? chip[9:1] : MID_BASE + 9'(mid_addr);
  assign write_data = write_now ? {in_data, low_chip} : mid_data;

  // Register the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en[0] <= (write_now & ~current_buf) | (mid_take & ~mid_buf);
      wr_en[1] <= (write_now & current_buf) | (mid_take & mid_buf);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now | mid_take) begin
      request_addr <= write_addr;
      request_data <= write_data;
    end
  end

  assign wr_addr[0] = request_addr;
  assign wr_addr[1] = request_addr;
  assign wr_wdata[0] = request_data;
  assign wr_wdata[1] = request_data;

endmodule
