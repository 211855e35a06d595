# ----------------------------------------------------------------------------
# checks.mk - the project's own checks on the seven-macro derivative
# ----------------------------------------------------------------------------

# A patch of the derivative's folder other than rtl.patch (a planted fault of
# the sign-off configuration) goes on after the derivative's patch.
M7_LATE_PATCHES := $(filter-out derivative/m7/rtl.patch,$(sort $(wildcard derivative/m7/*.patch)))
M7_PATCHES      := $(filter-out $(M7_LATE_PATCHES),$(M7_PATCHES)) $(M7_LATE_PATCHES)

$(M7_SRC)/.patched: $(call m7_stamps,$(M7_LATE_PATCHES))

# The derivative's final layout and netlist, its patched RTL and cases where
# a check reads them, and release 2.0's checks with the derivative's settings
# and macro.  BAD=1 runs each check on its bad input, which must fail.
M7_OWN_DEF       ?= $(M7)/final.def
M7_OWN_CTS_DEF   ?= $(M7)/cts.def
M7_OWN_NETLIST   ?= $(M7)/final.v
M7_OWN_DIR       ?= build/owncheck_m7
M7_LIMITS        ?= signoff/sesia_vec_m7.limits.toml
M7_PINS_FROM     ?= $(LP)/final.def
M7_LAYOUT        := flow/settings.tcl respin/lp/settings.tcl $(M7_SETTINGS)
M7_OFFSETS       := derivative/m7/offsets.tsv
M7_SRAM_LEF      := $(PLATFORM)/lef/$(M7_MACRO).lef
M7_SRAM_MODELS   := $(KIT_REF)/sg13g2_sram/verilog/$(M7_MACRO).v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The outline is sized for 52% utilization within one point (Sesia-VEC
# implementation specification, section 15.4)
M7_UTILIZATION_TOLERANCE := 1.0

M7_OWN_ARGS = $(SIM_ARGS) --cell-models $(OWN_CELL_MODELS) --sram-models $(M7_SRAM_MODELS) \
              --model-define FUNCTIONAL --cases-root $(M7_SRC) $(if $(BAD),--bad)

M7_EQUIV_VARS = EQUIV_RTL="$(M7_RTL)" EQUIV_HINTS="--stages $(M7)/synth/stages" SRAM_MASTER=$(M7_MACRO)

.PHONY: m7-own m7-floorplan m7-tm2 m7-clocks m7-scan m7-iso m7-iso-scan m7-bist m7-xctrl m7-hold-screen m7-spares \
        m7-equivalence

# ============================================================================
# Layout checks
# ============================================================================

# Outline, utilization, keep-outs, macro rows, domains, chains, and the pins'
# edges and order against release 2.0's layout.  The bad layout renames the
# isolation hold, so that an unchained flop without its exception is left,
# and swaps two west pins.
M7_FLOORPLAN_DEF = $(if $(BAD),$(M7_OWN_DIR)/bad/final.def,$(M7_OWN_DEF))

$(M7_OWN_DIR)/bad/final.def: $(M7_OWN_DEF)
	@mkdir -p $(dir $@)
	sed -e 's/u_power_ctrl\.u_iso_hold /u_power_ctrl.u_iso_hold_copy /g' \
	    -e 's/^    - sym_in_data\[0\] + NET/    - SWAPPED + NET/' \
	    -e 's/^    - sym_in_data\[1\] + NET/    - sym_in_data[0] + NET/' \
	    -e 's/^    - SWAPPED + NET/    - sym_in_data[1] + NET/' $< > $@

m7-floorplan: $(M7_FLOORPLAN_DEF)
	@$(PYTHON) scripts/floorplan_check.py --def $(M7_FLOORPLAN_DEF) $(addprefix --settings ,$(M7_LAYOUT)) \
	    --limits $(M7_LIMITS) --utilization-tolerance $(M7_UTILIZATION_TOLERANCE) \
	    --unchained '$(LP_HOLD)=$(LP_HOLD_REASON)' --group-gates '$(LP_GROUP_GATES)' \
	    --pin-order-from $(M7_PINS_FROM) --spare-pattern '$(LP_SPARE_GLOB)'

# The bad layout widens the first TopMetal2 strap of the grid from 10 um to
# 16 um, which leaves 3 um to the other strap of its pair.
M7_TM2_DEF = $(if $(BAD),$(M7_OWN_DIR)/bad/tm2.def,$(M7_OWN_DEF))

$(M7_OWN_DIR)/bad/tm2.def: $(M7_OWN_DEF)
	@mkdir -p $(dir $@)
	sed -e '0,/ROUTED TopMetal2 10000 + SHAPE STRIPE/s//ROUTED TopMetal2 16000 + SHAPE STRIPE/' $< > $@.new
	@! cmp -s $< $@.new || { echo "FAIL m7-tm2: no TopMetal2 strap of 10 um to widen in $<"; exit 1; }
	@mv $@.new $@

m7-tm2: $(M7_TM2_DEF)
	@$(PYTHON) scripts/check_tm2.py --def $(M7_TM2_DEF) --settings flow/settings.tcl

# Slew at every pin of the trees at each corner, gates and delay cells
# included, and skew by branch and group, with the capture registers as a
# group of their own held to their offset window, in each mode.  func_off
# holds u_clock_gate's enable at 0, so no clock may pass the gate there and
# only the band and through-bus trees are timed.  The bad layout is the
# layout before routing (cts.def) with each delay cell of the capture
# clocks swapped for the smallest buffer, which takes the offset out of its
# window.
M7_CLOCK_DEF = $(if $(BAD),$(M7_OWN_DIR)/bad/clocks.def,$(M7_OWN_DEF))

$(M7_OWN_DIR)/bad/clocks.def: $(M7_OWN_CTS_DEF)
	@mkdir -p $(dir $@)
	sed -e 's/^\(    - [^ ]*m7_offset_[0-9]*\) sg13g2_dlygate[0-9a-z_]*/\1 sg13g2_buf_1/' $< > $@.new
	@! cmp -s $< $@.new || { echo "FAIL m7-clocks: no delay cell of the capture clocks in $<"; exit 1; }
	@mv $@.new $@

m7-clocks: $(M7_CLOCK_DEF)
	@failed=0; \
	for mode in func func_off shift; do \
	    $(PYTHON) scripts/check_clocks.py --def $(M7_CLOCK_DEF) --sdc constraints/$$mode.sdc \
	        --work $(M7_OWN_DIR)/clocks/$$mode --openroad $(OPENROAD) $(addprefix --settings ,$(M7_SETTINGS)) \
	        --corners "slow typ fast" --group-gates '$(LP_GROUP_GATES)' --tree-slew --offsets $(M7_OFFSETS) \
	        --spares '$(LP_SPARE_PATTERN)' $$( [ $$mode = func_off ] && echo --stopped-branch ) \
	        || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ============================================================================
# Simulation checks
# ============================================================================

m7-scan:
	@$(PYTHON) scripts/check_scan.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/scan --netlist $(M7_OWN_NETLIST) \
	    --unchained '$(LP_HOLD)=$(LP_HOLD_REASON)' --group-gates '$(LP_GROUP_GATES)' --spares '$(LP_SPARE_PATTERN)'

m7-iso:
	@$(PYTHON) scripts/check_iso.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/iso --netlist $(M7_OWN_NETLIST) \
	    --clamps 106

# Cases A to F; BAD_HOLD=1 ties the isolation hold off instead
m7-iso-scan:
	@$(PYTHON) scripts/check_iso_scan.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/iso_scan --netlist $(M7_OWN_NETLIST) \
	    --clamps 106 $(if $(BAD_HOLD),--bad-hold)

# March C- over 1024 words runs 20,485 cycles without an output record, past
# the bench's own limit of 20,000, so the bench waits up to 40,000
m7-bist: $(M7_SRC)/.patched
	@$(PYTHON) scripts/check_bist.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/bist --netlist $(M7_OWN_NETLIST) \
	    --macros 7 --stall-limit 40000

m7-xctrl: $(M7_SRC)/.patched
	@$(PYTHON) scripts/check_xctrl.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/xctrl --design $(M7_RTL)

# With VDD_SW on and scan_mode high, pc_iso_en high across one clk edge and
# then low: scan_out[0] to scan_out[17] must read 0 until the next edge.
# BAD=1 holds the hold's output at 1.
m7-hold-screen:
	@$(PYTHON) scripts/check_hold_screen.py $(M7_OWN_ARGS) --work $(M7_OWN_DIR)/sim/hold_screen \
	    --netlist $(M7_OWN_NETLIST) --hold $(LP_HOLD)

# ============================================================================
# Spares and equivalence
# ============================================================================

m7-spares: $(M7_OWN_DEF)
	@$(PYTHON) scripts/check_spares.py --def $(M7_OWN_DEF) --table $(M7)/spares.tsv \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(M7_SRAM_LEF) \
	    --switched-net VDD_SW --always-on-net VDD --ground-net VSS --spare-pattern '$(LP_SPARE_PATTERN)' \
	    --reach $(LP_SPARE_REACH) $(if $(BAD),--drop-cluster $(LP_SPARE_BAD))

# The final netlist against the derivative's patched RTL with scan_en at 0
# and scan_mode free.  The bad netlist ties the top address bit of the
# first macro low, so that its high-half reads return low-half words.
M7_PROVED = $(if $(BAD),$(M7_OWN_DIR)/bad/final.v,$(M7_OWN_NETLIST))
M7_PROOF  = $(M7_OWN_DIR)/equivalence$(if $(BAD),_bad)

$(M7_OWN_DIR)/bad/final.v: $(M7_OWN_NETLIST)
	@mkdir -p $(dir $@)
	sed -e "0,/\.A_ADDR({[^,]*,/s//.A_ADDR({1'b0,/" $< > $@.new
	@! cmp -s $< $@.new || { echo "FAIL m7-equivalence: no macro address bus in $<"; exit 1; }
	@mv $@.new $@

m7-equivalence: $(M7_PROVED) $(M7_SRC)/.patched $(M7_SYNTH)
	@mkdir -p $(M7_OWN_DIR)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(M7_PROVED) $(M7_EQUIV_VARS) \
	    EQUIV_DIR=$(shell realpath -m $(M7_PROOF)) EQUIV_CONSTANTS="scan_en=0" > $(M7_PROOF).log 2>&1 \
	    && echo "PASS m7-equivalence: $(M7_PROVED) equal to the derivative's patched RTL with scan_mode free" \
	    || { tail -5 $(M7_PROOF).log; echo "FAIL m7-equivalence: $(M7_PROVED), see $(M7_PROOF).log"; exit 1; }

# ============================================================================
# Counted power
# ============================================================================

# Release 2.0's method on the derivative's sign-off run: the duty run's
# counts of the patched RTL over the same window, with the 1024x64's read
# and write energies from its typical Liberty.  BAD=1 runs the check on a
# copy of the run's activity with one gate's GCLK at the clock rate and
# release 1.3's shared write pins on every macro.
M7_POWER_SO      ?= $(M7_SIGNOFF)
M7_POWER_DIR     ?= build/power_m7
M7_POWER_LIB     := $(KIT_REF)/sg13g2_sram/lib/$(M7_MACRO)_typ_1p20V_25C.lib
M7_POWER_DUTY    := $(M7_POWER_DIR)/duty.txt
M7_POWER_BAD     := $(M7_POWER_DIR)/bad/$(notdir $(M7_POWER_SO))/activity.tcl
M7_POWER_ARGS     = --signoff $(M7_POWER_SO) --duty $(M7_POWER_DUTY) --limits $(M7_LIMITS) --macro-lib $(M7_POWER_LIB) \
                    --name m7-power --reads-per-tone 2

.PHONY: m7-power m7-power-duty m7-power-tables

m7-power-duty: $(M7_POWER_DUTY)

$(M7_POWER_DUTY): $(M7_SRC)/.patched respin/lp/enable_duty.sh derivative/m7/enable_duty.sv respin/lp/cells.sv
	@mkdir -p $(dir $@)
	SIM_COMMAND='$(SIM_COMMAND)' SIM_LIBRARY='$(SIM_LIBRARY)' SIM_DEFINE='$(SIM_DEFINE)' \
	    SIM_UNTIMED='$(SIM_UNTIMED)' KIT_REF=$(KIT_REF) DUTY_SRAM=$(M7_MACRO) DUTY_PROBES=derivative/m7/enable_duty.sv \
	    bash respin/lp/enable_duty.sh $(M7_SRC) $(M7_POWER_DIR)/duty $(LP_POWER_FROM_NS) $(LP_POWER_TO_NS) \
	    $(LP_POWER_RUN) > $@.new
	mv $@.new $@

$(M7_POWER_BAD): $(M7_POWER_DUTY) $(wildcard $(M7_POWER_SO)/activity/activity.tcl)
	@$(PYTHON) scripts/check_power_lp.py $(M7_POWER_ARGS) --write-bad $@

m7-power: $(M7_POWER_DUTY) $(if $(BAD),$(M7_POWER_BAD))
	@$(PYTHON) scripts/check_power_lp.py $(M7_POWER_ARGS) $(if $(BAD),--activity $(M7_POWER_BAD))

m7-power-tables: $(M7_POWER_DUTY)
	$(PYTHON) scripts/power_breakdown.py --instances $(M7_POWER_SO)/power/instances.tsv \
	    --activity $(M7_POWER_SO)/activity/activity.tcl --macro-lib $(M7_POWER_LIB) \
	    --netlist $(M7_POWER_SO)/layout/final.pg.v --report $(M7_POWER_SO)/report.json \
	    --duty $(M7_POWER_DUTY) > $(M7_POWER_DIR)/tables.txt
	@echo "m7-power-tables: $(M7_POWER_DIR)/tables.txt"

# ============================================================================
# All steps
# ============================================================================

# Each step runs even when an earlier one failed.  m7-chain-ends
# (derivative/m7/layout.mk) holds the capture registers off the chain ends,
# and m7-tb (tests/m7/benches.mk) runs the derivative's own benches, whose
# pin bench forces a read-data bit in each macro during BIST.
M7_OWN := m7-floorplan m7-tm2 m7-clocks m7-scan m7-chain-ends m7-iso m7-iso-scan m7-bist m7-xctrl m7-hold-screen \
          m7-spares m7-equivalence m7-power m7-tb

m7-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(M7_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-16s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "m7-own: $$failed of $(words $(M7_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0
