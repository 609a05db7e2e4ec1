# ============================================================================
# eco.mk : release 1.1, the OFFER_OFF change as an ECO
# ============================================================================
# Included by the top-level Makefile after backend.mk. Release 1.0's RTL,
# bench and scripts stay as they are. The change is the patch below, applied
# to a copy under build/eco/src, and the layout is an ECO on the database that
# make signoff leaves in build/backend.

ECO_NAME      := offer_off
ECO_PATCH     := eco/$(ECO_NAME).patch
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_FLOW      := $(ECO_DIR)/flow
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_CONFIG    := signoff/gauley_sch-$(ECO_NAME).toml
ECO_START_ODB := $(BACKEND_DIR)/6_final.odb

# Files of the copy: everything that the patch or the synthesis reads
ECO_COPIED     = $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc constraints/*.tcl)) design.json flow/config.mk

.PHONY: eco-src eco-synth eco-bench eco-mutants eco-coverage

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
eco-src:
	$(call backend_stage,eco_src,$(ECO_SRC)/rtl/gauley_sch.sv,$(ECO_COPIED) $(ECO_PATCH),rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_COPIED) $(ECO_SRC)/ && patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH))

# ----------------------------------------------------------------------------
# Synthesis of the copy, with the release's settings
# ----------------------------------------------------------------------------
ECO_ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs \
            NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"
ECO_ORFS_RESULTS := $(ECO_FLOW)/orfs/results/asap7/gauley_sch/base

eco-synth: eco-src
	$(call backend_stage,eco_synth,$(ECO_FLOW)/1_2_yosys.v,$(addprefix $(ECO_SRC)/,$(filter rtl/% constraints/% flow/%,$(ECO_COPIED))),rm -rf $(ECO_FLOW)/orfs && mkdir -p $(ECO_FLOW) && TMPDIR=/tmp $(ECO_ORFS) synth && cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_FLOW)/)

# ----------------------------------------------------------------------------
# Bench, mutants and coverage of the copy
# ----------------------------------------------------------------------------
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff-eco-mutants

eco-coverage: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage --out build/signoff-eco-coverage

# ----------------------------------------------------------------------------
# Layout: logic, placement and repair, then routing of the changed nets
# ----------------------------------------------------------------------------
# The routing rounds of release 1.1 are eco/route.tcl's: a miss between a
# routed net and a held one becomes a keep-out of the next round where it
# can, so that fewer held nets are rerouted. The logic step and the slack
# after the ECO are as in release 1.0's ECO. Up to ECO_LAYOUT_ROUNDS rounds
# run, each at ECO_LAYOUT_THREADS threads (the router's results are those of
# a fixed thread count).
ECO_LAYOUT_ROUNDS  ?= 6
ECO_LAYOUT_THREADS ?= 12
ECO_ROUTE_ENV = BACKEND_DIR=$(ECO_LAYOUT) ECO_PASS=1 ECO_ROUNDS=$(ECO_LAYOUT_ROUNDS) DRT_THREADS=$(ECO_LAYOUT_THREADS) BACKEND_THREADS=$(BACKEND_THREADS)

.PHONY: eco-layout eco-gds eco-picture eco-own-checks eco-signoff release-1.1

eco-layout: eco
	@test -f $(JEMALLOC) || { echo "eco-layout: $(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	@mkdir -p $(ECO_LAYOUT)
	$(call backend_stage,eco_logic,$(ECO_LAYOUT)/6_2_eco.odb,$(ECO_START_ODB) $(BACKEND_DIR)/eco_after.spef $(BACKEND_DIR)/scan_chains.txt eco/offer_off.tcl eco/check_guides.tcl eco/held_over_new.tcl $(BACKEND_SDC_FILES),env ECO_LAYOUT=$(ECO_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS) $(BACKEND_OPENROAD) eco/offer_off.tcl)
	$(call backend_stage,eco_route,$(ECO_LAYOUT)/6_final.odb,$(ECO_LAYOUT)/6_2_eco.odb eco/route.tcl flow/eco.tcl,rm -f $(ECO_LAYOUT)/eco_release.txt $(ECO_LAYOUT)/eco_keepout.txt; for round in $$(seq 1 $(ECO_LAYOUT_ROUNDS)); do env $(ROUTER_ENV) $(ECO_ROUTE_ENV) ECO_STEP=route ECO_ROUND=$$round /usr/bin/time -o $(ECO_LAYOUT)/route_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) eco/route.tcl; status=$$?; if [ $$status -eq 0 ]; then env $(ECO_ROUTE_ENV) ECO_STEP=check ECO_ROUND=$$round /usr/bin/time -o $(ECO_LAYOUT)/check_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) eco/route.tcl; status=$$?; fi; [ $$status -eq 3 ] || break; done; [ $$status -eq 0 ] || exit 1; env $(ECO_ROUTE_ENV) ECO_STEP=after /usr/bin/time -o $(ECO_LAYOUT)/after.time -f "%e s %M kB" $(BACKEND_OPENROAD) flow/eco.tcl)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
eco-gds: eco-layout
	$(call backend_stage,eco_gds,$(ECO_LAYOUT)/6_final.gds,$(ECO_LAYOUT)/6_final.def $(GDS_LEFS) $(GDS_CELLS),make --no-print-directory -f flow/backend.mk stream-gds BACKEND_DIR=$(ECO_LAYOUT))

ECO_PICTURE := $(ECO_LAYOUT)/reports/6_final

eco-picture: eco-gds
	@$(PICTURE_NAMED)
	@mkdir -p $(ECO_LAYOUT)/reports
	$(call backend_stage,eco_picture,$(ECO_PICTURE)_eco.png,$(ECO_LAYOUT)/6_final.odb $(ECO_START_ODB) eco/eco_picture.py $(PICTURE_COMMON),ECO_PICTURE_START=$(ECO_START_ODB) ECO_PICTURE_DB=$(ECO_LAYOUT)/6_final.odb ECO_PICTURE_CELLS=$(ECO_PICTURE)_cells.txt $(PICTURE_PYTHON) eco/eco_picture.py && $(PICTURE_KLAYOUT) -r eco/eco_picture.py -rd cells=$(ECO_PICTURE)_cells.txt -rd png=$(ECO_PICTURE)_eco.png -rd run=$(PICTURE_RUN))

# ----------------------------------------------------------------------------
# Own checks and sign-off of release 1.1
# ----------------------------------------------------------------------------
ECO_OWN_RESULTS := $(ECO_LAYOUT)/own_checks.txt

eco-own-checks: eco-gds
	@: > $(ECO_OWN_RESULTS); failed=0; \
	run() { \
	  name=$$1; shift; \
	  echo "== $$name: $$*" >> $(ECO_OWN_RESULTS); \
	  if "$$@" >> $(ECO_OWN_RESULTS) 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$result $$name" | tee -a $(ECO_OWN_RESULTS); \
	}; \
	run scan_shift scripts/check_scan_shift.py --netlist $(ECO_LAYOUT)/6_final.v --chains $(ECO_LAYOUT)/scan_chains.txt --work $(ECO_LAYOUT)/scan_shift; \
	run xprop scripts/check_xprop.py --netlist $(ECO_LAYOUT)/6_final.v --work $(ECO_LAYOUT)/xprop; \
	run clock_tree env CHECK_ODB=$(ECO_LAYOUT)/6_final.odb scripts/check_clock_tree.tcl; \
	run hold_buffers env CHECK_ODB=$(ECO_LAYOUT)/6_final.odb scripts/check_hold_buffers.tcl; \
	run slvt_share env CHECK_ODB=$(ECO_LAYOUT)/6_final.odb scripts/check_slvt_share.tcl; \
	run floorplan env CHECK_DB=$(ECO_LAYOUT)/6_final.odb CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
	  MAX_ROUTING_LAYER=M7 $(BACKEND_OPENROAD) scripts/check_floorplan.tcl; \
	exit $$failed

eco-signoff: eco-synth eco-gds eco-picture
	@status=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/gauley_sch-$(ECO_NAME) $(SIGNOFF_FLAGS) || status=1; \
	make --no-print-directory eco-own-checks || status=1; \
	exit $$status

release-1.1: eco-signoff

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------
# make handoff builds the views of the latest release, 1.2 (release_1_2.mk).
# HANDOFF_RELEASE=1.1 gives those of release 1.1, and 1.0 those of release
# 1.0 from build/backend.
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_ODB      := $(ECO_LAYOUT)/6_final.odb
HANDOFF_GDS      := $(ECO_LAYOUT)/6_final.gds
HANDOFF_DEF      := $(ECO_LAYOUT)/6_final.def
HANDOFF_SIGNOFF  := build/signoff/gauley_sch-$(ECO_NAME)
HANDOFF_SPEF_DIR := $(HANDOFF_SIGNOFF)/parasitics
endif
