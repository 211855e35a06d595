# ----------------------------------------------------------------------------
# Makefile - synthesis and layout of sesia_vec
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash

export PDK_ROOT
export FLOW_HOME

OPENROAD ?= openroad
PYTHON   ?= python3

FLOW      := build/flow
HASHES    := $(FLOW)/hashes
FLOW_SDC  ?= constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
COMMON    := flow/settings.tcl flow/load.tcl flow/domains.tcl flow/reports.tcl

.PHONY: floorplan scan pdn place groute pictures check-floorplan flow-clean FORCE

floorplan: $(FLOW)/floorplan.def
scan:      $(FLOW)/scan.def
pdn:       $(FLOW)/pdn.def
place:     $(FLOW)/place.def
groute:    $(FLOW)/groute.def
pictures:  $(FLOW)/place.png $(FLOW)/congestion.png

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of one file and is rewritten only when that hash
# changes, so a stage runs again when the content of an input changes, not
# its date.
$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))

# ============================================================================
# Layout stages
# ============================================================================

# Each stage reads the last stage's database and writes its own, as the
# router's database and as DEF.
define stage
	@mkdir -p $(FLOW)
	@echo "layout stage $(1)"
	@start=$$(date +%s); \
	if $(2) RESULTS=$(FLOW) SDC=$(FLOW_SDC) $(PNR) -exit flow/$(3) > $(FLOW)/$(1).log 2>&1; then \
	    echo "layout stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/$(1).log; \
	else \
	    tail -20 $(FLOW)/$(1).log; exit 1; \
	fi
endef

$(FLOW)/floorplan.def $(FLOW)/floorplan.odb &: \
        $(call stamps,$(SYNTH_NETLIST) $(SDC_FILES) flow/floorplan.tcl $(COMMON))
	$(call stage,floorplan,NETLIST=$(SYNTH_NETLIST),floorplan.tcl)

$(FLOW)/scan.def $(FLOW)/scan.odb &: \
        $(call stamps,$(FLOW)/floorplan.def $(SDC_FILES) flow/scan_swap.tcl $(COMMON))
	$(call stage,scan,DB_IN=$(FLOW)/floorplan.odb,scan_swap.tcl)

$(FLOW)/pdn.def $(FLOW)/pdn.odb &: \
        $(call stamps,$(FLOW)/scan.def $(SDC_FILES) flow/pdn.tcl $(COMMON))
	$(call stage,pdn,DB_IN=$(FLOW)/scan.odb,pdn.tcl)

$(FLOW)/place.def $(FLOW)/place.odb &: \
        $(call stamps,$(FLOW)/pdn.def $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/trees.tcl $(COMMON))
	$(call stage,place,DB_IN=$(FLOW)/pdn.odb,place.tcl)

$(FLOW)/groute.def $(FLOW)/groute.odb $(FLOW)/congestion.rpt &: \
        $(call stamps,$(FLOW)/place.def $(SDC_FILES) flow/groute.tcl $(COMMON))
	$(call stage,groute,DB_IN=$(FLOW)/place.odb,groute.tcl)

# ============================================================================
# Pictures and checks
# ============================================================================

$(FLOW)/place.png: $(call stamps,$(FLOW)/place.def scripts/picture.tcl)
	DEF=$(FLOW)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit scripts/picture.tcl > $(FLOW)/picture.log 2>&1

$(FLOW)/congestion.png: $(call stamps,$(FLOW)/groute.def $(FLOW)/congestion.rpt scripts/congestion.py)
	$(PYTHON) scripts/congestion.py --def $(FLOW)/groute.def --report $(FLOW)/congestion.rpt -o $@

check-floorplan: $(FLOW)/place.def
	$(PYTHON) scripts/floorplan_check.py --def $(FLOW)/place.def --settings flow/settings.tcl

flow-clean:
	rm -rf $(HASHES) $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.png $(FLOW)/*.rpt $(FLOW)/*.guide

FORCE:
