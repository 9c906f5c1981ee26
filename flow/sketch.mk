# ===========================================================================
# sketch.mk - trial synthesis of the restart hold changes
# ===========================================================================

SKETCH          := build/sketch
SKETCH_SOURCE   := $(SKETCH)/source
SKETCH_STAMP    := $(SKETCH_SOURCE)/patched
SKETCH_PATCHES  := eco/eco2_rtl.patch eco/sketch/window_count.patch
SKETCH_SDC      := constraints/sketch.sdc
SKETCH_LOGS     := $(SKETCH)/logs
SKETCH_REPORT   := $(SKETCH)/cells.rpt

# Units synthesized alone, each with the wrappers that it instantiates
SKETCH_RESEQ    := rtl/reseq.v rtl/lag_clk_gate.v
SKETCH_REORDER  := rtl/reorder_buf.v rtl/lag_clk_gate.v
SKETCH_DEFRAMER := rtl/car_deframer.v rtl/lag_crc7.v rtl/lag_clk_gate.v
SKETCH_SCHED    := rtl/link_sched.v rtl/lag_crc7.v

.PHONY: sketch-source sketch-synth sketch-bench

$(SKETCH_LOGS):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

sketch-source: $(SKETCH_STAMP)

$(SKETCH_STAMP): $(wildcard rtl/*.v tb/*) $(SKETCH_PATCHES) | $(SKETCH_LOGS)
	rm -rf $(SKETCH_SOURCE) && mkdir -p $(SKETCH_SOURCE)
	cp -r rtl tb $(SKETCH_SOURCE)/
	for patch in $(SKETCH_PATCHES); do patch -p1 -s -d $(SKETCH_SOURCE) < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(1): run, $(2): top module, $(3): RTL files, $(4): prerequisites
define sketch_synthesis
$(SKETCH)/$(1)/$(2).v: TOP = $(2)
$(SKETCH)/$(1)/$(2).v: RTL_FILES = $(3)
$(SKETCH)/$(1)/$(2).v: FLOW_SDC = $(SKETCH_SDC)
$(SKETCH)/$(1)/$(2).v: $(4) $(SKETCH_SDC) tools/synth.tcl tools/tools.mk | $(SKETCH_LOGS)
	rm -rf $(SKETCH)/$(1) && mkdir -p $(SKETCH)/$(1)
	$$(call run_synthesis,$(SKETCH)/$(1),$(SKETCH_LOGS)/$(1).log) || { tail -n 20 $(SKETCH_LOGS)/$(1).log; exit 1; }
	test -f $$@
endef

$(eval $(call sketch_synthesis,reseq_before,reseq,$(SKETCH_RESEQ),$(SKETCH_RESEQ)))
$(eval $(call sketch_synthesis,reseq_after,reseq,$(addprefix $(SKETCH_SOURCE)/,$(SKETCH_RESEQ)),$(SKETCH_STAMP)))
$(eval $(call sketch_synthesis,reorder_before,reorder_buf,$(SKETCH_REORDER),$(SKETCH_REORDER)))
$(eval $(call sketch_synthesis,reorder_after,reorder_buf,$(addprefix $(SKETCH_SOURCE)/,$(SKETCH_REORDER)),$(SKETCH_STAMP)))
$(eval $(call sketch_synthesis,deframer_before,car_deframer,$(SKETCH_DEFRAMER),$(SKETCH_DEFRAMER)))
$(eval $(call sketch_synthesis,deframer_after,car_deframer,$(addprefix $(SKETCH_SOURCE)/,$(SKETCH_DEFRAMER)),$(SKETCH_STAMP)))
$(eval $(call sketch_synthesis,sched_before,link_sched,$(SKETCH_SCHED),$(SKETCH_SCHED)))
$(eval $(call sketch_synthesis,sched_after,link_sched,$(addprefix $(SKETCH_SOURCE)/,$(SKETCH_SCHED)),$(SKETCH_STAMP)))

# The changes' own logic alone: the count stop's renewal term, and the
# window count at 17 and 18 bits
$(eval $(call sketch_synthesis,renewal,eco2_renew,eco/eco2_renew.v,eco/eco2_renew.v))
$(eval $(call sketch_synthesis,window17,window17,eco/sketch/window17.v,eco/sketch/window17.v))
$(eval $(call sketch_synthesis,window18,window18,eco/sketch/window18.v,eco/sketch/window18.v))

# The count stop changes the first three units, the window count the last.
SKETCH_PAIRS    := reseq:reseq_before/reseq.v:reseq_after/reseq.v \
                   reorder_buf:reorder_before/reorder_buf.v:reorder_after/reorder_buf.v \
                   car_deframer:deframer_before/car_deframer.v:deframer_after/car_deframer.v \
                   link_sched:sched_before/link_sched.v:sched_after/link_sched.v
SKETCH_NETLISTS := $(foreach pair,$(SKETCH_PAIRS),$(addprefix $(SKETCH)/,$(wordlist 2,3,$(subst :, ,$(pair))))) \
                   $(SKETCH)/renewal/eco2_renew.v $(SKETCH)/window17/window17.v $(SKETCH)/window18/window18.v

sketch-synth: $(SKETCH_NETLISTS) flow/sketch_cells.py
	python3 flow/sketch_cells.py $(addprefix --lib ,$(SYNTH_LIBS)) \
	    $(foreach pair,$(SKETCH_PAIRS),--pair $(firstword $(subst :, ,$(pair))) \
	    $(addprefix $(SKETCH)/,$(wordlist 2,3,$(subst :, ,$(pair))))) \
	    --pair window_count $(SKETCH)/window17/window17.v $(SKETCH)/window18/window18.v \
	    --added count_stop_logic $(SKETCH)/renewal/eco2_renew.v > $(SKETCH_REPORT).new
	mv $(SKETCH_REPORT).new $(SKETCH_REPORT)
	cat $(SKETCH_REPORT)

# ---------------------------------------------------------------------------
# Testbench on the patched copy
# ---------------------------------------------------------------------------

# The copy's design description names its own RTL and testbench, with the
# data files and runs of the release.
SKETCH_DESIGN   := $(SKETCH)/design.json
SKETCH_SIGNOFF  := $(SKETCH)/sketch.toml
SKETCH_BENCH    := $(SKETCH)/bench

$(SKETCH_DESIGN): design.json $(SKETCH_STAMP)
	sed -e 's#"rtl/#"$(SKETCH_SOURCE)/rtl/#' -e 's#"tb/#"$(SKETCH_SOURCE)/tb/#g' \
	    -e 's#"tb"#"$(SKETCH_SOURCE)/tb"#' design.json > $@.new
	mv $@.new $@

$(SKETCH_SIGNOFF): $(SKETCH_DESIGN) flow/sketch.mk
	printf '%s\n' \
	    "# ===========================================================================" \
	    "# sketch.toml - testbench of the patched copy" \
	    "# ===========================================================================" \
	    "" \
	    'include = "signoff/lag.limits.toml"' \
	    'design  = "$(SKETCH_DESIGN)"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' \
	    "" \
	    "[[macro]]" \
	    'name = "RM_IHPSG13_2P_512x32_c2_bm_bist"' > $@

sketch-bench: $(SKETCH_SIGNOFF)
	signoff run $(SKETCH_SIGNOFF) --only design,bench -j 2 --out $(SKETCH_BENCH)
