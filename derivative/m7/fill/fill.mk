# ----------------------------------------------------------------------------
# fill.mk - metal and front-end fill of release 3.0, release 3.1
# ----------------------------------------------------------------------------

# Release 3.0's routed layout with release 2.1's fill stage (flow/fill.tcl,
# respin/fill/fill.mk) and rules.  The stage reads release 3.0's database
# where it lies (M7_FILL_BASE) and starts none of its stages, so that layout
# is built first (make m7-final).
M7_FILL          ?= build/m7_fill
M7_FILL_HASHES   := $(M7_FILL)/hashes
M7_FILL_SCRATCH  := $(M7_FILL)/scratch
M7_FILL_BASE     ?= $(M7)
M7_FILL_SETTINGS := derivative/m7/fill/settings.tcl
M7_FILL_INPUTS   := $(M7_FILL_SETTINGS) $(M7_SETTINGS) respin/lp/settings.tcl $(LP_FILL_SETTINGS) $(LP_FILL_RULES)
M7_FILL_CORNER    := 794.56 504.00
M7_FILL_GDS_LEFS  = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(M7_MACRO).lef
M7_FILL_GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(M7_MACRO).gds

.PHONY: m7-fill-final m7-fill-picture

m7-fill-final: $(M7_FILL)/sesia_vec.gds

$(M7_FILL_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 3.0's files are hashed where they lie, without a rule that could
# remake them
$(M7_FILL_HASHES)/base/%.sha256: FORCE
	@test -f $(M7_FILL_BASE)/$* || { echo "$(M7_FILL_BASE)/$* is missing: build release 3.0 first (make m7-final)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(M7_FILL_BASE)/$* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

m7_fill_stamps = $(addprefix $(M7_FILL_HASHES)/,$(addsuffix .sha256,$(1)))
m7_fill_base   = $(addprefix $(M7_FILL_HASHES)/base/,$(addsuffix .sha256,$(1)))

M7_FILL_OUTPUTS := $(M7_FILL)/fill.odb $(M7_FILL)/final.def $(M7_FILL)/final.v

# The fill stage and the check that the filled DEF less its FILLS equals
# release 3.0's final DEF and the netlist its netlist (fill_unchanged of
# respin/fill/fill.mk).  The views run the Makefile's rules with FLOW at the
# filled folder, so the fill's own rules stand only outside such a call.
ifneq ($(FLOW),$(M7_FILL))
$(M7_FILL_OUTPUTS): FLOW := $(M7_FILL)
$(M7_FILL_OUTPUTS): RESPIN_SETTINGS := $(M7_FILL_SETTINGS)

$(M7_FILL_OUTPUTS) &: $(call m7_fill_base,eco.odb final.def final.v) \
        $(call m7_fill_stamps,$(SDC_FILES) flow/fill.tcl $(M7_FILL_INPUTS) $(COMMON))
	$(call stage,fill,DB_IN=$(M7_FILL_BASE)/eco.odb,fill.tcl)
	$(call fill_unchanged,$(M7_FILL),$(M7_FILL_BASE),$(M7_FILL_OUTPUTS))

# The DEF is streamed without its FILLS, which the GDS merge refuses, and the
# front-end fill script puts them into the top cell with the Activ filler
$(M7_FILL)/sesia_vec.gds: $(call m7_fill_stamps,$(M7_FILL)/final.def scripts/stream_gds.py scripts/front_end_fill.py)
	@mkdir -p $(M7_FILL_SCRATCH)
	@start=$$(date +%s); \
	awk '/^FILLS /{fill = 1} !fill {print} /^END FILLS/{fill = 0}' $(M7_FILL)/final.def > $(M7_FILL_SCRATCH)/unfilled.def; \
	if $(PYTHON) scripts/stream_gds.py --def $(M7_FILL_SCRATCH)/unfilled.def --top sesia_vec -o $(M7_FILL_SCRATCH)/routed.gds \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(M7_FILL_GDS_LEFS)) $(addprefix --gds ,$(M7_FILL_GDS_CELLS)) > $(M7_FILL)/gds.log 2>&1 \
	    && $(PYTHON) scripts/front_end_fill.py --gds $(M7_FILL_SCRATCH)/routed.gds --fill-def $(M7_FILL)/final.def \
	        --map $(PLATFORM)/sg13g2.map --top sesia_vec --threads 4 -o $@ >> $(M7_FILL)/gds.log 2>&1; then \
	    grep '^front-end fill' $(M7_FILL)/gds.log; \
	    echo "layout stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(M7_FILL)/gds.log; \
	else \
	    rm -f $@; tail -20 $(M7_FILL)/gds.log; exit 1; \
	fi

endif

# ============================================================================
# Pictures
# ============================================================================

# The whole filled layout, and a close-up of the north-east corner of macro
# g_bank[0], where a TopMetal2 strap of VDD_SW passes
m7-fill-picture: $(M7_FILL)/m7_fill.png $(M7_FILL)/m7_fill_corner.png

$(M7_FILL)/m7_fill.png $(M7_FILL)/m7_fill_corner.png &: \
        $(call m7_fill_stamps,$(M7_FILL)/sesia_vec.gds scripts/fill_picture.py)
	$(PYTHON) scripts/fill_picture.py --gds $(M7_FILL)/sesia_vec.gds \
	    --corner $(M7_FILL_CORNER) --window 80 \
	    -o $(M7_FILL)/m7_fill.png --close-up $(M7_FILL)/m7_fill_corner.png
