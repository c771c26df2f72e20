// APB register file unit test

`timescale 1ns/1ps

module tb_jd_apb_regs;

  localparam realtime APB_PERIOD = 25.0;
  localparam realtime CORE_PERIOD = 8.7;
  localparam realtime WINDOW = 1500.0;
  localparam realtime QUIET = 2000.0;
  localparam int      SWEEP_CYCLES = 48;

  // Register offsets
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CODE_MASK   = 12'h004;
  localparam logic [11:0] MOD_MASK    = 12'h008;
  localparam logic [11:0] NOISE       = 12'h00C;
  localparam logic [11:0] SCRAMBLE    = 12'h010;
  localparam logic [11:0] FIRST_SLOT  = 12'h014;
  localparam logic [11:0] COMMIT      = 12'h018;
  localparam logic [11:0] STATUS      = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] DROP_COUNT  = 12'h024;
  localparam logic [11:0] PIVOT_CODES = 12'h028;
  localparam logic [11:0] LAST_SLOT   = 12'h02C;

  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        set_load;
  logic [15:0] set_code_mask;
  logic [15:0] set_mod_mask;
  logic [15:0] set_noise;
  logic [31:0] set_scramble;
  logic [7:0]  set_first_slot;
  logic        ev_slot_done = 1'b0;
  logic [7:0]  ev_done_slot = '0;
  logic        ev_drop = 1'b0;
  logic        ev_drop_second = 1'b0;
  logic        ev_drop_noset = 1'b0;
  logic        ev_pivot = 1'b0;
  logic [15:0] ev_pivot_codes = '0;
  logic        ev_est_discard = 1'b0;
  logic        ev_set_taken = 1'b0;
  logic        core_set_valid = 1'b0;

  jd_apb_regs dut (.*);

  // Bookkeeping
  int          passed = 0;
  int          failed = 0;
  int          apb_reset_cycles = 3;
  int          core_reset_cycles = 12;
  int          apb_resets = 0;
  int          core_resets = 0;
  realtime     last_apb_reset = -1.0e9;
  realtime     core_reset_times [$];

  // Set-up model
  logic [87:0] setup_model;
  logic [7:0]  irq_enable_model;
  logic [87:0] accepted_set;
  bit          accepted_known = 1'b0;
  bit          load_outstanding = 1'b0;
  realtime     accept_time = 0.0;
  logic [87:0] core_set;
  int          set_loads = 0;
  int          commits = 0;

  // Event log
  realtime     event_times [$];
  logic [5:0]  event_bits [$];
  int          event_drops [$];
  bit          event_slotted [$];
  logic [7:0]  event_slots [$];
  realtime     clear_times [6];
  int          event_percent = 0;
  bit          event_request = 1'b0;
  bit          drop_flood = 1'b0;
  logic [7:0]  next_slot = 8'd0;

  // Crossing windows
  realtime     transfer_change = -1.0e9;
  realtime     snapshot_change = -1.0e9;
  int          set_takes = 0;
  int          status_takes = 0;
  bit          monitors_on = 1'b0;
  bit          abandon_on_reset = 1'b0;
  int          drop_base = 0;
  logic [31:0] slot_base = '0;
  logic [31:0] pivot_base = '0;

  initial begin
    realtime phase;
    phase = real'($urandom_range(0, 24999)) / 1000.0;
    #(phase);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    realtime phase;
    phase = real'($urandom_range(0, 8699)) / 1000.0;
    #(phase);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [15:0] pivot_of(input logic [7:0] slot);
    logic [15:0] codes;
    codes = {slot, slot ^ 8'h5A} & 16'hA5F3;
    if (slot[1:0] == 2'b00) codes = 16'd0;
    return codes;
  endfunction

  function automatic logic [87:0] random_set();
    return {$urandom, $urandom, 24'($urandom)};
  endfunction

  // Pack a set in port order: code mask, mod mask, noise, scramble, first slot
  function automatic logic [87:0] core_view();
    return {set_code_mask, set_mod_mask, set_noise, set_scramble, set_first_slot};
  endfunction

  // Drive the domain resets
  // A domain reset asserts at any time and releases just after the edge that ends its count,
  // as the reset synchronizer in front of this block releases it.
  task automatic apb_reset_pulse(input int cycles);
    apb_rst_n = 1'b0;
    apb_resets++;
    last_apb_reset = $realtime;
    setup_model = '0;
    irq_enable_model = '0;
    drop_base = 0;
    slot_base = '0;
    pivot_base = '0;
    repeat (cycles) @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_resets++;
    core_reset_times.push_back($realtime);
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int apb_cycles, input int core_cycles);
    fork
      apb_reset_pulse(apb_cycles);
      core_reset_pulse(core_cycles);
    join
  endtask

  // Run one APB access
  // The setup phase starts at the next falling edge. Unless a reset meets the access, it must
  // take exactly one wait state. With abandon_on_reset the master drops the access when the APB
  // reset meets it, as a master in the same reset domain does; otherwise it waits it out.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit reset_met);
    int access_cycles;
    int resets_before;
    bit reset_at_start;
    resets_before = apb_resets;
    @(negedge apb_clk);
    reset_at_start = (apb_rst_n !== 1'b1);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    access_cycles = 0;
    do begin
      @(posedge apb_clk);
      access_cycles++;
    end while (apb_pready !== 1'b1 && access_cycles < 10 && !(abandon_on_reset && apb_rst_n !== 1'b1));
    read_data = apb_prdata;
    error = apb_pslverr;
    reset_met = reset_at_start || (apb_resets != resets_before) || (apb_rst_n !== 1'b1);
    if (!(abandon_on_reset && reset_met)) begin
      check(apb_pready === 1'b1, $sformatf("access to %h never completed", address));
    end
    if (!reset_met) check(access_cycles == 2, $sformatf("access to %h took %0d access cycles", address, access_cycles));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    bit          reset_met;
    apb_access(1'b1, address, data, read_data, error, reset_met);
    if (!reset_met) check(error == expect_error, $sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
    if (reset_met && address == STATUS) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (data[bit_index]) clear_times[bit_index] = $realtime;
      end
    end
    if (!reset_met && !error) begin
      case (address)
        CODE_MASK:  setup_model[87:72] = data[15:0];
        MOD_MASK:   setup_model[71:56] = data[15:0];
        NOISE:      setup_model[55:40] = data[15:0];
        SCRAMBLE:   setup_model[39:8] = data;
        FIRST_SLOT: setup_model[7:0] = data[7:0];
        IRQ_ENABLE: irq_enable_model = data[7:0];
        STATUS: begin
          for (int bit_index = 0; bit_index < 6; bit_index++) begin
            if (data[bit_index]) clear_times[bit_index] = $realtime;
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit valid);
    bit error;
    bit reset_met;
    apb_access(1'b0, address, 32'd0, read_data, error, reset_met);
    valid = !reset_met;
    if (valid) check(error == 1'b0, $sformatf("read %h: unexpected pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    bit          valid;
    apb_read(address, read_data, valid);
    if (valid) check(read_data === expected, $sformatf("%s reads %h, expected %h", name, read_data, expected));
  endtask

  task automatic write_setup(input logic [87:0] value);
    apb_write(CODE_MASK, {$urandom, 16'd0} | value[87:72], 1'b0);
    apb_write(MOD_MASK, value[71:56], 1'b0);
    apb_write(NOISE, value[55:40], 1'b0);
    apb_write(SCRAMBLE, value[39:8], 1'b0);
    apb_write(FIRST_SLOT, value[7:0], 1'b0);
  endtask

  // Commit the set-up registers
  task automatic commit(input bit expect_busy);
    apb_write(COMMIT, 32'd1 | ($urandom & 32'hFFFF_FFFE), expect_busy);
  endtask

  task automatic commit_unchecked();
    logic [31:0] read_data;
    bit          error;
    bit          reset_met;
    apb_access(1'b1, COMMIT, 32'd1, read_data, error, reset_met);
  endtask

  task automatic wait_idle();
    logic [31:0] read_data;
    bit          valid;
    int          polls;
    polls = 0;
    do begin
      apb_read(COMMIT, read_data, valid);
      polls++;
    end while ((!valid || read_data[0] !== 1'b0) && polls < 100);
    check(polls < 100, "COMMIT stays busy");
  endtask

  // Record accepted commits as the register file takes them
  always @(posedge apb_clk) begin
    if (dut.commit_accept === 1'b1) begin
      accepted_set = setup_model;
      accepted_known = 1'b1;
      load_outstanding = 1'b1;
      accept_time = $realtime;
      commits++;
    end
  end

  // Watch the core copy
  // It changes only with set_load, to the last accepted set whole, and a core reset clears it.
  always @(posedge core_clk) begin
    if (!monitors_on) begin
      core_set = core_view();
    end else if (core_rst_n === 1'b1) begin
      if (set_load === 1'b1) begin
        check(accepted_known && core_view() === accepted_set,
              $sformatf("core loaded %h, last accepted set %h", core_view(), accepted_set));
        core_set = core_view();
        load_outstanding = 1'b0;
        set_loads++;
      end else begin
        check(core_view() === core_set, $sformatf("core set moved to %h without set_load", core_view()));
      end
    end else begin
      check(core_view() === 88'd0, "core reset clears the core set");
      core_set = 88'd0;
    end
  end

  // Time the held buses against their takes
  // A take must come at least one core period, the crossing's delay bound, after the bus last moved.
  always @(dut.transfer_code_mask or dut.transfer_mod_mask or dut.transfer_noise or dut.transfer_scramble or
           dut.transfer_first_slot) begin
    transfer_change = $realtime;
  end

  always @(dut.snapshot_sticky or dut.snapshot_drops or dut.snapshot_pivot or dut.snapshot_pivot_codes or
           dut.snapshot_slot) begin
    snapshot_change = $realtime;
  end

  always @(posedge core_clk) begin
    if (monitors_on && core_rst_n === 1'b1 && dut.set_take === 1'b1) begin
      check($realtime - transfer_change >= CORE_PERIOD,
            $sformatf("set taken %0.1f ns after the transfer registers moved", $realtime - transfer_change));
      set_takes++;
    end
  end

  always @(posedge apb_clk) begin
    if (monitors_on && apb_rst_n === 1'b1 && dut.status_take === 1'b1) begin
      check($realtime - snapshot_change >= CORE_PERIOD,
            $sformatf("snapshot taken %0.1f ns after it moved", $realtime - snapshot_change));
      status_takes++;
    end
  end

  // Mirror the merge of each snapshot into STATUS
  // A bit that a snapshot brings in the cycle of a clear must stay set, since the clearing write
  // could not have seen its event.
  logic [5:0] status_mirror;
  bit         mirror_valid = 1'b0;
  int         clears_met = 0;

  always @(posedge apb_clk) begin
    logic [5:0] clear;
    if (monitors_on && apb_rst_n === 1'b1 && mirror_valid) begin
      check(dut.status === status_mirror, $sformatf("STATUS %b, expected %b", dut.status, status_mirror));
    end
    clear = (dut.write_strobe === 1'b1 && dut.index === 4'd7) ? apb_pwdata[5:0] : 6'd0;
    if (dut.status_take === 1'b1 && (clear & dut.snapshot_sticky) != 6'd0) clears_met++;
    status_mirror = (dut.status & ~clear) | ((dut.status_take === 1'b1) ? dut.snapshot_sticky : 6'd0);
    mirror_valid = (apb_rst_n === 1'b1);
  end

  // Keep the slot and pivot codes of one snapshot together
  always @(negedge apb_clk) begin
    if (monitors_on && apb_rst_n === 1'b1 && dut.last_slot[8] === 1'b1) begin
      check(dut.pivot_codes === pivot_of(dut.last_slot[7:0]), "pivot codes belong to the last slot");
    end
  end

  // Drive core events between edges
  // Every completed slot brings its pivot event, so a split snapshot would show in the pair.
  always @(negedge core_clk) begin
    bit   group;
    logic [5:0] bits;
    ev_slot_done = 1'b0;
    ev_drop = 1'b0;
    ev_drop_second = 1'b0;
    ev_drop_noset = 1'b0;
    ev_pivot = 1'b0;
    ev_est_discard = 1'b0;
    ev_set_taken = 1'b0;
    if (core_rst_n === 1'b1) begin
      group = event_request || ($urandom_range(0, 999) < event_percent);
      if (drop_flood) begin
        ev_drop = 1'b1;
        ev_drop_second = 1'($urandom);
      end else if (group) begin
        ev_slot_done = 1'b1;
        ev_done_slot = next_slot;
        ev_pivot = 1'b1;
        ev_pivot_codes = pivot_of(next_slot);
        ev_drop = event_request | 1'($urandom);
        ev_drop_second = ev_drop & ($urandom_range(0, 3) == 0);
        ev_drop_noset = ($urandom_range(0, 3) == 0);
        ev_est_discard = ($urandom_range(0, 3) == 0);
        ev_set_taken = ($urandom_range(0, 3) == 0);
        next_slot++;
      end else if ($urandom_range(0, 999) < event_percent) begin
        ev_drop = 1'($urandom);
        ev_drop_second = ev_drop & ($urandom_range(0, 3) == 0);
        ev_est_discard = 1'($urandom);
        ev_set_taken = 1'($urandom);
      end
      event_request = 1'b0;
      bits = {ev_set_taken, ev_est_discard, ev_pivot & (ev_pivot_codes != 16'd0), ev_drop_noset, ev_drop, ev_slot_done};
      if (bits != 6'd0) begin
        event_times.push_back($realtime);
        event_bits.push_back(bits);
        event_drops.push_back(int'(ev_drop | ev_drop_noset) + int'(ev_drop_second));
        event_slotted.push_back(ev_slot_done);
        event_slots.push_back(ev_done_slot);
      end
    end
  end

  // Judge what an event can have done by now
  // An event is certain once no reset can have dropped it, and possible while it may still have
  // crossed before the last APB reset.
  function automatic bit event_certain(input int index);
    if (event_times[index] <= last_apb_reset) return 1'b0;
    foreach (core_reset_times[reset_index]) begin
      if (core_reset_times[reset_index] >= event_times[index] - 1.0 &&
          core_reset_times[reset_index] <= event_times[index] + WINDOW) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit event_possible(input int index);
    return event_times[index] > last_apb_reset - WINDOW;
  endfunction

  // Check every status register after the traffic has settled
  task automatic check_status();
    logic [31:0] status_read;
    logic [31:0] drops_read;
    logic [31:0] slot_read;
    logic [31:0] pivot_read;
    logic [31:0] commit_read;
    bit          valid;
    bit          must_set;
    bit          may_set;
    int          certain_drops;
    int          possible_drops;
    int          last_certain;
    bit          slot_allowed;
    logic [5:0]  bits_here;
    event_percent = 0;
    drop_flood = 1'b0;
    #(QUIET);
    apb_read(STATUS, status_read, valid);
    apb_read(DROP_COUNT, drops_read, valid);
    apb_read(LAST_SLOT, slot_read, valid);
    apb_read(PIVOT_CODES, pivot_read, valid);
    apb_read(COMMIT, commit_read, valid);
    expect_read(IRQ_ENABLE, {24'd0, irq_enable_model}, "IRQ_ENABLE");

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      must_set = 1'b0;
      may_set = 1'b0;
      foreach (event_times[index]) begin
        bits_here = event_bits[index];
        if (bits_here[bit_index]) begin
          if (event_certain(index) && event_times[index] > clear_times[bit_index]) must_set = 1'b1;
          if (event_possible(index) && event_times[index] > clear_times[bit_index] - WINDOW) may_set = 1'b1;
        end
      end
      if (must_set) check(status_read[bit_index] === 1'b1, $sformatf("STATUS bit %0d lost", bit_index));
      if (!may_set) check(status_read[bit_index] === 1'b0, $sformatf("STATUS bit %0d set with no event", bit_index));
    end
    check(status_read[31:6] === '0, "STATUS upper bits zero");
    check(apb_irq === |(status_read[7:0] & irq_enable_model), "apb_irq follows STATUS and IRQ_ENABLE");

    certain_drops = 0;
    possible_drops = 0;
    last_certain = -1;
    foreach (event_times[index]) begin
      if (event_certain(index)) certain_drops += event_drops[index];
      if (event_possible(index)) possible_drops += event_drops[index];
      if (event_slotted[index] && event_certain(index)) last_certain = index;
    end
    certain_drops += drop_base;
    possible_drops += drop_base;
    if (certain_drops > 65535) certain_drops = 65535;
    if (possible_drops > 65535) possible_drops = 65535;
    check(drops_read[31:16] === '0 && int'(drops_read[15:0]) >= certain_drops && int'(drops_read[15:0]) <= possible_drops,
          $sformatf("DROP_COUNT %0d, expected %0d to %0d", drops_read, certain_drops, possible_drops));

    slot_allowed = (last_certain < 0) && (slot_read === slot_base) && (pivot_read === pivot_base);
    foreach (event_times[index]) begin
      if (event_slotted[index] && (index == last_certain || (index > last_certain && event_possible(index)))) begin
        if (slot_read === {23'd0, 1'b1, event_slots[index]} && pivot_read === {16'd0, pivot_of(event_slots[index])}) begin
          slot_allowed = 1'b1;
        end
      end
    end
    check(slot_allowed, $sformatf("LAST_SLOT %h with PIVOT_CODES %h fits no event", slot_read, pivot_read));

    check(commit_read === {30'd0, core_set_valid, 1'b0}, $sformatf("COMMIT reads %h at rest", commit_read));
    if (accepted_known && last_apb_reset < accept_time) check(!load_outstanding, "accepted set never loaded");
  endtask

  // Forget events that can no longer change a register
  // Call this only at rest. The registers' values then become the base for later checks.
  task automatic clear_event_log();
    bit valid;
    logic [31:0] drops_read;
    apb_read(DROP_COUNT, drops_read, valid);
    apb_read(LAST_SLOT, slot_base, valid);
    apb_read(PIVOT_CODES, pivot_base, valid);
    drop_base = int'(drops_read[15:0]);
    event_times.delete();
    event_bits.delete();
    event_drops.delete();
    event_slotted.delete();
    event_slots.delete();
  endtask

  // Phases
  task automatic phase_registers();
    logic [31:0] value;
    $display("phase registers: reset values, read-back, errors, one wait state");
    expect_read(ID, 32'h534A_4401, "ID");
    expect_read(CODE_MASK, 32'd0, "CODE_MASK after reset");
    expect_read(SCRAMBLE, 32'd0, "SCRAMBLE after reset");
    expect_read(STATUS, 32'd0, "STATUS after reset");
    expect_read(DROP_COUNT, 32'd0, "DROP_COUNT after reset");
    expect_read(LAST_SLOT, 32'd0, "LAST_SLOT after reset");
    for (int trial = 0; trial < 40; trial++) begin
      value = $urandom;
      apb_write(CODE_MASK + 4 * $urandom_range(0, 4), value, 1'b0);
      apb_write(IRQ_ENABLE, $urandom, 1'b0);
      expect_read(CODE_MASK, {16'd0, setup_model[87:72]}, "CODE_MASK");
      expect_read(MOD_MASK, {16'd0, setup_model[71:56]}, "MOD_MASK");
      expect_read(NOISE, {16'd0, setup_model[55:40]}, "NOISE");
      expect_read(SCRAMBLE, setup_model[39:8], "SCRAMBLE");
      expect_read(FIRST_SLOT, {24'd0, setup_model[7:0]}, "FIRST_SLOT");
      expect_read(IRQ_ENABLE, {24'd0, irq_enable_model}, "IRQ_ENABLE");
    end

    // Refuse writes to read-only registers and unmapped addresses
    apb_write(ID, $urandom, 1'b1);
    apb_write(DROP_COUNT, $urandom, 1'b1);
    apb_write(PIVOT_CODES, $urandom, 1'b1);
    apb_write(LAST_SLOT, $urandom, 1'b1);
    expect_read(ID, 32'h534A_4401, "ID after a refused write");
    for (int trial = 0; trial < 20; trial++) begin
      logic [11:0] address;
      logic [31:0] read_data;
      bit          error;
      bit          reset_met;
      address = 12'($urandom_range(12'h030, 12'hFFF));
      apb_access(1'($urandom), address, $urandom, read_data, error, reset_met);
      check(error === 1'b1, $sformatf("unmapped %h answers without pslverr", address));
    end
    for (int offset = 0; offset < 4; offset++) begin
      expect_read(ID + 12'(offset), 32'h534A_4401, "ID with address bits 1:0 set");
    end
    check(apb_pslverr === 1'b0 && apb_pready === 1'b0, "pready and pslverr low between accesses");
  endtask

  task automatic phase_commits();
    $display("phase commits: whole sets, busy refusal, zero writes, core_set_valid");
    for (int trial = 0; trial < 30; trial++) begin
      int commits_before;
      write_setup(random_set());
      commit(1'b0);
      if (trial % 2 == 0) begin
        commit(1'b1);
      end else begin
        apb_write(COMMIT, 32'd0, 1'b1);
      end
      if (trial % 3 == 0) begin
        core_set_valid = 1'($urandom);
      end
      wait_idle();
      #(200.0);
      check(core_set === accepted_set, $sformatf("core holds %h, committed %h", core_set, accepted_set));
      expect_read(COMMIT, {30'd0, core_set_valid, 1'b0}, "COMMIT at rest");

      // Write zero while idle, which sends nothing
      commits_before = commits;
      apb_write(COMMIT, $urandom & 32'hFFFF_FFFE, 1'b0);
      check(commits == commits_before, "COMMIT with bit 0 clear sends no set");
    end
  endtask

  task automatic phase_status();
    $display("phase status: sticky bits, clears in flight, counts, interrupt");
    for (int round = 0; round < 12; round++) begin
      event_percent = (round % 3 == 0) ? 200 : 20;
      apb_write(IRQ_ENABLE, $urandom, 1'b0);
      for (int access = 0; access < 40; access++) begin
        case ($urandom_range(0, 3))
          0: apb_write(STATUS, $urandom, 1'b0);
          1: apb_write(CODE_MASK + 4 * $urandom_range(0, 4), $urandom, 1'b0);
          2: begin
            logic [31:0] read_data;
            bit          valid;
            apb_read(12'h01C + 4 * $urandom_range(0, 4), read_data, valid);
          end
          default: begin
            if ($urandom_range(0, 3) == 0) commit_unchecked();
          end
        endcase
      end
      check_status();
      if (round % 4 == 3) begin
        apb_write(STATUS, 32'h3F, 1'b0);
        check_status();
      end
    end
  endtask

  task automatic phase_random_resets();
    $display("phase random resets: both domains at random times under traffic, minimum lengths");
    abandon_on_reset = 1'b1;
    for (int round = 0; round < 16; round++) begin
      event_percent = 100;
      fork
        begin
          #(real'($urandom_range(0, 2000)));
          case (round % 3)
            0: core_reset_pulse(core_reset_cycles);
            1: apb_reset_pulse(apb_reset_cycles);
            default: both_reset_pulse(apb_reset_cycles, core_reset_cycles);
          endcase
        end
        begin
          for (int access = 0; access < 30; access++) begin
            case ($urandom_range(0, 2))
              0: apb_write(STATUS, $urandom, 1'b0);
              1: apb_write(CODE_MASK + 4 * $urandom_range(0, 4), $urandom, 1'b0);
              default: begin
                logic [31:0] read_data;
                bit          valid;
                apb_read(12'h01C + 4 * $urandom_range(0, 4), read_data, valid);
              end
            endcase
          end
        end
      join
      check_status();
      write_setup(random_set());
      commit(1'b0);
      wait_idle();
      #(200.0);
      check(core_set === accepted_set, "a set after the reset arrives");
    end
  endtask

  // Reset one domain in each core cycle of a set transfer
  task automatic phase_set_sweep(input int kind);
    logic [87:0] old_set;
    logic [87:0] new_set;
    string       name;
    int          kept_old = 0;
    int          took_new = 0;
    int          cleared = 0;
    name = (kind == 0) ? "core" : (kind == 1) ? "APB" : "both";
    $display("phase set sweep: %s reset in each of %0d core cycles after COMMIT", name, SWEEP_CYCLES);
    abandon_on_reset = 1'b1;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      write_setup(random_set());
      commit(1'b0);
      wait_idle();
      #(100.0);
      old_set = core_set;
      new_set = random_set();
      write_setup(new_set);

      // Count core cycles from the accepting edge
      fork
        commit(1'b0);
        begin
          do @(posedge apb_clk); while (dut.commit_accept !== 1'b1);
          repeat (offset) @(posedge core_clk);
          #(real'($urandom_range(100, 8000)) / 1000.0);
          case (kind)
            0: core_reset_pulse(core_reset_cycles);
            1: apb_reset_pulse(apb_reset_cycles);
            default: both_reset_pulse(apb_reset_cycles, core_reset_cycles);
          endcase
        end
      join
      #(QUIET);
      if (core_set === new_set) took_new++;
      if (core_set === old_set) kept_old++;
      if (core_set === 88'd0) cleared++;
      case (kind)
        0: check(core_set === new_set || core_set === 88'd0,
                 $sformatf("after a core reset at %0d the core holds %h", offset, core_set));
        1: check(core_set === new_set || core_set === old_set,
                 $sformatf("after an APB reset at %0d the core holds %h", offset, core_set));
        default: check(core_set === new_set || core_set === 88'd0,
                       $sformatf("after both resets at %0d the core holds %h", offset, core_set));
      endcase
      wait_idle();

      // Commit again to see the path recover
      write_setup(random_set());
      commit(1'b0);
      wait_idle();
      #(100.0);
      check(core_set === accepted_set, "the next set arrives after the reset");
    end
    $display("  outcomes: new set %0d, old set kept %0d, cleared %0d", took_new, kept_old, cleared);
    abandon_on_reset = 1'b0;
  endtask

  // Reset one domain in each core cycle of a status transfer
  task automatic phase_status_sweep(input int kind);
    string name;
    name = (kind == 0) ? "core" : (kind == 1) ? "APB" : "both";
    $display("phase status sweep: %s reset in each of %0d core cycles after an event", name, SWEEP_CYCLES);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      event_request = 1'b1;
      wait (event_request == 1'b0);
      repeat (offset) @(posedge core_clk);
      #(real'($urandom_range(100, 8000)) / 1000.0);
      case (kind)
        0: core_reset_pulse(core_reset_cycles);
        1: apb_reset_pulse(apb_reset_cycles);
        default: both_reset_pulse(apb_reset_cycles, core_reset_cycles);
      endcase

      // Send an event in the first core cycle after the release, while the old handshake may still drain
      event_request = 1'b1;
      check_status();
      clear_event_log();
      apb_write(STATUS, 32'h3F, 1'b0);
    end
  endtask

  // Move a clear across the crossing of one event, one core cycle at a time
  task automatic phase_clear_in_flight();
    $display("phase clear in flight: STATUS clear in each of %0d core cycles after an event", SWEEP_CYCLES);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      event_request = 1'b1;
      wait (event_request == 1'b0);
      repeat (offset) @(posedge core_clk);
      #(real'($urandom_range(100, 8000)) / 1000.0);
      apb_write(STATUS, 32'h3F, 1'b0);
      check_status();
    end
    $display("  %0d takes met a clear of the same bit", clears_met);
  endtask

  // Start accesses and events around the end of each reset
  task automatic phase_after_reset();
    logic [31:0] read_data;
    logic [31:0] value;
    bit          error;
    bit          reset_met;
    $display("phase after reset: APB access and core event in the cycles around each release");
    for (int start = -1; start < 3; start++) begin
      for (int trial = 0; trial < 4; trial++) begin
        value = $urandom;
        fork
          apb_reset_pulse(apb_reset_cycles);
          begin
            repeat (apb_reset_cycles + start) @(posedge apb_clk);
            apb_access(1'b1, NOISE, value, read_data, error, reset_met);
            setup_model[55:40] = value[15:0];
          end
        join
        check(error === 1'b0, "write around the APB release answers without error");
        expect_read(NOISE, {16'd0, value[15:0]}, "write around the APB release takes effect");
      end
    end
    for (int trial = 0; trial < 8; trial++) begin
      core_reset_pulse(core_reset_cycles);
      event_request = 1'b1;
      check_status();
      clear_event_log();
      apb_write(STATUS, 32'h3F, 1'b0);
    end
  endtask

  // Interrupt an access with an APB reset in each of its cycles
  task automatic phase_reset_in_access();
    logic [31:0] read_data;
    logic [31:0] value;
    bit          error;
    bit          reset_met;
    logic [31:0] after;
    bit          valid;
    $display("phase reset in access: APB reset in each cycle of a write");
    for (int cycle = 0; cycle < 4; cycle++) begin
      value = $urandom;
      fork
        apb_access(1'b1, SCRAMBLE, value, read_data, error, reset_met);
        begin
          @(negedge apb_clk);
          repeat (cycle) @(posedge apb_clk);
          #(real'($urandom_range(1000, 20000)) / 1000.0);
          apb_reset_pulse(apb_reset_cycles);
        end
      join
      apb_read(SCRAMBLE, after, valid);
      check(valid && (after === 32'd0 || after === value), $sformatf("SCRAMBLE %h after a reset in cycle %0d", after, cycle));
      setup_model[39:8] = after;
    end
  endtask

  task automatic phase_saturation();
    logic [31:0] read_data;
    bit          valid;
    $display("phase saturation: 70000 drops while APB is held in reset, then more");
    wait_idle();
    clear_event_log();
    apb_rst_n = 1'b0;
    apb_resets++;
    last_apb_reset = $realtime;
    setup_model = '0;
    irq_enable_model = '0;
    drop_base = 0;
    slot_base = '0;
    pivot_base = '0;
    repeat (3) @(posedge core_clk);
    drop_flood = 1'b1;
    repeat (70000) @(posedge core_clk);
    drop_flood = 1'b0;
    @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    #(QUIET);
    apb_read(DROP_COUNT, read_data, valid);
    check(read_data === 32'h0000_FFFF, $sformatf("DROP_COUNT %h after 70000 drops", read_data));
    drop_flood = 1'b1;
    repeat (300) @(posedge core_clk);
    drop_flood = 1'b0;
    #(QUIET);
    apb_read(DROP_COUNT, read_data, valid);
    check(read_data === 32'h0000_FFFF, $sformatf("DROP_COUNT %h after more drops", read_data));
    clear_event_log();
  endtask

  // Time-out
  initial begin
    #(20_000_000.0);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "jd_apb_regs test timed out");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    $display("jd_apb_regs: APB %0.1f ns, core %0.2f ns, resets of %0d APB and %0d core cycles", APB_PERIOD, CORE_PERIOD,
             apb_reset_cycles, core_reset_cycles);
    for (int bit_index = 0; bit_index < 6; bit_index++) clear_times[bit_index] = -1.0e9;
    setup_model = '0;
    irq_enable_model = '0;
    core_set = '0;

    // Reset both domains from a random state, at random skew
    #(real'($urandom_range(1000, 30000)) / 1000.0);
    fork
      apb_reset_pulse(apb_reset_cycles);
      begin
        #(real'($urandom_range(0, 40000)) / 1000.0);
        core_reset_pulse(core_reset_cycles);
      end
    join
    apb_resets = 0;
    core_reset_times.delete();
    last_apb_reset = -1.0e9;
    monitors_on = 1'b1;

    phase_registers();
    phase_commits();
    phase_status();
    phase_clear_in_flight();
    phase_saturation();
    phase_set_sweep(0);
    phase_set_sweep(1);
    phase_set_sweep(2);
    phase_status_sweep(0);
    phase_status_sweep(1);
    phase_status_sweep(2);
    phase_after_reset();
    phase_reset_in_access();
    phase_random_resets();

    check(set_takes > 100 && status_takes > 100, $sformatf("%0d set and %0d status takes", set_takes, status_takes));
    $display("%0d commits, %0d set loads, %0d set takes, %0d status takes, %0d APB and %0d core resets", commits,
             set_loads, set_takes, status_takes, apb_resets, core_reset_times.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jd_apb_regs test failed");
    $finish;
  end

endmodule
