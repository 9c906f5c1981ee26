# ===========================================================================
# floor_table.mk - floor of TIMEOUT's use checked at every MIN_CODE
# ===========================================================================

# The bench tb/floor_table_tb.sv walks all 256 entries of the table in
# rtl/lag_timeout_floor.v and compares each with the formula of the
# specification, section 4.5, which it computes itself.

FLOOR_DIR       ?= build/floor
FLOOR_RTL       ?= rtl/lag_timeout_floor.v
FLOOR_SELFTEST  := $(FLOOR_DIR)/selftest
# The selftest's copy raises one entry by a cycle: MIN_CODE 3, which the
# restart_floor run of the testbench does not read.
FLOOR_BROKEN    := 3

.PHONY: floor-table floor-table-selftest

floor-table:
	mkdir -p $(FLOOR_DIR)
	printf '%s\n' $(FLOOR_RTL) tb/floor_table_tb.sv > $(FLOOR_DIR)/files.f
	status=0; $(call run_simulation,floor_table_tb,$(FLOOR_DIR)/files.f,$(FLOOR_DIR)/sim.log) || status=$$?; \
	    grep -E "^(ERROR|floor table|FLOOR TABLE)" $(FLOOR_DIR)/sim.log; \
	    test $$status -eq 0 && grep -q "^FLOOR TABLE PASS" $(FLOOR_DIR)/sim.log || \
	    { tail -n 4 $(FLOOR_DIR)/sim.log; exit 1; }

floor-table-selftest:
	rm -rf $(FLOOR_SELFTEST) && mkdir -p $(FLOOR_SELFTEST)
	sed 's/assign floor_table\[code\] = floor_of(code);/assign floor_table[code] = floor_of(code) + ((code == $(FLOOR_BROKEN)) ? 16'"'"'d1 : 16'"'"'d0);/' \
	    $(FLOOR_RTL) > $(FLOOR_SELFTEST)/lag_timeout_floor.v
	if cmp -s $(FLOOR_RTL) $(FLOOR_SELFTEST)/lag_timeout_floor.v; then \
	    echo "no table assignment found in $(FLOOR_RTL)"; exit 1; fi
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floor-table \
	    FLOOR_RTL=$(FLOOR_SELFTEST)/lag_timeout_floor.v FLOOR_DIR=$(FLOOR_SELFTEST)/run \
	    > $(FLOOR_SELFTEST)/make.log 2>&1; then \
	    echo "floor table check passed a copy with the entry of MIN_CODE $(FLOOR_BROKEN) changed"; exit 1; fi
	grep -E "^(ERROR|FLOOR TABLE FAIL)" $(FLOOR_SELFTEST)/run/sim.log
	@echo "selftest passed: the floor table check failed on the changed copy"
