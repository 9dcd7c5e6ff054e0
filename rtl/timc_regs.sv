// -----------------------------------------------------------------------------
// timc_regs.sv     control and status registers on the sample clock
// -----------------------------------------------------------------------------

module timc_regs #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic        irq_level,

  output logic        adapt_en,
  output logic        freeze,
  output logic [5:0]  step,
  output logic        commit,
  output logic [9:0]  buf_addr,

  output logic        bus_req,
  output logic        bus_we,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,

  input  logic        engine_busy,
  input  logic        swap_armed,
  input  logic        swap_fire,
  input  logic        block_done,
  input  logic        capture_abort,
  input  logic [7:0]  generation,
  input  logic [15:0] adapt_cycles,
  input  logic [31:0] bank_status
);

  localparam logic [9:0]  ADDRESS_ID           = 10'h000;
  localparam logic [9:0]  ADDRESS_TAPS         = 10'h001;
  localparam logic [9:0]  ADDRESS_CTRL         = 10'h002;
  localparam logic [9:0]  ADDRESS_STEP         = 10'h003;
  localparam logic [9:0]  ADDRESS_STATUS       = 10'h004;
  localparam logic [9:0]  ADDRESS_IRQ_MASK     = 10'h005;
  localparam logic [9:0]  ADDRESS_GENERATION   = 10'h006;
  localparam logic [9:0]  ADDRESS_ADAPT_CYCLES = 10'h007;
  localparam logic [9:0]  ADDRESS_COMMAND      = 10'h008;
  localparam logic [9:0]  ADDRESS_BUF_ADDR     = 10'h009;
  localparam logic [9:0]  ADDRESS_BANK_STATUS  = 10'h00A;

  localparam logic [31:0] ID_VALUE             = 32'h7469_6D63;

  logic [3:0] irq_mask;
  logic [3:0] status_sticky;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic select_ctrl;
  logic select_step;
  logic select_status;
  logic select_irq_mask;
  logic select_command;
  logic select_buf_addr;
  logic select_buffer_data;
  logic select_tap_window;
  logic select_master;
  logic tap_exists;

  assign select_ctrl        = (acc_addr == ADDRESS_CTRL);
  assign select_step        = (acc_addr == ADDRESS_STEP);
  assign select_status      = (acc_addr == ADDRESS_STATUS);
  assign select_irq_mask    = (acc_addr == ADDRESS_IRQ_MASK);
  assign select_command     = (acc_addr == ADDRESS_COMMAND);
  assign select_buf_addr    = (acc_addr == ADDRESS_BUF_ADDR);

  // BUF_DATA0..3 at 0x010 to 0x013
  assign select_buffer_data = (acc_addr[9:2] == 8'h04);

  // MASTER, SHADOW, ACC_LO and ACC_HI at 0x040 to 0x0BF
  assign select_tap_window  = (acc_addr[9:8] == 2'b00) & (acc_addr[7:6] != 2'b00) & (acc_addr[7:6] != 2'b11);
  assign select_master      = (acc_addr[9:5] == 5'b00010);

  // Index 4p + k, with k in the low two bits
  assign tap_exists         = ({1'b0, acc_addr[1:0]} < 3'(TAPS));

  // ---------------------------------------------------------------------------
  // Tap write policy and forwarding
  // ---------------------------------------------------------------------------

  logic taps_locked;
  logic master_write;
  logic commit_write;
  logic refused;
  logic forward_read;
  logic forward;

  assign taps_locked  = adapt_en | engine_busy;
  assign master_write = acc_we & select_master & tap_exists;
  assign commit_write = acc_we & select_command & acc_wdata[0];
  assign refused      = acc_req & (master_write | commit_write) & taps_locked;

  // Writes to read-only addresses and taps beyond TAPS are answered here
  assign forward_read = ~acc_we & (select_buffer_data | (select_tap_window & tap_exists));
  assign forward      = forward_read | (master_write & ~taps_locked);

  assign bus_req      = acc_req & forward;
  assign bus_we       = acc_we;
  assign bus_addr     = acc_addr;
  assign bus_wdata    = acc_wdata;
  assign commit       = acc_req & commit_write & ~taps_locked;

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  // A local access is acknowledged in its own cycle, so the write and its
  // acknowledge land on the same edge and no reset can come between them.
  logic        local_ack;
  logic [31:0] local_rdata;

  assign local_ack = acc_req & ~forward;
  assign acc_ack   = local_ack | bus_ack;
  assign acc_rdata = bus_ack ? bus_rdata : local_rdata;

  always_comb begin
    case (acc_addr)
      ADDRESS_ID:           local_rdata = ID_VALUE;
      ADDRESS_TAPS:         local_rdata = 32'(TAPS);
      ADDRESS_CTRL:         local_rdata = {30'b0, freeze, adapt_en};
      ADDRESS_STEP:         local_rdata = {26'b0, step};
      ADDRESS_STATUS:       local_rdata = {20'b0, status_sticky, 6'b0, swap_armed, engine_busy};
      ADDRESS_IRQ_MASK:     local_rdata = {20'b0, irq_mask, 8'b0};
      ADDRESS_GENERATION:   local_rdata = {24'b0, generation};
      ADDRESS_ADAPT_CYCLES: local_rdata = {16'b0, adapt_cycles};
      ADDRESS_BUF_ADDR:     local_rdata = {22'b0, buf_addr};
      ADDRESS_BANK_STATUS:  local_rdata = bank_status;
      default:              local_rdata = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic write_ctrl;
  logic write_step;
  logic write_irq_mask;
  logic write_buf_addr;
  logic control_enable;
  logic control_clock;

  assign write_ctrl     = acc_req & acc_we & select_ctrl;
  assign write_step     = acc_req & acc_we & select_step;
  assign write_irq_mask = acc_req & acc_we & select_irq_mask;
  assign write_buf_addr = acc_req & acc_we & select_buf_addr;
  assign control_enable = write_ctrl | write_step | write_irq_mask | write_buf_addr | rst;

  timc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      adapt_en <= 1'b0;
      freeze   <= 1'b0;
      step     <= '0;
      irq_mask <= '0;
      buf_addr <= '0;
    end else begin
      if (write_ctrl) begin
        adapt_en <= acc_wdata[0];
        freeze   <= acc_wdata[1];
      end
      if (write_step) begin
        step <= acc_wdata[5:0];
      end
      if (write_irq_mask) begin
        irq_mask <= acc_wdata[11:8];
      end
      if (write_buf_addr) begin
        buf_addr <= acc_wdata[9:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Sticky bits in STATUS[11:8] order
  logic       write_status;
  logic [3:0] status_events;
  logic [3:0] status_clear;
  logic       status_enable;
  logic       status_clock;

  assign write_status  = acc_req & acc_we & select_status;
  assign status_events = {capture_abort, refused, swap_fire, block_done};
  assign status_clear  = write_status ? acc_wdata[11:8] : 4'b0;
  assign status_enable = write_status | (|status_events) | rst;

  timc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge status_clock) begin
    if (rst) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(status_sticky & irq_mask);
    end
  end

endmodule
