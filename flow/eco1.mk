# ===========================================================================
# eco1.mk - first functional ECO, the TIMEOUT floor
# ===========================================================================

# The ECO starts from the routed database of release 1.2, which make builds
# from rtl/ as before. Its RTL and testbench changes are patches, applied
# to a copy.
ECO1               := build/eco1
ECO1_START         ?= $(FINAL_DB)
ECO1_PATCHES       := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_SOURCE        := $(ECO1)/source
ECO1_DESIGN        := $(ECO1)/design.json
ECO1_MODULE        := lag_timeout_floor
ECO1_INSTANCE      := u_regs.u_timeout_floor
ECO1_PLUSARGS      := +test=restart_floor
ECO1_LOGS          := $(ECO1)/logs

ECO1_SYNTH         := $(ECO1)/synth/$(TOP).v
ECO1_PATCH_NETLIST := $(ECO1)/patch/$(ECO1_MODULE).v
ECO1_DB            := $(ECO1)/final/$(TOP).odb
ECO1_DEF           := $(ECO1)/final/$(TOP).def
ECO1_NETLIST       := $(ECO1)/final/$(TOP).v
ECO1_GDS           := $(ECO1)/final/$(TOP).gds
ECO1_IMAGE         := $(ECO1)/final/$(TOP).png
ECO1_PICTURE       ?= doc/layout_eco1.png

# Repair of the new logic: the routed repair times with unscaled
# extraction, which read the floor's paths about 0.29 ns better than the
# flow's scaled timing, so it aims at 0.7 ns to leave about 0.45 ns, the
# slack of release 1.2.
ECO1_SETUP_MARGIN  := 0.7
ECO1_BUFFER        := sg13g2_buf_2
ECO1_INVERTER      := sg13g2_inv_1
ECO1_MAX_FANOUT    := 8
ECO1_REGISTERS     ?= $(BUILD)/synth/registers.tsv

ECO1_SIGNOFF_PRE   ?= build/signoff/eco1_pre
ECO1_SIGNOFF_OUT   ?= build/signoff/lag_eco1
ECO1_VIEWS         ?= $(ECO1)/views

ECO1_RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

.PHONY: eco1 eco1-source eco1-views eco1-views-check eco1-checks eco1-function eco1-picture

eco1: $(ECO1_SYNTH) $(ECO1_GDS) $(ECO1_NETLIST) $(ECO1_IMAGE)

$(ECO1_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(RTL_FILES) $(wildcard tb/*) design.json $(ECO1_PATCHES) flow/eco_design.py | $(ECO1_LOGS)
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; done
	python3 flow/eco_design.py --design design.json --source $(ECO1_SOURCE) \
	    $(addprefix --plusarg ,$(ECO1_PLUSARGS)) > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The whole patched RTL, with the release's script and constraints, is the
# reference that the ECO's netlist is proved equal to.
$(ECO1_SYNTH): RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH): $(ECO1_DESIGN) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	$(call run_synthesis,$(ECO1)/synth,$(ECO1_LOGS)/synth.log)
	head -4 $(ECO1)/synth/results.rpt

# The new module alone is the logic that the ECO brings into the layout.
$(ECO1_PATCH_NETLIST): TOP = $(ECO1_MODULE)
$(ECO1_PATCH_NETLIST): RTL_FILES = $(ECO1_SOURCE)/rtl/$(ECO1_MODULE).v
$(ECO1_PATCH_NETLIST): FLOW_SDC = constraints/eco1_patch.sdc
$(ECO1_PATCH_NETLIST): $(ECO1_DESIGN) constraints/eco1_patch.sdc tools/synth.tcl tools/tools.mk
	rm -rf $(ECO1)/patch && mkdir -p $(ECO1)/patch
	$(call run_synthesis,$(ECO1)/patch,$(ECO1_LOGS)/patch_synth.log)
	head -4 $(ECO1)/patch/results.rpt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(ECO1_DB) $(ECO1_DEF): $(ECO1_START) $(ECO1_REGISTERS) $(ECO1_PATCH_NETLIST) flow/eco1.tcl $(ROUTED_REPAIR) \
                        $(PD_COMMON) | $(ECO1_LOGS)
	STAGE_IN=$(ECO1_START) STAGE_DIR=$(ECO1)/final ECO_NETLIST=$(ECO1_PATCH_NETLIST) \
	ECO_INSTANCE=$(ECO1_INSTANCE) ECO_BUFFER=$(ECO1_BUFFER) ECO_MAX_FANOUT=$(ECO1_MAX_FANOUT) \
	ECO_INVERTER=$(ECO1_INVERTER) ECO_REGISTERS=$(ECO1_REGISTERS) \
	SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	    $(PD_RUN) -log $(ECO1_LOGS)/eco1.log flow/eco1.tcl > /dev/null
	head -5 $(ECO1)/final/changes.rpt
	cat $(ECO1)/final/final.rpt

# Netlist of the layout, which the scan shift test runs on
$(ECO1_NETLIST): $(ECO1_DEF) flow/views_netlist.tcl | $(ECO1_LOGS)
	VIEWS_DEF=$(ECO1_DEF) VIEWS_NETLIST=$@ \
	    $(LAYOUT_RUN) -log $(ECO1_LOGS)/netlist.log flow/views_netlist.tcl > /dev/null

$(ECO1_GDS): $(ECO1_DEF) flow/gds_merge.py | $(ECO1_LOGS)
	$(call gds_merge,$(ECO1_DEF),$(ECO1_LOGS)/gds.log)

$(ECO1_IMAGE): $(ECO1_DEF) flow/image.tcl
	STAGE_DEF=$(ECO1_DEF) IMAGE=$@ IMAGE_WIDTH=2400 \
	    $(VIEW_RUN) -log $(ECO1_LOGS)/image.log flow/image.tcl > /dev/null

# ---------------------------------------------------------------------------
# Sign-off, views and checks
# ---------------------------------------------------------------------------

# The views and checks of the ECO's layout, with every input pointed at it.
# Each check gets only the variables it reads, because a changed RTL list or
# netlist name in a check's make call would make the release's stages look
# out of date and rebuild them.
ECO1_VIEW_VARS = LIBERTY_DEF=$(ECO1_DEF) LIBERTY_SPEF_DIR=$(ECO1_SIGNOFF_PRE)/parasitics \
                 LIBERTY_WORK=$(ECO1)/liberty LIBERTY_OUT=$(ECO1_VIEWS) LIBERTY_COMMITTED=views/eco1
ECO1_CHECK_VARS_check-clocks   = CLOCK_DB=$(ECO1_DB) CLOCK_REPORT_DIR=$(ECO1)/clocks
ECO1_CHECK_VARS_clock-table    = CLOCK_REPORT_DIR=$(ECO1)/clocks CLOCK_TABLE_OUT=$(ECO1)/clock_table
ECO1_CHECK_VARS_scan-shift     = SHIFT_NETLIST=$(ECO1_NETLIST) SHIFT_DIR=$(ECO1)/scan/shift
ECO1_CHECK_VARS_xcheck         = RTL_FILES="$(ECO1_RTL_FILES)" XCHECK_DIR=$(ECO1)/scan/xcheck
ECO1_CHECK_VARS_crossing-list  = CROSSING_DEF=$(ECO1_DEF) CROSSING_SPEF_DIR=$(ECO1_SIGNOFF_PRE)/parasitics \
                                 CROSSING_OUT=$(ECO1)/crossings
ECO1_CHECK_VARS_liberty-check  = $(ECO1_VIEW_VARS)

ECO1_HANDOFF_VARS = $(ECO1_VIEW_VARS) VIEWS=$(ECO1_VIEWS) VIEWS_DEF=$(ECO1_DEF) VIEWS_GDS_IN=$(ECO1_GDS) \
                    VIEWS_SCAN_IN=$(ECO1_NETLIST) VIEWS_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics \
                    VIEWS_SPEF_DEF=$(ECO1_SIGNOFF_OUT)/layout/final.def

eco1-views:
	$(MAKE) views $(ECO1_HANDOFF_VARS)

eco1-views-check:
	$(MAKE) views-check handoff-sdc-check $(ECO1_HANDOFF_VARS)

eco1-checks:
	status=0; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),echo "== $(check) (ECO 1)"; \
	    $(MAKE) --no-print-directory $(check) $(ECO1_CHECK_VARS_$(check)) || \
	        { status=1; echo "FAIL $(check) (ECO 1)"; };) \
	exit $$status

# The patched copy's bench, as every landing runs it
eco1-function: $(ECO1_DESIGN)
	signoff run signoff/lag_eco1.toml -j 3 --only lock,design,bench --out $(ECO1)/function

# Picture of the placement around the new cells, for the record
eco1-picture: $(ECO1_DEF) flow/eco1_picture.py
	python3 flow/eco1_picture.py --def $(ECO1_DEF) $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) \
	    --prefix $(ECO1_INSTANCE). --output $(ECO1_PICTURE)
