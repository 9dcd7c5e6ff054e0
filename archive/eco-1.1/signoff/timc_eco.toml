# ------------------------------------------------------------------------------
# timc_eco.toml     sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------------------

include = "signoff/timc.limits.toml"
design  = "$eco/src/design.json"

[vars]
build = "build/timc"
eco   = "build/timc_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "$build/6_final.odb"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.1 changes only the bank-state gate enables of the capture unit, by cells added on free sites of the released layout, so the outline, the pins and their order, every placed cell and the clock tree stay as released"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# Three cells for each bank: the swap and full term, the free term and the
# gate enable. Only the nets with new pins are routed again.
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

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
from   = ["u_bridge.u_cfg_side.request_level", "u_bridge.u_clk_side.acknowledge_level", "u_regs.irq_level"]
reason = "the bridge's request and acknowledge levels and the interrupt level each pass through a two-flop synchronizer"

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
reason = "the request is held from before the request level toggles, and the sample-clock side copies it through a clock gate opened by the synchronized request level"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.u_clk_side.response_data"]
reason = "the response is held from before the acknowledge level toggles, and the configuration side loads it once the synchronized acknowledge level arrives"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# The free term stuck at 0 leaves a stale bank full, as release 1.0 does
[[fault]]
patch = "tests/faults/eco_free_stuck.patch"
build = "make eco-src"
fails = "bench:run/test=rare,seed=6"
