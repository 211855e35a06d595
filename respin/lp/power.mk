# ----------------------------------------------------------------------------
# power.mk - counted power and gate check of the respin
# ----------------------------------------------------------------------------

LP_POWER_SO      ?= build/signoff/sesia_vec_lp
LP_POWER_DIR     ?= build/power_lp
LP_POWER_LIMITS  ?= signoff/sesia_vec_lp.limits.toml
LP_POWER_LIB     := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# The sign-off's power run: its window and the bench's plusargs
LP_POWER_FROM_NS ?= 244475.28
LP_POWER_TO_NS   ?= 322903.44
LP_POWER_RUN     ?= +verilator+seed+1 +test=workload +seed=1 +period_ns=8.5106

.PHONY: lp-power lp-power-duty lp-power-tables

# ============================================================================
# Duty run
# ============================================================================

# Register loads, gate enables and macro accesses of the patched RTL over the
# window, in the project's simulator (SIM_COMMAND= runs the open one instead)
LP_POWER_DUTY := $(LP_POWER_DIR)/duty.txt

lp-power-duty: $(LP_POWER_DUTY)

$(LP_POWER_DUTY): $(LP_SRC)/.patched respin/lp/enable_duty.sh respin/lp/enable_duty.sv respin/lp/cells.sv
	@mkdir -p $(dir $@)
	SIM_COMMAND='$(SIM_COMMAND)' SIM_LIBRARY='$(SIM_LIBRARY)' SIM_DEFINE='$(SIM_DEFINE)' \
	    SIM_UNTIMED='$(SIM_UNTIMED)' KIT_REF=$(KIT_REF) \
	    bash respin/lp/enable_duty.sh $(LP_SRC) $(LP_POWER_DIR)/duty $(LP_POWER_FROM_NS) $(LP_POWER_TO_NS) \
	    $(LP_POWER_RUN) > $@.new
	mv $@.new $@

# ============================================================================
# Check and tables
# ============================================================================

# Fails when the count-based total is over the limit, when a group gate or
# the flops behind it pulse more often than its enable allows, or when a
# macro's A_WEN, A_DIN or A_BM toggles more than twice a write.  BAD=1 runs
# it on a copy of the sign-off's activity with one gate's GCLK at the clock
# rate and release 1.3's shared write pins on every macro.
LP_POWER_ARGS = --signoff $(LP_POWER_SO) --duty $(LP_POWER_DUTY) --limits $(LP_POWER_LIMITS) \
                --macro-lib $(LP_POWER_LIB)
LP_POWER_BAD  := $(LP_POWER_DIR)/bad/$(notdir $(LP_POWER_SO))/activity.tcl

$(LP_POWER_BAD): $(LP_POWER_DUTY) $(wildcard $(LP_POWER_SO)/activity/activity.tcl)
	@$(PYTHON) scripts/check_power_lp.py $(LP_POWER_ARGS) --write-bad $@

lp-power: $(LP_POWER_DUTY) $(if $(BAD),$(LP_POWER_BAD))
	@$(PYTHON) scripts/check_power_lp.py $(LP_POWER_ARGS) $(if $(BAD),--activity $(LP_POWER_BAD))

# Power by group, unit, rail, gate and macro access, for the run's record
lp-power-tables: $(LP_POWER_DUTY)
	$(PYTHON) scripts/power_breakdown.py --instances $(LP_POWER_SO)/power/instances.tsv \
	    --activity $(LP_POWER_SO)/activity/activity.tcl --macro-lib $(LP_POWER_LIB) \
	    --netlist $(LP_POWER_SO)/layout/final.pg.v --report $(LP_POWER_SO)/report.json \
	    --duty $(LP_POWER_DUTY) > $(LP_POWER_DIR)/tables.txt
	@echo "lp-power-tables: $(LP_POWER_DIR)/tables.txt"
