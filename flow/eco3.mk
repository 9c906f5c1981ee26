# ===========================================================================
# eco3.mk - third ECO, the restart hold mended on release 3.0
# ===========================================================================

# The ECO starts from the routed database of release 3.0, which make builds
# from rtl/ as before. Its RTL and testbench changes are patches, applied
# to a copy in the build folder.
ECO3               := build/eco3
ECO3_START         ?= $(FINAL_DB)
ECO3_RTL_PATCH     := eco/eco3_rtl.patch
ECO3_TB_PATCH      := eco/eco3_tb.patch
ECO3_PATCHES       := $(ECO3_RTL_PATCH) $(wildcard $(ECO3_TB_PATCH))
ECO3_SOURCE        := $(ECO3)/source
ECO3_DESIGN        := $(ECO3)/design.json
ECO3_LOGS          := $(ECO3)/logs

ECO3_SYNTH         := $(ECO3)/synth/$(TOP).v
ECO3_PLAN          := $(ECO3)/plan/plan.tsv
ECO3_DB            := $(ECO3)/final/$(TOP).odb
ECO3_DEF           := $(ECO3)/final/$(TOP).def
ECO3_NETLIST       := $(ECO3)/final/$(TOP).v
ECO3_GDS           := $(ECO3)/final/$(TOP).gds
ECO3_IMAGE         := $(ECO3)/final/$(TOP).png
ECO3_PICTURE       ?= doc/layout_eco3.png

ECO3_RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')

.PHONY: eco3 eco3-source eco3-synth eco3-plan eco3-frozen

eco3: $(ECO3_SYNTH) $(ECO3_GDS) $(ECO3_NETLIST) $(ECO3_IMAGE)

$(ECO3_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

eco3-source: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(RTL_FILES) $(wildcard tb/*) design.json $(ECO3_PATCHES) flow/eco_design.py | $(ECO3_LOGS)
	rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE)
	cp -r rtl tb $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCE) < $$patch || exit 1; done
	python3 flow/eco_design.py --design design.json --source $(ECO3_SOURCE) > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The whole patched RTL, with the release's script and constraints. The
# ECO takes its changed logic from this netlist, and sign-off proves the
# final netlist equal to it.
eco3-synth: $(ECO3_SYNTH)

# It depends on the RTL patch alone, so that a change of the bench does not
# resynthesize and lay out the ECO again.
$(ECO3_SYNTH): RTL_FILES = $(ECO3_RTL_FILES)
$(ECO3_SYNTH): $(RTL_FILES) $(ECO3_RTL_PATCH) $(FLOW_SDC) tools/synth.tcl tools/tools.mk | $(ECO3_DESIGN)
	rm -rf $(ECO3)/synth && mkdir -p $(ECO3)/synth
	$(call run_synthesis,$(ECO3)/synth,$(ECO3_LOGS)/synth.log)
	head -4 $(ECO3)/synth/results.rpt

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Logic of the patched netlist that the release lacks, found by register
# name, structure and simulation against the release's synthesis. The
# patch changes the resequencer only.
# The resequencer's registers lie on or beside its loop of head select and
# E advance, so the logic into them takes new cells near its neighbours
# rather than spares up to the reach away.
ECO3_CRITICAL      := u_reseq.
ECO3_LIBERTY        = $(filter %.lib,$(SLOW_LIBS))

eco3-plan: $(ECO3_PLAN)

# Settings of the plan and the stage, rewritten only when they change
ECO3_SETTINGS      := $(ECO3)/settings.txt
ECO3_VARS          := ECO3_CRITICAL ECO3_SPARE_REACH ECO3_MAX_FANOUT ECO3_ROUNDS ECO3_SETUP_MARGIN

$(ECO3_SETTINGS): FORCE | $(ECO3_LOGS)
	@printf '%s\n' $(foreach name,$(ECO3_VARS),'$(name)=$($(name))') > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO3_PLAN): $(ECO3_SYNTH) $(SYNTH_NETLIST) $(FINAL_DEF) flow/eco_plan.py flow/spare_check.py $(ECO3_SETTINGS) | $(ECO3_LOGS)
	mkdir -p $(dir $@)
	python3 flow/eco_plan.py --release $(SYNTH_NETLIST) --patched $(ECO3_SYNTH) \
	    $(addprefix --liberty ,$(ECO3_LIBERTY)) \
	    $(addprefix --critical ,$(ECO3_CRITICAL)) --layout $(FINAL_DEF) --plan $@.new \
	    | tee $(dir $@)/plan.rpt
	mv $@.new $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# A gate of the plan takes a spare of its function within this distance of
# its position, and a new cell otherwise (specification 7.1).
ECO3_SPARE_REACH   ?= 450
ECO3_MAX_FANOUT    := 8
# Repair rounds on the routed ECO, with a margin over the flow's for the
# few picoseconds by which sign-off's timing can differ
ECO3_ROUNDS        := 5
ECO3_SETUP_MARGIN  := 0.1
ECO3_PARASITICS    := $(ECO3)/parasitics
ECO3_SPEF          := $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C,$(ECO3_PARASITICS)/$(corner).spef)
ECO3_REPORT        := $(ECO3)/final/final.rpt

$(ECO3_DB) $(ECO3_DEF): $(ECO3_START) $(PARASITICS) $(ECO3_PLAN) $(SPARE_TABLE) flow/eco3.tcl $(ECO3_SETTINGS) \
                        $(PD_COMMON) | $(ECO3_LOGS)
	rm -rf $(ECO3)/final
	STAGE_IN=$(ECO3_START) STAGE_DIR=$(ECO3)/final ECO_PLAN=$(ECO3_PLAN) PARASITICS_DIR=$(PARASITICS_DIR) \
	ECO_SPARE_REACH=$(ECO3_SPARE_REACH) ECO_MAX_FANOUT=$(ECO3_MAX_FANOUT) \
	ECO_ROUNDS=$(ECO3_ROUNDS) SETUP_MARGIN=$(ECO3_SETUP_MARGIN) \
	    $(PD_RUN) -log $(ECO3_LOGS)/eco3.log flow/eco3.tcl > /dev/null
	cat $(ECO3)/final/changes.rpt $(ECO3)/final/loop.rpt

# The ECO's DEF extracted once, as for the release
$(ECO3_SPEF): $(ECO3_DEF) flow/extract.tcl flow/lef_cuts.tcl | $(ECO3_LOGS)
	$(call extract_parasitics,$(ECO3_DEF),$(ECO3_PARASITICS),$(ECO3_LOGS)/extract.log)

$(ECO3_REPORT): $(ECO3_DB) $(ECO3_SPEF) flow/final_timing.tcl $(PD_COMMON) | $(ECO3_LOGS)
	STAGE_IN=$(ECO3_DB) STAGE_DIR=$(ECO3)/final PARASITICS_DIR=$(ECO3_PARASITICS) \
	    $(PD_RUN) -log $(ECO3_LOGS)/final_timing.log flow/final_timing.tcl > /dev/null
	cat $@

# Netlist of the layout, which the scan shift test and the gate-level runs
# take
$(ECO3_NETLIST): $(ECO3_DEF) flow/views_netlist.tcl | $(ECO3_LOGS)
	VIEWS_DEF=$(ECO3_DEF) VIEWS_NETLIST=$@ \
	    $(LAYOUT_RUN) -log $(ECO3_LOGS)/netlist.log flow/views_netlist.tcl > /dev/null

$(ECO3_GDS): $(ECO3_DEF) flow/gds_merge.py | $(ECO3_LOGS)
	$(call gds_merge,$(ECO3_DEF),$(ECO3_LOGS)/gds.log)

$(ECO3_IMAGE): $(ECO3_DEF) flow/image.tcl
	STAGE_DEF=$(ECO3_DEF) IMAGE=$@ IMAGE_WIDTH=2400 \
	    $(VIEW_RUN) -log $(ECO3_LOGS)/image.log flow/image.tcl > /dev/null

# The frozen table of the ECO's sign-off, from the stage's change record
eco3-frozen: $(ECO3_DEF) flow/eco_frozen.py
	python3 flow/eco_frozen.py --changes $(ECO3)/final/changes.tsv --start $(FINAL_DEF) \
	    --reason "functional ECO of release 3.0: patched logic on new and spare cells, dead logic removed, no start cell moved" \
	    > signoff/lag_eco3_frozen.toml

# ---------------------------------------------------------------------------
# Sign-off, views and checks
# ---------------------------------------------------------------------------

ECO3_SIGNOFF_OUT   ?= build/signoff/lag_eco3
ECO3_VIEWS         ?= $(ECO3)/views

.PHONY: eco3-signoff eco3-views eco3-views-check eco3-checks eco3-gate-runs eco3-picture

# The views and checks of the ECO's layout, with every input pointed at it.
# Each check gets only the variables it reads, because a changed RTL list or
# netlist name in a check's make call would make the release's stages look
# out of date and rebuild them.
ECO3_VIEW_VARS = LIBERTY_DEF=$(ECO3_DEF) LIBERTY_SPEF_DIR=$(ECO3_PARASITICS) \
                 LIBERTY_WORK=$(ECO3)/liberty LIBERTY_OUT=$(ECO3_VIEWS) LIBERTY_COMMITTED=views/eco3
ECO3_CHECK_VARS_check-clocks   = CLOCK_DB=$(ECO3_DB) CLOCK_PARASITICS="$(ECO3_SPEF)" CLOCK_REPORT_DIR=$(ECO3)/clocks
ECO3_CHECK_VARS_clock-table    = CLOCK_REPORT_DIR=$(ECO3)/clocks CLOCK_TABLE_OUT=$(ECO3)/clock_table
ECO3_CHECK_VARS_scan-shift     = SHIFT_NETLIST=$(ECO3_NETLIST) SCAN_REPORT=$(ECO3)/final/scan_chains.rpt \
                                 SHIFT_DIR=$(ECO3)/scan/shift
ECO3_CHECK_VARS_xcheck         = RTL_FILES="$(ECO3_RTL_FILES)" XCHECK_DIR=$(ECO3)/scan/xcheck
ECO3_CHECK_VARS_crossing-list  = CROSSING_DEF=$(ECO3_DEF) CROSSING_SPEF_DIR=$(ECO3_PARASITICS) \
                                 CROSSING_OUT=$(ECO3)/crossings
ECO3_CHECK_VARS_liberty-check  = $(ECO3_VIEW_VARS)
ECO3_CHECK_VARS_check-spares   = SPARE_DEF=$(ECO3_DEF) SPARE_REPORT=$(ECO3)/spares/final.rpt

ECO3_HANDOFF_VARS = $(ECO3_VIEW_VARS) VIEWS=$(ECO3_VIEWS) VIEWS_DEF=$(ECO3_DEF) VIEWS_GDS_IN=$(ECO3_GDS) \
                    VIEWS_SCAN_IN=$(ECO3_NETLIST) VIEWS_SPEF_DIR=$(ECO3_SIGNOFF_OUT)/parasitics \
                    VIEWS_SPEF_DEF=$(ECO3_SIGNOFF_OUT)/layout/final.def

eco3-signoff:
	signoff run signoff/lag_eco3.toml -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_OUT) $(SIGNOFF_ARGS)

eco3-views:
	$(MAKE) views $(ECO3_HANDOFF_VARS)

eco3-views-check:
	$(MAKE) views-check handoff-sdc-check $(ECO3_HANDOFF_VARS)

eco3-checks:
	status=0; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),echo "== $(check) (ECO 3)"; \
	    $(MAKE) --no-print-directory $(check) $(ECO3_CHECK_VARS_$(check)) || \
	        { status=1; echo "FAIL $(check) (ECO 3)"; };) \
	echo "== eco3-gate-runs"; $(MAKE) --no-print-directory eco3-gate-runs || { status=1; echo "FAIL eco3-gate-runs"; }; \
	exit $$status

# The extra bench's runs, which sign-off's gate-level check leaves out
# since its bench takes twelve runs, on the ECO's final netlist with the
# simulator's cell models; any run without BENCH PASS fails.
ECO3_GATE_DIR      := $(ECO3)/gate_runs
ECO3_GATE_RUNS      = $(shell python3 -c 'import tomllib; print(" ".join(",".join(entry.split()) for entry in tomllib.load(open("signoff/lag_eco3.toml", "rb"))["extra_bench"][0]["plusargs"]))')

eco3-gate-runs: $(ECO3_NETLIST) $(ECO3_DESIGN)
	rm -rf $(ECO3_GATE_DIR) && mkdir -p $(ECO3_GATE_DIR)
	printf '%s\n' $(SIM_MODELS) $(ECO3_NETLIST) +incdir+$(ECO3_SOURCE)/tb \
	    $(ECO3_SOURCE)/tb/lag_tb_pkg.sv $(ECO3_SOURCE)/tb/lag_tb.sv +period_ns=8.333 > $(ECO3_GATE_DIR)/files.f
	status=0; for run in $(ECO3_GATE_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr '=,' '__'); \
	    { grep -v '^+period_ns' $(ECO3_GATE_DIR)/files.f; echo $$run | tr ',' '\n'; echo +period_ns=8.333; } \
	        > $(ECO3_GATE_DIR)/$$name.f; \
	    result=0; $(call run_simulation,lag_tb,$(ECO3_GATE_DIR)/$$name.f,$(ECO3_GATE_DIR)/$$name.log) || result=$$?; \
	    if test $$result -eq 0 && grep -q "^BENCH PASS" $(ECO3_GATE_DIR)/$$name.log; then \
	        echo "PASS $$run"; else echo "FAIL $$run (exit $$result)"; tail -n 3 $(ECO3_GATE_DIR)/$$name.log; status=1; fi; \
	done; exit $$status

# Picture of the ECO layout with its changed cells, for the record
eco3-picture: $(ECO3_DEF) flow/eco3_picture.py flow/gate_picture.py
	python3 flow/eco3_picture.py --def $(ECO3_DEF) --start $(FINAL_DEF) --changes $(ECO3)/final/changes.tsv \
	    $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) --output $(ECO3_PICTURE)
