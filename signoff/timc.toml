# ------------------------------------------------------------------------------
# timc.toml     sign-off configuration of the timc block
# ------------------------------------------------------------------------------

include = "signoff/timc.limits.toml"
design  = "design.json"

[vars]
build = "build/timc"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/timc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/timc_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Ports in functional mode outside the specification's budgets
# ------------------------------------------------------------------------------

# The scan ports carry no data in func, and keep the shift mode's 40% share
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Clocks and resets
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds bits above 23, so writes ignore them and synthesis removes their flops"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_cfg_side.request_level", "u_bridge.u_cfg_side.flush_level", "u_bridge.u_clk_side.acknowledge_level", "u_bridge.u_clk_side.flush_echo", "u_regs.irq_level"]
reason = "the bridge's request, flush and acknowledge levels, the flush echo and the interrupt level each pass through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_clk_reset_on_cfg_sync.meta", "u_reset_sync.meta"]
reason = "rst_n is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.meta"]
reason = "cfg_rst_n is asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.u_cfg_side.held_we", "u_bridge.u_cfg_side.held_addr", "u_bridge.u_cfg_side.held_wdata"]
reason = "the request is held from the edge at which the request level rises, which happens only after the sample-clock side has shown its request synchronizer, copy flag and acknowledge low, and that side copies it through a clock gate opened by the synchronized request level, two clk edges after it arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.u_clk_side.response_data"]
reason = "the response is held from before the acknowledge level toggles, and the configuration side loads it once the synchronized acknowledge level arrives"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# With the free term stuck at 0 a stale bank stays full, and run rare reads
# it full in BANK_STATUS after the swap that must free it
[[fault]]
patch = "tests/faults/free_stuck.patch"
fails = "bench:run/test=rare,seed=6"

# Without the clipped part the mean check of the update that run rare
# finishes with ADAPT_EN clear misses its reference by the clipped amount
[[fault]]
patch = "tests/faults/mean_clip_dropped.patch"
fails = "bench:run/test=rare,seed=6"

# u_snap1 filled across the start step's swap must read back full
[[fault]]
patch = "tests/faults/snap1_stale_empty.patch"
fails = "bench:run/test=rare,seed=6"

# The words of u_snap1 written after that swap must hold the block
[[fault]]
patch = "tests/faults/snap1_late_words.patch"
fails = "bench:run/test=rare,seed=6"

# The BANK_STATUS read that samples at the swap edge must see both banks free
[[fault]]
patch = "tests/faults/free_late.patch"
fails = "bench:run/test=rare,seed=6"

# The BANK_STATUS read that samples one edge before the swap edge must see
# both banks full
[[fault]]
patch = "tests/faults/free_early.patch"
fails = "bench:run/test=rare,seed=6"

# The update finished with ADAPT_EN clear must match the model
[[fault]]
patch = "tests/faults/correct_skipped.patch"
fails = "bench:run/test=rare,seed=6"

# After that update u_snap0 must be released
[[fault]]
patch = "tests/faults/kept_after_clear.patch"
fails = "bench:run/test=rare,seed=6"

# The bench's own placement of the swap edge is checked against the model
[[fault]]
patch = "tests/faults/swap_misplaced.patch"
fails = "bench:run/test=rare,seed=6"

# A master written by the subtract sweep and again by the add sweep holds m'
# between them, and run engine must read it there
[[fault]]
patch = "tests/faults/master_written_twice.patch"
fails = "bench:run/test=engine,seed=4"

# Without the flush after cfg_rst, a request cut while clk is stopped can
# answer the first request after the reset
[[fault]]
patch = "tests/faults/bridge_no_flush.patch"
fails = "bench:run/test=resets,seed=1"
