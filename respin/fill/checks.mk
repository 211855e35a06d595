# ----------------------------------------------------------------------------
# checks.mk - own checks, views and release of release 2.1
# ----------------------------------------------------------------------------

# Release 2.0's routed layout with fill (respin/fill/fill.mk).  Its netlist
# is release 2.0's, so the checks that read only the netlist are not run
# again, and lp-fill-unchanged holds the netlist and the DEF's cells, pins
# and wiring to release 2.0's instead.  The checks that read the DEF or the
# GDS run on the filled files.  BAD=1 runs each check on its bad input, which
# must fail.
LP_FILL          ?= build/lp_fill
LP_FILL_CONFIG   := signoff/sesia_vec_lp_fill.toml
LP_FILL_LIMITS   := signoff/sesia_vec_lp_fill.limits.toml
LP_FILL_SIGNOFF  ?= build/signoff/sesia_vec_lp_fill
LP_FILL_THREADS  ?= 8
LP_FILL_OWN_DIR  ?= build/owncheck_lp_fill
LP_FILL_DEF      ?= $(LP_FILL)/final.def
LP_FILL_NETLIST  ?= $(LP_FILL)/final.v
LP_FILL_GDS      ?= $(LP_FILL)/sesia_vec.gds

.PHONY: lp-fill-own lp-fill-unchanged lp-fill-floorplan lp-fill-tm2 lp-fill-lef-pins

# ============================================================================
# Netlist and layout unchanged
# ============================================================================

# The filled netlist must equal release 2.0's line for line, and the filled
# DEF must carry release 2.0's die area, components, pins and wiring.  The
# bad layout moves one component by ten sites.
LP_FILL_SAME_DEF = $(if $(BAD),$(LP_FILL_OWN_DIR)/bad/moved.def,$(LP_FILL_DEF))

$(LP_FILL_OWN_DIR)/bad/moved.def: $(LP_FILL_DEF) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py move-component --def $< -o $@

lp-fill-unchanged: $(LP_FILL_SAME_DEF) $(LP_FILL_NETLIST)
	@$(PYTHON) scripts/check_same_layout.py --def $(LP_FILL_SAME_DEF) --reference $(LP)/final.def \
	    --netlist $(LP_FILL_NETLIST) --reference-netlist $(LP)/final.v

# ============================================================================
# Layout checks
# ============================================================================

# Release 2.0's floorplan check with its settings and bad layout, on the
# filled DEF and against the release's own limits
lp-fill-floorplan:
	@$(MAKE) --no-print-directory lp-floorplan LP_OWN_DEF=$(LP_FILL_DEF) LP_OWN_DIR=$(LP_FILL_OWN_DIR) \
	    LP_LIMITS=$(LP_FILL_LIMITS)

# TM2.bR with the fill counted, and the fill's own width and spacing.  The
# bad layout moves one TopMetal2 fill shape to 1 um from a strap.
LP_FILL_TM2_DEF = $(if $(BAD),$(LP_FILL_OWN_DIR)/bad/tm2.def,$(LP_FILL_DEF))

$(LP_FILL_OWN_DIR)/bad/tm2.def: $(LP_FILL_DEF) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py fill-by-strap --def $< -o $@

lp-fill-tm2: $(LP_FILL_TM2_DEF)
	@$(PYTHON) scripts/check_tm2.py --def $(LP_FILL_TM2_DEF) --settings flow/settings.tcl --filled

# The abstract of the filled layout against its DEF, with every pin shape and
# label looked up in the filled GDS.  The bad GDS lacks one pin label.
LP_FILL_PIN_GDS = $(if $(BAD),$(LP_FILL_OWN_DIR)/bad/sesia_vec.gds,$(LP_FILL_GDS))

$(LP_FILL_OWN_DIR)/bad/sesia_vec.gds: $(LP_FILL_GDS) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py drop-label --gds $< --map $(PLATFORM)/sg13g2.map -o $@

lp-fill-lef-pins: $(LP_FILL)/eco.odb $(LP_FILL_PIN_GDS)
	@$(MAKE) --no-print-directory $(LP_FILL)/views/sesia_vec.lef $(LP_FILL_VIEW_VARS)
	@$(PYTHON) scripts/check_lef_pins.py --lef $(LP_FILL)/views/sesia_vec.lef --def $(LP_FILL_DEF) --gds $(LP_FILL_PIN_GDS)

# ============================================================================
# All steps
# ============================================================================

# Each step runs even when an earlier one failed.  lp-fill-timing
# (respin/fill/timing.mk) times the filled layout.
LP_FILL_OWN := lp-fill-unchanged lp-fill-floorplan lp-fill-tm2 lp-fill-lef-pins lp-fill-timing lp-fill-em

lp-fill-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(LP_FILL_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-18s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "lp-fill-own: $$failed of $(words $(LP_FILL_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# The release's sign-off configuration, then the own checks.  Release 2.0's
# final layout is the frozen start, and release 1.3's holds the pins that
# the floorplan check compares.
.PHONY: lp-fill-signoff lp-fill-views lp-fill-check-views lp-fill-release ci-lp-fill

lp-fill-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-final lp-final lp-fill-final || exit 1; \
	signoff run $(LP_FILL_CONFIG) -j $(LP_FILL_THREADS) --out $(LP_FILL_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-fill-own || failed=$$((failed + 1)); \
	echo "lp-fill-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

# The view rules read the routed database as $(FLOW)/eco.odb, so the filled
# folder gets a copy of the fill stage's database under that name.  The copy
# rule is left out where FLOW is the filled folder, in which the layout
# stages' own rule names the file.
LP_FILL_VIEW_VARS = FLOW=$(LP_FILL) VIEWS=$(LP_FILL)/views UPF=$(LP_SRC)/upf/sesia_vec.upf $(LP_EQUIV_VARS)

ifneq ($(FLOW),$(LP_FILL))
$(LP_FILL)/eco.odb: $(LP_FILL)/fill.odb
	cp $< $@
endif

lp-fill-views: $(LP_FILL_GDS) $(LP_FILL)/eco.odb $(LP_SRC)/.patched
	@$(MAKE) --no-print-directory views $(LP_FILL_VIEW_VARS)

# The netlist view's proof runs in the views' folder, apart from the other
# releases' proofs in build/equivalence.
lp-fill-check-views: $(LP_FILL_GDS) $(LP_FILL)/eco.odb $(LP_SRC)/.patched $(LP_SYNTH)
	@$(MAKE) --no-print-directory check-views $(LP_FILL_VIEW_VARS) EQUIV_DIR=$(LP_FILL)/views/work/equivalence

LP_FILL_RELEASE ?= build/signoff/release_lp_fill

lp-fill-release:
	@failed=0; \
	$(MAKE) --no-print-directory lp-fill-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory lp-fill-check-views || failed=$$((failed + 1)); \
	signoff run $(LP_FILL_CONFIG) --release -j $(LP_FILL_THREADS) --out $(LP_FILL_RELEASE) || failed=$$((failed + 1)); \
	echo "lp-fill-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The release's lock and description, on release 2.0's patched copy
ci-lp-fill:
	@$(MAKE) --no-print-directory lp-src
	@signoff run $(LP_FILL_CONFIG) --only lock,design -j $(LP_FILL_THREADS) --out build/signoff/ci_lp_fill
