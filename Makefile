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
CTS_DB          := $(BUILD)/cts/$(TOP).odb
GRT_DB          := $(BUILD)/route_global/$(TOP).odb
ROUTE_DB        := $(BUILD)/route/$(TOP).odb
ECO_DB          := $(BUILD)/eco/$(TOP).odb
FINAL_DB        := $(BUILD)/final/$(TOP).odb
FINAL_DEF       := $(BUILD)/final/$(TOP).def
FINAL_GDS       := $(BUILD)/final/$(TOP).gds
CLOCK_REPORT    := $(BUILD)/final/clocks.rpt
PARASITICS_DIR  := $(BUILD)/parasitics
PARASITICS      := $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C,$(PARASITICS_DIR)/$(corner).spef)
FINAL_REPORT    := $(BUILD)/final/final.rpt
ROUTED_IMAGE    := $(BUILD)/final/$(TOP).png

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

# Each stage depends on a record of its own settings, which is rewritten only
# when they change, so that make restarts from the first stage concerned.
SETTINGS        := $(BUILD)/settings
SYNTH_VARS      := TOP RTL_FILES FLOW_SDC SLOW_LIBS TECH_LEF SC_LEF MACRO_LEFS DONT_USE THREADS
LAYOUT_VARS     := TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS PLATFORM_RC_FILE RC_FILE DONT_USE THREADS FLOW_SDC
FLOORPLAN_VARS  := UTILIZATION ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_WIDTH \
                   KEEPOUT_HEIGHT MACRO_CHANNEL WEST_MARGIN EAST_MARGIN TOP_MARGIN \
                   BOTTOM_MARGIN MACRO_HALO CLOCK_CENTRE PIN_LAYER_HOR PIN_LAYER_VER SCAN_TWINS
PDN_VARS        := RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M5_OFFSET STRAP_TM1_WIDTH \
                   STRAP_TM1_SPACING STRAP_TM1_PITCH STRAP_TM1_OFFSET MACRO_M5_WIDTH \
                   MACRO_M5_PITCH MACRO_HALO
GLOBAL_VARS     := SIGNAL_LAYERS PLACE_DENSITY PLACE_SEED PLACE_KEEP_RESIZE SCAN_CHAINS \
                   SCAN_BUFFER SCAN_FANOUT SCAN_OUT_BUFFER RESET_BUFFER RESET_TREE_LOADS \
                   TIE_FANOUT TIE_SPAN TIE_GAP SPARE_TABLE SPARE_PITCH SPARE_UNITS \
                   SPARE_UNIT_WEIGHT SPARE_ROW_WIDTH
PLACE_VARS      := SIGNAL_LAYERS SETUP_MARGIN
PD_VARS         := FAST_LIBS RCX_RULES RC_SCALE_SLOW RC_SCALE_FAST PD_THREADS CTS_TOOL_ARGS TRUNK_HOOK \
                   HOLD_REPAIR_ARGS TIMING_HOOK
CTS_VARS        := CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_DELAY_STEP SRAM_CLOCK_LEAD SRAM_TAP_ROUNDS \
                   SRAM_TAP_TOLERANCE MACRO_HALO HOLD_MARGIN SETUP_MARGIN
GRT_VARS        := ROUTE_LAYERS GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER ANTENNA_CELL \
                   ANTENNA_MARGIN HOLD_MARGIN
ROUTE_VARS      := ROUTE_BOTTOM ROUTE_TOP ROUTE_SEED
ECO_VARS        := ECO_ROUNDS HOLD_MARGIN SETUP_MARGIN
FINAL_VARS      := FILL_CELLS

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
$(eval $(call settings_rule,pd,$(PD_VARS)))
$(eval $(call settings_rule,cts,$(CTS_VARS)))
$(eval $(call settings_rule,route_global,$(GRT_VARS)))
$(eval $(call settings_rule,route,$(ROUTE_VARS)))
$(eval $(call settings_rule,eco,$(ECO_VARS)))
$(eval $(call settings_rule,final,$(FINAL_VARS)))

.PHONY: FORCE
FORCE:

COMMON          := flow/common.tcl flow/rc.tcl flow/lef_cuts.tcl $(FLOW_SDC) $(SETTINGS)/layout.txt
PD_COMMON       := flow/corners.tcl flow/clock_domain.tcl flow/rc.tcl flow/lef_cuts.tcl $(TIMING_HOOK) flow/one_corner.tcl $(FLOW_SDC) $(SETTINGS)/layout.txt $(SETTINGS)/pd.txt

.PHONY: gearbox-proof help synth floorplan pdn place_global place picture ci-flow equivalence gating-equivalence \
        check-floorplan check-floorplan-selftest ci model clean-flow \
        cts route_global route eco final gds check-clocks check-clocks-selftest \
        routed-picture gate-picture signoff parasitics-same parasitics-same-selftest

help:
	@echo "make synth                     synthesis to $(SYNTH_NETLIST), with cells by unit"
	@echo "make floorplan                 outline, keep-out, macro pairs, pins and scan flops"
	@echo "make pdn                       power grid"
	@echo "make place_global              global placement and scan chains"
	@echo "make place                     detailed placement, placed timing report and picture"
	@echo "make picture                   small picture of the placement as doc/layout_placed.png"
	@echo "make cts                       clock trunk and trees, early taps, timing repair"
	@echo "make route_global              global route, antenna repair, timing at global route"
	@echo "make route                     detailed route on Metal1 to Metal5"
	@echo "make eco                       timing repair on the extracted routed design"
	@echo "make final                     fill, checks and the routed DEF"
	@echo "make gds                       GDS merged with the kit's cells and SRAMs"
	@echo "make check-clocks              insertion delay and skew, both modes, both corners"
	@echo "make check-clocks-selftest     the clock check against a tightened skew limit"
	@echo "make routed-picture            small picture of the routed layout as doc/layout_routed.png"
	@echo "make gate-picture              the routed layout with its clock gates as doc/layout_gates.png"
	@echo "make signoff                   clean rebuild to GDS, sign-off and the project's own checks"
	@echo "make liberty                   timing views of the block into build/views"
	@echo "make liberty-check             the views against flat timing of the routed design"
	@echo "make views                     hand-off views into build/views"
	@echo "make views-check               the views held to one another"
	@echo "make handoff-sdc-check         hand-off SDC against the project's constraints"
	@echo "make crossing-list             crossing list against the committed one"
	@echo "make clock-table               clock arrival tables against the committed ones"
	@echo "make clock-table-update        doc/clocks.inc again from the clock reports"
	@echo "make clock-table-selftest      the table check on a moved arrival and on missing SRAM lines"
	@echo "make cell-classes              cells added and removed by each stage, by class"
	@echo "make correlate                 flow timing against the last sign-off run"
	@echo "make parasitics-same           the flow's SPEF of each corner against sign-off's"
	@echo "make hold-buffers              hold buffers of the routed design by class"
	@echo "make ci-flow                   flow through global placement with its checks"
	@echo "make equivalence               last netlist of ci-flow against the RTL"
	@echo "make gating-equivalence        synthesized netlist against the RTL before the clock gates"
	@echo "make check-floorplan           placed design against the floorplan and scan targets"
	@echo "make check-floorplan-selftest  the floorplan check on a DEF with a pin on the wrong side"
	@echo "make ci                        the checks of every landing"
	@echo "make model                     protocol models"
	@echo "make scan-shift                shift test through every chain of $(SCAN_NETLIST)"
	@echo "make scan-shift-selftest       the shift test on a netlist with two scan inputs swapped"
	@echo "make xcheck                    four-state RTL run, control outputs known after reset"
	@echo "make xcheck-selftest           the four-state run on an RTL copy with one reset removed"
	@echo "make check-spares              spare cells of the final layout by kind and reach"
	@echo "make check-spares-selftest     the spare check on a DEF with spares taken out"
	@echo "make spare-picture             picture of the spare clusters as doc/layout_spares.png"
	@echo "make restart-rows              the extra bench's runs with sign-off's bench check"
	@echo "make gate-runs                 the extra bench's runs on the routed netlist"
	@echo "make bench-run TEST=name       one testbench run on the RTL"
	@echo "make register-table            register groups by load enable, duty at the workload and idle"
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
                              flow/tie_cells.tcl flow/fanout_tree.tcl flow/reset_trees.tcl \
                              flow/clock_domain.tcl flow/spare_cells.tcl $(SPARE_TABLE) \
                              $(COMMON) $(SETTINGS)/place_global.txt | $(LOGS)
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
# Clock tree and routing
# ---------------------------------------------------------------------------

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl $(TRUNK_HOOK) $(PD_COMMON) $(SETTINGS)/cts.txt | $(LOGS)
	STAGE_IN=$(PLACED_DB) STAGE_DIR=$(BUILD)/cts \
	    $(PD_RUN) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null
	cat $(BUILD)/cts/clock_tree.rpt $(BUILD)/cts/timing_summary.rpt

route_global: $(GRT_DB)

$(GRT_DB): $(CTS_DB) flow/route_global.tcl $(PD_COMMON) $(SETTINGS)/route_global.txt | $(LOGS)
	STAGE_IN=$(CTS_DB) STAGE_DIR=$(BUILD)/route_global \
	    $(PD_RUN) -log $(LOGS)/route_global.log flow/route_global.tcl > /dev/null
	cat $(BUILD)/route_global/timing_summary.rpt

route: $(ROUTE_DB)

$(ROUTE_DB): $(GRT_DB) flow/route_detail.tcl $(PD_COMMON) $(SETTINGS)/route.txt | $(LOGS)
	STAGE_IN=$(GRT_DB) STAGE_DIR=$(BUILD)/route \
	    $(PD_RUN) -log $(LOGS)/route.log flow/route_detail.tcl > /dev/null
	cat $(BUILD)/route/route.rpt

eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl $(PD_COMMON) $(SETTINGS)/eco.txt | $(LOGS)
	STAGE_IN=$(ROUTE_DB) STAGE_DIR=$(BUILD)/eco \
	    $(PD_RUN) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null
	cat $(BUILD)/eco/timing_summary.rpt

final: $(FINAL_REPORT)

$(FINAL_DEF) $(FINAL_DB): $(ECO_DB) flow/final.tcl $(PD_COMMON) $(SETTINGS)/final.txt | $(LOGS)
	STAGE_IN=$(ECO_DB) STAGE_DIR=$(BUILD)/final \
	    $(PD_RUN) -log $(LOGS)/final.log flow/final.tcl > /dev/null
	cat $(BUILD)/final/layout.rpt

# The routed DEF's one extraction, as sign-off makes it: a nominal SPEF,
# and a copy for each corner with the capacitance unit scaled. Sign-off's
# run on the same DEF must give the same files (make signoff compares
# them).
# $(1): routed DEF, $(2): folder, $(3): log
define extract_parasitics
	rm -rf $(2) && mkdir -p $(2)
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2)/nominal.spef \
	    $(VIEW_RUN) -log $(3) flow/extract.tcl > /dev/null
	for corner in typ_1p20V_25C:1 slow_1p08V_125C:$(RC_SCALE_SLOW) fast_1p32V_m40C:$(RC_SCALE_FAST); do \
	    sed -e "s/^\*C_UNIT 1 PF$$/*C_UNIT $${corner#*:} PF/" $(2)/nominal.spef \
	        > $(2)/$${corner%:*}.spef || exit 1; \
	    grep -q -m1 "^\*C_UNIT $${corner#*:} PF$$" $(2)/$${corner%:*}.spef || \
	        { echo "no capacitance unit to scale in the SPEF"; exit 1; }; \
	done
	rm $(2)/nominal.spef
endef

$(PARASITICS): $(FINAL_DEF) flow/extract.tcl flow/lef_cuts.tcl | $(LOGS)
	$(call extract_parasitics,$(FINAL_DEF),$(PARASITICS_DIR),$(LOGS)/extract.log)

$(FINAL_REPORT): $(FINAL_DB) $(PARASITICS) flow/final_timing.tcl $(PD_COMMON) | $(LOGS)
	STAGE_IN=$(FINAL_DB) STAGE_DIR=$(BUILD)/final PARASITICS_DIR=$(PARASITICS_DIR) \
	    $(PD_RUN) -log $(LOGS)/final_timing.log flow/final_timing.tcl > /dev/null
	cat $(BUILD)/final/final.rpt

gds: $(FINAL_GDS)

GDS_FILES       := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                   $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

# $(1): routed DEF, $(2): log
define gds_merge
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" GDS_FILES="$(GDS_FILES)" \
	LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map TECH_FILE=$(PLATFORM_DIR)/sg13g2.lyt \
	    klayout -zz -r flow/gds_merge.py -rd def=$(1) -rd gds=$@.new > $(2) 2>&1
	mv $@.new $@
	tail -3 $(2)
endef

$(FINAL_GDS): $(FINAL_DEF) flow/gds_merge.py | $(LOGS)
	$(call gds_merge,$(FINAL_DEF),$(LOGS)/gds.log)

# Insertion delay and skew in both modes at both corners, on the extracted
# routed design; any miss fails the target.
CLOCK_LIMITS    ?=
CLOCK_RUNS      := func-slow func-fast shift-slow shift-fast

# Flow timing of the routed design against the last sign-off run's
CORRELATION_PATHS ?= 20
CORRELATION_LIMIT ?= 0.05
SIGNOFF_TIMING    ?= $(SIGNOFF_OUT)/timing

.PHONY: correlate
correlate: $(FINAL_DB) $(PARASITICS) flow/correlate.tcl $(PD_COMMON) | $(LOGS)
	STAGE_IN=$(FINAL_DB) STAGE_DIR=$(BUILD)/correlation PARASITICS_DIR=$(PARASITICS_DIR) \
	SIGNOFF_TIMING=$(SIGNOFF_TIMING) CORRELATION_PATHS=$(CORRELATION_PATHS) \
	CORRELATION_LIMIT=$(CORRELATION_LIMIT) \
	    $(PD_RUN) -log $(LOGS)/correlate.log flow/correlate.tcl > /dev/null || status=1; \
	cat $(BUILD)/correlation/correlation.rpt; exit $${status:-0}

# Hold buffers of the routed design by mode and path class
.PHONY: hold-buffers
hold-buffers: $(FINAL_DB) $(PARASITICS) flow/hold_buffers.py flow/hold_buffers.tcl $(PD_COMMON) | $(LOGS)
	mkdir -p $(BUILD)/hold_buffers
	python3 flow/hold_buffers.py $(FINAL_DEF) > $(BUILD)/hold_buffers/pins.tsv
	STAGE_IN=$(FINAL_DB) STAGE_DIR=$(BUILD)/hold_buffers PARASITICS_DIR=$(PARASITICS_DIR) \
	HOLD_LIST=$(BUILD)/hold_buffers/pins.tsv \
	    $(PD_RUN) -log $(LOGS)/hold_buffers.log flow/hold_buffers.tcl > /dev/null
	cat $(BUILD)/hold_buffers/hold_buffers.rpt

# The layout checked can be pointed at another one, such as an ECO's.
CLOCK_DB        ?= $(FINAL_DB)
CLOCK_PARASITICS ?= $(PARASITICS)

check-clocks: $(CLOCK_DB) $(CLOCK_PARASITICS) flow/clock_check.tcl $(PD_COMMON) | $(LOGS)
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/*.rpt
	status=0; for run in $(CLOCK_RUNS); do \
	    MODE=$${run%-*} CORNER=$${run#*-} STAGE_IN=$(CLOCK_DB) STAGE_DIR=$(CLOCK_REPORT_DIR) \
	    PARASITICS_DIR=$(dir $(firstword $(CLOCK_PARASITICS))) CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	        $(PD_RUN) -log $(LOGS)/clocks_$$run.log flow/clock_check.tcl > /dev/null || status=1; \
	    cat $(CLOCK_REPORT_DIR)/$$run.rpt || status=1; \
	done; exit $$status

# The skew limit cut to 10 ps must make the check fail, and so must the SRAM
# clock pins hung ahead of the tree at the unchanged limit.
check-clocks-selftest: $(FINAL_DB) $(PARASITICS) flow/clock_check.tcl $(PD_COMMON) | $(LOGS)
	mkdir -p $(SCRATCH)/clocks
	rm -f $(SCRATCH)/clocks/func-slow.rpt
	if MODE=func CORNER=slow STAGE_IN=$(FINAL_DB) STAGE_DIR=$(SCRATCH)/clocks PARASITICS_DIR=$(PARASITICS_DIR) \
	    CLOCK_LIMITS="skew 0.01" $(PD_RUN) -log $(LOGS)/clocks_selftest.log \
	    flow/clock_check.tcl > /dev/null; then \
	    echo "clock check passed a skew limit of 10 ps"; exit 1; fi
	grep "FAIL skew" $(SCRATCH)/clocks/func-slow.rpt
	rm -f $(SCRATCH)/clocks/func-slow.rpt
	if MODE=func CORNER=slow STAGE_IN=$(FINAL_DB) STAGE_DIR=$(SCRATCH)/clocks PARASITICS_DIR=$(PARASITICS_DIR) \
	    CLOCK_LIMITS= CLOCK_EARLY_SRAMS=1 $(PD_RUN) -log $(LOGS)/clocks_selftest_srams.log \
	    flow/clock_check.tcl > /dev/null; then \
	    echo "clock check passed SRAM clock pins ahead of the tree"; exit 1; fi
	grep "FAIL skew.*clk_core, every sink.*(limit 0.600)" $(SCRATCH)/clocks/func-slow.rpt
	@echo "selftest passed: the clock check failed on the tightened limit and on early SRAM clocks"

$(ROUTED_IMAGE): $(FINAL_DEF) flow/image.tcl
	STAGE_DEF=$(FINAL_DEF) IMAGE=$@ IMAGE_WIDTH=2400 \
	    $(VIEW_RUN) -log $(LOGS)/routed_image.log flow/image.tcl > /dev/null

# The routed layout with every clock gate marked, coloured by unit
gate-picture: $(FINAL_DEF) flow/gate_picture.py flow/spare_check.py
	python3 flow/gate_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) \
	    --output doc/layout_gates.png

routed-picture: $(FINAL_DEF) flow/image.tcl
	STAGE_DEF=$(FINAL_DEF) IMAGE=doc/layout_routed.png IMAGE_WIDTH=640 \
	    $(VIEW_RUN) -log $(LOGS)/routed_picture.log flow/image.tcl > /dev/null

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT     ?= build/signoff/lag
SIGNOFF_JOBS    ?= 8
SIGNOFF_ARGS    ?=
# The project's own checks, each of which fails make signoff on a miss
SIGNOFF_OWN_CHECKS ?= check-clocks clock-table scan-shift xcheck crossing-list liberty-check check-spares

# Everything from synthesis on is rebuilt, and the sign-off command and the
# project's own checks run on the routed layout, with the extra bench on its
# netlist. The Liberty views are built before the run, which compares them
# with the committed copies, from the flow's one extraction of the routed
# DEF; sign-off extracts the same DEF once more in its run, and the two must
# give the same SPEF.
signoff:
	$(MAKE) clean-flow
	$(MAKE) $(FINAL_GDS) $(FINAL_REPORT) $(PARASITICS) $(ROUTED_IMAGE)
	rm -rf build/views
	$(MAKE) liberty LIBERTY_SPEF_DIR=$(PARASITICS_DIR)
	status=0; signoff run signoff/lag.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_ARGS) || status=1; \
	echo "== parasitics-same"; $(MAKE) --no-print-directory parasitics-same || { status=1; echo "FAIL parasitics-same"; }; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS) gate-runs,echo "== $(check)"; \
	    $(MAKE) --no-print-directory $(check) || { status=1; echo "FAIL $(check)"; };) \
	exit $$status

# The flow's SPEF of each corner against sign-off's of the same DEF, all but
# the lines that name the program and the date
PARASITICS_OTHER ?= $(SIGNOFF_OUT)/parasitics
SPEF_HEADER      := ^\*(DATE|VENDOR|PROGRAM|VERSION) 

parasitics-same: $(PARASITICS)
	mkdir -p $(SCRATCH)
	status=0; for file in $(notdir $(PARASITICS)); do \
	    test -f $(PARASITICS_OTHER)/$$file || { echo "FAIL no $(PARASITICS_OTHER)/$$file"; status=1; continue; }; \
	    grep -Ev '$(SPEF_HEADER)' $(PARASITICS_DIR)/$$file > $(SCRATCH)/spef.flow; \
	    grep -Ev '$(SPEF_HEADER)' $(PARASITICS_OTHER)/$$file > $(SCRATCH)/spef.other; \
	    if cmp -s $(SCRATCH)/spef.flow $(SCRATCH)/spef.other; then \
	        echo "PASS $$file equal"; else echo "FAIL $$file differs"; status=1; fi; \
	done; rm -f $(SCRATCH)/spef.flow $(SCRATCH)/spef.other; exit $$status

# A copy of sign-off's SPEFs with one capacitance raised must fail
parasitics-same-selftest: $(PARASITICS)
	rm -rf $(SCRATCH)/parasitics && mkdir -p $(SCRATCH)/parasitics
	cp $(PARASITICS) $(SCRATCH)/parasitics/
	sed -i '0,/^\*CAP/{n; s/^\([0-9]* [^ ]*\) \([0-9.e+-]*\)$$/\1 1.0/}' $(SCRATCH)/parasitics/slow_1p08V_125C.spef
	if $(MAKE) --no-print-directory parasitics-same PARASITICS_OTHER=$(SCRATCH)/parasitics \
	    > $(SCRATCH)/parasitics/check.log 2>&1; then \
	    echo "check passed a SPEF with a changed capacitance"; exit 1; fi
	grep "FAIL slow_1p08V_125C.spef differs" $(SCRATCH)/parasitics/check.log
	@echo "selftest passed: the comparison failed on the changed SPEF"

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

# The gated RTL against the RTL before the clock gates (release 2.1's
# function, the folded commit), with each clock gate of the netlist read as
# the load enable of its registers
GATING_BASE       := 01a7ba8
GATING_BASE_DIR   := $(BUILD)/gating_base
GATING_EQ_REPORT  := $(BUILD)/gating_equivalence.log

$(GATING_BASE_DIR)/design.json:
	rm -rf $(GATING_BASE_DIR) && mkdir -p $(GATING_BASE_DIR)
	git archive $(GATING_BASE) rtl design.json | tar -x -C $(GATING_BASE_DIR)

gating-equivalence: EQ_DIR = $(realpath $(BUILD))/gating_equivalence
gating-equivalence: $(SYNTH_NETLIST) $(GATING_BASE_DIR)/design.json tools/tools.mk
	$(call run_equivalence,$(SYNTH_NETLIST),$(GATING_EQ_REPORT).new,$(addprefix $(GATING_BASE_DIR)/,\
	    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_BASE_DIR)/design.json"))["files"]))')),\
	    $(EQ_GATES_AS_ENABLES)) || { tail -20 $(abspath $(GATING_EQ_REPORT)).new; exit 1; }
	mv $(GATING_EQ_REPORT).new $(GATING_EQ_REPORT)
	tail -5 $(GATING_EQ_REPORT)

FLOORPLAN_DEF   := $(BUILD)/floorplan/$(TOP).def
GLOBAL_DEF      := $(BUILD)/place_global/$(TOP).def

check-floorplan: $(GLOBAL_DB)
	CHECK_STAGE=floorplan DEF=$(FLOORPLAN_DEF) $(VIEW_RUN) flow/check_floorplan.tcl
	CHECK_STAGE=placed DEF=$(GLOBAL_DEF) $(VIEW_RUN) flow/check_floorplan.tcl

# A copy of the placed DEF with one Ethernet pin moved to the east edge must
# fail the check, and so must the floorplan held to another frozen core.
check-floorplan-selftest: $(GLOBAL_DB)
	mkdir -p $(SCRATCH)/selftest
	DEF=$(GLOBAL_DEF) BAD_DEF=$(SCRATCH)/selftest/pin_east.def \
	    $(VIEW_RUN) tests/cases/pin_on_wrong_side.tcl > $(SCRATCH)/selftest/make.log
	if CHECK_STAGE=placed DEF=$(SCRATCH)/selftest/pin_east.def \
	    $(VIEW_RUN) flow/check_floorplan.tcl > $(SCRATCH)/selftest/check.log 2>&1; then \
	    echo "check passed a DEF with s_axis_tvalid on the east edge"; exit 1; fi
	grep "FAIL pins: s_axis_tvalid" $(SCRATCH)/selftest/check.log
	if CHECK_STAGE=floorplan DEF=$(FLOORPLAN_DEF) CORE_WIDTH=2400.00 \
	    $(VIEW_RUN) flow/check_floorplan.tcl > $(SCRATCH)/selftest/core.log 2>&1; then \
	    echo "check passed a floorplan against another frozen core"; exit 1; fi
	grep "FAIL frozen_core" $(SCRATCH)/selftest/core.log
	@echo "selftest passed: the check failed on the bad DEF and on another frozen core"

# ---------------------------------------------------------------------------
# Others
# ---------------------------------------------------------------------------

ci:
	bash .ci/checks.sh

model:
	$(MAKE) -C model

# The gearbox holding register is never empty when its carrier asks: a
# k-induction proof, and the same model with the store read one core cycle
# late, which must fail. Outside CI; the proof takes under a minute and
# the late run well over an hour.
gearbox-proof:
	cd model/gearbox_feed && rm -rf gearbox_feed_prove gearbox_feed_late && \
	    sby -f gearbox_feed.sby prove > prove.log 2>&1 && grep -q "DONE (PASS" prove.log && \
	    { sby -f gearbox_feed.sby late > late.log 2>&1; grep -q "DONE (FAIL" late.log; } && \
	    echo "gearbox proof: PASS, and the late store read fails as it must"

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place_global \
	    $(BUILD)/place $(BUILD)/equivalence $(LOGS) $(SCAN_NETLIST) $(EQ_REPORT) \
	    $(BUILD)/cts $(BUILD)/route_global $(BUILD)/route $(BUILD)/eco $(BUILD)/final \
	    $(BUILD)/clocks

# ---------------------------------------------------------------------------
# Simulation checks
# ---------------------------------------------------------------------------

SIM_DIR         := build/scan
SHIFT_DIR       ?= $(SIM_DIR)/shift
XCHECK_DIR      ?= $(SIM_DIR)/xcheck
SCAN_REPORT     ?= $(BUILD)/place_global/scan_chains.rpt
SIM_MODELS      := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest

# The netlist is not rebuilt here: run make place_global first. Another
# netlist with the same chains, such as an ECO's, can be given instead.
SHIFT_NETLIST   ?= $(SCAN_NETLIST)

scan-shift:
	@test -f $(SHIFT_NETLIST) || { echo "no scan netlist $(SHIFT_NETLIST): run make place_global"; exit 1; }
	mkdir -p $(SHIFT_DIR)
	python3 tb/scan_chains.py $(SCAN_REPORT) $(SHIFT_NETLIST) > $(SHIFT_DIR)/lengths.f
	printf '%s\n' $(SIM_MODELS) $(SHIFT_NETLIST) tb/scan_shift_tb.sv > $(SHIFT_DIR)/files.f
	cat $(SHIFT_DIR)/lengths.f >> $(SHIFT_DIR)/files.f
	status=0; $(call run_simulation,scan_shift_tb,$(SHIFT_DIR)/files.f,$(SHIFT_DIR)/sim.log) || status=$$?; \
	    grep -E "^(chain|ERROR|SCAN SHIFT| +[0-9])" $(SHIFT_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SHIFT_DIR)/sim.log || \
	    { tail -n 4 $(SHIFT_DIR)/sim.log; exit 1; }

# A copy of the netlist in which two flops take each other's scan input must
# fail the shift test on its chains, with the lengths of the real netlist.
SHIFT_SELFTEST  := $(SIM_DIR)/shift-selftest

scan-shift-selftest:
	@test -f $(SCAN_NETLIST) || { echo "no scan netlist $(SCAN_NETLIST): run make place_global"; exit 1; }
	rm -rf $(SHIFT_SELFTEST) && mkdir -p $(SHIFT_SELFTEST)
	python3 tb/scan_break.py $(SCAN_NETLIST) > $(SHIFT_SELFTEST)/$(TOP).swapped.v
	if $(MAKE) --no-print-directory scan-shift SHIFT_NETLIST=$(SHIFT_SELFTEST)/$(TOP).swapped.v \
	    SHIFT_DIR=$(SHIFT_SELFTEST)/run > $(SHIFT_SELFTEST)/make.log 2>&1; then \
	    echo "shift test passed a netlist with two scan inputs swapped"; exit 1; fi
	grep "FAIL, " $(SHIFT_SELFTEST)/run/sim.log
	@echo "selftest passed: the shift test failed on the swapped netlist"

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	status=0; $(call run_simulation,xcheck_tb,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/sim.log) || status=$$?; \
	    grep -E "^(ERROR|ID|XCHECK)" $(XCHECK_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/sim.log || \
	    { tail -n 4 $(XCHECK_DIR)/sim.log; exit 1; }

# A copy of the RTL whose register port leaves bvalid out of its reset must
# fail the four-state run.
XCHECK_SELFTEST := $(SIM_DIR)/xcheck-selftest

xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST) && mkdir -p $(XCHECK_SELFTEST)
	cp -r rtl $(XCHECK_SELFTEST)/rtl
	sed -i "0,/bvalid <= 1'b0;/{/bvalid <= 1'b0;/d}" $(XCHECK_SELFTEST)/rtl/lag_regs.v
	if cmp -s rtl/lag_regs.v $(XCHECK_SELFTEST)/rtl/lag_regs.v; then \
	    echo "no reset of bvalid found in rtl/lag_regs.v"; exit 1; fi
	if $(MAKE) --no-print-directory xcheck RTL_FILES="$(addprefix $(XCHECK_SELFTEST)/,$(RTL_FILES))" \
	    XCHECK_DIR=$(XCHECK_SELFTEST)/run > $(XCHECK_SELFTEST)/make.log 2>&1; then \
	    echo "four-state run passed an RTL copy without the reset of bvalid"; exit 1; fi
	grep "ERROR s_axil_bvalid unknown" $(XCHECK_SELFTEST)/run/sim.log
	@echo "selftest passed: the four-state run failed on the RTL copy"

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

include flow/liberty.mk flow/views.mk flow/crossings.mk flow/clocks.mk flow/cells.mk flow/spares.mk \
        flow/floor_table.mk flow/restart_rows.mk flow/power.mk flow/gate_runs.mk
