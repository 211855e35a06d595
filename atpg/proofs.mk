# ----------------------------------------------------------------------------
# proofs.mk - redundancy proofs of releases 2.2 and 3.2
# ----------------------------------------------------------------------------

include tools/fault_proof.mk

# ============================================================================
# Redundancy proofs
# ============================================================================

# Each target draws PROOF_COUNT faults that the test generator called
# redundant (UD.RE), one to a collapsed fault and in turn from each unit, and
# proves every one by equivalence of the final netlist with a copy that holds
# the fault, with every input free: the test constraints lifted, which proves
# it under them too.  BAD=1 draws ATPG-untestable faults (AU), which the
# constraints alone hide, so none may be proved and the check must fail.
PROOF_PROTOCOL ?= atpg/protocol.toml
PROOF_LP_DIR   ?= build/lp_test
PROOF_M7_DIR   ?= build/m7_test
PROOF_COUNT    ?= 30
PROOF_SEED     ?= 1
PROOF_JOBS     ?= 4
PROOF_THREADS  ?= 2
PROOF_SECONDS  ?= 1800
PROOF_CLASS     = $(if $(BAD),AU,UD.RE)
PROOF_OUT       = proofs$(if $(BAD),_bad)

# $(call fault_proofs,TEST FOLDER,NETLIST,SRAM MACRO)
define fault_proofs
	@$(call remove_folder,$(1)/$(PROOF_OUT))
	@$(PYTHON) atpg/proofs.py --faults $(1)/atpg/faults.tsv --patterns $(1)/atpg/patterns.json \
	    --netlist $(2) --protocol $(PROOF_PROTOCOL) --out $(1)/$(PROOF_OUT) \
	    --library $(CELL_LIB) --library $(KIT_REF)/sg13g2_sram/lib/$(3)_slow_1p08V_125C.lib \
	    --lifted --class $(PROOF_CLASS) --count $(PROOF_COUNT) --seed $(PROOF_SEED) \
	    --jobs $(PROOF_JOBS) --threads $(PROOF_THREADS) --seconds $(PROOF_SECONDS) $(FAULT_PROOF_ARGS)
endef

.PHONY: lp-test-proofs m7-test-proofs

lp-test-proofs:
	$(call fault_proofs,$(PROOF_LP_DIR),$(LP_FILL)/final.v,RM_IHPSG13_1P_512x64_c2_bm_bist)

m7-test-proofs:
	$(call fault_proofs,$(PROOF_M7_DIR),$(M7_FILL)/final.v,$(M7_MACRO))
