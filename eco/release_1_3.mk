# ============================================================================
# release_1_3.mk : release 1.3, CREDIT_ERR checks of the bench
# ============================================================================
# Included by the top-level Makefile after release_1_2.mk. Release 1.3
# changes only the bench: eco/release_1_3.patch is applied to a copy of
# release 1.2's patched sources under build/release-1.3. The RTL, netlists and
# layout are release 1.2's, so the sign-off runs on the database, netlists and
# GDS that make release-1.2 leaves.

R13_PATCH  := eco/release_1_3.patch
R13_DIR    := build/release-1.3
R13_SRC    := $(R13_DIR)/src
R13_CONFIG := signoff/gauley_sch-release_1_3.toml

.PHONY: r13-src r13-bench r13-mutants r13-coverage r13-faults r13-signoff release-1.3

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
r13-src:
	$(call backend_stage,r13_src,$(R13_SRC)/rtl/gauley_sch.sv,$(ECO_COPIED) $(ECO_PATCH) $(R12_PATCH) $(R13_PATCH),rm -rf $(R13_SRC) && mkdir -p $(R13_SRC) && cp --parents $(ECO_COPIED) $(R13_SRC)/ && patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) && patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(R12_PATCH) && patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(R13_PATCH))

# ----------------------------------------------------------------------------
# Bench, mutants, coverage and planted faults of the copy
# ----------------------------------------------------------------------------
r13-bench: r13-src
	$(SIGNOFF) run $(R13_CONFIG) --only lock,design,bench --out build/signoff-r13-bench

r13-mutants: r13-src
	$(SIGNOFF) run $(R13_CONFIG) --only lock,design,bench,mutants --out build/signoff-r13-mutants

r13-coverage: r13-src
	$(SIGNOFF) run $(R13_CONFIG) --only coverage --out build/signoff-r13-coverage

r13-faults: r13-src
	$(SIGNOFF) run $(R13_CONFIG) --only bench,faults --out build/signoff-r13-faults

# ----------------------------------------------------------------------------
# Sign-off of release 1.3 on release 1.2's layout, and its own checks
# ----------------------------------------------------------------------------
r13-signoff: r12-synth r12-gds r13-src
	@status=0; \
	signoff run $(R13_CONFIG) --out build/signoff/gauley_sch-release_1_3 $(SIGNOFF_FLAGS) || status=1; \
	make --no-print-directory r12-own-checks || status=1; \
	exit $$status

release-1.3: r13-signoff
