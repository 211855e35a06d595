# ----------------------------------------------------------------------------
# timing.mk - slack of release 2.1 with its metal fill grounded
# ----------------------------------------------------------------------------

# The filled layout (database or DEF), timed in every mode at the slow,
# typical and fast corners without its fill and with every fill shape made
# part of VSS.  LP_FILL_TIMING_LIBERTY=platform reads the sign-off's Liberty
# instead of the kit's.
LP_FILL_TIMING_LAYOUT  ?= build/lp_fill/fill.odb
LP_FILL_TIMING_DIR     ?= build/owncheck_lp_fill/timing
LP_FILL_TIMING_LIBERTY ?= kit
LP_FILL_TIMING_JOBS    ?= 4
LP_FILL_TIMING_THREADS ?= 2

# BAD=1 times a copy of the layout with its fill dropped, which adds no
# capacitance and must fail for that reason
LP_FILL_TIMING_BAD    := $(LP_FILL_TIMING_DIR)/bad/fill_dropped$(suffix $(LP_FILL_TIMING_LAYOUT))
LP_FILL_TIMING_INPUT   = $(if $(BAD),$(LP_FILL_TIMING_BAD),$(LP_FILL_TIMING_LAYOUT))
LP_FILL_TIMING_WORK    = $(LP_FILL_TIMING_DIR)/$(if $(BAD),bad/$(LP_FILL_TIMING_LIBERTY),$(LP_FILL_TIMING_LIBERTY))

.PHONY: lp-fill-timing

$(LP_FILL_TIMING_BAD): $(LP_FILL_TIMING_LAYOUT)
	@mkdir -p $(dir $@)
	@STEP=drop LAYOUT=$< OUT=$@ THREADS=1 $(PNR) -exit scripts/fill_timing.tcl > $(dir $@)drop.log 2>&1 \
	    || { tail -20 $(dir $@)drop.log; exit 1; }
	@grep '^fill dropped' $(dir $@)drop.log

lp-fill-timing: $(LP_FILL_TIMING_INPUT)
	@mkdir -p $(LP_FILL_TIMING_WORK)
	@set -o pipefail; \
	$(PYTHON) scripts/fill_timing.py --layout $< --work $(LP_FILL_TIMING_WORK) --pnr '$(PNR)' \
	    --liberty $(LP_FILL_TIMING_LIBERTY) --jobs $(LP_FILL_TIMING_JOBS) --threads $(LP_FILL_TIMING_THREADS) \
	    | tee $(LP_FILL_TIMING_WORK)/report.txt
