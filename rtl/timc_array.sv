// -----------------------------------------------------------------------------
// timc_array.sv     cross-channel correction array of eight phases
// -----------------------------------------------------------------------------

module timc_array #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 adc_valid,
  input  logic [111:0]         adc_data,
  output logic                 ddc_valid,
  output logic [127:0]         ddc_data,
  output logic                 ddc_block_start,
  input  logic [8*TAPS*12-1:0] shadow_taps,
  input  logic                 swap_armed,
  output logic                 swap_fire
);

  // Neighbours before phase 0 and after phase 7
  localparam int TAIL = TAPS / 2;
  localparam int HEAD = TAPS - 1 - TAIL;

  // ---------------------------------------------------------------------------
  // Stage 1: input register
  // ---------------------------------------------------------------------------

  // The input register loads while adc_valid or its own valid bit is high, so
  // that random data on invalid cycles does not toggle the array, and the
  // valid bit still clears after the last vector and at a reset. The valid bit
  // shares the gate, so that it is clocked with the data beside the converter
  // pins. adc_valid reaches the gate about 300 ps ahead of its clock edge.
  logic         input_enable;
  logic         input_clock;
  logic [111:0] stage1_data;
  logic         stage1_valid;

  assign input_enable = adc_valid | stage1_valid | rst;

  timc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    stage1_data <= adc_data;
  end

  always_ff @(posedge input_clock) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= adc_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Block index and tap swap
  // ---------------------------------------------------------------------------

  logic       index_enable;
  logic       index_clock;
  logic [7:0] block_index;
  logic       swap_request;

  assign index_enable = stage1_valid | rst;

  timc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock) begin
    if (rst) begin
      block_index <= '0;
    end else begin
      block_index <= block_index + 8'd1;
    end
  end

  // Taps change after the last vector of a block, as it leaves the window
  assign swap_request = stage1_valid & (block_index == 8'd255) & swap_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_fire <= 1'b0;
    end else begin
      swap_fire <= swap_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and block start through the pipeline
  // ---------------------------------------------------------------------------

  logic window_valid;
  logic product_valid;
  logic sum_valid;
  logic rounded_valid;
  logic window_start;
  logic product_start;
  logic sum_start;
  logic rounded_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid    <= 1'b0;
      product_valid   <= 1'b0;
      sum_valid       <= 1'b0;
      rounded_valid   <= 1'b0;
      ddc_valid       <= 1'b0;
      window_start    <= 1'b0;
      product_start   <= 1'b0;
      sum_start       <= 1'b0;
      rounded_start   <= 1'b0;
      ddc_block_start <= 1'b0;
    end else begin
      window_valid    <= stage1_valid;
      product_valid   <= window_valid;
      sum_valid       <= product_valid;
      rounded_valid   <= sum_valid;
      ddc_valid       <= rounded_valid;
      window_start    <= stage1_valid & (block_index == 8'd0);
      product_start   <= window_start;
      sum_start       <= product_start;
      rounded_start   <= sum_start;
      ddc_block_start <= rounded_start;
    end
  end

  // The output register also holds at a reset, so that a vector lost in the
  // pipeline never shows on ddc_data.
  logic output_enable;

  assign output_enable = rounded_valid & ~rst;

  // ---------------------------------------------------------------------------
  // Stage 2: window
  // ---------------------------------------------------------------------------

  logic               window_clock;
  logic [111:0]       window_data;
  logic [14*TAIL-1:0] tail_data;

  timc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // The tail is cleared when the cycle before the new vector was not valid, so
  // it needs no valid bit of its own in stage 3.
  always_ff @(posedge window_clock) begin
    window_data <= stage1_data;
    tail_data   <= window_valid ? window_data[112-14*TAIL +: 14*TAIL] : '0;
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // Sample i of the neighbourhood is phase i-TAIL of the window. Window samples
  // need no isolation, because they only change on a valid vector and stage 3
  // only loads while the window is valid.
  logic [14*(TAPS+7)-1:0] neighbourhood;

  assign neighbourhood[14*TAIL-1:0]    = tail_data;
  assign neighbourhood[14*TAIL +: 112] = window_data;

  if (HEAD > 0) begin : g_head
    assign neighbourhood[14*(TAIL+8) +: 14*HEAD] = stage1_data[14*HEAD-1:0] & {14*HEAD{stage1_valid}};
  end

  // ---------------------------------------------------------------------------
  // Phase rows
  // ---------------------------------------------------------------------------

  timc_row #(
    .TAPS (TAPS)
  ) u_row0 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*0 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*0 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*0 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*1 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*1 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*1 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row2 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*2 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*2 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*2 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row3 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*3 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*3 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*3 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row4 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*4 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*4 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*4 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row5 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*5 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*5 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*5 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row6 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*6 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*6 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*6 +: 16])
  );

  timc_row #(
    .TAPS (TAPS)
  ) u_row7 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .operands      (neighbourhood[14*7 +: 14*TAPS]),
    .operand_valid (window_valid),
    .product_valid (product_valid),
    .sum_valid     (sum_valid),
    .output_enable (output_enable),
    .shadow_taps   (shadow_taps[12*TAPS*7 +: 12*TAPS]),
    .swap_request  (swap_request),
    .sample        (ddc_data[16*7 +: 16])
  );

endmodule
