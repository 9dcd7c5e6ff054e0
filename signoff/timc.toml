# ------------------------------------------------------------------------------
# timc.toml     sign-off configuration of the timc block
# ------------------------------------------------------------------------------

include = "signoff/timc.limits.toml"
design  = "design.json"

[files]
synth = "build/timc/1_synth.v"
odb   = "build/timc/6_final.odb"
gds   = "build/timc/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/timc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/timc_shift.sdc"]
