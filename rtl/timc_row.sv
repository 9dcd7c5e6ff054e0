// -----------------------------------------------------------------------------
// timc_row.sv     correction filter of one output phase
// -----------------------------------------------------------------------------

module timc_row #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [TAPS*14-1:0]   operands,
  input  logic                 operand_valid,
  input  logic                 product_valid,
  input  logic                 sum_valid,
  input  logic                 output_enable,
  input  logic [TAPS*12-1:0]   shadow_taps,
  input  logic                 swap_request,
  output logic [15:0]          sample
);

  localparam int CENTRE      = TAPS / 2;
  localparam int ROWS        = 6 * TAPS + 1;
  localparam int COUNT_WIDTH = (TAPS > 3) ? 3 : 2;

  // ---------------------------------------------------------------------------
  // Active taps
  // ---------------------------------------------------------------------------

  // Local copy of the swap pulse
  logic swap_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pulse <= 1'b0;
    end else begin
      swap_pulse <= swap_request;
    end
  end

  // Recoding of the shadow taps
  logic [TAPS-1:0][5:0]   next_one;
  logic [TAPS-1:0][5:0]   next_two;
  logic [TAPS-1:0][5:0]   next_negative;
  logic [COUNT_WIDTH-1:0] next_count;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_recoder
    timc_booth_recoder u_recoder (
      .tap      (shadow_taps[12*tap +: 12]),
      .one      (next_one[tap]),
      .two      (next_two[tap]),
      .negative (next_negative[tap])
    );
  end

  // The +1 of every top digit that is negative lands on bit 10, where only one
  // row has a free place, so their count is stored and added as one number.
  logic [TAPS-1:0] top_negative;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_top
    assign top_negative[tap] = next_negative[tap][5];
  end

  always_comb begin
    next_count = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      next_count = next_count + COUNT_WIDTH'(top_negative[tap]);
    end
  end

  // Active tap register
  logic                   tap_enable;
  logic                   tap_clock;
  logic [TAPS-1:0][5:0]   active_one;
  logic [TAPS-1:0][5:0]   active_two;
  logic [TAPS-1:0][5:0]   active_negative;
  logic [COUNT_WIDTH-1:0] active_count;

  assign tap_enable = swap_pulse | rst;

  timc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    if (rst) begin
      active_one      <= '0;
      active_two      <= '0;
      active_negative <= '0;
      active_count    <= '0;
    end else begin
      active_one      <= next_one;
      active_two      <= next_two;
      active_negative <= next_negative;
      active_count    <= next_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][5:0][14:0] partial;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      timc_booth_select u_select (
        .sample   (operands[14*tap +: 14]),
        .one      (active_one[tap][digit]),
        .two      (active_two[tap][digit]),
        .negative (active_negative[tap][digit]),
        .product  (partial[tap][digit])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Addend rows
  // ---------------------------------------------------------------------------

  // Each partial product carries its sign as an inverted top bit plus constant
  // ones above it, so no row is sign-extended. The constant left over per tap
  // (-2^26) sits in bits 28:26 of the top-digit row. The +1 of a negative digit
  // goes below the next digit of the same tap.
  logic [ROWS-1:0][28:0] addends;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_addend
    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic [28:0] row;
      logic [13:0] body;
      logic        sign;

      assign body = partial[tap][digit][13:0];
      assign sign = partial[tap][digit][14];

      if (digit == 0) begin : g_first
        always_comb begin
          row       = '0;
          row[13:0] = body;
          row[14]   = sign;
          row[15]   = sign;
          row[16]   = ~sign;
        end
      end else begin : g_next
        logic previous_negative;

        assign previous_negative = active_negative[tap][digit-1];

        always_comb begin
          row                  = '0;
          row[2*digit-2]       = previous_negative;
          row[2*digit +: 14]   = body;
          row[2*digit+14]      = ~sign;
          row[2*digit+15]      = 1'b1;
          if (digit == 5) begin
            row[28:26]         = 3'b111;
          end
        end
      end

      assign addends[6*tap+digit] = row;
    end
  end

  // Centre sample times 2^13, with the top-digit count below it
  logic [13:0] centre;
  logic        centre_sign;
  logic [28:0] centre_row;

  assign centre      = operands[14*CENTRE +: 14];
  assign centre_sign = centre[13];

  always_comb begin
    centre_row                    = '0;
    centre_row[10 +: COUNT_WIDTH] = active_count;
    centre_row[26:13]             = centre;
    centre_row[27]                = centre_sign;
    centre_row[28]                = centre_sign;
  end

  assign addends[ROWS-1] = centre_row;

  // ---------------------------------------------------------------------------
  // Stage 3: carry-save
  // ---------------------------------------------------------------------------

  logic [28:0] tree_sum;
  logic [28:0] tree_carry;

  timc_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (29)
  ) u_tree (
    .rows  (addends),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic        product_clock;
  logic [28:0] product_sum;
  logic [28:0] product_carry;

  timc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum   <= tree_sum;
    product_carry <= tree_carry;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum
  // ---------------------------------------------------------------------------

  logic [28:0] total;
  logic        sticky;
  logic        sum_clock;
  logic [17:0] sum_kept;
  logic        round_up;

  timc_row_adder #(
    .WIDTH (29)
  ) u_adder (
    .a     (product_sum),
    .b     (product_carry),
    .total (total)
  );

  assign sticky = |total[9:0];

  timc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  // Ties to even
  always_ff @(posedge sum_clock) begin
    sum_kept <= total[28:11];
    round_up <= total[10] & (total[11] | sticky);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounded
  // ---------------------------------------------------------------------------

  logic [17:0] incremented;
  logic        overflow;
  logic [15:0] saturated;
  logic        rounded_clock;
  logic [15:0] rounded;

  assign incremented = sum_kept + 18'(round_up);
  assign overflow    = (incremented[17:15] != 3'b000) && (incremented[17:15] != 3'b111);
  assign saturated   = overflow ? {incremented[17], {15{~incremented[17]}}} : incremented[15:0];

  timc_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    rounded <= saturated;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: output register
  // ---------------------------------------------------------------------------

  logic output_clock;

  timc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    sample <= rounded;
  end

endmodule
