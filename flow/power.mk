# ===========================================================================
# power.mk - register groups by load enable, with measured duty
# ===========================================================================

# The synthesis netlist is not rebuilt here: run make synth first, or point
# the two variables at a kept run.
REGISTER_TABLE_DIR    ?= build/power
REGISTER_GATE_NETLIST ?= $(SYNTH_NETLIST)
REGISTER_UNIT_REPORT  ?= $(BUILD)/synth/units.rpt
# The gaps run holds 20 us without frames after power-on, with the carriers
# up, which the workload run does not.
REGISTER_IDLE_TEST    ?= gaps
# Enable whose lines the selftest takes out of the monitor
REGISTER_SELFTEST_PROBE ?= 17

REGISTER_ELABORATION   = $(REGISTER_TABLE_DIR)/elaboration
REGISTER_SELFTEST      = $(REGISTER_TABLE_DIR)/selftest

.PHONY: register-table register-table-selftest

# $(1): run folder, $(2): monitor, $(3): test
define register_run
	printf '%s\n' $(SIM_MODELS) $(REGISTER_ELABORATION)/register_netlist.v $(2) \
	    +incdir+tb tb/lag_tb_pkg.sv tb/lag_tb.sv +test=$(3) +period_ns=8.333 > $(1)/$(3).f
	status=0; $(call run_simulation,lag_tb,$(1)/$(3).f,$(1)/$(3).log) || status=$$?; \
	    echo "$(3): simulator exit $$status, $$(grep -c '^BENCH PASS' $(1)/$(3).log) BENCH PASS"
endef

# $(1): run folder
define register_check
	python3 flow/register_table.py --groups $(REGISTER_ELABORATION)/register_groups.json \
	    --netlist $(REGISTER_GATE_NETLIST) $(if $(wildcard $(REGISTER_UNIT_REPORT)),--units $(REGISTER_UNIT_REPORT)) \
	    --workload $(1)/workload.log --idle $(1)/$(REGISTER_IDLE_TEST).log --idle-test $(REGISTER_IDLE_TEST) \
	    --tsv $(1)/register_table.tsv --rst $(1)/register_table.rst
endef

register-table: design.json flow/register_monitor.py flow/register_table.py
	@test -f $(REGISTER_GATE_NETLIST) || { echo "no netlist $(REGISTER_GATE_NETLIST): run make synth"; exit 1; }
	rm -rf $(REGISTER_ELABORATION) && mkdir -p $(REGISTER_ELABORATION)
	REGISTER_TOP=$(TOP) REGISTER_FILES="$(RTL_FILES)" REGISTER_LIBS="$(SLOW_LIBS)" \
	REGISTER_OUT=$(REGISTER_ELABORATION) \
	    yosys -q -l $(REGISTER_ELABORATION)/yosys.log -y flow/register_monitor.py > /dev/null
	$(call register_run,$(REGISTER_TABLE_DIR),$(REGISTER_ELABORATION)/register_monitor.sv,workload)
	$(call register_run,$(REGISTER_TABLE_DIR),$(REGISTER_ELABORATION)/register_monitor.sv,$(REGISTER_IDLE_TEST))
	$(call register_check,$(REGISTER_TABLE_DIR))

# A monitor without the counts of one enable must fail the table.
register-table-selftest: register-table
	rm -rf $(REGISTER_SELFTEST) && mkdir -p $(REGISTER_SELFTEST)
	sed '/\[$(REGISTER_SELFTEST_PROBE)\]/d' $(REGISTER_ELABORATION)/register_monitor.sv \
	    > $(REGISTER_SELFTEST)/register_monitor.sv
	if cmp -s $(REGISTER_ELABORATION)/register_monitor.sv $(REGISTER_SELFTEST)/register_monitor.sv; then \
	    echo "no lines of enable $(REGISTER_SELFTEST_PROBE) in the monitor"; exit 1; fi
	$(call register_run,$(REGISTER_SELFTEST),$(REGISTER_SELFTEST)/register_monitor.sv,workload)
	cp $(REGISTER_TABLE_DIR)/$(REGISTER_IDLE_TEST).log $(REGISTER_SELFTEST)/
	if $(call register_check,$(REGISTER_SELFTEST)) > $(REGISTER_SELFTEST)/table.log 2>&1; then \
	    echo "table passed a monitor without enable $(REGISTER_SELFTEST_PROBE)"; exit 1; fi
	grep "^ERROR" $(REGISTER_SELFTEST)/table.log
	@echo "selftest passed: the table failed on the monitor without enable $(REGISTER_SELFTEST_PROBE)"
