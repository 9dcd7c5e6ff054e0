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

# Every flow stage runs with the same fourteen threads on the same cores, so
# runs repeat.
THREADS      := 14
CPUS         := 0-13
PINNED       := taskset -c $(CPUS)
OPENROAD     := $(PINNED) openroad -exit -no_init -threads $(THREADS)

RTL          ?= $(sort $(wildcard rtl/*.sv))
SDC          := constraints/timc_func.sdc constraints/timc_shift.sdc
# The flow's stages read the functional SDC only, so a change of the shift
# SDC redoes the views and sign-off, not the layout.
TIMING       := flow/setup.tcl flow/constraints.tcl constraints/timc_func.sdc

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
export TIMC_THREADS := $(THREADS)
export PLATFORM_DIR

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage is redone when the content of its scripts or sources changes, not
# their dates, so that a fresh checkout over a kept build folder redoes only
# what changed. A stamp is rewritten only when its file's hash changes.
STAMPS       := $(BUILD)/stamps
stamp         = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The database that CI places and hands to the early sign-off run.
EARLY_DB     ?= $(BUILD)/3_2_scan_stitch.odb

.PHONY: all synth floorplan place cts route eco final gds views signoff own-checks ci-flow ci-report check-floorplan early pin-access report report-clock image clean-flow

all: place

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(BUILD)/1_synth.v

# The flow's own make judges by dates, so its work folder is cleared first.
$(BUILD)/1_synth.v: $(call stamp,$(RTL) flow/config.mk)
	mkdir -p $(LOGS)
	rm -rf $(BUILD)/orfs
	$(PINNED) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_stat.txt

# ==============================================================================
# Floorplan
# ==============================================================================

floorplan: $(BUILD)/2_3_pdn.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(call stamp,flow/setup.tcl flow/floorplan.tcl)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan_swap.odb: $(BUILD)/2_1_floorplan.odb $(call stamp,flow/setup.tcl flow/scan_swap.tcl)
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan_swap.odb $(call stamp,flow/setup.tcl flow/pdn.tcl)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# ==============================================================================
# Placement
# ==============================================================================

place: $(BUILD)/3_3_detail_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_pdn.odb $(call stamp,flow/global_place.tcl $(TIMING))
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb $(call stamp,flow/setup.tcl flow/scan_stitch.tcl)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_2_scan_stitch.odb $(call stamp,flow/detail_place.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

# ==============================================================================
# Clock tree
# ==============================================================================

cts: $(BUILD)/4_2_cts_repair.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_detail_place.odb $(call stamp,flow/cts.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(BUILD)/4_2_cts_repair.odb: $(BUILD)/4_1_cts.odb $(call stamp,flow/cts_repair.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_2_cts_repair.log

# ==============================================================================
# Routing
# ==============================================================================

route: $(BUILD)/5_2_detail_route.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_2_cts_repair.odb $(call stamp,flow/global_route.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_1_global_route.odb $(call stamp,flow/detail_route.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

# ==============================================================================
# ECO on the routed block
# ==============================================================================

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_detail_route.odb $(call stamp,flow/eco.tcl flow/eco_reroute.tcl flow/eco_route.tcl flow/eco_window.tcl scripts/compare_wiring.py flow/rvt.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# The stage on a copy of a routed database with a hold buffer removed and a
# large net's driver downsized. The database is not a prerequisite, so that
# make never rebuilds the flow for this test.
ECO_SOURCE_DB ?= $(BUILD)/5_2_detail_route.odb
ECO_PLANTED    ?= build/eco_planted

.PHONY: eco-planted

eco-planted:
	$(PINNED) tests/eco/eco_planted.sh $(ECO_SOURCE_DB) $(ECO_PLANTED)

# The stage on a copy of a routed database whose own ECO output changed no
# wire. The new output must have the same wires, cells and places.
ECO_REFERENCE_DB ?= $(BUILD)/5_3_eco.odb
ECO_UNCHANGED    ?= build/eco_unchanged

.PHONY: eco-unchanged

eco-unchanged:
	$(PINNED) tests/eco/eco_unchanged.sh $(ECO_SOURCE_DB) $(ECO_REFERENCE_DB) $(ECO_UNCHANGED)

# ==============================================================================
# Final database and GDS
# ==============================================================================

final: $(BUILD)/6_final.odb

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb $(call stamp,flow/final.tcl flow/rvt.tcl flow/ports.tcl $(TIMING))
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# KLayout reads the DEF with the platform's layer map, which its technology
# file holds. The LEF paths in that file count from the DEF's folder.
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(call stamp,Makefile)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(CELL_LEFS) --reference-dir $(BUILD)

# The platform ships no layout of the SRAM, so it stays an empty cell.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x128 $(PINNED) klayout -zz \
	  -rd design_name=timc \
	  -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss ff
VIEW_FILES   := $(VIEWS)/timc.gds $(VIEWS)/timc.lef $(VIEWS)/timc.v \
                $(VIEWS)/timc_func.sdc $(VIEWS)/timc_shift.sdc \
                $(VIEW_CORNERS:%=$(VIEWS)/timc_%.lib) \
                $(VIEW_CORNERS:%=$(VIEWS)/timc_%_early.lib) \
                $(VIEW_CORNERS:%=$(VIEWS)/timc_%.spef) $(VIEWS)/timc_scan.txt
VIEW_COMMON  := flow/views_common.tcl
TCLSH        := $(PINNED) tclsh

# Every view names the build folder and the commit that made it, marked
# -dirty when the checkout holds changes.
VIEW_COMMIT  := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain 2>/dev/null),-dirty)
export TIMC_VIEW_SOURCE := $(BUILD) $(VIEW_COMMIT)

.PHONY: check-views

views: $(VIEW_FILES)

$(VIEWS):
	mkdir -p $@ $(LOGS)

$(VIEWS)/timc.lef: $(BUILD)/6_final.odb $(call stamp,flow/views_lef.tcl $(VIEW_COMMON)) | $(VIEWS)
	$(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(LOGS)/views_lef.log

# Both corners in one session, so that each reference register suits both
$(VIEWS)/timc_func.sdc $(VIEWS)/timc_shift.sdc: $(VIEWS)/timc_%.sdc: $(STAMPS)/constraints/timc_%.sdc.sha $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(call stamp,flow/views_sdc.tcl $(VIEW_COMMON)) | $(VIEWS)
	TIMC_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# Each corner in a session of its own, which writes the late and the early
# view together. A pattern rule with two targets makes both in one run.
$(VIEWS)/timc_%.lib $(VIEWS)/timc_%_early.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(VIEWS)/timc_func.sdc $(call stamp,flow/views_liberty.tcl $(VIEW_COMMON)) | $(VIEWS)
	TIMC_CORNER=$* $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(LOGS)/views_$*.log

# One extraction serves both corners, since the platform has one RC set.
$(VIEW_CORNERS:%=$(VIEWS)/timc_%.spef): $(VIEWS)/timc_%.spef: $(BUILD)/6_final.spef $(call stamp,flow/views_copy.tcl $(VIEW_COMMON)) | $(VIEWS)
	$(TCLSH) flow/views_copy.tcl spef $< $@

$(VIEWS)/timc.v: $(BUILD)/6_final.v $(call stamp,flow/views_copy.tcl $(VIEW_COMMON)) | $(VIEWS)
	$(TCLSH) flow/views_copy.tcl netlist $< $@

# The chain order that scan stitching wrote, for test generation at the top
$(VIEWS)/timc_scan.txt: $(BUILD)/3_2_scan_stitch.odb $(call stamp,flow/views_copy.tcl $(VIEW_COMMON)) | $(VIEWS)
	$(TCLSH) flow/views_copy.tcl scan $(BUILD)/scan_chains.txt $@

$(VIEWS)/timc.gds: $(BUILD)/6_final.gds $(call stamp,flow/views_copy.tcl $(VIEW_COMMON)) | $(VIEWS)
	$(TCLSH) flow/views_copy.tcl gds $< $@

# The views against the final database and its parasitics, and the pins
# against the interface specification
check-views: views
	THREADS=$(THREADS) $(PINNED) scripts/check_views.sh $(BUILD)

# ==============================================================================
# Sign-off
# ==============================================================================

# The whole sign-off run on this build folder, with the project's own checks
# on the final netlist and database and the proofs beside it. Every part
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_OUT   ?= build/signoff/$(notdir $(BUILD))
SIGNOFF_FLAGS ?=

# signoff runs on eight cores, and the own checks and proofs on the other
# seven.
SIGNOFF_CPUS  ?= 0-7
CHECK_CPUS    ?= 8-14

signoff: $(BUILD)/6_final.gds $(BUILD)/1_synth.v views
	( taskset -c $(SIGNOFF_CPUS) signoff run signoff/timc.toml -D build=$(BUILD) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) ) \
	  > $(LOGS)/signoff_run.log 2>&1 & run=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory -k own-checks CPUS=$(CHECK_CPUS) THREADS=7 || status=1; \
	  $(MAKE) --no-print-directory proofs CPUS=$(CHECK_CPUS) THREADS=7 || status=1; \
	  exit $$status ) > $(LOGS)/signoff_checks.log 2>&1 & checks=$$!; \
	status=0; \
	wait $$run || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/signoff_run.log $(LOGS)/signoff_checks.log; \
	exit $$status

# The targets that signoff does not measure, on the final layout
own-checks: scan-shift xcheck bench-seeds check-floorplan check-views
	$(MAKE) --no-print-directory -k targets \
	  TARGET_NETLIST=$(BUILD)/6_final.v \
	  TARGET_SPEF=$(BUILD)/6_final.spef \
	  TARGET_DB=$(BUILD)/6_final.odb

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

report-clock: $(BUILD)/5_1_global_route.odb
	TIMC_REPORT_DB=5_1_global_route.odb $(OPENROAD) flow/report_clock.tcl 2>&1 | tee $(LOGS)/report_clock.log

# Clock slew and insertion at the clock pins of the final layout, one corner
# a session
.PHONY: report-clock-pins

report-clock-pins: $(BUILD)/6_final.v $(BUILD)/6_final.spef
	mkdir -p $(LOGS)
	for corner in SS TT FF; do \
	  TIMC_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CLOCK_CORNER=$$corner \
	    CLOCK_NETLIST=$(BUILD)/6_final.v CLOCK_SPEF=$(BUILD)/6_final.spef \
	    $(PINNED) sta -no_init -no_splash -exit scripts/clock_pins.tcl > $(LOGS)/clock_pins_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/clock_pins_$$corner.log; exit 1; }; \
	  grep '^CLOCK ' $(LOGS)/clock_pins_$$corner.log || exit 1; \
	done

image: runs/timc_placed.png runs/timc_routed.png runs/timc_floorplan.png

GUI          := $(PINNED) xvfb-run -a -s "-screen 0 1600x1000x24" openroad -no_init -no_splash -gui

runs/timc_placed.png: $(BUILD)/3_3_detail_place.odb flow/save_image.tcl
	TIMC_IMAGE_DB=3_3_detail_place.odb TIMC_IMAGE=timc_placed.png $(GUI) flow/save_image.tcl

runs/timc_routed.png: $(BUILD)/6_final.odb flow/save_image.tcl
	TIMC_IMAGE_DB=6_final.odb TIMC_IMAGE=timc_routed.png $(GUI) flow/save_image.tcl

# The floorplan of the routed block by function, for the README. Cells that
# synthesis left without a module name join the group of their nets.
runs/timc_floorplan.png: $(BUILD)/6_final.odb flow/floorplan_picture.tcl scripts/floorplan_picture.py
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE_CELLS=$(BUILD)/floorplan_cells.txt \
	  $(OPENROAD) flow/floorplan_picture.tcl 2>&1 | tee $(LOGS)/floorplan_picture.log
	$(PINNED) klayout -zz -rd cells=$(BUILD)/floorplan_cells.txt -rd picture=$@ \
	  -r scripts/floorplan_picture.py 2>&1 | tee -a $(LOGS)/floorplan_picture.log

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(BUILD)/klayout.lyt $(BUILD)/scan_chains.txt $(BUILD)/views $(BUILD)/views_func_*.sdc

# ==============================================================================
# Own checks of the targets that signoff does not measure
# ==============================================================================

TARGET_NETLIST ?= $(BUILD)/1_synth.v
TARGET_SPEF    ?=
TARGET_DB      ?= $(TARGET_NETLIST)

.PHONY: xcheck bench-seeds vt-mix clock-gating power-ratios targets bench ci ci-parts

xcheck:
	scripts/xcheck.sh

# Run rare with seeds 1 to 9, beyond the twelve runs that sign-off takes
bench-seeds:
	scripts/bench_seeds.sh

vt-mix: $(TARGET_DB)
	scripts/vt_mix.sh $(TARGET_DB)

clock-gating: $(TARGET_NETLIST)
	scripts/clock_gating.sh $(TARGET_NETLIST)

power-ratios: $(TARGET_NETLIST)
	scripts/power_ratios.sh $(TARGET_NETLIST) $(TARGET_SPEF)

targets: vt-mix clock-gating power-ratios

# Standard-cell power by unit and group: on the placed database after the
# clock tree, with its own bench dumps, and on the final layout with the dumps
# of the power ratio check
.PHONY: power-breakdown power-breakdown-routed

BREAKDOWN_OUT ?= build/breakdown

power-breakdown: $(BUILD)/4_2_cts_repair.odb
	$(PINNED) scripts/power_breakdown.sh --db $(BUILD)/4_2_cts_repair.odb --out $(BREAKDOWN_OUT)/placed

power-breakdown-routed: $(BUILD)/6_final.v $(BUILD)/6_final.spef
	$(PINNED) scripts/power_breakdown.sh --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef \
	  --activity $(or $(POWER_OUT),build/targets/power) --out $(BREAKDOWN_OUT)/routed

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	$(PINNED) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# ==============================================================================
# Proofs of the surviving mutants
# ==============================================================================

# The survivors of signoff's mutant draw that change no output are proved
# equal to the RTL, each proof beside a counter-mutant that must fail.
# Mutant 95 of the bridge does change an output (proof-bridge), so it is run
# on its own and stays a survivor.
PROOF_OUT ?= build/proofs

include $(wildcard formal/*.mk)

.PHONY: proofs

proofs:
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -k proof-booth proof-engine proof-snap1 \
	  BOOTH_CPUS=$(CPUS) ENGINE_CPUS=$(CPUS) SNAP1_CPUS=$(CPUS) 2>&1 | tee $(LOGS)/proofs.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ==============================================================================
# Continuous integration
# ==============================================================================

# The testbench on the RTL with its mutants, the flow through global
# placement with its checks, the early sign-off run on the placed database,
# and the four-state check after reset.
bench:
	signoff run signoff/timc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci

# The bench checks and the flow run side by side, which keeps CI near twenty
# minutes. Each part's output is kept together.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-parts

ci-parts: bench ci-flow early xcheck bench-seeds
