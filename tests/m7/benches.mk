# ----------------------------------------------------------------------------
# benches.mk - own benches of the seven-macro derivative
# ----------------------------------------------------------------------------

# m7_store_tb judges the derivative at its ports, m7_pins_tb runs it and
# watches the macro pins. m7-tb runs both in Verilator, the pin bench also at
# five, six and eight lanes and with a planted fault in each macro for BIST;
# m7-tb-sim runs both in the simulator; m7-tb-bad plants each fault of
# tests/m7/faults/ and the store fault of the sign-off in a copy of the
# derivative's RTL and requires every run that its 'fails:' line names to
# fail, and then plants a write in a read cycle at the macro pins, which no
# fault of the RTL was seen to reach from the ports. Read with the Makefile:
# make -f Makefile -f tests/m7/benches.mk m7-tb

M7_TB_DIR     := build/tb_m7/make
M7_TB_BENCHES := tests/m7/m7_store_tb.sv tests/m7/m7_pins_tb.sv
M7_TB_SRAM    := $(KIT_REF)/sg13g2_sram/verilog/$(M7_MACRO).v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
M7_TB_RUNS    := test=map test=join test=random test=bist test=resets,reset=rst_n \
                 test=resets,reset=pc_rst_n test=resets,reset=power
M7_TB_FAULTS  := $(sort $(wildcard tests/m7/faults/*.patch)) tests/faults/m7_slice_stuck.patch

# A stuck read data bit in each macro in turn, and once stuck at 0 in a low half
M7_TB_BIST    := $(foreach macro,0 1 2 3 4 5 6,test=bist,fault_macro=$(macro)) \
                 test=bist,fault_macro=2,fault_half=low,fault_value=0
M7_TB_SEED    := +seed=1 +verilator+rand+reset+2 +verilator+seed+11

.PHONY: m7-tb m7-tb-sim m7-tb-bad

# ============================================================================
# Verilator
# ============================================================================

# $(call m7_tb_build,FOLDER,TOP,RTL FILES,OPTIONS)
m7_tb_build = mkdir -p $(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique $(4) --top-module $(2) \
    -Mdir $(1) -o vsim -j 4 --build-jobs 4 $(M7_TB_SRAM) respin/lp/cells.sv $(3) $(M7_TB_BENCHES) \
    > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }

# Runs a binary on each run of a list; a run passes on BENCH PASS as its last
# line. $(call m7_tb_runs,BINARY,RUNS,EXTRA PLUSARGS)
m7_tb_runs = failed=0; \
    for run in $(2); do \
        log=$(dir $(1))run.$$run.log; \
        $(1) $$(echo +$$run | sed 's/,/ +/g') $(M7_TB_SEED) $(3) > $$log 2>&1; \
        if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "PASS $(notdir $(patsubst %/,%,$(dir $(1)))) $$run"; \
        else echo "FAIL $(notdir $(patsubst %/,%,$(dir $(1)))) $$run: $$(grep -m1 'BENCH FAIL\|PIN ERROR\|Error' $$log)"; failed=1; fi; \
    done; test $$failed -eq 0

m7-tb: $(M7_SRC)/.patched
	@$(call m7_tb_build,$(M7_TB_DIR)/store,m7_store_tb,$(M7_RTL))
	@$(call m7_tb_build,$(M7_TB_DIR)/pins,m7_pins_tb,$(M7_RTL))
	@for lanes in 5 6 8; do \
	    $(call m7_tb_build,$(M7_TB_DIR)/pins_$$lanes,m7_pins_tb,$(M7_RTL),-DSESIA_VEC_LANES=$$lanes); \
	done
	@failed=0; \
	( $(call m7_tb_runs,$(M7_TB_DIR)/store/vsim,$(M7_TB_RUNS)) ) || failed=1; \
	( $(call m7_tb_runs,$(M7_TB_DIR)/pins/vsim,$(M7_TB_RUNS)) ) || failed=1; \
	for lanes in 5 6 8; do \
	    ( $(call m7_tb_runs,$(M7_TB_DIR)/pins_$$lanes/vsim,$(M7_TB_RUNS)) ) || failed=1; \
	done; \
	( $(call m7_tb_runs,$(M7_TB_DIR)/pins/vsim,$(M7_TB_BIST)) ) || failed=1; \
	test $$failed -eq 0

# ============================================================================
# Simulator
# ============================================================================

# The simulator's command and options come from sim.mk
M7_TB_SIM_MODELS = $(M7_TB_SRAM) $(OWN_CELL_MODELS)
M7_TB_SIM_OPTIONS = $(subst {name},FUNCTIONAL,$(SIM_DEFINE)) $(SIM_UNTIMED)

# $(call m7_tb_sim,FILE LIST,TOP)
m7_tb_sim = $(subst {options},$(M7_TB_SIM_OPTIONS),$(subst {seed},1,$(subst {top},$(2),$(subst {files},$(1),$(SIM_COMMAND)))))

m7-tb-sim: $(M7_SRC)/.patched
	@mkdir -p $(M7_TB_DIR)/sim
	@printf '%s\n' $(foreach model,$(M7_TB_SIM_MODELS),$(subst {file},$(model),$(SIM_LIBRARY))) \
	    $(M7_RTL) $(M7_TB_BENCHES) > $(M7_TB_DIR)/sim/files.f
	@failed=0; \
	for top in m7_store_tb m7_pins_tb; do \
	    for run in $(M7_TB_RUNS) test=bist,fault_macro=5; do \
	        log=$(M7_TB_DIR)/sim/$$top.$$run.log; \
	        if [ $$top = m7_store_tb ] && [ $$run = test=bist,fault_macro=5 ]; then continue; fi; \
	        $(call m7_tb_sim,$(M7_TB_DIR)/sim/files.f,$$top) $$(echo +$$run | sed 's/,/ +/g') +seed=1 > $$log 2>&1; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(grep -v 'warning' $$log | grep -v '^- ' | tail -1)" = "BENCH PASS" ]; then \
	            echo "PASS $$top $$run (simulator)"; \
	        else echo "FAIL $$top $$run (simulator): $$(grep -m1 'BENCH FAIL\|PIN ERROR\|rror' $$log)"; failed=1; fi; \
	    done; \
	done; test $$failed -eq 0

# ============================================================================
# Planted faults
# ============================================================================

# The store fault of the sign-off adds a patch for the derivative's list,
# which is unpacked here and applied to the copy like the others.
m7-tb-bad: $(M7_SRC)/.patched
	@failed=0; \
	for fault in $(M7_TB_FAULTS); do \
	    name=$$(basename $$fault .patch); dir=$(M7_TB_DIR)/bad/$$name; \
	    $(call remove_folder,$$dir); mkdir -p $$dir/unpack; cp -r $(M7_SRC)/rtl $$dir/; \
	    inner=$$fault; \
	    if grep -q '^+++ b/derivative/m7/' $$fault; then \
	        patch -p1 -s -d $$dir/unpack < $$fault || exit 1; inner=$$(ls $$dir/unpack/derivative/m7/*.patch); \
	    fi; \
	    patch -p1 -s -d $$dir < $$inner || exit 1; \
	    top=$$(sed -n 's/^fails: \([^ ]*\) .*/\1/p' $$fault); runs=$$(sed -n 's/^fails: [^ ]* //p' $$fault); \
	    $(call m7_tb_build,$$dir/bench,$$top,$(patsubst $(M7_SRC)/%,$$dir/%,$(M7_RTL))); \
	    for run in $$runs; do \
	        log=$$dir/bench/run.$$run.log; \
	        $$dir/bench/vsim $$(echo +$$run | sed 's/,/ +/g') $(M7_TB_SEED) > $$log 2>&1; \
	        if grep -q 'BENCH FAIL' $$log; then echo "FAILS AS IT MUST $$name $$top $$run: $$(grep -m1 'BENCH FAIL\|PIN ERROR' $$log)"; \
	        else echo "NOT CAUGHT $$name $$top $$run"; failed=1; fi; \
	    done; \
	done; \
	dir=$(M7_TB_DIR)/bad/write_in_read; \
	$(call m7_tb_build,$$dir,m7_pins_tb,$(M7_RTL)); \
	$$dir/vsim +test=join +plant=write_in_read $(M7_TB_SEED) > $$dir/run.log 2>&1; \
	if grep -q 'BENCH FAIL' $$dir/run.log; then echo "FAILS AS IT MUST write_in_read m7_pins_tb test=join: $$(grep -m1 'PIN ERROR' $$dir/run.log)"; \
	else echo "NOT CAUGHT write_in_read m7_pins_tb test=join"; failed=1; fi; \
	test $$failed -eq 0
