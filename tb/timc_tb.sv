// -----------------------------------------------------------------------------
// timc_tb.sv     self-checking top-level testbench of timc
// -----------------------------------------------------------------------------

module timc_tb;

  import timc_model_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         adc_valid;
  logic [111:0] adc_data;
  logic         ddc_valid;
  logic [127:0] ddc_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  timc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .ddc_valid (ddc_valid),
    .ddc_data  (ddc_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int ADDR_ID           = 'h000;
  localparam int ADDR_TAPS         = 'h001;
  localparam int ADDR_CTRL         = 'h002;
  localparam int ADDR_STEP         = 'h003;
  localparam int ADDR_STATUS       = 'h004;
  localparam int ADDR_IRQ_MASK     = 'h005;
  localparam int ADDR_GENERATION   = 'h006;
  localparam int ADDR_ADAPT_CYCLES = 'h007;
  localparam int ADDR_COMMAND      = 'h008;
  localparam int ADDR_BUF_ADDR     = 'h009;
  localparam int ADDR_BANK_STATUS  = 'h00A;
  localparam int ADDR_BUF_DATA     = 'h010;
  localparam int ADDR_MASTER       = 'h040;
  localparam int ADDR_SHADOW       = 'h060;
  localparam int ADDR_ACC_LO       = 'h080;
  localparam int ADDR_ACC_HI       = 'h0A0;

  localparam int ID_VALUE          = 'h74696D63;

  localparam int CTRL_ADAPT_EN     = 1;
  localparam int CTRL_FREEZE       = 2;

  localparam int STATUS_BUSY       = 'h001;
  localparam int STATUS_ARMED      = 'h002;
  localparam int STATUS_BLOCK_DONE = 'h100;
  localparam int STATUS_SWAP_DONE  = 'h200;
  localparam int STATUS_REFUSED    = 'h400;
  localparam int STATUS_ABORT      = 'h800;

  localparam int BUFFER_SNAP0      = 0;
  localparam int BUFFER_SNAP1      = 1;
  localparam int BUFFER_ERROR      = 2;
  localparam int BUFFER_REGRESSOR  = 3;

  // ===========================================================================
  // Bench sizes
  // ===========================================================================

  localparam int RING         = 65536;
  localparam int CFG_RING     = 16384;
  localparam int NEVER        = 32'h7FFF_FFFF;
  localparam int LATENCY      = 6;
  localparam int MAX_ERRORS   = 10;

  // ===========================================================================
  // Run options
  // ===========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  longint clk_half_units  = 0;
  longint cfg_half_units  = 0;
  longint cfg_phase_units = 0;
  int     taps;
  int     error_count;
  bit     finishing;
  real    watchdog_ns = 0.0;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  int clk_edges;
  int cfg_edges;

  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    error_count++;
    $display("check failed at clk edge %0d (%0t): %s", clk_edges, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", error_count);
      finishing = 1;
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    if (finishing) begin
      return;
    end
    finishing = 1;
    error_count++;
    $display("check failed at clk edge %0d (%0t): %s", clk_edges, $realtime, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("note %0d: %s", clk_edges, message);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so a run makes the same stimulus whatever $urandom does
  class timc_random;
    longint unsigned state;

    function new(longint unsigned start);
      state = start * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next() % span));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real first;
      real second;
      first  = uniform();
      second = uniform();
      if (first < 1.0e-12) begin
        first = 1.0e-12;
      end
      return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second);
    endfunction
  endclass

  timc_random stimulus_random;
  timc_random port_random;

  // ===========================================================================
  // Clocks and edge counts
  // ===========================================================================

  // Edge k of clk is at (2k - 1) half periods until a test stops clk or
  // changes its period. cfg_clk edges sit one precision step off the 0.5 ps
  // grid of clk edges, so the two never coincide. A stopped clk is held low,
  // and a stopped or slowed clk stays on the same grid.
  bit clk_stopped = 0;

  initial begin
    clk     = 0;
    cfg_clk = 0;
    wait (clk_half_units > 0);
    fork
      forever begin
        #(real'(clk_half_units) * 1.0e-4);
        if (!clk_stopped || clk) begin
          clk = ~clk;
        end
      end
      begin
        #(real'(cfg_phase_units) * 1.0e-4);
        forever begin
          cfg_clk = ~cfg_clk;
          #(real'(cfg_half_units) * 1.0e-4);
        end
      end
    join_none
  end

  int cfg_clk_index    [CFG_RING];
  bit cfg_seen_rst_n   [CFG_RING];
  bit cfg_seen_cfg_rst [CFG_RING];
  bit cfg_seen_irq     [CFG_RING];

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    cfg_clk_index[cfg_edges % CFG_RING]    = clk_edges;
    cfg_seen_rst_n[cfg_edges % CFG_RING]   = rst_n;
    cfg_seen_cfg_rst[cfg_edges % CFG_RING] = cfg_rst_n;
  end

  // Index of the first clk edge after a time
  function automatic int clk_edge_after(longint time_units);
    return int'((time_units + clk_half_units - 1) / (2 * clk_half_units)) + 1;
  endfunction

  `include "timc_tb_stream.svh"
  `include "timc_tb_checker.svh"
  `include "timc_tb_port.svh"
  `include "timc_tb_expect.svh"

  // ===========================================================================
  // Test sequences
  // ===========================================================================

  // The tests and every task that they call are static methods of one class,
  // because a class method is compiled once while a module task is copied
  // into each of its call sites. Those copies made the bench slow to build.
  class timc_tb_sequence;
    `include "timc_tb_access.svh"
    `include "timc_tb_engine.svh"
    `include "timc_tb_boundary.svh"
    `include "timc_tb_resets.svh"
    `include "timc_tb_rare.svh"
    `include "timc_tb_tests.svh"
  endclass

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    rst_n     = 0;
    cfg_rst_n = 0;
    adc_valid = 0;
    adc_data  = '0;
    reg_req   = 0;
    reg_we    = 0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 0;
    scan_in   = '0;

    error_count = 0;
    finishing   = 0;
    clk_edges   = 0;
    cfg_edges   = 0;
    watchdog_ns = 0.0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end

    stimulus_random = new(longint'(seed) * 1000 + 17);
    port_random     = new(longint'(seed) * 7919 + 3);

    // Periods in 100 fs steps, clk edges on a 0.5 ps grid
    clk_half_units  = longint'(period_ns * 1.0e4 + 0.5) / 2;
    clk_half_units  = (clk_half_units / 5) * 5;
    cfg_half_units  = 20000;
    cfg_phase_units = 10001 + 10 * longint'(port_random.range(0, 3000));
    if (seed == 1) begin
      cfg_phase_units = 12371;
    end

    stream_init();
    checker_init();
    port_init();

    $display("timc_tb: test %s, seed %0d, clk %0.4f ns, cfg_clk phase %0.4f ns", test_name, seed,
             2.0 * real'(clk_half_units) * 1.0e-4, real'(cfg_phase_units) * 1.0e-4);

    timc_tb_sequence::run_test();
  end

endmodule
