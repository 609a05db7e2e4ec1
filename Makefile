# ============================================================================
# Makefile : build, test and sign-off targets of gauley_sch
# ============================================================================

SHELL     := /bin/bash
SIGNOFF   ?= signoff
CONFIG    := signoff/gauley_sch.toml
RTL       := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint bench mutants coverage ci early signoff clean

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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The early run reads the database that flow-ci leaves after global placement
early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_1_gpl.odb

ci: mutants coverage flow-ci early

# ----------------------------------------------------------------------------
# Sign-off: the whole rebuild to GDS, the signoff command and the own checks
# ----------------------------------------------------------------------------
signoff: signoff-run

clean:
	rm -rf build/signoff-* build/models
