# ===========================================================================
# liberty.mk - Liberty views and their check
# ===========================================================================

# The views are written from the final layout and the sign-off's
# parasitics; both can be pointed at another run.
LIBERTY_DEF       ?= $(FINAL_DEF)
LIBERTY_SPEF_DIR  ?= $(SIGNOFF_OUT)/parasitics
LIBERTY_WORK      ?= build/liberty
LIBERTY_THREADS   ?= 2
LIBERTY_OUT       ?= build/views
LIBERTY_COMMITTED ?= views

LIBERTY_MODES     := func shift
LIBERTY_CORNERS   := slow fast
corner_name_slow  := slow_1p08V_125C
corner_name_fast  := fast_1p32V_m40C

LIBERTY_RUN        = $(LAYOUT_RUN)
LIBERTY_LOGS       = $(LIBERTY_WORK)/logs

view_file          = $(LIBERTY_OUT)/$(TOP)_$(1)_$(corner_name_$(2)).lib
liberty_spef       = $(LIBERTY_SPEF_DIR)/$(corner_name_$(1)).spef

LIBERTY_VIEWS     := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS), \
                         $(call view_file,$(mode),$(corner))))
LIBERTY_FLATS     := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS), \
                         $(LIBERTY_WORK)/flat_$(mode)_$(corner)/figures.tsv))

.PHONY: liberty liberty-update liberty-check liberty-check-selftest

# Settings that every view and figure depends on, rewritten only when
# they change
LIBERTY_SETTINGS  := $(LIBERTY_WORK)/settings.txt
LIBERTY_VARS      := TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS LIBERTY_DEF LIBERTY_SPEF_DIR

$(LIBERTY_SETTINGS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(LIBERTY_VARS),'$(name)=$($(name))') > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Parasitics older than the layout belong to another run.
define liberty_inputs
	@! test $(LIBERTY_DEF) -nt $(call liberty_spef,$(1)) || \
	    { echo "$(call liberty_spef,$(1)) is older than $(LIBERTY_DEF): run the sign-off again"; exit 1; }
	@mkdir -p $(LIBERTY_LOGS)
endef

# $(1): mode, $(2): corner
define liberty_rules
$(call view_file,$(1),$(2)): private THREADS = $(LIBERTY_THREADS)
$(call view_file,$(1),$(2)): $(LIBERTY_DEF) $(call liberty_spef,$(2)) constraints/$(1).sdc \
                             flow/liberty_write.tcl flow/one_corner.tcl $(LIBERTY_SETTINGS)
	$(call liberty_inputs,$(2))
	mkdir -p $(LIBERTY_OUT)
	MODE=$(1) CORNER=$(2) VIEW=$$@ WORK_DIR=$(LIBERTY_WORK)/write_$(1)_$(2) \
	LIBERTY_DEF=$(LIBERTY_DEF) LIBERTY_SPEF=$(call liberty_spef,$(2)) \
	    $$(LIBERTY_RUN) -log $(LIBERTY_LOGS)/write_$(1)_$(2).log flow/liberty_write.tcl > /dev/null

$(LIBERTY_WORK)/flat_$(1)_$(2)/figures.tsv: private THREADS = $(LIBERTY_THREADS)
$(LIBERTY_WORK)/flat_$(1)_$(2)/figures.tsv: $(LIBERTY_DEF) $(call liberty_spef,$(2)) constraints/$(1).sdc \
                                             flow/liberty_flat.tcl flow/one_corner.tcl $(LIBERTY_SETTINGS)
	$(call liberty_inputs,$(2))
	MODE=$(1) CORNER=$(2) WORK_DIR=$(LIBERTY_WORK)/flat_$(1)_$(2) \
	LIBERTY_DEF=$(LIBERTY_DEF) LIBERTY_SPEF=$(call liberty_spef,$(2)) \
	    $$(LIBERTY_RUN) -log $(LIBERTY_LOGS)/flat_$(1)_$(2).log flow/liberty_flat.tcl > /dev/null
endef

$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS), \
    $(eval $(call liberty_rules,$(mode),$(corner)))))

liberty: $(LIBERTY_VIEWS)

liberty-update: $(LIBERTY_VIEWS)
	mkdir -p $(LIBERTY_COMMITTED)
	cp $(LIBERTY_VIEWS) $(LIBERTY_COMMITTED)/

# ---------------------------------------------------------------------------
# Check against flat timing
# ---------------------------------------------------------------------------

# Each view is timed as one cell of a wrapper, with the port budgets, and
# compared port by port with flat timing of the layout at its corner.
# $(1): mode, $(2): corner, $(3): view, $(4): report, $(5): log
define liberty_check
	CORNER=$(2) VIEW=$(3) FLAT_DIR=$(LIBERTY_WORK)/flat_$(1)_$(2) REPORT=$(4) \
	    $(LIBERTY_RUN) -log $(5) flow/liberty_check.tcl > /dev/null
endef

liberty-check: private THREADS = $(LIBERTY_THREADS)
liberty-check: $(LIBERTY_VIEWS) $(LIBERTY_FLATS) flow/liberty_check.tcl
	mkdir -p $(LIBERTY_WORK)/check
	rm -f $(LIBERTY_WORK)/check/*.rpt
	status=0; for view in $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(mode)-$(corner))); do \
	    mode=$${view%-*}; corner=$${view#*-}; \
	    case $$corner in slow) name=$(corner_name_slow);; fast) name=$(corner_name_fast);; esac; \
	    report=$(LIBERTY_WORK)/check/$${mode}_$$corner.rpt; \
	    $(call liberty_check,$${mode},$${corner},$(LIBERTY_OUT)/$(TOP)_$${mode}_$$name.lib,$$report,$${report%.rpt}.log) \
	        || status=1; \
	    cat $$report || status=1; echo; \
	done; exit $$status

# A copy of the slow functional view with one clock-to-output arc 50 ps
# late must fail the check.
LIBERTY_SELFTEST  := $(LIBERTY_WORK)/selftest
SELFTEST_VIEW      = $(call view_file,func,slow)

liberty-check-selftest: private THREADS = $(LIBERTY_THREADS)
liberty-check-selftest: $(SELFTEST_VIEW) $(LIBERTY_WORK)/flat_func_slow/figures.tsv flow/liberty_check.tcl \
                        flow/liberty_shift.tcl
	rm -rf $(LIBERTY_SELFTEST) && mkdir -p $(LIBERTY_SELFTEST)
	tclsh flow/liberty_shift.tcl $(SELFTEST_VIEW) "m_axis_tdata[0]" 0.050 > $(LIBERTY_SELFTEST)/shifted.lib
	if $(call liberty_check,func,slow,$(LIBERTY_SELFTEST)/shifted.lib,$(LIBERTY_SELFTEST)/check.rpt,$(LIBERTY_SELFTEST)/check.log); then \
	    echo "Liberty check passed a view with one arc 50 ps late"; exit 1; fi
	grep "FAIL setup m_axis_tdata\[0\] " $(LIBERTY_SELFTEST)/check.rpt
	@echo "selftest passed: the Liberty check failed on the shifted arc"
