# ===========================================================================
# clocks.mk - clock arrival tables and their check
# ===========================================================================

# The tables are read from the reports of make check-clocks, which are not
# rebuilt here: run make check-clocks on the routed layout first, or point
# CLOCK_REPORT_DIR at a kept run.
CLOCK_REPORT_DIR    ?= $(BUILD)/clocks
CLOCK_TABLE_OUT     ?= $(BUILD)/clock_table
CLOCK_TABLE         := doc/clocks.inc
CLOCK_TOLERANCE     ?= 0.01
CLOCK_TABLE_SCRIPT  := flow/clock_table.py
CLOCK_TABLE_RUN      = python3 $(CLOCK_TABLE_SCRIPT) --tolerance $(CLOCK_TOLERANCE)

.PHONY: clock-table clock-table-update clock-table-selftest

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Every row and column must match the committed tables, and each figure
# within CLOCK_TOLERANCE ns.
clock-table: $(CLOCK_TABLE_SCRIPT)
	mkdir -p $(CLOCK_TABLE_OUT)
	rm -f $(CLOCK_TABLE_OUT)/clocks.inc
	$(CLOCK_TABLE_RUN) --reports $(CLOCK_REPORT_DIR) --output $(CLOCK_TABLE_OUT)/clocks.inc \
	    --committed $(CLOCK_TABLE)

# The committed tables are replaced only when all four reports are complete
# and every line of them parses.
clock-table-update: $(CLOCK_TABLE_SCRIPT)
	mkdir -p $(CLOCK_TABLE_OUT)
	rm -f $(CLOCK_TABLE_OUT)/clocks.inc
	$(CLOCK_TABLE_RUN) --reports $(CLOCK_REPORT_DIR) --output $(CLOCK_TABLE_OUT)/clocks.inc
	cp $(CLOCK_TABLE_OUT)/clocks.inc $(CLOCK_TABLE)

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# Two copies of the reports must fail against the committed tables: one with
# the latest clk_core register of func-slow 0.1 ns later, and one without the
# SRAM lines of func-fast.
CLOCK_SELFTEST      := $(CLOCK_TABLE_OUT)/selftest
CLOCK_TABLE_RUNS    := func-slow func-fast shift-slow shift-fast

clock-table-selftest: $(CLOCK_TABLE_SCRIPT) $(CLOCK_TABLE)
	@for run in $(CLOCK_TABLE_RUNS); do \
	    test -f $(CLOCK_REPORT_DIR)/$$run.rpt || { echo "clock table: missing $(CLOCK_REPORT_DIR)/$$run.rpt"; exit 1; }; done
	rm -rf $(CLOCK_SELFTEST)
	mkdir -p $(CLOCK_SELFTEST)/moved $(CLOCK_SELFTEST)/no_sram
	for run in $(CLOCK_TABLE_RUNS); do \
	    cp $(CLOCK_REPORT_DIR)/$$run.rpt $(CLOCK_SELFTEST)/moved/; \
	    cp $(CLOCK_REPORT_DIR)/$$run.rpt $(CLOCK_SELFTEST)/no_sram/; \
	done

	awk '$$1 == "core" && NF == 5 { $$5 = sprintf("%.3f", $$5 + 0.1) } { print }' \
	    $(CLOCK_REPORT_DIR)/func-slow.rpt > $(CLOCK_SELFTEST)/moved/func-slow.rpt
	! cmp -s $(CLOCK_REPORT_DIR)/func-slow.rpt $(CLOCK_SELFTEST)/moved/func-slow.rpt
	if $(CLOCK_TABLE_RUN) --reports $(CLOCK_SELFTEST)/moved --output $(CLOCK_SELFTEST)/moved/clocks.inc \
	    --committed $(CLOCK_TABLE) > $(CLOCK_SELFTEST)/moved/check.log 2>&1; then \
	    echo "clock table passed a clk_core arrival moved by 0.1 ns"; exit 1; fi
	grep "^FAIL func, slow: clk_core regs min to max was" $(CLOCK_SELFTEST)/moved/check.log

	grep -v "^SRAM " $(CLOCK_REPORT_DIR)/func-fast.rpt > $(CLOCK_SELFTEST)/no_sram/func-fast.rpt
	if $(CLOCK_TABLE_RUN) --reports $(CLOCK_SELFTEST)/no_sram --output $(CLOCK_SELFTEST)/no_sram/clocks.inc \
	    --committed $(CLOCK_TABLE) > $(CLOCK_SELFTEST)/no_sram/check.log 2>&1; then \
	    echo "clock table passed a report without SRAM lines"; exit 1; fi
	grep "func-fast.rpt: holds no SRAM lines" $(CLOCK_SELFTEST)/no_sram/check.log
	test ! -f $(CLOCK_SELFTEST)/no_sram/clocks.inc
	@echo "selftest passed: the clock table failed on the moved arrival and on the missing SRAM lines"
