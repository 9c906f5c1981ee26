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

# ---------------------------------------------------------------------------
# Restart order
# ---------------------------------------------------------------------------

# Receiver rules of section 8 of the model check: carrier order in the
# restart hold, renewal by a queued flagged segment, and no skip in a cycle
# that drops a head.
ORDER_SET := s/^  RESTART_ORDER : false;/  RESTART_ORDER : true;/;s/^  QUEUED_RENEW  : false;/  QUEUED_RENEW  : true;/;s/^  DROP_WAIT     : false;/  DROP_WAIT     : true;/;s/^  DROP_WAIT    : false;/  DROP_WAIT    : true;/

ORDER_BASE := messages_loss messages_restart pipeline messages_window messages_long messages_even

$(foreach r,$(ORDER_BASE),$(eval $(r)_order_FROM := $($(r)_FROM))$(eval $(r)_order_SET := $($(r)_SET);$(ORDER_SET)))

# The stretch runs pass five minutes with the rules, so they keep one case
# of the first number after the far-end restart, at E. Stretches before the
# restart are the case of finding 5.9 and are cut to the first numbering.
# The fetch wait removed is the case of 5.10.
AT_SET := s/^  RESTART_CASE  : 2;/  RESTART_CASE  : 0;/

messages_stretch_order_FROM := messages
messages_stretch_order_SET  := $(messages_stretch_SET);$(ORDER_SET);$(AT_SET)
messages_early_order_FROM   := messages
messages_early_order_SET    := $(subst ;s/^  STRETCH_EPOCH : 0;/  STRETCH_EPOCH : 1;/,,$(messages_stretch_SET));s/^  STRETCH_UNTIL : EPOCHS;/  STRETCH_UNTIL : 0;/;$(ORDER_SET);$(AT_SET)
messages_fetch_order_FROM   := messages
messages_fetch_order_SET    := $(messages_stretch_order_SET);$(mutant_fetch_SET)

# A second far-end restart once the first window has closed, with the
# idle segments of the table sweep before each window, and the same when
# every carrier has sent a flagged segment in the first window and an
# unflagged one after it.
messages_second_order_FROM  := messages
messages_second_order_SET   := $(messages_window_SET);s/^  EPOCHS        : 1;/  EPOCHS        : 2;/;s/^  RESET_SWEEP   : false;/  RESET_SWEEP   : true;/;$(ORDER_SET)
messages_ordered_order_FROM := messages
messages_ordered_order_SET  := $(messages_second_order_SET);s/^  ORDER_SENT    : false;/  ORDER_SENT    : true;/

ORDER_RUNS := $(addsuffix _order,$(ORDER_BASE)) messages_stretch_order messages_early_order \
              messages_fetch_order messages_second_order messages_ordered_order

mutant_order_FROM        := messages_early_order
mutant_order_SET         := s/^  RESTART_ORDER : true;/  RESTART_ORDER : false;/
mutant_order_EXPECT      := restart: hold drops

mutant_drop_FROM         := messages_fetch_order
mutant_drop_SET          := s/^  DROP_WAIT     : true;/  DROP_WAIT     : false;/
mutant_drop_EXPECT       := loss: a number is skipped

mutant_second_FROM       := messages_ordered_order
mutant_second_SET        := s/^  RESTART_ORDER : true;/  RESTART_ORDER : false;/
mutant_second_EXPECT     := ownership: |data: |order: |loss: a number

ORDER_MUTANTS := mutant_order mutant_drop mutant_second

.PHONY: all mutants order clean $(RUNS) $(MUTANTS) $(ORDER_RUNS) $(ORDER_MUTANTS)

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

$(foreach r,$(RUNS) $(ORDER_RUNS),$(eval $(call run_source,$(r),$($(r)_FROM),$($(r)_SET))))
$(foreach m,$(MUTANTS) $(ORDER_MUTANTS),$(eval $(call run_source,$(m),$($($(m)_FROM)_FROM),$($($(m)_FROM)_SET);$($(m)_SET))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# A run fails on any error, and on running past the limit.
$(RUNS) $(ORDER_RUNS): %: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; echo "exit $$?" >> $(BUILD)/$@.log
	@grep -a -E "No error found|error\(s\) found|states, " $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'
	@grep -a -q "No error found" $(BUILD)/$@.log

# A mutant fails unless the model reports the expected error.
$(MUTANTS) $(ORDER_MUTANTS): %: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; true
	@grep -a -E "error\(s\) found|states, " $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'
	@grep -a -E "$($@_EXPECT)" $(BUILD)/$@.log | head -1 | sed 's/^[[:space:]]*/$@: /'
	@grep -a -q -E "$($@_EXPECT)" $(BUILD)/$@.log

mutants: $(MUTANTS)

order: $(ORDER_RUNS) $(ORDER_MUTANTS)


clean:
	rm -rf $(BUILD)
