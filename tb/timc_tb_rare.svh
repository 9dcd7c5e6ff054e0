// -----------------------------------------------------------------------------
// timc_tb_rare.svh     generation wrap and the bridge's wait after cfg_rst_n
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Engine on u_snap1
  // ===========================================================================

  // The engine takes u_snap0 whenever both banks hold a block of the current
  // generation, and each update moves the generation on, so the block that
  // u_snap1 takes during the passes is one generation old by the time the
  // engine waits again. u_snap1 is read by the engine only once the 8-bit
  // generation has come round to its tag, 256 swaps after it was filled.
  static task automatic engine_on_second_bank();
    update_context first;
    update_context second;
    tap_set_t      masters;
    int            bank_status;
    int            generation;
    int            commits;
    int            step;

    step = 12;
    calibrated_masters(masters);
    write_masters(masters);

    // One update on u_snap0, with the next block left in u_snap1
    adapt_start(step, CTRL_ADAPT_EN);
    update_begin(4, 0, first);
    if (first.bank != BUFFER_SNAP0) begin
      fatal($sformatf("the first update read %s, not u_snap0", buffer_name(first.bank)));
    end
    check_buffers(first, 3, "buffers of the update on u_snap0");
    check_other_bank(first, "block left in u_snap1");
    update_end(first, 0, 2, 0, 0);
    adapt_stop();
    if (first.other_block == null) begin
      fatal("no block recorded in u_snap1");
    end
    reg_read(ADDR_BANK_STATUS, bank_status);
    if (((bank_status >> 8) & 7) != 1 || ((bank_status >> 24) & 'hFF) != first.tag) begin
      fatal($sformatf("BANK_STATUS %h, expected u_snap1 full with tag %0d", bank_status, first.tag));
    end

    // One commit a block until the start step's swap brings the generation to the tag
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION before the commits", generation);
    generation = generation & 'hFF;
    commits    = 0;
    while (((generation + 1) & 'hFF) != first.tag) begin
      change_one_master();
      wait_mid_block();
      commit("commit towards the generation wrap");
      wait_input_index(0);
      generation = (generation + 1) & 'hFF;
      commits++;
    end
    wait_input_index(20);
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the commits", generation);
    reg_read(ADDR_BANK_STATUS, bank_status);
    note($sformatf("%0d commits, GENERATION %0d, BANK_STATUS %h", commits, generation & 'hFF, bank_status));

    // The engine must take u_snap1 and update from the block kept in it
    adapt_start(step, CTRL_ADAPT_EN);
    update_begin(16, 0, second, first.other_block);
    if (second.bank != BUFFER_SNAP1) begin
      fail($sformatf("the engine read %s after the generation wrap, not u_snap1", buffer_name(second.bank)));
    end
    note($sformatf("engine reads u_snap1 with tag %0d, block from edge %0d, %0d edges old", second.tag,
                   second.block.first_slot, second.seen_edge - second.block.first_slot));
    check_buffers(second, 8, "buffers of the update on u_snap1");
    update_end(second, 0, 32, 0, 0);
    adapt_stop();
    check_mean("after the update on u_snap1");
  endtask

  // ===========================================================================
  // Bridge wait after cfg_rst_n
  // ===========================================================================

  // While clk runs, the clk side drops its acknowledge within three clk cycles
  // of the request falling, which is long before cfg_rst_n of minimum length
  // ends. The wait is reached here by stopping clk between the access of a
  // read and its reg_ack, so that the acknowledge is still high when the reset
  // releases.
  static task automatic bridge_wait_after_reset();
    transfer item;
    transfer follow;
    int      stop_edge;
    int      stop_cfg_edge;
    int      restart_cfg_edge;
    int      value;
    int      new_step;
    string   what;

    what     = "cfg_rst_n with the acknowledge high and clk stopped";
    new_step = 41;
    wait_cfg(8);

    // A read of STEP, with clk stopped about 7 ns after the cfg_clk edge that
    // takes it: after the access at three clk edges, before reg_ack at three
    // cfg_clk edges
    item = make_transfer(0, ADDR_STEP, 0);
    port_queue.push_back(item);
    while (!item.raised || cfg_edges <= item.raise_cfg_edge) begin
      @(negedge cfg_clk);
    end
    wait_clk(6);
    clk_stopped   = 1;
    stop_edge     = clk_edges;
    stop_cfg_edge = cfg_edges;
    repeat (12) begin
      if (!item.done) begin
        @(negedge cfg_clk);
      end
    end

    // reg_ack after the stop shows that the acknowledge rose before it, and
    // with no clk edge since, it cannot have fallen
    if (!item.done || item.ack_cfg_edge <= stop_cfg_edge) begin
      fail($sformatf("%s: the read was not acknowledged after clk stopped (cfg_clk edge %0d, reg_ack at %0d)", what,
                     stop_cfg_edge, item.done ? item.ack_cfg_edge : -1));
    end else if (item.rdata != expected_step) begin
      fail($sformatf("%s: STEP read %0d before the reset, expected %0d", what, item.rdata, expected_step));
    end

    // The first request goes out with the release
    wait_cfg(2);
    follow = make_transfer(1, ADDR_STEP, new_step);
    release_transfer   = follow;
    cfg_rst_pulse_left = CFG_RST_N_CYCLES;
    while (!follow.raised) begin
      @(negedge cfg_clk);
    end
    if (clk_edges != stop_edge || !item.done || item.ack_cfg_edge <= stop_cfg_edge) begin
      fail($sformatf("%s: the reset released with the acknowledge already low, so the bridge never waited", what));
    end
    note($sformatf("%s: clk stopped at cfg_clk edge %0d, reg_ack of the read at %0d, request raised with the release at %0d",
                   what, stop_cfg_edge, item.ack_cfg_edge, follow.raise_cfg_edge));
    wait_cfg(10);
    if (follow.done) begin
      fail($sformatf("%s: the first request was acknowledged while clk was stopped", what));
    end

    // Restart clk: the acknowledge falls, and the waiting request is performed
    restart_cfg_edge = cfg_edges;
    clk_stopped      = 0;
    while (!follow.done) begin
      @(negedge cfg_clk);
    end
    if (follow.aborted) begin
      fail($sformatf("%s: the first request after the reset was dropped", what));
    end
    note($sformatf("%s: clk restarted after cfg_clk edge %0d, reg_ack of the first request at %0d", what,
                   restart_cfg_edge, follow.ack_cfg_edge));
    expected_step = new_step;
    reg_read(ADDR_STEP, value);
    if (value != new_step) begin
      fail($sformatf("%s: STEP reads %0d after the first request wrote %0d", what, value, new_step));
    end
    reg_expect(ADDR_ID, ID_VALUE, {what, ", ID"});
  endtask

  static task automatic test_rare();
    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    engine_on_second_bank();
    bridge_wait_after_reset();
    wait_clk(200);
    finish_run();
  endtask
