# ----------------------------------------------------------------------------
# Makefile - synthesis and layout of sesia_vec
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash

export PDK_ROOT
export FLOW_HOME

OPENROAD ?= openroad
PYTHON   ?= python3

# A recipe removes only its own folder below build/, by its exact path, and
# the helper refuses a path that is or passes through a symbolic link.
remove_folder = $(PYTHON) scripts/work_folder.py $(1)

# A variant (VARIANT=name) lays out the same netlist with the settings of
# flow/variants/name.tcl on top of flow/settings.tcl, in a folder of its own.
VARIANT   ?=
FLOW      := build/flow$(if $(VARIANT),_$(VARIANT))
HASHES    := $(FLOW)/hashes
FLOW_SDC  ?= constraints/func.sdc

# Scan capture is timed only by the sign-off and views of the test levels,
# so its constraints stay out of the stages' stamps, where a new file would
# start every synthesis and layout again.
CAPTURE_SDC := constraints/capture.sdc
SDC_FILES   := $(sort $(filter-out $(CAPTURE_SDC),$(wildcard constraints/*.sdc)))

# A respin lays out its own netlist (FLOW_NETLIST) with its own settings on
# top of flow/settings.tcl (RESPIN_SETTINGS) and the scripts that they name
# (RESPIN_SCRIPTS), in the folder that FLOW names.
FLOW_NETLIST    ?= $(SYNTH_NETLIST)
RESPIN_SETTINGS ?=
RESPIN_SCRIPTS  ?=
COMMON    := flow/settings.tcl flow/load.tcl flow/domains.tcl flow/reports.tcl \
             $(if $(VARIANT),flow/variants/$(VARIANT).tcl) $(RESPIN_SETTINGS) $(RESPIN_SCRIPTS)

.PHONY: floorplan scan pdn place groute cts route eco gds final pictures check-floorplan flow-clean FORCE

floorplan: $(FLOW)/floorplan.def
scan:      $(FLOW)/scan.def
pdn:       $(FLOW)/pdn.def
place:     $(FLOW)/place.def
groute:    $(FLOW)/groute.def
cts:       $(FLOW)/cts.def
route:     $(FLOW)/route.def
eco:       $(FLOW)/final.def
gds:       $(FLOW)/sesia_vec.gds
final:     gds
pictures:  $(FLOW)/place.png $(FLOW)/layout_small.png $(FLOW)/congestion.png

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
	if $(2) RESULTS=$(FLOW) SDC=$(FLOW_SDC) VARIANT=$(VARIANT) RESPIN_SETTINGS=$(RESPIN_SETTINGS) \
	        $(PNR) -exit flow/$(3) > $(FLOW)/$(1).log 2>&1; then \
	    echo "layout stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/$(1).log; \
	else \
	    tail -20 $(FLOW)/$(1).log; exit 1; \
	fi
endef

$(FLOW)/floorplan.def $(FLOW)/floorplan.odb &: \
        $(call stamps,$(FLOW_NETLIST) $(SDC_FILES) flow/floorplan.tcl $(COMMON))
	$(call stage,floorplan,NETLIST_IN=$(FLOW_NETLIST),floorplan.tcl)

$(FLOW)/scan.def $(FLOW)/scan.odb &: \
        $(call stamps,$(FLOW)/floorplan.def $(SDC_FILES) flow/scan_swap.tcl $(COMMON))
	$(call stage,scan,DB_IN=$(FLOW)/floorplan.odb,scan_swap.tcl)

$(FLOW)/pdn.def $(FLOW)/pdn.odb &: \
        $(call stamps,$(FLOW)/scan.def $(SDC_FILES) flow/pdn.tcl $(COMMON))
	$(call stage,pdn,DB_IN=$(FLOW)/scan.odb,pdn.tcl)

$(FLOW)/place.def $(FLOW)/place.odb $(FLOW)/place.v &: \
        $(call stamps,$(FLOW)/pdn.def $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/trees.tcl $(COMMON))
	$(call stage,place,DB_IN=$(FLOW)/pdn.odb,place.tcl)

$(FLOW)/groute.def $(FLOW)/groute.odb $(FLOW)/congestion.rpt &: \
        $(call stamps,$(FLOW)/place.def $(SDC_FILES) flow/groute.tcl $(COMMON))
	$(call stage,groute,DB_IN=$(FLOW)/place.odb,groute.tcl)

$(FLOW)/cts.def $(FLOW)/cts.odb &: \
        $(call stamps,$(FLOW)/place.def $(SDC_FILES) flow/cts.tcl $(COMMON))
	$(call stage,cts,DB_IN=$(FLOW)/place.odb,cts.tcl)

$(FLOW)/route.def $(FLOW)/route.odb &: \
        $(call stamps,$(FLOW)/cts.def $(SDC_FILES) flow/route.tcl $(COMMON))
	$(call stage,route,DB_IN=$(FLOW)/cts.odb,route.tcl)

$(FLOW)/eco.def $(FLOW)/eco.odb $(FLOW)/final.def $(FLOW)/final.v &: \
        $(call stamps,$(FLOW)/route.def $(SDC_FILES) flow/eco.tcl $(COMMON))
	$(call stage,eco,DB_IN=$(FLOW)/route.odb,eco.tcl)

# GDS: the routed DEF with the kit's cell and SRAM layouts, all read in place
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME  := RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS   := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM_NAME).lef
GDS_CELLS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM_NAME).gds

$(FLOW)/sesia_vec.gds: $(call stamps,$(FLOW)/final.def scripts/stream_gds.py)
	@start=$$(date +%s); \
	if $(PYTHON) scripts/stream_gds.py --def $(FLOW)/final.def --top sesia_vec -o $@ \
	        --technology $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(FLOW)/gds.log 2>&1; then \
	    echo "layout stage gds: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/gds.log; \
	else \
	    tail -20 $(FLOW)/gds.log; exit 1; \
	fi

# ============================================================================
# Pictures and checks
# ============================================================================

$(FLOW)/place.png: $(call stamps,$(FLOW)/place.def scripts/picture.tcl flow/settings.tcl)
	DEF=$(FLOW)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit scripts/picture.tcl > $(FLOW)/picture.log 2>&1

# README picture: 640 pixels wide without layers, then a small palette
$(FLOW)/layout_small.png: $(call stamps,$(FLOW)/place.def scripts/picture.tcl scripts/shrink_picture.py flow/settings.tcl)
	DEF=$(FLOW)/place.def IMAGE=$(FLOW)/layout_640.png WIDTH=640 SMALL=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit scripts/picture.tcl > $(FLOW)/picture_small.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(FLOW)/layout_640.png -o $@

$(FLOW)/congestion.png: $(call stamps,$(FLOW)/groute.def $(FLOW)/congestion.rpt scripts/congestion.py)
	$(PYTHON) scripts/congestion.py --def $(FLOW)/groute.def --report $(FLOW)/congestion.rpt -o $@

check-floorplan: $(FLOW)/place.def
	$(PYTHON) scripts/floorplan_check.py --def $(FLOW)/place.def --settings flow/settings.tcl \
	    --limits signoff/sesia_vec.limits.toml

# Flow of continuous integration: synthesis and every layout stage to the
# trial global route, then three checks of the placed design, which all run
# even when one fails: the placed netlist against the RTL, the early sign-off
# and the floorplan check.
EARLY_DIR := build/signoff/early

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth groute || exit 1; \
	failed=0; \
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW)/place.v || failed=$$((failed + 1)); \
	signoff run signoff/sesia_vec.toml --early $(FLOW)/place.def --out $(EARLY_DIR) -j 8 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-floorplan || failed=$$((failed + 1)); \
	echo "ci-flow: $$failed of 3 checks failed after $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

flow-clean:
	$(call remove_folder,$(HASHES))
	rm -f $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.png $(FLOW)/*.rpt $(FLOW)/*.guide $(FLOW)/*.v

FORCE:

# ============================================================================
# Continuous integration
# ============================================================================

# Each check runs even when an earlier one failed; the summary line counts
# them, and the target fails if any failed.
CI_DIR    := build/ci
CI_CHECKS := ci-model ci-cases ci-signoff ci-eco1 ci-eco2 ci-eco3 ci-grade133 lanes58 ci-flow ci-lp ci-lp-fill ci-m7 ci-m7-fill ci-lp-test ci-m7-test atpg-test

.PHONY: ci $(CI_CHECKS)
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# The committed vector files must be what the generator writes.
ci-cases:
	$(call remove_folder,$(CI_DIR)/cases)
	$(PYTHON) model/gen_cases.py --output $(CI_DIR)/cases
	diff -r --exclude=README.rst tests/cases $(CI_DIR)/cases

ci-signoff:
	signoff run signoff/sesia_vec.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

# ECO 1's patched copy: its model, its cases against its generator, and its
# lock, description and bench
ci-eco1:
	$(MAKE) --no-print-directory eco1-src
	cd build/eco1/src && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
	$(call remove_folder,$(CI_DIR)/eco1_cases)
	$(PYTHON) build/eco1/src/model/gen_cases.py --output $(CI_DIR)/eco1_cases
	diff -r --exclude=README.rst build/eco1/src/tests/cases $(CI_DIR)/eco1_cases
	signoff run signoff/sesia_vec_eco1.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco1

# Lock and description of ECO 2's configuration. The lock alone judges
# nothing in a checkout without the specification's lock beside it.
ci-eco2:
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/sesia_vec_eco2.toml --only lock,design -j 8 --out build/signoff/ci_eco2

# ECO 3's patched copy: its lock, description and bench
ci-eco3:
	$(MAKE) --no-print-directory eco3-src
	signoff run signoff/sesia_vec_eco3.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco3

# The 133 MHz grade's lock, description and bench, which runs every case at
# the grade's period
ci-grade133:
	$(MAKE) --no-print-directory grade133-design
	signoff run signoff/sesia_vec_133.toml --only lock,design,bench -j 8 --out build/signoff/ci_grade133

# ============================================================================
# Simulation checks
# ============================================================================

# Each check prints PASS or FAIL with its figures and exits to match. BAD=1
# runs a check on its bad input, kept under $(OWN_DIR), which must fail.
# OWN_NETLIST is the netlist of check-iso, check-iso-scan and check-bist, and
# XCTRL_NETLIST runs check-xctrl on a netlist instead of the RTL.
# SPARE_PATTERN names spare flops, which check-scan and check-clocks keep out
# of the chains and the clock tree, and SPARE_PLAN the table of a fix that
# uses spares, whose pins the spare, scan and clock checks then follow.
include tools/sim.mk

OWN_DIR         := build/owncheck
OWN_NETLIST     ?= $(if $(wildcard build/flow/final.v),build/flow/final.v,build/flow/place.v)
XCTRL_NETLIST   ?=
SCAN_NETLIST    ?= $(OWN_NETLIST)
OWN_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
OWN_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The SRAM model's FUNCTIONAL branch is the one without timing-check nets
OWN_ARGS = $(SIM_ARGS) --cell-models $(OWN_CELL_MODELS) --sram-models $(OWN_SRAM_MODELS) \
           --model-define FUNCTIONAL $(if $(BAD),--bad)

.PHONY: sim-checks check-xctrl check-scan check-iso check-bist

sim-checks:
	@failed=0; \
	for check in check-xctrl check-scan check-iso check-bist; do \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "sim-checks: $$failed of 4 failed"; test $$failed -eq 0

check-xctrl:
	@$(PYTHON) scripts/check_xctrl.py $(OWN_ARGS) --work $(OWN_DIR)/xctrl --design $(or $(XCTRL_NETLIST),$(RTL))

check-scan:
	@$(PYTHON) scripts/check_scan.py $(OWN_ARGS) --work $(OWN_DIR)/scan --netlist $(SCAN_NETLIST) \
	    $(if $(SPARE_PATTERN),--spares '$(SPARE_PATTERN)') $(if $(SPARE_PLAN),--used $(SPARE_PLAN))

check-iso:
	@$(PYTHON) scripts/check_iso.py $(OWN_ARGS) --work $(OWN_DIR)/iso --netlist $(OWN_NETLIST) \
	    $(if $(ISO_CLAMPS),--clamps $(ISO_CLAMPS))

check-bist:
	@$(PYTHON) scripts/check_bist.py $(OWN_ARGS) --work $(OWN_DIR)/bist --netlist $(OWN_NETLIST)

# Isolation in scan mode and at its exit. Release 1.0 opens every clamp
# while scan_mode is high and fails this check, so it is not in sim-checks.
# ISO_SCAN_MISS lists the cases that a release is known to fail, which the
# check then reports as a miss; BAD_HOLD=1 runs it with the isolation hold
# tied off, which must fail.
.PHONY: check-iso-scan
check-iso-scan:
	@$(PYTHON) scripts/check_iso_scan.py $(OWN_ARGS) --work $(OWN_DIR)/iso_scan --netlist $(OWN_NETLIST) \
	    $(if $(ISO_SCAN_MISS),--listed-miss $(ISO_SCAN_MISS)) $(if $(BAD_HOLD),--bad-hold) \
	    $(if $(ISO_CLAMPS),--clamps $(ISO_CLAMPS))

# ============================================================================
# Bench at five and eight lanes
# ============================================================================

# Sign-off runs the bench with the design's own parameters only, so the runs
# at the other ends of the legal lane range build their own binaries here.
VERILATOR   ?= verilator
LANES_DIR   := build/lanes58
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
KIT_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: lanes58
lanes58:
	@failed=0; \
	for lanes in 5 8; do \
	    dir=$(LANES_DIR)/$$lanes; mkdir -p $$dir; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	        -DSESIA_VEC_LANES=$$lanes --top-module sesia_vec_tb -Mdir $$dir -o vsim -j 4 --build-jobs 4 \
	        $(KIT_MODELS) $(RTL) $(BENCH_FILES) > $$dir/build.log 2>&1 || { tail -5 $$dir/build.log; failed=1; continue; }; \
	    $$dir/vsim +test=lanes58 +seed=1 +lanes=$$lanes +period_ns=8.5106 > $$dir/run.log 2>&1; \
	    if [ "$$(grep -v '^- ' $$dir/run.log | tail -1)" = "BENCH PASS" ]; then echo "PASS lanes58 at $$lanes lanes"; \
	    else echo "FAIL lanes58 at $$lanes lanes: $$(grep -m1 'BENCH FAIL' $$dir/run.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Layout checks of the project
# ============================================================================

# check-tm2 measures the TopMetal2 wide-line spacing (TM2.bR) of the final
# layout, or of the grid until there is one.  check-clocks reports insertion
# delay and skew by clock branch on a layout with a built tree, and
# CLOCK_SKEW_LIMIT or CLOCK_BRANCH_LIMIT can tighten its limits.  DEF names
# another layout for either.
LAYOUT_CHECK_DIR := build/layout_checks
TM2_DEF   = $(or $(DEF),$(firstword $(wildcard $(FLOW)/final.def) $(FLOW)/pdn.def))
CLOCK_DEF = $(or $(DEF),$(firstword $(wildcard $(FLOW)/final.def) $(FLOW)/cts.def))

.PHONY: check-tm2 check-clocks

check-tm2:
	@$(PYTHON) scripts/check_tm2.py --def $(TM2_DEF) --settings flow/settings.tcl

check-clocks:
	@$(PYTHON) scripts/check_clocks.py --def $(CLOCK_DEF) --work $(LAYOUT_CHECK_DIR)/clocks --openroad $(OPENROAD) \
	    $(if $(CLOCK_SKEW_LIMIT),--skew-limit $(CLOCK_SKEW_LIMIT)) $(if $(CLOCK_BRANCH_LIMIT),--branch-limit $(CLOCK_BRANCH_LIMIT)) \
	    $(if $(SPARE_PATTERN),--spares '$(SPARE_PATTERN)') $(if $(SPARE_PLAN),--used $(SPARE_PLAN)) \
	    $(if $(CLOCK_OFFSETS),--offsets $(CLOCK_OFFSETS)) $(if $(CLOCK_SDC),--sdc $(CLOCK_SDC))

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off: every stage to the GDS, the sign-off command on it,
# then the project's own checks of the final layout and netlist. Each step
# runs even when an earlier one failed, and the target fails if any failed.
SIGNOFF_DIR ?= build/signoff/sesia_vec

.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory synth final || exit 1; \
	signoff run signoff/sesia_vec.toml -j 8 --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in check-floorplan check-tm2 check-clocks sim-checks; do \
	    $(MAKE) --no-print-directory $$check OWN_NETLIST=$(FLOW)/final.v DEF=$(FLOW)/final.def || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 5 steps failed"; test $$failed -eq 0

# The release: the whole sign-off with the project's own checks, the hand-off
# views with their read-back checks, and the sign-off command's release bars
RELEASE_DIR ?= build/signoff/release

.PHONY: release
release:
	@failed=0; \
	$(MAKE) --no-print-directory signoff || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-views || failed=$$((failed + 1)); \
	signoff run signoff/sesia_vec.toml --release -j 8 --out $(RELEASE_DIR) || failed=$$((failed + 1)); \
	echo "release: $$failed of 3 steps failed"; test $$failed -eq 0

# ============================================================================
# Hand-off views
# ============================================================================

# The views are written from the routed layout as it stands in $(FLOW), and
# none of them starts a layout stage, so the layout is built first (make
# final).  Layout files are hashed where they lie, without a rule that could
# remake them; other inputs are stamped as the stages' are.  The sessions
# read the database eco.odb of that folder, or the one that VIEW_DATABASE
# names.
VIEWS         ?= build/views
VIEW_WORK     := $(VIEWS)/work
VIEW_HASHES   := $(VIEWS)/hashes
LAYOUT_HASHES := $(VIEWS)/layout_hashes
VIEW_DATABASE ?= eco.odb
VIEW_DB       := $(FLOW)/$(VIEW_DATABASE)
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func func_off shift $(if $(VIEW_CAPTURE),capture)
VIEW_SCRIPTS  := flow/views.tcl flow/settings.tcl
UPF           ?= upf/sesia_vec.upf

# Constraints of the views' modes: the 117.5 MHz grade's unless a grade
# names its own folder.  The test levels add scan capture (VIEW_CAPTURE=1),
# whose file no other release's views depend on.
VIEW_SDC_DIR  ?= constraints
VIEW_SDC_FILES = $(SDC_FILES) $(filter-out $(CAPTURE_SDC),$(wildcard $(VIEW_SDC_DIR)/*.sdc)) \
                 $(if $(VIEW_CAPTURE),$(CAPTURE_SDC))

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/sesia_vec_$(corner)_$(mode).lib))
VIEW_SPEFS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sesia_vec_$(corner).spef)
VIEW_SDCS   := $(foreach mode,$(VIEW_MODES),$(VIEWS)/sesia_vec_$(mode).sdc)
MODEL_SDCS  := $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(mode)_model.sdc)
VIEW_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/arrivals_$(corner)_$(mode).txt))
VIEW_NETLISTS := $(VIEWS)/sesia_vec.v $(VIEWS)/sesia_vec_supplies.v
VIEW_FILES  := $(addprefix $(VIEWS)/sesia_vec,.gds .lef .upf .pins) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEW_HASHES)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_HASHES)/%.sha256: FORCE
	@test -f $(FLOW)/$* || { echo "$(FLOW)/$* is missing: build the layout first (make final)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW)/$* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

view_stamps   = $(addprefix $(VIEW_HASHES)/,$(addsuffix .sha256,$(1)))
layout_stamps = $(addprefix $(LAYOUT_HASHES)/,$(addsuffix .sha256,$(1)))

# A session of the router on the routed database: name, view, variables and
# the files that a failed session must not leave behind
define view_session
	@mkdir -p $(VIEW_WORK)
	@echo "view $(1)"
	@start=$$(date +%s); \
	if VIEW=$(2) RESULTS=$(VIEWS) WORK=$(VIEW_WORK) DB_IN=$(VIEW_DB) $(3) $(PNR) -exit flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1; then \
	    echo "view $(1): $$(( $$(date +%s) - start )) s" | tee -a $(VIEW_WORK)/$(1).log; \
	else \
	    rm -f $(4); tail -20 $(VIEW_WORK)/$(1).log; exit 1; \
	fi
endef

# Copies: the GDS with the kit's layouts merged, the routed netlist without
# fill, and the power intent
$(VIEWS)/sesia_vec.gds: $(call layout_stamps,sesia_vec.gds)
	@mkdir -p $(VIEWS)
	cp $(FLOW)/sesia_vec.gds $@

$(VIEW_NETLISTS) &: $(call layout_stamps,$(VIEW_DATABASE)) $(call view_stamps,$(VIEW_SCRIPTS))
	$(call view_session,netlist,netlist,,$(VIEW_NETLISTS))

$(VIEWS)/sesia_vec.upf: $(call layout_stamps,final.def) $(call view_stamps,$(UPF) scripts/handoff_upf.py)
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/handoff_upf.py --upf $(UPF) --def $(FLOW)/final.def -o $@

$(VIEWS)/sesia_vec.pins: $(call layout_stamps,final.def) $(call view_stamps,scripts/pin_order.py)
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py --def $(FLOW)/final.def -o $@

$(VIEWS)/sesia_vec.lef: $(call layout_stamps,$(VIEW_DATABASE)) $(call view_stamps,$(VIEW_SCRIPTS))
	$(call view_session,abstract,abstract,,$@)

$(VIEW_SPEFS) &: $(call layout_stamps,$(VIEW_DATABASE)) $(call view_stamps,$(VIEW_SCRIPTS))
	$(call view_session,parasitics,parasitics,,$(VIEW_SPEFS))

# Mean clock arrivals of each corner and mode, one session each
define view_arrival
$(VIEW_WORK)/arrivals_$(1)_$(2).txt: $(call layout_stamps,$(VIEW_DATABASE)) \
        $(call view_stamps,$(VIEWS)/sesia_vec_$(1).spef $(VIEW_SDC_FILES) $(VIEW_SCRIPTS))
	$$(call view_session,arrivals_$(1)_$(2),arrivals,CORNER=$(1) MODE=$(2) SDC=$(VIEW_SDC_DIR)/$(2).sdc,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_arrival,$(corner),$(mode)))))

# Constraints of each mode with the common files inlined and the mean
# arrivals written out, and the models' copy without drivers
.SECONDEXPANSION:
$(VIEW_SDCS): $(VIEWS)/sesia_vec_%.sdc: $(call view_stamps,$(VIEW_SDC_FILES) scripts/standalone_sdc.py) \
        $$(foreach corner,$$(VIEW_CORNERS),$$(VIEW_WORK)/arrivals_$$(corner)_$$*.txt)
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/standalone_sdc.py $(VIEW_SDC_DIR)/$*.sdc -o $@ \
	    --arrivals $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/arrivals_$(corner)_$*.txt) \
	    --description "constraints of mode $*, generated from $(VIEW_SDC_DIR)/$*.sdc"

$(MODEL_SDCS): $(VIEW_WORK)/%_model.sdc: $(call view_stamps,$(VIEW_SDC_FILES) scripts/standalone_sdc.py)
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) scripts/standalone_sdc.py $(VIEW_SDC_DIR)/$*.sdc -o $@ --drop set_driving_cell \
	    --description "mode $* for the timing models, without drivers"

# Timing models, one session each
define view_model
$(VIEWS)/sesia_vec_$(1)_$(2).lib: $(call layout_stamps,$(VIEW_DATABASE)) \
        $(call view_stamps,$(VIEWS)/sesia_vec_$(1).spef $(VIEW_WORK)/$(2)_model.sdc $(VIEW_SCRIPTS))
	$$(call view_session,$(1)_$(2),model,CORNER=$(1) MODE=$(2) SDC=$(VIEW_WORK)/$(2)_model.sdc,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_model,$(corner),$(mode)))))

# Read-back checks of the views: each model and the abstract read in
# OpenROAD, the abstract's pins against the routed layout and the GDS, each
# model's port timing against the routed layout's in its corner and mode,
# the power intent against the layout's regions and supplies, and the
# netlist against the RTL by equivalence with scan held off.  Every check
# runs, and the target fails if any failed.
check-views: views
	@set -o pipefail; failed=0; \
	for file in $(VIEWS)/sesia_vec.lef $(VIEW_MODELS); do \
	    log=$(VIEW_WORK)/$$(basename $$file).check; \
	    if VIEW_FILE=$$file $(OPENROAD) -no_splash -no_init -exit scripts/check_views.tcl > $$log 2>&1 \
	            && grep -q '^PASS' $$log; then :; else failed=$$((failed + 1)); fi; \
	    grep -E '^(PASS|FAIL|  )|\[(WARNING|ERROR)|^Error' $$log || echo "FAIL $$file: no verdict, see $$log"; \
	done; \
	$(PYTHON) scripts/check_lef_pins.py --lef $(VIEWS)/sesia_vec.lef --def $(FLOW)/final.def \
	    --gds $(VIEWS)/sesia_vec.gds || failed=$$((failed + 1)); \
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        PNR=$(PNR) $(PYTHON) scripts/check_lib_arcs.py --corner $$corner --mode $$mode --sdc $(VIEW_SDC_DIR)/$$mode.sdc \
	            --lib $(VIEWS)/sesia_vec_$${corner}_$$mode.lib --spef $(VIEWS)/sesia_vec_$$corner.spef --db $(VIEW_DB) \
	            --work $(VIEW_WORK)/arcs_$${corner}_$$mode | tail -1 || failed=$$((failed + 1)); \
	    done; \
	done; \
	$(PYTHON) scripts/check_upf_regions.py --upf $(VIEWS)/sesia_vec.upf --def $(FLOW)/final.def \
	    --settings flow/settings.tcl | tail -1 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory equivalence NETLIST=$(VIEWS)/sesia_vec.v > $(VIEW_WORK)/equivalence.log 2>&1 \
	    && echo "PASS netlist view equal to the RTL (log $(VIEW_WORK)/equivalence.log)" \
	    || { echo "FAIL netlist view against the RTL, see $(VIEW_WORK)/equivalence.log"; failed=$$((failed + 1)); }; \
	echo "check-views: $$failed failed"; test $$failed -eq 0

# ============================================================================
# Pictures of the static drop
# ============================================================================

# One map for each rail from the pin voltages of the last whole sign-off run,
# at full scale for the limit of 1.6%.
IR_DIR := $(SIGNOFF_DIR)/ir
DIE     = $(shell awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(FLOW)/final.def)

.PHONY: ir-pictures
ir-pictures:
	@for rail in VDD VDD_SW VSS; do \
	    $(PYTHON) scripts/ir_picture.py $(IR_DIR)/$$rail.voltage.csv $$( [ $$rail = VSS ] && echo --ground ) \
	        --die $(DIE) -o build/flow/ir_$$rail.png || exit 1; \
	done

# ============================================================================
# ECOs
# ============================================================================

include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include eco/eco3/eco3.mk
include eco/grade133/grade133.mk
include respin/lp/lp.mk
include respin/fill/fill.mk
include respin/fill/checks.mk
include respin/fill/timing.mk
include respin/fill/em.mk
include respin/test/test.mk
include derivative/m7/m7.mk
include derivative/m7/test/test.mk
include atpg/atpg.mk
include atpg/proofs.mk
include atpg/patsim.mk
include atpg/tests/tests.mk
