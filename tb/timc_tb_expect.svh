// -----------------------------------------------------------------------------
// timc_tb_expect.svh     expected tap state and adaptation update records
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Expected software-visible tap state
  // ===========================================================================

  tap_set_t expected_masters;
  tap_set_t expected_shadow;
  longint   expected_references [MAX_TAPS];
  longint   expected_clipped [MAX_TAPS];
  int       expected_step;
  int       last_adapt_cycles;
  int       first_adapt_cycles = 0;
  int       start_load_margin = 200;

  // ===========================================================================
  // Adaptation updates
  // ===========================================================================

  // One update: the snapshot bank and output block that the engine read,
  // and the results that the model expects from them
  class update_context;
    int           bank;
    int           tag;
    int           seen_edge;
    block_record  block;
    sample_set_t  snapshot;
    sample_set_t  error;
    sample_set_t  regressor;
    acc_set_t     accumulators;
    tap_set_t     masters_after;
    longint       clipped [MAX_TAPS];
    tap_set_t     shadow_after;
    longint       energy;
    int           arm_lo;
    int           arm_hi;
    int           adapt_cycles;
    bit           capture_read;
    int           capture_bank;
    logic [127:0] capture_word;
    block_record  other_block;
    bit           check_kept_bank;
  endclass
