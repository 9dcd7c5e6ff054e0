// -----------------------------------------------------------------------------
// timc_bridge_cfg.sv     register bridge, configuration clock side
// -----------------------------------------------------------------------------

module timc_bridge_cfg (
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

  output logic        request_level,
  output logic        flush_level,
  output logic        held_we,
  output logic [9:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_level,
  input  logic        flush_echo,
  input  logic [31:0] response_data,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    BUSY        = 3'd1,
    ACKNOWLEDGE = 3'd2,
    WAIT        = 3'd3,
    FLUSH       = 3'd4
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Synchronizers from the sample clock
  // ---------------------------------------------------------------------------

  logic acknowledge_seen;
  logic flush_seen;
  logic irq_seen;

  timc_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  timc_sync u_flush_sync (
    .clk (cfg_clk),
    .d   (flush_echo),
    .q   (flush_seen)
  );

  timc_sync u_irq_sync (
    .clk (cfg_clk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic accept;
  logic respond;

  assign accept  = (state == IDLE) & reg_req & ~acknowledge_seen & ~clk_rst_on_cfg & ~cfg_rst;
  assign respond = (state == BUSY) & acknowledge_seen & ~clk_rst_on_cfg & ~cfg_rst;

  // A reset cuts the request level off while clk may be stopped or slow, so
  // the clk side can still hold the request in its synchronizer or copy.
  // The flush level then makes a round trip through the clk side, which
  // returns it only once all of these are low, and the next request waits
  // for it. Otherwise the clk side would take that request for the old one.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state         <= FLUSH;
      request_level <= 1'b0;
      flush_level   <= 1'b1;
      reg_ack       <= 1'b0;
    end else begin
      reg_ack <= respond;
      case (state)
        IDLE: begin
          if (accept) begin
            state         <= BUSY;
            request_level <= 1'b1;
          end
        end
        BUSY: begin
          if (respond) begin
            state         <= ACKNOWLEDGE;
            request_level <= 1'b0;
          end
        end
        ACKNOWLEDGE: begin
          state <= WAIT;
        end
        FLUSH: begin
          if (flush_seen) begin
            state       <= WAIT;
            flush_level <= 1'b0;
          end
        end
        default: begin
          if (~acknowledge_seen & ~flush_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held request fields
  // ---------------------------------------------------------------------------

  // No reset: they load only at an accept, when the clk side holds no request,
  // and the clk side copies them two clk edges after the request level rises
  logic held_clock;

  timc_clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // response_data has been stable since the acknowledge level rose, two
  // cfg_clk edges before respond.
  logic read_data_clock;

  timc_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    reg_rdata <= held_we ? 32'b0 : response_data;
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
