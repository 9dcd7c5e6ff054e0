# ------------------------------------------------------------------------------
# snap1.mk     proof that the engine never needs u_snap1
# ------------------------------------------------------------------------------

PROOF_OUT      ?= build/proofs
SNAP1_OUT      := $(PROOF_OUT)/snap1
SNAP1_CPUS     ?= 8-10

.PHONY: proof-snap1

proof-snap1:
	formal/snap1/prove.sh $(SNAP1_OUT) $(SNAP1_CPUS)
