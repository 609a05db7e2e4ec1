# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================
# Included by the top-level Makefile and run from the repository root.

FLOW_DIR      := build/flow
ORFS_DIR      := $(FLOW_DIR)/orfs
ORFS_RESULTS  := $(ORFS_DIR)/results/asap7/gauley_sch/base
ORFS_REPORTS  := $(ORFS_DIR)/reports/asap7/gauley_sch/base

export NUM_CORES         := 8
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Core outline in um, frozen at RTL freeze (Gauley-SCH specification, section 13)
export FROZEN_CORE       := 272.16 181.44
export FLOW_SDC          ?= constraints/func.sdc

OPENROAD    := openroad -exit -no_splash -threads $(NUM_CORES)
STAGE       := flow/stage.sh
RTL_FILES    = $(sort $(wildcard rtl/*.sv))
SDC_FILES    = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SETTINGS     = MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) FLOW_SDC=$(FLOW_SDC) FROZEN_CORE=$(FROZEN_CORE)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
        $(if $(MC_WINDOW),MC_WINDOW=$(MC_WINDOW))

.PHONY: synth
synth:
	@STAGE_SETTINGS="MC_WINDOW=$(MC_WINDOW) DONT_USE_CELLS=$(ORFS_DONT_USE)" $(STAGE) synth $(FLOW_DIR)/1_synth.odb \
	  $(RTL_FILES) flow/config.mk flow/cell_count.tcl $(SDC_FILES) -- \
	  sh -c 'rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS) && \
	         TMPDIR=/tmp $(ORFS) synth && \
	         cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/ && \
	         $(OPENROAD) flow/cell_count.tcl'

# ----------------------------------------------------------------------------
# Floorplan: outline, SRAMs, pins, scan flops, taps and grid
# ----------------------------------------------------------------------------
.PHONY: floorplan
floorplan: synth
	@STAGE_SETTINGS="$(SETTINGS)" $(STAGE) floorplan $(FLOW_DIR)/2_1_floorplan.odb \
	  $(FLOW_DIR)/1_synth.odb flow/setup.tcl flow/floorplan.tcl flow/pins.tsv $(SDC_FILES) -- \
	  $(OPENROAD) flow/floorplan.tcl
	@STAGE_SETTINGS="$(SETTINGS)" $(STAGE) scan $(FLOW_DIR)/2_2_scan.odb \
	  $(FLOW_DIR)/2_1_floorplan.odb flow/setup.tcl flow/scan.tcl -- \
	  $(OPENROAD) flow/scan.tcl
	@STAGE_SETTINGS="$(SETTINGS)" $(STAGE) pdn $(FLOW_DIR)/2_floorplan.odb \
	  $(FLOW_DIR)/2_2_scan.odb flow/setup.tcl flow/pdn.tcl -- \
	  $(OPENROAD) flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
.PHONY: global-place place
global-place: floorplan
	@STAGE_SETTINGS="$(SETTINGS)" $(STAGE) global_place $(FLOW_DIR)/3_1_gpl.odb \
	  $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/global_place.tcl $(SDC_FILES) -- \
	  $(OPENROAD) flow/global_place.tcl

place: global-place
	@STAGE_SETTINGS="$(SETTINGS)" $(STAGE) place $(FLOW_DIR)/3_place.odb \
	  $(FLOW_DIR)/3_1_gpl.odb flow/setup.tcl flow/place.tcl $(SDC_FILES) -- \
	  $(OPENROAD) flow/place.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
.PHONY: place-timing
place-timing: place
	@STAGE_SETTINGS="$(SETTINGS)" TIMING_DB=$(FLOW_DIR)/3_place.odb $(STAGE) place_timing \
	  $(FLOW_DIR)/reports/3_place_summary.rpt \
	  $(FLOW_DIR)/3_place.odb flow/setup.tcl flow/timing.tcl $(SDC_FILES) -- \
	  $(OPENROAD) flow/timing.tcl

# ----------------------------------------------------------------------------
# CI: through global placement, then the checks
# ----------------------------------------------------------------------------
# The checks only read the database, so they take two threads and leave the
# rest to the jobs that make ci runs beside them
CHECK_OPENROAD := openroad -exit -no_splash -threads 2

.PHONY: flow-ci ci-checks check-floorplan
flow-ci: global-place
	make --no-print-directory ci-checks check-floorplan CHECK_DB=$(FLOW_DIR)/3_1_gpl.odb

ci-checks:
	CI_DB=$(FLOW_DIR)/3_1_gpl.odb $(CHECK_OPENROAD) flow/ci_checks.tcl

CHECK_DB ?= $(FLOW_DIR)/3_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl
