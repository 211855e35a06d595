# ----------------------------------------------------------------------------
# grade133.mk - the 133 MHz grade: release 1.3's layout closed at 7.5 ns
# ----------------------------------------------------------------------------

# The grade keeps release 1.3's function, sources and synthesis; its layout
# is release 1.3's routed database after a timing ECO (Sesia-VEC
# implementation specification, section 13).
G133         := build/grade133
G133_HASHES  := $(G133)/hashes
G133_CONFIG  := signoff/sesia_vec_133.toml
G133_SIGNOFF ?= build/signoff/sesia_vec_133
G133_START   := $(ECO3)
G133_SDC     := $(sort $(wildcard constraints/grade133/*.sdc))
G133_PERIOD  := 7.5

$(G133_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

g133_stamps = $(addprefix $(G133_HASHES)/,$(addsuffix .sha256,$(1)))

.PHONY: grade133-design grade133-baseline

# The design description: release 1.3's, with clk at the grade's period
grade133-design: $(G133)/design.json

$(G133)/design.json: $(call g133_stamps,$(ECO3)/design.json eco/grade133/design.py) $(ECO3_SRC)/.patched
	$(PYTHON) eco/grade133/design.py --start $(ECO3)/design.json --period $(G133_PERIOD) \
	    --sdc constraints/grade133/func.sdc -o $@

# ============================================================================
# Baseline: release 1.3's layout with the grade's constraints
# ============================================================================

# The sign-off's own extraction and timing of release 1.3's final layout,
# then each mode and corner on those parasitics in a session of its own,
# with the sign-off's Liberty (the open flow platform's) and with the kit's,
# which the layout stages read.  The sign-off run fails, since the layout
# misses 7.5 ns; its parasitics and verdict are what the baseline keeps.
G133_BASE      := $(G133)/baseline
G133_CORNERS   := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C
G133_MODES     := func func_off shift

$(G133_BASE)/signoff.log: $(call g133_stamps,$(ECO3)/final.def $(ECO3)/sesia_vec.gds $(G133_CONFIG) \
        signoff/sesia_vec_133.limits.toml $(G133_SDC) $(SDC_FILES)) $(G133)/design.json
	@mkdir -p $(G133_BASE)
	signoff run $(G133_CONFIG) --only slack,clocks,electrical -D layout=$(ECO3) -j 8 \
	    --out $(G133_BASE)/signoff > $@.new 2>&1 || true
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(G133_BASE)/signoff/parasitics/$$corner.spef || { tail -20 $@.new; echo "no sign-off parasitics for $$corner"; exit 1; }; \
	done
	@grep -q '^SIGNOFF ' $@.new || { tail -20 $@.new; echo "the sign-off run gave no verdict"; exit 1; }
	@mv $@.new $@
	@grep -E '^(PASS|FAIL) |^SIGNOFF |figures:' $@

$(G133_BASE)/classes.txt: $(G133_BASE)/signoff.log $(call g133_stamps,eco/grade133/timing.tcl eco/grade133/classify.py $(COMMON))
	@for libs in signoff_lib kit_lib; do \
	    mkdir -p $(G133_BASE)/$$libs; \
	    for mode in $(G133_MODES); do \
	        for entry in $(G133_CORNERS); do \
	            IFS=: read corner cells sram <<< "$$entry"; \
	            lib=""; \
	            if [ $$libs = signoff_lib ]; then \
	                lib="$(PLATFORM)/lib/sg13g2_stdcell_$$cells.lib $(PLATFORM)/lib/$(SRAM_NAME)_$$sram.lib"; \
	            fi; \
	            LIBS="$$lib" DEF=$(ECO3)/final.def SPEF=$(G133_BASE)/signoff/parasitics/$$cells.spef \
	                SDC=constraints/grade133/$$mode.sdc MODE=$$mode CORNER=$$corner MARGIN=0.1 \
	                OUT=$(G133_BASE)/$$libs/$${mode}_$$corner.tsv \
	                $(PNR) -exit eco/grade133/timing.tcl > $(G133_BASE)/$$libs/$${mode}_$$corner.log 2>&1 \
	                || { tail -5 $(G133_BASE)/$$libs/$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	@for libs in signoff_lib kit_lib; do \
	    echo "== Liberty: $$libs"; \
	    $(PYTHON) eco/grade133/classify.py $(foreach m,$(G133_MODES),$(foreach c,slow fast,$(G133_BASE)/$$libs/$(m)_$(c).tsv)) || exit 1; \
	done > $@.new
	@mv $@.new $@
	@grep -E '^==|^(setup|hold):|^  [a-z]' $@

grade133-baseline: $(G133_BASE)/classes.txt
