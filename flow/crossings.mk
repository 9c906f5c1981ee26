# ===========================================================================
# crossings.mk - crossing list and its check
# ===========================================================================

# The list is read from the routed DEF and the sign-off extraction of the
# same layout. Neither is rebuilt here: run make final and the sign-off
# first, or point both variables at a kept run.
CROSSING_DEF       ?= $(FINAL_DEF)
CROSSING_SPEF_DIR  ?= build/signoff/lag/parasitics
CROSSING_OUT       ?= build/crossings
CROSSING_LIST      := doc/crossings.inc
CROSSING_THREADS   ?= 2
CROSSING_TOLERANCE ?= 0.05
CROSSING_SCRIPTS   := flow/crossing_list.tcl flow/one_corner.tcl flow/crossing_list.py constraints/func.sdc

CROSSING_SPEF_slow := slow_1p08V_125C.spef
CROSSING_SPEF_fast := fast_1p32V_m40C.spef

.PHONY: crossing-list crossing-list-update crossing-list-selftest

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# One session for each corner, then the list from both. Groups, register
# counts and mechanisms must match the committed list exactly, while slack,
# skew and arrival may move by CROSSING_TOLERANCE ns.
# $(1): DEF, $(2): output folder, $(3): further arguments of the list
define crossing_run
	@for file in $(1) $(CROSSING_SPEF_DIR)/$(CROSSING_SPEF_slow) $(CROSSING_SPEF_DIR)/$(CROSSING_SPEF_fast); do \
	    test -f $$file || { echo "crossing list: missing $$file"; exit 1; }; done
	rm -rf $(2) && mkdir -p $(2)
	for run in slow:$(CROSSING_SPEF_slow) fast:$(CROSSING_SPEF_fast); do \
	    corner=$${run%%:*}; \
	    CORNER=$$corner CROSSING_DIR=$(2) CROSSING_DEF=$(1) CROSSING_SPEF=$(CROSSING_SPEF_DIR)/$${run#*:} \
	        $(LAYOUT_RUN) -log $(2)/$$corner.log flow/crossing_list.tcl > /dev/null || \
	        { echo "crossing list: the $$corner session failed, see $(2)/$$corner.log"; exit 1; }; \
	done
	status=0; python3 flow/crossing_list.py --slow $(2)/slow.tsv --fast $(2)/fast.tsv --sdc $(2)/slow.sdc \
	    --output $(2)/crossings.inc --tolerance $(CROSSING_TOLERANCE) $(3) > $(2)/check.log || status=1; \
	    cat $(2)/check.log; exit $$status
endef

crossing-list crossing-list-update crossing-list-selftest: private THREADS = $(CROSSING_THREADS)

crossing-list: $(CROSSING_SCRIPTS)
	$(call crossing_run,$(CROSSING_DEF),$(CROSSING_OUT),--committed $(CROSSING_LIST))

# The committed list is replaced only when every check of the new one passes.
crossing-list-update: $(CROSSING_SCRIPTS)
	$(call crossing_run,$(CROSSING_DEF),$(CROSSING_OUT))
	cp $(CROSSING_OUT)/crossings.inc $(CROSSING_LIST)

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# A copy of the routed DEF with one clk_car flop that captures a core
# register must fail against the committed list.
CROSSING_SELFTEST  := $(CROSSING_OUT)/selftest

crossing-list-selftest: $(CROSSING_SCRIPTS) tests/cases/extra_crossing.tcl
	@test -f $(CROSSING_DEF) || { echo "crossing list: missing $(CROSSING_DEF)"; exit 1; }
	rm -rf $(CROSSING_SELFTEST) && mkdir -p $(CROSSING_SELFTEST)
	DEF=$(CROSSING_DEF) BAD_DEF=$(CROSSING_SELFTEST)/extra.def \
	    $(LAYOUT_RUN) -log $(CROSSING_SELFTEST)/extra.log tests/cases/extra_crossing.tcl > /dev/null
	if $(MAKE) --no-print-directory crossing-list CROSSING_DEF=$(CROSSING_SELFTEST)/extra.def \
	    CROSSING_OUT=$(CROSSING_SELFTEST)/run > $(CROSSING_SELFTEST)/make.log 2>&1; then \
	    echo "crossing list passed a DEF with an unlisted crossing"; exit 1; fi
	grep "FAIL unlisted crossing: clk_core to clk_car, Launch \`\`u_reseq.rx_acquiring\`\`" \
	    $(CROSSING_SELFTEST)/run/check.log
	@echo "selftest passed: the crossing list failed on the extra crossing"
