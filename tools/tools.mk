# ----------------------------------------------------------------------------
# tools.mk - tool names, synthesis and equivalence recipes
# ----------------------------------------------------------------------------
# Targets:   synth (RTL to $(SYNTH_NETLIST) and $(SYNTH_CELLS)), equivalence NETLIST=FILE
# Variables: SYNTH, PNR, SIM, EQUIV (tool commands), RTL, SYNTH_NETLIST, SYNTH_CELLS,
#            EQUIV_DIR, EQUIV_RTL, EQUIV_HINTS and EQUIV_CONSTANTS (folder, reference and
#            held inputs of eqcheck)
# Outputs:   build/synth (netlist, stages, reports), build/equivalence (job, report, log)

# Tools
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Kit views of synthesis and equivalence
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB     = $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# Sources, packages first
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sesia_vec.v
SYNTH_CELLS   := $(SYNTH_DIR)/cells.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_CELLS): $(SYNTH_NETLIST)

# Recipe of one synthesis: $(call synthesize,FOLDER,SOURCES)
define synthesize
	$(call remove_folder,$(1))
	mkdir -p $(1)
	$(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
	cat $(1)/cells.txt
endef

$(SYNTH_NETLIST): tools/synth.tcl $(RTL) $(wildcard constraints/*.sdc)
	$(call synthesize,$(SYNTH_DIR),$(RTL))

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through a link and inputs in its own folder, so the
# job runs in the real path of EQUIV_DIR with its inputs one level down.  Only
# build/ itself may be a link: the folder is removed by its own path, and a
# link below build/ is refused rather than followed.
NETLIST         ?= $(SYNTH_NETLIST)
EQUIV_DIR       ?= build/equivalence
EQUIV_RUN        = $(shell realpath -m $(EQUIV_DIR))
EQUIV_HINTS      = $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages)
EQUIV_CONSTANTS ?= scan_en=0 scan_mode=0
EQUIV_RTL       ?= $(RTL)

.PHONY: equivalence
equivalence: $(NETLIST)
	$(call remove_folder,$(EQUIV_DIR))
	mkdir -p $(EQUIV_RUN)/in
	$(SYNTH) ref --top sesia_vec --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQUIV_RUN)/in/findings.txt -o $(EQUIV_RUN)/in/ref.v $(EQUIV_RTL)
	python3 tools/eqcheck_job.py --netlist $(NETLIST) --run $(EQUIV_RUN) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	    --findings $(EQUIV_RUN)/in/findings.txt $(EQUIV_HINTS) $(addprefix --constant ,$(EQUIV_CONSTANTS))
	cd $(EQUIV_RUN) && $(EQUIV) --config job.yaml
