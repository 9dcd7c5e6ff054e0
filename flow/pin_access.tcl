# ------------------------------------------------------------------------------
# pin_access.tcl     router access to every pin of the placed block
# ------------------------------------------------------------------------------

read_db $::env(TIMC_BUILD)/3_3_detail_place.odb

set_thread_count $::env(TIMC_THREADS)
set_routing_layers -signal M2-M7

# The detailed router's pin access stops with DRT-0073 on the first pin that
# it cannot reach. The SRAM pins are reached on M4 from the channel only.
pin_access -verbose 1
