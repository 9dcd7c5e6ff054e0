// -----------------------------------------------------------------------------
// timc_tb_stream.svh     converter model, DDC recorder and block records
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Converter signal
  // ===========================================================================

  typedef enum int {
    SIGNAL_RANDOM,
    SIGNAL_TONES,
    SIGNAL_FULL_SCALE,
    SIGNAL_ZERO
  } signal_kind_t;

  signal_kind_t signal_kind;
  int           random_limit;
  int           tone_count;
  real          tone_amplitude [4];
  real          tone_frequency [4];
  real          tone_phase     [4];
  real          channel_gain   [8];
  real          channel_skew   [8];
  real          noise_rms;
  real          high_band_rms;
  real          high_band_first;
  real          high_band_second;

  function automatic void signal_matched();
    for (int p = 0; p < 8; p++) begin
      channel_gain[p] = 1.0;
      channel_skew[p] = 0.0;
    end
  endfunction

  // Gain and timing mismatch of the eight sub-converters, mean gain one
  function automatic void signal_mismatch(real scale);
    real gains [8];
    real skews [8];
    real mean;
    gains = '{0.012, -0.008, 0.005, -0.011, 0.009, -0.004, 0.007, -0.010};
    skews = '{0.002, -0.003, 0.001, 0.0, -0.002, 0.003, -0.001, 0.0};
    mean = 0.0;
    for (int p = 0; p < 8; p++) begin
      mean += 1.0 + scale * gains[p];
    end
    mean = mean / 8.0;
    for (int p = 0; p < 8; p++) begin
      channel_gain[p] = (1.0 + scale * gains[p]) / mean;
      channel_skew[p] = scale * skews[p];
    end
  endfunction

  // Four in-band tones whose images at k fs/8 fall in the band-edge band
  function automatic void signal_tones(real amplitude);
    signal_kind       = SIGNAL_TONES;
    tone_count        = 4;
    tone_amplitude    = '{1.0 * amplitude, 0.8 * amplitude, 0.72 * amplitude, 0.6 * amplitude};
    tone_frequency    = '{0.04, 0.10, 0.23, 0.34};
    tone_phase        = '{0.3, 1.1, 2.0, 0.7};
    noise_rms         = 2.0;
    high_band_rms     = 0.0;
  endfunction

  function automatic void signal_one_tone(real amplitude, real frequency);
    signal_kind       = SIGNAL_TONES;
    tone_count        = 1;
    tone_amplitude[0] = amplitude;
    tone_frequency[0] = frequency;
    tone_phase[0]     = 0.5;
    noise_rms         = 1.0;
    high_band_rms     = 0.0;
  endfunction

  function automatic int clip14(real value);
    int rounded;
    if (value > 8191.0) begin
      return 8191;
    end
    if (value < -8192.0) begin
      return -8192;
    end
    rounded = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    return rounded;
  endfunction

  // Eight samples of the vector driven for one clk edge
  function automatic logic [111:0] make_vector(int slot);
    logic [111:0] data;
    real          value;
    real          time_index;
    int           sample;
    real          white;
    for (int p = 0; p < 8; p++) begin
      case (signal_kind)
        SIGNAL_RANDOM: begin
          sample = stimulus_random.range(-random_limit, random_limit - 1);
        end
        SIGNAL_FULL_SCALE: begin
          sample = (p % 2 == 0) ? 8191 - stimulus_random.range(0, 3) : -8192 + stimulus_random.range(0, 3);
        end
        SIGNAL_ZERO: begin
          sample = 0;
        end
        default: begin
          time_index = real'(slot) * 8.0 + real'(p) + channel_skew[p];
          value = 0.0;
          for (int i = 0; i < tone_count; i++) begin
            value += tone_amplitude[i] * $sin(6.283185307179586 * tone_frequency[i] * time_index + tone_phase[i]);
          end
          value = value * channel_gain[p];
          if (noise_rms > 0.0) begin
            value += noise_rms * stimulus_random.gaussian();
          end
          if (high_band_rms > 0.0) begin
            white            = stimulus_random.gaussian();
            high_band_first  += 0.08 * (white - high_band_first);
            high_band_second += 0.08 * (high_band_first - high_band_second);
            value += high_band_rms * 4.0 * high_band_second * ((p % 2 == 0) ? 1.0 : -1.0);
          end
          sample = clip14(value);
        end
      endcase
      data[14 * p +: 14] = sample[13:0];
    end
    return data;
  endfunction

  // ===========================================================================
  // Stream control
  // ===========================================================================

  typedef enum int {
    STREAM_OFF,
    STREAM_ON,
    STREAM_GAPS
  } stream_mode_t;

  stream_mode_t stream_mode;
  real          gap_probability;
  int           pause_at_index;
  int           resume_slot;
  logic [112:0] scheduled [int];
  bit           rst_n_next;
  int           rst_pulse_left;

  // Records by clk edge: what the input register samples at that edge, and
  // what the DDC samples at that edge
  bit           record_in_valid  [RING];
  logic [111:0] record_in_data   [RING];
  bit           record_rst_n     [RING];
  logic         record_out_valid [RING];
  logic [127:0] record_out_data  [RING];
  int           record_position  [RING];

  int  input_block_index;
  int  first_input_valid;
  int  first_output_valid;
  int  output_valid_count;
  int  measure_valid_count;
  bit  measuring;

  function automatic void stream_init();
    signal_kind      = SIGNAL_RANDOM;
    random_limit     = 8192;
    tone_count       = 0;
    noise_rms        = 0.0;
    high_band_rms    = 0.0;
    high_band_first  = 0.0;
    high_band_second = 0.0;
    signal_matched();
    stream_mode      = STREAM_OFF;
    gap_probability  = 0.0;
    pause_at_index   = -1;
    resume_slot      = NEVER;
    rst_n_next       = 0;
    rst_pulse_left   = 0;
    input_block_index  = 0;
    first_input_valid  = NEVER;
    first_output_valid = NEVER;
    output_valid_count = 0;
    measuring          = 0;
    for (int i = 0; i < RING; i++) begin
      record_in_valid[i]  = 0;
      record_in_data[i]   = '0;
      record_rst_n[i]     = 0;
      record_out_valid[i] = 0;
      record_out_data[i]  = '0;
      record_position[i]  = -1;
    end
  endfunction

  function automatic bit rst_n_at(int edge_index);
    if (edge_index < 1) begin
      return 0;
    end
    return record_rst_n[edge_index % RING];
  endfunction

  // ===========================================================================
  // Converter driver and DDC recorder
  // ===========================================================================

  // At the falling edge before clk edge `slot`: record what the DDC samples at
  // that edge, then drive the converter for it.
  always @(negedge clk) begin
    int           slot;
    bit           valid;
    logic [111:0] data;
    slot = clk_edges + 1;

    record_out_valid[slot % RING] = ddc_valid;
    record_out_data[slot % RING]  = ddc_data;

    // A pulse of rst_n low for an exact number of clk edges
    if (rst_pulse_left > 0) begin
      rst_n = 0;
      rst_pulse_left--;
    end else begin
      rst_n = rst_n_next;
    end

    if (slot >= resume_slot) begin
      stream_mode = STREAM_ON;
      resume_slot = NEVER;
    end
    valid = 0;
    if (scheduled.exists(slot)) begin
      valid = scheduled[slot][112];
      data  = scheduled[slot][111:0];
      scheduled.delete(slot);
    end else begin
      case (stream_mode)
        STREAM_ON:   valid = 1;
        STREAM_GAPS: valid = (stimulus_random.uniform() >= gap_probability);
        default:     valid = 0;
      endcase
      if (pause_at_index >= 0 && input_block_index == (pause_at_index + 1) % BLOCK_LEN && rst_n_at(slot - 2)) begin
        valid          = 0;
        stream_mode    = STREAM_OFF;
        pause_at_index = -1;
      end
      data = valid ? make_vector(slot) : {56'(stimulus_random.next()), 56'(stimulus_random.next())};
    end

    adc_valid = valid;
    adc_data  = data;

    record_in_valid[slot % RING] = valid;
    record_in_data[slot % RING]  = data;
    record_rst_n[slot % RING]    = rst_n;

    track_input_block(slot);
    track_output_block(slot);
    checker_advance(slot);
  end

  function automatic void track_input_block(int slot);
    record_position[slot % RING] = -1;
    if (!rst_n_at(slot - 2)) begin
      input_block_index = 0;
    end else if (record_in_valid[slot % RING]) begin
      record_position[slot % RING] = input_block_index;
      input_block_index = (input_block_index + 1) % BLOCK_LEN;
      if (first_input_valid == NEVER) begin
        first_input_valid = slot;
      end
    end
  endfunction

  // ===========================================================================
  // Output blocks
  // ===========================================================================

  // A block as the capture unit sees it: 256 vectors of one block in
  // consecutive valid output cycles
  class block_record;
    int           first_slot;
    logic [127:0] words [BLOCK_LEN];
  endclass

  block_record  finished_blocks [$];
  block_record  open_block;
  int           open_length;

  bit reset_acted = 1'b0;

  function automatic void track_output_block(int slot);
    int position;
    bit valid;
    // Outputs count only once the first reset has acted, since the netlist
    // starts from a random state
    if (slot > 4 && !record_rst_n[(slot - 4) % RING]) begin
      reset_acted = 1'b1;
    end
    valid    = reset_acted && (record_out_valid[slot % RING] === 1'b1);
    position = (slot - LATENCY >= 1) ? record_position[(slot - LATENCY) % RING] : -1;
    if (valid) begin
      output_valid_count++;
      if (first_output_valid == NEVER) begin
        first_output_valid = slot;
      end
      if (measuring) begin
        measure_valid_count++;
      end
    end
    if (valid && position == 0) begin
      open_block            = new();
      open_block.first_slot = slot;
      open_length           = 0;
    end
    if (open_block != null) begin
      if (valid && position == open_length) begin
        open_block.words[open_length] = record_out_data[slot % RING];
        open_length++;
        if (open_length == BLOCK_LEN) begin
          finished_blocks.push_back(open_block);
          if (finished_blocks.size() > 48) begin
            void'(finished_blocks.pop_front());
          end
          open_block = null;
        end
      end else begin
        open_block = null;
      end
    end
  endfunction

  // ===========================================================================
  // Stream control
  // ===========================================================================

  function automatic logic [112:0] vector_entry(bit valid, int samples [8]);
    logic [112:0] entry;
    entry[112] = valid;
    for (int p = 0; p < 8; p++) begin
      entry[14 * p +: 14] = samples[p][13:0];
    end
    return entry;
  endfunction
