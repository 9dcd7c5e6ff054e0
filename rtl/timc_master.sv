// -----------------------------------------------------------------------------
// timc_master.sv     master taps, update arithmetic and shadow bank
// -----------------------------------------------------------------------------

module timc_master #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [2:0]           write_phase,
  input  logic [1:0]           write_tap,
  input  logic [23:0]          write_data,
  input  logic                 commit,
  input  logic                 sweep_issue,
  input  logic [2:0]           sweep_phase,
  input  logic [1:0]           sweep_tap,
  input  logic                 sum_mode,
  input  logic                 subtract_mode,
  input  logic                 add_mode,
  input  logic                 correct,
  input  logic                 reference_load,
  input  logic                 engine_load,
  input  logic [39:0]          accumulator,
  input  logic [5:0]           step,
  input  logic                 swap_fire,
  output logic [8*TAPS*24-1:0] masters,
  output logic [8*TAPS*12-1:0] shadow_taps,
  output logic                 swap_armed,
  output logic [7:0]           generation
);

  logic                       fetch_clk;
  logic                       fetch_valid;
  logic [2:0]                 fetch_phase;
  logic [1:0]                 fetch_tap;
  logic [4:0]                 fetch_index;
  logic                       updating;
  logic                       step_clk;
  logic [5:0]                 update_step;
  logic signed [39:0]         accumulator_signed;
  logic [39:0]                shifted;
  logic [39:0]                term_next;

  logic                       operand_clk;
  logic                       operand_valid;
  logic [2:0]                 operand_phase;
  logic [1:0]                 operand_tap;
  logic [39:0]                term;
  logic [23:0]                operand;
  logic [40:0]                update_sum;
  logic                       update_overflow;
  logic [23:0]                update_value;

  logic                       result_clk;
  logic                       result_valid;
  logic                       result_first;
  logic [2:0]                 result_phase;
  logic [1:0]                 result_tap;
  logic [23:0]                result;
  logic [26:0]                tap_sum;
  logic [27:0]                corrected_sum;
  logic                       corrected_overflow;
  logic [23:0]                corrected;
  logic                       update_write;
  logic                       total_valid;
  logic [26:0]                total_next;
  logic [23:0]                master_data;
  logic [TAPS*27-1:0]         partial_sum;
  logic [TAPS*27-1:0]         reference;

  logic                       reference_clk;
  logic                       shadow_clk;
  logic                       shadow_load;
  logic                       generation_clk;

  // ===========================================================================
  // Sweep stage 1: accumulator fetch
  // ===========================================================================

  // The correlator registers the accumulator of the issued index in this cycle
  timc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (sweep_issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_phase <= sweep_phase;
    fetch_tap   <= sweep_tap;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid   <= 1'b0;
      operand_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      fetch_valid   <= sweep_issue;
      operand_valid <= fetch_valid;
      result_valid  <= operand_valid;
    end
  end

  // ===========================================================================
  // Sweep stage 2: operands
  // ===========================================================================

  // Both update sweeps form m - (acc >>> STEP) from the unchanged master, so
  // STEP is held for the whole update to give them the same m'.
  assign updating = subtract_mode | correct | add_mode;

  timc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (rst | (~updating & (update_step != step))),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      update_step <= 6'd0;
    end else begin
      update_step <= step;
    end
  end

  assign fetch_index        = 5'(fetch_phase * TAPS + fetch_tap);
  assign accumulator_signed = accumulator;
  assign shifted            = accumulator_signed >>> update_step;
  assign term_next          = (subtract_mode | add_mode) ? shifted : 40'd0;

  timc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    term          <= term_next;
    operand       <= masters[24*fetch_index +: 24];
    operand_phase <= fetch_phase;
    operand_tap   <= fetch_tap;
  end

  // ===========================================================================
  // Sweep stage 3: saturating add
  // ===========================================================================

  assign update_sum      = {{17{operand[23]}}, operand} - {term[39], term};
  assign update_overflow = ~((&update_sum[40:23]) | ~(|update_sum[40:23]));
  assign update_value    = update_overflow ? {update_sum[40], {23{~update_sum[40]}}} : update_sum[23:0];

  timc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result       <= update_value;
    result_first <= (operand_phase == 3'd0);
    result_phase <= operand_phase;
    result_tap   <= operand_tap;
  end

  // ===========================================================================
  // Sweep stage 4: master write and the sums over the phases of each tap
  // ===========================================================================

  // The subtract sweep only sums m'. The add sweep writes m'' = m' + the mean
  // correction, so each master changes once per update.
  assign tap_sum            = partial_sum[27*result_tap +: 27];
  assign corrected_sum      = {{4{result[23]}}, result} + {tap_sum[26], tap_sum};
  assign corrected_overflow = ~((&corrected_sum[27:23]) | ~(|corrected_sum[27:23]));
  assign corrected          = corrected_overflow ? {corrected_sum[27], {23{~corrected_sum[27]}}} : corrected_sum[23:0];

  assign update_write = result_valid & add_mode;
  assign total_valid  = result_valid & (sum_mode | subtract_mode);
  assign total_next   = (result_first ? 27'd0 : tap_sum) + {{3{result[23]}}, result};

  for (genvar index = 0; index < TAPS; index++) begin : g_sum
    logic [27:0] difference;
    logic [26:0] correction;
    logic        sum_enable;
    logic        sum_clk;
    logic [26:0] value;

    // Mean correction (R - S) >>> 3 replaces the sum in place
    assign difference = {reference[27*index+26], reference[27*index +: 27]} - {partial_sum[27*index+26], partial_sum[27*index +: 27]};
    assign correction = {{2{difference[27]}}, difference[27:3]};
    assign sum_enable = correct | (total_valid & (result_tap == index));

    timc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= correct ? correction : total_next;
    end

    assign partial_sum[27*index +: 27] = value;
  end

  // ===========================================================================
  // Reference sums
  // ===========================================================================

  timc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (rst | reference_load),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (rst) begin
      reference <= '0;
    end else begin
      reference <= partial_sum;
    end
  end

  // ===========================================================================
  // Masters
  // ===========================================================================

  assign master_data = rst ? 24'd0 : (write ? write_data : corrected);

  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
    for (genvar index = 0; index < TAPS; index++) begin : g_tap
      logic        master_enable;
      logic        master_clk;
      logic [23:0] value;

      assign master_enable = rst | (write & (write_phase == phase) & (write_tap == index)) | (update_write & (result_phase == phase) & (result_tap == index));

      timc_clock_gate u_gate (
        .clk         (clk),
        .enable      (master_enable),
        .test_enable (scan_en),
        .gated_clk   (master_clk)
      );

      always_ff @(posedge master_clk) begin
        value <= master_data;
      end

      assign masters[24*(phase*TAPS+index) +: 24] = value;
    end
  end

  // ===========================================================================
  // Shadow bank, swap and generation
  // ===========================================================================

  assign shadow_load = commit | engine_load;

  timc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (rst | shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Rounded half up to 12 bits, saturating at the top
  for (genvar tap = 0; tap < 8 * TAPS; tap++) begin : g_shadow
    logic [23:0] master_value;
    logic [11:0] rounded;
    logic [11:0] value;

    assign master_value = masters[24*tap +: 24];
    assign rounded      = (master_value[23:12] == 12'h7ff) ? 12'h7ff : master_value[23:12] + 12'(master_value[11]);

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        value <= 12'd0;
      end else begin
        value <= rounded;
      end
    end

    assign shadow_taps[12*tap +: 12] = value;
  end

  // A load in the cycle of a swap keeps the swap armed
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_armed <= 1'b0;
    end else if (shadow_load) begin
      swap_armed <= 1'b1;
    end else if (swap_fire) begin
      swap_armed <= 1'b0;
    end
  end

  timc_clock_gate u_generation_gate (
    .clk         (clk),
    .enable      (rst | swap_fire),
    .test_enable (scan_en),
    .gated_clk   (generation_clk)
  );

  always_ff @(posedge generation_clk) begin
    if (rst) begin
      generation <= 8'd0;
    end else begin
      generation <= generation + 8'd1;
    end
  end

endmodule
