// APB register file

module jd_apb_regs (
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
  output logic        apb_irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        set_load,
  output logic [15:0] set_code_mask,
  output logic [15:0] set_mod_mask,
  output logic [15:0] set_noise,
  output logic [31:0] set_scramble,
  output logic [7:0]  set_first_slot,
  input  logic        ev_slot_done,
  input  logic [7:0]  ev_done_slot,
  input  logic        ev_drop,
  input  logic        ev_drop_second,
  input  logic        ev_drop_noset,
  input  logic        ev_pivot,
  input  logic [15:0] ev_pivot_codes,
  input  logic        ev_est_discard,
  input  logic        ev_set_taken,
  input  logic        core_set_valid
);

  localparam logic [31:0] ID_VALUE = 32'h534A_4401;

  // Number the registers by word
  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CODE_MASK   = 4'd1;
  localparam logic [3:0] INDEX_MOD_MASK    = 4'd2;
  localparam logic [3:0] INDEX_NOISE       = 4'd3;
  localparam logic [3:0] INDEX_SCRAMBLE    = 4'd4;
  localparam logic [3:0] INDEX_FIRST_SLOT  = 4'd5;
  localparam logic [3:0] INDEX_COMMIT      = 4'd6;
  localparam logic [3:0] INDEX_STATUS      = 4'd7;
  localparam logic [3:0] INDEX_IRQ_ENABLE  = 4'd8;
  localparam logic [3:0] INDEX_DROP_COUNT  = 4'd9;
  localparam logic [3:0] INDEX_PIVOT_CODES = 4'd10;
  localparam logic [3:0] INDEX_LAST_SLOT   = 4'd11;

  // APB domain
  logic        access_wait;
  logic        access_done;
  logic        access_error;
  logic        write_strobe;
  logic [3:0]  index;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  logic        commit_write;
  logic        commit_accept;
  logic [5:0]  status_clear;

  logic [15:0] code_mask;
  logic [15:0] mod_mask;
  logic [15:0] noise;
  logic [31:0] scramble;
  logic [7:0]  first_slot;
  logic [7:0]  irq_enable;
  logic [5:0]  status;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;
  logic [15:0] pivot_codes;
  logic [8:0]  last_slot;

  logic [15:0] transfer_code_mask;
  logic [15:0] transfer_mod_mask;
  logic [15:0] transfer_noise;
  logic [31:0] transfer_scramble;
  logic [7:0]  transfer_first_slot;

  logic        set_request;
  logic        set_ack_apb;
  logic        set_busy;
  logic        set_valid_apb;
  logic        status_request_apb;
  logic        status_ack;
  logic        status_take;

  // Core domain
  logic        set_request_core;
  logic        set_ack;
  logic        set_take;
  logic        status_request;
  logic        status_ack_core;
  logic        status_idle;
  logic        ship;
  logic [5:0]  event_bits;
  logic        drop_event;
  logic [1:0]  drop_events;
  logic [16:0] pending_drop_sum;
  logic        any_event;
  logic [5:0]  pending_sticky;
  logic [15:0] pending_drops;
  logic        pending_pivot;
  logic        pending_change;
  logic [15:0] held_pivot_codes;
  logic [7:0]  held_slot;

  logic [5:0]  snapshot_sticky;
  logic [15:0] snapshot_drops;
  logic        snapshot_pivot;
  logic [15:0] snapshot_pivot_codes;
  logic [7:0]  snapshot_slot;

  // Time every access with one wait state
  // pready comes from psel alone, so an access whose setup phase met the reset still completes.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_wait <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      access_wait <= apb_psel & ~access_wait & ~apb_pready;
      apb_pready <= access_done;
      apb_pslverr <= access_done & access_error;
    end
  end

  assign access_done = apb_psel & access_wait;

  // Decode the address
  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) & (index <= INDEX_LAST_SLOT);
  assign read_only = (index == INDEX_ID) | (index == INDEX_DROP_COUNT) | (index == INDEX_PIVOT_CODES) |
                     (index == INDEX_LAST_SLOT);
  assign commit_write = apb_pwrite & (index == INDEX_COMMIT);
  assign access_error = ~mapped | (apb_pwrite & read_only) | (commit_write & set_busy);
  assign write_strobe = access_done & apb_penable & apb_pwrite & ~access_error;
  assign commit_accept = write_strobe & commit_write & apb_pwdata[0];

  // Write the set-up registers
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      code_mask <= '0;
      mod_mask <= '0;
      noise <= '0;
      scramble <= '0;
      first_slot <= '0;
      irq_enable <= '0;
    end else if (write_strobe) begin
      if (index == INDEX_CODE_MASK) begin
        code_mask <= apb_pwdata[15:0];
      end
      if (index == INDEX_MOD_MASK) begin
        mod_mask <= apb_pwdata[15:0];
      end
      if (index == INDEX_NOISE) begin
        noise <= apb_pwdata[15:0];
      end
      if (index == INDEX_SCRAMBLE) begin
        scramble <= apb_pwdata;
      end
      if (index == INDEX_FIRST_SLOT) begin
        first_slot <= apb_pwdata[7:0];
      end
      if (index == INDEX_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[7:0];
      end
    end
  end

  // Copy the set into the transfer registers
  // These have no reset, so an APB reset during a transfer leaves the core reading a whole set.
  always_ff @(posedge apb_clk) begin
    if (commit_accept) begin
      transfer_code_mask <= code_mask;
      transfer_mod_mask <= mod_mask;
      transfer_noise <= noise;
      transfer_scramble <= scramble;
      transfer_first_slot <= first_slot;
    end
  end

  // Request the set transfer
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      set_request <= 1'b0;
    end else if (commit_accept) begin
      set_request <= 1'b1;
    end else if (set_ack_apb) begin
      set_request <= 1'b0;
    end
  end

  assign set_busy = set_request | set_ack_apb;

  jd_sync u_set_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (set_request),
    .q     (set_request_core)
  );

  jd_sync u_set_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (set_ack),
    .q     (set_ack_apb)
  );

  // Load the set in the core on the request's rising edge
  assign set_take = set_request_core & ~set_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_ack <= 1'b0;
      set_load <= 1'b0;
      set_code_mask <= '0;
      set_mod_mask <= '0;
      set_noise <= '0;
      set_scramble <= '0;
      set_first_slot <= '0;
    end else begin
      set_ack <= set_request_core;
      set_load <= set_take;
      if (set_take) begin
        set_code_mask <= transfer_code_mask;
        set_mod_mask <= transfer_mod_mask;
        set_noise <= transfer_noise;
        set_scramble <= transfer_scramble;
        set_first_slot <= transfer_first_slot;
      end
    end
  end

  // Collect the core events
  assign event_bits = {ev_set_taken, ev_est_discard, ev_pivot & (ev_pivot_codes != 16'd0), ev_drop_noset, ev_drop,
                       ev_slot_done};
  assign drop_event = ev_drop | ev_drop_noset;
  // A start can drop its own or the cut slot together with a waiting slot, so a cycle carries up to two drops
  assign drop_events = {1'b0, drop_event} + {1'b0, ev_drop_second};
  assign pending_drop_sum = {1'b0, pending_drops} + {15'd0, drop_events};
  assign any_event = ev_slot_done | drop_event | ev_pivot | ev_est_discard | ev_set_taken;
  assign status_idle = ~status_request & ~status_ack_core;
  assign ship = pending_change & status_idle;

  // Accumulate events until the next snapshot leaves
  // A snapshot carries the events since the previous one, and the events of the shipping cycle
  // start the next accumulation, so none is lost.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_sticky <= '0;
      pending_drops <= '0;
      pending_pivot <= 1'b0;
      pending_change <= 1'b0;
    end else if (ship) begin
      pending_sticky <= event_bits;
      pending_drops <= {14'd0, drop_events};
      pending_pivot <= ev_pivot;
      pending_change <= any_event;
    end else begin
      pending_sticky <= pending_sticky | event_bits;
      pending_drops <= pending_drop_sum[16] ? 16'hFFFF : pending_drop_sum[15:0];
      pending_pivot <= pending_pivot | ev_pivot;
      pending_change <= pending_change | any_event;
    end
  end

  // Hold the last pivot codes and slot
  always_ff @(posedge core_clk) begin
    if (ev_pivot) begin
      held_pivot_codes <= ev_pivot_codes;
    end
    if (ev_slot_done) begin
      held_slot <= ev_done_slot;
    end
  end

  // Take the snapshot
  // No reset here, for the same reason as the transfer registers.
  always_ff @(posedge core_clk) begin
    if (ship) begin
      snapshot_sticky <= pending_sticky;
      snapshot_drops <= pending_drops;
      snapshot_pivot <= pending_pivot;
      snapshot_pivot_codes <= held_pivot_codes;
      snapshot_slot <= held_slot;
    end
  end

  // Request the status transfer
  // The core reset must last 12 core_clk cycles (100 ns), so that the APB side's acknowledge of a
  // transfer cut by the reset has fallen before the core sends again. The APB reset needs 3
  // apb_clk cycles for the same reason in the other direction.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (ship) begin
      status_request <= 1'b1;
    end else if (status_ack_core) begin
      status_request <= 1'b0;
    end
  end

  jd_sync u_status_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (status_request),
    .q     (status_request_apb)
  );

  jd_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  jd_sync u_set_valid_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_set_valid),
    .q     (set_valid_apb)
  );

  // Merge the snapshot into the status registers
  // A bit set by the snapshot wins over a clear in the same cycle, since its event was not
  // yet visible to the clearing write.
  assign status_take = status_request_apb & ~status_ack;
  assign status_clear = (write_strobe & (index == INDEX_STATUS)) ? apb_pwdata[5:0] : 6'd0;
  assign drop_sum = {1'b0, drop_count} + {1'b0, snapshot_drops};

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_ack <= 1'b0;
      status <= '0;
      drop_count <= '0;
      pivot_codes <= '0;
      last_slot <= '0;
    end else begin
      status_ack <= status_request_apb;
      if (status_take) begin
        status <= (status & ~status_clear) | snapshot_sticky;
        drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        if (snapshot_pivot) begin
          pivot_codes <= snapshot_pivot_codes;
        end
        if (snapshot_sticky[0]) begin
          last_slot <= {1'b1, snapshot_slot};
        end
      end else begin
        status <= status & ~status_clear;
      end
    end
  end

  // Raise the interrupt
  assign apb_irq = |({2'b00, status} & irq_enable);

  // Select the read word
  always_comb begin
    read_value = '0;
    case (index)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CODE_MASK:   read_value[15:0] = code_mask;
      INDEX_MOD_MASK:    read_value[15:0] = mod_mask;
      INDEX_NOISE:       read_value[15:0] = noise;
      INDEX_SCRAMBLE:    read_value = scramble;
      INDEX_FIRST_SLOT:  read_value[7:0] = first_slot;
      INDEX_COMMIT:      read_value[1:0] = {set_valid_apb, set_busy};
      INDEX_STATUS:      read_value[5:0] = status;
      INDEX_IRQ_ENABLE:  read_value[7:0] = irq_enable;
      INDEX_DROP_COUNT:  read_value[15:0] = drop_count;
      INDEX_PIVOT_CODES: read_value[15:0] = pivot_codes;
      INDEX_LAST_SLOT:   read_value[8:0] = last_slot;
      default:           read_value = '0;
    endcase
    if (apb_paddr[11:6] != 6'd0) begin
      read_value = '0;
    end
  end

  // Register the read word every cycle
  // The address is stable from the setup phase, so the word loaded at the end of the wait state
  // is the one shown with pready.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

endmodule
