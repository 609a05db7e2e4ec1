# ============================================================================
# backend.mk : scan, clock tree, routing, ECO, GDS and sign-off targets
# ============================================================================

BACKEND_DIR       := build/backend
BACKEND_THREADS   ?= 8
# The router keeps the results of every worker of a batch until the batch
# ends, about a quarter of the die, and each running worker adds about
# 1.75 GB. glibc also keeps the freed memory, which took run route-freeze to
# 43.8 GB at 10 threads. With jemalloc the memory goes back between batches,
# and the first batch peaked at 21 GB with 6 threads against 28 GB with 10,
# where the whole first pass peaked at 39.0 GB (run route-memory). By those
# figures 8 threads would peak near 35.5 GB and 6 near 32 GB. The stage runs
# at 8, under the 36 GB that leaves room for other runs. Results repeat at one
# thread count only.
DRT_THREADS       ?= 8

JEMALLOC          ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_ENV         = LD_PRELOAD=$(JEMALLOC)
BACKEND_PLATFORM  := $(FLOW_HOME)/platforms/asap7
BACKEND_OPENROAD  ?= openroad -no_init -no_splash -exit
BACKEND_SDC_FILES := constraints/func.sdc constraints/clock.tcl constraints/ports.tcl
DESIGN_TOP        ?= gauley_sch

# The placed database comes from the place target of flow.mk. Clearing
# BACKEND_AFTER runs the stages below on the placed database as it stands.
PLACED_ODB        ?= build/flow/3_place.odb
BACKEND_AFTER     ?= place

.PHONY: scan-stitch cts global-route route finish eco gds own-checks signoff-run

# ----------------------------------------------------------------------------
# Stages by content
# ----------------------------------------------------------------------------
# $(call backend_stage,NAME,OUTPUT,INPUTS,COMMAND) runs COMMAND when OUTPUT
# is missing or when the sha256 of INPUTS differs from the last good run.
# Dates are never compared, so a fresh checkout reuses nothing it lacks and
# a touched file with the same content redoes nothing.
define backend_stage
	@mkdir -p $(BACKEND_DIR)/stamps $(BACKEND_DIR)/logs
	@sums=$$(sha256sum $(3)) || exit 1; \
	digest=$$(echo "$$sums" | sha256sum | cut -d' ' -f1); \
	stamp=$(BACKEND_DIR)/stamps/$(1).sha256; \
	log=$(BACKEND_DIR)/logs/$(1).log; \
	if [ -f $(2) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged, keeping $(2)"; \
	  exit 0; \
	fi; \
	echo "$(1): running, log in $$log"; \
	rm -f $$stamp; \
	start=$$(date +%s); \
	memory=$(BACKEND_DIR)/logs/$(1).memory; \
	if ! /usr/bin/time -o $$memory -f '%M' sh -c '$(subst ','\'',$(4))' > $$log 2>&1; then \
	  tail -n 40 $$log >&2; \
	  echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, see $$log" >&2; \
	  exit 1; \
	fi; \
	if [ ! -f $(2) ]; then \
	  echo "$(1): finished without writing $(2)" >&2; \
	  exit 1; \
	fi; \
	echo $$digest > $$stamp; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s, peak memory $$(( $$(tail -n 1 $$memory) / 1024 )) MB"
endef

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
scan-stitch: $(BACKEND_AFTER)
	$(call backend_stage,scan_stitch,$(BACKEND_DIR)/3_stitch.odb,$(PLACED_ODB) flow/scan_stitch.tcl,env PLACED_ODB=$(PLACED_ODB) $(BACKEND_OPENROAD) flow/scan_stitch.tcl)

cts: scan-stitch
	$(call backend_stage,cts,$(BACKEND_DIR)/4_cts.odb,$(BACKEND_DIR)/3_stitch.odb flow/cts.tcl $(BACKEND_SDC_FILES),$(BACKEND_OPENROAD) flow/cts.tcl)

global-route: cts
	$(call backend_stage,global_route,$(BACKEND_DIR)/5_1_grt.odb,$(BACKEND_DIR)/4_cts.odb flow/global_route.tcl $(BACKEND_SDC_FILES),env BACKEND_THREADS=$(BACKEND_THREADS) $(BACKEND_OPENROAD) flow/global_route.tcl)

route: global-route
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	$(call backend_stage,route,$(BACKEND_DIR)/5_route.odb,$(BACKEND_DIR)/5_1_grt.odb flow/detailed_route.tcl,env $(ROUTER_ENV) DRT_THREADS=$(DRT_THREADS) $(BACKEND_OPENROAD) flow/detailed_route.tcl)

finish: route
	$(call backend_stage,finish,$(BACKEND_DIR)/6_1_fill.odb,$(BACKEND_DIR)/5_route.odb flow/finish.tcl,$(BACKEND_OPENROAD) flow/finish.tcl)

# The ECO routes only its changed nets, so its router runs at 6 threads
# beside other jobs. Only the router session preloads jemalloc. A routing
# round whose router report or whose check of the routed nets (ECO_STEP
# check, a session of its own) ends with misses exits with 3, and the next
# round routes their nets again too, up to ECO_ROUNDS rounds. A second pass
# (ECO_PASSES) starts from the first pass's result where its extracted hold
# is still under the target. Each step records its time and peak memory in
# logs/.
ECO_THREADS       ?= 6
ECO_ROUNDS        ?= 4
ECO_PASSES        ?= 2

eco: finish
	@test -f $(JEMALLOC) || { echo "eco: $(JEMALLOC) is missing (Debian package libjemalloc2)" >&2; exit 1; }
	$(call backend_stage,eco,$(BACKEND_DIR)/6_final.odb,$(BACKEND_DIR)/6_1_fill.odb flow/eco.tcl $(BACKEND_SDC_FILES),for pass in $$(seq 1 $(ECO_PASSES)); do steps="repair route after"; if [ $$pass -eq 1 ]; then steps="measure $$steps"; elif [ "$$(cat $(BACKEND_DIR)/eco_needed)" != 1 ]; then break; fi; for step in $$steps; do preload=; rounds=1; if [ $$step = route ]; then preload=$(ROUTER_ENV); rounds="$$(seq 1 $(ECO_ROUNDS))"; fi; for round in $$rounds; do env $$preload BACKEND_DIR=$(BACKEND_DIR) ECO_PASS=$$pass ECO_STEP=$$step ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) DRT_THREADS=$(ECO_THREADS) BACKEND_THREADS=$(BACKEND_THREADS) /usr/bin/time -o $(BACKEND_DIR)/logs/eco_$${pass}_$${step}_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) flow/eco.tcl; status=$$?; if [ $$step = route ] && [ $$status -eq 0 ]; then env BACKEND_DIR=$(BACKEND_DIR) ECO_PASS=$$pass ECO_STEP=check ECO_ROUND=$$round ECO_ROUNDS=$(ECO_ROUNDS) DRT_THREADS=$(ECO_THREADS) /usr/bin/time -o $(BACKEND_DIR)/logs/eco_$${pass}_check_$$round.time -f "%e s %M kB" $(BACKEND_OPENROAD) flow/eco.tcl; status=$$?; fi; [ $$status -eq 3 ] || break; done; [ $$status -eq 0 ] || exit 1; done; done)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Sub-makes are called as plain make, not $(MAKE). GNU make runs a line that
# names $(MAKE) even under -n, and a 'make -n gds' then wrote the stage's
# stamp over a GDS that it had not streamed.
# The technology file lists its LEFs relative to the DEF's folder, so it is
# written next to the DEF. Otherwise KLayout drops the vias with a warning.
GDS_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(BACKEND_PLATFORM)/lef/fakeram_256x64.lef \
            $(BACKEND_PLATFORM)/lef/fakeram7_256x32.lef
GDS_CELLS := $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: eco
	$(call backend_stage,gds,$(BACKEND_DIR)/6_final.gds,$(BACKEND_DIR)/6_final.def $(GDS_LEFS) $(GDS_CELLS),make --no-print-directory -f flow/backend.mk stream-gds)

.PHONY: stream-gds
stream-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BACKEND_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) \
	  --reference-dir $(BACKEND_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(BACKEND_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= \
	  -rd out_file=$(BACKEND_DIR)/6_final.gds \
	  -rd tech_file=$(BACKEND_DIR)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------
# Each check prints what it measured and exits non-zero on a miss. Every
# check runs even after a failure, and the target fails if any did.
OWN_RESULTS := $(BACKEND_DIR)/own_checks.txt

own-checks: gds
	@mkdir -p $(BACKEND_DIR)
	@: > $(OWN_RESULTS); failed=0; \
	run() { \
	  name=$$1; shift; \
	  echo "== $$name: $$*" >> $(OWN_RESULTS); \
	  if "$$@" >> $(OWN_RESULTS) 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  echo "$$result $$name" | tee -a $(OWN_RESULTS); \
	}; \
	run scan_shift scripts/check_scan_shift.py; \
	run xprop scripts/check_xprop.py --netlist $(BACKEND_DIR)/6_final.v; \
	run clock_tree scripts/check_clock_tree.tcl; \
	run hold_buffers scripts/check_hold_buffers.tcl; \
	run slvt_share scripts/check_slvt_share.tcl; \
	run floorplan env CHECK_DB=$(BACKEND_DIR)/6_final.odb CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
	  MAX_ROUTING_LAYER=M7 $(BACKEND_OPENROAD) scripts/check_floorplan.tcl; \
	exit $$failed

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: gds route-picture
	@status=0; \
	signoff run signoff/gauley_sch.toml --out build/signoff/gauley_sch $(SIGNOFF_FLAGS) || status=1; \
	make --no-print-directory own-checks || status=1; \
	exit $$status
