// -----------------------------------------------------------------------------
// timc_correlator.sv     shared multiplier and the gradient accumulators
// -----------------------------------------------------------------------------

module timc_correlator #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 operand_valid,
  input  logic [2:0]           operand_phase,
  input  logic [15:0]          sample,
  input  logic [15:0]          regressor,
  input  logic [1:0]           tap,
  input  logic                 clear,
  input  logic                 update_select,
  input  logic [2:0]           update_phase,
  input  logic [1:0]           update_tap,
  output logic [39:0]          selected,
  output logic [8*TAPS*40-1:0] accumulators
);

  logic                         correlate_clk;
  logic                         factor_valid;
  logic [2:0]                   factor_phase;
  logic [15:0]                  factor_sample;
  logic [15:0]                  factor_regressor;
  logic [16:0]                  regressor_extended;
  logic [7:0]                   negative_digits;
  logic [39:0]                  correction_row;
  logic [8:0][39:0]             partial_rows;
  logic [39:0]                  tree_sum;
  logic [39:0]                  tree_carry;
  logic                         product_valid;
  logic [2:0]                   product_phase;
  logic [39:0]                  product_sum;
  logic [39:0]                  product_carry;
  logic [8*TAPS*40-1:0]         accumulator;
  logic [2:0]                   select_phase;
  logic [1:0]                   select_tap;
  logic [4:0]                   select_index;
  logic                         fetch_clk;
  logic [39:0]                  fetched;
  logic [39:0]                  add_sum;
  logic [39:0]                  add_majority;
  logic [39:0]                  accumulated;
  logic [39:0]                  accumulator_data;

  timc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (correlate_clk)
  );

  // ===========================================================================
  // Operands
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      factor_valid  <= operand_valid;
      product_valid <= factor_valid;
    end
  end

  always_ff @(posedge correlate_clk) begin
    factor_phase     <= operand_phase;
    factor_sample    <= sample;
    factor_regressor <= regressor;
  end

  // ===========================================================================
  // Radix-4 Booth product to two rows
  // ===========================================================================

  assign regressor_extended = {factor_regressor, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_booth
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [17:0] magnitude;
    logic [17:0] partial;

    assign bits                   = regressor_extended[2*digit +: 3];
    assign one                    = bits[1] ^ bits[0];
    assign two                    = (bits == 3'b011) | (bits == 3'b100);
    assign negative_digits[digit] = bits[2] & ~(bits[1] & bits[0]);
    assign magnitude              = one ? {{2{factor_sample[15]}}, factor_sample} : (two ? {factor_sample[15], factor_sample, 1'b0} : 18'd0);
    assign partial                = negative_digits[digit] ? ~magnitude : magnitude;
    assign partial_rows[digit]    = {{22{partial[17]}}, partial} << (2 * digit);

    // The +1 of a negated digit
    assign correction_row[2*digit]   = negative_digits[digit];
    assign correction_row[2*digit+1] = 1'b0;
  end

  assign correction_row[39:16] = '0;
  assign partial_rows[8]       = correction_row;

  timc_carry_save #(
    .ROWS  (9),
    .WIDTH (40)
  ) u_tree (
    .rows  (partial_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge correlate_clk) begin
    product_phase <= factor_phase;
    product_sum   <= tree_sum;
    product_carry <= tree_carry;
  end

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // The accumulator is fetched while its product is still in the tree. It was
  // last written eight samples earlier, so the fetch sees the current sum.
  // The update sweep uses the same read port while no product is in flight.
  assign select_phase = update_select ? update_phase : factor_phase;
  assign select_tap   = update_select ? update_tap : tap;
  assign select_index = 5'(select_phase * TAPS + select_tap);

  timc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (enable | update_select),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched <= accumulator[40*select_index +: 40];
  end

  assign selected = fetched;

  assign add_sum          = fetched ^ product_sum ^ product_carry;
  assign add_majority     = (fetched & product_sum) | (fetched & product_carry) | (product_sum & product_carry);
  assign accumulated      = add_sum + {add_majority[38:0], 1'b0};
  assign accumulator_data = (rst | clear) ? 40'd0 : accumulated;

  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
    for (genvar index = 0; index < TAPS; index++) begin : g_tap
      logic        hit;
      logic        accumulator_clk;
      logic [39:0] value;

      assign hit = product_valid & (product_phase == phase) & (tap == index);

      timc_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | clear | hit),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
      );

      always_ff @(posedge accumulator_clk) begin
        value <= accumulator_data;
      end

      assign accumulator[40*(phase*TAPS+index) +: 40] = value;
    end
  end

  assign accumulators = accumulator;

endmodule
