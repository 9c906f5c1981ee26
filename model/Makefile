# ===========================================================================
# Makefile - Murphi models of the resequencing protocol
# ===========================================================================

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# Stuttering states count as deadlocks, so a buffer that cannot drain after
# traffic stops is reported.
RUMURFLAGS := --deadlock-detection stuttering --threads $(THREADS)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Each run is a model and the constant lines changed for it.
messages_loss_FROM       := messages
messages_loss_SET        := s/^  EPOCHS        : 1;/  EPOCHS        : 0;/;s/^  FLOWS         : 2;/  FLOWS         : 1;/;s/^  GENS          : 2;/  GENS          : 1;/;s/^  SWEEP         : true;/  SWEEP         : false;/
messages_restart_FROM    := messages
messages_restart_SET     := s/^  LOSSES        : 1;/  LOSSES        : 0;/;s/^  STRETCH       : true;/  STRETCH       : false;/;s/^  GENS          : 2;/  GENS          : 1;/;s/^  SWEEP         : true;/  SWEEP         : false;/;s/^  KEEP_UP       : false;/  KEEP_UP       : true;/
messages_window_FROM     := messages
messages_window_SET      := s/^  LOSSES        : 1;/  LOSSES        : 0;/;s/^  STRETCH       : true;/  STRETCH       : false;/;s/^  GENS          : 2;/  GENS          : 1;/;s/^  SWEEP         : true;/  SWEEP         : false;/
pipeline_FROM            := pipeline
pipeline_SET             :=

# TIMEOUT in whole ticks, against a keep-alive interval of one tick and a
# slow carrier delay of up to one tick.
messages_long_FROM       := messages
messages_long_SET        := $(messages_window_SET);s/^  TIMEOUT       : 2;/  TIMEOUT       : 3;/
messages_even_FROM       := messages
messages_even_SET        := $(messages_window_SET);s/^  TIMEOUT       : 2;/  TIMEOUT       : 1;/;s/^  SLOW_DELAY    : 1;/  SLOW_DELAY    : 0;/

# A flagged segment that stretches past 2 x TIMEOUT, with the far end's
# carriers free to fall. Stretches start only after the far-end restart,
# and one flow on one generation keeps the run inside the limit.
messages_stretch_FROM    := messages
messages_stretch_SET     := s/^  LOSSES        : 1;/  LOSSES        : 0;/;s/^  FLOWS         : 2;/  FLOWS         : 1;/;s/^  GENS          : 2;/  GENS          : 1;/;s/^  SWEEP         : true;/  SWEEP         : false;/;s/^  STRETCH_MAX   : 2;/  STRETCH_MAX   : 6;/;s/^  STRETCH_EPOCH : 0;/  STRETCH_EPOCH : 1;/

RUNS := messages_loss messages_restart pipeline messages_window messages_long messages_even messages_stretch

# Each mutant removes one rule and must be caught with the message given.
mutant_keepalive_FROM    := messages_loss
mutant_keepalive_SET     := s/^  KEEPALIVE     : true;/  KEEPALIVE     : false;/;s/^  WARMUP        : true;/  WARMUP        : false;/
mutant_keepalive_EXPECT  := loss: a number is skipped

mutant_full_FROM         := messages_loss
mutant_full_SET          := s/^  FULL_WAIT     : true;/  FULL_WAIT     : false;/
mutant_full_EXPECT       := loss: a number is skipped

mutant_hold_FROM         := messages_restart
mutant_hold_SET          := s/^  RESTART_HOLD  : true;/  RESTART_HOLD  : false;/
mutant_hold_EXPECT       := restart: one far-end restart detected twice|deadlock

mutant_old_FROM          := messages_restart
mutant_old_SET           := s/^  DROP_OLD      : true;/  DROP_OLD      : false;/
mutant_old_EXPECT        := order: |loss: |ownership: |data: |deadlock

mutant_window_FROM       := messages_window
mutant_window_SET        := s/^  WINDOW_UP     : true;/  WINDOW_UP     : false;/
mutant_window_EXPECT     := ownership: |restart: hold drops

mutant_restore_FROM      := messages_window
mutant_restore_SET       := s/^  HOLD_ACTIVE   : true;/  HOLD_ACTIVE   : false;/
mutant_restore_EXPECT    := data: |restart: one far-end restart detected twice

mutant_head_FROM         := pipeline
mutant_head_SET          := s/^  DROP_BEHIND  : true;/  DROP_BEHIND  : false;/
mutant_head_EXPECT       := a head stays behind E

mutant_pages_FROM        := pipeline
mutant_pages_SET         := s/^  FREE_DROPPED : true;/  FREE_DROPPED : false;/
mutant_pages_EXPECT      := chain pages match

mutant_extend_FROM       := messages_window
mutant_extend_SET        := s/^  HOLD_EXTEND   : true;/  HOLD_EXTEND   : false;/
mutant_extend_EXPECT     := restart: one far-end restart detected twice

mutant_fetch_FROM        := messages_stretch
mutant_fetch_SET         := s/^  FETCH_WAIT    : true;/  FETCH_WAIT    : false;/
mutant_fetch_EXPECT      := loss: a number is skipped

mutant_stop_FROM         := messages_stretch
mutant_stop_SET          := s/^  COUNT_STOP    : true;/  COUNT_STOP    : false;/
mutant_stop_EXPECT       := restart: one far-end restart detected twice

mutant_stop_up_FROM      := messages_stretch
mutant_stop_up_SET       := $(mutant_stop_SET);s/^  KEEP_UP       : false;/  KEEP_UP       : true;/
mutant_stop_up_EXPECT    := restart: one far-end restart detected twice

# A TIMEOUT of one tick equals the slow carrier's delay, which the timer and
# the hold must cover, so this setting is checked as a mutant.
mutant_tick_FROM         := messages_window
mutant_tick_SET          := s/^  TIMEOUT       : 2;/  TIMEOUT       : 1;/
mutant_tick_EXPECT       := loss: a number is skipped

MUTANTS := mutant_keepalive mutant_full mutant_hold mutant_old mutant_window \
           mutant_restore mutant_head mutant_pages mutant_extend mutant_tick \
           mutant_fetch mutant_stop mutant_stop_up

.PHONY: all mutants clean $(RUNS) $(MUTANTS)

all: $(RUNS)

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

define run_source
$(BUILD)/$(1).m: $(2).m Makefile | $(BUILD)
	sed -e '$(3)' $$< > $$@
endef

$(foreach r,$(RUNS),$(eval $(call run_source,$(r),$($(r)_FROM),$($(r)_SET))))
$(foreach m,$(MUTANTS),$(eval $(call run_source,$(m),$($($(m)_FROM)_FROM),$($($(m)_FROM)_SET);$($(m)_SET))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# A run fails on any error, and on running past the limit.
$(RUNS): %: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; echo "exit $$?" >> $(BUILD)/$@.log
	@grep -a -E "No error found|error\(s\) found|states, " $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'
	@grep -a -q "No error found" $(BUILD)/$@.log

# A mutant fails unless the model reports the expected error.
$(MUTANTS): %: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; true
	@grep -a -E "error\(s\) found|states, " $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'
	@grep -a -E "$($@_EXPECT)" $(BUILD)/$@.log | head -1 | sed 's/^[[:space:]]*/$@: /'
	@grep -a -q -E "$($@_EXPECT)" $(BUILD)/$@.log

mutants: $(MUTANTS)


clean:
	rm -rf $(BUILD)
