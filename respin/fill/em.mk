# ----------------------------------------------------------------------------
# em.mk - electromigration of release 2.1's supply and signal nets
# ----------------------------------------------------------------------------

# The solver's current in every wire piece and via of VDD, VDD_SW and VSS at
# the peak window's power, fed at the sign-off's supply taps alone, judged
# against the kit's current limits at each shape's drawn width and each via
# array's cuts.  The sign-off's IR run models each cell's supply pin, and
# its currents are judged on the same drawn shapes by the same rules.  Each
# net's figure is the worse of the two.  The clock and signal nets are
# judged from the DEF, the SPEF with the fill grounded (make lp-fill-timing
# writes it) and the sign-off's activity.  Instance power is the sign-off's
# power run plus [power] macro_mw of the configuration.
EM_NETS           := VDD VDD_SW VSS
EM_VOLTAGE        := 1.2
EM_SIGNAL_VOLTAGE := 1.32
EM_THREADS        ?= 4

# Recipe of one check:
# $(call em_check,CONFIG,LAYOUT_FOLDER,SIGNOFF_FOLDER,WORK_FOLDER,SPEF,MACRO,DATABASE,LIMIT_SCALE)
# A net whose solver run fails leaves no outputs, which the judgement then
# fails on.
define em_check
	@mkdir -p $(4)
	@set -o pipefail; \
	$(PYTHON) scripts/check_em.py inputs --config $(1) --instances $(3)/power/instances.tsv \
	    --voltage $(EM_VOLTAGE) --out $(4) | tee $(4)/inputs.log
	@start=$$(date +%s); \
	for net in $(EM_NETS); do \
	    rm -f $(4)/$$net.log $(4)/$$net.current.csv $(4)/$$net.voltage.csv $(4)/$$net.wiring.tsv; \
	    LAYOUT=$(7) KIT_TECH_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef NET=$$net POWER=$(4)/power.tsv SOURCES=$(4)/$$net.vsrc VOLTS=$(EM_VOLTAGE) OUT=$(4) \
	        THREADS=$(EM_THREADS) $(PNR) -exit flow/em.tcl > $(4)/$$net.log 2>&1 \
	        || { tail -20 $(4)/$$net.log; rm -f $(4)/$$net.current.csv; }; \
	done; \
	echo "supply currents: $$(( $$(date +%s) - start )) s"
	@rm -f $(4)/items.tsv; set -o pipefail; \
	$(PYTHON) scripts/check_em.py judge --work $(4) --power $(4)/power.tsv --nets $(EM_NETS) \
	    --voltage $(EM_VOLTAGE) --limit-scale $(8) --reference-ir $(3)/ir --items-out $(4)/items.tsv \
	    --def $(2)/final.def --spef $(5) --activity $(3)/activity/activity.tcl \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/$(6).lef \
	    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --liberty $(KIT_REF)/sg13g2_sram/lib/$(6)_typ_1p20V_25C.lib \
	    --signal-voltage $(EM_SIGNAL_VOLTAGE) | tee $(4)/report.txt
endef

# ============================================================================
# Release 2.1
# ============================================================================

LP_FILL_EM_DIR    ?= $(LP_FILL_OWN_DIR)/em
LP_FILL_EM_SPEF   ?= $(LP_FILL_OWN_DIR)/timing/kit/grounded_slow.spef
LP_FILL_EM_MACRO  := RM_IHPSG13_1P_512x64_c2_bm_bist
LP_FILL_DIE       := 2212.32 1746.36

# The bad layout has a neck of 0.3 um over 2 um in the TopMetal1 strap that
# the second VDD_SW tap feeds.  The grid around a neck takes most of its
# current (0.70 of the limit remains), so the bad run judges against 0.55 of
# the kit's limits, under which the good layout still passes at 0.45.
# Net, layer, point (um), width and length (um) of the neck
LP_FILL_EM_NECK   := VDD_SW TopMetal1 861.68 1720.00 0.3 2.0
LP_FILL_EM_BAD    := $(LP_FILL_EM_DIR)/bad/necked.odb

.PHONY: lp-fill-em lp-fill-em-picture

$(LP_FILL_EM_BAD): $(LP_FILL)/fill.odb flow/em.tcl
	@mkdir -p $(dir $@)
	@STEP=narrow LAYOUT=$< OUT=$@ NARROW_NET=$(word 1,$(LP_FILL_EM_NECK)) NARROW_LAYER=$(word 2,$(LP_FILL_EM_NECK)) \
	    NARROW_AT="$(wordlist 3,4,$(LP_FILL_EM_NECK))" NARROW_WIDTH=$(word 5,$(LP_FILL_EM_NECK)) \
	    NARROW_LENGTH=$(word 6,$(LP_FILL_EM_NECK)) THREADS=1 \
	    $(PNR) -exit flow/em.tcl > $(dir $@)narrow.log 2>&1 || { tail -20 $(dir $@)narrow.log; exit 1; }
	@grep '^narrowed' $(dir $@)narrow.log

LP_FILL_EM_WORK   = $(LP_FILL_EM_DIR)$(if $(BAD),/bad)
LP_FILL_EM_SCALE  = $(if $(BAD),0.55,1.0)

lp-fill-em: $(if $(BAD),$(LP_FILL_EM_BAD),$(LP_FILL)/fill.odb)
	$(call em_check,$(LP_FILL_CONFIG),$(LP_FILL),$(LP_FILL_SIGNOFF),$(LP_FILL_EM_WORK),$(LP_FILL_EM_SPEF),$(LP_FILL_EM_MACRO),$<,$(LP_FILL_EM_SCALE))

# The current over its limit of each VDD_SW piece and via, binned over the
# die, with the worst one marked
lp-fill-em-picture: $(LP_FILL_EM_DIR)/items.tsv
	$(PYTHON) scripts/em_picture.py --items $< --net VDD_SW --die $(LP_FILL_DIE) \
	    --title "Release 2.1, VDD_SW" -o $(LP_FILL_EM_DIR)/em_vdd_sw.png
