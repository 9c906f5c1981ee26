# ===========================================================================
# spares.mk - spare cell count and reach of a layout
# ===========================================================================

# The layout is not rebuilt here: run make final first, or point SPARE_DEF
# at another DEF with spares, such as the one of global placement.
SPARE_DEF            ?= $(FINAL_DEF)
SPARE_STAGE          ?= $(notdir $(patsubst %/,%,$(dir $(SPARE_DEF))))
SPARE_REPORT         ?= $(BUILD)/spares/$(SPARE_STAGE).rpt
SPARE_LEFS            = $(SC_LEF) $(MACRO_LEFS)

.PHONY: check-spares check-spares-selftest spare-picture

check-spares:
	@test -f $(SPARE_DEF) || { echo "no DEF $(SPARE_DEF): run make final, or set SPARE_DEF"; exit 1; }
	mkdir -p $(dir $(SPARE_REPORT))
	status=0; python3 flow/spare_check.py $(SPARE_TABLE) $(SPARE_DEF) $(SPARE_LEFS) \
	    > $(SPARE_REPORT) || status=$$?; \
	    cat $(SPARE_REPORT); exit $$status

# A copy of the DEF without the flop spares within their reach of the cell
# nearest the centre, and without one inverter spare, must fail the check
# on the reach of the one and the count of the other. The check ends with
# status 1 on an error too, so its own result line is required.
SPARE_SELFTEST       := $(SCRATCH)/spares-selftest
SPARE_SELFTEST_REACH ?= flop
SPARE_SELFTEST_COUNT ?= inverter

check-spares-selftest:
	@test -f $(SPARE_DEF) || { echo "no DEF $(SPARE_DEF): run make final, or set SPARE_DEF"; exit 1; }
	rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	python3 tests/cases/spare_remove.py $(SPARE_TABLE) $(SPARE_DEF) $(SPARE_SELFTEST)/removed.def \
	    $(SPARE_LEFS) --reach $(SPARE_SELFTEST_REACH) --count $(SPARE_SELFTEST_COUNT)
	if python3 flow/spare_check.py $(SPARE_TABLE) $(SPARE_SELFTEST)/removed.def $(SPARE_LEFS) \
	    > $(SPARE_SELFTEST)/check.rpt 2> $(SPARE_SELFTEST)/check.err; then \
	    echo "check passed a DEF without spares near the centre"; exit 1; fi
	grep -q "^SPARE CHECK FAIL$$" $(SPARE_SELFTEST)/check.rpt || \
	    { cat $(SPARE_SELFTEST)/check.err; echo "check ended without its result"; exit 1; }
	grep "^FAIL $(SPARE_SELFTEST_REACH): .*reach [0-9.]* um over" $(SPARE_SELFTEST)/check.rpt
	grep "^FAIL $(SPARE_SELFTEST_COUNT): [0-9]* of [0-9]* placed" $(SPARE_SELFTEST)/check.rpt
	@echo "selftest passed: the check failed on reach and count of the DEF copy"

# Picture of the macros and spare clusters alone, for the documents
SPARE_PICTURE_DEF    := $(BUILD)/spares/spares.def

spare-picture: flow/spare_def.py flow/image.tcl
	@test -f $(SPARE_DEF) || { echo "no DEF $(SPARE_DEF): run make final, or set SPARE_DEF"; exit 1; }
	mkdir -p $(dir $(SPARE_PICTURE_DEF))
	python3 flow/spare_def.py $(SPARE_DEF) > $(SPARE_PICTURE_DEF)
	STAGE_DEF=$(SPARE_PICTURE_DEF) IMAGE=doc/layout_spares.png IMAGE_WIDTH=800 \
	    $(VIEW_RUN) -log $(BUILD)/spares/picture.log flow/image.tcl > /dev/null
