# ----------------------------------------------------------------------------
# test.mk - sign-off, views and release of release 3.2
# ----------------------------------------------------------------------------

# Release 3.1's filled layout, unchanged, signed off with scan capture as a
# fourth timing mode.  The own checks are release 3.1's and those of the
# manufacturing test.
M7_TEST          ?= build/m7_test
M7_TEST_CONFIG   := signoff/sesia_vec_m7_test.toml
M7_TEST_SIGNOFF  ?= build/signoff/sesia_vec_m7_test
M7_TEST_RELEASE  ?= build/signoff/release_m7_test
M7_TEST_THREADS  ?= 8

.PHONY: m7-test-own m7-test-fill-own m7-test-signoff m7-test-views m7-test-check-views m7-test-release ci-m7-test

# ============================================================================
# Own checks
# ============================================================================

# Each step runs even when an earlier one failed.  m7-test-fill-own runs
# release 3.1's checks with their own variables.
M7_TEST_OWN := m7-test-fill-own m7-test-atpg m7-test-patsim m7-test-patsim-sdf \
               m7-test-inject m7-test-proofs

# Release 3.1's own checks, with the electromigration check reading the
# power and IR results of this level's sign-off, which has them as the
# filled release's has
m7-test-fill-own:
	@$(MAKE) --no-print-directory m7-fill-own M7_FILL_SIGNOFF=$(M7_TEST_SIGNOFF) M7_FILL_CONFIG=$(M7_TEST_CONFIG)

m7-test-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(M7_TEST_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-18s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "m7-test-own: $$failed of $(words $(M7_TEST_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

m7-test-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory lp-final m7-synth m7-final m7-fill-final || exit 1; \
	signoff run $(M7_TEST_CONFIG) -j $(M7_TEST_THREADS) --out $(M7_TEST_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-test-own || failed=$$((failed + 1)); \
	echo "m7-test-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

# Release 3.1's views with the capture mode's models and constraints added,
# and the test views: the patterns in STIL, the chain description and the
# fault report, which check-views reads back against the pattern set.
# They read the fill stage's database itself, so that no copy of it is made
# in release 3.1's folder.
M7_TEST_VIEW_VARS = FLOW=$(M7_FILL) VIEWS=$(M7_TEST)/views VIEW_DATABASE=fill.odb VIEW_CAPTURE=1 \
                    UPF=$(M7_SRC)/upf/sesia_vec.upf RESPIN_SETTINGS=$(M7_SETTINGS) $(M7_EQUIV_VARS)

m7-test-views: $(M7_FILL_GDS) $(M7_FILL)/fill.odb $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory views $(M7_TEST_VIEW_VARS)
	@$(MAKE) --no-print-directory m7-test-atpg m7-test-stil
	cp $(M7_TEST)/atpg/report.txt $(M7_TEST)/views/test/faults.rpt
	cp $(M7_TEST)/atpg/faults.tsv $(M7_TEST)/views/test/faults.tsv

m7-test-check-views: $(M7_FILL_GDS) $(M7_FILL)/fill.odb $(M7_SRC)/.patched $(M7_SYNTH)
	@$(MAKE) --no-print-directory check-views $(M7_TEST_VIEW_VARS) EQUIV_DIR=$(M7_TEST)/views/work/equivalence
	@$(MAKE) --no-print-directory m7-test-stil

m7-test-release:
	@failed=0; \
	$(MAKE) --no-print-directory m7-test-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-test-check-views || failed=$$((failed + 1)); \
	signoff run $(M7_TEST_CONFIG) --release -j $(M7_TEST_THREADS) --out $(M7_TEST_RELEASE) || failed=$$((failed + 1)); \
	echo "m7-test-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The release's lock and description, on release 3.0's patched copy
ci-m7-test:
	@$(MAKE) --no-print-directory m7-src
	@signoff run $(M7_TEST_CONFIG) --only lock,design -j $(M7_TEST_THREADS) --out build/signoff/ci_m7_test
