# ----------------------------------------------------------------------------
# fill.mk - metal and front-end fill of release 2.0, release 2.1
# ----------------------------------------------------------------------------

# Release 2.0's routed layout with metal fill from the layout tool and Activ
# filler outside the cells, so that it meets the kit's density rules.  The
# fill stage reads release 2.0's database where it lies (LP_FILL_BASE) and
# starts none of its stages, so that layout is built first (make lp-final).
LP_FILL          ?= build/lp_fill
LP_FILL_HASHES   := $(LP_FILL)/hashes
LP_FILL_SCRATCH  := $(LP_FILL)/scratch
LP_FILL_BASE     ?= $(LP)
LP_FILL_SETTINGS := respin/fill/settings.tcl
LP_FILL_RULES    := respin/fill/metal_fill.json

.PHONY: lp-fill-final lp-fill-picture

lp-fill-final: $(LP_FILL)/sesia_vec.gds

$(LP_FILL_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 2.0's files are hashed where they lie, without a rule that could
# remake them
$(LP_FILL_HASHES)/base/%.sha256: FORCE
	@test -f $(LP_FILL_BASE)/$* || { echo "$(LP_FILL_BASE)/$* is missing: build release 2.0 first (make lp-final)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(LP_FILL_BASE)/$* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

lp_fill_stamps = $(addprefix $(LP_FILL_HASHES)/,$(addsuffix .sha256,$(1)))
lp_fill_base   = $(addprefix $(LP_FILL_HASHES)/base/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Metal fill
# ============================================================================

# The filled DEF less its FILLS section must equal the base's final DEF byte
# for byte (outline, rows, cells, pins, supplies and nets), and the netlist
# its netlist.  Otherwise the stage names what differs, removes its outputs
# and fails.
LP_FILL_LINES    := DIEAREA ROW TRACKS GCELLGRID
LP_FILL_SECTIONS := VIAS NONDEFAULTRULES REGIONS COMPONENTS PINS SPECIALNETS NETS
LP_FILL_OUTPUTS  := $(LP_FILL)/fill.odb $(LP_FILL)/final.def $(LP_FILL)/final.v

define fill_unchanged
	@mkdir -p $(LP_FILL_SCRATCH)
	@awk '/^FILLS /{fill = 1} !fill {print} /^END FILLS/{fill = 0}' $(1)/final.def > $(LP_FILL_SCRATCH)/unfilled.def
	@if grep -q '^FILLS [1-9]' $(1)/final.def && cmp -s $(LP_FILL_SCRATCH)/unfilled.def $(2)/final.def \
	        && cmp -s $(1)/final.v $(2)/final.v; then \
	    echo "fill: $$(grep '^FILLS' $(1)/final.def | cut -d' ' -f2) fill shapes, the rest equal to $(2)/final.def and final.v"; \
	else \
	    grep -q '^FILLS [1-9]' $(1)/final.def || echo "fill: $(1)/final.def holds no fill"; \
	    for key in $(LP_FILL_LINES); do \
	        cmp -s <(grep "^$$key " $(LP_FILL_SCRATCH)/unfilled.def) <(grep "^$$key " $(2)/final.def) \
	            || echo "fill: $$key lines differ from $(2)/final.def"; \
	    done; \
	    for key in $(LP_FILL_SECTIONS); do \
	        cmp -s <(sed -n "/^$$key /,/^END $$key/p" $(LP_FILL_SCRATCH)/unfilled.def) <(sed -n "/^$$key /,/^END $$key/p" $(2)/final.def) \
	            || echo "fill: section $$key differs from $(2)/final.def"; \
	    done; \
	    cmp -s $(LP_FILL_SCRATCH)/unfilled.def $(2)/final.def || echo "fill: $(1)/final.def less its fill differs from $(2)/final.def"; \
	    cmp -s $(1)/final.v $(2)/final.v || echo "fill: $(1)/final.v differs from $(2)/final.v"; \
	    rm -f $(3); exit 1; \
	fi
endef

# The views run the Makefile's rules with FLOW at the filled folder, whose
# layout rules then name these files too, so the fill's own rules stand only
# outside such a call
ifneq ($(FLOW),$(LP_FILL))
$(LP_FILL_OUTPUTS): FLOW := $(LP_FILL)
$(LP_FILL_OUTPUTS): RESPIN_SETTINGS := $(LP_FILL_SETTINGS)

$(LP_FILL_OUTPUTS) &: $(call lp_fill_base,eco.odb final.def final.v) \
        $(call lp_fill_stamps,$(SDC_FILES) flow/fill.tcl $(LP_FILL_SETTINGS) $(LP_FILL_RULES) $(COMMON))
	$(call stage,fill,DB_IN=$(LP_FILL_BASE)/eco.odb,fill.tcl)
	$(call fill_unchanged,$(LP_FILL),$(LP_FILL_BASE),$(LP_FILL_OUTPUTS))

# ============================================================================
# GDS
# ============================================================================

# The GDS merge clears every cell of the DEF that is not a via before it
# reads the kit's layouts, and the DEF reader puts the FILLS into a cell of
# their own, which the merge then finds empty and refuses.  The DEF is
# therefore streamed without its FILLS, and the front-end fill script puts
# them into the top cell on their map's datatype, with the Activ filler.
$(LP_FILL)/sesia_vec.gds: $(call lp_fill_stamps,$(LP_FILL)/final.def scripts/stream_gds.py scripts/front_end_fill.py)
	@mkdir -p $(LP_FILL_SCRATCH)
	@start=$$(date +%s); \
	awk '/^FILLS /{fill = 1} !fill {print} /^END FILLS/{fill = 0}' $(LP_FILL)/final.def > $(LP_FILL_SCRATCH)/unfilled.def; \
	if $(PYTHON) scripts/stream_gds.py --def $(LP_FILL_SCRATCH)/unfilled.def --top sesia_vec -o $(LP_FILL_SCRATCH)/routed.gds \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(LP_FILL)/gds.log 2>&1 \
	    && $(PYTHON) scripts/front_end_fill.py --gds $(LP_FILL_SCRATCH)/routed.gds --fill-def $(LP_FILL)/final.def \
	        --map $(PLATFORM)/sg13g2.map --top sesia_vec --threads 4 -o $@ >> $(LP_FILL)/gds.log 2>&1; then \
	    grep '^front-end fill' $(LP_FILL)/gds.log; \
	    echo "layout stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(LP_FILL)/gds.log; \
	else \
	    rm -f $@; tail -20 $(LP_FILL)/gds.log; exit 1; \
	fi

endif

# ============================================================================
# Pictures
# ============================================================================

# The whole filled layout, and a close-up of the north-east corner of macro
# g_bank[0] (794.56, 384.12 um), where a TopMetal2 strap of VDD_SW passes
lp-fill-picture: $(LP_FILL)/lp_fill.png $(LP_FILL)/lp_fill_corner.png

$(LP_FILL)/lp_fill.png $(LP_FILL)/lp_fill_corner.png &: \
        $(call lp_fill_stamps,$(LP_FILL)/sesia_vec.gds scripts/fill_picture.py)
	$(PYTHON) scripts/fill_picture.py --gds $(LP_FILL)/sesia_vec.gds \
	    --corner 794.56 384.12 --window 80 \
	    -o $(LP_FILL)/lp_fill.png --close-up $(LP_FILL)/lp_fill_corner.png
