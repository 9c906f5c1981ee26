# ===========================================================================
# gate_runs.mk - extra bench on the routed netlist, single runs on the RTL
# ===========================================================================

# Sign-off's gate-level check runs the twelve runs of design.json only. The
# runs of the extra bench run here on the routed netlist, with the cell
# models and no delays, and any run without BENCH PASS fails.
GATE_DIR         := $(BUILD)/gate_runs
GATE_NETLIST     ?= $(BUILD)/final/$(TOP).v
GATE_CONFIG      ?= signoff/lag.toml
GATE_RUN_NAMES    = $(shell python3 -c 'import tomllib; print(" ".join(",".join(entry.split()) for entry in tomllib.load(open("$(GATE_CONFIG)", "rb"))["extra_bench"][0]["plusargs"]))')

.PHONY: gate-runs bench-run

$(BUILD)/final/$(TOP).v: $(FINAL_DEF) flow/views_netlist.tcl | $(LOGS)
	VIEWS_DEF=$(FINAL_DEF) VIEWS_NETLIST=$@ \
	    $(LAYOUT_RUN) -log $(LOGS)/final_netlist.log flow/views_netlist.tcl > /dev/null

gate-runs: $(GATE_NETLIST) $(GATE_CONFIG)
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	printf '%s\n' $(SIM_MODELS) $(GATE_NETLIST) +incdir+tb tb/lag_tb_pkg.sv tb/lag_tb.sv > $(GATE_DIR)/files.f
	status=0; for run in $(GATE_RUN_NAMES); do \
	    name=$$(echo $$run | tr -d '+' | tr '=,' '__'); \
	    { cat $(GATE_DIR)/files.f; echo $$run | tr ',' '\n'; echo +period_ns=8.333; } > $(GATE_DIR)/$$name.f; \
	    result=0; $(call run_simulation,lag_tb,$(GATE_DIR)/$$name.f,$(GATE_DIR)/$$name.log) || result=$$?; \
	    if test $$result -eq 0 && grep -q "^BENCH PASS" $(GATE_DIR)/$$name.log; then \
	        echo "PASS $$run"; else echo "FAIL $$run (exit $$result)"; tail -n 3 $(GATE_DIR)/$$name.log; status=1; fi; \
	done; exit $$status

# One run of the testbench on the RTL, such as a run of tb/pending that is
# in neither bench: make bench-run TEST=code_zero_override
BENCH_RUN_DIR    := $(BUILD)/bench_run

bench-run:
	@test -n "$(TEST)" || { echo "name the run: make bench-run TEST=name"; exit 1; }
	mkdir -p $(BENCH_RUN_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) +incdir+tb tb/lag_tb_pkg.sv tb/lag_tb.sv \
	    +test=$(TEST) +period_ns=8.333 > $(BENCH_RUN_DIR)/$(TEST).f
	result=0; $(call run_simulation,lag_tb,$(BENCH_RUN_DIR)/$(TEST).f,$(BENCH_RUN_DIR)/$(TEST).log) || result=$$?; \
	    grep "^ERROR" $(BENCH_RUN_DIR)/$(TEST).log | head -n 20; tail -n 1 $(BENCH_RUN_DIR)/$(TEST).log; \
	    test $$result -eq 0 && grep -q "^BENCH PASS" $(BENCH_RUN_DIR)/$(TEST).log
