# ------------------------------------------------------------------------------
# timc.limits.toml     specification limits of the timc block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 0.889

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Converter input
[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.0, 0.578]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# DDC output
[[timing.port]]
name      = "ddc_*"
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Interrupt
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power, drop and routing
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput, latency and adaptation
# ------------------------------------------------------------------------------

# Eight corrected samples every sample-clock cycle, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min    = 8

# Converter input to DDC capture, in sample-clock cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 7

# 9,000 cycles at three taps per phase, one 2,048-cycle pass more per extra tap
[[goal]]
figure = "adapt_block_budget"
value  = "bench_adapt_block_cycles - 2048 * (bench_taps_per_phase - 3)"
max    = 9000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the 2:1 outline at 54% starting utilization, fixed at RTL freeze
# (213.408 x 109.08 um around a 211.68 x 105.84 um core)
[[goal]]
figure = "die_area_um2"
min    = 22800
max    = 23300
