// -----------------------------------------------------------------------------
// timc_bridge_clk.sv     register bridge, sample clock side
// -----------------------------------------------------------------------------

module timc_bridge_clk (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request_level,
  input  logic        flush_level,
  input  logic        held_we,
  input  logic [9:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        acknowledge_level,
  output logic        flush_echo,
  output logic [31:0] response_data,

  output logic        acc_req,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic pending;
  logic orphan;
  logic capture;

  timc_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // ---------------------------------------------------------------------------
  // Local copy of the held fields
  // ---------------------------------------------------------------------------

  // The held fields are stable while the request is seen high. They are copied
  // into this domain once per request, so that the crossing ends on these
  // flops and the register decode is timed within clk. Like the acknowledge
  // level, the copy flag follows the request and ignores rst.
  logic        copied;
  logic        copy_load;
  logic        copy_clock;
  logic        local_we;
  logic [9:0]  local_addr;
  logic [31:0] local_wdata;

  assign copy_load = request_seen & ~copied;

  always_ff @(posedge clk) begin
    copied <= request_seen;
  end

  timc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    local_we    <= held_we;
    local_addr  <= held_addr;
    local_wdata <= held_wdata;
  end

  assign acc_req   = request_seen & copied & ~pending & ~acknowledge_level & ~rst;
  assign acc_we    = local_we;
  assign acc_addr  = local_addr;
  assign acc_wdata = local_wdata;

  // ---------------------------------------------------------------------------
  // Outstanding access
  // ---------------------------------------------------------------------------

  // An access whose request falls before its acknowledge (cfg_rst cut it off)
  // is an orphan. Its late acknowledge is dropped, and no new access is issued
  // until it arrives, so a buffer read never answers the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      orphan  <= 1'b0;
    end else begin
      pending <= (pending | acc_req) & ~acc_ack;
      orphan  <= pending & ~acc_ack & (orphan | ~request_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Flush after a cfg_rst
  // ---------------------------------------------------------------------------

  // The flush level has one stage more than the request level, so when it
  // arrives the request level cut off with it has been seen low. It returns
  // only while the request, the copy flag and the acknowledge are all low.
  logic flush_synced;
  logic flush_seen;

  timc_sync u_flush_sync (
    .clk (clk),
    .d   (flush_level),
    .q   (flush_synced)
  );

  always_ff @(posedge clk) begin
    flush_seen <= flush_synced;
    if (~request_seen & ~copied & ~acknowledge_level) begin
      flush_echo <= flush_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  assign capture = acc_ack & request_seen & ~orphan;

  // rst must not clear the acknowledge level. The access is already performed,
  // and a cleared level would let it be issued again after the reset. The
  // level falls with the request instead.
  always_ff @(posedge clk) begin
    if (~request_seen) begin
      acknowledge_level <= 1'b0;
    end else if (capture) begin
      acknowledge_level <= 1'b1;
    end
  end

  logic response_clock;

  timc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= acc_rdata;
  end

endmodule
