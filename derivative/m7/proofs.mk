# ----------------------------------------------------------------------------
# proofs.mk - property proofs on the seven-macro derivative
# ----------------------------------------------------------------------------

# ============================================================================
# Write queue: one write at most, never behind a marked tone
# ============================================================================

# The proof runs the derivative's top level with the parser, feed, path
# control, power control, scheduler, write queue and BIST controller, the
# other modules cut free, and only the power sequence assumed at the ports.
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
