# ----------------------------------------------------------------------------
# proofs.mk - property proofs on the seven-macro derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Write queue: one write at most, never behind a marked tone
# ============================================================================

# The proof runs the derivative's top level with the input port, parser,
# feed, path control, power control, scheduler, write queue and BIST
# controller, the other modules cut free, and only the power sequence
# assumed at the ports.
# It holds the queue at one write or less, no entry behind a marked tone and
# no write queued while a tone is marked (k-induction), then reaches eight
# covers so that the assumptions are seen to leave traffic through.  BAD=1
# runs the invariant alone on a parser that takes configuration words inside
# a tone, and must fail.
M7_QUEUE_DIR   ?= build/queue_proof
M7_QUEUE_FILES  = $(addprefix tests/m7/queue_proof/,queue_proof.sby design.f queue_harness.sv) \
                  respin/lp/cells.sv $(KIT_REF)/sg13g2_sram/verilog/$(M7_MACRO).v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
m7_queue_sby    = (cd $(M7_QUEUE_DIR) && timeout 900 sby -j 1 -f queue_proof.sby $(1)) > $(M7_QUEUE_DIR)/$(1).log 2>&1

.PHONY: m7-queue-proof
m7-queue-proof: $(M7_SRC)/.patched
	@$(call remove_folder,$(M7_QUEUE_DIR)) && mkdir -p $(M7_QUEUE_DIR)
	@cp $(M7_SRC)/rtl/*.sv $(M7_QUEUE_FILES) $(M7_QUEUE_DIR)/
	@sed -e 's/^\( *\)if (in_tone) begin$$/\1if (1'"'"'b0) begin/' $(M7_SRC)/rtl/cfg_parser.sv \
	    > $(M7_QUEUE_DIR)/cfg_parser_mutant.sv
	@test $$(diff $(M7_SRC)/rtl/cfg_parser.sv $(M7_QUEUE_DIR)/cfg_parser_mutant.sv | grep -c '^>') -eq 1 \
	    || { echo "FAIL m7-queue-proof: the parser's rule was not found once in cfg_parser.sv"; exit 1; }
ifdef BAD
	@$(call m7_queue_sby,bad) \
	    && echo "PASS m7-queue-proof: bad task passed" \
	    || { grep -h "failed assertion\|DONE" $(M7_QUEUE_DIR)/bad.log | tail -2; \
	         echo "FAIL m7-queue-proof: bad task failed as it must, log $(M7_QUEUE_DIR)/bad.log"; exit 1; }
else
	@$(call m7_queue_sby,prove) \
	    && echo "PASS m7-queue-proof: queue level at most 1, no entry ahead, no write queued while a tone is marked" \
	    || { grep -h "failed assertion\|returned\|DONE" $(M7_QUEUE_DIR)/prove.log | tail -3; \
	         echo "FAIL m7-queue-proof: no proof, log $(M7_QUEUE_DIR)/prove.log"; exit 1; }
	@$(call m7_queue_sby,cover) \
	    && echo "PASS m7-queue-proof: $$(grep -c 'Reached cover statement' $(M7_QUEUE_DIR)/cover.log) covers reached" \
	    || { grep -h "Unreached\|DONE" $(M7_QUEUE_DIR)/cover.log | tail -3; \
	         echo "FAIL m7-queue-proof: a cover was not reached, log $(M7_QUEUE_DIR)/cover.log"; exit 1; }
endif

# ============================================================================
# Mutants 20 and 102 on the derivative's RTL
# ============================================================================

# The low-power release's proofs of its mutants 20 and 100 (respin/lp/checks.mk), run
# on the derivative's patched sources with the 1024x64 macro left empty.
# Mutant 102 of the derivative's draw is the low-power release's 100.  BAD=1 reaches
# the inner make and runs each bad task, which must fail.
M7_ADMIT_DIR       ?= build/mutant_proofs_m7/admit
M7_FIRST_VALID_DIR ?= build/mutant_proofs_m7/first_valid
M7_PROOF_VARS       = LP_PROOF_SRC=$(M7_SRC) LP_PROOF_RTL="$(M7_RTL)" LP_PROOF_PREFIX=m7 \
                      LP_PROOF_BOX=tests/m7/mutant_proofs/sram_box.sv

.PHONY: m7-admit-proof m7-first-valid-proof m7-mutant-proofs

m7-admit-proof: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-admit-proof $(M7_PROOF_VARS) LP_ADMIT_DIR=$(M7_ADMIT_DIR) LP_ADMIT_MUTANT=102

m7-first-valid-proof: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-first-valid-proof $(M7_PROOF_VARS) LP_FIRST_VALID_DIR=$(M7_FIRST_VALID_DIR) \
	    LP_FIRST_VALID_MUTANT=20

# Both proofs, each even when the other failed
M7_MUTANT_PROOFS := m7-admit-proof m7-first-valid-proof

m7-mutant-proofs:
	@failed=0; times=""; \
	for step in $(M7_MUTANT_PROOFS); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step && verdict=PASS || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    times="$$times$$(printf '%-22s %-4s %5d s' $$step $$verdict $$(( $$(date +%s) - begin )))\n"; \
	done; \
	printf "$$times"; \
	echo "m7-mutant-proofs: $$failed of $(words $(M7_MUTANT_PROOFS)) proofs failed"; test $$failed -eq 0

# ============================================================================
# Latency under random traffic
# ============================================================================

# The low-power release's stress run (respin/lp/checks.mk) on the
# derivative's copy and macro model
.PHONY: m7-latency-stress

m7-latency-stress: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-latency-stress STRESS_SRC=$(M7_SRC) STRESS_RTL="$(M7_RTL)" \
	    STRESS_SRAM=$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	    STRESS_DIR=build/latency_stress/m7 STRESS_NAME=m7-latency-stress

# The low-power release's latency, pauses and rate runs at five to eight
# lanes (respin/lp/checks.mk) on the derivative's copy and macro model, from
# the same four binaries
M7_LANES_VARS = LANES_SRC=$(M7_SRC) LANES_RTL="$(M7_RTL)" \
                LANES_SRAM=$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                LANES_OUT=build/latency_lanes/m7

.PHONY: m7-latency-lanes m7-rate-lanes

m7-latency-lanes: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-latency-lanes $(M7_LANES_VARS) LANES_NAME=m7-latency-lanes

m7-rate-lanes: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-rate-lanes $(M7_LANES_VARS) RATE_NAME=m7-rate-lanes

# The low-power release's bench of tone beats behind waiting status answers
# (respin/lp/checks.mk) on the derivative's copy and macro model
.PHONY: m7-status-take

m7-status-take: $(M7_SRC)/.patched
	@$(MAKE) --no-print-directory lp-status-take TAKE_SRC=$(M7_SRC) TAKE_RTL="$(M7_RTL)" \
	    TAKE_SRAM=$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	    TAKE_DIR=build/status_take/m7 TAKE_NAME=m7-status-take
