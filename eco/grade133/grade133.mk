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

# ============================================================================
# Layout stages
# ============================================================================

# On release 1.3's routed database: the clock offsets, setup repair in func
# and func_off, the repair of the last paths that the sign-off failed, hold
# repair in func, func_off and shift, then checks in the three modes; each stage routes what it changed and saves its database
# (Sesia-VEC implementation specification, section 13.3).
define g133_stage
	@mkdir -p $(G133)
	@echo "grade133 stage $(1)"
	@start=$$(date +%s); \
	if ECO_PREFIX=g133 $(2) RESULTS=$(G133) $(PNR) -exit $(3) > $(G133)/$(1).log 2>&1; then \
	    echo "grade133 stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(G133)/$(1).log; \
	else \
	    tail -20 $(G133)/$(1).log; exit 1; \
	fi
endef

G133_COMMON := eco/grade133/common.tcl eco/eco1/common.tcl $(COMMON) $(SDC_FILES) $(G133_SDC)
G133_SCRIPTS = $(call g133_stamps,eco/grade133/$(1).tcl $(G133_COMMON))

$(G133)/offsets.def $(G133)/offsets.odb &: $(call g133_stamps,$(ECO3)/final.def) $(call G133_SCRIPTS,offsets)
	$(call g133_stage,offsets,DB_IN=$(ECO3)/eco.odb GRADE_SDC=constraints/grade133/func.sdc,eco/grade133/offsets.tcl)

$(G133)/setup_func.def $(G133)/setup_func.odb &: $(call g133_stamps,$(G133)/offsets.def) $(call G133_SCRIPTS,setup)
	$(call g133_stage,setup_func,DB_IN=$(G133)/offsets.odb MODE=func GRADE_SDC=constraints/grade133/func.sdc,eco/grade133/setup.tcl)

$(G133)/setup_func_off.def $(G133)/setup_func_off.odb &: $(call g133_stamps,$(G133)/setup_func.def) $(call G133_SCRIPTS,setup)
	$(call g133_stage,setup_func_off,DB_IN=$(G133)/setup_func.odb MODE=func_off GRADE_SDC=constraints/grade133/func_off.sdc,eco/grade133/setup.tcl)

# The endpoints that the sign-off still failed, each with its own margin
$(G133)/last_func.def $(G133)/last_func.odb &: $(call g133_stamps,$(G133)/setup_func_off.def eco/grade133/last_paths.tsv \
        eco/grade133/branches.tsv) $(call G133_SCRIPTS,last)
	$(call g133_stage,last_func,DB_IN=$(G133)/setup_func_off.odb MODE=func LAST_PATHS=eco/grade133/last_paths.tsv \
	    BRANCHES=eco/grade133/branches.tsv GRADE_SDC=constraints/grade133/func.sdc,eco/grade133/last.tcl)

$(G133)/hold_func.def $(G133)/hold_func.odb &: $(call g133_stamps,$(G133)/last_func.def) $(call G133_SCRIPTS,hold)
	$(call g133_stage,hold_func,DB_IN=$(G133)/last_func.odb MODE=func GRADE_SDC=constraints/grade133/func.sdc,eco/grade133/hold.tcl)

$(G133)/hold_func_off.def $(G133)/hold_func_off.odb &: $(call g133_stamps,$(G133)/hold_func.def) $(call G133_SCRIPTS,hold)
	$(call g133_stage,hold_func_off,DB_IN=$(G133)/hold_func.odb MODE=func_off GRADE_SDC=constraints/grade133/func_off.sdc,eco/grade133/hold.tcl)

$(G133)/hold_shift.def $(G133)/hold_shift.odb &: $(call g133_stamps,$(G133)/hold_func_off.def) $(call G133_SCRIPTS,hold)
	$(call g133_stage,hold_shift,DB_IN=$(G133)/hold_func_off.odb MODE=shift GRADE_SDC=constraints/grade133/shift.sdc,eco/grade133/hold.tcl)

$(G133)/check_func.log: $(call g133_stamps,$(G133)/hold_shift.def) $(call G133_SCRIPTS,check)
	$(call g133_stage,check_func,DB_IN=$(G133)/hold_shift.odb MODE=func GRADE_SDC=constraints/grade133/func.sdc,eco/grade133/check.tcl)

$(G133)/check_func_off.log: $(G133)/check_func.log
	$(call g133_stage,check_func_off,DB_IN=$(G133)/hold_shift.odb MODE=func_off GRADE_SDC=constraints/grade133/func_off.sdc,eco/grade133/check.tcl)

$(G133)/final.def $(G133)/final.v $(G133)/eco.odb &: $(G133)/check_func_off.log
	$(call g133_stage,check_shift,DB_IN=$(G133)/hold_shift.odb MODE=shift GRADE_SDC=constraints/grade133/shift.sdc FINAL=1,eco/grade133/check.tcl)

$(G133)/sesia_vec.gds: $(call g133_stamps,$(G133)/final.def scripts/stream_gds.py)
	@start=$$(date +%s); \
	if $(PYTHON) scripts/stream_gds.py --def $(G133)/final.def --top sesia_vec -o $@ \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(G133)/gds.log 2>&1; then \
	    echo "grade133 stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(G133)/gds.log; \
	else \
	    tail -20 $(G133)/gds.log; exit 1; \
	fi

.PHONY: grade133-final
grade133-final: $(G133)/sesia_vec.gds

# ============================================================================
# Sign-off
# ============================================================================

# The grade's sign-off configuration, then the project's checks on its
# layout and netlist as for release 1.3: the floorplan with ECO 3's plan,
# TopMetal2, the simulation checks, the isolation cases A to F and the
# spares, the clock check with the offsets in func and in shift, and the
# equivalence with scan_mode free.  Each step runs even when an earlier one
# failed.
G133_OWN  := check-spares check-tm2 sim-checks check-iso-scan
G133_VARS := OWN_NETLIST=$(G133)/final.v DEF=$(G133)/final.def SPARES_DEF=$(G133)/final.def \
             XCTRL_NETLIST="$(ECO3_RTL)" SPARE_PATTERN='eco2_spare_' SPARE_PLAN=$(ECO3_PLAN) \
             OWN_DIR=$(G133)/owncheck LAYOUT_CHECK_DIR=$(G133)/layout_checks
G133_PROOF = $(G133)/equivalence_scan

.PHONY: grade133-signoff grade133-own grade133-equivalence grade133-clocks grade133-views grade133-check-views grade133-release

grade133-equivalence: $(G133)/final.v $(ECO3_SRC)/.patched $(ECO3)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(G133)/final.v $(ECO3_EQUIV_VARS) \
	    EQUIV_DIR=$(G133_PROOF) EQUIV_CONSTANTS="scan_en=0" > $(G133_PROOF).log 2>&1 \
	    && echo "PASS grade133-equivalence: $(G133)/final.v equal to release 1.3's patched RTL with scan_mode free" \
	    || { tail -5 $(G133_PROOF).log; echo "FAIL grade133-equivalence: see $(G133_PROOF).log"; exit 1; }

# The offsets are judged in func; shift has the same tree at 25 MHz
grade133-clocks: $(G133)/final.def
	@failed=0; \
	for mode in func shift; do \
	    $(MAKE) --no-print-directory check-clocks $(G133_VARS) LAYOUT_CHECK_DIR=$(G133)/layout_checks/$$mode \
	        CLOCK_OFFSETS=eco/grade133/offsets.tsv CLOCK_SDC=constraints/grade133/$$mode.sdc || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The project's own checks alone: seven steps
grade133-own: $(G133)/final.def $(G133)/final.v
	@failed=0; \
	$(PYTHON) scripts/floorplan_check.py --def $(G133)/final.def --settings flow/settings.tcl \
	    --limits signoff/sesia_vec_133.limits.toml --spare-pattern '*eco2_spare_*' --used $(ECO3_PLAN) || failed=$$((failed + 1)); \
	for check in $(G133_OWN) grade133-clocks; do \
	    $(MAKE) --no-print-directory $$check $(G133_VARS) || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory grade133-equivalence || failed=$$((failed + 1)); \
	echo "grade133-own: $$failed of 7 steps failed"; test $$failed -eq 0

grade133-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-synth grade133-design grade133-final || exit 1; \
	signoff run $(G133_CONFIG) -j 8 --out $(G133_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory grade133-own || failed=$$((failed + 1)); \
	echo "grade133-signoff: $$failed of 2 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

G133_VIEW_VARS = FLOW=$(G133) VIEWS=$(G133)/views UPF=$(ECO3_SRC)/upf/sesia_vec.upf VIEW_SDC_DIR=constraints/grade133 \
                 $(ECO3_EQUIV_VARS)

grade133-views: $(G133)/sesia_vec.gds $(ECO3_SRC)/.patched
	@$(MAKE) --no-print-directory views $(G133_VIEW_VARS)

grade133-check-views: $(G133)/sesia_vec.gds $(ECO3_SRC)/.patched $(ECO3)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory check-views $(G133_VIEW_VARS)

G133_RELEASE ?= build/signoff/release_133

grade133-release:
	@failed=0; \
	$(MAKE) --no-print-directory grade133-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory grade133-check-views || failed=$$((failed + 1)); \
	signoff run $(G133_CONFIG) --release -j 8 --out $(G133_RELEASE) || failed=$$((failed + 1)); \
	echo "grade133-release: $$failed of 3 steps failed"; test $$failed -eq 0

# Picture of the grade's layout with its changed cells marked
.PHONY: grade133-picture
grade133-picture: $(G133)/grade133.png

$(G133)/grade133.png: $(call g133_stamps,$(G133)/final.def $(ECO3)/final.def scripts/grade_picture.py)
	$(PYTHON) scripts/grade_picture.py --def $(G133)/final.def --start $(ECO3)/final.def \
	    --offset-prefix g133_ofs_ --hold-prefix g133_hold_ -o $@
