# ----------------------------------------------------------------------------
# test.mk - sign-off, views and release of release 2.2
# ----------------------------------------------------------------------------

# Release 2.1's filled layout, unchanged, signed off with scan capture as a
# fourth timing mode.  The own checks are release 2.1's and those of the
# manufacturing test.
LP_TEST          ?= build/lp_test
LP_TEST_CONFIG   := signoff/sesia_vec_lp_test.toml
LP_TEST_SIGNOFF  ?= build/signoff/sesia_vec_lp_test
LP_TEST_RELEASE  ?= build/signoff/release_lp_test
LP_TEST_THREADS  ?= 8

.PHONY: lp-test-own lp-test-fill-own lp-test-signoff lp-test-views lp-test-check-views lp-test-release ci-lp-test

# ============================================================================
# Own checks
# ============================================================================

# Each step runs even when an earlier one failed.  lp-test-fill-own runs
# release 2.1's checks with their own variables.
LP_TEST_OWN := lp-test-fill-own lp-test-atpg lp-test-patsim lp-test-patsim-sdf \
               lp-test-inject lp-test-proofs

# Release 2.1's own checks, with the electromigration check reading the
# power and IR results of this level's sign-off, which has them as the
# filled release's has
lp-test-fill-own:
	@$(MAKE) --no-print-directory lp-fill-own LP_FILL_SIGNOFF=$(LP_TEST_SIGNOFF) LP_FILL_CONFIG=$(LP_TEST_CONFIG)

lp-test-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(LP_TEST_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-18s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "lp-test-own: $$failed of $(words $(LP_TEST_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

lp-test-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-final lp-final lp-fill-final || exit 1; \
	signoff run $(LP_TEST_CONFIG) -j $(LP_TEST_THREADS) --out $(LP_TEST_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-test-own || failed=$$((failed + 1)); \
	echo "lp-test-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

# Release 2.1's views with the capture mode's models and constraints added,
# and the test views: the patterns in STIL, the chain description and the
# fault report, which check-views reads back against the pattern set.
# They read the fill stage's database itself, so that no copy of it is made
# in release 2.1's folder.
LP_TEST_VIEW_VARS = FLOW=$(LP_FILL) VIEWS=$(LP_TEST)/views VIEW_DATABASE=fill.odb VIEW_CAPTURE=1 \
                    UPF=$(LP_SRC)/upf/sesia_vec.upf $(LP_EQUIV_VARS)

lp-test-views: $(LP_FILL_GDS) $(LP_FILL)/fill.odb $(LP_SRC)/.patched
	@$(MAKE) --no-print-directory views $(LP_TEST_VIEW_VARS)
	@$(MAKE) --no-print-directory lp-test-atpg lp-test-stil
	cp $(LP_TEST)/atpg/report.txt $(LP_TEST)/views/test/faults.rpt
	cp $(LP_TEST)/atpg/faults.tsv $(LP_TEST)/views/test/faults.tsv

lp-test-check-views: $(LP_FILL_GDS) $(LP_FILL)/fill.odb $(LP_SRC)/.patched $(LP_SYNTH)
	@$(MAKE) --no-print-directory check-views $(LP_TEST_VIEW_VARS) EQUIV_DIR=$(LP_TEST)/views/work/equivalence
	@$(MAKE) --no-print-directory lp-test-stil

lp-test-release:
	@failed=0; \
	$(MAKE) --no-print-directory lp-test-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-test-check-views || failed=$$((failed + 1)); \
	signoff run $(LP_TEST_CONFIG) --release -j $(LP_TEST_THREADS) --out $(LP_TEST_RELEASE) || failed=$$((failed + 1)); \
	echo "lp-test-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The release's lock and description, on release 2.0's patched copy
ci-lp-test:
	@$(MAKE) --no-print-directory lp-src
	@signoff run $(LP_TEST_CONFIG) --only lock,design -j $(LP_TEST_THREADS) --out build/signoff/ci_lp_test
