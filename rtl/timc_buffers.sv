// -----------------------------------------------------------------------------
// timc_buffers.sv     snapshot, error and regressor SRAMs with their ports
// -----------------------------------------------------------------------------

module timc_buffers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_write,
  input  logic         capture_bank,
  input  logic [7:0]   capture_word,
  input  logic [127:0] stream_data,
  input  logic         snap_read,
  input  logic [7:0]   snap_word,
  input  logic [2:0]   snap_lane,
  input  logic         snap_lane_valid,
  input  logic         buffer_read,
  input  logic         buffer_read_regressor,
  input  logic [7:0]   buffer_word,
  input  logic [2:0]   buffer_lane,
  input  logic         buffer_lane_valid,
  input  logic         sample_enable,
  input  logic         source_from_snap,
  input  logic         result_write,
  input  logic [2:0]   result_lane,
  input  logic [15:0]  result_data,
  input  logic         buffer_write,
  input  logic         buffer_write_regressor,
  input  logic [7:0]   buffer_write_word,
  input  logic         port_read,
  input  logic [1:0]   port_pair,
  input  logic [9:0]   buf_addr,
  output logic [15:0]  snap_sample,
  output logic [15:0]  source_sample,
  output logic         port_done,
  output logic [31:0]  port_data
);

  localparam int SNAP0     = 0;
  localparam int SNAP1     = 1;
  localparam int ERROR     = 2;
  localparam int REGRESSOR = 3;

  logic [3:0]         engine_use;
  logic [3:0]         capture_use;
  logic [3:0]         port_use;
  logic [3:0]         access;
  logic [3:0]         write_enable;
  logic [3:0][7:0]    address;
  logic [3:0]         sram_ce;
  logic [3:0]         sram_we;
  logic [3:0][7:0]    sram_address;
  logic [4*128-1:0]   sram_rdata;

  logic               capture_clk;
  logic [127:0]       capture_data;
  logic [7:0][15:0]   result_word;

  logic               snap_fetch;
  logic               snap_arrive;
  logic               snap_word_clk;
  logic [127:0]       snap_register;
  logic               buffer_fetch;
  logic               buffer_arrive;
  logic               buffer_word_clk;
  logic [127:0]       buffer_register;
  logic [15:0]        snap_lane_sample;
  logic [15:0]        buffer_lane_sample;
  logic               sample_clk;

  logic               port_waiting;
  logic               port_issue;
  logic               port_fetch;
  logic [1:0]         port_target;
  logic [1:0]         port_lane_pair;
  logic               pair_clk;

  // ===========================================================================
  // Requests per SRAM
  // ===========================================================================

  assign capture_use[SNAP0]     = capture_write & ~capture_bank;
  assign capture_use[SNAP1]     = capture_write & capture_bank;
  assign capture_use[ERROR]     = 1'b0;
  assign capture_use[REGRESSOR] = 1'b0;

  assign engine_use[SNAP0]      = snap_read;
  assign engine_use[SNAP1]      = 1'b0;
  assign engine_use[ERROR]      = (buffer_read & ~buffer_read_regressor) | (buffer_write & ~buffer_write_regressor);
  assign engine_use[REGRESSOR]  = (buffer_read & buffer_read_regressor) | (buffer_write & buffer_write_regressor);

  assign write_enable[SNAP0]     = capture_use[SNAP0];
  assign write_enable[SNAP1]     = capture_use[SNAP1];
  assign write_enable[ERROR]     = buffer_write & ~buffer_write_regressor;
  assign write_enable[REGRESSOR] = buffer_write & buffer_write_regressor;

  assign address[SNAP0]     = capture_use[SNAP0] ? capture_word : (engine_use[SNAP0] ? snap_word : buf_addr[7:0]);
  assign address[SNAP1]     = capture_use[SNAP1] ? capture_word : buf_addr[7:0];
  assign address[ERROR]     = write_enable[ERROR] ? buffer_write_word : (engine_use[ERROR] ? buffer_word : buf_addr[7:0]);
  assign address[REGRESSOR] = write_enable[REGRESSOR] ? buffer_write_word : (engine_use[REGRESSOR] ? buffer_word : buf_addr[7:0]);

  // A register read takes a cycle that neither the capture nor the engine claims
  assign port_target = buf_addr[9:8];
  assign port_issue  = port_waiting & ~capture_use[port_target] & ~engine_use[port_target];

  for (genvar sram = 0; sram < 4; sram++) begin : g_port
    logic request;
    logic interface_clk;

    assign port_use[sram] = port_issue & (port_target == sram);
    assign request        = capture_use[sram] | engine_use[sram] | port_use[sram];
    assign access[sram]   = request;

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[sram] <= 1'b0;
      end else begin
        sram_ce[sram] <= access[sram];
      end
    end

    timc_clock_gate u_gate (
      .clk         (clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (interface_clk)
    );

    always_ff @(posedge interface_clk) begin
      sram_we[sram]      <= write_enable[sram];
      sram_address[sram] <= address[sram];
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================

  timc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_write),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= stream_data;
  end

  // The word is written from this register in the cycle after its last lane arrives
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    logic        lane_enable;
    logic        lane_clk;
    logic [15:0] value;

    assign lane_enable = result_write & (result_lane == lane);

    timc_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= result_data;
    end

    assign result_word[lane] = value;
  end

  // ===========================================================================
  // SRAMs
  // ===========================================================================

  timc_sram u_snap0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[SNAP0]),
    .we      (sram_we[SNAP0]),
    .addr    (sram_address[SNAP0]),
    .wdata   (capture_data),
    .rdata   (sram_rdata[128*SNAP0 +: 128])
  );

  timc_sram u_snap1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[SNAP1]),
    .we      (sram_we[SNAP1]),
    .addr    (sram_address[SNAP1]),
    .wdata   (capture_data),
    .rdata   (sram_rdata[128*SNAP1 +: 128])
  );

  timc_sram u_error (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[ERROR]),
    .we      (sram_we[ERROR]),
    .addr    (sram_address[ERROR]),
    .wdata   (result_word),
    .rdata   (sram_rdata[128*ERROR +: 128])
  );

  timc_sram u_regressor (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[REGRESSOR]),
    .we      (sram_we[REGRESSOR]),
    .addr    (sram_address[REGRESSOR]),
    .wdata   (result_word),
    .rdata   (sram_rdata[128*REGRESSOR +: 128])
  );

  // ===========================================================================
  // Engine read words
  // ===========================================================================

  // Read data is valid only in the cycle after the access, so it is taken then
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_fetch    <= 1'b0;
      snap_arrive   <= 1'b0;
      buffer_fetch  <= 1'b0;
      buffer_arrive <= 1'b0;
    end else begin
      snap_fetch    <= snap_read;
      snap_arrive   <= snap_fetch;
      buffer_fetch  <= buffer_read;
      buffer_arrive <= buffer_fetch;
    end
  end

  timc_clock_gate u_snap_word_gate (
    .clk         (clk),
    .enable      (snap_arrive),
    .test_enable (scan_en),
    .gated_clk   (snap_word_clk)
  );

  always_ff @(posedge snap_word_clk) begin
    snap_register <= sram_rdata[128*SNAP0 +: 128];
  end

  timc_clock_gate u_buffer_word_gate (
    .clk         (clk),
    .enable      (buffer_arrive),
    .test_enable (scan_en),
    .gated_clk   (buffer_word_clk)
  );

  always_ff @(posedge buffer_word_clk) begin
    buffer_register <= buffer_read_regressor ? sram_rdata[128*REGRESSOR +: 128] : sram_rdata[128*ERROR +: 128];
  end

  assign snap_lane_sample   = snap_lane_valid ? snap_register[16*snap_lane +: 16] : 16'd0;
  assign buffer_lane_sample = buffer_lane_valid ? buffer_register[16*buffer_lane +: 16] : 16'd0;

  // The selected lanes are registered, with the filter source chosen ahead of
  // its register, because the read-data registers sit at the SRAMs in the
  // corners and are too far from the filter for one cycle
  timc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    snap_sample   <= snap_lane_sample;
    source_sample <= source_from_snap ? snap_lane_sample : buffer_lane_sample;
  end

  // ===========================================================================
  // Register port reads
  // ===========================================================================

  // A reset drops a waiting read, and the bridge issues it again
  always_ff @(posedge clk) begin
    if (rst) begin
      port_waiting <= 1'b0;
      port_fetch   <= 1'b0;
      port_done    <= 1'b0;
    end else begin
      port_waiting <= port_read | (port_waiting & ~port_issue);
      port_fetch   <= port_issue;
      port_done    <= port_fetch;
    end
  end

  timc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (port_read),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    port_lane_pair <= port_pair;
  end

  assign port_data = sram_rdata[128*port_target + 32*port_lane_pair +: 32];

endmodule
