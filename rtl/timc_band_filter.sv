// -----------------------------------------------------------------------------
// timc_band_filter.sv     15-tap band-edge filter, one output a cycle
// -----------------------------------------------------------------------------

module timc_band_filter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] source,
  output logic [15:0] result
);

  localparam int WIDTH = 26;

  logic               filter_clk;
  logic [13:0][15:0]  window;
  logic [14:0][15:0]  taps;
  logic [15:0]        center;
  logic [WIDTH-1:0]   center_wide;
  logic [7:1][WIDTH-1:0] pair_wide;
  logic [24:0][WIDTH-1:0] terms;
  logic [WIDTH-1:0]   tree_sum;
  logic [WIDTH-1:0]   tree_carry;
  logic [WIDTH-1:0]   row_sum;
  logic [WIDTH-1:0]   row_carry;
  logic [WIDTH-1:0]   total;

  timc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Window and symmetric pairs
  // taps[i] is s[n + 7 - i] for the output n that this cycle's pairs belong to
  assign taps = {window, source};

  always_ff @(posedge filter_clk) begin
    window <= {window[12:0], source};
    center <= taps[7];
  end

  assign center_wide = {{(WIDTH-16){center[15]}}, center};

  for (genvar j = 1; j <= 7; j++) begin : g_pair
    logic [16:0] pair;

    always_ff @(posedge filter_clk) begin
      pair <= {taps[7-j][15], taps[7-j]} + {taps[7+j][15], taps[7+j]};
    end

    assign pair_wide[j] = {{(WIDTH-17){pair[16]}}, pair};
  end

  // Coefficients as signed shifts
  // A negative term is the inverted pair, and its +1 goes into the constant row.

  // h[0] = 166 = 128 + 32 + 4 + 2
  assign terms[0]  = center_wide << 7;
  assign terms[1]  = center_wide << 5;
  assign terms[2]  = center_wide << 2;
  assign terms[3]  = center_wide << 1;

  // h[1] = -154 = -128 - 32 + 8 - 2
  assign terms[4]  = ~pair_wide[1] << 7;
  assign terms[5]  = ~pair_wide[1] << 5;
  assign terms[6]  = pair_wide[1] << 3;
  assign terms[7]  = ~pair_wide[1] << 1;

  // h[2] = 124 = 128 - 4
  assign terms[8]  = pair_wide[2] << 7;
  assign terms[9]  = ~pair_wide[2] << 2;

  // h[3] = -83 = -64 - 16 - 4 + 1
  assign terms[10] = ~pair_wide[3] << 6;
  assign terms[11] = ~pair_wide[3] << 4;
  assign terms[12] = ~pair_wide[3] << 2;
  assign terms[13] = pair_wide[3];

  // h[4] = 43 = 32 + 8 + 2 + 1
  assign terms[14] = pair_wide[4] << 5;
  assign terms[15] = pair_wide[4] << 3;
  assign terms[16] = pair_wide[4] << 1;
  assign terms[17] = pair_wide[4];

  // h[5] = -13 = -16 + 4 - 1
  assign terms[18] = ~pair_wide[5] << 4;
  assign terms[19] = pair_wide[5] << 2;
  assign terms[20] = ~pair_wide[5];

  // h[6] = -3 = -4 + 1
  assign terms[21] = ~pair_wide[6] << 2;
  assign terms[22] = pair_wide[6];

  // h[7] = 8
  assign terms[23] = pair_wide[7] << 3;

  // Rounding 512, plus 128 + 32 + 2 + 4 + 64 + 16 + 4 + 16 + 1 + 4 for the inverted terms
  assign terms[24] = WIDTH'(783);

  timc_carry_save #(
    .ROWS  (25),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge filter_clk) begin
    row_sum   <= tree_sum;
    row_carry <= tree_carry;
  end

  // Final add and scaling
  // Saturation is left out because the sum of |h| is 1022, which keeps the scaled result within 16 bits.
  assign total  = row_sum + row_carry;
  assign result = total[25:10];

endmodule
