# ----------------------------------------------------------------------------
# checks.mk - own checks, views and release of release 3.1
# ----------------------------------------------------------------------------

# Release 3.0's routed layout with fill (derivative/m7/fill/fill.mk).  Its
# netlist is release 3.0's, so the checks that read only the netlist are not
# run again, and m7-fill-unchanged holds the netlist and the DEF's cells,
# pins and wiring to release 3.0's instead.  The checks that read the DEF or
# the GDS run on the filled files.  BAD=1 runs each check on its bad input,
# which must fail.
M7_FILL_CONFIG   := signoff/sesia_vec_m7_fill.toml
M7_FILL_LIMITS   := signoff/sesia_vec_m7_fill.limits.toml
M7_FILL_SIGNOFF  ?= build/signoff/sesia_vec_m7_fill
M7_FILL_THREADS  ?= 8
M7_FILL_OWN_DIR  ?= build/owncheck_m7_fill
M7_FILL_DEF      ?= $(M7_FILL)/final.def
M7_FILL_NETLIST  ?= $(M7_FILL)/final.v
M7_FILL_GDS      ?= $(M7_FILL)/sesia_vec.gds

.PHONY: m7-fill-own m7-fill-unchanged m7-fill-floorplan m7-fill-tm2 m7-fill-lef-pins m7-fill-timing

# ============================================================================
# Netlist and layout unchanged
# ============================================================================

# The bad layout moves one component by ten sites
M7_FILL_SAME_DEF = $(if $(BAD),$(M7_FILL_OWN_DIR)/bad/moved.def,$(M7_FILL_DEF))

$(M7_FILL_OWN_DIR)/bad/moved.def: $(M7_FILL_DEF) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py move-component --def $< -o $@

m7-fill-unchanged: $(M7_FILL_SAME_DEF) $(M7_FILL_NETLIST)
	@$(PYTHON) scripts/check_same_layout.py --def $(M7_FILL_SAME_DEF) --reference $(M7)/final.def \
	    --netlist $(M7_FILL_NETLIST) --reference-netlist $(M7)/final.v

# ============================================================================
# Layout checks
# ============================================================================

# Release 3.0's floorplan check with its settings and bad layout, on the
# filled DEF and against the release's own limits
m7-fill-floorplan:
	@$(MAKE) --no-print-directory m7-floorplan M7_OWN_DEF=$(M7_FILL_DEF) M7_OWN_DIR=$(M7_FILL_OWN_DIR)/floorplan \
	    M7_LIMITS=$(M7_FILL_LIMITS)

# The bad layout moves one TopMetal2 fill shape to 1 um from a strap
M7_FILL_TM2_DEF = $(if $(BAD),$(M7_FILL_OWN_DIR)/bad/tm2.def,$(M7_FILL_DEF))

$(M7_FILL_OWN_DIR)/bad/tm2.def: $(M7_FILL_DEF) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py fill-by-strap --def $< -o $@

m7-fill-tm2: $(M7_FILL_TM2_DEF)
	@$(PYTHON) scripts/check_tm2.py --def $(M7_FILL_TM2_DEF) --settings flow/settings.tcl --filled

# The abstract of the filled layout against its DEF, with every pin shape and
# label looked up in the filled GDS.  The bad GDS lacks one pin label.
M7_FILL_PIN_GDS = $(if $(BAD),$(M7_FILL_OWN_DIR)/bad/sesia_vec.gds,$(M7_FILL_GDS))

$(M7_FILL_OWN_DIR)/bad/sesia_vec.gds: $(M7_FILL_GDS) scripts/bad_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bad_layout.py drop-label --gds $< --map $(PLATFORM)/sg13g2.map -o $@

m7-fill-lef-pins: $(M7_FILL)/eco.odb $(M7_FILL_PIN_GDS)
	@$(MAKE) --no-print-directory $(M7_FILL)/views/sesia_vec.lef $(M7_FILL_VIEW_VARS)
	@$(PYTHON) scripts/check_lef_pins.py --lef $(M7_FILL)/views/sesia_vec.lef --def $(M7_FILL_DEF) --gds $(M7_FILL_PIN_GDS)

# Release 2.1's timing check with the derivative's macro and settings.  The
# bad layout drops the fill, which then adds no capacitance.
m7-fill-timing:
	@$(MAKE) --no-print-directory lp-fill-timing LP_FILL_TIMING_LAYOUT=$(M7_FILL)/fill.odb \
	    LP_FILL_TIMING_DIR=$(M7_FILL_OWN_DIR)/timing TIMING_SETTINGS=$(M7_FILL_SETTINGS)

# Release 2.1's electromigration check (respin/fill/em.mk) on the filled
# derivative, with the SPEF of its timing check.  The bad run judges against
# a quarter of the kit's limits, which the worst items exceed.
M7_FILL_EM_DIR   ?= $(M7_FILL_OWN_DIR)/em
M7_FILL_EM_SPEF  ?= $(M7_FILL_OWN_DIR)/timing/kit/grounded_slow.spef
M7_FILL_EM_WORK   = $(M7_FILL_EM_DIR)$(if $(BAD),/bad)
M7_FILL_EM_SCALE  = $(if $(BAD),0.25,1.0)

.PHONY: m7-fill-em m7-fill-em-picture

m7-fill-em: $(M7_FILL)/fill.odb
	$(call em_check,$(M7_FILL_CONFIG),$(M7_FILL),$(M7_FILL_SIGNOFF),$(M7_FILL_EM_WORK),$(M7_FILL_EM_SPEF),$(M7_MACRO),$<,$(M7_FILL_EM_SCALE))

m7-fill-em-picture: $(M7_FILL_EM_DIR)/items.tsv
	$(PYTHON) scripts/em_picture.py --items $< --net VDD_SW --die 2037.12 1697.22 \
	    --title "Release 3.1, VDD_SW" -o $(M7_FILL_EM_DIR)/em_vdd_sw.png

# ============================================================================
# All steps
# ============================================================================

# Each step runs even when an earlier one failed
M7_FILL_OWN := m7-fill-unchanged m7-fill-floorplan m7-fill-tm2 m7-fill-lef-pins m7-fill-timing m7-fill-em

m7-fill-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(M7_FILL_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-18s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "m7-fill-own: $$failed of $(words $(M7_FILL_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# The release's sign-off configuration, then the own checks.  Release 3.0's
# final layout is the frozen start, and release 2.0's holds the pin order
# that the floorplan check compares.
.PHONY: m7-fill-signoff m7-fill-views m7-fill-check-views m7-fill-release ci-m7-fill

m7-fill-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory lp-final m7-synth m7-final m7-fill-final || exit 1; \
	signoff run $(M7_FILL_CONFIG) -j $(M7_FILL_THREADS) --out $(M7_FILL_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-fill-own || failed=$$((failed + 1)); \
	echo "m7-fill-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

# The view rules read the routed database as $(FLOW)/eco.odb, so the filled
# folder gets a copy of the fill stage's database under that name
M7_FILL_VIEW_VARS = FLOW=$(M7_FILL) VIEWS=$(M7_FILL)/views UPF=$(M7_SRC)/upf/sesia_vec.upf \
                    RESPIN_SETTINGS=$(M7_SETTINGS) $(M7_EQUIV_VARS)

ifneq ($(FLOW),$(M7_FILL))
$(M7_FILL)/eco.odb: $(M7_FILL)/fill.odb
	cp $< $@
endif

m7-fill-views: $(M7_FILL_GDS) $(M7_FILL)/eco.odb $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory views $(M7_FILL_VIEW_VARS)

m7-fill-check-views: $(M7_FILL_GDS) $(M7_FILL)/eco.odb $(M7_SRC)/.patched $(M7_SYNTH)
	@$(MAKE) --no-print-directory check-views $(M7_FILL_VIEW_VARS) EQUIV_DIR=$(M7_FILL)/views/work/equivalence

M7_FILL_RELEASE ?= build/signoff/release_m7_fill

m7-fill-release:
	@failed=0; \
	$(MAKE) --no-print-directory m7-fill-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory m7-fill-check-views || failed=$$((failed + 1)); \
	signoff run $(M7_FILL_CONFIG) --release -j $(M7_FILL_THREADS) --out $(M7_FILL_RELEASE) || failed=$$((failed + 1)); \
	echo "m7-fill-release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================

# The release's lock and description, on release 3.0's patched copy
ci-m7-fill:
	@$(MAKE) --no-print-directory m7-src
	@signoff run $(M7_FILL_CONFIG) --only lock,design -j $(M7_FILL_THREADS) --out build/signoff/ci_m7_fill
