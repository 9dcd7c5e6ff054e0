// -----------------------------------------------------------------------------
// timc_engine.sv     adaptation sequencer and sample streams
// -----------------------------------------------------------------------------

module timc_engine #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adapt_en,
  input  logic        swap_armed,
  input  logic [7:0]  generation,
  input  logic [1:0]  bank_full,
  input  logic [15:0] bank_tags,
  input  logic [15:0] engine_timer,
  output logic        engine_busy,
  output logic        engine_reading,
  output logic        engine_release,
  output logic        block_done,
  output logic [15:0] adapt_cycles,
  output logic        snap_read,
  output logic [7:0]  snap_word,
  output logic [2:0]  snap_lane,
  output logic        snap_lane_valid,
  output logic        buffer_read,
  output logic        buffer_read_regressor,
  output logic [7:0]  buffer_word,
  output logic [2:0]  buffer_lane,
  output logic        buffer_lane_valid,
  output logic        sample_enable,
  output logic        source_from_snap,
  input  logic [15:0] source_sample,
  output logic        filter_enable,
  output logic [15:0] filter_source,
  input  logic [15:0] filter_result,
  output logic        result_write,
  output logic [2:0]  result_lane,
  output logic [15:0] result_data,
  output logic        buffer_write,
  output logic        buffer_write_regressor,
  output logic [7:0]  buffer_write_word,
  output logic        correlate_enable,
  output logic        operand_valid,
  output logic [2:0]  operand_phase,
  output logic [15:0] operand_regressor,
  output logic [1:0]  correlate_tap,
  output logic        accumulator_clear,
  output logic        sweep_issue,
  output logic [2:0]  sweep_phase,
  output logic [1:0]  sweep_tap,
  output logic        sum_mode,
  output logic        subtract_mode,
  output logic        add_mode,
  output logic        correct,
  output logic        reference_load,
  output logic        engine_load
);

  localparam logic signed [12:0] BLOCK_LAST     = 13'sd2047;
  localparam logic signed [12:0] INTERIOR_FIRST = (TAPS == 4) ? 13'sd9 : 13'sd8;
  localparam logic signed [12:0] INTERIOR_LAST  = 13'sd2039;
  localparam int                 SWEEP_LENGTH   = 8 * TAPS;
  localparam int                 CENTER         = TAPS / 2;

  // Read data reaches the lane select three cycles after the read is decided,
  // and the selected sample is registered once more before it is used
  localparam int READ_DELAY   = 3;
  localparam int SAMPLE_DELAY = READ_DELAY + 1;

  // Source sample n + 7 enters the window two cycles before filt[n] leaves the adder
  localparam int FILTER_DELAY = 9;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START_SUM,
    STATE_START_LOAD,
    STATE_WAIT_SWAP,
    STATE_WAIT_BANK,
    STATE_PASS,
    STATE_UPDATE_SUBTRACT,
    STATE_UPDATE_CORRECT,
    STATE_UPDATE_ADD,
    STATE_UPDATE_LOAD
  } engine_state_t;

  engine_state_t      state;
  engine_state_t      next_state;

  logic [2:0]         pass;
  logic signed [12:0] snap_position;
  logic signed [12:0] buffer_position;
  logic signed [12:0] snap_select;
  logic signed [12:0] buffer_select;
  logic signed [12:0] snap_index;
  logic signed [12:0] buffer_index;
  logic signed [12:0] source_index;
  logic signed [12:0] filter_index;
  logic signed [12:0] correlate_index;
  logic               passing;
  logic               pass_end;
  logic               last_pass;
  logic               interior;
  logic [1:0]         bank_ready;
  logic               take;
  logic               position_clk;
  logic               bank_clk;

  logic               sweeping;
  logic               sweep_restart;
  logic [5:0]         sweep_count;
  logic               sweep_clk;
  logic               cycles_clk;

  function automatic logic in_block(input logic signed [12:0] index);
    return (index >= 13'sd0) && (index <= BLOCK_LAST);
  endfunction

  // Reader start positions of each pass. They are offset so that y[m + d_k] meets
  // r[m] at the multiplier, with r taken from the filter in pass 1 and straight
  // from the regressor buffer in later passes.
  function automatic logic signed [12:0] snap_start(input logic [2:0] next_pass);
    if (next_pass == 3'd0) begin
      return 13'sd0;
    end else if (next_pass == 3'd1) begin
      return 13'(-CENTER - FILTER_DELAY);
    end
    return 13'(int'(next_pass) - 2 - CENTER);
  endfunction

  function automatic logic signed [12:0] buffer_start(input logic [2:0] next_pass);
    if (next_pass <= 3'd1) begin
      return 13'sd0;
    end
    return -13'sd1;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    assign bank_ready[bank] = bank_full[bank] & (bank_tags[8*bank +: 8] == generation);
  end

  assign take      = (state == STATE_WAIT_BANK) & adapt_en & (|bank_ready);
  assign passing   = (state == STATE_PASS);
  assign last_pass = (pass == 3'(TAPS));
  assign sweeping  = (state == STATE_START_SUM) | (state == STATE_UPDATE_SUBTRACT) | (state == STATE_UPDATE_ADD);

  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (adapt_en) begin
          next_state = STATE_START_SUM;
        end
      end
      STATE_START_SUM: begin
        if (sweep_count == 6'(SWEEP_LENGTH + 2)) begin
          next_state = STATE_START_LOAD;
        end
      end
      STATE_START_LOAD: begin
        next_state = STATE_WAIT_SWAP;
      end
      STATE_WAIT_SWAP: begin
        if (!adapt_en) begin
          next_state = STATE_IDLE;
        end else if (!swap_armed) begin
          next_state = STATE_WAIT_BANK;
        end
      end
      STATE_WAIT_BANK: begin
        if (!adapt_en) begin
          next_state = STATE_IDLE;
        end else if (take) begin
          next_state = STATE_PASS;
        end
      end
      STATE_PASS: begin
        if (pass_end && last_pass) begin
          next_state = STATE_UPDATE_SUBTRACT;
        end
      end
      STATE_UPDATE_SUBTRACT: begin
        if (sweep_count == 6'(SWEEP_LENGTH + 2)) begin
          next_state = STATE_UPDATE_CORRECT;
        end
      end
      STATE_UPDATE_CORRECT: begin
        next_state = STATE_UPDATE_ADD;
      end
      STATE_UPDATE_ADD: begin
        if (sweep_count == 6'(SWEEP_LENGTH + 2)) begin
          next_state = STATE_UPDATE_LOAD;
        end
      end
      STATE_UPDATE_LOAD: begin
        if (adapt_en) begin
          next_state = STATE_WAIT_SWAP;
        end else begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= STATE_IDLE;
      block_done <= 1'b0;
    end else begin
      state      <= next_state;
      block_done <= engine_release;
    end
  end

  assign engine_busy       = (state != STATE_IDLE);
  assign engine_release    = (state == STATE_UPDATE_LOAD);
  assign engine_load       = (state == STATE_START_LOAD) | (state == STATE_UPDATE_LOAD);
  assign reference_load    = (state == STATE_START_LOAD);
  assign correct           = (state == STATE_UPDATE_CORRECT);
  assign sum_mode          = (state == STATE_START_SUM);
  assign subtract_mode     = (state == STATE_UPDATE_SUBTRACT);
  assign add_mode          = (state == STATE_UPDATE_ADD);
  assign accumulator_clear = take;

  // ===========================================================================
  // Bank in use
  // ===========================================================================

  // Only u_snap0 is read. No swap can be armed while the engine waits for a
  // bank, and the first capture after a swap takes u_snap0 because it is then
  // empty or stale. u_snap1 is therefore never ready in that state.
  timc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (rst | take | engine_release),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      engine_reading <= 1'b0;
    end else if (take) begin
      engine_reading <= 1'b1;
    end else begin
      engine_reading <= 1'b0;
    end
  end

  timc_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (rst | engine_release),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (rst) begin
      adapt_cycles <= 16'd0;
    end else begin
      adapt_cycles <= engine_timer;
    end
  end

  // ===========================================================================
  // Passes
  // ===========================================================================

  // Pass 0 ends with filt[2047]. A correlation pass ends when the product for
  // m = 2047 reaches its accumulator, two cycles after its operands.
  assign pass_end = passing & ((pass == 3'd0) ? (filter_index == BLOCK_LAST) : (correlate_index == BLOCK_LAST + 13'sd2));

  timc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (passing | take),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (take) begin
      pass            <= 3'd0;
      snap_position   <= snap_start(3'd0);
      buffer_position <= buffer_start(3'd0);
    end else if (pass_end) begin
      pass            <= pass + 3'd1;
      snap_position   <= snap_start(pass + 3'd1);
      buffer_position <= buffer_start(pass + 3'd1);
    end else begin
      snap_position   <= snap_position + 13'sd1;
      buffer_position <= buffer_position + 13'sd1;
    end
  end

  // Streams
  assign snap_select     = snap_position - 13'(READ_DELAY);
  assign buffer_select   = buffer_position - 13'(READ_DELAY);
  assign snap_index      = snap_position - 13'(SAMPLE_DELAY);
  assign buffer_index    = buffer_position - 13'(SAMPLE_DELAY);
  assign source_index    = (pass == 3'd0) ? snap_index : buffer_index;
  assign filter_index    = source_index - 13'(FILTER_DELAY);
  assign correlate_index = (pass == 3'd1) ? filter_index : buffer_index;

  assign snap_read         = passing & in_block(snap_position) & (snap_position[2:0] == 3'd0);
  assign snap_word         = snap_position[10:3];
  assign snap_lane         = snap_select[2:0];
  assign snap_lane_valid   = passing & in_block(snap_select);

  assign buffer_read           = passing & (pass != 3'd0) & in_block(buffer_position) & (buffer_position[2:0] == 3'd0);
  assign buffer_read_regressor = (pass >= 3'd2);
  assign buffer_word           = buffer_position[10:3];
  assign buffer_lane           = buffer_select[2:0];
  assign buffer_lane_valid     = passing & (pass != 3'd0) & in_block(buffer_select);

  // The sample registers load zero in the take cycle and at each pass end, so
  // every pass starts on zero samples as the unregistered select did
  assign sample_enable    = passing | take;
  assign source_from_snap = (pass == 3'd0);

  // Filter, pass 0 on y and pass 1 on e
  assign filter_enable          = passing & (pass <= 3'd1);
  assign filter_source          = source_sample;
  assign interior               = (filter_index >= INTERIOR_FIRST) && (filter_index <= INTERIOR_LAST);
  assign result_write           = filter_enable & in_block(filter_index);
  assign result_lane            = filter_index[2:0];
  assign result_data            = ((pass == 3'd0) && !interior) ? 16'd0 : filter_result;
  assign buffer_write           = result_write & (result_lane == 3'd7);
  assign buffer_write_regressor = (pass == 3'd1);
  assign buffer_write_word      = filter_index[10:3];

  // Correlation, passes 1 to TAPS
  assign correlate_enable  = passing & (pass != 3'd0);
  assign operand_valid     = correlate_enable & in_block(correlate_index);
  assign operand_phase     = correlate_index[2:0];
  assign operand_regressor = (pass == 3'd1) ? filter_result : source_sample;
  assign correlate_tap     = 2'(pass - 3'd1);

  // ===========================================================================
  // Master sweeps
  // ===========================================================================

  // A sweep lasts until its last index has passed the four stages of the master pipeline
  assign sweep_restart = (next_state != state) & ((next_state == STATE_START_SUM) | (next_state == STATE_UPDATE_SUBTRACT) | (next_state == STATE_UPDATE_ADD));
  assign sweep_issue   = sweeping & (sweep_count < 6'(SWEEP_LENGTH));

  timc_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweeping | sweep_restart),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (sweep_restart) begin
      sweep_count <= 6'd0;
      sweep_phase <= 3'd0;
      sweep_tap   <= 2'd0;
    end else begin
      sweep_count <= sweep_count + 6'd1;
      if (sweep_issue && (sweep_tap == 2'(TAPS - 1))) begin
        sweep_tap   <= 2'd0;
        sweep_phase <= sweep_phase + 3'd1;
      end else if (sweep_issue) begin
        sweep_tap   <= sweep_tap + 2'd1;
      end
    end
  end

endmodule
