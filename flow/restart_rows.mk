# ===========================================================================
# restart_rows.mk - the restart runs of the extra bench
# ===========================================================================

# Sign-off's bench check runs the twelve runs of design.json only. The runs
# of the restart hold (design review rows 19, 20 and 24, three restarts and
# old segments) stand in the configuration's extra bench, and run here with
# the same bench check, from a design description that holds them alone.
RESTART_ROWS_DIR := build/restart_rows

.PHONY: restart-rows

restart-rows: design.json signoff/lag.toml flow/bench_design.py
	rm -rf $(RESTART_ROWS_DIR) && mkdir -p $(RESTART_ROWS_DIR)
	python3 flow/bench_design.py --design design.json --config signoff/lag.toml \
	    > $(RESTART_ROWS_DIR)/design.json
	printf '%s\n' \
	    "# ===========================================================================" \
	    "# restart_rows.toml - restart runs of the extra bench" \
	    "# ===========================================================================" \
	    "" \
	    'include = "signoff/lag.limits.toml"' \
	    'design  = "$(RESTART_ROWS_DIR)/design.json"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_2P_512x32_c2_bm_bist"' > $(RESTART_ROWS_DIR)/restart_rows.toml
	signoff run $(RESTART_ROWS_DIR)/restart_rows.toml --only design,bench -j 5 --out $(RESTART_ROWS_DIR)/run
