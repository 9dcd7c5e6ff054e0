// -----------------------------------------------------------------------------
// timc_bridge.sv     register bridge from cfg_clk to clk
// -----------------------------------------------------------------------------

module timc_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk_rst_on_cfg,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  output logic        acc_req,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  input  logic        irq_level
);

  logic        request_level;
  logic        flush_level;
  logic        flush_echo;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_level;
  logic [31:0] response_data;

  timc_bridge_cfg u_cfg_side (
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .clk_rst_on_cfg    (clk_rst_on_cfg),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .irq               (irq),
    .request_level     (request_level),
    .flush_level       (flush_level),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .flush_echo        (flush_echo),
    .response_data     (response_data),
    .irq_level         (irq_level)
  );

  timc_bridge_clk u_clk_side (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .flush_level       (flush_level),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .flush_echo        (flush_echo),
    .response_data     (response_data),
    .acc_req           (acc_req),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_ack           (acc_ack),
    .acc_rdata         (acc_rdata)
  );

endmodule
