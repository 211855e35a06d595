# ----------------------------------------------------------------------------
# layout.mk - layout of the seven-macro derivative
# ----------------------------------------------------------------------------

# The flow's stages on the derivative's netlist, with release 2.0's settings
# and the derivative's on top (derivative/m7/settings.tcl sources the
# respin's), and the GDS merged with the 1024x64 macro's layout.
M7_SETTINGS  := derivative/m7/settings.tcl
M7_SCRIPTS   := $(sort $(wildcard respin/lp/*.tcl respin/lp/*.py)) derivative/m7/port_buffers.tcl derivative/m7/clock_roots.tcl \
                derivative/m7/gate_roots.tcl \
                derivative/m7/offsets.tcl
M7_FLOW_VARS  = FLOW=$(M7) FLOW_NETLIST=$(M7_SYNTH) RESPIN_SETTINGS=$(M7_SETTINGS) \
                RESPIN_SCRIPTS="$(M7_SCRIPTS)" SRAM_NAME=$(M7_MACRO)

.PHONY: m7-place m7-groute m7-final m7-picture m7-read-paths m7-mouths m7-chain-ends

m7-place: $(M7_SYNTH)
	@$(MAKE) --no-print-directory place $(M7_FLOW_VARS)

m7-groute: $(M7_SYNTH)
	@$(MAKE) --no-print-directory groute $(M7_FLOW_VARS)

m7-final: $(M7_SYNTH)
	@$(MAKE) --no-print-directory gds $(M7_FLOW_VARS)

# Picture of the final layout with the clock gates and spare clusters marked
m7-picture: $(M7)/m7.png

$(M7)/m7.png: $(call m7_stamps,$(M7)/final.def scripts/lp_picture.py)
	$(PYTHON) scripts/lp_picture.py --def $(M7)/final.def --macro-size 784.48 336.46 -o $@

# Read paths of the capture registers and their clock offset on the final
# layout, extracted, with setup at the slow corner and hold at the fast one
m7-read-paths: $(M7)/read_paths.rpt

$(M7)/read_paths.rpt: $(call m7_stamps,$(M7)/eco.odb derivative/m7/read_paths.tcl $(M7_SETTINGS) $(SDC_FILES))
	DB_IN=$(M7)/eco.odb RESULTS=$(M7) SDC=$(FLOW_SDC) RESPIN_SETTINGS=$(M7_SETTINGS) \
	    $(PNR) -exit derivative/m7/read_paths.tcl > $(M7)/read_paths.log 2>&1 || { tail -20 $(M7)/read_paths.log; exit 1; }
	grep -E '^(read bank|clock (offset|group|slew))' $(M7)/read_paths.log > $@
	cat $@

# Nets across each channel mouth in the routing stage's global route, against
# the tracks at the derivative's shares
m7-mouths:
	$(PYTHON) derivative/m7/mouths.py --def $(M7)/cts.def --guide $(M7)/route.guide \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(M7_MACRO).lef --shares "Metal3 0.10 Metal5 0.0"

# No capture register first or last in a scan chain, traced on the final
# layout.  The bad layout gives the first flop of chain 0 the name of one of
# the chain's capture registers and the register its name, which must fail.
M7_CHAIN_DEF  ?= $(M7)/final.def
M7_CHAIN_BAD  := $(M7)/chain_ends_bad.def
M7_CHAIN_ARGS  = --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(M7_MACRO).lef \
                 --settings flow/settings.tcl --settings respin/lp/settings.tcl --settings $(M7_SETTINGS)

$(M7_CHAIN_BAD): $(M7_CHAIN_DEF) derivative/m7/chain_ends.py
	$(PYTHON) derivative/m7/chain_ends.py --def $(M7_CHAIN_DEF) $(M7_CHAIN_ARGS) --write-bad $@

m7-chain-ends: $(if $(BAD),$(M7_CHAIN_BAD))
	@$(PYTHON) derivative/m7/chain_ends.py --def $(if $(BAD),$(M7_CHAIN_BAD),$(M7_CHAIN_DEF)) $(M7_CHAIN_ARGS)
