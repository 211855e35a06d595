# ----------------------------------------------------------------------------
# eco1.mk - ECO 1 on release 1.0's routed database
# ----------------------------------------------------------------------------

ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_HASHES  := $(ECO1)/hashes
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := rtl tb tests model upf design.json
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO1_CONFIG  := signoff/sesia_vec_eco1.toml

# Equivalence against the patched RTL, with its synthesis as hints
ECO1_EQUIV_VARS = EQUIV_RTL="$(ECO1_RTL)" EQUIV_HINTS="--stages $(ECO1)/synth/stages"
ECO1_SIGNOFF ?= build/signoff/sesia_vec_eco1
ECO1_START   := build/flow

.PHONY: eco1-src eco1-synth eco1-final eco1-signoff eco1-views eco1-check-views eco1-equivalence eco1-release

eco1-src:   $(ECO1_SRC)/.patched
eco1-synth: $(ECO1)/synth/sesia_vec.v
eco1-final: $(ECO1)/sesia_vec.gds

$(ECO1_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1_stamps = $(addprefix $(ECO1_HASHES)/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Patched copy
# ============================================================================

# The release's sources, bench, cases, model and power intent are copied and
# patched; the copy is rewritten only when a patch or a source changes.
ECO1_SOURCES := $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

$(ECO1_SRC)/.patched: $(call eco1_stamps,$(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1/design.py)
	$(call remove_folder,$(ECO1_SRC))
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/eco1/design.py --src $(ECO1_SRC) -o $(ECO1)/design.json
	touch $@

$(ECO1_RTL) $(ECO1_SRC)/upf/sesia_vec.upf: $(ECO1_SRC)/.patched

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The reference of equivalence and of the sign-off's size check; the layout
# is not built from it.
$(ECO1)/synth/sesia_vec.v: $(call eco1_stamps,$(ECO1_RTL) $(SDC_FILES) tools/synth.tcl)
	$(call synthesize,$(ECO1)/synth,$(ECO1_RTL))

# ============================================================================
# Layout stages
# ============================================================================

# Each stage reads the last one's database: the change, then repair with the
# constraints of func, func_off and shift in turn.  The last writes the final
# DEF and netlist under the release flow's names, so that the views and the
# project's checks take this folder as FLOW.
define eco1_stage
	@mkdir -p $(ECO1)
	@echo "eco1 stage $(1)"
	@start=$$(date +%s); \
	if $(2) RESULTS=$(ECO1) $(PNR) -exit eco/eco1/$(3) > $(ECO1)/$(1).log 2>&1; then \
	    echo "eco1 stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/$(1).log; \
	else \
	    tail -20 $(ECO1)/$(1).log; exit 1; \
	fi
endef

ECO1_COMMON := eco/eco1/common.tcl $(COMMON)

$(ECO1)/change.def $(ECO1)/change.odb &: \
        $(call eco1_stamps,$(ECO1_START)/final.def $(SDC_FILES) eco/eco1/change.tcl $(ECO1_COMMON))
	$(call eco1_stage,change,DB_IN=$(ECO1_START)/eco.odb SDC=constraints/func.sdc,change.tcl)

$(ECO1)/repair_func.def $(ECO1)/repair_func.odb &: \
        $(call eco1_stamps,$(ECO1)/change.def $(SDC_FILES) eco/eco1/repair.tcl $(ECO1_COMMON))
	$(call eco1_stage,repair_func,DB_IN=$(ECO1)/change.odb MODE=func SDC=constraints/func.sdc,repair.tcl)

$(ECO1)/repair_func_off.def $(ECO1)/repair_func_off.odb &: \
        $(call eco1_stamps,$(ECO1)/repair_func.def $(SDC_FILES) eco/eco1/repair.tcl $(ECO1_COMMON))
	$(call eco1_stage,repair_func_off,DB_IN=$(ECO1)/repair_func.odb MODE=func_off SDC=constraints/func_off.sdc,repair.tcl)

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/eco.odb &: \
        $(call eco1_stamps,$(ECO1)/repair_func_off.def $(SDC_FILES) eco/eco1/repair.tcl $(ECO1_COMMON))
	$(call eco1_stage,repair_shift,DB_IN=$(ECO1)/repair_func_off.odb MODE=shift SDC=constraints/shift.sdc FINAL=1,repair.tcl)

$(ECO1)/sesia_vec.gds: $(call eco1_stamps,$(ECO1)/final.def scripts/stream_gds.py)
	@start=$$(date +%s); \
	if $(PYTHON) scripts/stream_gds.py --def $(ECO1)/final.def --top sesia_vec -o $@ \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(ECO1)/gds.log 2>&1; then \
	    echo "eco1 stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1)/gds.log; \
	else \
	    tail -20 $(ECO1)/gds.log; exit 1; \
	fi

# ============================================================================
# Sign-off
# ============================================================================

# The ECO's own sign-off configuration, then the project's checks on its
# layout and netlist, with the patched RTL where a check reads RTL.  Each
# step runs even when an earlier one failed.
ECO1_OWN := check-tm2 check-clocks sim-checks check-iso-scan

eco1-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco1-synth eco1-final || exit 1; \
	signoff run $(ECO1_CONFIG) -j 8 --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO1)/final.def --settings flow/settings.tcl \
	    --limits signoff/sesia_vec.limits.toml || failed=$$((failed + 1)); \
	for check in $(ECO1_OWN); do \
	    $(MAKE) --no-print-directory $$check OWN_NETLIST=$(ECO1)/final.v DEF=$(ECO1)/final.def \
	        XCTRL_NETLIST="$(ECO1_RTL)" ISO_SCAN_MISS=D,E,F || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory eco1-equivalence || failed=$$((failed + 1)); \
	echo "eco1-signoff: $$failed of 7 steps failed, and check-iso-scan's cases D, E and F a listed miss of this release (DR-33, DR-34)"; test $$failed -eq 0

# The sign-off's equivalence holds scan_mode at 0, where the ECO changes
# nothing, so the final netlist is also proved against the patched RTL with
# scan_en at 0 and scan_mode free, which covers capture with scan_mode at 1
# and every change of scan_mode.  Held at 1 instead, scan_mode keeps every
# reset from acting and the proof finds no relation between the registers.
# ECO1_PROVED names another netlist, such as release 1.0's, on which the
# proof must fail.
ECO1_PROVED ?= $(ECO1)/final.v
ECO1_PROOF   = $(ECO1)/equivalence_scan$(if $(filter $(ECO1)/final.v,$(ECO1_PROVED)),,_other)

eco1-equivalence: $(ECO1_PROVED) $(ECO1_SRC)/.patched $(ECO1)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO1_PROVED) $(ECO1_EQUIV_VARS) \
	    EQUIV_DIR=$(ECO1_PROOF) EQUIV_CONSTANTS="scan_en=0" > $(ECO1_PROOF).log 2>&1 \
	    && echo "PASS eco1-equivalence: $(ECO1_PROVED) equal to the patched RTL with scan_mode free" \
	    || { tail -5 $(ECO1_PROOF).log; echo "FAIL eco1-equivalence: $(ECO1_PROVED), see $(ECO1_PROOF).log"; exit 1; }

# ============================================================================
# Views and release
# ============================================================================

ECO1_VIEW_VARS = FLOW=$(ECO1) VIEWS=$(ECO1)/views UPF=$(ECO1_SRC)/upf/sesia_vec.upf $(ECO1_EQUIV_VARS)

eco1-views: $(ECO1)/sesia_vec.gds $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

eco1-check-views: $(ECO1)/sesia_vec.gds $(ECO1_SRC)/.patched $(ECO1)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory check-views $(ECO1_VIEW_VARS)

ECO1_RELEASE ?= build/signoff/release_eco1

eco1-release:
	@failed=0; \
	$(MAKE) --no-print-directory eco1-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco1-check-views || failed=$$((failed + 1)); \
	signoff run $(ECO1_CONFIG) --release -j 8 --out $(ECO1_RELEASE) || failed=$$((failed + 1)); \
	echo "eco1-release: $$failed of 3 steps failed"; test $$failed -eq 0
