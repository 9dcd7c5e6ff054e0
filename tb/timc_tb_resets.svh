// -----------------------------------------------------------------------------
// timc_tb_resets.svh     resets alone and together across register transfers
// -----------------------------------------------------------------------------

  localparam int RST_N_CYCLES     = 16;
  localparam int CFG_RST_N_CYCLES = 5;

  typedef enum int {
    RESET_CLK,
    RESET_CFG,
    RESET_BOTH
  } reset_kind_t;

  // Registers that a trial writes, with what software last wrote to them
  static int reset_step;
  static int reset_irq_mask;
  static int reset_buf_addr;
  static int reset_ctrl;

  // Outcomes of the transfer in flight, by reset: performed before the reset,
  // after it, or not at all
  static int outcome_before [3];
  static int outcome_after  [3];
  static int outcome_lost   [3];

  static function automatic string reset_name(reset_kind_t kind);
    case (kind)
      RESET_CLK: return "rst_n";
      RESET_CFG: return "cfg_rst_n";
      default:   return "rst_n and cfg_rst_n";
    endcase
  endfunction

  static function automatic int register_field(int address, int value);
    case (address)
      ADDR_STEP:     return value & 'h3F;
      ADDR_IRQ_MASK: return value & 'hF00;
      ADDR_BUF_ADDR: return value & 'h3FF;
      ADDR_CTRL:     return value & CTRL_FREEZE;
      default:       return sign_extend(longint'(value), 24);
    endcase
  endfunction

  static function automatic int expected_register(int address);
    case (address)
      ADDR_STEP:     return reset_step;
      ADDR_IRQ_MASK: return reset_irq_mask;
      ADDR_BUF_ADDR: return reset_buf_addr;
      ADDR_CTRL:     return reset_ctrl;
      default:       return expected_masters[(address - ADDR_MASTER) / 4][(address - ADDR_MASTER) % 4];
    endcase
  endfunction

  static function automatic void set_register(int address, int value);
    case (address)
      ADDR_STEP:     reset_step     = value;
      ADDR_IRQ_MASK: reset_irq_mask = value;
      ADDR_BUF_ADDR: reset_buf_addr = value;
      ADDR_CTRL:     reset_ctrl     = value;
      default:       expected_masters[(address - ADDR_MASTER) / 4][(address - ADDR_MASTER) % 4] = value;
    endcase
  endfunction

  static function automatic void clear_registers();
    reset_step     = 0;
    reset_irq_mask = 0;
    reset_buf_addr = 0;
    reset_ctrl     = 0;
    clear_taps(expected_masters);
    clear_taps(expected_shadow);
  endfunction

  static function automatic int trial_address();
    case (stimulus_random.range(0, 4))
      0:       return ADDR_STEP;
      1:       return ADDR_IRQ_MASK;
      2:       return ADDR_BUF_ADDR;
      3:       return ADDR_CTRL;
      default: return ADDR_MASTER + tap_index(stimulus_random.range(0, PHASES - 1), stimulus_random.range(0, taps - 1));
    endcase
  endfunction

  // CTRL is written with FREEZE alone, so that no write starts the engine
  static task automatic write_register(int address, int value);
    if (address == ADDR_CTRL) begin
      value = value & CTRL_FREEZE;
    end
    reg_write(address, value);
    set_register(address, register_field(address, value));
  endtask

  // Random contents of the software registers and of the datapath
  static task automatic random_start_state();
    int addresses [5];
    addresses = '{ADDR_STEP, ADDR_IRQ_MASK, ADDR_BUF_ADDR, ADDR_CTRL, ADDR_MASTER};
    foreach (addresses[i]) begin
      int address;
      address = addresses[i];
      if (addresses[i] == ADDR_MASTER) begin
        address = ADDR_MASTER + tap_index(stimulus_random.range(0, PHASES - 1), stimulus_random.range(0, taps - 1));
      end
      write_register(address, port_random.next());
    end
    stream_mode     = (stimulus_random.range(0, 2) == 0) ? STREAM_GAPS : STREAM_ON;
    gap_probability = 0.4;
  endtask

  // Every register after rst_n, except one that a transfer in flight may
  // have written after the reset
  static task automatic check_all_reset(int skip_address, string what);
    int addresses [$];
    int values [$];
    int expected;
    addresses = '{ADDR_ID, ADDR_TAPS, ADDR_CTRL, ADDR_STEP, ADDR_STATUS, ADDR_IRQ_MASK, ADDR_GENERATION,
                  ADDR_ADAPT_CYCLES, ADDR_BUF_ADDR, ADDR_BANK_STATUS};
    for (int i = 0; i < 32; i++) begin
      addresses.push_back(ADDR_MASTER + i);
      addresses.push_back(ADDR_SHADOW + i);
      addresses.push_back(ADDR_ACC_LO + i);
      addresses.push_back(ADDR_ACC_HI + i);
    end
    reg_read_many(addresses, values);
    foreach (addresses[i]) begin
      if (addresses[i] == skip_address) begin
        continue;
      end
      expected = 0;
      if (addresses[i] == ADDR_ID) begin
        expected = ID_VALUE;
      end
      if (addresses[i] == ADDR_TAPS) begin
        expected = taps;
      end
      if (addresses[i] == ADDR_STATUS) begin
        values[i] = values[i] & ~STATUS_SWAP_DONE;
      end
      if (values[i] != expected) begin
        fail($sformatf("%s: address %h reads %h, reset value %h", what, addresses[i], values[i], expected));
      end
    end
  endtask

  // One reset, asserted `offset` cfg_clk cycles after a transfer is raised
  static task automatic reset_trial(reset_kind_t kind, bit write, int offset, bit full_check);
    transfer item;
    transfer follow;
    int      address;
    int      old_value;
    int      new_value;
    int      value;
    int      raise_edge;
    int      assert_edge;
    bit      clk_reset;
    bit      cfg_reset;
    bit      held_off;
    string   what;

    clk_reset = (kind != RESET_CFG);
    cfg_reset = (kind != RESET_CLK);
    random_start_state();
    wait_cfg(port_random.range(2, 6));

    address   = trial_address();
    old_value = expected_register(address);
    new_value = register_field(address, port_random.next());
    what      = $sformatf("%s at cfg_clk cycle %0d of a %s of %h", reset_name(kind), offset,
                          write ? "write" : "read", address);

    // Reset ahead of the request, or the request ahead of the reset
    item = make_transfer(write, address, new_value);
    if (offset < 0) begin
      if (clk_reset) begin
        rst_pulse_left = RST_N_CYCLES;
      end
      if (cfg_reset) begin
        cfg_rst_pulse_left = CFG_RST_N_CYCLES;
      end
      assert_edge = cfg_edges;
      wait_cfg(-offset);
      port_queue.push_back(item);
      if (cfg_reset) begin
        item.aborted = 1;
        item.done    = 1;
        port_queue.delete(port_queue.size() - 1);
      end
    end else begin
      port_queue.push_back(item);
      while (!item.raised) begin
        @(negedge cfg_clk);
      end
      raise_edge = item.raise_cfg_edge;
      while (cfg_edges < raise_edge + offset) begin
        @(negedge cfg_clk);
      end
      if (clk_reset) begin
        rst_pulse_left = RST_N_CYCLES;
      end
      if (cfg_reset) begin
        cfg_rst_pulse_left = CFG_RST_N_CYCLES;
      end
      assert_edge = cfg_edges;
    end

    // The first request after each reset, in its first cycle
    follow = make_transfer(0, ADDR_ID, 0);
    if (cfg_reset) begin
      release_transfer = follow;
      while (!follow.raised) begin
        @(negedge cfg_clk);
      end
      if (!cfg_seen_cfg_rst[(follow.raise_cfg_edge + 1) % CFG_RING] || cfg_seen_cfg_rst[follow.raise_cfg_edge % CFG_RING]) begin
        fatal($sformatf("%s: bench raised the first request after cfg_rst_n at cfg_clk edge %0d, not with the release",
                        what, follow.raise_cfg_edge));
      end
    end else begin
      while (rst_pulse_left > 0 || !rst_n) begin
        @(negedge clk);
      end
      port_queue.push_back(follow);
    end
    while (!follow.done) begin
      @(negedge clk);
    end
    if (follow.aborted || follow.rdata != ID_VALUE) begin
      fail($sformatf("%s: first request after the reset read ID as %h", what, follow.rdata));
    end
    while (!item.done) begin
      @(negedge clk);
    end

    // A request raised while rst_n held the bridge off is performed after it
    held_off = clk_reset && (offset < 0);

    // Outcome of the transfer in flight
    if (clk_reset) begin
      clear_registers();
    end
    if (item.aborted) begin
      if (write) begin
        reg_read(address, value);
        if (value != new_value && value != expected_register(address)) begin
          fail($sformatf("%s: register reads %h, neither the written %h nor %h", what, value, new_value,
                         expected_register(address)));
        end
        if (value == new_value && new_value != expected_register(address)) begin
          outcome_after[kind]++;
        end else begin
          outcome_lost[kind]++;
        end
        set_register(address, value);
      end else begin
        outcome_lost[kind]++;
      end
    end else begin
      if (!write && item.rdata != old_value && !(clk_reset && item.rdata == 0)) begin
        fail($sformatf("%s: read returned %h, neither %h from before nor the reset value", what, item.rdata,
                       old_value));
      end
      if (!write && held_off && item.rdata != 0) begin
        fail($sformatf("%s: read raised during the reset returned %h", what, item.rdata));
      end
      if (write) begin
        reg_read(address, value);
        if (value != new_value && !(clk_reset && value == 0)) begin
          fail($sformatf("%s: register reads %h after the write of %h", what, value, new_value));
        end
        if (held_off && value != new_value) begin
          fail($sformatf("%s: write raised during the reset was lost", what));
        end
        set_register(address, value);
      end
      if (write ? (value == new_value) : (item.rdata == 0 && old_value != 0)) begin
        outcome_after[kind]++;
      end else begin
        outcome_before[kind]++;
      end
    end

    if (clk_reset && full_check) begin
      check_all_reset(write ? address : -1, what);
    end

    // The other software registers
    reg_expect(ADDR_STEP, reset_step, {what, ", STEP"});
    reg_expect(ADDR_IRQ_MASK, reset_irq_mask, {what, ", IRQ_MASK"});
    reg_expect(ADDR_BUF_ADDR, reset_buf_addr, {what, ", BUF_ADDR"});
    reg_expect(ADDR_CTRL, reset_ctrl, {what, ", CTRL"});
  endtask

  // A reset that meets the engine in its passes
  static task automatic reset_during_passes();
    update_context result;
    tap_set_t      masters;
    signal_tones(2000.0);
    signal_mismatch(1.0);
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    calibrated_masters(masters);
    write_masters(masters);
    adapt_start(12, CTRL_ADAPT_EN);
    update_begin(2, 0, result);
    wait_clk(port_random.range(0, 400));
    rst_pulse_left = RST_N_CYCLES;
    wait_clk(RST_N_CYCLES + 4);
    irq_state      = IRQ_OFF;
    engine_horizon = NEVER;
    clear_registers();
    wait_clk(40);
    check_all_reset(-1, "rst_n during the passes");
    signal_kind = SIGNAL_RANDOM;
  endtask

  // cfg_rst_n cuts off a BUF_DATA read that waits while the capture writes its
  // bank. The read still completes in the clk domain, and the first request
  // after the reset must get its own answer, never the buffer word.
  static task automatic orphan_read_trial();
    transfer  item;
    transfer  follow;
    tap_set_t masters;
    int       bank_status;
    int       filling;
    int       start;
    int       step;
    string    what;

    stream_mode = STREAM_ON;
    step        = 13;
    calibrated_masters(masters);
    write_masters(masters);
    adapt_start(step, CTRL_ADAPT_EN);

    // A bank whose capture has at least 130 vectors left
    start   = clk_edges;
    filling = -1;
    while (filling < 0) begin
      reg_read(ADDR_BANK_STATUS, bank_status);
      for (int bank = 0; bank < 2; bank++) begin
        if (((bank_status >> (8 * bank)) & 'h002) != 0 && input_block_index < BLOCK_LEN - 130) begin
          filling = bank;
        end
      end
      if (clk_edges - start > 4000) begin
        fatal($sformatf("orphan read: no capture to read against (BANK_STATUS %h)", bank_status));
      end
    end
    reg_write(ADDR_BUF_ADDR, (filling << 8) | 77);
    what = $sformatf("cfg_rst_n during a read of %s word 77 at block index %0d", buffer_name(filling),
                     input_block_index);

    item = make_transfer(0, ADDR_BUF_DATA + 1, 0);
    port_queue.push_back(item);
    while (!item.raised) begin
      @(negedge cfg_clk);
    end
    wait_cfg(2);
    if (input_block_index < 8) begin
      fail($sformatf("%s: the capture ended before the reset", what));
    end
    cfg_rst_pulse_left = CFG_RST_N_CYCLES;

    follow = make_transfer(0, ADDR_STEP, 0);
    release_transfer = follow;
    while (!follow.done || !item.done) begin
      @(negedge clk);
    end
    if (!item.aborted) begin
      fail($sformatf("%s: the read was acknowledged across the reset", what));
    end
    if (follow.aborted || follow.rdata != step) begin
      fail($sformatf("%s: first request after the reset read STEP as %h, expected %h", what, follow.rdata, step));
    end
    reg_expect(ADDR_BUF_ADDR, (filling << 8) | 77, {what, ", BUF_ADDR"});
    reg_expect(ADDR_ID, ID_VALUE, {what, ", ID"});

    // rst_n ends the adaptation before the engine updates any master
    rst_pulse_left = RST_N_CYCLES;
    wait_clk(RST_N_CYCLES + 4);
    irq_state      = IRQ_OFF;
    engine_horizon = NEVER;
    clear_registers();
    wait_clk(40);
    check_all_reset(-1, {what, ", then rst_n"});
  endtask

  // ===========================================================================
  // Transfers cut while clk is stopped or slow
  // ===========================================================================

  static int cut_writes_performed;
  static int cut_writes_lost;

  static function automatic int master_value(int n);
    return expected_masters[n / taps][n % taps];
  endfunction

  static function automatic string master_name(int n);
    return $sformatf("MASTER[%0d]", master_address(n) - ADDR_MASTER);
  endfunction

  static function automatic int fresh_master_value(int n);
    int value;
    value = master_value(n);
    while (value == master_value(n)) begin
      value = stimulus_random.range(-(1 << 23), (1 << 23) - 1);
    end
    return value;
  endfunction

  // cfg_rst_n cuts off a MASTER access accepted at cfg_clk edge C0. With
  // `stop_edges` above 0, clk stops after that many edges following C0 and
  // restarts once the first request after the reset has waited ten cfg_clk
  // cycles. Otherwise clk runs at `period` and the reset follows C0 by
  // `offset` cycles. A write and a read of two other masters follow the
  // reset, and each must be performed with its own fields and answered with
  // its own data.
  static task automatic cut_trial(input bit write, input int stop_edges, input real period, input int offset);
    transfer item;
    transfer follow_write;
    transfer follow_read;
    int      cut_index;
    int      write_index;
    int      read_index;
    int      cut_value;
    int      old_value;
    int      write_value;
    int      value;
    int      first_edge;
    int      stop_edge;
    string   access;
    string   what;

    cut_index   = stimulus_random.range(0, master_count() - 1);
    write_index = (cut_index + stimulus_random.range(1, master_count() - 1)) % master_count();
    read_index  = cut_index;
    while (read_index == cut_index || read_index == write_index) begin
      read_index = stimulus_random.range(0, master_count() - 1);
    end
    old_value   = master_value(cut_index);
    cut_value   = fresh_master_value(cut_index);
    write_value = fresh_master_value(write_index);
    access      = "read";
    if (write) begin
      access = "write";
    end
    if (stop_edges > 0) begin
      what = $sformatf("cfg_rst_n after the %s of %s, clk stopped %0d edges after C0", access,
                       master_name(cut_index), stop_edges);
    end else begin
      what = $sformatf("cfg_rst_n %0d cfg_clk cycles after the %s of %s, clk at %0.1f ns", offset, access,
                       master_name(cut_index), period);
      set_clk_period(period);
    end

    // The bridge idle again after the last transfer at this clk period
    wait_clk(8);
    wait_cfg(4);

    // The request, accepted at the cfg_clk edge after it is raised, and the
    // reset that cuts it off. A reset set up at C0 acts at C0 + 3, the first
    // edge at which reg_ack could rise.
    item = make_transfer(write, master_address(cut_index), cut_value);
    port_queue.push_back(item);
    wait (item.raised);
    @(posedge cfg_clk);
    first_edge = clk_edges + 1;
    if (stop_edges > 0) begin
      cfg_rst_pulse_left = CFG_RST_N_CYCLES;
      while (clk_edges < first_edge + stop_edges - 1) begin
        @(negedge clk);
      end
      clk_stopped = 1;
      stop_edge   = clk_edges;
    end else begin
      repeat (offset) @(posedge cfg_clk);
      cfg_rst_pulse_left = CFG_RST_N_CYCLES;
    end

    // A write in the first cycle after the reset, then a read
    follow_write     = make_transfer(1, master_address(write_index), write_value);
    follow_read      = make_transfer(0, master_address(read_index), 0);
    release_transfer = follow_write;
    while (!follow_write.raised) begin
      @(negedge cfg_clk);
    end
    port_queue.push_back(follow_read);
    if (stop_edges > 0) begin
      wait_cfg(10);
      if (clk_edges != stop_edge) begin
        fatal($sformatf("%s: clk ran on to edge %0d", what, clk_edges));
      end
      if (follow_write.done) begin
        fail($sformatf("%s: the write after the reset was acknowledged while clk was stopped", what));
      end
      clk_stopped = 0;
    end
    while (!follow_read.done) begin
      @(negedge cfg_clk);
    end
    set_clk_period(period_ns);
    if (!item.aborted) begin
      fatal($sformatf("%s: the request was acknowledged before the reset", what));
    end

    // The requests after the reset
    if (follow_write.aborted || follow_read.aborted) begin
      fail($sformatf("%s: a request after the reset was dropped", what));
    end
    if (follow_read.rdata != master_value(read_index)) begin
      fail($sformatf("%s: %s read %h after the reset, expected %h", what, master_name(read_index),
                     follow_read.rdata, master_value(read_index)));
    end
    reg_read(master_address(write_index), value);
    if (value != write_value) begin
      fail($sformatf("%s: %s reads %h after the write of %h that followed the reset", what,
                     master_name(write_index), value, write_value));
    end
    expected_masters[write_index / taps][write_index % taps] = value;

    // The cut write, once or not at all, and no other master changed
    if (write) begin
      reg_read(master_address(cut_index), value);
      if (value == cut_value) begin
        cut_writes_performed++;
      end else if (value == old_value) begin
        cut_writes_lost++;
      end else begin
        fail($sformatf("%s: %s reads %h, neither %h written by the cut request nor %h from before", what,
                       master_name(cut_index), value, cut_value, old_value));
      end
      expected_masters[cut_index / taps][cut_index % taps] = value;
    end
    check_masters(what);
  endtask

  static task automatic test_resets();
    int  trial;
    real slow_periods [3];
    signal_kind  = SIGNAL_RANDOM;
    random_limit = 8192;
    stream_mode  = STREAM_ON;
    bench_reset();
    read_taps();
    clear_registers();
    for (int kind = RESET_CLK; kind <= RESET_BOTH; kind++) begin
      outcome_before[kind] = 0;
      outcome_after[kind]  = 0;
      outcome_lost[kind]   = 0;
    end
    check_all_reset(-1, "after power-up reset");

    reset_during_passes();
    orphan_read_trial();

    // Each reset asserted in each cfg_clk cycle around a transfer
    trial = 0;
    for (int kind = RESET_CLK; kind <= RESET_BOTH; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = -2; offset <= 8; offset++) begin
          reset_trial(reset_kind_t'(kind), write, offset, (offset == 3) || (offset == -1));
          trial++;
        end
      end
    end
    note($sformatf("%0d reset trials", trial));
    for (int kind = RESET_CLK; kind <= RESET_BOTH; kind++) begin
      note($sformatf("%s: transfer in flight performed before the reset %0d, after it %0d, not at all %0d",
                     reset_name(reset_kind_t'(kind)), outcome_before[kind], outcome_after[kind], outcome_lost[kind]));
    end
    if (outcome_after[RESET_CLK] == 0 || outcome_before[RESET_CLK] == 0) begin
      fail("the rst_n sweep did not meet transfers both before and after their access");
    end

    // cfg_rst_n cuts a MASTER access while clk is stopped, then while it is slow
    cut_writes_performed = 0;
    cut_writes_lost      = 0;
    for (int stop_edges = 1; stop_edges <= 6; stop_edges++) begin
      for (int write = 0; write < 2; write++) begin
        cut_trial(write, stop_edges, period_ns, 0);
      end
    end
    slow_periods = '{5.0, 9.0, 16.0};
    foreach (slow_periods[i]) begin
      for (int offset = 0; offset <= 3; offset++) begin
        for (int write = 0; write < 2; write++) begin
          cut_trial(write, 0, slow_periods[i], offset);
        end
      end
    end
    note($sformatf("cut MASTER writes: %0d performed, %0d not performed", cut_writes_performed, cut_writes_lost));
    wait_clk(200);
    finish_run();
  endtask
