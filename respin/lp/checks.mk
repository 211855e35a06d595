# ----------------------------------------------------------------------------
# checks.mk - the project's own checks on the low-power respin
# ----------------------------------------------------------------------------

# The respin's final layout and netlist, with its patched RTL where a check
# reads RTL.  BAD=1 runs each check on its bad input, which must fail.
LP_OWN_DEF       ?= $(LP)/final.def
LP_OWN_CTS_DEF   ?= $(LP)/cts.def
LP_OWN_NETLIST   ?= $(LP)/final.v
LP_OWN_DIR       ?= build/owncheck_lp
LP_LIMITS        ?= signoff/sesia_vec_lp.limits.toml
LP_PINS_FROM     ?= $(ECO3)/final.def

# The isolation hold is in no chain (design review, DR-46), and the clock
# gates of the register groups sit below u_clock_gate in the canceller.
LP_HOLD          := u_power_ctrl.u_iso_hold
LP_HOLD_REASON   := isolation hold, kept out of the chains as in release 1.3 (design review, DR-46)
LP_GROUP_GATES   := ^u_canceller/.*gate[./]u_cell$$

# Spare clusters of the respin: their table, names and reach
LP_SPARE_TABLE   ?= $(LP)/spares.tsv
LP_SPARE_PATTERN ?= (^|/)lp_spare_
LP_SPARE_GLOB    ?= *lp_spare_*
LP_SPARE_REACH   ?= 150
LP_SPARE_BAD     ?= s00

LP_SIM_VARS = OWN_NETLIST=$(LP_OWN_NETLIST) OWN_DIR=$(LP_OWN_DIR)/sim XCTRL_NETLIST="$(LP_RTL)"

.PHONY: lp-own lp-floorplan lp-tm2 lp-clocks lp-spare-clock lp-scan lp-iso lp-iso-scan lp-bist lp-xctrl lp-spares \
        lp-equivalence lp-hold-screen

# ============================================================================
# Layout checks
# ============================================================================

# The bad layout renames the hold, so that an unchained flop without its
# exception is left, and swaps two west pins.
LP_FLOORPLAN_DEF = $(if $(BAD),$(LP_OWN_DIR)/bad/final.def,$(LP_OWN_DEF))

$(LP_OWN_DIR)/bad/final.def: $(LP_OWN_DEF)
	@mkdir -p $(dir $@)
	sed -e 's/u_power_ctrl\.u_iso_hold /u_power_ctrl.u_iso_hold_copy /g' \
	    -e 's/^    - sym_in_data\[0\] + NET/    - SWAPPED + NET/' \
	    -e 's/^    - sym_in_data\[1\] + NET/    - sym_in_data[0] + NET/' \
	    -e 's/^    - SWAPPED + NET/    - sym_in_data[1] + NET/' $< > $@

lp-floorplan: $(LP_FLOORPLAN_DEF)
	@$(PYTHON) scripts/floorplan_check.py --def $(LP_FLOORPLAN_DEF) --settings flow/settings.tcl --limits $(LP_LIMITS) \
	    --unchained '$(LP_HOLD)=$(LP_HOLD_REASON)' --group-gates '$(LP_GROUP_GATES)' --pins-from $(LP_PINS_FROM) \
	    $(if $(LP_SPARE_GLOB),--spare-pattern '$(LP_SPARE_GLOB)')

lp-tm2:
	@$(MAKE) --no-print-directory check-tm2 DEF=$(LP_OWN_DEF)

# func and shift.  func_off is not run: its constraints hold u_clock_gate's
# enable at 0, which stops the switched branch, and the band and through-bus
# trees are the same cells and nets with the same clocks as in func.  The bad
# layout drives the root of each register group's tree with the smallest
# buffer, so it is the layout before routing (cts.def), whose wires no pin
# change can break.
LP_CLOCK_DEF = $(if $(BAD),$(LP_OWN_DIR)/bad/clocks.def,$(LP_OWN_DEF))

$(LP_OWN_DIR)/bad/clocks.def: $(LP_OWN_CTS_DEF)
	@mkdir -p $(dir $@)
	sed -e 's/^\(    - clkbuf_0_u_canceller_[^ ]*\) sg13g2_buf_[0-9]*/\1 sg13g2_buf_1/' $< > $@

lp-clocks: $(LP_CLOCK_DEF)
	@failed=0; \
	for mode in func shift; do \
	    $(PYTHON) scripts/check_clocks.py --def $(LP_CLOCK_DEF) --sdc constraints/$$mode.sdc \
	        --work $(LP_OWN_DIR)/clocks/$$mode --openroad $(OPENROAD) --group-gates '$(LP_GROUP_GATES)' --tree-slew \
	        --spares '$(LP_SPARE_PATTERN)' || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# A fix's rewire table applied to the final database by ECO 3's rewiring
# stage, which writes the changed layout to LP_OWN_DIR, then the clock check
# with the table.  The good table hangs a switched spare flop above the group
# gates and BAD=1 behind one.  The stage routes the moved pins, so the check
# extracts every net as lp-clocks does.  Tree pin slews are left to lp-clocks.
LP_OWN_DB            ?= $(LP)/eco.odb
LP_SPARE_CLOCK        = $(if $(BAD),bad,good)
LP_SPARE_CLOCK_PLAN   = tests/lp/spare_clock_$(LP_SPARE_CLOCK).tsv
LP_SPARE_CLOCK_DIR    = $(LP_OWN_DIR)/spare_clock/$(LP_SPARE_CLOCK)

$(LP_OWN_DIR)/spare_clock/%/change.def: $(LP_OWN_DB) tests/lp/spare_clock_%.tsv eco/eco3/change.tcl eco/eco1/common.tcl \
                                          eco/eco2/hold.tcl
	@mkdir -p $(dir $@)
	@ECO_HOLD=eco/eco2/hold.tcl RESPIN_SETTINGS=respin/lp/settings.tcl DB_IN=$(LP_OWN_DB) REWIRE=tests/lp/spare_clock_$*.tsv \
	    SDC=constraints/func.sdc RESULTS=$(dir $@) $(PNR) -exit eco/eco3/change.tcl > $(dir $@)change.log 2>&1 \
	    || { tail -20 $(dir $@)change.log; echo "FAIL lp-spare-clock: tests/lp/spare_clock_$*.tsv not applied"; exit 1; }

lp-spare-clock: $(LP_SPARE_CLOCK_DIR)/change.def
	@$(PYTHON) scripts/check_clocks.py --def $< --sdc constraints/func.sdc --work $(LP_SPARE_CLOCK_DIR)/clocks \
	    --openroad $(OPENROAD) --group-gates '$(LP_GROUP_GATES)' --spares '$(LP_SPARE_PATTERN)' --used $(LP_SPARE_CLOCK_PLAN)

# ============================================================================
# Simulation checks
# ============================================================================

lp-scan:
	@$(PYTHON) scripts/check_scan.py $(OWN_ARGS) --work $(LP_OWN_DIR)/sim/scan --netlist $(LP_OWN_NETLIST) \
	    --unchained '$(LP_HOLD)=$(LP_HOLD_REASON)' --group-gates '$(LP_GROUP_GATES)' --spares '$(LP_SPARE_PATTERN)'

lp-iso:
	@$(MAKE) --no-print-directory check-iso $(LP_SIM_VARS) ISO_CLAMPS=106

lp-iso-scan:
	@$(MAKE) --no-print-directory check-iso-scan $(LP_SIM_VARS) ISO_CLAMPS=106

lp-bist:
	@$(MAKE) --no-print-directory check-bist $(LP_SIM_VARS)

lp-xctrl: $(LP_SRC)/.patched
	@$(MAKE) --no-print-directory check-xctrl $(LP_SIM_VARS)

# With VDD_SW on and scan_mode high, pc_iso_en high across one clk edge and
# then low: scan_out[0] to scan_out[17] must read 0 until the next edge.
# BAD=1 holds the hold's output at 1.
lp-hold-screen:
	@$(PYTHON) scripts/check_hold_screen.py $(OWN_ARGS) --work $(LP_OWN_DIR)/sim/hold_screen \
	    --netlist $(LP_OWN_NETLIST) --hold $(LP_HOLD)

# ============================================================================
# Spares and equivalence
# ============================================================================

lp-spares: $(LP_OWN_DEF)
	@$(PYTHON) scripts/check_spares.py --def $(LP_OWN_DEF) --table $(LP_SPARE_TABLE) $(addprefix --lef ,$(GDS_LEFS)) \
	    --switched-net VDD_SW --always-on-net VDD --ground-net VSS --spare-pattern '$(LP_SPARE_PATTERN)' \
	    --reach $(LP_SPARE_REACH) $(if $(BAD),--drop-cluster $(LP_SPARE_BAD))

# The final netlist against the patched RTL with scan_en at 0 and scan_mode
# free.  LP_PROVED names another netlist, such as release 1.3's, on which
# the proof must fail.
LP_PROVED ?= $(LP_OWN_NETLIST)
LP_PROOF   = $(LP_OWN_DIR)/equivalence_scan$(if $(filter $(LP_OWN_NETLIST),$(LP_PROVED)),,_other)

lp-equivalence: $(LP_PROVED) $(LP_SRC)/.patched $(LP_SYNTH)
	@mkdir -p $(LP_OWN_DIR)
	@$(MAKE) --no-print-directory equivalence NETLIST=$(LP_PROVED) EQUIV_RTL="$(LP_RTL)" EQUIV_HINTS="--stages $(LP)/synth/stages" \
	    EQUIV_DIR=$(LP_PROOF) EQUIV_CONSTANTS="scan_en=0" > $(LP_PROOF).log 2>&1 \
	    && echo "PASS lp-equivalence: $(LP_PROVED) equal to the respin's patched RTL with scan_mode free" \
	    || { tail -5 $(LP_PROOF).log; echo "FAIL lp-equivalence: $(LP_PROVED), see $(LP_PROOF).log"; exit 1; }

# ============================================================================
# All steps
# ============================================================================

# Each step runs even when an earlier one failed
LP_OWN := lp-floorplan lp-tm2 lp-clocks lp-spare-clock lp-scan lp-iso lp-iso-scan lp-bist lp-xctrl lp-spares \
          lp-equivalence lp-hold-screen lp-power

lp-own:
	@failed=0; times=""; start=$$(date +%s); \
	for step in $(LP_OWN); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-16s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "lp-own: $$failed of $(words $(LP_OWN)) steps failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

# ============================================================================
# Proof of a surviving mutant
# ============================================================================

# The mark mutant, a survivor of release 2.2's draw that the later draws
# no longer hold, leaves the second mark place's tone unwritten.  The proof runs the scheduler and write queue against a copy
# with that line taken out, the other canceller inputs free but for the
# feed's rules, and holds their outputs equal and at most one mark pending.
# BAD=1 drops the rule that a first beat comes only with beat_admit, and
# must fail.
LP_MARK_DIR ?= build/mark_proof

.PHONY: lp-mark-proof
lp-mark-proof: $(LP_SRC)/.patched
	@$(call remove_folder,$(LP_MARK_DIR)) && mkdir -p $(LP_MARK_DIR)
	@cp $(LP_SRC)/rtl/slot_sched.sv $(LP_SRC)/rtl/write_queue.sv tests/lp/mark_proof/miter.sv \
	    tests/lp/mark_proof/mark_proof.sby $(LP_MARK_DIR)/
	@sed -e 's/^module write_queue #(/module write_queue_mutant #(/' -e '/mark_tone_next\[1\] *= mark_tone;/d' \
	    $(LP_SRC)/rtl/write_queue.sv > $(LP_MARK_DIR)/write_queue_mutant.sv
	@test $$(( $$(wc -l < $(LP_SRC)/rtl/write_queue.sv) - $$(wc -l < $(LP_MARK_DIR)/write_queue_mutant.sv) )) -eq 1 \
	    || { echo "FAIL lp-mark-proof: the mutant's line was not found once in write_queue.sv"; exit 1; }
	@cd $(LP_MARK_DIR) && timeout 1200 sby -f mark_proof.sby $(if $(BAD),bad,prove) > sby.log 2>&1 \
	    && echo "PASS lp-mark-proof: $(if $(BAD),bad task passed,the mark mutant equal to the write queue at every output)" \
	    || { grep -h "returned\|DONE" sby.log | tail -2; \
	         echo "FAIL lp-mark-proof: $(if $(BAD),bad task failed as it must,no proof), log $(LP_MARK_DIR)/sby.log"; exit 1; }

# Mutants 100 and 20 have proofs of their own.  Each runs the whole patched
# design with the mutated module, and the modules that read its changed
# output, copied beside the real ones on the design's own nets, and holds
# every output of the copies equal to the real ones at every clk cycle (abc
# pdr).  Each also covers a state in which the mutant's change is taken, so
# that the proof is not empty.  BAD=1 runs each bad task, which must fail.
LP_ADMIT_DIR       ?= build/mutant_proofs/admit
LP_FIRST_VALID_DIR ?= build/mutant_proofs/first_valid

# Sources, macro box and names of the proofs
# The derivative's targets run these two proofs again with their own values
# (derivative/m7/proofs.mk), since its mutant numbers and macro differ.
LP_PROOF_SRC          ?= $(LP_SRC)
LP_PROOF_RTL          ?= $(LP_RTL)
LP_PROOF_BOX          ?= tests/lp/mutant_proofs/sram_box.sv
LP_PROOF_PREFIX       ?= lp
LP_ADMIT_MUTANT       ?= 100
LP_FIRST_VALID_MUTANT ?= 20

# Work folder with the patched RTL, its file list and the kit cell models
lp_proof_folder = $(call remove_folder,$(1)) && mkdir -p $(1)/rtl && cp $(LP_PROOF_RTL) $(1)/rtl/ && \
                  printf 'rtl/%s\n' $(notdir $(LP_PROOF_RTL)) > $(1)/rtl.f && \
                  cp respin/lp/cells.sv $(LP_PROOF_BOX) $(addprefix tests/lp/mutant_proofs/,$(2)) $(1)/

# Verdict of one proof: $(1) target, $(2) folder, $(3) what a pass shows
lp_proof_verdict = && echo "PASS $(1): $(if $(BAD),bad task passed,$(3))" \
                   || { grep -h "returned\|DONE" sby.log | tail -3; \
                        echo "FAIL $(1): $(if $(BAD),bad task failed as it must,no proof), log $(2)/sby.log"; exit 1; }

.PHONY: lp-admit-proof lp-first-valid-proof lp-mutant-proofs

# Mutant 100 drops ~bist_busy from beat_admit in the scheduler.  The proof
# assumes pc_clk_en high whenever pc_iso_en is low.
lp-admit-proof: $(LP_PROOF_SRC)/.patched
	@$(call lp_proof_folder,$(LP_ADMIT_DIR),admit_miter.sv admit.sby)
	@sed -e 's/^module slot_sched #(/module slot_sched_mutant #(/' \
	    -e "s/beat_admit\( *\)<= ~bist_start & ~bist_busy &/beat_admit\1<= ~bist_start \& 1'b1 \&/" \
	    $(LP_PROOF_SRC)/rtl/slot_sched.sv > $(LP_ADMIT_DIR)/slot_sched_mutant.sv
	@test $$(grep -c "beat_admit *<= ~bist_start & 1'b1 &" $(LP_ADMIT_DIR)/slot_sched_mutant.sv) -eq 1 \
	    || { echo "FAIL $(LP_PROOF_PREFIX)-admit-proof: the mutant's term was not found once in slot_sched.sv"; exit 1; }
	@cd $(LP_ADMIT_DIR) && timeout 1200 sby -j 2 -f admit.sby $(if $(BAD),bad,prove cover) > sby.log 2>&1 \
	    $(call lp_proof_verdict,$(LP_PROOF_PREFIX)-admit-proof,$(LP_ADMIT_DIR),mutant $(LP_ADMIT_MUTANT) equal to the scheduler and feed at every output)

# Mutant 20 takes the reset from u_accum.first_valid.  The proof assumes
# that pc_clk_en rises only while pc_rst_n is held low.
lp-first-valid-proof: $(LP_PROOF_SRC)/.patched
	@$(call lp_proof_folder,$(LP_FIRST_VALID_DIR),first_valid_miter.sv first_valid.sby)
	@sed -e 's/^module row_accum #(/module row_accum_mutant #(/' \
	    -e "/^      first_valid <= 1'b0;\$$/d" \
	    -e '/^      first_valid <= lower_valid_s3 & lower_end_s3;$$/d' \
	    -e '/^  assign finish_valid = /i\  always_ff @(posedge clk) first_valid <= lower_valid_s3 \& lower_end_s3;\n' \
	    $(LP_PROOF_SRC)/rtl/row_accum.sv > $(LP_FIRST_VALID_DIR)/row_accum_mutant.sv
	@test $$(grep -c 'first_valid <=' $(LP_FIRST_VALID_DIR)/row_accum_mutant.sv) -eq 1 \
	    && test $$(grep -c '^  always_ff @(posedge clk) first_valid <=' $(LP_FIRST_VALID_DIR)/row_accum_mutant.sv) -eq 1 \
	    || { echo "FAIL $(LP_PROOF_PREFIX)-first-valid-proof: first_valid's two lines were not found once in row_accum.sv"; exit 1; }
	@cd $(LP_FIRST_VALID_DIR) && timeout 3600 sby -j 2 -f first_valid.sby $(if $(BAD),bad,prove cover) > sby.log 2>&1 \
	    $(call lp_proof_verdict,$(LP_PROOF_PREFIX)-first-valid-proof,$(LP_FIRST_VALID_DIR),mutant $(LP_FIRST_VALID_MUTANT) equal to the accumulator and operand registers at every output)

# All three proofs, each even when an earlier one failed
LP_MUTANT_PROOFS := lp-mark-proof lp-admit-proof lp-first-valid-proof

lp-mutant-proofs:
	@failed=0; times=""; \
	for step in $(LP_MUTANT_PROOFS); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-22s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "lp-mutant-proofs: $$failed of $(words $(LP_MUTANT_PROOFS)) proofs failed"; test $$failed -eq 0

# ============================================================================
# Latency under random traffic
# ============================================================================

# One case of random traffic for each of STRESS_SEEDS seeds (tests/lp/
# latency_stress.py): tones cut short by code 1 beats, tones that stall
# inside, status and write bursts, words inside tones and gaps.  The bench's
# run stress holds every tone whose four beats are sent back to back to 64
# cycles of latency.  STRESS_SRC, STRESS_RTL and STRESS_SRAM name the copy,
# its sources and its macro model, so that the derivative runs it too.
STRESS_SEEDS ?= 100
STRESS_SRC   ?= $(LP_SRC)
STRESS_RTL   ?= $(LP_RTL)
STRESS_SRAM  ?= $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
STRESS_DIR   ?= build/latency_stress/lp
STRESS_NAME  ?= lp-latency-stress

.PHONY: lp-latency-stress

lp-latency-stress: $(STRESS_SRC)/.patched
	@$(call remove_folder,$(STRESS_DIR)) && mkdir -p $(STRESS_DIR)
	@$(PYTHON) tests/lp/latency_stress.py --src $(STRESS_SRC) --seeds $(STRESS_SEEDS) --output $(STRESS_DIR)/cases
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module sesia_vec_tb -Mdir $(STRESS_DIR)/obj -o vsim \
	    -j 4 --build-jobs 4 respin/lp/cells.sv $(STRESS_SRAM) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(STRESS_RTL) \
	    $(STRESS_SRC)/tb/through_bus_check.sv $(STRESS_SRC)/tb/sesia_vec_tb.sv > $(STRESS_DIR)/build.log 2>&1 \
	    || { tail -5 $(STRESS_DIR)/build.log; echo "FAIL $(STRESS_NAME): the bench did not build"; exit 1; }
	@failed=0; worst=0; for seed in $$(seq 1 $(STRESS_SEEDS)); do \
	    log=$(STRESS_DIR)/run_$$seed.log; \
	    $(STRESS_DIR)/obj/vsim +test=stress +seed=$$seed +verilator+seed+1 +cases=$(STRESS_DIR)/cases/$$seed/ > $$log 2>&1; \
	    passed=1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	        passed=0; echo "seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; fi; \
	    latency=$$(sed -n 's/^INFO latency max \([0-9]*\) cycles.*/\1/p' $$log); \
	    if [ -z "$$latency" ]; then passed=0; echo "seed $$seed: no latency line"; \
	    elif [ $$latency -gt $$worst ]; then worst=$$latency; fi; \
	    [ $$passed -eq 1 ] || failed=$$((failed + 1)); \
	done; \
	echo "$(STRESS_NAME): $$failed of $(STRESS_SEEDS) seeds failed, worst latency $$worst cycles"; test $$failed -eq 0


# ============================================================================
# Latency and rate at every lane count
# ============================================================================

# The bench's runs latency, pauses and rate at five to eight lanes, each
# lane count in a binary of its own, since the sign-off runs the bench at the
# design's seven lanes only. The bench holds every tone whose four beats are
# offered on consecutive cycles to 64 cycles at seven and eight lanes and to
# 3T + 15 cycles at five and six, and each of the rate run's three symbols to
# 14,687 cycles. LANES_SRC, LANES_RTL and LANES_SRAM name the copy, its
# sources and its macro model, so that the derivative runs them too.
LANES_SRC   ?= $(LP_SRC)
LANES_RTL   ?= $(LP_RTL)
LANES_SRAM  ?= $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
LANES_OUT   ?= build/latency_lanes/lp
LANES_NAME  ?= lp-latency-lanes
RATE_NAME   ?= lp-rate-lanes
LANES_COUNT := 5 6 7 8

# Bench at one lane count, shared by the three runs and built again with
# the copy.  The simulator keeps the old binary when its code is unchanged,
# so the binary is touched to stay newer than the copy.
$(LANES_OUT)/%/obj/vsim: $(LANES_SRC)/.patched respin/lp/cells.sv $(LANES_SRAM)
	@mkdir -p $(LANES_OUT)/$*
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    -DSESIA_VEC_LANES=$* --x-initial unique --x-assign unique --top-module sesia_vec_tb \
	    -Mdir $(LANES_OUT)/$*/obj -o vsim -j 4 --build-jobs 4 respin/lp/cells.sv $(LANES_SRAM) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(LANES_RTL) \
	    $(LANES_SRC)/tb/through_bus_check.sv $(LANES_SRC)/tb/sesia_vec_tb.sv > $(LANES_OUT)/$*/build.log 2>&1 \
	    || { tail -5 $(LANES_OUT)/$*/build.log; exit 1; }
	@touch $@

.PHONY: lp-latency-lanes lp-rate-lanes

# Runs latency and pauses. A lane count fails unless both end in BENCH PASS
# with a latency and a limit line.
lp-latency-lanes: $(LANES_SRC)/.patched
	@failed=0; for lanes in $(LANES_COUNT); do \
	    dir=$(LANES_OUT)/$$lanes; \
	    if ! $(MAKE) -s --no-print-directory $$dir/obj/vsim; then \
	        echo "FAIL $$lanes lanes: the bench did not build"; failed=$$((failed + 1)); continue; fi; \
	    figures=""; passed=1; \
	    for run in latency pauses; do \
	        log=$$dir/$$run.log; \
	        $$dir/obj/vsim +test=$$run +seed=1 +lanes=$$lanes +cases=$(LANES_SRC)/tests/cases/ > $$log 2>&1; \
	        latency=$$(sed -n 's/^INFO latency max \([0-9]*\) cycles.*/\1/p' $$log); \
	        limit=$$(sed -n 's/^INFO run .* latency limit \([0-9]*\) cycles$$/\1/p' $$log); \
	        if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && [ -n "$$latency" ] && [ -n "$$limit" ]; then \
	            figures="$${figures:+$$figures and }$$latency in run $$run"; \
	        else \
	            echo "FAIL $$lanes lanes, run $$run: $$(grep -m1 'BENCH FAIL' $$log)$${latency:+, latency up to $$latency cycles}"; \
	            passed=0; fi; \
	    done; \
	    if [ $$passed -eq 1 ]; then \
	        echo "PASS $$lanes lanes: latency at most $$figures, limit $$limit cycles"; \
	    else \
	        failed=$$((failed + 1)); fi; \
	done; \
	echo "$(LANES_NAME): $$failed of $(words $(LANES_COUNT)) lane counts failed"; test $$failed -eq 0

# Three sources that pause inside every tone, one symbol each. A lane count
# fails unless the run prints a time for each source, reports no error but
# symbols over the limit, and every symbol over the limit is a listed miss.
#
# Listed misses, as lanes:source. At five and six lanes the input holds
# behind a waiting canceller first beat up to slot cycle 16 and 12, so that a
# code 1 tone cutting the waiting tone still meets 3T + 15, and source 3,
# which waits five cycles from sym_in_ready before each beat, then takes
# about 36 and 32 cycles a tone.  A listed miss that meets the limit fails
# the target, so that the list stays true.
RATE_MISSES ?= 5:3 6:3

lp-rate-lanes: $(LANES_SRC)/.patched
	@failed=0; misses=0; for lanes in $(LANES_COUNT); do \
	    dir=$(LANES_OUT)/$$lanes; \
	    if ! $(MAKE) -s --no-print-directory $$dir/obj/vsim; then \
	        echo "FAIL $$lanes lanes: the bench did not build"; failed=$$((failed + 1)); continue; fi; \
	    log=$$dir/rate.log; \
	    $$dir/obj/vsim +test=rate +seed=1 +lanes=$$lanes +cases=$(LANES_SRC)/tests/cases/ > $$log 2>&1; \
	    cycles=$$(sed -n 's/^INFO rate source [0-9]*: \([0-9]*\) cycles .*/\1/p' $$log); \
	    limit=$$(sed -n 's/^INFO rate source 1: .*, limit \([0-9]*\),.*/\1/p' $$log); \
	    latency=$$(sed -n 's/^INFO rate .* worst latency of their paused tones \([0-9]*\) cycles$$/\1/p' $$log); \
	    figures="sources 1 to 3 in $$(echo $$cycles | sed 's/ /, /g') cycles, limit $$limit, worst latency $$latency cycles"; \
	    other=$$(grep '^BENCH FAIL:' $$log | grep -v 'symbol took\|^BENCH FAIL: [0-9]* errors$$' | head -1); \
	    verdict=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$(echo $$cycles | wc -w) -ne 3 ] || [ -z "$$limit" ] || [ -n "$$other" ] \
	       || { [ "$$verdict" != "BENCH PASS" ] && ! echo "$$verdict" | grep -q '^BENCH FAIL: [0-9]* errors$$'; }; then \
	        echo "FAIL $$lanes lanes: $$figures; $${other:-$$verdict, log $$log}"; failed=$$((failed + 1)); continue; fi; \
	    over=""; listed=""; wrong=""; source=0; \
	    for count in $$cycles; do \
	        source=$$((source + 1)); \
	        case " $(RATE_MISSES) " in *" $$lanes:$$source "*) miss=1 ;; *) miss=0 ;; esac; \
	        if [ $$count -gt $$limit ] && [ $$miss -eq 1 ]; then listed="$$listed $$source"; \
	        elif [ $$count -gt $$limit ]; then over="$$over $$source"; \
	        elif [ $$miss -eq 1 ]; then wrong="$$wrong $$source"; fi; \
	    done; \
	    if [ -n "$$over$$wrong" ]; then \
	        echo "FAIL $$lanes lanes: $$figures$${over:+; over the limit:$$over}$${wrong:+; listed miss within the limit:$$wrong}"; \
	        failed=$$((failed + 1)); \
	    elif [ -n "$$listed" ]; then \
	        echo "MISS $$lanes lanes: $$figures; listed miss, source$$listed over the limit"; misses=$$((misses + 1)); \
	    else \
	        echo "PASS $$lanes lanes: $$figures"; fi; \
	done; \
	echo "$(RATE_NAME): $$failed of $(words $(LANES_COUNT)) lane counts failed, $$misses with listed misses"; test $$failed -eq 0


# ============================================================================
# Tone beats behind waiting status answers
# ============================================================================

# Tone B behind three STATUS words whose answers wait behind tone A, at gaps
# of 0 to 40 cycles, each against the same run behind NOP words
# (tests/lp/status_take_tb.sv).  BAD=1 runs it on a copy whose parser also
# holds the port after a tone's first beat taken with the bypass nearly full,
# mutant 97 of the sign-off's draw, and must fail.  TAKE_SRC, TAKE_RTL and
# TAKE_SRAM name the copy, its sources and its macro model.
TAKE_SRC  ?= $(LP_SRC)
TAKE_RTL  ?= $(LP_RTL)
TAKE_SRAM ?= $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
TAKE_DIR  ?= build/status_take/lp
TAKE_NAME ?= lp-status-take
TAKE_LINE := assign in_status   = in_valid & (in_type == TYPE_CONFIG) & (after_head == 2'd0);

.PHONY: lp-status-take

lp-status-take: $(TAKE_SRC)/.patched
	@$(call remove_folder,$(TAKE_DIR)) && mkdir -p $(TAKE_DIR)/rtl
	@cp $(TAKE_RTL) $(TAKE_DIR)/rtl/
ifdef BAD
	@sed -i "s/(in_type == TYPE_CONFIG) & (after_head == 2'd0);/1'b1 \& (after_head == 2'd0);/" $(TAKE_DIR)/rtl/cfg_parser.sv
	@test $$(diff $(TAKE_SRC)/rtl/cfg_parser.sv $(TAKE_DIR)/rtl/cfg_parser.sv | grep -c '^>') -eq 1 \
	    && grep -qF "$(TAKE_LINE)" $(TAKE_SRC)/rtl/cfg_parser.sv \
	    || { echo "FAIL $(TAKE_NAME): the mutant's term was not found once in cfg_parser.sv"; exit 1; }
endif
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module status_take_tb -Mdir $(TAKE_DIR)/obj -o vsim \
	    -j 4 --build-jobs 4 respin/lp/cells.sv $(TAKE_SRAM) \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(patsubst $(TAKE_SRC)/%,$(TAKE_DIR)/%,$(TAKE_RTL)) tests/lp/status_take_tb.sv > $(TAKE_DIR)/build.log 2>&1 \
	    || { tail -5 $(TAKE_DIR)/build.log; echo "FAIL $(TAKE_NAME): the bench did not build"; exit 1; }
	@$(TAKE_DIR)/obj/vsim +verilator+seed+1 > $(TAKE_DIR)/run.log 2>&1; \
	verdict=$$(grep -m1 '^BENCH \(PASS\|FAIL\)' $(TAKE_DIR)/run.log); \
	if [ "$${verdict%%:*}" = "BENCH PASS" ]; then \
	    echo "PASS $(TAKE_NAME): $(if $(BAD),the mutant passed; ,)$$verdict"; \
	else \
	    echo "FAIL $(TAKE_NAME): $(if $(BAD),the mutant fails as it must; ,)$${verdict:-no verdict, log $(TAKE_DIR)/run.log}"; exit 1; \
	fi
