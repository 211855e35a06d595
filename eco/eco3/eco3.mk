# ----------------------------------------------------------------------------
# eco3.mk - ECO 3, the isolation hold from release 1.2's spare cells
# ----------------------------------------------------------------------------

# ECO 3 changes the function: its sources are release 1.1's patched copy with
# ECO 3's patch on top, synthesized as the reference of equivalence.  Its
# layout is release 1.2's routed database with spare cells rewired on metal
# only (Sesia-VEC implementation specification, section 12).
ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_HASHES  := $(ECO3)/hashes
ECO3_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL     := $(addprefix $(ECO3_SRC)/,$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO3_CONFIG  := signoff/sesia_vec_eco3.toml
ECO3_SIGNOFF ?= build/signoff/sesia_vec_eco3
ECO3_START   := $(ECO2)
ECO3_PLAN    := eco/eco3/rewire.tsv

ECO3_EQUIV_VARS = EQUIV_RTL="$(ECO3_RTL)" EQUIV_HINTS="--stages $(ECO3)/synth/stages"

.PHONY: eco3-src eco3-synth eco3-final eco3-signoff eco3-views eco3-check-views eco3-equivalence eco3-release

eco3-src:   $(ECO3_SRC)/.patched
eco3-synth: $(ECO3)/synth/sesia_vec.v
eco3-final: $(ECO3)/sesia_vec.gds

$(ECO3_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco3_stamps = $(addprefix $(ECO3_HASHES)/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

$(ECO3_SRC)/.patched: $(call eco3_stamps,$(ECO3_PATCHES) $(ECO1_SOURCES) eco/eco1/design.py)
	$(call remove_folder,$(ECO3_SRC))
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_COPIED) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/eco1/design.py --src $(ECO3_SRC) -o $(ECO3)/design.json
	touch $@

$(ECO3_RTL) $(ECO3_SRC)/upf/sesia_vec.upf: $(ECO3_SRC)/.patched

# The reference of equivalence and of the sign-off's size check; the layout
# is not built from it.
$(ECO3)/synth/sesia_vec.v: $(call eco3_stamps,$(ECO3_RTL) $(SDC_FILES) tools/synth.tcl)
	$(call synthesize,$(ECO3)/synth,$(ECO3_RTL))

# ============================================================================
# Equivalence with scan_mode free
# ============================================================================

# As for ECO 1: the final netlist against the patched RTL with scan_en at 0
# and scan_mode free.  ECO3_PROVED names another netlist, such as release
# 1.2's, on which the proof must fail.
ECO3_PROVED ?= $(ECO3)/final.v
ECO3_PROOF   = $(ECO3)/equivalence_scan$(if $(filter $(ECO3)/final.v,$(ECO3_PROVED)),,_other)

eco3-equivalence: $(ECO3_PROVED) $(ECO3_SRC)/.patched $(ECO3)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO3_PROVED) $(ECO3_EQUIV_VARS) \
	    EQUIV_DIR=$(ECO3_PROOF) EQUIV_CONSTANTS="scan_en=0" > $(ECO3_PROOF).log 2>&1 \
	    && echo "PASS eco3-equivalence: $(ECO3_PROVED) equal to the patched RTL with scan_mode free" \
	    || { tail -5 $(ECO3_PROOF).log; echo "FAIL eco3-equivalence: $(ECO3_PROVED), see $(ECO3_PROOF).log"; exit 1; }

# ============================================================================
# Layout stages
# ============================================================================

# The spares rewired and the plan's nets routed with every other net held
# (ECO 2's method), then timing and design rules with the constraints of
# func, func_off and shift in turn.  No stage adds a cell: a violation stops
# the ECO.  The last writes the final DEF and netlist.
define eco3_stage
	@mkdir -p $(ECO3)
	@echo "eco3 stage $(1)"
	@start=$$(date +%s); \
	if ECO_PREFIX=eco3 ECO_HOLD=eco/eco2/hold.tcl $(2) RESULTS=$(ECO3) $(PNR) -exit $(3) > $(ECO3)/$(1).log 2>&1; then \
	    echo "eco3 stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO3)/$(1).log; \
	else \
	    tail -20 $(ECO3)/$(1).log; exit 1; \
	fi
endef

ECO3_COMMON := eco/eco1/common.tcl eco/eco2/hold.tcl $(COMMON)

$(ECO3)/change.def $(ECO3)/change.odb &: \
        $(call eco3_stamps,$(ECO3_START)/final.def $(ECO3_PLAN) $(SDC_FILES) eco/eco3/change.tcl $(ECO3_COMMON))
	$(call eco3_stage,change,DB_IN=$(ECO3_START)/eco.odb REWIRE=$(ECO3_PLAN) SDC=constraints/func.sdc,eco/eco3/change.tcl)

$(ECO3)/check_func.log: $(call eco3_stamps,$(ECO3)/change.def $(SDC_FILES) eco/eco3/check.tcl $(ECO3_COMMON))
	$(call eco3_stage,check_func,DB_IN=$(ECO3)/change.odb MODE=func SDC=constraints/func.sdc,eco/eco3/check.tcl)

$(ECO3)/check_func_off.log: $(ECO3)/check_func.log
	$(call eco3_stage,check_func_off,DB_IN=$(ECO3)/change.odb MODE=func_off SDC=constraints/func_off.sdc,eco/eco3/check.tcl)

$(ECO3)/final.def $(ECO3)/final.v $(ECO3)/eco.odb &: $(ECO3)/check_func_off.log
	$(call eco3_stage,check_shift,DB_IN=$(ECO3)/change.odb MODE=shift SDC=constraints/shift.sdc FINAL=1,eco/eco3/check.tcl)

$(ECO3)/sesia_vec.gds: $(call eco3_stamps,$(ECO3)/final.def scripts/stream_gds.py)
	@start=$$(date +%s); \
	if $(PYTHON) scripts/stream_gds.py --def $(ECO3)/final.def --top sesia_vec -o $@ \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(ECO3)/gds.log 2>&1; then \
	    echo "eco3 stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO3)/gds.log; \
	else \
	    tail -20 $(ECO3)/gds.log; exit 1; \
	fi

# Close-up of the change with the routed nets marked, drawn over release
# 1.2's wires of the same nets
.PHONY: eco3-picture
eco3-picture: $(ECO3)/eco3.png

$(ECO3)/eco3.png: $(call eco3_stamps,$(ECO3)/final.def $(ECO3_START)/final.def $(ECO3_PLAN) scripts/eco_picture.py)
	$(PYTHON) scripts/eco_picture.py --def $(ECO3)/final.def --start $(ECO3_START)/final.def --plan $(ECO3_PLAN) \
	    --lef $(GDS_LEFS) --mark 'u_power_ctrl.pc_iso_q$$_DFF_PP1_' -o $@

# ============================================================================
# Sign-off
# ============================================================================

# The ECO's own sign-off configuration, then the project's checks on its
# layout and netlist, with the patched RTL where a check reads RTL and the
# plan where a check reads the spares.  Each step runs even when an earlier
# one failed.
ECO3_OWN  := check-spares check-tm2 check-clocks sim-checks check-iso-scan
ECO3_VARS := OWN_NETLIST=$(ECO3)/final.v DEF=$(ECO3)/final.def SPARES_DEF=$(ECO3)/final.def \
             XCTRL_NETLIST="$(ECO3_RTL)" SPARE_PATTERN='eco2_spare_' SPARE_PLAN=$(ECO3_PLAN)

eco3-signoff:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-synth eco3-final || exit 1; \
	signoff run $(ECO3_CONFIG) -j 8 --out $(ECO3_SIGNOFF) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	$(PYTHON) scripts/floorplan_check.py --def $(ECO3)/final.def --settings flow/settings.tcl \
	    --limits signoff/sesia_vec.limits.toml --spare-pattern '*eco2_spare_*' --used $(ECO3_PLAN) || failed=$$((failed + 1)); \
	for check in $(ECO3_OWN); do \
	    $(MAKE) --no-print-directory $$check $(ECO3_VARS) || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory eco3-equivalence || failed=$$((failed + 1)); \
	echo "eco3-signoff: $$failed of 8 steps failed"; test $$failed -eq 0

# ============================================================================
# Views and release
# ============================================================================

ECO3_VIEW_VARS = FLOW=$(ECO3) VIEWS=$(ECO3)/views UPF=$(ECO3_SRC)/upf/sesia_vec.upf $(ECO3_EQUIV_VARS)

eco3-views: $(ECO3)/sesia_vec.gds $(ECO3_SRC)/.patched
	@$(MAKE) --no-print-directory views $(ECO3_VIEW_VARS)

eco3-check-views: $(ECO3)/sesia_vec.gds $(ECO3_SRC)/.patched $(ECO3)/synth/sesia_vec.v
	@$(MAKE) --no-print-directory check-views $(ECO3_VIEW_VARS)

ECO3_RELEASE ?= build/signoff/release_eco3

eco3-release:
	@failed=0; \
	$(MAKE) --no-print-directory eco3-signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco3-check-views || failed=$$((failed + 1)); \
	signoff run $(ECO3_CONFIG) --release -j 8 --out $(ECO3_RELEASE) || failed=$$((failed + 1)); \
	echo "eco3-release: $$failed of 3 steps failed"; test $$failed -eq 0
