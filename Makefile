# ============================================================================
# Makefile : build, test and sign-off targets of gauley_sch
# ============================================================================

SHELL     := /bin/bash
SIGNOFF   ?= signoff
CONFIG    := signoff/gauley_sch.toml
RTL       := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint bench mutants coverage ci ci-function ci-delivered ci-place ci-constraints ci-floorplan ci-early early signoff clean

all: bench

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -sv \
	  -Wno-PINCONNECTEMPTY --top-module gauley_sch $(RTL) \
	  build/models/cells.v build/models/fakeram.v

build/models/fakeram.v: scripts/model_copies.sh
	scripts/model_copies.sh build/models

build/models/cells.v: build/models/fakeram.v

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
-include flow/pictures.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/release_1_2.mk
-include eco/release_1_3.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# make ci runs the function checks of release 1.0 and of the delivered
# release beside the flow, and the three checks of the placed database side
# by side once global placement ends. The flow keeps the NUM_CORES of make
# signoff but uses about two cores until placement ends, and the signoff runs
# take the cores that it leaves. Each job writes its own log under build/ci
# and prints the tail of that log when it fails. A failed job stops none of
# the others.
CI_JOB         := scripts/ci_job.sh
GPL_DB         := $(FLOW_DIR)/3_1_gpl.odb
FUNCTION_CORES ?= 6
EARLY_CORES    ?= 4

# The delivered release: its patched copy and its sign-off configuration.
# Release 1.3 carries release 1.2's RTL and layout with a longer bench.
DELIVERED_SRC    := r13-src
DELIVERED_CONFIG := $(R13_CONFIG)

ci:
	make --no-print-directory --jobs 4 --keep-going --output-sync=line \
	  ci-function ci-delivered ci-place ci-constraints ci-floorplan ci-early

# One run for all function checks, so that lock and design run once. It runs
# at a lower priority because the flow sets the time of make ci, and the
# function checks finish well within it.
ci-function:
	@$(CI_JOB) function nice -n 10 $(SIGNOFF) run $(CONFIG) -j $(FUNCTION_CORES) \
	  --only lock,design,bench,mutants,coverage --out build/signoff-function

ci-delivered:
	@$(CI_JOB) delivered bash -c 'make --no-print-directory $(DELIVERED_SRC) && nice -n 10 $(SIGNOFF) run $(DELIVERED_CONFIG) -j $(FUNCTION_CORES) \
	  --only lock,design,bench,mutants,coverage,faults --out build/signoff-delivered'

# The flow runs in a make of its own, without the jobserver of make ci, as it
# does under make signoff. The synthesis rule of ORFS names two targets, and
# under -j make ran Yosys twice at once into the same files.
ci-place:
	@$(CI_JOB) place env -u MAKEFLAGS -u MFLAGS make --no-print-directory global-place

ci-constraints: ci-place
	@$(CI_JOB) constraints make --no-print-directory ci-checks

ci-floorplan: ci-place
	@$(CI_JOB) floorplan make --no-print-directory check-floorplan CHECK_DB=$(GPL_DB)

ci-early: ci-place
	@$(CI_JOB) early $(SIGNOFF) run $(CONFIG) -j $(EARLY_CORES) --early $(GPL_DB)

early: global-place
	$(SIGNOFF) run $(CONFIG) -j $(EARLY_CORES) --early $(GPL_DB)

# ----------------------------------------------------------------------------
# Sign-off: the whole rebuild to GDS, the signoff command and the own checks
# ----------------------------------------------------------------------------
signoff: signoff-run

clean:
	rm -rf build/signoff-* build/models
