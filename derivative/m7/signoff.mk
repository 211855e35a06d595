# ----------------------------------------------------------------------------
# signoff.mk - sign-off, views and release of the seven-macro derivative
# ----------------------------------------------------------------------------

M7_CONFIG   := signoff/sesia_vec_m7.toml
M7_SIGNOFF  ?= build/signoff/sesia_vec_m7
M7_THREADS  ?= 8

.PHONY: m7-signoff m7-views m7-check-views m7-release ci-m7

# ============================================================================
# Sign-off
# ============================================================================

# The derivative's sign-off configuration, then the project's own checks on
# its layout and netlist (derivative/m7/checks.mk).  Release 2.0's final
# layout is the reference of the frozen ports and pin order.
m7-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory lp-final m7-synth m7-final || exit 1; \
	signoff run $(M7_CONFIG) -j $(M7_THREADS) --out $(M7_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-own || failed=$$((failed + 1)); \
	echo "m7-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

# The view sessions and read-back checks read the derivative's settings for
# the 1024x64's Liberty and LEF
M7_VIEW_VARS = FLOW=$(M7) VIEWS=$(M7)/views UPF=$(M7_SRC)/upf/sesia_vec.upf RESPIN_SETTINGS=$(M7_SETTINGS) \
               $(M7_EQUIV_VARS)

m7-views: $(M7)/sesia_vec.gds $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory views $(M7_VIEW_VARS)

m7-check-views: $(M7)/sesia_vec.gds $(M7_SRC)/.patched $(M7_SYNTH)
	@$(MAKE) --no-print-directory check-views $(M7_VIEW_VARS)

M7_RELEASE ?= build/signoff/release_m7

m7-release:
	@failed=0; \
	$(MAKE) --no-print-directory m7-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-check-views || failed=$$((failed + 1)); \
	signoff run $(M7_CONFIG) --release -j $(M7_THREADS) --out $(M7_RELEASE) || failed=$$((failed + 1)); \
	echo "m7-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The derivative's lock, description and benches, its latency, pauses and
# rate runs at five to eight lanes, then its flow through global placement,
# the placed netlist against the patched RTL and the early sign-off on the
# placed layout; every step runs even when one fails.
M7_EARLY := build/signoff/early_m7

ci-m7:
	@failed=0; \
	$(MAKE) --no-print-directory m7-src || exit 1; \
	signoff run $(M7_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci_m7 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-latency-lanes || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-rate-lanes || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-place || exit 1; \
	$(MAKE) --no-print-directory equivalence NETLIST=$(M7)/place.v $(M7_EQUIV_VARS) || failed=$$((failed + 1)); \
	signoff run $(M7_CONFIG) --early $(M7)/place.def --out $(M7_EARLY) -j 8 || failed=$$((failed + 1)); \
	echo "ci-m7: $$failed of 5 checks failed"; test $$failed -eq 0
