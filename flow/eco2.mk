# ===========================================================================
# eco2.mk - second ECO, the count stop from spare cells
# ===========================================================================

# The ECO starts from the routed database of release 2.0, which make builds
# from rtl/ as before. Its RTL and testbench changes are patches, applied
# to a copy, and its logic is made of spare cells only.
ECO2               := build/eco2
ECO2_START         ?= $(FINAL_DB)
ECO2_PATCHES       := eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_SOURCE        := $(ECO2)/source
ECO2_DESIGN        := $(ECO2)/design.json
ECO2_LOGS          := $(ECO2)/logs

# Runs of the restart hold's faults (design review rows 19, 20 and 24),
# and the runs of three restarts and of old segments in the hold's first
# part, which the term's mutants fail
ECO2_ROWS          := +test=restart_far_code +test=restart_code_drop +test=restart_stall
ECO2_AGAIN         := +test=restart_again +test=restart_old
ECO2_ROWS_DIR      := $(ECO2)/rows
ECO2_OLD_SOURCE    := $(ECO2)/source20

ECO2_SYNTH         := $(ECO2)/synth/$(TOP).v
ECO2_TERM_RTL      := eco/eco2_renew.v
ECO2_TERM          := $(ECO2)/term/eco2_renew.v
ECO2_DB            := $(ECO2)/final/$(TOP).odb
ECO2_DEF           := $(ECO2)/final/$(TOP).def
ECO2_NETLIST       := $(ECO2)/final/$(TOP).v
ECO2_GDS           := $(ECO2)/final/$(TOP).gds
ECO2_IMAGE         := $(ECO2)/final/$(TOP).png
ECO2_PICTURE       ?= doc/layout_eco2.png

# The term is mapped for the spare kinds only: every other cell of the
# library is kept out of its synthesis.
ECO2_SPARE_MASTERS  = $(shell awk '!/^\#/ && NF == 5 {print $$2}' $(SPARE_TABLE))
ECO2_DONT_USE       = $(filter-out $(ECO2_SPARE_MASTERS), \
                      $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\)"\{0,1\} *).*/\1/p' \
                      $(firstword $(SLOW_LIBS))))
ECO2_MAX_FANOUT    := 8

ECO2_SIGNOFF_PRE   ?= build/signoff/eco2_pre
ECO2_SIGNOFF_OUT   ?= build/signoff/lag_eco2
ECO2_VIEWS         ?= $(ECO2)/views

ECO2_RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2 eco2-source eco2-views eco2-views-check eco2-checks eco2-function eco2-picture eco2-timing \
        eco2-correlate eco2-rows

eco2: $(ECO2_SYNTH) $(ECO2_GDS) $(ECO2_NETLIST) $(ECO2_IMAGE)

$(ECO2_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

eco2-source: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(RTL_FILES) $(wildcard tb/*) design.json $(ECO2_PATCHES) flow/eco_design.py | $(ECO2_LOGS)
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch || exit 1; done
	python3 flow/eco_design.py --design design.json --source $(ECO2_SOURCE) > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The whole patched RTL, with the release's script and constraints, is the
# reference that the ECO's netlist is proved equal to.
$(ECO2_SYNTH): RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2_SYNTH): $(ECO2_DESIGN) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(ECO2)/synth && mkdir -p $(ECO2)/synth
	$(call run_synthesis,$(ECO2)/synth,$(ECO2_LOGS)/synth.log)
	head -4 $(ECO2)/synth/results.rpt

# The term alone, in spare kinds, is the logic that the ECO connects.
$(ECO2_TERM): TOP = eco2_renew
$(ECO2_TERM): RTL_FILES = $(ECO2_TERM_RTL)
$(ECO2_TERM): FLOW_SDC = constraints/eco2_renew.sdc
$(ECO2_TERM): DONT_USE = $(ECO2_DONT_USE)
$(ECO2_TERM): $(ECO2_TERM_RTL) constraints/eco2_renew.sdc $(SPARE_TABLE) tools/synth.tcl tools/tools.mk | $(ECO2_LOGS)
	rm -rf $(ECO2)/term && mkdir -p $(ECO2)/term
	$(call run_synthesis,$(ECO2)/term,$(ECO2_LOGS)/term_synth.log)
	cat $(ECO2)/term/cells_flat.rpt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(ECO2_DB) $(ECO2_DEF): $(ECO2_START) $(ECO2_TERM) $(SPARE_TABLE) flow/eco2.tcl flow/eco_timing.tcl \
                        $(ECO_TIMING_HOOK) $(PD_COMMON) | $(ECO2_LOGS)
	STAGE_IN=$(ECO2_START) STAGE_DIR=$(ECO2)/final ECO_NETLIST=$(ECO2_TERM) \
	SPARE_TABLE=$(SPARE_TABLE) ECO_MAX_FANOUT=$(ECO2_MAX_FANOUT) \
	    $(PD_RUN) -log $(ECO2_LOGS)/eco2.log flow/eco2.tcl > /dev/null
	cat $(ECO2)/final/changes.rpt $(ECO2)/final/final.rpt

# Netlist of the layout, which the scan shift test runs on
$(ECO2_NETLIST): $(ECO2_DEF) flow/views_netlist.tcl | $(ECO2_LOGS)
	VIEWS_DEF=$(ECO2_DEF) VIEWS_NETLIST=$@ \
	    $(LAYOUT_RUN) -log $(ECO2_LOGS)/netlist.log flow/views_netlist.tcl > /dev/null

$(ECO2_GDS): $(ECO2_DEF) flow/gds_merge.py | $(ECO2_LOGS)
	$(call gds_merge,$(ECO2_DEF),$(ECO2_LOGS)/gds.log)

$(ECO2_IMAGE): $(ECO2_DEF) flow/image.tcl
	STAGE_DEF=$(ECO2_DEF) IMAGE=$@ IMAGE_WIDTH=2400 \
	    $(VIEW_RUN) -log $(ECO2_LOGS)/image.log flow/image.tcl > /dev/null

# ---------------------------------------------------------------------------
# Sign-off, views and checks
# ---------------------------------------------------------------------------

# The views and checks of the ECO's layout, with every input pointed at it.
# Each check gets only the variables it reads, because a changed RTL list or
# netlist name in a check's make call would make the release's stages look
# out of date and rebuild them.
ECO2_VIEW_VARS = LIBERTY_DEF=$(ECO2_DEF) LIBERTY_SPEF_DIR=$(ECO2_SIGNOFF_PRE)/parasitics \
                 LIBERTY_WORK=$(ECO2)/liberty LIBERTY_OUT=$(ECO2_VIEWS) LIBERTY_COMMITTED=views/eco2
ECO2_CHECK_VARS_check-clocks   = CLOCK_DB=$(ECO2_DB) CLOCK_REPORT_DIR=$(ECO2)/clocks
ECO2_CHECK_VARS_clock-table    = CLOCK_REPORT_DIR=$(ECO2)/clocks CLOCK_TABLE_OUT=$(ECO2)/clock_table
ECO2_CHECK_VARS_scan-shift     = SHIFT_NETLIST=$(ECO2_NETLIST) SHIFT_DIR=$(ECO2)/scan/shift
ECO2_CHECK_VARS_xcheck         = RTL_FILES="$(ECO2_RTL_FILES)" XCHECK_DIR=$(ECO2)/scan/xcheck
ECO2_CHECK_VARS_crossing-list  = CROSSING_DEF=$(ECO2_DEF) CROSSING_SPEF_DIR=$(ECO2_SIGNOFF_PRE)/parasitics \
                                 CROSSING_OUT=$(ECO2)/crossings
ECO2_CHECK_VARS_liberty-check  = $(ECO2_VIEW_VARS)
ECO2_CHECK_VARS_check-spares   = SPARE_DEF=$(ECO2_DEF) SPARE_REPORT=$(ECO2)/spares/final.rpt

ECO2_HANDOFF_VARS = $(ECO2_VIEW_VARS) VIEWS=$(ECO2_VIEWS) VIEWS_DEF=$(ECO2_DEF) VIEWS_GDS_IN=$(ECO2_GDS) \
                    VIEWS_SCAN_IN=$(ECO2_NETLIST) VIEWS_SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics \
                    VIEWS_SPEF_DEF=$(ECO2_SIGNOFF_OUT)/layout/final.def

eco2-views:
	$(MAKE) views $(ECO2_HANDOFF_VARS)

eco2-views-check:
	$(MAKE) views-check handoff-sdc-check $(ECO2_HANDOFF_VARS)

eco2-checks:
	status=0; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),echo "== $(check) (ECO 2)"; \
	    $(MAKE) --no-print-directory $(check) $(ECO2_CHECK_VARS_$(check)) || \
	        { status=1; echo "FAIL $(check) (ECO 2)"; };) \
	exit $$status

# The patched copy's bench, as every landing runs it, with the three runs of
# the restart hold's rows as a second bench of the same top, since the
# bench takes twelve runs at most
eco2-function: $(ECO2_DESIGN)
	signoff run signoff/lag_eco2.toml -j 3 --only lock,design,bench --out $(ECO2)/function

# The three runs of the restart hold's faults must pass on the patched copy
# and fail on release 2.0's RTL with the same bench, each by counting two
# restarts where the far end sent one. The runs of three restarts and of
# old segments must pass on the patched copy.
$(ECO2_OLD_SOURCE)/patched: $(RTL_FILES) $(wildcard tb/*) eco/eco2_tb.patch | $(ECO2_LOGS)
	rm -rf $(ECO2_OLD_SOURCE) && mkdir -p $(ECO2_OLD_SOURCE)
	cp -r rtl tb $(ECO2_OLD_SOURCE)/
	patch -p1 -s -d $(ECO2_OLD_SOURCE) < eco/eco2_tb.patch
	touch $@

# $(1): name, $(2): copy of the RTL, $(3): runs
define eco2_rows_config
$(ECO2_ROWS_DIR)/$(1).toml: $(ECO2_DESIGN) $(ECO2_OLD_SOURCE)/patched flow/eco_design.py flow/eco2.mk
	mkdir -p $(ECO2_ROWS_DIR)
	python3 flow/eco_design.py --design design.json --source $(ECO2_SOURCE) --rtl $(2) \
	    $(addprefix --run ,$(3)) > $(ECO2_ROWS_DIR)/$(1).json
	printf '%s\n' \
	    "# ===========================================================================" \
	    "# $(1).toml - restart hold runs on one RTL copy" \
	    "# ===========================================================================" \
	    "" \
	    'include = "signoff/lag.limits.toml"' \
	    'design  = "$(ECO2_ROWS_DIR)/$(1).json"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_2P_512x32_c2_bm_bist"' > $$@
endef

$(eval $(call eco2_rows_config,patched,$(ECO2_SOURCE),$(ECO2_ROWS) $(ECO2_AGAIN)))
$(eval $(call eco2_rows_config,release,$(ECO2_OLD_SOURCE),$(ECO2_ROWS)))

eco2-rows: $(ECO2_ROWS_DIR)/patched.toml $(ECO2_ROWS_DIR)/release.toml
	status=0; \
	signoff run $(ECO2_ROWS_DIR)/release.toml --only design,bench -j 3 --out $(ECO2_ROWS_DIR)/release \
	    > $(ECO2_ROWS_DIR)/release.log 2>&1 & release=$$!; \
	signoff run $(ECO2_ROWS_DIR)/patched.toml --only design,bench -j 3 --out $(ECO2_ROWS_DIR)/patched \
	    > $(ECO2_ROWS_DIR)/patched.log 2>&1 || { status=1; echo "FAIL the runs fail on the patched RTL"; }; \
	grep -E "^(PASS|FAIL) |fail run" $(ECO2_ROWS_DIR)/patched.log; \
	if wait $$release; then status=1; echo "FAIL the runs pass on release 2.0's RTL"; fi; \
	grep -E "^(PASS|FAIL) |fail run" $(ECO2_ROWS_DIR)/release.log; \
	for run in $(subst +test=,,$(ECO2_ROWS)); do \
	    grep "detected 2 restarts" $(ECO2_ROWS_DIR)/release/bench/run.test=$$run.log || \
	        { status=1; echo "FAIL $$run does not count two restarts on release 2.0's RTL"; }; \
	done; \
	test $$status -eq 0 && echo "restart hold runs: pass on the patched RTL, two restarts for one on release 2.0's"; \
	exit $$status

# Setup and hold of the changed paths on sign-off's extraction
eco2-timing: $(ECO2_DB) flow/eco_timing.tcl flow/eco2_timing.tcl $(ECO_TIMING_HOOK) | $(ECO2_LOGS)
	STAGE_IN=$(ECO2_DB) STAGE_DIR=$(ECO2)/timing SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics \
	    $(PD_RUN) -log $(ECO2_LOGS)/timing.log flow/eco2_timing.tcl > /dev/null
	cat $(ECO2)/timing/changed_paths.rpt

# Picture of the used spares and their new wires, for the record
eco2-picture: $(ECO2_DEF) flow/eco2_picture.py
	python3 flow/eco2_picture.py --def $(ECO2_DEF) --changes $(ECO2)/final/changes.tsv \
	    $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS)) --output $(ECO2_PICTURE)

# Flow timing of the ECO's layout against its sign-off run
eco2-correlate: $(ECO2_DB) flow/correlate.tcl $(PD_COMMON) | $(ECO2_LOGS)
	STAGE_IN=$(ECO2_DB) STAGE_DIR=$(ECO2)/correlation SPEF_IN=$(ECO2)/final/$(TOP).spef \
	SIGNOFF_TIMING=$(ECO2_SIGNOFF_OUT)/timing CORRELATION_PATHS=$(CORRELATION_PATHS) \
	CORRELATION_LIMIT=$(CORRELATION_LIMIT) \
	    $(PD_RUN) -log $(ECO2_LOGS)/correlate.log flow/correlate.tcl > /dev/null || status=1; \
	cat $(ECO2)/correlation/correlation.rpt; exit $${status:-0}
