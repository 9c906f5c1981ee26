# ===========================================================================
# Makefile - build of the aggregation engine
# ===========================================================================

include flow/config.mk
include tools/tools.mk

export TOP      := lag_top
export FLOW_DIR := flow

.DEFAULT_GOAL   := help

BUILD           := build/lag
SCRATCH         := build/flow
LOGS            := $(BUILD)/logs

RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_SDC_DIR ?= /opt/signoff

# The flow's own constraints leave scan free; the functional mode stands in
# until they exist.
export FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc constraints/func.sdc))

# ---------------------------------------------------------------------------
# Stage results
# ---------------------------------------------------------------------------

SYNTH_NETLIST   := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB    := $(BUILD)/floorplan/$(TOP).odb
PDN_DB          := $(BUILD)/pdn/$(TOP).odb
GLOBAL_DB       := $(BUILD)/place_global/$(TOP).odb
PLACED_DB       := $(BUILD)/place/$(TOP).odb
SCAN_NETLIST    := $(BUILD)/$(TOP).scan.v
PLACED_IMAGE    := $(BUILD)/place/$(TOP).png
CI_REPORT       := $(BUILD)/place_global/ci_checks.rpt
EQ_REPORT       := $(BUILD)/equivalence.log

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# Each stage depends on a record of its own settings, which is rewritten only
# when they change, so that make restarts from the first stage concerned.
SETTINGS        := $(BUILD)/settings
SYNTH_VARS      := TOP RTL_FILES FLOW_SDC SLOW_LIBS TECH_LEF SC_LEF MACRO_LEFS DONT_USE THREADS
LAYOUT_VARS     := TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS RC_FILE DONT_USE THREADS FLOW_SDC
FLOORPLAN_VARS  := UTILIZATION ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_WIDTH \
                   KEEPOUT_HEIGHT MACRO_CHANNEL WEST_MARGIN EAST_MARGIN TOP_MARGIN \
                   BOTTOM_MARGIN MACRO_HALO CLOCK_CENTRE PIN_LAYER_HOR PIN_LAYER_VER SCAN_TWINS
PDN_VARS        := RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M5_OFFSET STRAP_TM1_WIDTH \
                   STRAP_TM1_SPACING STRAP_TM1_PITCH STRAP_TM1_OFFSET MACRO_M5_WIDTH \
                   MACRO_M5_PITCH MACRO_HALO
GLOBAL_VARS     := SIGNAL_LAYERS PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_BUFFER \
                   SCAN_FANOUT SCAN_OUT_BUFFER
PLACE_VARS      := SIGNAL_LAYERS SETUP_MARGIN

define settings_rule
$(SETTINGS)/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call settings_rule,synth,$(SYNTH_VARS)))
$(eval $(call settings_rule,layout,$(LAYOUT_VARS)))
$(eval $(call settings_rule,floorplan,$(FLOORPLAN_VARS)))
$(eval $(call settings_rule,pdn,$(PDN_VARS)))
$(eval $(call settings_rule,place_global,$(GLOBAL_VARS)))
$(eval $(call settings_rule,place,$(PLACE_VARS)))

.PHONY: FORCE
FORCE:

COMMON          := flow/common.tcl $(FLOW_SDC) $(SETTINGS)/layout.txt

.PHONY: help synth floorplan pdn place_global place picture ci-flow equivalence \
        check-floorplan check-floorplan-selftest ci model clean-flow

help:
	@echo "make synth                     synthesis to $(SYNTH_NETLIST), with cells by unit"
	@echo "make floorplan                 outline, keep-out, macro pairs, pins and scan flops"
	@echo "make pdn                       power grid"
	@echo "make place_global              global placement and scan chains"
	@echo "make place                     detailed placement, placed timing report and picture"
	@echo "make picture                   small picture of the placement as doc/layout_placed.png"
	@echo "make ci-flow                   flow through global placement with its checks"
	@echo "make equivalence               last netlist of ci-flow against the RTL"
	@echo "make check-floorplan           placed design against the floorplan and scan targets"
	@echo "make check-floorplan-selftest  the floorplan check on a DEF with a pin on the wrong side"
	@echo "make ci                        the checks of every landing"
	@echo "make model                     protocol models"
	@echo "make clean-flow                remove the layout build"

$(LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(SETTINGS)/synth.txt | $(LOGS)
	@test -n "$(FLOW_SDC)" || { echo "no constraints: set FLOW_SDC"; exit 1; }
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth,$(LOGS)/synth.log)
	python3 flow/unit_area.py $(SYNTH_NETLIST) $(SLOW_LIBS) $(MACRO_LEFS) > $(BUILD)/synth/units.rpt
	cat $(BUILD)/synth/units.rpt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(COMMON) \
                 $(SETTINGS)/floorplan.txt | $(LOGS)
	SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_DIR=$(BUILD)/floorplan \
	    $(LAYOUT_RUN) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null
	cat $(BUILD)/floorplan/floorplan.rpt

pdn: $(PDN_DB)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(COMMON) $(SETTINGS)/pdn.txt | $(LOGS)
	STAGE_IN=$(FLOORPLAN_DB) STAGE_DIR=$(BUILD)/pdn \
	    $(LAYOUT_RUN) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

place_global: $(GLOBAL_DB)

$(GLOBAL_DB) $(SCAN_NETLIST): $(PDN_DB) flow/place_global.tcl flow/scan_stitch.tcl \
                              flow/clock_domain.tcl $(COMMON) $(SETTINGS)/place_global.txt | $(LOGS)
	STAGE_IN=$(PDN_DB) STAGE_DIR=$(BUILD)/place_global SCAN_NETLIST=$(SCAN_NETLIST) \
	    $(LAYOUT_RUN) -log $(LOGS)/place_global.log flow/place_global.tcl > /dev/null

place: $(PLACED_IMAGE)

$(PLACED_DB): $(GLOBAL_DB) flow/place_detail.tcl $(COMMON) $(SETTINGS)/place.txt | $(LOGS)
	STAGE_IN=$(GLOBAL_DB) STAGE_DIR=$(BUILD)/place \
	    $(LAYOUT_RUN) -log $(LOGS)/place.log flow/place_detail.tcl > /dev/null
	cat $(BUILD)/place/timing_summary.rpt

$(PLACED_IMAGE): $(PLACED_DB) flow/image.tcl
	STAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE=$@ IMAGE_WIDTH=2400 \
	    $(VIEW_RUN) -log $(LOGS)/image.log flow/image.tcl > /dev/null

# The small copy for the documents is made only on request, since it is
# committed.
picture: $(PLACED_DB) flow/image.tcl
	STAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE=doc/layout_placed.png IMAGE_WIDTH=800 \
	    $(VIEW_RUN) -log $(LOGS)/picture.log flow/image.tcl > /dev/null

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

ci-flow: $(CI_REPORT)

$(CI_REPORT): $(GLOBAL_DB) flow/ci_checks.tcl $(COMMON) | $(LOGS)
	STAGE_IN=$(GLOBAL_DB) STAGE_DIR=$(BUILD)/place_global REPORT=$@.new \
	    $(LAYOUT_RUN) -log $(LOGS)/ci_checks.log flow/ci_checks.tcl > /dev/null
	mv $@.new $@
	cat $@

equivalence: $(EQ_REPORT)

$(EQ_REPORT): $(SCAN_NETLIST) $(CI_REPORT) tools/tools.mk
	$(call run_equivalence,$(SCAN_NETLIST),$@.new)
	mv $@.new $@
	tail -5 $@

FLOORPLAN_DEF   := $(BUILD)/floorplan/$(TOP).def
GLOBAL_DEF      := $(BUILD)/place_global/$(TOP).def

check-floorplan: $(GLOBAL_DB)
	CHECK_STAGE=floorplan DEF=$(FLOORPLAN_DEF) $(VIEW_RUN) flow/check_floorplan.tcl
	CHECK_STAGE=placed DEF=$(GLOBAL_DEF) $(VIEW_RUN) flow/check_floorplan.tcl

# A copy of the placed DEF with one Ethernet pin moved to the east edge must
# fail the check.
check-floorplan-selftest: $(GLOBAL_DB)
	mkdir -p $(SCRATCH)/selftest
	DEF=$(GLOBAL_DEF) BAD_DEF=$(SCRATCH)/selftest/pin_east.def \
	    $(VIEW_RUN) tests/cases/pin_on_wrong_side.tcl > $(SCRATCH)/selftest/make.log
	if CHECK_STAGE=placed DEF=$(SCRATCH)/selftest/pin_east.def \
	    $(VIEW_RUN) flow/check_floorplan.tcl > $(SCRATCH)/selftest/check.log 2>&1; then \
	    echo "check passed a DEF with s_axis_tvalid on the east edge"; exit 1; fi
	grep "FAIL pins: s_axis_tvalid" $(SCRATCH)/selftest/check.log
	@echo "selftest passed: the check failed on the bad DEF"

# ---------------------------------------------------------------------------
# Others
# ---------------------------------------------------------------------------

ci:
	bash .ci/checks.sh

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place_global \
	    $(BUILD)/place $(BUILD)/equivalence $(LOGS) $(SCAN_NETLIST) $(EQ_REPORT)
