# ============================================================================
# release_1_2.mk : release 1.2, reset-entry and prefetch mends as an ECO
# ============================================================================
# Included by the top-level Makefile after eco.mk. Release 1.0's and 1.1's
# RTL, bench and scripts stay as they are. The change is eco/release_1_2.patch,
# applied to a copy of release 1.1's patched sources under build/release-1.2,
# and the layout is an ECO on the database that make release-1.1 leaves.

R12_PATCH     := eco/release_1_2.patch
R12_DIR       := build/release-1.2
R12_SRC       := $(R12_DIR)/src
R12_FLOW      := $(R12_DIR)/flow
R12_LAYOUT    := $(R12_DIR)/layout
R12_CONFIG    := signoff/gauley_sch-release_1_2.toml
R12_START_ODB := $(ECO_LAYOUT)/6_final.odb

.PHONY: r12-src r12-synth r12-bench r12-mutants r12-coverage r12-window r12-prefetch-equiv

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
r12-src:
	$(call backend_stage,r12_src,$(R12_SRC)/rtl/gauley_sch.sv,$(ECO_COPIED) $(ECO_PATCH) $(R12_PATCH),rm -rf $(R12_SRC) && mkdir -p $(R12_SRC) && cp --parents $(ECO_COPIED) $(R12_SRC)/ && patch -d $(R12_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && patch -d $(R12_SRC) -p1 --no-backup-if-mismatch < $(R12_PATCH))

# ----------------------------------------------------------------------------
# Synthesis of the copy, with the release's settings
# ----------------------------------------------------------------------------
R12_ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(R12_SRC)/flow/config.mk WORK_HOME=$(CURDIR)/$(R12_FLOW)/orfs \
            NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"
R12_ORFS_RESULTS := $(R12_FLOW)/orfs/results/asap7/gauley_sch/base

r12-synth: r12-src
	$(call backend_stage,r12_synth,$(R12_FLOW)/1_2_yosys.v,$(addprefix $(R12_SRC)/,$(filter rtl/% constraints/% flow/%,$(ECO_COPIED))),rm -rf $(R12_FLOW)/orfs && mkdir -p $(R12_FLOW) && TMPDIR=/tmp $(R12_ORFS) synth && cp $(R12_ORFS_RESULTS)/1_synth.odb $(R12_ORFS_RESULTS)/1_2_yosys.v $(R12_FLOW)/)

# ----------------------------------------------------------------------------
# Bench, mutants and coverage of the copy
# ----------------------------------------------------------------------------
r12-bench: r12-src
	$(SIGNOFF) run $(R12_CONFIG) --only lock,design,bench --out build/signoff-r12-bench

r12-mutants: r12-src
	$(SIGNOFF) run $(R12_CONFIG) --only lock,design,bench,mutants --out build/signoff-r12-mutants

r12-coverage: r12-src
	$(SIGNOFF) run $(R12_CONFIG) --only coverage --out build/signoff-r12-coverage

# The burst head-supply run at MC_WINDOW = 2, 4 and 8: the unchanged bench
# against copies of the RTL whose default window is set by sed, since the
# sign-off bench builds the design at its own default only
R12_WINDOWS ?= 2 4 8
r12-window: r12-src build/models/fakeram.v
	cd $(R12_SRC) && MODELS=$(CURDIR)/build/models WINDOWS="$(R12_WINDOWS)" bash tb/burst_window.sh $(CURDIR)/$(R12_DIR)/window +keep_going

# At MC_WINDOW = 2 the deeper prefetch changes no logic: release 1.2's enqueue
# unit equals release 1.1's but for the three mended registers
r12-prefetch-equiv: r12-src eco-src
	scripts/prefetch_equiv.sh $(ECO_SRC) $(R12_SRC) 2 $(R12_DIR)/prefetch_equiv desc_ready gt_ce gt_we

# ----------------------------------------------------------------------------
# Layout: logic, placement and repair, then routing of the changed nets
# ----------------------------------------------------------------------------
# The routing rounds are release 1.1's eco/route.tcl, run on this layout's
# folder, with the same rounds and threads.
R12_ROUTE_ENV = BACKEND_DIR=$(R12_LAYOUT) ECO_PASS=1 ECO_ROUNDS=$(ECO_LAYOUT_ROUNDS) DRT_THREADS=$(ECO_LAYOUT_THREADS) BACKEND_THREADS=$(BACKEND_THREADS)

.PHONY: r12-layout r12-gds r12-picture r12-own-checks r12-signoff release-1.2

r12-layout: eco-layout
	@test -f $(JEMALLOC) || { echo "r12-layout: $(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	@mkdir -p $(R12_LAYOUT)
	$(call backend_stage,r12_logic,$(R12_LAYOUT)/6_2_eco.odb,$(R12_START_ODB) $(ECO_LAYOUT)/eco_after.spef $(ECO_LAYOUT)/scan_chains.txt eco/release_1_2.tcl eco/check_guides.tcl eco/held_over_new.tcl $(BACKEND_SDC_FILES),env ECO_LAYOUT=$(R12_LAYOUT) BACKEND_THREADS=$(BACKEND_THREADS) $(BACKEND_OPENROAD) eco/release_1_2.tcl)
	$(call backend_stage,r12_route,$(R12_LAYOUT)/6_final.odb,$(R12_LAYOUT)/6_2_eco.odb eco/route.tcl flow/eco.tcl,rm -f $(R12_LAYOUT)/eco_release.txt $(R12_LAYOUT)/eco_keepout.txt; for round in $$(seq 1 $(ECO_LAYOUT_ROUNDS)); do env $(ROUTER_ENV) $(R12_ROUTE_ENV) ECO_STEP=route ECO_ROUND=$$round /usr/bin/time -o $(R12_LAYOUT)/route_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) eco/route.tcl; status=$$?; if [ $$status -eq 0 ]; then env $(R12_ROUTE_ENV) ECO_STEP=check ECO_ROUND=$$round /usr/bin/time -o $(R12_LAYOUT)/check_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) eco/route.tcl; status=$$?; fi; [ $$status -eq 3 ] || break; done; [ $$status -eq 0 ] || exit 1; env $(R12_ROUTE_ENV) ECO_STEP=after /usr/bin/time -o $(R12_LAYOUT)/after.time -f "%e s %M kB" $(BACKEND_OPENROAD) flow/eco.tcl)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
r12-gds: r12-layout
	$(call backend_stage,r12_gds,$(R12_LAYOUT)/6_final.gds,$(R12_LAYOUT)/6_final.def $(GDS_LEFS) $(GDS_CELLS),make --no-print-directory -f flow/backend.mk stream-gds BACKEND_DIR=$(R12_LAYOUT))

R12_PICTURE     := $(R12_LAYOUT)/reports/6_final
R12_PICTURE_RUN ?= eco-release-1-2

r12-picture: r12-gds
	@$(PICTURE_NAMED)
	@mkdir -p $(R12_LAYOUT)/reports
	$(call backend_stage,r12_picture,$(R12_PICTURE)_eco.png,$(R12_LAYOUT)/6_final.odb $(R12_START_ODB) eco/eco_picture.py $(PICTURE_COMMON),ECO_PICTURE_START=$(R12_START_ODB) ECO_PICTURE_DB=$(R12_LAYOUT)/6_final.odb ECO_PICTURE_CELLS=$(R12_PICTURE)_cells.txt $(PICTURE_PYTHON) eco/eco_picture.py && $(PICTURE_KLAYOUT) -r eco/eco_picture.py -rd cells=$(R12_PICTURE)_cells.txt -rd png=$(R12_PICTURE)_eco.png -rd run=$(R12_PICTURE_RUN) -rd release=1.2)

# ----------------------------------------------------------------------------
# Own checks and sign-off of release 1.2
# ----------------------------------------------------------------------------
R12_OWN_RESULTS := $(R12_LAYOUT)/own_checks.txt

r12-own-checks: r12-gds
	@: > $(R12_OWN_RESULTS); failed=0; \
	run() { \
	  name=$$1; shift; \
	  echo "== $$name: $$*" >> $(R12_OWN_RESULTS); \
	  if "$$@" >> $(R12_OWN_RESULTS) 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$result $$name" | tee -a $(R12_OWN_RESULTS); \
	}; \
	run scan_shift scripts/check_scan_shift.py --netlist $(R12_LAYOUT)/6_final.v --chains $(R12_LAYOUT)/scan_chains.txt --work $(R12_LAYOUT)/scan_shift; \
	run xprop scripts/check_xprop.py --netlist $(R12_LAYOUT)/6_final.v --work $(R12_LAYOUT)/xprop; \
	run clock_tree env CHECK_ODB=$(R12_LAYOUT)/6_final.odb scripts/check_clock_tree.tcl; \
	run hold_buffers env CHECK_ODB=$(R12_LAYOUT)/6_final.odb scripts/check_hold_buffers.tcl; \
	run slvt_share env CHECK_ODB=$(R12_LAYOUT)/6_final.odb scripts/check_slvt_share.tcl; \
	run floorplan env CHECK_DB=$(R12_LAYOUT)/6_final.odb CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
	  MAX_ROUTING_LAYER=M7 $(BACKEND_OPENROAD) scripts/check_floorplan.tcl; \
	exit $$failed

r12-signoff: r12-synth r12-gds r12-picture
	@status=0; \
	signoff run $(R12_CONFIG) --out build/signoff/gauley_sch-release_1_2 $(SIGNOFF_FLAGS) || status=1; \
	make --no-print-directory r12-own-checks || status=1; \
	make --no-print-directory r12-window || status=1; \
	make --no-print-directory r12-prefetch-equiv || status=1; \
	exit $$status

release-1.2: r12-signoff

# ----------------------------------------------------------------------------
# Hand-off of release 1.2
# ----------------------------------------------------------------------------
# make handoff HANDOFF_RELEASE=1.2 builds the views from this layout, with the
# copy's constraints, so that scan_en is timed in shift.
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_ODB             := $(R12_LAYOUT)/6_final.odb
HANDOFF_GDS             := $(R12_LAYOUT)/6_final.gds
HANDOFF_DEF             := $(R12_LAYOUT)/6_final.def
HANDOFF_SIGNOFF         := build/signoff/gauley_sch-release_1_2
HANDOFF_SPEF_DIR        := $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_CONSTRAINTS_DIR := $(R12_SRC)/constraints
endif
