// -----------------------------------------------------------------------------
// timc_tb_engine.svh     taps, commits and adaptation blocks through the port
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Transfer lists
  // ===========================================================================

  static function automatic transfer make_transfer(bit write, int address, int wdata);
    transfer item;
    item              = new();
    item.write        = write;
    item.address      = address;
    item.wdata        = wdata;
    item.raised       = 0;
    item.done         = 0;
    item.aborted      = 0;
    item.hold_checker = 0;
    return item;
  endfunction

  static task automatic port_run(transfer items [$]);
    foreach (items[i]) begin
      port_queue.push_back(items[i]);
    end
    foreach (items[i]) begin
      while (!items[i].done) begin
        @(negedge clk);
      end
    end
  endtask

  static function automatic int tap_index(int p, int k);
    return 4 * p + k;
  endfunction

  static task automatic write_masters(tap_set_t masters);
    transfer items [$];
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        items.push_back(make_transfer(1, ADDR_MASTER + tap_index(p, k), masters[p][k]));
      end
    end
    port_run(items);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        expected_masters[p][k] = sign_extend(longint'(masters[p][k]), 24);
      end
    end
  endtask

  // A COMMIT with its shadow load handed to the checker
  static task automatic commit(string what);
    transfer  item;
    tap_set_t value;
    shadow_load(taps, expected_masters, value);
    port_transfer(1, ADDR_COMMAND, 1, 1, item);
    void'(load_register(item.lo, item.hi, value, 0, what));
    hold_release(item.hold_id);
    expected_shadow = value;
  endtask

  static task automatic check_masters(string what);
    int addresses [$];
    int values [$];
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        addresses.push_back(ADDR_MASTER + tap_index(p, k));
      end
    end
    reg_read_many(addresses, values);
    foreach (addresses[i]) begin
      int p;
      int k;
      p = (addresses[i] - ADDR_MASTER) / 4;
      k = (addresses[i] - ADDR_MASTER) % 4;
      if (values[i] != expected_masters[p][k]) begin
        fail($sformatf("%s: MASTER[%0d] (p %0d, k %0d) read %0d, expected %0d", what, tap_index(p, k), p, k,
                       values[i], expected_masters[p][k]));
      end
    end
  endtask

  static task automatic check_shadow(string what);
    int addresses [$];
    int values [$];
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        addresses.push_back(ADDR_SHADOW + tap_index(p, k));
      end
    end
    reg_read_many(addresses, values);
    foreach (addresses[i]) begin
      int p;
      int k;
      p = (addresses[i] - ADDR_SHADOW) / 4;
      k = (addresses[i] - ADDR_SHADOW) % 4;
      if (values[i] != expected_shadow[p][k]) begin
        fail($sformatf("%s: SHADOW[%0d] read %0d, expected %0d", what, tap_index(p, k), values[i],
                       expected_shadow[p][k]));
      end
    end
  endtask

  // ===========================================================================
  // Buffers
  // ===========================================================================

  static task automatic read_word(input int buffer, input int word, output logic [127:0] value);
    transfer items [$];
    items.push_back(make_transfer(1, ADDR_BUF_ADDR, (buffer << 8) | word));
    for (int lane = 0; lane < 4; lane++) begin
      items.push_back(make_transfer(0, ADDR_BUF_DATA + lane, 0));
    end
    port_run(items);
    for (int lane = 0; lane < 4; lane++) begin
      value[32 * lane +: 32] = items[1 + lane].rdata;
    end
  endtask

  static function automatic logic [127:0] pack_samples(input sample_set_t samples, input int word);
    logic [127:0] value;
    for (int p = 0; p < PHASES; p++) begin
      value[16 * p +: 16] = samples[8 * word + p][15:0];
    end
    return value;
  endfunction

  static function automatic string buffer_name(int buffer);
    case (buffer)
      BUFFER_SNAP0:  return "u_snap0";
      BUFFER_SNAP1:  return "u_snap1";
      BUFFER_ERROR:  return "u_error";
      default:       return "u_regressor";
    endcase
  endfunction

  static task automatic check_word(int buffer, int word, logic [127:0] expected, string what);
    logic [127:0] value;
    read_word(buffer, word, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s word %0d read %h, expected %h", what, buffer_name(buffer), word, value, expected));
    end
  endtask

  // Words to read back: both ends, which hold the interior edges, and some others
  static function automatic void pick_words(input int count, output int words [$]);
    int fixed [6];
    fixed = '{0, 1, 2, 253, 254, 255};
    words.delete();
    if (count >= BLOCK_LEN) begin
      for (int w = 0; w < BLOCK_LEN; w++) begin
        words.push_back(w);
      end
      return;
    end
    for (int i = 0; i < 6 && i < count; i++) begin
      words.push_back(fixed[i]);
    end
    for (int i = 6; i < count; i++) begin
      words.push_back(stimulus_random.range(3, 252));
    end
  endfunction

  // ===========================================================================
  // Adaptation
  // ===========================================================================

  static task automatic adapt_start(int step, int control);
    transfer item;
    tap_set_t value;
    expected_step = step;
    reg_write(ADDR_STEP, step);
    reference_sums(taps, expected_masters, expected_references);
    for (int k = 0; k < MAX_TAPS; k++) begin
      expected_clipped[k] = 0;
    end
    shadow_load(taps, expected_masters, value);
    engine_horizon = checked_edge;
    port_transfer(1, ADDR_CTRL, control, 1, item);
    void'(load_register(item.lo, item.hi + start_load_margin, value, 0, "start-step shadow load"));
    hold_release(item.hold_id);
    expected_shadow = value;

    // With FREEZE no capture starts, so the start step is the only load
    if (control & CTRL_FREEZE) begin
      engine_horizon = NEVER;
    end else begin
      irq_state = IRQ_WATCH;
    end
  endtask

  // Clears ADAPT_EN while the engine waits, and lets the checker run free
  static task automatic adapt_stop(int control = 0);
    int status;
    int tries;
    reg_write(ADDR_CTRL, control);
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
      if (tries > 40) begin
        fatal("engine still busy after ADAPT_EN was cleared while it waited");
      end
    end while (status & STATUS_BUSY);
    if (irq_state == IRQ_RAISED) begin
      fatal("an update armed a swap while the engine was being stopped");
    end
    irq_state      = IRQ_OFF;
    engine_horizon = NEVER;
  endtask

  // Finds the bank that the engine reads and the output block that it holds,
  // and computes the update from that block. A block kept from long ago is
  // passed in, because the bench keeps only the latest output blocks.
  static task automatic update_begin(input int snapshot_words, input bit capture_read, output update_context result,
                                     input block_record kept = null);
    int           bank_status;
    int           generation;
    int           words [$];
    int           start;
    int           match_count;
    logic [127:0] first;
    logic [127:0] second;
    tap_set_t     masters_before;

    result = new();
    result.capture_read = 0;
    start = clk_edges;

    // Bank in use
    do begin
      reg_read(ADDR_BANK_STATUS, bank_status);
      if (capture_read && !result.capture_read && (bank_status & 'h202) != 0) begin
        result.capture_bank = (bank_status & 'h002) ? 0 : 1;
        read_word(result.capture_bank, 0, result.capture_word);
        result.capture_read = 1;
      end
      if (clk_edges - start > 40000) begin
        fatal($sformatf("the engine took no snapshot (BANK_STATUS %h)", bank_status));
      end
    end while ((bank_status & 'h404) == 0);
    if ((bank_status & 'h404) == 'h404) begin
      fail($sformatf("BANK_STATUS %h shows both banks read by the engine", bank_status));
    end
    result.bank      = (bank_status & 'h004) ? 0 : 1;
    result.tag       = (bank_status >> (16 + 8 * result.bank)) & 'hFF;
    result.seen_edge = clk_edges;

    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION during the passes", generation);
    if ((generation & 'hFF) != result.tag) begin
      fail($sformatf("engine reads bank %0d with tag %0d while GENERATION is %0d", result.bank, result.tag,
                     generation & 'hFF));
    end

    // Which output block the snapshot holds
    read_word(result.bank, 0, first);
    read_word(result.bank, 1, second);
    if (kept != null) begin
      if (kept.words[0] !== first || kept.words[1] !== second) begin
        fatal($sformatf("the engine reads %s, whose words 0 and 1 (%h, %h) are not those of the kept block (%h, %h)",
                        buffer_name(result.bank), first, second, kept.words[0], kept.words[1]));
      end
      result.block = kept;
    end else begin
      match_count = 0;
      foreach (finished_blocks[i]) begin
        if (finished_blocks[i].words[0] === first && finished_blocks[i].words[1] === second) begin
          result.block = finished_blocks[i];
          match_count++;
        end
      end
      if (match_count > 1) begin
        fatal($sformatf("%s words 0 and 1 match %0d output blocks", buffer_name(result.bank), match_count));
      end
      if (match_count == 0) begin
        fatal($sformatf("%s words 0 and 1 (%h, %h) match no complete output block", buffer_name(result.bank),
                        first, second));
      end
      check_generation_at(result.block.first_slot - 1, result.tag, "tag of the snapshot against the generation when its block reached the output");
    end
    if (result.capture_read && result.capture_bank == result.bank && result.capture_word !== first) begin
      fail($sformatf("word 0 of %s read during its capture was %h, expected %h", buffer_name(result.bank),
                     result.capture_word, first));
    end

    // Expected passes and update
    for (int n = 0; n < SAMPLES; n++) begin
      result.snapshot[n] = sign_extend(longint'(result.block.words[n / 8][16 * (n % 8) +: 16]), 16);
    end
    engine_passes(taps, result.snapshot, result.error, result.regressor, result.accumulators);
    masters_before = expected_masters;
    master_update(taps, masters_before, result.accumulators, expected_step, expected_references,
                  result.masters_after, result.clipped);
    shadow_load(taps, result.masters_after, result.shadow_after);
    result.energy = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      result.energy += longint'(result.error[n]) * longint'(result.error[n]);
    end

    // Rest of the snapshot
    pick_words(snapshot_words, words);
    foreach (words[i]) begin
      if (words[i] > 1) begin
        check_word(result.bank, words[i], result.block.words[words[i]], "snapshot");
      end
    end
  endtask

  static task automatic check_buffers(update_context result, int buffer_words, string what);
    int words [$];
    // The regressor is complete once pass 1 has run
    wait_until_edge(result.seen_edge + 2 * SAMPLES + 400);
    pick_words(buffer_words, words);
    foreach (words[i]) begin
      check_word(BUFFER_ERROR, words[i], pack_samples(result.error, words[i]), what);
    end
    foreach (words[i]) begin
      check_word(BUFFER_REGRESSOR, words[i], pack_samples(result.regressor, words[i]), what);
    end
  endtask

  // With valid in every cycle the capture unit fills the other bank with the
  // next block while the engine reads, tagged with the same generation
  static task automatic check_other_bank(update_context result, string what, bit read_back = 1);
    int           bank_status;
    int           other;
    int           state;
    int           tag;
    logic [127:0] first;
    logic [127:0] last;
    block_record  next_block;

    other = 1 - result.bank;
    reg_read(ADDR_BANK_STATUS, bank_status);
    state = (bank_status >> (8 * other)) & 7;
    tag   = (bank_status >> (16 + 8 * other)) & 'hFF;
    if (((bank_status >> (8 * result.bank)) & 4) == 0) begin
      fail($sformatf("%s: BANK_STATUS %h, %s no longer read by the engine", what, bank_status,
                     buffer_name(result.bank)));
    end
    if (state != 1 || tag != result.tag) begin
      fail($sformatf("%s: BANK_STATUS %h, expected %s full with tag %0d", what, bank_status, buffer_name(other),
                     result.tag));
      return;
    end

    next_block = null;
    foreach (finished_blocks[i]) begin
      if (finished_blocks[i].first_slot == result.block.first_slot + BLOCK_LEN) begin
        next_block = finished_blocks[i];
      end
    end
    if (next_block == null) begin
      fail($sformatf("%s: no complete block followed the engine's block", what));
      return;
    end
    result.other_block = next_block;
    check_generation_at(next_block.first_slot - 1, tag, {what, ", tag of the other bank"});
    if (!read_back) begin
      return;
    end
    check_word(other, 0, next_block.words[0], what);
    check_word(other, BLOCK_LEN - 1, next_block.words[BLOCK_LEN - 1], what);
  endtask

  static task automatic check_accumulators(update_context result, int count, string what);
    int     addresses [$];
    int     values [$];
    int     found;
    longint value;
    found = 0;
    for (int p = 0; p < PHASES && found < count; p++) begin
      for (int k = 0; k < MAX_TAPS && found < count; k++) begin
        addresses.push_back(ADDR_ACC_LO + tap_index(p, k));
        addresses.push_back(ADDR_ACC_HI + tap_index(p, k));
        found++;
      end
    end
    reg_read_many(addresses, values);
    for (int i = 0; i < addresses.size(); i += 2) begin
      int p;
      int k;
      longint expected;
      p = (addresses[i] - ADDR_ACC_LO) / 4;
      k = (addresses[i] - ADDR_ACC_LO) % 4;
      expected = (k < taps) ? result.accumulators[p][k] : 0;
      value = (longint'(values[i + 1]) <<< 32) | longint'(unsigned'(values[i]));
      if (value != expected) begin
        fail($sformatf("%s: accumulator p %0d k %0d read %0d (ACC_HI %h, ACC_LO %h), expected %0d", what, p, k,
                       value, values[i + 1], values[i], expected));
      end
      if (values[i + 1] != sign_extend(longint'(values[i + 1]), 8)) begin
        fail($sformatf("%s: ACC_HI p %0d k %0d is %h, not sign-extended from 8 bits", what, p, k, values[i + 1]));
      end
    end
  endtask

  // Waits for the update's BLOCK_DONE interrupt, hands its shadow load to the
  // checker and reads the engine's results back
  static task automatic update_end(update_context result, input int control_after, input int accumulator_count,
                            input int late_accumulators, input int buffer_words);
    int start;
    int status;
    int c;
    int lower;
    int upper;

    start = clk_edges;
    while (irq_state != IRQ_RAISED) begin
      @(negedge clk);
      if (clk_edges - start > 20000) begin
        fatal("no BLOCK_DONE interrupt after the passes");
      end
    end
    c = irq_rise_cfg_edge;
    result.arm_lo = cfg_index(c - 3) - 2;
    result.arm_hi = cfg_index(c - 2);
    void'(load_register(result.arm_lo, result.arm_hi, result.shadow_after, 0, "update shadow load"));
    expected_masters = result.masters_after;
    expected_clipped = result.clipped;
    expected_shadow  = result.shadow_after;

    if (control_after >= 0) begin
      reg_write(ADDR_CTRL, control_after);
    end
    if (accumulator_count > 0) begin
      check_accumulators(result, accumulator_count, "accumulators after the update");
    end
    if (result.check_kept_bank && result.bank == 0) begin
      check_kept_bank(result);
    end

    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_BLOCK_DONE) == 0) begin
      fail($sformatf("STATUS %h without BLOCK_DONE after the interrupt", status));
    end
    reg_write(ADDR_STATUS, STATUS_BLOCK_DONE);
    irq_state = IRQ_CLEARING;

    reg_read(ADDR_ADAPT_CYCLES, result.adapt_cycles);
    last_adapt_cycles = result.adapt_cycles;

    // Passes of fixed length make every block time the same. A snapshot
    // kept for more than 65,535 cycles leaves the block timer at its top value.
    lower = result.arm_lo - (result.block.first_slot + 3);
    upper = result.arm_hi - (result.block.first_slot - 2);
    if (lower > 'hFFFF) begin
      if (result.adapt_cycles != 'hFFFF) begin
        fail($sformatf("ADAPT_CYCLES %0d for a block time of at least %0d cycles", result.adapt_cycles, lower));
      end
    end else begin
      if (first_adapt_cycles == 0) begin
        first_adapt_cycles = result.adapt_cycles;
      end else if (result.adapt_cycles != first_adapt_cycles) begin
        fail($sformatf("ADAPT_CYCLES %0d, but %0d for an earlier update", result.adapt_cycles, first_adapt_cycles));
      end
      if (result.adapt_cycles < lower || result.adapt_cycles > upper) begin
        fail($sformatf("ADAPT_CYCLES %0d, but the bench saw the block start at edge %0d and the swap armed at edges %0d to %0d",
                       result.adapt_cycles, result.block.first_slot, result.arm_lo, result.arm_hi));
      end
    end
    note($sformatf("update: bank %0d tag %0d, block from edge %0d, armed at %0d..%0d, ADAPT_CYCLES %0d, error energy %0d",
                   result.bank, result.tag, result.block.first_slot, result.arm_lo, result.arm_hi,
                   result.adapt_cycles, result.energy));

    check_masters("masters after the update");
    check_shadow("shadow after the update");
    if (late_accumulators > 0) begin
      check_accumulators(result, late_accumulators, "accumulators while the engine waits");
    end
    if (buffer_words > 0) begin
      check_buffers(result, buffer_words, "buffers after the update");
    end
  endtask

  // After the swap the capture refills u_snap0 while u_snap1 still holds the
  // block that check_other_bank recorded, now with a stale tag. The port must
  // not touch u_snap1 before this read, because word 255 was the last one
  // written and only a held write would change it. The refill of u_snap1
  // reaches word 255 about 511 cycles after the swap.
  static task automatic check_kept_bank(update_context result);
    int           bank_status;
    int           start;
    logic [127:0] value;

    if (result.other_block == null) begin
      fail("kept bank: the bench holds no record of u_snap1");
      return;
    end
    start = clk_edges;
    do begin
      reg_read(ADDR_BANK_STATUS, bank_status);
      if (clk_edges - start > 2000) begin
        fail($sformatf("kept bank: no capture into u_snap0 after the update (BANK_STATUS %h)", bank_status));
        return;
      end
    end while ((bank_status & 'h006) == 0);
    start = clk_edges;
    read_word(BUFFER_SNAP1, BLOCK_LEN - 1, value);
    if (clk_edges - start > BLOCK_LEN) begin
      fail($sformatf("kept bank: read of u_snap1 took %0d cycles", clk_edges - start));
    end
    if (value !== result.other_block.words[BLOCK_LEN - 1]) begin
      fail($sformatf("kept bank: u_snap1 word 255 read %h during the capture into u_snap0, expected %h", value,
                     result.other_block.words[BLOCK_LEN - 1]));
    end
  endtask

  // Mean correction holds the sum over phases of each offset at the start-step
  // sums, to within the truncation of the shift by three. A master that the
  // correction pushes past the 24-bit limit is saturated, and the sum then
  // falls short by exactly the part that the saturation took off.
  static task automatic check_mean(string what);
    longint sums [MAX_TAPS];
    longint shortfall;
    reference_sums(taps, expected_masters, sums);
    for (int k = 0; k < taps; k++) begin
      shortfall = expected_references[k] - sums[k] - expected_clipped[k];
      if (shortfall < 0 || shortfall > 7) begin
        fail($sformatf("%s: sum of masters of offset %0d is %0d, reference %0d, %0d clipped by saturation", what, k,
                       sums[k], expected_references[k], expected_clipped[k]));
      end
    end
  endtask

  // ===========================================================================
  // Masters read during an update
  // ===========================================================================

  // Length of the update, from the start of its subtract sweep to the cycle
  // that arms the swap. It holds two sweeps over the masters with their
  // pipeline fill, the correction step and the shadow load.
  static function automatic int update_length();
    return 2 * (8 * taps + 3) + 2;
  endfunction

  // clk edges from queueing a transfer on an idle port to the first clk edge
  // after its C0, on average
  static function automatic int accept_lead();
    return int'(real'(cfg_half_units) / real'(clk_half_units)) + 1;
  endfunction

  static function automatic int master_count();
    return PHASES * taps;
  endfunction

  static function automatic int master_address(int n);
    return ADDR_MASTER + tap_index(n / taps, n % taps);
  endfunction

  // A MASTER read must return the master before or after the update
  static function automatic void judge_master_read(input int address, input int value, input tap_set_t old_masters,
                                                   input update_context result, input string where,
                                                   input string what, inout int saw_before, inout int saw_after);
    int p;
    int k;
    p = (address - ADDR_MASTER) / 4;
    k = (address - ADDR_MASTER) % 4;
    if (value != old_masters[p][k] && value != result.masters_after[p][k]) begin
      fail($sformatf("%s: MASTER[%0d] read %h, %s, neither %h from before the update nor %h after it", what,
                     address - ADDR_MASTER, value, where, old_masters[p][k], result.masters_after[p][k]));
    end else if (old_masters[p][k] != result.masters_after[p][k]) begin
      if (value == old_masters[p][k]) begin
        saw_before++;
      end else begin
        saw_after++;
      end
    end
  endfunction

  // Single reads raised on an idle port, so that each is accepted at the
  // next cfg_clk edge C0 and samples at the third clk edge after it. They
  // are 40 clk edges apart, from well before the update to well after it,
  // with one read at `offset` edges into the update. Inside the update each
  // read takes the master whose place in the index order matches its place
  // in the update, which meets a master between the two sweeps of an engine
  // that writes it twice.
  static task automatic read_masters_across_update(input update_context result, input tap_set_t old_masters,
                                                   input int arm_edge, input int offset, input string what);
    transfer item;
    int      start_edge;
    int      target_edge;
    int      sample_edge;
    int      position;
    int      n;
    int      inside_count;
    int      saw_before;
    int      saw_after;

    start_edge   = arm_edge - update_length();
    inside_count = 0;
    saw_before   = 0;
    saw_after    = 0;
    for (int i = -5; i <= 6; i++) begin
      target_edge = start_edge + offset + 40 * i;
      position    = target_edge - start_edge;
      if (position >= 0 && position < update_length()) begin
        n = position * master_count() / update_length();
      end else begin
        n = stimulus_random.range(0, master_count() - 1);
      end
      wait_until_edge(target_edge - 2 - accept_lead());
      port_transfer(0, master_address(n), 0, 0, item);
      if (item.ack_cfg_edge - item.raise_cfg_edge > 5) begin
        fatal($sformatf("%s: a read raised on an idle port was acknowledged %0d cfg_clk edges later", what,
                        item.ack_cfg_edge - item.raise_cfg_edge));
      end
      sample_edge = cfg_index(item.raise_cfg_edge + 1) + 3;
      if (sample_edge > start_edge && sample_edge <= arm_edge) begin
        inside_count++;
      end
      judge_master_read(master_address(n), item.rdata, old_masters, result,
                        $sformatf("sampled at clk edge %0d, %0d edges into an update that arms its swap at edge %0d",
                                  sample_edge, sample_edge - start_edge, arm_edge),
                        what, saw_before, saw_after);
    end
    note($sformatf("%s: %0d reads sampled inside the update, %0d saw a master before it and %0d after it", what,
                   inside_count, saw_before, saw_after));
    if (inside_count == 0 || saw_before == 0 || saw_after == 0) begin
      fail($sformatf("%s: the reads did not reach across the update (%0d inside, %0d before, %0d after)", what,
                     inside_count, saw_before, saw_after));
    end
  endtask

  // A STEP write that acts in the middle of the subtract sweep, then every
  // master read back to back from the highest index. The update in progress
  // must keep the old STEP.
  static task automatic step_write_in_update(input update_context result, input tap_set_t old_masters,
                                             input int arm_edge, input int new_step, input string what);
    transfer item;
    transfer items [$];
    int      target_edge;
    int      act_edge;
    int      saw_before;
    int      saw_after;

    target_edge = arm_edge - update_length() + (8 * taps + 3) / 2;
    wait_until_edge(target_edge - 3 - accept_lead());
    port_transfer(1, ADDR_STEP, new_step, 0, item);
    act_edge = cfg_index(item.raise_cfg_edge + 1) + 4;
    if (act_edge <= arm_edge - update_length() || act_edge >= arm_edge - 2) begin
      fatal($sformatf("%s: the STEP write acted at clk edge %0d, outside the update at %0d to %0d", what, act_edge,
                      arm_edge - update_length(), arm_edge));
    end
    note($sformatf("%s: STEP %0d written at clk edge %0d, %0d edges into the update", what, new_step, act_edge,
                   act_edge - (arm_edge - update_length())));

    // A request held back to back is accepted three or four cfg_clk edges
    // before its reg_ack, so only a range of sample edges is known
    for (int n = master_count() - 1; n >= 0; n--) begin
      items.push_back(make_transfer(0, master_address(n), 0));
    end
    port_run(items);
    saw_before = 0;
    saw_after  = 0;
    foreach (items[i]) begin
      judge_master_read(items[i].address, items[i].rdata, old_masters, result,
                        $sformatf("sampled between clk edges %0d and %0d, with the swap armed at edge %0d",
                                  cfg_index(items[i].ack_cfg_edge - 4) + 3, cfg_index(items[i].ack_cfg_edge - 3) + 3,
                                  arm_edge),
                        what, saw_before, saw_after);
    end
    note($sformatf("%s: %0d reads saw a master before the update and %0d after it", what, saw_before, saw_after));
    reg_expect(ADDR_STEP, new_step, {what, ", STEP"});
  endtask
