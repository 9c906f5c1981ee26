# ===========================================================================
# tools.mk - the team's tools and how each step calls them
# ===========================================================================

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
EQUIV_TOOL    ?= eqcheck
SIM_TOOL      ?= poppy
VIEW_TOOL     ?= openroad

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_LIBS     = $(SLOW_LIBS)
SYNTH_LEFS     = $(SC_LEF) $(MACRO_LEFS)

# $(1): output folder, $(2): log
define run_synthesis
	SYNTH_TOP="$(TOP)" SYNTH_OUT_DIR="$(1)" SYNTH_THREADS="$(THREADS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_SDC="$(FLOW_SDC)" SYNTH_SDC_DIR="$(SIGNOFF_SDC_DIR)" \
	SYNTH_FILES="$(RTL_FILES)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Thread count is fixed so that a run repeats exactly.
LAYOUT_RUN     = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS)
VIEW_RUN       = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# The router's own options and commands, which the layout scripts take from
# here: a skew bound and buffers only for the tree builder, and the trunk's
# layers.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -no_inverters
export TRUNK_HOOK    = tools/trunk_layers.tcl

# Hold repair pads only the ends that miss the margin. By default the
# router's repair also keeps slack in hand at ends that meet it, which put
# 1,171 buffers on the routed design for 78 ends that missed (96 with the
# option).
export HOLD_REPAIR_ARGS = -hold_missed_only

# Timer settings of every layout session, so that the flow times gates as
# sign-off does
export TIMING_HOOK = tools/timing_hook.tcl

# Clock tree and routing run on their own thread count, also pinned.
PD_RUN         = THREADS=$(PD_THREADS) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(PD_THREADS)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQ_DIR        ?= $(realpath $(BUILD))/equivalence
EQ_CLOCKS      = clk_core, scan_clk
EQ_RESET_CYCLES = 16

# $(1): gate netlist, $(2): log, $(3): RTL of the reference if not the
# design's, $(4): job lines added
define run_equivalence
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) --remove-port scan_out \
	    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    -o $(EQ_DIR)/in/ref.v $(or $(3),$(RTL_FILES)) > $(2) 2>&1
	python3 tools/drop_ports.py scan_out < $(1) > $(EQ_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(EQ_CLOCKS)]" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: $(EQ_RESET_CYCLES)" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" $(4) \
	    > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml >> $(abspath $(2)) 2>&1
endef

# A clock gate of the library read as the load enable of its registers, for
# the proof of the gated RTL against the RTL without gates
EQ_GATES_AS_ENABLES = "clock_gates: as_enables"

comma := ,
empty :=
space := $(empty) $(empty)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_THREADS   ?= 2

# The cell and SRAM models run untimed, without their specify blocks, and
# the SRAMs in their functional form.
# $(1): top module, $(2): argument file, $(3): log
define run_simulation
	$(SIM_TOOL) sim --top $(1) -f $(2) -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
	    --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1
endef
