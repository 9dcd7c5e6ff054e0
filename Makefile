# ------------------------------------------------------------------------------
# Makefile     build of the timc hard macro
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        ?= build/timc
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/timc/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/timc/base
LOGS         := $(BUILD)/logs

# Every tool runs on the same eight cores, so runs repeat.
THREADS      := 8
CPUS         := 0-7
PINNED       := taskset -c $(CPUS)
OPENROAD     := $(PINNED) openroad -exit -no_init -threads $(THREADS)

RTL          ?= $(sort $(wildcard rtl/*.sv))
SDC          := constraints/timc_func.sdc constraints/timc_shift.sdc

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and the flow swaps only DFFHQN flops for scan flops.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
                NUM_CORES=$(THREADS) \
                DONT_USE_CELLS="$(DONT_USE)"

export TIMC_ROOT    := $(CURDIR)
export TIMC_BUILD   := $(CURDIR)/$(BUILD)
export PLATFORM_DIR

# The database that CI places and hands to the early sign-off run.
EARLY_DB     ?= $(BUILD)/3_2_scan_stitch.odb

.PHONY: all synth floorplan place ci-flow ci-report check-floorplan early pin-access report image clean-flow

all: place

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) flow/config.mk
	mkdir -p $(LOGS)
	$(PINNED) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt

# ==============================================================================
# Floorplan
# ==============================================================================

floorplan: $(BUILD)/2_3_pdn.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan_swap.odb: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan_swap.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# ==============================================================================
# Placement
# ==============================================================================

place: $(BUILD)/3_3_detail_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_pdn.odb flow/global_place.tcl flow/constraints.tcl $(SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_2_scan_stitch.odb flow/detail_place.tcl flow/constraints.tcl $(SDC)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

# ==============================================================================
# Checks for CI
# ==============================================================================

ci-flow: ci-report check-floorplan

ci-report: $(EARLY_DB)
	for mode in func shift; do \
	  TIMC_MODE=$$mode TIMC_REPORT_DB=$(notdir $(EARLY_DB)) \
	    $(OPENROAD) flow/ci_report.tcl 2>&1 | tee $(LOGS)/ci_report_$$mode.log || exit 1; \
	done

check-floorplan: $(BUILD)/2_1_floorplan.odb $(EARLY_DB)
	CHECK_FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb CHECK_PLACED_DB=$(EARLY_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(EARLY_DB)
	signoff run signoff/timc.toml --early $(EARLY_DB)

# ==============================================================================
# Reports
# ==============================================================================

pin-access: $(BUILD)/3_3_detail_place.odb
	$(OPENROAD) flow/pin_access.tcl 2>&1 | tee $(LOGS)/pin_access.log

report: $(BUILD)/3_3_detail_place.odb
	for mode in func shift; do \
	  TIMC_MODE=$$mode $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(LOGS)/report_place_$$mode.log || exit 1; \
	done

image: runs/timc_placed.png

runs/timc_placed.png: $(BUILD)/3_3_detail_place.odb flow/save_image.tcl
	$(PINNED) xvfb-run -a -s "-screen 0 1600x1000x24" openroad -no_init -no_splash -gui flow/save_image.tcl

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/scan_chains.txt
