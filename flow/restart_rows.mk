# ===========================================================================
# restart_rows.mk - the extra bench with the bench check
# ===========================================================================

# Sign-off's bench check runs the twelve runs of design.json only. The
# runs of the configuration's extra bench run here with the same bench
# check, twelve at a time side by side, from design descriptions that hold
# them alone.
RESTART_ROWS_DIR := build/restart_rows

.PHONY: restart-rows restart-rows-group

restart-rows: design.json signoff/lag.toml flow/bench_design.py
	rm -rf $(RESTART_ROWS_DIR) && mkdir -p $(RESTART_ROWS_DIR)
	groups=$$(python3 flow/bench_design.py --design design.json --config signoff/lag.toml --groups) || exit 1; \
	pids=""; group=0; while [ $$group -lt $$groups ]; do \
	    $(MAKE) --no-print-directory restart-rows-group GROUP=$$group > $(RESTART_ROWS_DIR)/group$$group.log 2>&1 & \
	    pids="$$pids $$!"; group=$$((group + 1)); \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(RESTART_ROWS_DIR)/group*.log; exit $$status

restart-rows-group:
	mkdir -p $(RESTART_ROWS_DIR)/$(GROUP)
	python3 flow/bench_design.py --design design.json --config signoff/lag.toml --group $(GROUP) \
	    > $(RESTART_ROWS_DIR)/$(GROUP)/design.json
	printf '%s\n' \
	    "# ===========================================================================" \
	    "# restart_rows.toml - restart runs of the extra bench" \
	    "# ===========================================================================" \
	    "" \
	    'include = "signoff/lag.limits.toml"' \
	    'design  = "$(RESTART_ROWS_DIR)/$(GROUP)/design.json"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_2P_512x32_c2_bm_bist"' > $(RESTART_ROWS_DIR)/$(GROUP)/restart_rows.toml
	signoff run $(RESTART_ROWS_DIR)/$(GROUP)/restart_rows.toml --only design,bench -j 5 \
	    --out $(RESTART_ROWS_DIR)/$(GROUP)/run
