# ----------------------------------------------------------------------------
# atpg.mk - stuck-at patterns of releases 2.2 and 3.2
# ----------------------------------------------------------------------------

# The test generator reads each release's final netlist and the kit's
# Liberty, and writes patterns.json, faults.tsv, report.json, report.txt and
# chains.rpt into the test folder's atpg/.  Its seed and settings are in the
# protocol file, so a rerun gives the same bytes.  The run is redone only
# when the netlist, the protocol, the generator or the Liberty changes.
ATPG_PROTOCOL ?= atpg/protocol.toml
ATPG_THREADS  ?= 8
ATPG_LIBERTY  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_SOURCES  := $(addprefix atpg/,atpg.py capture.py chaintest.py faults.py liberty.py model.py outputs.py \
                     sat.py simulator.py verilog.py fsim.cpp) $(ATPG_PROTOCOL)

# Coverage target of the specification, section 18.7: collapsed test
# coverage in percent.  BAD=1 judges the same report against 99.9%, which
# it must fail.
ATPG_MIN_COVERAGE = $(if $(BAD),99.9,95)

.PHONY: lp-test-atpg m7-test-atpg

# $(call atpg_run,TEST FOLDER,NETLIST)
define atpg_run
	@mkdir -p $(1)
	@stamp="$$(cat $(2) $(ATPG_LIBERTY) $(ATPG_SOURCES) | sha256sum | cut -c1-64)"; \
	if [ -f $(1)/atpg/report.json ] && [ "$$(cat $(1)/atpg/.stamp 2>/dev/null)" = "$$stamp" ]; then \
	    echo "atpg: $(1)/atpg is up to date"; \
	else \
	    rm -rf $(1)/atpg; \
	    $(PYTHON) atpg/atpg.py --netlist $(2) --top sesia_vec --liberty $(ATPG_LIBERTY) \
	        --protocol $(ATPG_PROTOCOL) --out $(1)/atpg --threads $(ATPG_THREADS) > $(1)/atpg.log 2>&1 \
	        || { tail -20 $(1)/atpg.log; echo "FAIL atpg: the test generator stopped (see $(1)/atpg.log)"; exit 1; }; \
	    echo "$$stamp" > $(1)/atpg/.stamp; \
	fi
	@sed -n '/^Patterns/,/^  fault coverage/p' $(1)/atpg/report.txt
	@$(PYTHON) atpg/check_coverage.py --min-test-coverage $(ATPG_MIN_COVERAGE) $(1)/atpg/report.json
endef

lp-test-atpg:
	$(call atpg_run,$(LP_TEST),$(LP_TEST_NETLIST))

m7-test-atpg:
	$(call atpg_run,$(M7_TEST),$(M7_TEST_NETLIST))
