// -----------------------------------------------------------------------------
// timc_power.vlt     Verilator settings of the power runs
// -----------------------------------------------------------------------------

`verilator_config

// Nets of the design only, not the bench's own variables
tracing_off -scope "timc_power_harness*"
tracing_on  -scope "timc_power_harness.bench.dut"

// The netlist stays a module of its own, so that its C++ files can be
// compiled with optimization and the bench's without.
no_inline -module "timc"
