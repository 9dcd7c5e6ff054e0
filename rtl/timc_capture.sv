// -----------------------------------------------------------------------------
// timc_capture.sv     snapshot capture and bank states
// -----------------------------------------------------------------------------

module timc_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stream_valid,
  input  logic        stream_block_start,
  input  logic        adapt_en,
  input  logic        freeze,
  input  logic [7:0]  generation,
  input  logic        swap_fire,
  input  logic        engine_reading,
  input  logic        engine_bank,
  input  logic        engine_release,
  output logic        capture_write,
  output logic        capture_bank,
  output logic [7:0]  capture_word,
  output logic [1:0]  bank_full,
  output logic [1:0]  bank_filling,
  output logic [1:0]  bank_read,
  output logic [15:0] bank_tags,
  output logic [15:0] engine_timer,
  output logic        capture_abort
);

  logic             control_clk;
  logic             capturing;
  logic             fill_bank;
  logic [7:0]       capture_count;
  logic [1:0]       available;
  logic             start;
  logic             start_bank;
  logic             proceed;
  logic             complete;
  logic             gap;
  logic [31:0]      bank_timer;

  // ===========================================================================
  // Capture control
  // ===========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_available
    assign bank_filling[bank] = capturing & (fill_bank == bank);
    assign bank_read[bank]    = engine_reading & (engine_bank == bank);
    assign available[bank]    = ~bank_read[bank] & (~bank_full[bank] | (bank_tags[8*bank +: 8] != generation));
  end

  assign start      = stream_valid & stream_block_start & adapt_en & ~freeze & ~capturing & (|available);
  assign start_bank = ~available[0];
  assign proceed    = capturing & adapt_en & stream_valid;
  assign complete   = proceed & (capture_count == 8'd255);

  // A missing vector aborts with a flag, a cleared ADAPT_EN abandons without one
  assign gap = capturing & adapt_en & ~stream_valid;

  assign capture_write = start | proceed;
  assign capture_bank  = capturing ? fill_bank : start_bank;
  assign capture_word  = capture_count;

  timc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | start | capturing),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      capturing     <= 1'b0;
      fill_bank     <= 1'b0;
      capture_count <= 8'd0;
    end else if (start) begin
      capturing     <= 1'b1;
      fill_bank     <= start_bank;
      capture_count <= 8'd1;
    end else if (complete) begin
      capturing     <= 1'b0;
      capture_count <= 8'd0;
    end else if (proceed) begin
      capture_count <= capture_count + 8'd1;
    end else begin
      capturing     <= 1'b0;
      capture_count <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_abort <= 1'b0;
    end else begin
      capture_abort <= gap;
    end
  end

  // ===========================================================================
  // Bank states
  // ===========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic begin_fill;
    logic end_fill;
    logic release_bank;
    logic free_stale;
    logic        state_clk;
    logic        timer_run;
    logic        timer_clk;
    logic        full;
    logic [7:0]  tag;
    logic [15:0] timer;

    assign begin_fill   = start & (start_bank == bank);
    assign end_fill     = complete & (fill_bank == bank);
    assign release_bank = engine_release & (engine_bank == bank);

    // A full bank is available only when its tag is stale, so the swap that
    // follows the one that made it stale frees it before the tag can wrap
    assign free_stale   = swap_fire & full & available[bank];

    timc_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst | begin_fill | end_fill | release_bank | free_stale),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        full <= 1'b0;
        tag  <= 8'd0;
      end else if (begin_fill) begin
        full <= 1'b0;
        tag  <= generation;
      end else begin
        full <= end_fill;
      end
    end

    assign bank_full[bank]        = full;
    assign bank_tags[8*bank +: 8] = tag;

    // Block timer, from the first capture write to the update that uses the bank
    assign timer_run = (bank_filling[bank] | full | bank_read[bank]) & (timer != 16'hffff);

    timc_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (begin_fill | timer_run),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (begin_fill) begin
        timer <= 16'd1;
      end else begin
        timer <= timer + 16'd1;
      end
    end

    assign bank_timer[16*bank +: 16] = timer;
  end

  assign engine_timer = bank_timer[16*engine_bank +: 16];

endmodule
