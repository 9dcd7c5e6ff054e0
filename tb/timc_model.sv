// -----------------------------------------------------------------------------
// timc_model.sv     bit-exact reference model of timc
// -----------------------------------------------------------------------------

package timc_model_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int PHASES       = 8;
  localparam int MAX_TAPS     = 4;
  localparam int BLOCK_LEN    = 256;
  localparam int SAMPLES      = 2048;
  localparam int FILTER_HALF  = 7;
  localparam int HISTORY      = 16384;

  typedef int     tap_set_t    [PHASES][MAX_TAPS];
  typedef longint acc_set_t    [PHASES][MAX_TAPS];
  typedef int     vector_t     [PHASES];
  typedef int     sample_set_t [SAMPLES];

  // ===========================================================================
  // Number formats
  // ===========================================================================

  function automatic longint saturate(longint value, int bits);
    /*verilator no_inline_task*/
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Round to nearest, ties to even, of value / 2^shift
  function automatic longint round_half_even(longint value, int shift);
    /*verilator no_inline_task*/
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      quotient = quotient + 1;
    end else if (remainder == half) begin
      quotient = quotient + (quotient & 1);
    end
    return quotient;
  endfunction

  function automatic int sign_extend(longint value, int bits);
    /*verilator no_inline_task*/
    longint masked;
    masked = value & ((longint'(1) <<< bits) - 1);
    if (masked >= (longint'(1) <<< (bits - 1))) begin
      masked = masked - (longint'(1) <<< bits);
    end
    return int'(masked);
  endfunction

  // ===========================================================================
  // Tap offsets
  // ===========================================================================

  function automatic int tap_offset(int taps, int k);
    /*verilator no_inline_task*/
    return k - taps / 2;
  endfunction

  function automatic int interior_first(int taps);
    /*verilator no_inline_task*/
    return (taps == 4) ? 9 : 8;
  endfunction

  function automatic int interior_last(int taps);
    /*verilator no_inline_task*/
    return SAMPLES - 9;
  endfunction

  // ===========================================================================
  // Correction datapath
  // ===========================================================================

  // One output sample. The window holds x[n-2] to x[n+2] at index 0 to 4.
  function automatic int correct_sample(int taps, int centre, int window[5], int coefficients[MAX_TAPS]);
    /*verilator no_inline_task*/
    longint sum;
    sum = longint'(centre) * 8192;
    for (int k = 0; k < taps; k++) begin
      sum = sum + longint'(coefficients[k]) * longint'(window[2 + tap_offset(taps, k)]);
    end
    return int'(saturate(round_half_even(sum, 11), 16));
  endfunction

  // One output vector from the previous, present and next input vectors
  function automatic void correct_vector(input int taps, input vector_t previous, input vector_t present,
                                         input vector_t following, input tap_set_t coefficients,
                                         output vector_t result);
    /*verilator no_inline_task*/
    int stream[3 * PHASES];
    int window[5];
    int row[MAX_TAPS];
    for (int p = 0; p < PHASES; p++) begin
      stream[p]              = previous[p];
      stream[PHASES + p]     = present[p];
      stream[2 * PHASES + p] = following[p];
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int j = 0; j < 5; j++) begin
        window[j] = stream[PHASES + p - 2 + j];
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        row[k] = coefficients[p][k];
      end
      result[p] = correct_sample(taps, present[p], window, row);
    end
  endfunction

  // ===========================================================================
  // Band filter
  // ===========================================================================

  function automatic int band_coefficient(int j);
    /*verilator no_inline_task*/
    int magnitude;
    magnitude = (j < 0) ? -j : j;
    case (magnitude)
      0:       return 166;
      1:       return -154;
      2:       return 124;
      3:       return -83;
      4:       return 43;
      5:       return -13;
      6:       return -3;
      7:       return 8;
      default: return 0;
    endcase
  endfunction

  // Samples outside 0 to SAMPLES-1 read as zero
  function automatic int band_filter(const ref sample_set_t source, input int n);
    /*verilator no_inline_task*/
    longint sum;
    int     index;
    sum = 0;
    for (int j = -FILTER_HALF; j <= FILTER_HALF; j++) begin
      index = n + j;
      if (index >= 0 && index < SAMPLES) begin
        sum = sum + longint'(band_coefficient(j)) * longint'(source[index]);
      end
    end
    return int'(saturate((sum + 512) >>> 10, 16));
  endfunction

  // ===========================================================================
  // Engine passes
  // ===========================================================================

  // Pass 0 error, pass 1 regressor, passes 1 to TAPS correlations
  function automatic void engine_passes(input int taps, const ref sample_set_t snapshot,
                                        ref sample_set_t error, ref sample_set_t regressor,
                                        output acc_set_t accumulators);
    /*verilator no_inline_task*/
    int index;
    for (int n = 0; n < SAMPLES; n++) begin
      if (n >= interior_first(taps) && n <= interior_last(taps)) begin
        error[n] = band_filter(snapshot, n);
      end else begin
        error[n] = 0;
      end
    end

    for (int m = 0; m < SAMPLES; m++) begin
      regressor[m] = band_filter(error, m);
    end

    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        accumulators[p][k] = 0;
      end
    end
    for (int k = 0; k < taps; k++) begin
      for (int m = 0; m < SAMPLES; m++) begin
        index = m + tap_offset(taps, k);
        if (index >= 0 && index < SAMPLES) begin
          accumulators[m % PHASES][k] += longint'(snapshot[index]) * longint'(regressor[m]);
        end
      end
    end
  endfunction

  // ===========================================================================
  // Masters, reference sums and shadow load
  // ===========================================================================

  function automatic void reference_sums(input int taps, input tap_set_t masters, output longint sums[MAX_TAPS]);
    /*verilator no_inline_task*/
    for (int k = 0; k < MAX_TAPS; k++) begin
      sums[k] = 0;
      if (k < taps) begin
        for (int p = 0; p < PHASES; p++) begin
          sums[k] += masters[p][k];
        end
      end
    end
  endfunction

  // Gradient step, then the mean correction against the start-step sums.
  // `clipped` is what the second saturation takes off each offset's sum, the
  // amount by which the sum may miss its reference beyond the shift by three.
  function automatic void master_update(input int taps, input tap_set_t masters, input acc_set_t accumulators,
                                        input int step, input longint references[MAX_TAPS],
                                        output tap_set_t updated, output longint clipped[MAX_TAPS]);
    /*verilator no_inline_task*/
    tap_set_t stepped;
    longint   sums[MAX_TAPS];
    longint   correction;
    longint   corrected;
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        stepped[p][k] = 0;
        updated[p][k] = 0;
        if (k < taps) begin
          stepped[p][k] = int'(saturate(longint'(masters[p][k]) - (accumulators[p][k] >>> step), 24));
        end
      end
    end
    reference_sums(taps, stepped, sums);
    for (int k = 0; k < MAX_TAPS; k++) begin
      clipped[k] = 0;
    end
    for (int k = 0; k < taps; k++) begin
      correction = (references[k] - sums[k]) >>> 3;
      for (int p = 0; p < PHASES; p++) begin
        corrected     = longint'(stepped[p][k]) + correction;
        updated[p][k] = int'(saturate(corrected, 24));
        clipped[k]   += corrected - longint'(updated[p][k]);
      end
    end
  endfunction

  function automatic int shadow_of(int master);
    /*verilator no_inline_task*/
    return int'(saturate((longint'(master) + 2048) >>> 12, 12));
  endfunction

  function automatic void shadow_load(input int taps, input tap_set_t masters, output tap_set_t shadow);
    /*verilator no_inline_task*/
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < MAX_TAPS; k++) begin
        shadow[p][k] = (k < taps) ? shadow_of(masters[p][k]) : 0;
      end
    end
  endfunction

  // ===========================================================================
  // Snapshot banks
  // ===========================================================================

  // Full bit of a bank tagged `tag` that neither the capture unit nor the
  // engine touches, at a generation. Such a bank goes stale at the first swap
  // after its capture began and is freed at the second.
  function automatic bit kept_bank_full(int generation, int tag);
    /*verilator no_inline_task*/
    return ((generation - tag + 256) % 256) < 2;
  endfunction

  // ===========================================================================
  // Tap bank, block index and swap
  // ===========================================================================

  // State of the clk domain that decides which taps multiply each vector.
  // The bench keeps one of these for every history that the register port's
  // timing leaves open, and drops those that the outputs contradict.
  class timc_tap_state;
    tap_set_t active;
    tap_set_t shadow;
    bit       armed;
    bit       swap_pulse;
    int       generation;
    int       block_index;
    bit       stage1_valid;
    int       stage1_index;
    int       swap_history [$];
    int       history_from;
    int       loads_pending [$];
    int       apply_load;
    vector_t  last_output;
    bit       output_defined;
    bit       observations [int];

    function new();
      clear();
      history_from   = 0;
      apply_load     = 0;
      output_defined = 0;
      for (int p = 0; p < PHASES; p++) begin
        last_output[p] = 0;
      end
    endfunction

    // rst_n clears all but the output register, which has no reset
    function void clear();
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < MAX_TAPS; k++) begin
          active[p][k] = 0;
          shadow[p][k] = 0;
        end
      end
      armed          = 0;
      swap_pulse     = 0;
      generation     = 0;
      block_index    = 0;
      stage1_valid   = 0;
      stage1_index   = 0;
    endfunction

    function timc_tap_state copy();
      timc_tap_state other;
      other = new();
      other.active         = active;
      other.shadow         = shadow;
      other.armed          = armed;
      other.swap_pulse     = swap_pulse;
      other.generation     = generation;
      other.block_index    = block_index;
      other.stage1_valid   = stage1_valid;
      other.stage1_index   = stage1_index;
      other.swap_history   = swap_history;
      other.history_from   = history_from;
      other.loads_pending  = loads_pending;
      other.apply_load     = apply_load;
      other.last_output    = last_output;
      other.output_defined = output_defined;
      foreach (observations[key]) begin
        other.observations[key] = observations[key];
      end
      return other;
    endfunction

    function bit same(timc_tap_state other);
      for (int p = 0; p < PHASES; p++) begin
        if (last_output[p] != other.last_output[p]) begin
          return 0;
        end
        for (int k = 0; k < MAX_TAPS; k++) begin
          if (active[p][k] != other.active[p][k] || shadow[p][k] != other.shadow[p][k]) begin
            return 0;
          end
        end
      end
      if (armed != other.armed || swap_pulse != other.swap_pulse || generation != other.generation) begin
        return 0;
      end
      if (block_index != other.block_index || stage1_valid != other.stage1_valid) begin
        return 0;
      end
      if (stage1_index != other.stage1_index || output_defined != other.output_defined) begin
        return 0;
      end
      if (loads_pending.size() != other.loads_pending.size()) begin
        return 0;
      end
      if (swap_history.size() != other.swap_history.size()) begin
        return 0;
      end
      foreach (swap_history[i]) begin
        if (swap_history[i] != other.swap_history[i]) begin
          return 0;
        end
      end
      foreach (loads_pending[i]) begin
        if (loads_pending[i] != other.loads_pending[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Generation in force after an earlier edge, from the swaps of the last
    // HISTORY edges; -1 where that is not known
    function int generation_at(int edge_index);
      int count;
      if (edge_index < history_from) begin
        return -1;
      end
      count = 0;
      foreach (swap_history[i]) begin
        if (swap_history[i] > edge_index) begin
          count++;
        end
      end
      return (generation - count + 256) % 256;
    endfunction

    // One clk edge. A shadow load at this edge takes load_value.
    function void clock_edge(int edge_index, bit in_reset, bit vector_valid, bit load, tap_set_t load_value);
      bit pulse_next;
      while (swap_history.size() > 0 && swap_history[0] < edge_index - HISTORY) begin
        history_from = swap_history.pop_front();
      end
      if (in_reset) begin
        clear();
        swap_history.delete();
        history_from = edge_index;
        return;
      end

      pulse_next = stage1_valid && (stage1_index == BLOCK_LEN - 1) && armed;

      if (swap_pulse) begin
        active         = shadow;
        armed          = 0;
        generation     = (generation + 1) % 256;
        swap_history.push_back(edge_index);
      end

      if (load) begin
        shadow = load_value;
        armed  = 1;
      end

      swap_pulse   = pulse_next;
      stage1_valid = vector_valid;
      if (vector_valid) begin
        stage1_index = block_index;
        block_index  = (block_index + 1) % BLOCK_LEN;
      end
    endfunction
  endclass

endpackage
