# ===========================================================================
# cells.mk - cells added and removed by each stage, by class
# ===========================================================================

# The layouts are not rebuilt here: run make final first, or point the
# three variables at a kept run.
CELLS_FLOORPLAN_DB ?= $(FLOORPLAN_DB)
CELLS_PLACED_DB    ?= $(PLACED_DB)
CELLS_FINAL_DB     ?= $(FINAL_DB)
CELLS_DIR          ?= $(BUILD)/cells

.PHONY: cell-classes

# A session holds one database, so each stage has its own. It writes the
# list of its cells, against which the next stage is compared.
# $(1): stage, $(2): database, $(3): cell list of the stage before
define cells_run
	CELLS_STAGE=$(1) STAGE_IN=$(2) CELLS_REFERENCE=$(3) STAGE_DIR=$(CELLS_DIR) \
	    $(LAYOUT_RUN) -log $(CELLS_DIR)/$(1).log flow/cell_classes.tcl > /dev/null || \
	    { grep -h "^Error" $(CELLS_DIR)/$(1).log; exit 1; }
endef

cell-classes: flow/cell_classes.tcl flow/common.tcl
	rm -rf $(CELLS_DIR) && mkdir -p $(CELLS_DIR)
	$(call cells_run,floorplan,$(CELLS_FLOORPLAN_DB))
	$(call cells_run,place,$(CELLS_PLACED_DB),$(CELLS_DIR)/floorplan.cells)
	$(call cells_run,final,$(CELLS_FINAL_DB),$(CELLS_DIR)/place.cells)
	cat $(CELLS_DIR)/floorplan.rpt $(CELLS_DIR)/place.rpt $(CELLS_DIR)/final.rpt > $(CELLS_DIR)/cells.rpt
	cat $(CELLS_DIR)/cells.rpt
