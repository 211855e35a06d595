# ----------------------------------------------------------------------------
# fault_proof.mk - equivalence command of the redundancy proofs
# ----------------------------------------------------------------------------

# Proof of one fault
# The proofs fill in the netlist, top, fault, run folder, libraries, clocks,
# held inputs (none where the test constraints are lifted), threads and time
# budget.  The run folder is a real path
# below the build folder, because the checker refuses paths through a link.
FAULT_PROOF_COMMAND  := python3 tools/eqcheck_fault.py --netlist {netlist} --top {top} --fault {site} {value} \
                        --run {run} {libraries} {clocks} {constants} --threads {threads} --wall {seconds} \
                        && cd {run} && $(EQUIV) --config job.yaml
FAULT_PROOF_LIBRARY  := --lib {file}
FAULT_PROOF_CLOCK    := --clock {name}
FAULT_PROOF_CONSTANT := --constant {name}={value}
FAULT_PROOF_FREE     := --free
FAULT_PROOF_VERDICTS := 1=different 2=undecided 3=candidate_refused 4=job_refused 5=checker_failed 6=no_faulty_copy

FAULT_PROOF_ARGS = --proof-command='$(FAULT_PROOF_COMMAND)' --proof-library='$(FAULT_PROOF_LIBRARY)' \
                   --proof-clock='$(FAULT_PROOF_CLOCK)' --proof-constant='$(FAULT_PROOF_CONSTANT)' --proof-free='$(FAULT_PROOF_FREE)' \
                   --proof-verdicts='$(FAULT_PROOF_VERDICTS)'
