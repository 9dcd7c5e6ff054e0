// -----------------------------------------------------------------------------
// timc_adapt_bus.sv     register access to taps, accumulators and buffers
// -----------------------------------------------------------------------------

module timc_adapt_bus #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 bus_req,
  input  logic                 bus_we,
  input  logic [9:0]           bus_addr,
  input  logic [31:0]          bus_wdata,
  input  logic [8*TAPS*24-1:0] masters,
  input  logic [8*TAPS*12-1:0] shadow_taps,
  input  logic [8*TAPS*40-1:0] accumulators,
  input  logic                 port_done,
  input  logic [31:0]          port_data,
  output logic                 master_write,
  output logic [2:0]           master_phase,
  output logic [1:0]           master_tap,
  output logic [23:0]          master_data,
  output logic                 port_read,
  output logic [1:0]           port_pair,
  output logic                 bus_ack,
  output logic [31:0]          bus_rdata
);

  localparam logic [7:0] BUF_DATA_WORD = 8'h04;
  localparam logic [4:0] MASTER_BLOCK  = 5'h02;
  localparam logic [4:0] SHADOW_BLOCK  = 5'h03;
  localparam logic [4:0] ACC_LO_BLOCK  = 5'h04;
  localparam logic [4:0] ACC_HI_BLOCK  = 5'h05;

  logic [4:0]                 index;
  logic [23:0]                master_value;
  logic [11:0]                shadow_value;
  logic [39:0]                accumulator_value;
  logic                       index_valid;
  logic                       buffer_access;
  logic                       register_response;
  logic [31:0]                register_value;
  logic                       response_clk;

  // Index i = 4p + k
  assign master_phase  = bus_addr[4:2];
  assign master_tap    = bus_addr[1:0];
  assign master_data   = bus_wdata[23:0];
  assign index_valid   = {1'b0, bus_addr[1:0]} < 3'(TAPS);

  assign buffer_access     = bus_req & ~rst & ~bus_we & (bus_addr[9:2] == BUF_DATA_WORD);
  assign register_response = bus_req & ~rst & ~buffer_access;
  assign master_write      = bus_req & ~rst & bus_we & (bus_addr[9:5] == MASTER_BLOCK) & index_valid;
  assign port_read         = buffer_access;
  assign port_pair         = bus_addr[1:0];

  // ===========================================================================
  // Read data
  // ===========================================================================

  assign index             = 5'(master_phase * TAPS + master_tap);
  assign master_value      = masters[24*index +: 24];
  assign shadow_value      = shadow_taps[12*index +: 12];
  assign accumulator_value = accumulators[40*index +: 40];

  always_comb begin
    register_value = '0;
    if (!bus_we && index_valid) begin
      case (bus_addr[9:5])
        MASTER_BLOCK: begin
          register_value = {{8{master_value[23]}}, master_value};
        end
        SHADOW_BLOCK: begin
          register_value = {{20{shadow_value[11]}}, shadow_value};
        end
        ACC_LO_BLOCK: begin
          register_value = accumulator_value[31:0];
        end
        ACC_HI_BLOCK: begin
          register_value = {{24{accumulator_value[39]}}, accumulator_value[39:32]};
        end
        default: begin
          register_value = '0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Acknowledge
  // ===========================================================================

  // A write takes effect at the edge that also raises the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= register_response | port_done;
    end
  end

  timc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (register_response | port_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    bus_rdata <= port_done ? port_data : register_value;
  end

endmodule
