# ----------------------------------------------------------------------------
# m7.mk - seven-macro derivative, sesia_vec_m7
# ----------------------------------------------------------------------------

# Release 2.0's sources with the derivative's patch on top: the coefficient
# store in seven 1024x64 macros, two slices to a macro.  The patch adds the
# wrapper of the larger macro and drops the old one, so the source list is
# the release's with that one file exchanged.
M7          := build/m7
M7_SRC      := $(M7)/src
M7_HASHES   := $(M7)/hashes
M7_PATCHES  := $(LP_PATCHES) derivative/m7/rtl.patch
M7_FILES    := $(sort $(filter-out rtl/sram_512x64.sv,$(wildcard rtl/*.sv)) rtl/sram_1024x64.sv)
M7_RTL      := $(addprefix $(M7_SRC)/,$(filter %_pkg.sv,$(M7_FILES)) $(filter-out %_pkg.sv,$(M7_FILES)))
M7_SYNTH    := $(M7)/synth/sesia_vec.v
M7_MACRO    := RM_IHPSG13_1P_1024x64_c2_bm_bist

.PHONY: m7-src m7-synth

m7-src:   $(M7_SRC)/.patched
m7-synth: $(M7_SYNTH)

$(M7_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

m7_stamps = $(addprefix $(M7_HASHES)/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

# The longer BIST changes the model's drain, so the copy's cases are written
# again by its own model after the patches.
$(M7_SRC)/.patched: $(call m7_stamps,$(M7_PATCHES) $(ECO1_SOURCES) eco/eco1/design.py)
	$(call remove_folder,$(M7_SRC))
	mkdir -p $(M7_SRC)
	cp -r $(ECO1_COPIED) $(M7_SRC)/
	for patch in $(M7_PATCHES); do patch -p1 -s -d $(M7_SRC) < $$patch || exit 1; done
	$(PYTHON) $(M7_SRC)/model/gen_cases.py --output $(M7_SRC)/tests/cases
	$(PYTHON) $(M7_SRC)/model/gen_sim_cases.py --output $(M7_SRC)/tests/sim_cases
	$(PYTHON) eco/eco1/design.py --src $(M7_SRC) -o $(M7)/design.json
	touch $@

$(M7_RTL) $(M7_SRC)/upf/sesia_vec.upf: $(M7_SRC)/.patched

$(M7_SYNTH): export SRAM_MASTER = $(M7_MACRO)
$(M7_SYNTH): $(call m7_stamps,$(M7_RTL) $(SDC_FILES) tools/synth.tcl)
	$(call synthesize,$(M7)/synth,$(M7_RTL))

# Layout and the derivative's own checks
-include derivative/m7/layout.mk
-include derivative/m7/checks.mk
-include derivative/m7/signoff.mk
-include derivative/m7/proofs.mk
-include tests/m7/benches.mk

# The tapeout database of the derivative, release 3.1
-include derivative/m7/fill/fill.mk
-include derivative/m7/fill/checks.mk
