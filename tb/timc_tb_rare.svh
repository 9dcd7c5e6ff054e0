// -----------------------------------------------------------------------------
// timc_tb_rare.svh     stale snapshot banks and the bridge's wait after cfg_rst_n
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Kept bank and its release
  // ===========================================================================

  // A BANK_STATUS read while the engine and the capture unit leave both banks
  // alone. The checker judges the full bit of u_snap1 against the generation.
  static task automatic observe_kept_bank(input int tag, input string what, output bit full);
    int bank_status;
    reg_observe(ADDR_BANK_STATUS, OBSERVE_KEPT_BANK, 256 * BUFFER_SNAP1 + tag, {what, ", full bit of u_snap1"},
                bank_status);
    full = (bank_status >> 8) & 1;
    if ((bank_status & 'h0607) != 0 || ((bank_status >> 24) & 'hFF) != tag) begin
      fail($sformatf("%s: BANK_STATUS %h, expected u_snap0 empty and u_snap1 idle with tag %0d", what, bank_status,
                     tag));
    end
  endtask

  // Commits once and reads BANK_STATUS back to back across the swap, which
  // must free u_snap1 at the edge at which the generation moves on
  static task automatic commit_and_release(int tag, string what);
    int start;
    int reads;
    bit full;

    change_one_master();
    wait_mid_block();
    commit(what);
    start = clk_edges;
    reads = 0;
    do begin
      observe_kept_bank(tag, what, full);
      if (full) begin
        reads++;
      end
      if (clk_edges - start > 2 * BLOCK_LEN) begin
        fail($sformatf("%s: u_snap1 still full %0d cycles after the commit", what, clk_edges - start));
        return;
      end
    end while (full);
    if (reads == 0) begin
      fail($sformatf("%s: u_snap1 was free in the first read after the commit", what));
    end
    note($sformatf("%s: u_snap1 freed %0d cycles after the commit, %0d reads saw it full", what,
                   clk_edges - start, reads));
  endtask

  // ===========================================================================
  // Stale bank at the generation wrap
  // ===========================================================================

  // The block that u_snap1 takes during the passes on u_snap0 goes stale at
  // the update's swap. Were it kept, the start step after 254 commits would
  // bring the 8-bit generation round to its tag and the engine would update
  // from a block of taps 256 generations old.
  static task automatic stale_bank_at_wrap();
    update_context first;
    update_context second;
    tap_set_t      masters;
    int            bank_status;
    int            generation;
    int            commits;
    int            step;
    int            start;
    bit            full;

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

    // Stale after the update's swap, and still full
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the update", generation);
    generation = generation & 'hFF;
    if (generation != ((first.tag + 1) & 'hFF)) begin
      fatal($sformatf("GENERATION %0d after the update on tag %0d", generation, first.tag));
    end
    observe_kept_bank(first.tag, "u_snap1 after the update's swap", full);
    if (!full) begin
      fail("u_snap1 freed by the update's swap");
    end

    // One commit a block until the start step's swap brings the generation to the tag
    commits = 0;
    while (((generation + 1) & 'hFF) != first.tag) begin
      if (commits == 0) begin
        commit_and_release(first.tag, "first commit after the update");
      end else begin
        change_one_master();
        wait_mid_block();
        commit("commit towards the generation wrap");
      end
      wait_input_index(0);
      generation = (generation + 1) & 'hFF;
      commits++;
    end
    wait_input_index(20);
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the commits", generation);
    reg_read(ADDR_BANK_STATUS, bank_status);
    note($sformatf("%0d commits, GENERATION %0d, BANK_STATUS %h", commits, generation & 'hFF, bank_status));
    if ((bank_status & 'h0707) != 0 || ((bank_status >> 24) & 'hFF) != first.tag) begin
      fail($sformatf("BANK_STATUS %h after the commits, expected both banks free and tag %0d in u_snap1",
                     bank_status, first.tag));
    end

    // The engine must wait for a fresh block in u_snap0
    start = clk_edges;
    adapt_start(step, CTRL_ADAPT_EN);
    do begin
      reg_read(ADDR_BANK_STATUS, bank_status);
      if (clk_edges - start > 40000) begin
        fatal($sformatf("the engine took no snapshot after the generation wrap (BANK_STATUS %h)", bank_status));
      end
    end while ((bank_status & 'h404) == 0);
    if ((bank_status & 'h400) != 0) begin
      fatal($sformatf("the engine read u_snap1 after the generation wrap, a block from edge %0d (BANK_STATUS %h)",
                      first.other_block.first_slot, bank_status));
    end
    update_begin(16, 0, second);
    if (second.block.first_slot <= start) begin
      fail($sformatf("the update after the generation wrap used a block from edge %0d, before the start step at %0d",
                     second.block.first_slot, start));
    end
    note($sformatf("engine reads u_snap0 with tag %0d after the generation wrap, block from edge %0d", second.tag,
                   second.block.first_slot));
    check_buffers(second, 8, "buffers of the update after the generation wrap");
    update_end(second, 0, 32, 0, 0);
    adapt_stop();
    check_mean("after the update that follows the generation wrap");
  endtask

  // ===========================================================================
  // Bank kept under FREEZE
  // ===========================================================================

  // FREEZE is set during the passes on u_snap0 while u_snap1 holds the next
  // block. u_snap1 must keep its block, tag and full bit across the update's
  // swap and while adaptation stops, until the next swap frees it.
  static task automatic kept_bank_under_freeze();
    update_context result;
    int            bank_status;
    int            generation;
    int            start;
    int            words [$];
    bit            full;

    // FREEZE during the passes
    adapt_start(12, CTRL_ADAPT_EN);
    update_begin(4, 0, result);
    if (result.bank != BUFFER_SNAP0) begin
      fatal($sformatf("the update before FREEZE read %s, not u_snap0", buffer_name(result.bank)));
    end
    check_buffers(result, 2, "buffers of the update before FREEZE");
    check_other_bank(result, "block kept in u_snap1");
    if (result.other_block == null) begin
      fatal("no block recorded in u_snap1");
    end
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN | CTRL_FREEZE);
    reg_read(ADDR_BANK_STATUS, bank_status);
    if ((bank_status & 'h0104) != 'h0104) begin
      fatal($sformatf("BANK_STATUS %h when FREEZE was set, expected u_snap0 read and u_snap1 full", bank_status));
    end
    update_end(result, -1, 0, 0, 0);
    check_mean("after the update under FREEZE");

    // Across the update's swap
    start = clk_edges;
    do begin
      reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the update under FREEZE", generation);
      if (clk_edges - start > 2 * BLOCK_LEN) begin
        fatal($sformatf("GENERATION %0d long after the update on tag %0d", generation & 'hFF, result.tag));
      end
    end while ((generation & 'hFF) != ((result.tag + 1) & 'hFF));
    observe_kept_bank(result.tag, "u_snap1 under FREEZE after the update's swap", full);
    if (!full) begin
      fail("u_snap1 under FREEZE freed by the update's swap");
    end
    pick_words(8, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1 under FREEZE");
    end

    // Adaptation stopped with FREEZE kept
    adapt_stop(CTRL_FREEZE);
    reg_expect(ADDR_CTRL, CTRL_FREEZE, "CTRL with adaptation stopped under FREEZE");
    observe_kept_bank(result.tag, "u_snap1 with adaptation stopped under FREEZE", full);
    if (!full) begin
      fail("u_snap1 freed when adaptation stopped under FREEZE");
    end
    pick_words(4, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1, adaptation stopped");
    end

    // The next swap frees it, and its words stay
    commit_and_release(result.tag, "commit with u_snap1 kept under FREEZE");
    pick_words(4, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1 after it was freed");
    end
    reg_write(ADDR_CTRL, 0);
  endtask

  // ===========================================================================
  // Kept snapshot banks
  // ===========================================================================

  // A BANK_STATUS read that the checker judges against the generation at the
  // edge it sampled. The bank must be neither filling nor read, with its tag.
  static task automatic observe_kept(input int bank, input int tag, input string what, output int bank_status);
    int state;
    reg_observe(ADDR_BANK_STATUS, OBSERVE_KEPT_BANK, 256 * bank + tag, {what, ", full bit of ", buffer_name(bank)},
                bank_status);
    state = (bank_status >> (8 * bank)) & 7;
    if ((state & 6) != 0 || ((bank_status >> (16 + 8 * bank)) & 'hFF) != tag) begin
      fail($sformatf("%s: BANK_STATUS %h, expected %s idle with tag %0d", what, bank_status, buffer_name(bank), tag));
    end
  endtask

  // Reads BANK_STATUS and GENERATION back to back until the armed swap has
  // brought the generation to `generation_after`, then BANK_STATUS once more.
  // With a block record, each round also reads one lane of a word of the bank.
  static task automatic watch_swap(input int bank, input int tag, input int generation_after, input string what,
                                   output bit full_after, input block_record block = null);
    int start;
    int bank_status;
    int generation;
    int reads_before;
    int word;
    int lane;
    int value;

    if (block != null) begin
      word = stimulus_random.range(0, BLOCK_LEN - 1);
      reg_write(ADDR_BUF_ADDR, (bank << 8) | word);
    end
    start        = clk_edges;
    reads_before = 0;
    lane         = 0;
    do begin
      observe_kept(bank, tag, what, bank_status);
      if (block != null) begin
        reg_read(ADDR_BUF_DATA + lane, value);
        if (value != block.words[word][32 * lane +: 32]) begin
          fail($sformatf("%s: %s word %0d lane pair %0d read %h, expected %h", what, buffer_name(bank), word, lane,
                         value, block.words[word][32 * lane +: 32]));
        end
        lane = (lane + 1) % 4;
      end
      reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, {what, ", GENERATION"}, generation);
      if ((generation & 'hFF) != generation_after) begin
        reads_before++;
      end
      if (clk_edges - start > 3 * BLOCK_LEN) begin
        fatal($sformatf("%s: GENERATION %0d, no swap to %0d", what, generation & 'hFF, generation_after));
      end
    end while ((generation & 'hFF) != generation_after);
    observe_kept(bank, tag, {what, ", after the swap"}, bank_status);
    full_after = (bank_status >> (8 * bank)) & 1;
    if (reads_before == 0) begin
      fail($sformatf("%s: the swap fired before the first read", what));
    end
    if (full_after != kept_bank_full(generation_after, tag)) begin
      fail($sformatf("%s: %s %s after the swap to generation %0d, tag %0d", what, buffer_name(bank),
                     full_after ? "still full" : "freed", generation_after, tag));
    end
    note($sformatf("%s: %0d reads before the swap to generation %0d, %s after it", what, reads_before, generation_after,
                   full_after ? "full" : "free"));
  endtask

  // Holds the stream from the end of the block in progress
  static task automatic hold_stream();
    if (stream_mode != STREAM_OFF) begin
      pause_at_index = BLOCK_LEN - 1;
      while (stream_mode != STREAM_OFF) begin
        @(negedge clk);
      end
    end
    wait_clk(LATENCY + 4);
  endtask

  // Releases the held stream at edge `first`, for one block or for good
  static task automatic release_stream(input bit one_block, output int first);
    first       = clk_edges + 4;
    resume_slot = first;
    wait_until_edge(first);
    if (one_block) begin
      pause_at_index = BLOCK_LEN - 1;
    end
  endtask

  static task automatic find_block(input int first_slot, input string what, output block_record block);
    block = null;
    foreach (finished_blocks[i]) begin
      if (finished_blocks[i].first_slot == first_slot) begin
        block = finished_blocks[i];
      end
    end
    if (block == null) begin
      fatal($sformatf("%s: no complete output block from edge %0d", what, first_slot));
    end
  endtask

  // ===========================================================================
  // u_snap0 kept full at the end of its capture
  // ===========================================================================

  typedef enum int {
    CLEAR_ABANDONED,
    CLEAR_KEPT,
    CLEAR_TAKEN
  } clear_outcome_t;

  // u_snap0 stays full and current only when ADAPT_EN falls at exactly the
  // edge at which its capture completes. One edge later the engine takes it,
  // one edge earlier the capture is abandoned. The CTRL write is raised at a
  // planned cfg_clk edge and acts three clk edges after the first clk edge
  // that follows its accept edge. The held block is released so that its
  // last vector reaches the DDC `offset` edges after that.
  static task automatic clear_at_completion(input int offset, output clear_outcome_t outcome,
                                            output block_record block);
    transfer item;
    int      status;
    int      bank_status;
    int      raise_edge;
    int      act_edge;
    int      first;
    longint  accept_time;

    wait_mid_block();
    adapt_start(12, CTRL_ADAPT_EN);
    hold_stream();
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_ARMED)) != STATUS_BUSY) begin
      fatal($sformatf("STATUS %h with the stream held after the start step, expected the engine waiting for a bank",
                      status));
    end

    // Accept edge of the clearing write, and the release of the block
    wait_cfg(8);
    raise_edge  = cfg_edges + 70;
    accept_time = cfg_phase_units + longint'(raise_edge) * 2 * cfg_half_units;
    act_edge    = clk_edge_after(accept_time) + 3;
    first       = act_edge + offset - LATENCY - (BLOCK_LEN - 1);
    resume_slot = first;
    while (cfg_edges < raise_edge) begin
      @(negedge clk);
    end
    item = make_transfer(1, ADDR_CTRL, 0);
    port_queue.push_back(item);
    while (!item.done) begin
      @(negedge clk);
    end
    if (item.raise_cfg_edge != raise_edge) begin
      fatal($sformatf("CTRL write raised at cfg_clk edge %0d, planned for %0d", item.raise_cfg_edge, raise_edge));
    end
    wait_until_edge(act_edge + offset + 4);
    find_block(first + LATENCY, "block released for the ADAPT_EN clear", block);

    reg_read(ADDR_BANK_STATUS, bank_status);
    if ((bank_status & 'h007) == 'h005) begin
      outcome = CLEAR_TAKEN;
    end else if ((bank_status & 'h007) == 'h001) begin
      outcome = CLEAR_KEPT;
    end else if ((bank_status & 'h007) == 0) begin
      outcome = CLEAR_ABANDONED;
    end else begin
      fatal($sformatf("BANK_STATUS %h after ADAPT_EN was cleared at the end of a capture", bank_status));
    end

    // A taken bank leaves the engine busy with its update
    if (outcome != CLEAR_TAKEN) begin
      adapt_stop();
    end
  endtask

  // The kept bank goes stale at the first commit's swap and reads full with
  // its tag across it. The second commit's swap is the second after its
  // capture began.
  static task automatic snap0_kept_at_completion();
    block_record    block;
    clear_outcome_t outcome;
    string          outcomes;
    int             kept_offset;
    int             bank_status;
    int             generation;
    int             tag;
    bit             full;

    outcomes    = "";
    kept_offset = NEVER;
    for (int offset = 1; offset >= -1 && kept_offset == NEVER; offset--) begin
      clear_at_completion(offset, outcome, block);
      if (outcome == CLEAR_TAKEN) begin
        fatal($sformatf("the engine took u_snap0 with its last vector %0d edges after ADAPT_EN fell", offset));
      end
      outcomes = {outcomes, (outcome == CLEAR_KEPT) ? " kept" : " abandoned"};
      if (outcome == CLEAR_KEPT) begin
        kept_offset = offset;
      end
    end
    note($sformatf("ADAPT_EN cleared at the end of a capture into u_snap0, offsets from 1:%s", outcomes));
    if (kept_offset != 0) begin
      fatal($sformatf("u_snap0 kept at offset %0d, expected exactly at the completion edge", kept_offset));
    end

    // Full, current and never taken
    reg_read(ADDR_BANK_STATUS, bank_status);
    tag = (bank_status >> 16) & 'hFF;
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION with u_snap0 kept", generation);
    if ((generation & 'hFF) != tag) begin
      fail($sformatf("u_snap0 kept with tag %0d while GENERATION is %0d", tag, generation & 'hFF));
    end
    check_generation_at(block.first_slot - 1, tag, "tag of u_snap0 kept at the end of its capture");
    check_word(BUFFER_SNAP0, 0, block.words[0], "u_snap0 kept at the end of its capture");
    check_word(BUFFER_SNAP0, BLOCK_LEN - 1, block.words[BLOCK_LEN - 1], "u_snap0 kept at the end of its capture");
    observe_kept(BUFFER_SNAP0, tag, "u_snap0 kept at the end of its capture", bank_status);

    // The swap that makes it stale, then the one that frees it
    change_one_master();
    wait_mid_block();
    commit("first commit with u_snap0 kept");
    watch_swap(BUFFER_SNAP0, tag, (tag + 1) & 'hFF, "u_snap0 across the swap that makes it stale", full);
    change_one_master();
    wait_mid_block();
    commit("second commit with u_snap0 kept");
    watch_swap(BUFFER_SNAP0, tag, (tag + 2) & 'hFF, "u_snap0 across the second swap", full);
    check_word(BUFFER_SNAP0, 0, block.words[0], "u_snap0 after the second swap");
    check_word(BUFFER_SNAP0, BLOCK_LEN - 1, block.words[BLOCK_LEN - 1], "u_snap0 after the second swap");
  endtask

  // ===========================================================================
  // u_snap0 filled across the update's swap
  // ===========================================================================

  // The stream stops after the block that the engine takes, so u_snap1 stays
  // empty during the passes and the update's swap waits for the next block.
  // u_snap0, released by then, captures that block and completes with the
  // tag of the generation before the swap.
  static task automatic snap0_stale_as_it_fills();
    update_context result;
    block_record   block;
    int            first;
    int            bank_status;
    int            status;
    int            generation;
    bit            full;

    // One update on u_snap0 with the stream held around it
    wait_mid_block();
    adapt_start(12, CTRL_ADAPT_EN);
    hold_stream();
    release_stream(1, first);
    update_begin(4, 0, result);
    if (result.bank != BUFFER_SNAP0 || result.block.first_slot != first + LATENCY) begin
      fatal($sformatf("the update read %s with the block from edge %0d, not u_snap0 with the block from edge %0d",
                      buffer_name(result.bank), result.block.first_slot, first + LATENCY));
    end
    update_end(result, -1, 0, 0, 0);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_ARMED) == 0) begin
      fatal($sformatf("STATUS %h after the update with the stream held, expected the swap armed", status));
    end

    // The next block, with the update's swap at its end
    release_stream(1, first);
    wait_until_edge(first + LATENCY + BLOCK_LEN + 4);
    find_block(first + LATENCY, "block across the update's swap", block);
    check_generation_at(block.first_slot - 1, result.tag, "tag of u_snap0 filled across the update's swap");
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the update's swap", generation);
    if ((generation & 'hFF) != ((result.tag + 1) & 'hFF)) begin
      fatal($sformatf("GENERATION %0d after the swap of the update on tag %0d", generation & 'hFF, result.tag));
    end

    // Stale from the start and full, while the engine waits for a bank
    for (int i = 0; i < 3; i++) begin
      observe_kept(BUFFER_SNAP0, result.tag, "u_snap0 stale while the engine waits", bank_status);
      if ((bank_status & 1) == 0) begin
        fail($sformatf("u_snap0 not full after a capture that completed across the swap (BANK_STATUS %h)",
                       bank_status));
      end
      reg_read(ADDR_STATUS, status);
      if ((status & (STATUS_BUSY | STATUS_ARMED)) != STATUS_BUSY) begin
        fail($sformatf("STATUS %h with u_snap0 stale, expected the engine waiting for a bank", status));
      end
      wait_clk(200);
    end
    check_word(BUFFER_SNAP0, BLOCK_LEN - 1, block.words[BLOCK_LEN - 1], "u_snap0 filled across the update's swap");
    adapt_stop();

    // The next swap is a commit's
    change_one_master();
    commit("commit with u_snap0 stale since its capture");
    release_stream(0, first);
    watch_swap(BUFFER_SNAP0, result.tag, (result.tag + 2) & 'hFF, "u_snap0 stale since its capture", full);
  endtask

  // ===========================================================================
  // u_snap0 read back under FREEZE
  // ===========================================================================

  // The start step arms its swap with the stream held, so the swap fires in
  // the next block while u_snap0 captures it. FREEZE is set during that
  // capture, and u_snap0 is read back across the commit's swap that frees it.
  static task automatic snap0_read_back_under_freeze();
    block_record block;
    int          first;
    int          bank_status;
    int          status;
    int          generation;
    int          tag;
    int          words [$];
    bit          full;

    // FREEZE during the capture, with the start step's swap inside it
    hold_stream();
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION before the start step", generation);
    tag = generation & 'hFF;
    adapt_start(12, CTRL_ADAPT_EN);
    wait_clk(60);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_ARMED)) != (STATUS_BUSY | STATUS_ARMED)) begin
      fatal($sformatf("STATUS %h after the start step with the stream held, expected the swap armed", status));
    end
    release_stream(0, first);
    wait_until_edge(first + LATENCY + 8);
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN | CTRL_FREEZE);
    reg_read(ADDR_BANK_STATUS, bank_status);
    if ((bank_status & 'h0003) != 'h0002) begin
      fatal($sformatf("BANK_STATUS %h when FREEZE was set, expected u_snap0 filling", bank_status));
    end
    wait_until_edge(first + LATENCY + BLOCK_LEN + 4);
    find_block(first + LATENCY, "block captured as FREEZE was set", block);
    check_generation_at(block.first_slot - 1, tag, "tag of u_snap0 captured as FREEZE was set");

    // Read back with adaptation running, then stopped
    observe_kept(BUFFER_SNAP0, tag, "u_snap0 under FREEZE", bank_status);
    if ((bank_status & 1) == 0) begin
      fail($sformatf("u_snap0 not full under FREEZE (BANK_STATUS %h)", bank_status));
    end
    pick_words(6, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP0, words[i], block.words[words[i]], "u_snap0 under FREEZE");
    end
    adapt_stop(CTRL_FREEZE);
    reg_expect(ADDR_CTRL, CTRL_FREEZE, "CTRL with adaptation stopped and u_snap0 kept under FREEZE");
    observe_kept(BUFFER_SNAP0, tag, "u_snap0 with adaptation stopped under FREEZE", bank_status);

    // The commit's swap lands in the read-back
    change_one_master();
    wait_mid_block();
    commit("commit during the read-back of u_snap0");
    watch_swap(BUFFER_SNAP0, tag, (tag + 2) & 'hFF, "u_snap0 read back under FREEZE", full, block);
    pick_words(4, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP0, words[i], block.words[words[i]], "u_snap0 after the swap under FREEZE");
    end
    reg_write(ADDR_CTRL, 0);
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

  // ===========================================================================
  // u_snap0 taken one edge before ADAPT_EN falls
  // ===========================================================================

  // The capture into u_snap0 completes one edge before the CTRL write acts,
  // so the engine takes the bank and must finish its update, release the bank
  // and stop. Every master of offset 0 starts at the positive limit, so the
  // mean correction pushes some of them past it and the sum of that offset
  // falls short of its reference.
  static task automatic snap0_taken_before_clear();
    update_context  result;
    block_record    block;
    clear_outcome_t outcome;
    tap_set_t       masters;
    int             bank_status;

    calibrated_masters(masters);
    for (int p = 0; p < PHASES; p++) begin
      masters[p][0] = 'h7FFFFF;
    end
    write_masters(masters);
    clear_at_completion(-1, outcome, block);
    if (outcome != CLEAR_TAKEN) begin
      fatal($sformatf("ADAPT_EN cleared one edge after the capture completed, but u_snap0 was %s",
                      (outcome == CLEAR_KEPT) ? "kept" : "abandoned"));
    end

    // The update, judged against the model
    update_begin(8, 0, result, block);
    if (result.bank != BUFFER_SNAP0) begin
      fatal($sformatf("the update after ADAPT_EN fell read %s, not u_snap0", buffer_name(result.bank)));
    end
    check_buffers(result, 4, "buffers of the update finished with ADAPT_EN clear");
    update_end(result, -1, 8, 0, 0);
    check_mean("after the update finished with ADAPT_EN clear");
    if (result.clipped[0] == 0) begin
      fail("update finished with ADAPT_EN clear: no master of offset 0 was held at the limit by the mean correction");
    end

    // Released with its tag
    reg_read(ADDR_BANK_STATUS, bank_status);
    if ((bank_status & 'h0707) != 0 || ((bank_status >> 16) & 'hFF) != result.tag) begin
      fail($sformatf("BANK_STATUS %h after the update finished with ADAPT_EN clear, expected u_snap0 released with tag %0d",
                     bank_status, result.tag));
    end
    note($sformatf("update finished with ADAPT_EN clear: tag %0d, offset 0 clipped by %0d", result.tag,
                   result.clipped[0]));
    adapt_stop();
  endtask

  // ===========================================================================
  // u_snap1 filled across a swap
  // ===========================================================================

  // A register read returns the state after the third clk edge after C0,
  // which is this many edges after the first
  localparam int READ_SAMPLE_EDGE = 2;

  // With u_snap0 kept full and current, the start step's swap fires inside
  // the next block, so the capture unit writes that block to u_snap1 and it
  // completes stale. The next commit's swap frees both banks. Its edge is
  // placed `offset` edges after the first clk edge after the C0 of a
  // BANK_STATUS read, so offset 2 puts it on the edge that the read samples
  // and offset 3 one edge later.
  static task automatic snap1_filled_across_swap(input int offset);
    block_record    kept_block;
    block_record    block;
    clear_outcome_t outcome;
    transfer        item;
    string          what;
    int             tag;
    int             first;
    int             status;
    int             generation;
    int             bank_status;
    int             expected;
    int             first_edge;
    int             swap_edge;
    int             samples [8];
    int             words [$];
    longint         accept_time;

    what = $sformatf("u_snap1 filled across a swap, swap edge %0d edges after the read's first clk edge", offset);

    // u_snap0 full with the current tag
    clear_at_completion(0, outcome, kept_block);
    if (outcome != CLEAR_KEPT) begin
      fatal($sformatf("%s: u_snap0 not kept at the end of its capture", what));
    end
    reg_read(ADDR_BANK_STATUS, bank_status);
    tag = (bank_status >> 16) & 'hFF;

    // One block into u_snap1, with the start step's swap at its end
    hold_stream();
    adapt_start(12, CTRL_ADAPT_EN);
    wait_clk(60);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_ARMED)) != (STATUS_BUSY | STATUS_ARMED)) begin
      fatal($sformatf("%s: STATUS %h after the start step with the stream held, expected the swap armed", what,
                      status));
    end
    release_stream(1, first);
    wait_until_edge(first + LATENCY + BLOCK_LEN + 4);
    find_block(first + LATENCY, {what, ", block"}, block);
    check_generation_at(block.first_slot - 1, tag, {what, ", generation at its first vector"});

    // Both banks full and stale while the engine waits for a bank
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, {what, ", GENERATION"}, generation);
    if ((generation & 'hFF) != ((tag + 1) & 'hFF)) begin
      fatal($sformatf("%s: GENERATION %0d after the start step's swap from %0d", what, generation & 'hFF, tag));
    end
    reg_read(ADDR_BANK_STATUS, bank_status);
    check_generation_at(block.first_slot + BLOCK_LEN - 2, (tag + 1) & 'hFF, {what, ", generation at its last vector"});
    expected = (tag << 24) | (tag << 16) | 'h0101;
    if (bank_status != expected) begin
      fail($sformatf("%s: BANK_STATUS %h, expected %h (both banks full with tag %0d)", what, bank_status, expected,
                     tag));
    end
    for (int w = BLOCK_LEN - 4; w < BLOCK_LEN; w++) begin
      check_word(BUFFER_SNAP1, w, block.words[w], what);
    end
    pick_words(4, words);
    foreach (words[i]) begin
      check_word(BUFFER_SNAP1, words[i], block.words[words[i]], what);
    end
    adapt_stop();

    // The commit's block, held back before its last vector
    change_one_master();
    commit({what, ", commit"});
    pause_at_index = BLOCK_LEN - 2;
    resume_slot    = clk_edges + 4;
    wait_clk(8);
    while (stream_mode != STREAM_OFF) begin
      @(negedge clk);
    end
    wait_cfg(8);

    // BANK_STATUS read, then the last vector placed for the swap edge
    item = make_transfer(0, ADDR_BANK_STATUS, 0);
    port_queue.push_back(item);
    wait (item.raised);
    accept_time = cfg_phase_units + longint'(item.raise_cfg_edge) * 2 * cfg_half_units;
    first_edge  = clk_edge_after(accept_time);
    swap_edge   = first_edge + offset;
    for (int p = 0; p < PHASES; p++) begin
      samples[p] = stimulus_random.range(-8192, 8191);
    end
    schedule_vector(swap_edge - 2, 1, samples);
    resume_slot = swap_edge - 1;
    while (!item.done) begin
      @(negedge clk);
    end
    wait_until_edge(swap_edge + LATENCY + 8);
    checker_drain();
    check_generation_at(swap_edge - 1, (tag + 1) & 'hFF, {what, ", generation before the swap edge"});
    check_generation_at(swap_edge, (tag + 2) & 'hFF, {what, ", generation after the swap edge"});
    expected = (tag << 24) | (tag << 16) | ((offset > READ_SAMPLE_EDGE) ? 'h0101 : 0);
    if (item.rdata != expected) begin
      fail($sformatf("%s: BANK_STATUS %h sampled after edge %0d with the swap at edge %0d, expected %h", what,
                     item.rdata, first_edge + READ_SAMPLE_EDGE, swap_edge, expected));
    end
    note($sformatf("%s: BANK_STATUS %h after edge %0d, swap at edge %0d", what, item.rdata,
                   first_edge + READ_SAMPLE_EDGE, swap_edge));
  endtask

  static task automatic test_rare();
    signal_tones(2000.0);
    signal_mismatch(1.0);
    stream_mode = STREAM_ON;
    bench_reset();
    read_taps();
    reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
    stale_bank_at_wrap();
    kept_bank_under_freeze();
    snap0_kept_at_completion();
    snap0_stale_as_it_fills();
    snap0_read_back_under_freeze();
    snap0_taken_before_clear();
    snap1_filled_across_swap(READ_SAMPLE_EDGE + 1);
    snap1_filled_across_swap(READ_SAMPLE_EDGE);
    bridge_wait_after_reset();
    wait_clk(200);
    finish_run();
  endtask
