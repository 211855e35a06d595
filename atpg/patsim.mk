# ----------------------------------------------------------------------------
# patsim.mk - STIL view, pattern simulation and fault injection
# ----------------------------------------------------------------------------

# Releases 2.2 and 3.2 test the netlists of releases 2.1 and 3.1 with the
# test generator's patterns.json and faults.tsv in their atpg/ folders.
# BAD=1 runs each check on its bad input, which must fail: lp-test-stil reads
# a STIL copy with a syntax fault, lp-test-patsim simulates a pattern set
# with one expected bit flipped (BAD=swap: a netlist with two cells of one
# chain swapped), lp-test-patsim-sdf gives the last cell of one chain a
# clock-to-output delay longer than the period, and lp-test-inject lists
# fault 0, which injects nothing.
LP_TEST         ?= build/lp_test
M7_TEST         ?= build/m7_test
LP_TEST_NETLIST ?= $(LP_FILL)/final.v
M7_TEST_NETLIST ?= $(M7_FILL)/final.v

# Pieces of the pattern set simulated side by side, faults drawn and the
# simulations run at once, each with one simulator thread and bound to one
# CPU of PATSIM_CPUS (such as 0-5; the first allowed when empty)
PATSIM_PIECES  ?= 4
PATSIM_THREADS ?= 1
PATSIM_CPUS    ?=
INJECT_COUNT   ?= 200
INJECT_SEED    ?= 1
INJECT_JOBS    ?= 6

# Delays of the sign-off's extraction for the timed runs, which take the
# chain test and the first SDF_PATTERNS patterns
SDF_PATTERNS       ?= 20
SDF_THREADS        ?= 4
LP_TEST_PARASITICS ?= build/signoff/sesia_vec_lp_test/parasitics
M7_TEST_PARASITICS ?= build/signoff/sesia_vec_m7_test/parasitics
SDF_SPEF_slow      := slow_1p08V_125C.spef
SDF_SPEF_fast      := fast_1p32V_m40C.spef
SDF_DELAYS_slow    := MAXIMUM
SDF_DELAYS_fast    := MINIMUM

.PHONY: lp-test-stil m7-test-stil lp-test-patsim m7-test-patsim lp-test-patsim-sdf m7-test-patsim-sdf \
        lp-test-inject m7-test-inject atpg-sim-job

# ============================================================================
# STIL view and chain description
# ============================================================================

# $(1) test folder
test_stil = $(1)/views/test/sesia_vec.stil

# The view is written from the pattern set, with the chain description that
# the test generator wrote beside it, else one written from the pattern set
# $(call write_stil,TEST FOLDER)
define write_stil
	@test -f $(1)/atpg/patterns.json || { echo "FAIL stil: $(1)/atpg/patterns.json is missing (run the ATPG)"; exit 1; }
	@mkdir -p $(1)/views/test
	@if [ -f $(1)/atpg/chains.rpt ]; then \
	    cp $(1)/atpg/chains.rpt $(1)/views/test/chains.rpt && \
	    $(PYTHON) atpg/stil.py --patterns $(1)/atpg/patterns.json --stil $(call test_stil,$(1)); \
	else \
	    $(PYTHON) atpg/stil.py --patterns $(1)/atpg/patterns.json --stil $(call test_stil,$(1)) \
	        --chains $(1)/views/test/chains.rpt; \
	fi
endef

# The view read back against the pattern set.  The bad copy lacks the
# semicolon after the first chain's length.
BAD_STIL_EDIT := 0,/ScanLength \([0-9]*\);/s//ScanLength \1/

# $(call stil_view,TEST FOLDER)
define stil_view
	$(call write_stil,$(1))
	@$(if $(BAD),sed '$(BAD_STIL_EDIT)' $(call test_stil,$(1)) > $(1)/views/test/bad.stil,true)
	@$(PYTHON) atpg/stil_read.py --stil $(if $(BAD),$(1)/views/test/bad.stil,$(call test_stil,$(1))) \
	    --patterns $(1)/atpg/patterns.json
endef

lp-test-stil:
	$(call stil_view,$(LP_TEST))

m7-test-stil:
	$(call stil_view,$(M7_TEST))

# ============================================================================
# Pattern simulation
# ============================================================================

# The simulator's thread count is fixed when tools/sim.mk is read, so the
# simulation jobs run in a make of their own that sets it
# $(call sim_job,SCRIPT,SRAM MODELS,OPTIONS)
sim_job = $(MAKE) --no-print-directory atpg-sim-job SIM_THREADS=$(PATSIM_THREADS) JOB_SCRIPT=$(1) \
              JOB_SRAM="$(2)" JOB_OPTIONS="$(3)"

PATSIM_CPU_OPTION = $(if $(PATSIM_CPUS),--cpus $(PATSIM_CPUS))

atpg-sim-job:
	@$(PYTHON) atpg/$(JOB_SCRIPT) $(SIM_ARGS) --cell-models $(OWN_CELL_MODELS) --sram-models $(JOB_SRAM) \
	    --model-define FUNCTIONAL $(JOB_OPTIONS)

# $(call patsim,TEST FOLDER,NETLIST,SRAM MODELS)
define patsim
	$(call write_stil,$(1))
	@$(call sim_job,patsim.py,$(3),--work $(1)/patsim --netlist $(2) --patterns $(1)/atpg/patterns.json \
	    --stil $(call test_stil,$(1)) --pieces $(PATSIM_PIECES) --jobs $(PATSIM_PIECES) $(PATSIM_CPU_OPTION) \
	    $(if $(BAD),--bad --bad-kind $(if $(filter swap,$(BAD)),swap,flip)))
endef

lp-test-patsim:
	$(call patsim,$(LP_TEST),$(LP_TEST_NETLIST),$(OWN_SRAM_MODELS))

m7-test-patsim:
	$(call patsim,$(M7_TEST),$(M7_TEST_NETLIST),$(M7_SRAM_MODELS))

# ============================================================================
# Timed pattern simulation
# ============================================================================

# Each corner's delays from the routed database and the sign-off's
# parasitics, then the chain test and the first patterns with them
# $(call sdf_file,TEST FOLDER,CORNER,DATABASE,PARASITICS,SETTINGS)
define sdf_file
	@test -f $(4)/$(SDF_SPEF_$(2)) || { echo "FAIL sdf: $(4)/$(SDF_SPEF_$(2)) is missing (run the sign-off)"; exit 1; }
	@mkdir -p $(1)/patsim/sdf
	@CORNER=$(2) THREADS=$(SDF_THREADS) DB_IN=$(3) SPEF=$(4)/$(SDF_SPEF_$(2)) SDF=$(1)/patsim/sdf/sesia_vec_$(2).sdf \
	    RESPIN_SETTINGS="$(5)" $(PNR) -exit atpg/sdf.tcl > $(1)/patsim/sdf/$(2).log 2>&1 \
	    || { tail -5 $(1)/patsim/sdf/$(2).log; echo "FAIL sdf: $(2) delays not written"; exit 1; }
endef

# $(call patsim_sdf,TEST FOLDER,NETLIST,SRAM MODELS,DATABASE,PARASITICS,SETTINGS)
define patsim_sdf
	$(call write_stil,$(1))
	@failed=0; \
	for corner in slow fast; do \
	    $(MAKE) --no-print-directory atpg-sdf-file SDF_FOLDER=$(1) SDF_CORNER=$$corner SDF_DB=$(4) \
	        SDF_PARASITICS=$(5) SDF_SETTINGS="$(6)" || { failed=$$((failed + 1)); continue; }; \
	    $(call sim_job,patsim.py,$(3),--work $(1)/patsim --netlist $(2) --patterns $(1)/atpg/patterns.json \
	        --stil $(call test_stil,$(1)) --last-pattern $(SDF_PATTERNS) --sdf $(1)/patsim/sdf/sesia_vec_$$corner.sdf \
	        --sdf-delays $$([ $$corner = slow ] && echo $(SDF_DELAYS_slow) || echo $(SDF_DELAYS_fast)) \
	        $(PATSIM_CPU_OPTION) $(if $(BAD),--bad --bad-kind late)) \
	        || failed=$$((failed + 1)); \
	done; \
	echo "patsim with delays: $$failed of 2 corners failed"; test $$failed -eq 0
endef

.PHONY: atpg-sdf-file
atpg-sdf-file:
	$(call sdf_file,$(SDF_FOLDER),$(SDF_CORNER),$(SDF_DB),$(SDF_PARASITICS),$(SDF_SETTINGS))

LP_TEST_SDF_SETTINGS = respin/lp/settings.tcl
M7_TEST_SDF_SETTINGS = respin/lp/settings.tcl $(M7_SETTINGS)

lp-test-patsim-sdf:
	$(call patsim_sdf,$(LP_TEST),$(LP_TEST_NETLIST),$(OWN_SRAM_MODELS),$(LP_FILL)/eco.odb,$(LP_TEST_PARASITICS),$(LP_TEST_SDF_SETTINGS))

m7-test-patsim-sdf:
	$(call patsim_sdf,$(M7_TEST),$(M7_TEST_NETLIST),$(M7_SRAM_MODELS),$(M7_FILL)/eco.odb,$(M7_TEST_PARASITICS),$(M7_TEST_SDF_SETTINGS))

# ============================================================================
# Fault injection
# ============================================================================

# $(call inject,TEST FOLDER,NETLIST,SRAM MODELS)
define inject
	$(call write_stil,$(1))
	@test -f $(1)/atpg/faults.tsv || { echo "FAIL inject: $(1)/atpg/faults.tsv is missing (run the ATPG)"; exit 1; }
	@$(call sim_job,inject.py,$(3),--work $(1)/inject --netlist $(2) --patterns $(1)/atpg/patterns.json \
	    --stil $(call test_stil,$(1)) --faults $(1)/atpg/faults.tsv --count $(INJECT_COUNT) \
	    --draw-seed $(INJECT_SEED) --jobs $(INJECT_JOBS) $(PATSIM_CPU_OPTION) $(if $(BAD),--bad))
endef

lp-test-inject:
	$(call inject,$(LP_TEST),$(LP_TEST_NETLIST),$(OWN_SRAM_MODELS))

m7-test-inject:
	$(call inject,$(M7_TEST),$(M7_TEST_NETLIST),$(M7_SRAM_MODELS))
