# ===========================================================================
# views.mk - hand-off views and their checks
# ===========================================================================

VIEWS           ?= build/views

# The routed layout and the files of the build. Each can be pointed at
# another copy of the same layout, which make then takes as given.
VIEWS_DEF       ?= $(FINAL_DEF)
VIEWS_GDS_IN    ?= $(FINAL_GDS)
VIEWS_SCAN_IN   ?= $(SCAN_NETLIST)

# Parasitics are sign-off's own extraction of the same layout, so that the
# chip times the block on the figures that sign-off judged.
VIEWS_SPEF_DIR  ?= $(SIGNOFF_OUT)/parasitics
VIEWS_SPEF_DEF  ?= $(SIGNOFF_OUT)/layout/final.def

# Target that writes the Liberty views into $(VIEWS), and the files it writes
VIEWS_LIBERTY   ?= liberty
VIEWS_LIBS      ?= $(VIEWS)/$(TOP)_*.lib

VIEWS_MODES     := func shift
VIEWS_CORNERS   := slow fast
CORNER_slow     := slow_1p08V_125C
CORNER_fast     := fast_1p32V_m40C
LIBS_slow        = $(SLOW_LIBS)
LIBS_fast        = $(FAST_LIBS)

VIEWS_LOGS      := $(VIEWS)/logs
VIEWS_SPEFS     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(CORNER_$(corner)).spef)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/handoff_$(mode).sdc)
VIEW_FILES      := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
                   $(VIEWS)/$(TOP).scan.v $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views views-check views-check-selftest handoff-sdc-check handoff-sdc-check-selftest

views: $(VIEW_FILES) $(VIEWS_LIBERTY)
	@ls -l $(VIEW_FILES) $(VIEWS_LIBS)

$(VIEWS_LOGS):
	mkdir -p $@

# Settings that every view depends on, rewritten only when they change
VIEWS_VARS      := TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS VIEWS_DEF VIEWS_SPEF_DIR
VIEWS_SETTINGS  := $(VIEWS)/settings.txt

$(VIEWS_SETTINGS): FORCE | $(VIEWS_LOGS)
	@printf '%s\n' $(foreach name,$(VIEWS_VARS),'$(name)=$($(name))') > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS_IN) | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEWS_DEF) flow/views_lef.tcl $(VIEWS_SETTINGS)
	VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEF=$@ \
	    $(LAYOUT_RUN) -log $(VIEWS_LOGS)/lef.log flow/views_lef.tcl > /dev/null || \
	    { tail -3 $(VIEWS_LOGS)/lef.log; exit 1; }
	tail -1 $(VIEWS_LOGS)/lef.log

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Written without supply pins, as the timer and simulator read it
$(VIEWS)/$(TOP).v: $(VIEWS_DEF) flow/views_netlist.tcl $(VIEWS_SETTINGS)
	VIEWS_DEF=$(VIEWS_DEF) VIEWS_NETLIST=$@ \
	    $(LAYOUT_RUN) -log $(VIEWS_LOGS)/netlist.log flow/views_netlist.tcl > /dev/null || \
	    { tail -3 $(VIEWS_LOGS)/netlist.log; exit 1; }
	tail -1 $(VIEWS_LOGS)/netlist.log

$(VIEWS)/$(TOP).scan.v: $(VIEWS_SCAN_IN) | $(VIEWS_LOGS)
	cp $< $@

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Sign-off copies the layout that it extracted, so an equal copy proves
# that the parasitics belong to this layout.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_DEF) | $(VIEWS_LOGS)
	@cmp -s $(VIEWS_DEF) $(VIEWS_SPEF_DEF) || { \
	    echo "$<: extracted from $(VIEWS_SPEF_DEF), which is not $(VIEWS_DEF); run sign-off on this layout"; \
	    exit 1; }
	cp $< $@

$(VIEWS_SPEF_DIR)/%.spef:
	@echo "$@ is missing: run sign-off on this layout first"; exit 1

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------

# The flow's constraints take their port reference from sign-off's
# at_mean_arrival, the register nearest the mean clock arrival. Each mode
# and corner is timed in a session of its own, as sign-off does, and the
# registers picked there are written into the hand-off SDC, which then
# stands alone.
# $(1): flow or handoff, $(2): mode, $(3): corner
define timing_rule
$(VIEWS)/timing/$(1)-$(2)-$(3).rpt: $(if $(filter flow,$(1)),constraints/$(2).sdc,$(VIEWS)/handoff_$(2).sdc) \
        $(VIEWS_DEF) $(VIEWS)/$(TOP)_$(CORNER_$(3)).spef flow/views_timing.tcl $(VIEWS_SETTINGS)
	@mkdir -p $$(@D)
	MODE=$(2) CORNER=$(3) VIEWS_DEF=$(VIEWS_DEF) TIMING_LIBS="$(LIBS_$(3))" \
	TIMING_SPEF=$(VIEWS)/$(TOP)_$(CORNER_$(3)).spef TIMING_SDC=$$< TIMING_REPORT=$$@ \
	    $(VIEW_RUN) -log $(VIEWS_LOGS)/timing_$(1)_$(2)_$(3).log flow/views_timing.tcl > /dev/null || \
	    { tail -3 $(VIEWS_LOGS)/timing_$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach sdc,flow handoff,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
    $(eval $(call timing_rule,$(sdc),$(mode),$(corner))))))

$(VIEWS)/handoff_%.sdc: constraints/%.sdc $(VIEWS)/timing/flow-%-slow.rpt \
                        $(VIEWS)/timing/flow-%-fast.rpt flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --sdc $< --slow $(word 2,$^) --fast $(word 3,$^) --output $@

# Worst setup and hold slack, of the design and through each port, must
# match within 1 ps in every mode and corner.
HANDOFF_REPORTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                       $(VIEWS)/timing/flow-$(mode)-$(corner).rpt $(VIEWS)/timing/handoff-$(mode)-$(corner).rpt))

handoff-sdc-check: $(HANDOFF_REPORTS) flow/handoff_sdc_check.py
	status=0; python3 flow/handoff_sdc_check.py $(HANDOFF_REPORTS) > $(VIEWS)/handoff_sdc_check.rpt || status=1; \
	    cat $(VIEWS)/handoff_sdc_check.rpt; exit $$status

# A copy of the functional hand-off SDC whose slow-corner Ethernet
# reference is an SRAM clock pin, which the tree clocks about 0.3 ns early,
# must fail the check.
HANDOFF_SELFTEST := $(VIEWS)/selftest/handoff

handoff-sdc-check-selftest: $(VIEWS)/handoff_func.sdc $(VIEWS)/timing/flow-func-slow.rpt \
                            $(VIEWS)/$(TOP)_$(CORNER_slow).spef flow/handoff_sdc_check.py | $(VIEWS_LOGS)
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	sed '0,/^    slow {.*}$$/s//    slow {u_txctx0.u_macro\/A_CLK}/' $(VIEWS)/handoff_func.sdc \
	    > $(HANDOFF_SELFTEST)/handoff_func.sdc
	if cmp -s $(VIEWS)/handoff_func.sdc $(HANDOFF_SELFTEST)/handoff_func.sdc; then \
	    echo "no slow-corner reference found in $(VIEWS)/handoff_func.sdc"; exit 1; fi
	MODE=func CORNER=slow VIEWS_DEF=$(VIEWS_DEF) TIMING_LIBS="$(LIBS_slow)" \
	TIMING_SPEF=$(VIEWS)/$(TOP)_$(CORNER_slow).spef TIMING_SDC=$(HANDOFF_SELFTEST)/handoff_func.sdc \
	TIMING_REPORT=$(HANDOFF_SELFTEST)/handoff-func-slow.rpt \
	    $(VIEW_RUN) -log $(VIEWS_LOGS)/timing_selftest.log flow/views_timing.tcl > /dev/null
	if python3 flow/handoff_sdc_check.py $(VIEWS)/timing/flow-func-slow.rpt \
	    $(HANDOFF_SELFTEST)/handoff-func-slow.rpt > $(HANDOFF_SELFTEST)/check.rpt; then \
	    cat $(HANDOFF_SELFTEST)/check.rpt; \
	    echo "hand-off SDC check passed a reference moved to an SRAM clock pin"; exit 1; fi
	grep FAIL $(HANDOFF_SELFTEST)/check.rpt
	@echo "selftest passed: the hand-off SDC check failed on the moved reference"

# ---------------------------------------------------------------------------
# Views against one another
# ---------------------------------------------------------------------------

# Each view is read by the tool that the chip will read it with: LEF,
# netlists and SPEF by OpenROAD, Liberty by OpenSTA and GDS by KLayout. A
# reader that fails leaves no report, which the comparison counts as a
# failure.
VIEWS_CHECK     ?= $(VIEWS)/check
VIEWS_CHECK_LEF ?= $(VIEWS)/$(TOP).lef

views-check: $(VIEW_FILES) $(VIEWS_LIBERTY) flow/views_read.tcl flow/views_liberty.tcl \
             flow/views_gds.py flow/views_check.py | $(VIEWS_LOGS)
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	-READ_LEF=$(VIEWS_CHECK_LEF) READ_NETLIST=$(VIEWS)/$(TOP).v READ_LIBS="$(SLOW_LIBS)" \
	READ_SPEF=$(VIEWS)/$(TOP)_$(CORNER_slow).spef READ_REPORT=$(VIEWS_CHECK)/final.txt \
	    $(VIEW_RUN) -log $(VIEWS_CHECK)/final.log flow/views_read.tcl > /dev/null
	-READ_LEF= READ_NETLIST=$(VIEWS)/$(TOP).v READ_LIBS="$(FAST_LIBS)" \
	READ_SPEF=$(VIEWS)/$(TOP)_$(CORNER_fast).spef READ_REPORT=$(VIEWS_CHECK)/fast.txt \
	    $(VIEW_RUN) -log $(VIEWS_CHECK)/fast.log flow/views_read.tcl > /dev/null
	-READ_LEF= READ_NETLIST=$(VIEWS)/$(TOP).scan.v READ_LIBS="$(SLOW_LIBS)" READ_SPEF= \
	READ_REPORT=$(VIEWS_CHECK)/scan.txt \
	    $(VIEW_RUN) -log $(VIEWS_CHECK)/scan.log flow/views_read.tcl > /dev/null
	-READ_LIBS="$$(ls $(VIEWS_LIBS))" READ_REPORT=$(VIEWS_CHECK)/liberty.txt \
	    sta -no_init -no_splash -exit flow/views_liberty.tcl > $(VIEWS_CHECK)/liberty.log 2>&1
	-LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r flow/views_gds.py \
	    -rd gds=$(VIEWS)/$(TOP).gds -rd report=$(VIEWS_CHECK)/gds.txt > $(VIEWS_CHECK)/gds.log 2>&1
	status=0; python3 flow/views_check.py --final $(VIEWS_CHECK)/final.txt --fast $(VIEWS_CHECK)/fast.txt \
	    --scan $(VIEWS_CHECK)/scan.txt --liberty $(VIEWS_CHECK)/liberty.txt --gds $(VIEWS_CHECK)/gds.txt \
	    > $(VIEWS_CHECK)/views_check.rpt || status=1; \
	    cat $(VIEWS_CHECK)/views_check.rpt; exit $$status

# A copy of the LEF with s_axis_tvalid renamed must fail the check.
VIEWS_SELFTEST  := $(VIEWS)/selftest/views

views-check-selftest: $(VIEW_FILES) $(VIEWS_LIBERTY)
	rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	sed 's/\<s_axis_tvalid\>/s_axis_tvalid_renamed/' $(VIEWS)/$(TOP).lef > $(VIEWS_SELFTEST)/$(TOP).lef
	if cmp -s $(VIEWS)/$(TOP).lef $(VIEWS_SELFTEST)/$(TOP).lef; then \
	    echo "no pin s_axis_tvalid in $(VIEWS)/$(TOP).lef"; exit 1; fi
	if $(MAKE) --no-print-directory views-check VIEWS_CHECK_LEF=$(VIEWS_SELFTEST)/$(TOP).lef \
	    VIEWS_CHECK=$(VIEWS_SELFTEST)/check > $(VIEWS_SELFTEST)/make.log 2>&1; then \
	    echo "views check passed a LEF with s_axis_tvalid renamed"; exit 1; fi
	grep "missing: s_axis_tvalid_renamed" $(VIEWS_SELFTEST)/check/views_check.rpt
	@echo "selftest passed: the views check failed on the renamed pin"
