# ----------------------------------------------------------------------------
# lp.mk - low-power respin, release 2.0
# ----------------------------------------------------------------------------

# Release 1.3's sources (release 1.0's with ECO 1's and ECO 3's patches) with
# the respin's patch on top, synthesized and laid out anew with the flow of
# release 1.0 and the respin's settings (Sesia-VEC implementation
# specification, section 14).
LP          := build/lp
LP_SRC      := $(LP)/src
LP_HASHES   := $(LP)/hashes
LP_PATCHES  := $(ECO3_PATCHES) $(sort $(wildcard respin/lp/*.patch))
LP_RTL      := $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
LP_CONFIG   := signoff/sesia_vec_lp.toml
LP_SIGNOFF  ?= build/signoff/sesia_vec_lp
LP_SYNTH    := $(LP)/synth/sesia_vec.v

.PHONY: lp-src lp-synth lp-equivalence

LP_EQUIV_VARS = EQUIV_RTL="$(LP_RTL)" EQUIV_HINTS="--stages $(LP)/synth/stages"

lp-src:   $(LP_SRC)/.patched
lp-synth: $(LP_SYNTH)

$(LP_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

lp_stamps = $(addprefix $(LP_HASHES)/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

$(LP_SRC)/.patched: $(call lp_stamps,$(LP_PATCHES) $(ECO1_SOURCES) eco/eco1/design.py)
	$(call remove_folder,$(LP_SRC))
	mkdir -p $(LP_SRC)
	cp -r $(ECO1_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	$(PYTHON) $(LP_SRC)/model/gen_cases.py --output $(LP_SRC)/tests/cases
	$(PYTHON) eco/eco1/design.py --src $(LP_SRC) -o $(LP)/design.json
	touch $@

$(LP_RTL) $(LP_SRC)/upf/sesia_vec.upf: $(LP_SRC)/.patched

$(LP_SYNTH): $(call lp_stamps,$(LP_RTL) $(SDC_FILES) tools/synth.tcl)
	$(call synthesize,$(LP)/synth,$(LP_RTL))

# ============================================================================
# Layout
# ============================================================================

# The flow's stages on the respin's netlist, with the respin's settings
LP_FLOW_VARS = FLOW=$(LP) FLOW_NETLIST=$(LP_SYNTH) RESPIN_SETTINGS=respin/lp/settings.tcl \
               RESPIN_SCRIPTS="$(sort $(wildcard respin/lp/*.tcl respin/lp/*.py)) derivative/m7/clock_roots.tcl \
                               derivative/m7/gate_roots.tcl"

.PHONY: lp-final lp-place lp-groute lp-picture

lp-place: $(LP_SYNTH)
	@$(MAKE) --no-print-directory place $(LP_FLOW_VARS)

lp-groute: $(LP_SYNTH)
	@$(MAKE) --no-print-directory groute $(LP_FLOW_VARS)

lp-final: $(LP_SYNTH)
	@$(MAKE) --no-print-directory gds $(LP_FLOW_VARS)

# Picture of the final layout with the clock gates and spare clusters marked
lp-picture: $(LP)/lp.png

$(LP)/lp.png: $(call lp_stamps,$(LP)/final.def scripts/lp_picture.py)
	$(PYTHON) scripts/lp_picture.py --def $(LP)/final.def -o $@

# ============================================================================
# Sign-off
# ============================================================================

# The respin's sign-off configuration, then the project's own checks on its
# layout and netlist (respin/lp/checks.mk).  Release 1.3's final layout is
# the reference of the frozen pins and outline.
.PHONY: lp-signoff lp-views lp-check-views lp-release

lp-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-final lp-synth lp-final || exit 1; \
	signoff run $(LP_CONFIG) -j 8 --out $(LP_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-own || failed=$$((failed + 1)); \
	echo "lp-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

LP_VIEW_VARS = FLOW=$(LP) VIEWS=$(LP)/views UPF=$(LP_SRC)/upf/sesia_vec.upf $(LP_EQUIV_VARS)

lp-views: $(LP)/sesia_vec.gds $(LP_SRC)/.patched
	@$(MAKE) --no-print-directory views $(LP_VIEW_VARS)

lp-check-views: $(LP)/sesia_vec.gds $(LP_SRC)/.patched $(LP_SYNTH)
	@$(MAKE) --no-print-directory check-views $(LP_VIEW_VARS)

LP_RELEASE ?= build/signoff/release_lp

lp-release:
	@failed=0; \
	$(MAKE) --no-print-directory lp-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-check-views || failed=$$((failed + 1)); \
	signoff run $(LP_CONFIG) --release -j 8 --out $(LP_RELEASE) || failed=$$((failed + 1)); \
	echo "lp-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The respin's lock, description and bench, its latency, pauses and rate
# runs at five to eight lanes, then its flow through the trial global route,
# the placed netlist against the patched RTL and the early sign-off; every
# step runs even when one fails.
LP_EARLY := build/signoff/early_lp

.PHONY: ci-lp
ci-lp:
	@failed=0; \
	$(MAKE) --no-print-directory lp-src || exit 1; \
	signoff run $(LP_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci_lp || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-latency-lanes || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-rate-lanes || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-groute || exit 1; \
	$(MAKE) --no-print-directory equivalence NETLIST=$(LP)/place.v $(LP_EQUIV_VARS) || failed=$$((failed + 1)); \
	signoff run $(LP_CONFIG) --early $(LP)/place.def --out $(LP_EARLY) -j 8 || failed=$$((failed + 1)); \
	echo "ci-lp: $$failed of 5 checks failed"; test $$failed -eq 0
include respin/lp/checks.mk
include respin/lp/power.mk
