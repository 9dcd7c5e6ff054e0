// -----------------------------------------------------------------------------
// timc.sv     mismatch-correction filter bank, top level
// -----------------------------------------------------------------------------

module timc #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adc_valid,
  input  logic [111:0] adc_data,
  output logic         ddc_valid,
  output logic [127:0] ddc_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst;
  logic cfg_rst;
  logic clk_rst_on_cfg;

  timc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  timc_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  // The bridge's view of the sample clock reset
  timc_reset_sync u_clk_reset_on_cfg_sync (
    .clk      (cfg_clk),
    .rst_n_in (rst_n),
    .rst      (clk_rst_on_cfg)
  );

  // ---------------------------------------------------------------------------
  // Correction array
  // ---------------------------------------------------------------------------

  logic                 block_start;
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
    .ddc_block_start (block_start),
    .shadow_taps     (shadow_taps),
    .swap_armed      (swap_armed),
    .swap_fire       (swap_fire)
  );

  // ---------------------------------------------------------------------------
  // Adaptation
  // ---------------------------------------------------------------------------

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

  timc_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stream_valid       (ddc_valid),
    .stream_data        (ddc_data),
    .stream_block_start (block_start),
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

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        acc_req;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        irq_level;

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

  // ---------------------------------------------------------------------------
  // Register bridge
  // ---------------------------------------------------------------------------

  timc_bridge u_bridge (
    .clk            (clk),
    .rst            (rst),
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .clk_rst_on_cfg (clk_rst_on_cfg),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .irq            (irq),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .irq_level      (irq_level)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched in the layout, which drives scan_out from them
  assign scan_out = 8'b0;

endmodule
