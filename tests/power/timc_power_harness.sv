// -----------------------------------------------------------------------------
// timc_power_harness.sv     activity dump of timc over one bench window
// -----------------------------------------------------------------------------

module timc_power_harness;

  timeunit 1ns;
  timeprecision 100fs;

  timc_tb bench ();

  real   from_ns;
  string dump_file;

  // The dump runs to the end of the run, because $dumpoff is ignored by the
  // simulator. The driver cuts it at the end of the window.
  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns)) begin
      $fatal(1, "timc_power_harness: +power_from_ns is missing");
    end
    if (!$value$plusargs("power_dump=%s", dump_file)) begin
      $fatal(1, "timc_power_harness: +power_dump is missing");
    end
    #(from_ns);
    $display("timc_power_harness: dump from %0.1f ns", $realtime);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
