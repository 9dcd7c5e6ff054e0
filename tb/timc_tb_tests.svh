// -----------------------------------------------------------------------------
// timc_tb_tests.svh     test sequences of the timc testbench
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Reference model against hand-worked cases
  // ===========================================================================

  static function automatic void expect_model(longint seen, longint expected, string what);
    if (seen != expected) begin
      fail($sformatf("model: %s is %0d, worked by hand %0d", what, seen, expected));
    end
  endfunction

  static task automatic model_self_test();
    int          window [5];
    int          row [MAX_TAPS];
    sample_set_t snapshot;
    sample_set_t error;
    sample_set_t regressor;
    acc_set_t    accumulators;
    tap_set_t    masters;
    tap_set_t    updated;
    longint      references [MAX_TAPS];
    longint      clipped [MAX_TAPS];

    // Centre term alone is x times four
    window = '{0, 0, 5, 0, 0};
    row    = '{0, 0, 0, 0};
    expect_model(correct_sample(3, 5, window, row), 20, "output for x = 5 and no taps");
    window = '{0, 0, -8192, 0, 0};
    expect_model(correct_sample(3, -8192, window, row), -32768, "output for x = -8192 and no taps");

    // Ties: 3 * 8192 plus the next sample, over 2048
    row    = '{0, 0, 1, 0};
    window = '{0, 0, 3, 1024, 0};
    expect_model(correct_sample(3, 3, window, row), 12, "tie 12.5");
    window = '{0, 0, 3, 3072, 0};
    expect_model(correct_sample(3, 3, window, row), 14, "tie 13.5");
    window = '{0, 0, 3, -1024, 0};
    expect_model(correct_sample(3, 3, window, row), 12, "tie 11.5");
    window = '{0, 0, 3, -3072, 0};
    expect_model(correct_sample(3, 3, window, row), 10, "tie 10.5");
    window = '{0, 0, 3, 1025, 0};
    expect_model(correct_sample(3, 3, window, row), 13, "just above a tie");

    // Saturation both ways
    row    = '{2047, 0, 2047, 0};
    window = '{0, 8191, 8191, 8191, 0};
    expect_model(correct_sample(3, 8191, window, row), 32767, "positive saturation");
    window = '{0, -8192, -8192, -8192, 0};
    expect_model(correct_sample(3, -8192, window, row), -32768, "negative saturation");

    // Offsets for four taps reach two samples back
    row    = '{2048, 0, 0, 0};
    window = '{-4096, 0, 7, 0, 0};
    expect_model(correct_sample(4, 7, window, row), 28 - 4096, "tap at offset -2");

    // Band filter of an impulse is the coefficient list, rounded half up
    for (int n = 0; n < SAMPLES; n++) begin
      snapshot[n] = 0;
    end
    snapshot[500] = 1024;
    expect_model(band_filter(snapshot, 500), 166, "filter centre");
    expect_model(band_filter(snapshot, 499), -154, "filter h[1]");
    expect_model(band_filter(snapshot, 507), 8, "filter h[7]");
    expect_model(band_filter(snapshot, 492), 0, "filter outside its span");
    snapshot[500] = -4;
    expect_model(band_filter(snapshot, 500), -1, "filter rounding of -0.65");
    snapshot[500] = 3;
    expect_model(band_filter(snapshot, 500), 0, "filter rounding of 0.49");

    // Engine on one impulse: r at the impulse is sum of h squared over 1024
    snapshot[500] = 1024;
    engine_passes(3, snapshot, error, regressor, accumulators);
    expect_model(error[500], 166, "error at the impulse");
    expect_model(error[493], 8, "error seven samples before the impulse");
    expect_model(error[7], 0, "error outside the interior");
    expect_model(regressor[500], 121, "regressor at the impulse");
    expect_model(accumulators[4][1], 1024 * 121, "accumulator of phase 4, offset 0");
    expect_model(regressor[501], -115, "regressor next to the impulse");
    expect_model(accumulators[5][0], -1024 * 115, "accumulator of phase 5, offset -1");
    expect_model(accumulators[3][2], -1024 * 115, "accumulator of phase 3, offset +1");

    // Shadow rounding and saturation
    expect_model(shadow_of('h7FF7FF), 2047, "shadow of 0x7FF7FF");
    expect_model(shadow_of('h7FF800), 2047, "shadow of 0x7FF800");
    expect_model(shadow_of('h7FFFFF), 2047, "shadow of 0x7FFFFF");
    expect_model(shadow_of('h7BF800), 1984, "shadow of 0x7BF800");
    expect_model(shadow_of(-'h800000), -2048, "shadow of -0x800000");
    expect_model(shadow_of(2047), 0, "shadow of 2047");
    expect_model(shadow_of(2048), 1, "shadow of 2048");
    expect_model(shadow_of(-2048), 0, "shadow of -2048");
    expect_model(shadow_of(-2049), -1, "shadow of -2049");

    // Update and mean correction: a step of 800 on one master is shared out
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        masters[p][k]      = 0;
        accumulators[p][k] = 0;
      end
    end
    accumulators[0][0] = 800;
    accumulators[2][1] = -64;
    references = '{0, 0, 0, 0};
    master_update(3, masters, accumulators, 0, references, updated, clipped);
    expect_model(updated[0][0], -700, "stepped master after the mean correction");
    expect_model(updated[3][0], 100, "other master after the mean correction");
    expect_model(updated[2][1], 56, "master stepped up");
    expect_model(updated[3][1], -8, "its neighbour");
    expect_model(clipped[0], 0, "sum clipped with no master at a limit");
    masters[1][2]      = 'h7FFFFF;
    accumulators[1][2] = -16;
    master_update(3, masters, accumulators, 2, references, updated, clipped);
    expect_model(updated[1][2], 'h7FFFFF - 1048576, "saturated master after the mean correction");
    expect_model(clipped[2], 0, "sum clipped when only the step saturates");

    // A master at the limit takes only part of its share of the correction
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        accumulators[p][k] = 0;
      end
    end
    masters[0][0]      = 'h7FFFF0;
    accumulators[1][0] = 800;
    references         = '{'h7FFFF0, 0, 0, 0};
    master_update(3, masters, accumulators, 0, references, updated, clipped);
    expect_model(updated[0][0], 'h7FFFFF, "master held at the limit by the mean correction");
    expect_model(updated[1][0], -700, "stepped master beside a master at the limit");
    expect_model(updated[2][0], 100, "other master beside a master at the limit");
    expect_model(clipped[0], 85, "sum clipped by the master at the limit");
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  // Both resets from power-up, longer than their minimum lengths
  static task automatic bench_reset();
    checker_start = 12;
    checker_on    = 1;
    wait_clk(24);
    while (cfg_edges < 7) begin
      @(negedge clk);
    end
    port_checks_on = 1;
    rst_n_next     = 1;
    cfg_rst_n_next = 1;
    wait_cfg(4);
  endtask

  static task automatic read_taps();
    int value;
    reg_read(ADDR_TAPS, value);
    if (value < 2 || value > 4) begin
      fatal($sformatf("TAPS register reads %0d", value));
    end
    taps = value;
  endtask

  static task automatic finish_run();
    wait_clk(40);
    checker_drain();
    note($sformatf("%0d output vectors checked, %0d register transfers, at most %0d open tap histories",
                   vectors_checked, transfer_count, history_peak));
    $display("FIGURE cycles %0d", clk_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  static function automatic void clear_taps(output tap_set_t masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        masters[p][k] = 0;
      end
    end
  endfunction

  static function automatic void random_masters(input int limit, output tap_set_t masters);
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        masters[p][k] = stimulus_random.range(-limit, limit - 1);
      end
    end
  endfunction

  // Centre taps that undo the converter model's gain mismatch
  static function automatic void calibrated_masters(output tap_set_t masters);
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      masters[p][taps / 2] = $rtoi((1.0 / channel_gain[p] - 1.0) * 8192.0 * 4096.0);
    end
  endfunction

  // Waits until a commit issued now lands well inside a block
  static task automatic wait_mid_block();
    if (stream_mode == STREAM_OFF) begin
      return;
    end
    while (input_block_index < 8 || input_block_index > 64) begin
      @(negedge clk);
    end
  endtask

  static task automatic commit_masters(tap_set_t masters, string what);
    write_masters(masters);
    wait_mid_block();
    commit(what);
  endtask

  static task automatic print_window(string first, string last, int from_edge, int to_edge);
    $display("FIGURE %s %0.1f", first, real'(from_edge) * 2.0 * real'(clk_half_units) * 1.0e-4);
    $display("FIGURE %s %0.1f", last, real'(to_edge) * 2.0 * real'(clk_half_units) * 1.0e-4);
  endtask

  // ===========================================================================
  // Full load
  // ===========================================================================

  static task automatic test_workload();
    update_context result;
    int            value;
    int            window_from;
    int            window_to;
    real           rate;

    random_when_idle = 0;
    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();

    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    adapt_start(11, CTRL_ADAPT_EN);
    window_from         = clk_edges;
    measure_valid_count = 0;
    measuring           = 1;

    for (int round = 0; round < 3; round++) begin
      update_begin(4, round == 0, result);
      check_buffers(result, 3, "buffers during the passes");
      check_other_bank(result, "bank filled during the passes");
      update_end(result, (round == 2) ? 0 : -1, 2, 0, 0);
    end
    measuring = 0;
    window_to = clk_edges;
    adapt_stop();

    rate = 8.0 * real'(measure_valid_count) / real'(window_to - window_from);
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", first_output_valid - first_input_valid);
    $display("FIGURE adapt_block_cycles %0d", last_adapt_cycles);
    reg_read(ADDR_TAPS, value);
    $display("FIGURE taps_per_phase %0d", value);
    print_window("full_load_from_ns", "full_load_to_ns", window_from, window_to);
    if (first_output_valid - first_input_valid != LATENCY) begin
      fail($sformatf("latency %0d cycles", first_output_valid - first_input_valid));
    end
    finish_run();
  endtask

  // ===========================================================================
  // Partial load and idle
  // ===========================================================================

  static task automatic test_partial();
    tap_set_t masters;
    int       window_from;
    random_when_idle = 0;
    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();
    calibrated_masters(masters);
    commit_masters(masters, "calibrated taps");
    wait_clk(600);
    window_from = clk_edges;
    wait_clk(12000);
    print_window("partial_load_from_ns", "partial_load_to_ns", window_from, clk_edges);
    finish_run();
  endtask

  static task automatic test_idle();
    tap_set_t masters;
    int       window_from;
    random_when_idle = 0;
    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();
    calibrated_masters(masters);
    commit_masters(masters, "calibrated taps");
    wait_clk(600);
    stream_mode = STREAM_OFF;
    wait_clk(20);
    window_from = clk_edges;
    wait_clk(12000);
    print_window("idle_from_ns", "idle_to_ns", window_from, clk_edges);
    if (output_valid_count == 0) begin
      fail("no valid output before the idle window");
    end
    finish_run();
  endtask

  // ===========================================================================
  // Datapath
  // ===========================================================================

  // Every sample is followed by one of +-1024 or +-3072, so with a tap of one
  // LSB on that neighbour every output is a tie, of both parities
  static task automatic schedule_ties(int first_slot, int count);
    int values [4];
    int samples [8];
    values = '{1024, 3072, -1024, -3072};
    for (int slot = first_slot; slot < first_slot + count; slot++) begin
      for (int p = 0; p < 8; p++) begin
        samples[p] = values[stimulus_random.range(0, 3)];
      end
      schedule_vector(slot, 1, samples);
    end
  endtask

  static task automatic schedule_constant(int first_slot, int count, int value);
    int samples [8];
    for (int p = 0; p < 8; p++) begin
      samples[p] = value;
    end
    for (int slot = first_slot; slot < first_slot + count; slot++) begin
      schedule_vector(slot, 1, samples);
    end
  endtask

  static task automatic schedule_extremes(int first_slot, int count);
    int samples [8];
    for (int slot = first_slot; slot < first_slot + count; slot++) begin
      for (int p = 0; p < 8; p++) begin
        samples[p] = (stimulus_random.range(0, 1) == 1) ? 8191 : -8192;
      end
      schedule_vector(slot, 1, samples);
    end
  endtask

  static function automatic void uniform_masters(input int value [MAX_TAPS], output tap_set_t masters);
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        masters[p][k] = value[k];
      end
    end
  endfunction

  static task automatic test_datapath();
    tap_set_t masters;
    int       values [MAX_TAPS];
    int       start;

    signal_kind  = SIGNAL_RANDOM;
    random_limit = 8192;
    stream_mode  = STREAM_ON;
    bench_reset();
    read_taps();

    // Random taps, continuous stream, so that every multiplier meets every
    // Booth digit
    for (int round = 0; round < 24; round++) begin
      random_masters(1 << 23, masters);
      commit_masters(masters, "random taps");
    end
    wait_clk(600);

    // Gaps, short bursts and single vectors, with a new tap set in most blocks
    stream_mode     = STREAM_GAPS;
    gap_probability = 0.3;
    for (int i = 0; i < 3; i++) begin
      random_masters(1 << 23, masters);
      commit_masters(masters, "taps across gaps");
      wait_clk(250);
    end
    gap_probability = 0.85;
    random_masters(1 << 23, masters);
    commit_masters(masters, "taps across single vectors");
    wait_clk(1900);
    stream_mode = STREAM_ON;

    // Saturation both ways
    values = '{2047 << 12, 2047 << 12, 2047 << 12, 2047 << 12};
    uniform_masters(values, masters);
    commit_masters(masters, "largest taps");
    wait_input_index(0);
    start = clk_edges + 4;
    schedule_constant(start, 12, 8191);
    schedule_constant(start + 12, 12, -8192);
    schedule_extremes(start + 24, 40);
    wait_clk(100);
    values = '{-(2048 << 12), 2047 << 12, -(2048 << 12), 0};
    uniform_masters(values, masters);
    commit_masters(masters, "opposite taps");
    wait_input_index(0);
    start = clk_edges + 4;
    schedule_extremes(start, 60);
    schedule_constant(start + 60, 8, 8191);
    schedule_constant(start + 68, 8, -8192);
    wait_clk(200);

    // Ties on the following and on the preceding neighbour, both signs
    clear_taps(masters);
    masters[0][taps - 1] = 1 << 12;
    for (int p = 0; p < PHASES; p++) begin
      masters[p][taps - 1] = ((p % 2 == 0) ? 1 : -1) << 12;
    end
    commit_masters(masters, "one-LSB taps on the next sample");
    wait_input_index(0);
    schedule_ties(clk_edges + 4, 120);
    wait_clk(130);
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      masters[p][0] = ((p % 2 == 0) ? -1 : 1) << 12;
    end
    commit_masters(masters, "one-LSB taps on the previous sample");
    wait_input_index(0);
    schedule_ties(clk_edges + 4, 120);
    wait_clk(130);

    // Swap with the next block following at once
    random_masters(1 << 23, masters);
    commit_masters(masters, "taps swapped with no gap");
    wait_input_index(10);

    // Swap with the next block after a gap
    random_masters(1 << 23, masters);
    commit_masters(masters, "taps swapped before a gap");
    pause_at_index = BLOCK_LEN - 1;
    while (stream_mode != STREAM_OFF) begin
      @(negedge clk);
    end
    resume_slot = clk_edges + 37;
    wait_input_index(10);

    // Gap before the last vector of a block
    random_masters(1 << 23, masters);
    commit_masters(masters, "taps swapped after a gap before the last vector");
    pause_at_index = BLOCK_LEN - 2;
    while (stream_mode != STREAM_OFF) begin
      @(negedge clk);
    end
    resume_slot = clk_edges + 23;
    wait_input_index(10);

    // Single valid vector as the last of a block
    random_masters(1 << 23, masters);
    commit_masters(masters, "taps swapped at a single vector");
    pause_at_index = BLOCK_LEN - 2;
    while (stream_mode != STREAM_OFF) begin
      @(negedge clk);
    end
    begin
      int samples [8];
      for (int p = 0; p < 8; p++) begin
        samples[p] = stimulus_random.range(-8192, 8191);
      end
      schedule_vector(clk_edges + 9, 1, samples);
      resume_slot = clk_edges + 30;
    end
    wait_input_index(10);
    wait_clk(300);
    finish_run();
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  static task automatic check_reset_values(string what);
    int addresses [$];
    int values [$];
    int expected;
    addresses = '{ADDR_ID, ADDR_TAPS, ADDR_CTRL, ADDR_STEP, ADDR_STATUS, ADDR_IRQ_MASK, ADDR_GENERATION,
                  ADDR_ADAPT_CYCLES, ADDR_COMMAND, ADDR_BUF_ADDR, ADDR_BANK_STATUS};
    for (int i = 0; i < 32; i++) begin
      addresses.push_back(ADDR_MASTER + i);
      addresses.push_back(ADDR_SHADOW + i);
      addresses.push_back(ADDR_ACC_LO + i);
      addresses.push_back(ADDR_ACC_HI + i);
    end
    reg_read_many(addresses, values);
    foreach (addresses[i]) begin
      expected = 0;
      if (addresses[i] == ADDR_ID) begin
        expected = ID_VALUE;
      end
      if (addresses[i] == ADDR_TAPS) begin
        expected = taps;
      end
      if (values[i] != expected) begin
        fail($sformatf("%s: address %h reads %h, reset value %h", what, addresses[i], values[i], expected));
      end
    end
  endtask

  // Addresses that the map does not list
  static function automatic int unlisted_address();
    int choice;
    choice = stimulus_random.range(0, 2);
    case (choice)
      0:       return stimulus_random.range('h00B, 'h00F);
      1:       return stimulus_random.range('h014, 'h03F);
      default: return stimulus_random.range('h0C0, 'h3FF);
    endcase
  endfunction

  static task automatic check_irq_level(bit expected, string what);
    wait_cfg(6);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  static task automatic test_regs();
    int       value;
    int       status;
    int       address;
    int       addresses [$];
    int       values [$];
    tap_set_t masters;
    transfer  items [$];

    signal_kind  = SIGNAL_RANDOM;
    random_limit = 8192;
    stream_mode  = STREAM_ON;
    bench_reset();
    read_taps();
    check_reset_values("after power-up reset");

    // Read and write, including bits outside the fields
    reg_write(ADDR_STEP, -1);
    reg_expect(ADDR_STEP, 'h3F, "STEP after writing ones");
    reg_write(ADDR_STEP, 'h2A);
    reg_expect(ADDR_STEP, 'h2A, "STEP");
    reg_write(ADDR_IRQ_MASK, -1);
    reg_expect(ADDR_IRQ_MASK, 'hF00, "IRQ_MASK after writing ones");
    reg_write(ADDR_IRQ_MASK, 0);
    reg_write(ADDR_BUF_ADDR, -1);
    reg_expect(ADDR_BUF_ADDR, 'h3FF, "BUF_ADDR after writing ones");
    reg_write(ADDR_BUF_ADDR, 'h1A5);
    reg_expect(ADDR_BUF_ADDR, 'h1A5, "BUF_ADDR");
    reg_write(ADDR_CTRL, CTRL_FREEZE | 'hFFFF_FFF0);
    reg_expect(ADDR_CTRL, CTRL_FREEZE, "CTRL with FREEZE");
    reg_write(ADDR_CTRL, 0);
    reg_expect(ADDR_CTRL, 0, "CTRL");

    // Masters, full range, sign extension, and the unused fourth index
    random_masters(1 << 23, masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        masters[p][k] = masters[p][k] ^ (stimulus_random.range(0, 255) << 24);
      end
    end
    write_masters(masters);
    check_masters("masters written with random bits above bit 23");
    for (int p = 0; p < PHASES; p++) begin
      for (int k = taps; k < MAX_TAPS; k++) begin
        reg_write(ADDR_MASTER + tap_index(p, k), 'h0055_AA55);
        reg_expect(ADDR_MASTER + tap_index(p, k), 0, "MASTER with k of TAPS or more");
        reg_expect(ADDR_SHADOW + tap_index(p, k), 0, "SHADOW with k of TAPS or more");
        reg_expect(ADDR_ACC_LO + tap_index(p, k), 0, "ACC_LO with k of TAPS or more");
      end
    end
    reg_expect(ADDR_STATUS, 0, "STATUS after writes to unused taps");

    // Writes to read-only registers and to unlisted addresses change nothing
    addresses = '{ADDR_ID, ADDR_TAPS, ADDR_STATUS, ADDR_GENERATION, ADDR_ADAPT_CYCLES, ADDR_BANK_STATUS,
                  ADDR_BUF_DATA, ADDR_BUF_DATA + 3, ADDR_SHADOW + 5, ADDR_ACC_LO + 6, ADDR_ACC_HI + 9};
    for (int i = 0; i < 24; i++) begin
      addresses.push_back(unlisted_address());
    end
    foreach (addresses[i]) begin
      items.push_back(make_transfer(1, addresses[i], 'hFFFF_FEFF));
    end
    port_run(items);
    for (int i = 0; i < 16; i++) begin
      address = unlisted_address();
      reg_expect(address, 0, "unlisted address");
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_TAPS, taps, "TAPS after a write");
    reg_expect(ADDR_STEP, 'h2A, "STEP after writes elsewhere");
    reg_expect(ADDR_BUF_ADDR, 'h1A5, "BUF_ADDR after writes elsewhere");
    reg_expect(ADDR_CTRL, 0, "CTRL after writes elsewhere");
    reg_expect(ADDR_IRQ_MASK, 0, "IRQ_MASK after writes elsewhere");
    reg_expect(ADDR_GENERATION, 0, "GENERATION after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write of ones");
    reg_expect(ADDR_COMMAND, 0, "COMMAND read");
    check_masters("masters after writes elsewhere");
    check_shadow("shadow before any commit");

    // A commit: shadow, swap, SWAP_DONE, GENERATION
    commit("first commit");
    check_shadow("shadow after a commit");
    wait_input_index(20);
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the first swap", value);
    reg_read(ADDR_STATUS, status);
    if (status != STATUS_SWAP_DONE) begin
      fail($sformatf("STATUS %h after one swap, expected %h", status, STATUS_SWAP_DONE));
    end

    // Refused writes set WRITE_REFUSED and change nothing
    clear_taps(masters);
    write_masters(masters);
    reg_write(ADDR_IRQ_MASK, STATUS_REFUSED);
    check_irq_level(0, "no masked status");
    adapt_start(9, CTRL_ADAPT_EN | CTRL_FREEZE);
    reg_write(ADDR_MASTER + 5, 12345);
    reg_write(ADDR_COMMAND, 1);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_REFUSED | STATUS_BUSY)) != (STATUS_REFUSED | STATUS_BUSY)) begin
      fail($sformatf("STATUS %h after a refused write while ADAPT_EN is set", status));
    end
    check_masters("masters after refused writes");
    check_irq_level(1, "WRITE_REFUSED with its mask bit");
    adapt_stop();
    check_shadow("shadow after a refused commit");

    // W1C: a zero leaves the bit, a one clears it, irq follows
    reg_write(ADDR_STATUS, 0);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_REFUSED) == 0) begin
      fail($sformatf("STATUS %h: a write of zero cleared WRITE_REFUSED", status));
    end
    reg_write(ADDR_IRQ_MASK, 0);
    check_irq_level(0, "WRITE_REFUSED masked off");
    reg_write(ADDR_IRQ_MASK, STATUS_REFUSED | STATUS_SWAP_DONE);
    check_irq_level(1, "WRITE_REFUSED and SWAP_DONE unmasked");
    reg_write(ADDR_STATUS, STATUS_REFUSED);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_REFUSED) != 0 || (status & STATUS_SWAP_DONE) == 0) begin
      fail($sformatf("STATUS %h after clearing WRITE_REFUSED alone", status));
    end
    check_irq_level(1, "SWAP_DONE still set and unmasked");
    reg_write(ADDR_STATUS, STATUS_SWAP_DONE | STATUS_BLOCK_DONE | STATUS_ABORT);
    reg_expect(ADDR_STATUS, 0, "STATUS after clearing every sticky bit");
    check_irq_level(0, "every sticky bit clear");
    reg_write(ADDR_IRQ_MASK, 0);

    // Back-to-back requests
    addresses.delete();
    for (int i = 0; i < 12; i++) begin
      addresses.push_back(ADDR_ID);
      addresses.push_back(ADDR_STEP);
    end
    reg_read_many(addresses, values);
    foreach (values[i]) begin
      if (values[i] != ((i % 2 == 0) ? ID_VALUE : expected_step)) begin
        fail($sformatf("back-to-back read %0d returned %h", i, values[i]));
      end
    end
    items.delete();
    for (int i = 0; i < 8; i++) begin
      items.push_back(make_transfer(1, ADDR_STEP, i));
      items.push_back(make_transfer(0, ADDR_STEP, 0));
    end
    port_run(items);
    for (int i = 0; i < 8; i++) begin
      if (items[2 * i + 1].rdata != i) begin
        fail($sformatf("STEP read %0d right after writing %0d", items[2 * i + 1].rdata, i));
      end
    end

    // A capture and the engine's passes while the port reads the buffers
    test_buffer_reads();
    finish_run();
  endtask

  static task automatic test_buffer_reads();
    update_context result;
    tap_set_t      masters;
    signal_tones(2000.0);
    signal_mismatch(1.0);
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    reg_write(ADDR_STATUS, -1);
    calibrated_masters(masters);
    write_masters(masters);
    adapt_start(13, CTRL_ADAPT_EN);
    update_begin(12, 1, result);
    if (!result.capture_read) begin
      fail("the bench saw no capture in progress to read from");
    end
    check_buffers(result, 8, "buffers during the passes");
    check_other_bank(result, "bank filled during the passes");
    update_end(result, 0, 4, 0, 0);
    adapt_stop();
    check_accumulators(result, 32, "accumulators with the engine idle");
    check_buffers(result, 16, "buffers with the engine idle");
    check_mean("after one update");
  endtask

  // ===========================================================================
  // Taps and commits
  // ===========================================================================

  static task automatic test_taps();
    tap_set_t      masters;
    tap_set_t      first;
    int            limits [4];
    int            shadows [4];
    int            status;
    int            value;
    update_context result;

    signal_kind  = SIGNAL_RANDOM;
    random_limit = 8192;
    stream_mode  = STREAM_ON;
    bench_reset();
    read_taps();

    // Commit while a swap is armed: one swap, with the newer taps
    random_masters(1 << 23, masters);
    write_masters(masters);
    wait_input_index(6);
    commit("first of two commits in a block");
    first = expected_shadow;
    change_one_master();
    change_one_master();
    commit("second of two commits in a block");
    reg_observe(ADDR_STATUS, OBSERVE_ARMED, 0, "SWAP_ARMED after two commits", status);
    if ((status & STATUS_ARMED) == 0) begin
      fail($sformatf("STATUS %h without SWAP_ARMED after a commit", status));
    end
    check_shadow("shadow after two commits in a block");
    wait_input_index(30);
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after two commits and one block end", value);
    if ((value & 'hFF) != 1) begin
      fail($sformatf("GENERATION %0d after two commits in one block, expected 1", value & 'hFF));
    end
    reg_observe(ADDR_STATUS, OBSERVE_ARMED, 0, "SWAP_ARMED after the swap", status);

    // Largest masters and their rounding to 12 bits
    limits  = '{'h7FF7FF, 'h7FF800, 'h7FFFFF, -'h800000};
    shadows = '{2047, 2047, 2047, -2048};
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        masters[p][k] = limits[(p + k) % 4];
      end
    end
    commit_masters(masters, "taps at the ends of the master range");
    check_shadow("shadow of the largest masters");
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        if (expected_shadow[p][k] != shadows[(p + k) % 4]) begin
          fail($sformatf("model: shadow of master %h is %0d, expected %0d", limits[(p + k) % 4],
                         expected_shadow[p][k], shadows[(p + k) % 4]));
        end
      end
    end
    wait_input_index(40);
    wait_clk(300);

    // Masters just below the top of the range, one bit of 12 to 22 clear.
    // The cleared bit rotates, so every tap's saturation compare sees each bit.
    for (int rotation = 0; rotation < 11; rotation++) begin
      clear_taps(masters);
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < taps; k++) begin
          masters[p][k] = ('h7FF800 | (((p + k + rotation) % 2) << 11)) &
                          ~(1 << (12 + ((tap_index(p, k) + rotation) % 11)));
        end
      end
      commit_masters(masters, "taps just below the top of the range");
      check_shadow("shadow of masters just below the top of the range");
      wait_input_index(40);
    end
    wait_clk(300);

    // Swap edge rules
    random_masters(1 << 23, masters);
    write_masters(masters);
    test_swap_edge();

    // Refused while ADAPT_EN is set, and while the engine finishes a block
    signal_tones(2000.0);
    signal_mismatch(1.0);
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    reg_write(ADDR_STATUS, -1);
    calibrated_masters(masters);
    write_masters(masters);
    adapt_start(12, CTRL_ADAPT_EN);
    wait_input_index(BLOCK_LEN - 1);
    wait_input_index(20);
    reg_write(ADDR_MASTER + 1, 77777);
    reg_write(ADDR_COMMAND, 1);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_REFUSED | STATUS_BUSY)) != (STATUS_REFUSED | STATUS_BUSY)) begin
      fail($sformatf("STATUS %h after writes refused while ADAPT_EN is set", status));
    end
    check_masters("masters after writes refused while ADAPT_EN is set");
    reg_write(ADDR_STATUS, STATUS_REFUSED);
    update_begin(4, 0, result);
    check_other_bank(result, "bank filled during the passes");
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_MASTER + 2, 55555);
    reg_write(ADDR_COMMAND, 1);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_REFUSED | STATUS_BUSY)) != (STATUS_REFUSED | STATUS_BUSY)) begin
      fail($sformatf("STATUS %h after writes refused while the engine finishes a block", status));
    end
    update_end(result, -1, 0, 2, 0);
    adapt_stop();
    reg_expect(ADDR_CTRL, 0, "CTRL after the engine finished its last block");
    wait_clk(600);
    finish_run();
  endtask

  // ===========================================================================
  // Adaptation
  // ===========================================================================

  static task automatic check_kept(tap_set_t calibrated, int limit, string what);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        if (expected_masters[p][k] - calibrated[p][k] > limit || calibrated[p][k] - expected_masters[p][k] > limit) begin
          fail($sformatf("%s: master p %0d k %0d moved from %0d to %0d", what, p, k, calibrated[p][k],
                         expected_masters[p][k]));
        end
      end
    end
  endtask

  static task automatic test_adapt();
    tap_set_t      calibrated;
    tap_set_t      masters;
    update_context result;
    longint        energy [$];
    bit            moved;

    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);

    // Calibrated taps are the starting point and are refined, not replaced
    calibrated_masters(calibrated);
    write_masters(calibrated);
    adapt_start(12, CTRL_ADAPT_EN);
    update_begin(12, 1, result);
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN | CTRL_FREEZE);
    check_buffers(result, 12, "buffers during the passes");
    update_end(result, -1, 32, 0, 0);
    check_shadow("shadow, frozen");
    check_accumulators(result, 32, "accumulators, frozen");
    check_buffers(result, 24, "buffers, frozen");
    check_word(result.bank, 200, result.block.words[200], "snapshot, frozen");
    check_kept(calibrated, 8 << 12, "calibrated taps after one update");
    check_mean("calibrated taps after one update");
    moved = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        if (expected_masters[p][k] != calibrated[p][k]) begin
          moved = 1;
        end
      end
    end
    if (!moved) begin
      fail("one update left every calibrated master unchanged");
    end
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN);
    update_begin(4, 0, result);
    update_end(result, 0, 2, 0, 0);
    adapt_stop();
    check_kept(calibrated, 8 << 12, "calibrated taps after two updates");
    check_mean("calibrated taps after two updates");

    // From zero taps the band-edge error falls in every block
    clear_taps(masters);
    write_masters(masters);
    wait_clk(200);
    adapt_start(11, CTRL_ADAPT_EN);
    for (int round = 0; round < 4; round++) begin
      update_begin(3, 0, result);
      if (round < 3) begin
        wait_clk(600);
        check_other_bank(result, "bank kept for after the update", 0);
        result.check_kept_bank = 1;
      end
      update_end(result, (round == 3) ? 0 : -1, 0, 0, 0);
      energy.push_back(result.energy);
      check_mean("converging taps");
    end
    adapt_stop();
    note($sformatf("band-edge error energy over four blocks: %0d %0d %0d %0d", energy[0], energy[1], energy[2],
                   energy[3]));
    for (int i = 1; i < energy.size(); i++) begin
      if (energy[i] >= energy[i - 1]) begin
        fail($sformatf("band-edge error energy rose from %0d to %0d at block %0d", energy[i - 1], energy[i], i));
      end
    end
    finish_run();
  endtask

  // ===========================================================================
  // Engine arithmetic
  // ===========================================================================

  static function automatic longint largest_accumulator(update_context result);
    longint largest;
    largest = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        if (result.accumulators[p][k] > largest) begin
          largest = result.accumulators[p][k];
        end
        if (-result.accumulators[p][k] > largest) begin
          largest = -result.accumulators[p][k];
        end
      end
    end
    return largest;
  endfunction

  static task automatic test_engine();
    tap_set_t      masters;
    tap_set_t      old_masters;
    update_context result;
    longint        largest;
    int            arm_edge;

    stream_mode = STREAM_ON;
    signal_one_tone(7000.0, 0.1);
    signal_matched();
    bench_reset();
    read_taps();
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);

    // A strong in-band tone and no mismatch leave the accumulators near zero
    adapt_start(12, CTRL_ADAPT_EN);
    update_begin(4, 0, result);
    update_end(result, 0, 8, 0, 0);
    adapt_stop();
    largest = largest_accumulator(result);
    note($sformatf("largest accumulator with a matched in-band tone: %0d", largest));
    if (largest >= (longint'(1) << 20)) begin
      fail($sformatf("accumulator %0d with a matched in-band tone", largest));
    end

    // Noise above 0.45 fs moves each master but not the mean of an offset
    signal_one_tone(3000.0, 0.1);
    high_band_rms = 3000.0;
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      masters[p][0] = -30 * 4096 + 5 * p;
      masters[p][1] = 100 * 4096 + 17 * p;
      masters[p][taps - 1] = 50 * 4096 - 9 * p;
    end
    write_masters(masters);
    adapt_start(8, CTRL_ADAPT_EN);
    for (int round = 0; round < 2; round++) begin
      update_begin(3, 0, result);
      update_end(result, (round == 1) ? 0 : -1, 2, 0, 0);
      check_mean("matched channels with noise above 0.45 fs");
    end
    adapt_stop();
    check_kept(masters, 1 << 23, "masters with noise above 0.45 fs");

    // A full-scale block at fs/2. The masters step by 2^20 over the phases,
    // so the step saturates some phases of each offset and not others.
    signal_kind = SIGNAL_FULL_SCALE;
    clear_taps(masters);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < taps; k++) begin
        masters[p][k] = (p - 4) * (1 << 20) + 977 * k;
      end
    end
    write_masters(masters);
    wait_clk(300);
    adapt_start(15, CTRL_ADAPT_EN);
    update_begin(6, 0, result);
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN | CTRL_FREEZE);
    update_end(result, -1, 32, 0, 16);
    reg_write(ADDR_CTRL, 0);
    adapt_stop();
    note($sformatf("full-scale block: largest accumulator %0d, masters of phase 0 %0d %0d %0d",
                   largest_accumulator(result), expected_masters[0][0], expected_masters[0][1],
                   expected_masters[0][2]));

    // Masters read while the engine updates them. An update arms its swap
    // ADAPT_CYCLES after the first vector of its block reaches the DDC, to
    // within a few edges, and the updates above have measured ADAPT_CYCLES.
    if (first_adapt_cycles == 0) begin
      fatal("no update has measured the block time");
    end
    signal_kind  = SIGNAL_RANDOM;
    random_limit = 8192;
    random_masters(1 << 20, masters);
    write_masters(masters);
    wait_clk(300);
    adapt_start(14, CTRL_ADAPT_EN);
    for (int round = 0; round < 3; round++) begin
      update_begin(2, 0, result);
      old_masters = expected_masters;
      arm_edge    = result.block.first_slot + first_adapt_cycles;

      // The reads run on past the engine's next take, so ADAPT_EN is
      // cleared during the last passes to keep the accumulators for the check
      if (round == 2) begin
        reg_write(ADDR_CTRL, 0);
      end

      if (round == 1) begin
        step_write_in_update(result, old_masters, arm_edge, 11, "STEP written during an update");
      end else begin
        read_masters_across_update(result, old_masters, arm_edge, (round == 0) ? 10 : 28,
                                   $sformatf("masters read across update %0d", round));
      end
      update_end(result, -1, (round == 2) ? 8 : 0, 0, 0);

      // The write applies from the next update
      if (round == 1) begin
        expected_step = 11;
      end
    end
    adapt_stop();
    check_mean("after the updates read across");
    wait_clk(600);
    finish_run();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  static task automatic run_test();
    model_self_test();
    case (test_name)
      "workload": begin
        watchdog_ns = 60000.0;
        test_workload();
      end
      "partial": begin
        watchdog_ns = 30000.0;
        test_partial();
      end
      "idle": begin
        watchdog_ns = 30000.0;
        test_idle();
      end
      "datapath": begin
        watchdog_ns = 80000.0;
        test_datapath();
      end
      "regs": begin
        watchdog_ns = 60000.0;
        test_regs();
      end
      "taps": begin
        watchdog_ns = 100000.0;
        test_taps();
      end
      "adapt": begin
        watchdog_ns = 120000.0;
        test_adapt();
      end
      "resets": begin
        watchdog_ns = 200000.0;
        test_resets();
      end
      "engine": begin
        watchdog_ns = 130000.0;
        test_engine();
      end
      "rare": begin
        watchdog_ns = 200000.0;
        test_rare();
      end
      default: begin
        fatal($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
