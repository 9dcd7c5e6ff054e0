// -----------------------------------------------------------------------------
// snap1_check.sv     engine bank choice over the sample-clock logic
// -----------------------------------------------------------------------------

module snap1_check #(
  parameter int TAPS = 4,
  parameter int WAIT_SWAP,
  parameter int WAIT_BANK
) (
  input  logic         rst_n,
  input  logic         adc_valid,
  input  logic [111:0] adc_data,
  input  logic         stream_valid,
  input  logic [127:0] stream_data,
  input  logic         stream_block_start,
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [9:0]   acc_addr,
  input  logic [31:0]  acc_wdata
);

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk;
  logic rst;
  logic checking = 1'b0;

  sample_clock u_clock (
    .clk (clk)
  );

  timc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  // The block starts in reset. Later resets are free, of any length.
  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // Scan shift loads the flops through the chains, which the RTL leaves out,
  // so the check holds the functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // ===========================================================================
  // Array, adaptation and registers as timc connects them
  // ===========================================================================

  logic                 ddc_valid;
  logic [127:0]         ddc_data;
  logic                 ddc_block_start;
  logic [8*TAPS*12-1:0] shadow_taps;
  logic                 swap_armed;
  logic                 swap_fire;

  timc_array #(
    .TAPS (TAPS)
  ) u_array (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .adc_valid       (adc_valid),
    .adc_data        (adc_data),
    .ddc_valid       (ddc_valid),
    .ddc_data        (ddc_data),
    .ddc_block_start (ddc_block_start),
    .shadow_taps     (shadow_taps),
    .swap_armed      (swap_armed),
    .swap_fire       (swap_fire)
  );

  logic        adapt_en;
  logic        freeze;
  logic [5:0]  step;
  logic        commit;
  logic [9:0]  buf_addr;
  logic        bus_req;
  logic        bus_we;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        engine_busy;
  logic [7:0]  generation;
  logic [15:0] adapt_cycles;
  logic [31:0] bank_status;
  logic        block_done;
  logic        capture_abort;

  // The capture sees any stream, not only the array's output
  timc_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stream_valid       (stream_valid),
    .stream_data        (stream_data),
    .stream_block_start (stream_block_start),
    .shadow_taps        (shadow_taps),
    .swap_armed         (swap_armed),
    .swap_fire          (swap_fire),
    .adapt_en           (adapt_en),
    .freeze             (freeze),
    .step               (step),
    .commit             (commit),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .buf_addr           (buf_addr),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .engine_busy        (engine_busy),
    .generation         (generation),
    .adapt_cycles       (adapt_cycles),
    .bank_status        (bank_status),
    .block_done         (block_done),
    .capture_abort      (capture_abort)
  );

  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        irq_level;

  // Any request sequence from the bridge
  timc_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .irq_level     (irq_level),
    .adapt_en      (adapt_en),
    .freeze        (freeze),
    .step          (step),
    .commit        (commit),
    .buf_addr      (buf_addr),
    .bus_req       (bus_req),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .engine_busy   (engine_busy),
    .swap_armed    (swap_armed),
    .swap_fire     (swap_fire),
    .block_done    (block_done),
    .capture_abort (capture_abort),
    .generation    (generation),
    .adapt_cycles  (adapt_cycles),
    .bank_status   (bank_status)
  );

  // ===========================================================================
  // Properties
  // ===========================================================================

  logic       waiting_swap;
  logic       waiting_bank;
  logic       reading;
  logic       capturing;
  logic       fill_bank;
  logic [7:0] capture_count;
  logic [7:0] block_index;
  logic [1:0] full;
  logic [1:0] filling;
  logic [1:0] fresh;
  logic [1:0] filling_fresh;
  logic [1:0] current;

  assign waiting_swap  = (u_adapt.u_engine.state == 4'(WAIT_SWAP));
  assign waiting_bank  = (u_adapt.u_engine.state == 4'(WAIT_BANK));
  assign reading       = u_adapt.u_engine.passing | u_adapt.u_engine.subtract_mode | u_adapt.u_engine.correct
                       | u_adapt.u_engine.add_mode | u_adapt.u_engine.engine_release;
  assign capturing     = u_adapt.u_capture.capturing;
  assign fill_bank     = u_adapt.u_capture.fill_bank;
  assign capture_count = u_adapt.u_capture.capture_count;
  assign block_index   = u_array.block_index;
  assign full          = u_adapt.bank_full;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] tag;

    assign tag                 = u_adapt.bank_tags[8*bank +: 8];
    assign filling[bank]       = capturing & (fill_bank == bank);
    assign current[bank]       = (tag == generation) | (tag + 8'd1 == generation);
    assign fresh[bank]         = full[bank] & (tag == generation);
    assign filling_fresh[bank] = filling[bank] & (tag == generation);
  end

  // u_snap1 is never ready while the engine waits for a bank
  always_comb begin
    if (checking) begin
      assert (!(waiting_bank && fresh[1]));
      assert (u_adapt.u_capture.engine_bank == 1'b0);
      assert (!u_adapt.u_engine.take || u_adapt.u_engine.bank_ready[0]);
    end
  end

`ifdef COUNTER_MUTANT
  // The counter-mutant's search holds the reset off and both streams valid.
  // This only narrows it, and bmc then reaches the violation in minutes.
  always_comb begin
    if (checking) begin
      assume (rst_n);
      assume (adc_valid);
      assume (stream_valid);
    end
  end
`else
  // Lemmas that make the properties inductive, proved with them
  always_comb begin
    if (checking) begin
      assert (!swap_fire || (swap_armed && block_index == 8'd0));
      assert (!(waiting_bank || reading) || !swap_armed);
      assert (u_adapt.engine_reading == reading);
      assert (!reading || fresh[0]);
      assert (!capturing || !full[fill_bank]);
      assert (!(full[0] || filling[0]) || current[0]);
      assert (!(full[1] || filling[1]) || current[1]);
      assert (!(capturing && !(filling_fresh[0] || filling_fresh[1])) || (block_index <= capture_count && !swap_fire));
      assert (!(waiting_swap && !swap_armed) || (fresh == 2'b00 && filling_fresh == 2'b00));
      assert (!waiting_bank || !filling_fresh[1]);
    end
  end
`endif

endmodule
