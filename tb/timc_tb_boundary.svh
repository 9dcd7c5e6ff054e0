// -----------------------------------------------------------------------------
// timc_tb_boundary.svh     register accesses placed at a swap edge
// -----------------------------------------------------------------------------

  typedef enum int {
    TRIAL_COMMIT,
    TRIAL_COMMIT_ARMED,
    TRIAL_READ_GENERATION,
    TRIAL_READ_SWAP_DONE,
    TRIAL_CLEAR_SWAP_DONE
  } trial_kind_t;

  static function automatic string trial_name(trial_kind_t kind);
    case (kind)
      TRIAL_COMMIT:          return "COMMIT with no swap armed";
      TRIAL_COMMIT_ARMED:    return "COMMIT with a swap armed";
      TRIAL_READ_GENERATION: return "GENERATION read";
      TRIAL_READ_SWAP_DONE:  return "SWAP_DONE read";
      default:               return "SWAP_DONE clear";
    endcase
  endfunction

  // Changes one master, so that every commit gives the datapath new taps
  static task automatic change_one_master();
    int p;
    int k;
    p = stimulus_random.range(0, PHASES - 1);
    k = stimulus_random.range(0, taps - 1);
    expected_masters[p][k] = stimulus_random.range(-(1 << 23), (1 << 23) - 1);
    reg_write(ADDR_MASTER + tap_index(p, k), expected_masters[p][k]);
  endtask

  // One trial. The request is raised while the bridge is idle, so it is taken
  // at the next cfg_clk edge C0 and acts a fixed number of clk edges after the
  // first clk edge that follows C0. The last vector of the block is then
  // placed so that the swap edge falls `offset` edges after that first edge.
  // Returns 1 when the access acted before the swap edge.
  static task automatic boundary_trial(input trial_kind_t kind, input int offset, output bit before_swap);
    transfer  item;
    tap_set_t value;
    int       status;
    int       generation;
    int       first_edge;
    int       last_slot;
    int       swap_edge;
    longint   accept_time;
    int       samples [8];

    // Start of a block, with the swap armed unless the trial arms it
    wait_input_index(12);
    wait_input_index(10);
    if (kind == TRIAL_READ_SWAP_DONE) begin
      reg_write(ADDR_STATUS, STATUS_SWAP_DONE);
    end
    if (kind != TRIAL_COMMIT) begin
      change_one_master();
      commit("arming commit");
    end
    if (kind == TRIAL_COMMIT || kind == TRIAL_COMMIT_ARMED) begin
      change_one_master();
    end
    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION before a trial", generation);
    generation = generation & 'hFF;

    // Hold the last vector back and let the bridge go idle
    pause_at_index = BLOCK_LEN - 2;
    while (stream_mode != STREAM_OFF) begin
      @(negedge clk);
    end
    wait_cfg(8);

    case (kind)
      TRIAL_COMMIT, TRIAL_COMMIT_ARMED: begin
        item = make_transfer(1, ADDR_COMMAND, 1);
        item.hold_checker = 1;
        shadow_load(taps, expected_masters, value);
      end
      TRIAL_READ_GENERATION: begin
        item = make_transfer(0, ADDR_GENERATION, 0);
        item.hold_checker = 1;
      end
      TRIAL_READ_SWAP_DONE: begin
        item = make_transfer(0, ADDR_STATUS, 0);
      end
      default: begin
        item = make_transfer(1, ADDR_STATUS, STATUS_SWAP_DONE);
      end
    endcase
    port_queue.push_back(item);
    wait (item.raised);

    accept_time = cfg_phase_units + longint'(item.raise_cfg_edge) * 2 * cfg_half_units;
    first_edge  = clk_edge_after(accept_time);
    swap_edge   = first_edge + offset;
    last_slot   = swap_edge - 2;
    for (int p = 0; p < 8; p++) begin
      samples[p] = stimulus_random.range(-8192, 8191);
    end
    schedule_vector(last_slot, 1, samples);
    resume_slot = last_slot + 1;
    while (!item.done) begin
      @(negedge clk);
    end

    case (kind)
      TRIAL_COMMIT, TRIAL_COMMIT_ARMED: begin
        void'(load_register(item.lo, item.hi, value, 0, "COMMIT at a swap edge"));
        hold_release(item.hold_id);
        expected_shadow = value;
      end
      TRIAL_READ_GENERATION: begin
        observe(item.lo, item.hi, OBSERVE_GENERATION, 0, item.rdata & 'hFF, "GENERATION read at a swap edge");
        hold_release(item.hold_id);
      end
      default: begin
      end
    endcase

    // Outcome, read inside the next block
    wait_until_edge(swap_edge + 60);
    case (kind)
      TRIAL_COMMIT: begin
        reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after a COMMIT at a swap edge", status);
        before_swap = ((status & 'hFF) == (generation + 1) % 256);
        if (!before_swap && (status & 'hFF) != generation) begin
          fail($sformatf("GENERATION %0d after a COMMIT at a swap edge, from %0d", status & 'hFF, generation));
        end
      end
      TRIAL_COMMIT_ARMED: begin
        reg_observe(ADDR_STATUS, OBSERVE_ARMED, 0, "SWAP_ARMED after a COMMIT at a swap edge", status);
        before_swap = ((status & STATUS_ARMED) == 0);
      end
      TRIAL_READ_GENERATION: begin
        before_swap = ((item.rdata & 'hFF) == generation);
      end
      TRIAL_READ_SWAP_DONE: begin
        before_swap = ((item.rdata & STATUS_SWAP_DONE) == 0);
      end
      default: begin
        reg_read(ADDR_STATUS, status);
        before_swap = ((status & STATUS_SWAP_DONE) != 0);
      end
    endcase

    // Let a deferred swap fire before the next trial
    wait_input_index(BLOCK_LEN - 1);
    wait_input_index(0);
  endtask

  // Runs one kind of trial over a range of offsets and returns the first
  // offset whose access acted after the swap edge. The outcome must change
  // exactly once over the range.
  static task automatic boundary_sweep(input trial_kind_t kind, input int first, input int last, output int change);
    bit    early;
    bit    previous;
    string outcomes;
    if (first < 1) begin
      first = 1;
    end
    change   = NEVER;
    outcomes = "";
    for (int offset = first; offset <= last; offset++) begin
      boundary_trial(kind, offset, early);
      outcomes = {outcomes, early ? " B" : " A"};
      if (offset > first && early != previous) begin
        if (change != NEVER || !early) begin
          fail($sformatf("%s: outcome over offsets %0d to %0d is not a single change:%s", trial_name(kind), first,
                         offset, outcomes));
        end
        change = offset;
      end
      previous = early;
    end
    note($sformatf("%s at offsets %0d to %0d (B before the swap, A after):%s", trial_name(kind), first, last,
                   outcomes));
    if (change == NEVER) begin
      fail($sformatf("%s: no change of outcome over offsets %0d to %0d", trial_name(kind), first, last));
    end
  endtask

  // COMMIT, GENERATION and SWAP_DONE at the swap edge
  static task automatic test_swap_edge();
    int change [5];
    int first;
    int last;
    int write_latency;
    int read_latency;
    int done_delay;

    for (int kind = TRIAL_COMMIT; kind <= TRIAL_CLEAR_SWAP_DONE; kind++) begin
      case (kind)
        TRIAL_COMMIT, TRIAL_READ_GENERATION: begin
          first = 1;
          last  = 9;
        end
        TRIAL_COMMIT_ARMED: begin
          first = write_latency - 2;
          last  = write_latency + 2;
        end
        TRIAL_READ_SWAP_DONE: begin
          first = read_latency - 3;
          last  = read_latency + 2;
        end
        default: begin
          first = write_latency - done_delay - 2;
          last  = write_latency - done_delay + 2;
        end
      endcase
      boundary_sweep(trial_kind_t'(kind), first, last, change[kind]);

      case (kind)
        // A COMMIT arms a swap for this block only if it acts before the
        // edge that registers the swap pulse, two edges ahead of the swap edge
        TRIAL_COMMIT: begin
          write_latency = change[kind] - 2;
        end
        // With a swap armed, a COMMIT at the swap edge leaves the old bank
        // active and the swap armed
        TRIAL_COMMIT_ARMED: begin
          if (change[kind] != write_latency + 1) begin
            fail($sformatf("with a swap armed, a COMMIT acting %0d edges after the accept edge missed the swap; expected from %0d",
                           change[kind] - 1, write_latency + 1));
          end
        end
        // The generation steps at the swap edge
        TRIAL_READ_GENERATION: begin
          read_latency = change[kind] - 1;
        end
        TRIAL_READ_SWAP_DONE: begin
          done_delay = change[TRIAL_READ_GENERATION] - change[kind];
        end
        // A clear in the cycle that sets SWAP_DONE leaves it set
        default: begin
          if (change[kind] != write_latency - done_delay) begin
            fail($sformatf("SWAP_DONE clear: outcome changes at offset %0d, expected %0d for the set to win",
                           change[kind], write_latency - done_delay));
          end
        end
      endcase
    end
    note($sformatf("port write acts %0d clk edges and a read samples %0d edges after the first clk edge after C0; SWAP_DONE follows the swap edge by %0d",
                   write_latency, read_latency, done_delay));
  endtask
