# ============================================================================
# handoff.mk : hand-off views, reports and their checks
# ============================================================================
# Run from the repository root, after the routed layout has been signed off.

HANDOFF_RUN       ?= handoff
HANDOFF_DIR       := build/handoff
HANDOFF_RECORD    := handoff
HANDOFF_ODB       := build/backend/6_final.odb
HANDOFF_GDS       := build/backend/6_final.gds
HANDOFF_DEF       := build/backend/6_final.def
HANDOFF_SIGNOFF   := build/signoff/gauley_sch
HANDOFF_SPEF_DIR  := $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_CONSTRAINTS_DIR := constraints
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
# The timing, model and SDC sessions are independent and run side by side,
# HANDOFF_JOBS at a time with 3 threads each.
HANDOFF_JOBS      ?= 4
HANDOFF_OPENROAD  ?= openroad -no_init -no_splash -exit -threads 3
HANDOFF_STA       ?= sta -no_init -no_splash -exit -threads 4
HANDOFF_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) \
              HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
              HANDOFF_CONSTRAINTS_DIR=$(HANDOFF_CONSTRAINTS_DIR)
HANDOFF_SPEFS      = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_CONSTRAINTS = $(sort $(wildcard $(HANDOFF_CONSTRAINTS_DIR)/*.sdc $(HANDOFF_CONSTRAINTS_DIR)/*.tcl))
HANDOFF_SESSION    = flow/handoff_load.tcl $(HANDOFF_ODB) $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS)

# Each step runs again only when the sha256 of its inputs or the run name
# changes, and logs its time and peak memory in build/handoff/logs. A
# session waits until its memory (--memory, in GB) and a reserve are free.
HANDOFF_STEP       = python3 scripts/handoff_step.py --run $(HANDOFF_RUN) --dir $(HANDOFF_DIR)

.PHONY: handoff handoff-build handoff-check handoff-inputs

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The parasitics are taken from the sign-off run, so that run must have read
# the same routed database and GDS as the ones handed off.
handoff-inputs:
	@python3 scripts/handoff_manifest.py inputs $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_ODB) $(HANDOFF_GDS)
	@for file in $(HANDOFF_DEF) $(HANDOFF_SPEFS); do \
	  test -f $$file || { echo "handoff: $$file is missing" >&2; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------
handoff-build: handoff-inputs
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/check
	@for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_DIR)/liberty/$$corner; \
	  for library in $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_{LVT,SLVT}_$${corner}_nldm_*.lib; do \
	    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $(HANDOFF_DIR)/liberty/$$corner/$$(basename $$library); \
	  done; \
	done
	@rm -rf $(HANDOFF_DIR)/model/constraints && mkdir -p $(HANDOFF_DIR)/model/constraints
	@for file in $(HANDOFF_CONSTRAINTS); do \
	  sed '/^[[:space:]]*set_\(driving_cell\|load\)\b/d' $$file > $(HANDOFF_DIR)/model/constraints/$$(basename $$file); \
	done
	@! grep -n '^[^#]*\(set_driving_cell\|set_load\)' $(HANDOFF_DIR)/model/constraints/* || \
	  { echo "handoff: a set_driving_cell or set_load is left in the model constraints" >&2; exit 1; }
	@$(HANDOFF_STEP) views $(HANDOFF_DIR)/gauley_sch.lef --memory 2 --inputs $(HANDOFF_ODB) flow/handoff_views.tcl -- \
	  env $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff_views.tcl
	@$(HANDOFF_STEP) gds $(HANDOFF_DIR)/gauley_sch.gds --inputs $(HANDOFF_GDS) -- \
	  cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gauley_sch.gds
	@for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_STEP) spef_$$corner $(HANDOFF_DIR)/spef/gauley_sch_$$corner.spef \
	    --inputs $(HANDOFF_SPEF_DIR)/$$corner.spef scripts/handoff_spef.py -- \
	    python3 scripts/handoff_spef.py $(HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/spef/gauley_sch_$$corner.spef $(HANDOFF_RUN) || exit 1; \
	done
	@$(HANDOFF_STEP) wrapper $(HANDOFF_DIR)/check/gauley_sch_wrapper.v --inputs $(HANDOFF_DIR)/gauley_sch.v scripts/handoff_wrapper.py -- \
	  python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/gauley_sch.v gauley_sch $(HANDOFF_RUN) $(HANDOFF_DIR)/check/gauley_sch_wrapper.v
	@failed=0; jobs=; \
	start_job() { \
	  while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_JOBS) ]; do sleep 5; done; \
	  "$$@" & jobs="$$jobs $$!"; \
	}; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    start_job $(HANDOFF_STEP) timing_$${mode}_$$corner $(HANDOFF_DIR)/reports/timing_$${mode}_$$corner.rpt --memory 4 \
	      --inputs $(HANDOFF_SESSION) flow/handoff_timing.tcl $(HANDOFF_DIR)/liberty/$$corner/* -- \
	      env $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff_timing.tcl; \
	  done; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  start_job $(HANDOFF_STEP) model_$$corner $(HANDOFF_DIR)/gauley_sch_$$corner.lib --memory 4 \
	    --inputs $(HANDOFF_SESSION) flow/handoff_model.tcl $(HANDOFF_DIR)/model/constraints/* $(HANDOFF_DIR)/liberty/$$corner/* -- \
	    env $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff_model.tcl; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  start_job $(HANDOFF_STEP) sdc_$$mode $(HANDOFF_DIR)/gauley_sch_$$mode.sdc --memory 8 \
	    --inputs $(HANDOFF_SESSION) flow/handoff_sdc.tcl $(HANDOFF_DIR)/liberty/*/* -- \
	    env $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	test $$failed -eq 0
	@{ echo "# Clock arrival at the port registers of each interface, in ps, extracted parasitics, mode func"; \
	  echo "# Generated by flow/handoff_timing.tcl (merged by flow/handoff.mk), run $(HANDOFF_RUN), from $(HANDOFF_ODB)"; \
	  echo "# registers: port registers of the interface; earliest, mean, latest: their clock latency, each the mean of its early and late arrival"; \
	  echo "# budget_mean: mean arrival at every register, from which the port budgets count"; \
	  echo "run,corner,interface,registers,earliest_ps,mean_ps,latest_ps,budget_mean_ps"; \
	  for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_DIR)/timing/insertion_$$corner.csv || exit 1; done; \
	} > $(HANDOFF_DIR)/reports/insertion_delay.csv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each check prints what it measured and exits non-zero on a miss. Every
# check runs even after a failure, and the results are kept beside the
# reports. The three SPEF files are checked once when they are identical.
HANDOFF_CHECKS := $(HANDOFF_DIR)/reports/checks.rpt

define handoff_checks
	mkdir -p $(HANDOFF_DIR)/reports; \
	{ echo "# Checks of the hand-off views of gauley_sch"; \
	  echo "# Generated by flow/handoff.mk, run $(HANDOFF_RUN), from $(HANDOFF_ODB)"; } > $(HANDOFF_CHECKS); \
	failed=0; \
	run() { \
	  name=$$1; shift; \
	  echo "== $$name" >> $(HANDOFF_CHECKS); \
	  if "$$@" 2>&1 | grep -v '^\[\(WARNING STA-1212\|INFO\)' >> $(HANDOFF_CHECKS); test $${PIPESTATUS[0]} -eq 0; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$result $$name" | tee -a $(HANDOFF_CHECKS); \
	}; \
	for corner in $(HANDOFF_CORNERS); do \
	  run views_$$corner env CHECK_CORNER=$$corner CHECK_LEF=$(HANDOFF_DIR)/gauley_sch.lef \
	    CHECK_LIB=$(HANDOFF_DIR)/gauley_sch_$$corner.lib CHECK_WRAPPER=$(HANDOFF_DIR)/check/gauley_sch_wrapper.v \
	    CHECK_DEF=$(HANDOFF_DEF) CHECK_REFERENCE=$(HANDOFF_DIR)/model/reference_$$corner.tsv \
	    CHECK_PORTS=$(HANDOFF_DIR)/model/ports_$$corner.tsv $(HANDOFF_OPENROAD) scripts/check_handoff_views.tcl; \
	done; \
	checked=; \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_DIR)/spef/gauley_sch_$$corner.spef; \
	  digest=$$(sha256sum $$spef | cut -d' ' -f1); \
	  case " $$checked " in *" $$digest "*) echo "spef_$$corner: same file as one already checked" >> $(HANDOFF_CHECKS); continue;; esac; \
	  checked="$$checked $$digest"; \
	  run spef_$$corner env CHECK_NETLIST=$(HANDOFF_DIR)/gauley_sch.v CHECK_SPEF=$$spef \
	    CHECK_WORK_DIR=$(HANDOFF_DIR)/check $(HANDOFF_STA) scripts/check_handoff_spef.tcl; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  run sdc_$$mode env CHECK_NETLIST=$(HANDOFF_DIR)/gauley_sch.v CHECK_SDC=$(HANDOFF_DIR)/gauley_sch_$$mode.sdc \
	    $(HANDOFF_STA) scripts/check_handoff_sdc.tcl; \
	done; \
	test $$failed -eq 0
endef

handoff-check: handoff-build
	@$(handoff_checks)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The text reports, the insertion-delay file and the manifest are copied to
# the committed folder. The views stay in build/handoff.
handoff: handoff-build
	@status=0; \
	( $(handoff_checks) ) || status=1; \
	mkdir -p $(HANDOFF_RECORD) && rm -f $(HANDOFF_RECORD)/*.rpt $(HANDOFF_RECORD)/*.csv $(HANDOFF_RECORD)/*.txt; \
	cp $(HANDOFF_DIR)/reports/*.rpt $(HANDOFF_DIR)/reports/insertion_delay.csv $(HANDOFF_RECORD)/ || status=1; \
	python3 scripts/handoff_manifest.py write $(HANDOFF_RUN) $(HANDOFF_ODB) $(HANDOFF_RECORD)/manifest.txt \
	  $(HANDOFF_DIR)/gauley_sch.gds $(HANDOFF_DIR)/gauley_sch.v $(HANDOFF_DIR)/gauley_sch_physical.v \
	  $(HANDOFF_DIR)/gauley_sch.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gauley_sch_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/gauley_sch_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/gauley_sch_$(mode).sdc) \
	  $(HANDOFF_RECORD)/*.rpt $(HANDOFF_RECORD)/*.csv || status=1; \
	cp $(HANDOFF_RECORD)/manifest.txt $(HANDOFF_DIR)/manifest.txt; \
	exit $$status
