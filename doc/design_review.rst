.. ===========================================================================
.. design_review.rst - findings of the plan reviews and their coverage
.. ===========================================================================

====================================================
Radio-link aggregation engine: design review results
====================================================

1. Findings
===========

The plan was reviewed twice against the requirements, with nothing but the
requirements and the plan as input. Each review worked concrete cases step by
step through the plan and recomputed its budgets, and reported only faults
that it could show with a failing case. The first review took cases in three
classes (ordinary operation, limits and mode changes, and budgets); the
second added five cases on idle gaps, reset crossings, restarts, code drops
and frame boundaries. A third finding (17) came from reading the layout of
release 1.0 against the clock targets. The change of release 1.3, the
floor of ``TIMEOUT``'s use (specification, section 4.5), was reviewed in the
same way with the requirements, the changed sections and the RTL patch as
input (rows 18 to 26); rows 18 to 21 give the floor as it was reviewed
(F = 4 x (64 + Ts) + 16) and what changed after. The spare cells of
release 2.0 (specification, section 7.1) were reviewed with the
requirements, that section, the restart hold sketch and a trial layout
with spares as input (rows 27 to 33). The count stop of release 2.1, a
metal-only ECO made of spare cells, was reviewed with the requirements,
the changed sections (4.5 and 7.1), the RTL patch and the mapping onto the
spares as input (rows 34 to 41). Rows 42 and 43 come from the protocol
model's run of the count stop. The clock gates of release 3.0
(specification, section 9) were reviewed with the requirements, the
specification and the register table as input. The review worked twelve
cases through the plan (resets and the first cycle after them, enable
timing, gates in the divided domains, shift mode, the gearbox holding
registers and counter reads, the resequencer's loop, the TX lookup, the
restart hold, the SRAM input registers, the power figures and the gated
counters) and found the faults of rows 44 to 49; the other cases showed
none. The change of release 3.1, the restart hold mended by an ECO on
release 3.0 (specification, sections 4.2, 4.5 and 5.3, and interface
document, section 2), was reviewed twice by reviewers who had the
requirements, the changed sections and the RTL patch. The first worked
the six cases of rows 36, 38, 42 and 43 and the queued and abandoned
segments, each domain's reset, shift mode, writes of the settings during a
hold and the loop of head select and E advance; the patch was changed for
its findings and reviewed again (rows 50 to 60). The mends of release
4.0 (specification, sections 3.3 to 3.6, 4.1, 4.5 and 8.4), which give a
segment numbered for a carrier that falls to code 0 back to the scheduler,
filter repeated keep-alives and count the windows that each carrier has
yet to show, were reviewed by a reviewer who had the requirements, the
specification and the RTL change. The review worked the races between the
gearbox's two clock sides at a fall, the order of numbers on each carrier,
the store release, the idle filter against the restart hold, and the
restart cases of section 4.5 in simulation, and found rows 61 to 67. The
cut of release 4.1, which numbers a segment only for a header slot that is
certain (specification, sections 3.3 and 3.4), was reviewed by a reviewer
who had the requirements, the specification and the RTL change. The review
worked falls to code 0 in every core phase and at codes 1 to 255, each
domain's reset around a cut, the slot prediction branch by branch, the
code taken one clk_car cycle ahead, idle promises, the store release, the
store read contention and the latency of a code change, with a stress
testbench of its own over about 10 million core cycles, and found rows 68
to 71. Row 72 was found at the carrier ports of release 4.1, at full load.
Its mend in release 4.2, a segment request that stands through the phase 0
after the coming edge and a store read priority for a segment's first word
(specification, section 3.3), was reviewed by a reviewer who had the
requirements, the specification and the RTL change. The review worked the
rate with four carriers' segment ends meeting, falls to code 0, the
holding register proof, the crossings, and resets, warm-up, ``MIN_CODE``
and the overdue pause landing in phase 0 or 1, in simulation, and found
rows 73 to 75. Every finding below held. The table gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Test names are testbench runs (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case (plan as reviewed)
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reorder storage in whole 64-byte pages: with one carrier 8 us late,
       all-install traffic needs 80 pages of 64, so the buffer-full rule
       skips segments that are only late.
     - serious
     - Each carrier's word stream is packed into chained 32-byte pages from
       a pool of 128 (specification 4.2); budget in words (8.4).
     - ``load`` (all-install and 81-byte frames, one carrier 8 us late, no skip); pipeline model page accounting
   * - 2
     - The 8.5 us timeout was shorter than the worst wait: at 8 us skew a
       128-byte segment that starts with its predecessor finishes 9.1 us
       later and is skipped.
     - serious
     - Timer held while the awaited header is arriving and started only
       when a later segment is held; 9.5 us default derived in 8.5.
     - ``skew`` (1,522-byte frames at codes 255, 128, 64 and 32 with 8 us of skew, no skip); ``timeout``
   * - 3
     - Numbers stamped into per-carrier queues: a code drop adds 8.5 us of
       skew, and a carrier at code 0 strands numbered segments until the
       numbers wrap.
     - serious
     - Late binding from one frame store, segments sized by code, abandon at
       code 0 (3.3, 3.4).
     - ``codes`` (code drop in mid-segment, a carrier at 0 for 4,200 numbers and back, weight and override writes)
   * - 4
     - The loss rule compared with each carrier's last-arrived number, which
       aliases after 2,048 numbers of silence.
     - serious
     - The rule reads only present heads; an empty carrier has not passed
       the number; a silent carrier is inactive (4.3).
     - ``codes`` (silence beyond half the number space); message model, 32-number space
   * - 5
     - A far-end restart numbers again from 0, so new segments look behind
       and stale contexts restore the wrong addresses; a near-end reset is
       the mirror case.
     - serious
     - RESTART flag window, restart hold and table invalidation (3.6, 4.5);
       acquisition after a near-end reset (4.4).
     - ``restart`` (far-end restart with a carrier 8 us late, then a near-end core reset); message model restart run
   * - 6
     - A head that falls behind E after its header arrived stays at the head
       forever and blocks its carrier.
     - serious
     - Every cycle a head behind E is dropped (rule 1 of 4.3).
     - ``timeout`` (awaited header swept across the timeout); pipeline model
   * - 7
     - The compressor stalled s_axis during the lookup, so a 24-byte window
       gave 119 bits per clk_car cycle.
     - serious
     - A body FIFO behind the header window; lookups overlap (3.1).
     - ``workload`` at 32 bytes (as built) and ``tb/run_windows.sh`` at 24 and 48 bytes, 128 bits per clk_car cycle
   * - 8
     - clk_cfg was made inside the block and not forwarded, so the register
       master had no reference for the 8.3 ns budget.
     - serious
     - clk_cfg is forwarded on clk_cfg_out and the s_axil budgets count
       from it.
     - sign-off sdc and slack items on the s_axil ports; ``make check-clocks`` for clk_cfg_out
   * - 9
     - Per-carrier descriptor FIFOs in the resequencer took about 9,000
       cells against a 0.47 mm2 cell area.
     - serious
     - One head header per carrier, read from the reorder stream; units
       re-estimated to 31,000 cells.
     - cells and area by unit at the first synthesis (run record *Header window at synthesis*)
   * - 10
     - The clock plan had no margin, and in shift mode the divided trees
       arrived 0.41 ns early.
     - minor
     - Metal5 trunk at double width, test clock through a delay matching the
       divider, clock gates at the leaves (5.4, 8.7).
     - ``make check-clocks`` (insertion and skew in both modes, slow and fast corners)
   * - 11
     - SRAM input hold of about 1.0 ns at the slow corner would need delay
       cells on about 900 macro inputs.
     - minor
     - Macro clock pins tapped 0.5 ns early (8.6).
     - sign-off hold slack on macro inputs at the fast and slow corners
   * - 12
     - After an idle gap every carrier is inactive, so segment N on a slower
       carrier is skipped as soon as N+1 arrives on a faster one; a carrier
       returning from a fade is treated the same way.
     - serious
     - Idle carriers send keep-alive idle segments; a returning carrier
       warms up for one timeout; the timer starts only when a later number
       is held (3.5, 4.3).
     - ``gaps`` (20 us idle, then N on a carrier 5 us slower); message model loss run
   * - 13
     - A domain reset asserted asynchronously clears core registers inside
       the setup window of clk_car registers that keep running.
     - serious
     - Each domain reset is sampled on its own clock, so it asserts and
       releases synchronously; only rst_n stays asynchronous (5.3).
     - reset synchronizers sampled on their own clock (sign-off crossings check); ``resets`` in each of the four core phases of a clk_car period
   * - 14
     - After a far-end restart, old segments still arriving on a slow carrier
       count as later than the new expected number and block that carrier.
     - serious
     - The restart hold drops heads without RESTART for one timeout, and
       the sender flags segments for two timeouts (3.6, 4.5).
     - ``restart``; message model restart run
   * - 15
     - A code drop in mid-segment stretches it and lets the other carriers
       run ahead, overflowing the reorder buffer.
     - serious
     - The sender pauses every carrier while a segment is overdue (3.4).
     - ``gaps`` (255 to 64 after a 128-byte header, one carrier 8 us late, no skip); residual risk at the full skew stated in 8.4
   * - 16
     - Frame boundaries on both streams are undefined after a core reset in
       mid-frame.
     - serious
     - In-frame bits on rst_n only: s_axis discarded up to tlast, an open
       m_axis frame closed by a one-byte tlast beat (5.3).
     - ``resets`` (open m_axis frames closed, s_axis tails discarded)
   * - 17
     - The fix of finding 11 breaks the skew target. The SRAM clock pins are
       clk_core sinks, and in the layout of release 1.0 they arrive 0.83 to
       1.37 ns ahead of the core median at the slow corner, so the domain
       spans 1.503 ns against 0.6 ns. The clock check had left them out.
     - serious
     - The lead is bounded by the skew budget, 0.3 ns from the core median,
       with the taps tuned against the finished tree; the rest of the macro
       input hold is met by delay cells at the macro pins (8.6, 8.7).
     - ``make check-clocks``, every sink of each domain in both modes at both
       corners; sign-off hold slack on macro inputs at the fast and slow
       corners
   * - 18
     - Floor at the lowest and highest ``MIN_CODE`` (1, and a written 0,
       which acts as 1, and 255): Ts of 1,275 and 33 clk_car cycles give F of
       5,372 and 404 core cycles, and the table and the RTL's function agree
       with the formula at all 256 codes. A fall of every carrier and a rise
       in the window give 10,740 counted cycles against 2 x U = 10,744 at 1,
       and 804 against 808 at 255; a flagged head in the last counted cycle
       still renews. Holds.
     - none
     - none needed; the derivation now says "at least F". F at 255 is 842
       since row 21.
     - ``restart_floor`` (the timeout in use read through the window length
       at several settings); the gap sums are not simulated
   * - 19
     - The floor follows this end's ``MIN_CODE``, but the gaps are set by
       the far end's. Near end at the defaults (U = 1,140), far end at
       ``MIN_CODE`` 2 with one carrier at code 2: its segments end every
       2,552 core cycles, above 2 x U = 2,280, so each flagged head starts a
       second restart and invalidates the context table again.
     - serious
     - Both ends of a link must hold the same ``MIN_CODE`` and ``TIMEOUT``
       (specification 4.5, interface document 2). A count that stops while a
       flagged segment arrives would remove the dependence; not part of
       this change, listed open. Closed in release 2.1 by the count stop.
     - ``restart_far_code`` (``make restart-rows``): one restart; two on
       release 2.0's RTL (record ``eco2``)
   * - 20
     - Code drop on the last flagged segment of the window, both ends at
       the defaults: a 128-byte segment whose code falls from 255 to 8 after
       its header takes 4,080 core cycles, later segments of the other
       carrier carry no RESTART, and the hold ends before it arrives, which
       then starts a second restart. Any fall to 13 or below fails.
     - serious
     - Not fixed by the floor: covering a fall to code 1 needs 33,932 core
       cycles. The caveat of 4.5 is corrected (any setting, the end of the
       window) and the case is listed open with the count stop of row 19.
       Closed in release 2.1 by the count stop.
     - ``restart_code_drop`` (``make restart-rows``): one restart; two on
       release 2.0's RTL (record ``eco2``)
   * - 21
     - Fall to code 0 on the last flagged segment with U at the floor of the
       default ``MIN_CODE`` (592): the deframer ends the abandoned segment
       after its silence limit of 320 clk_car cycles, and the truncated head,
       which carries RESTART, arrives 1,284 counted cycles after the
       previous flagged head, above 1,184.
     - serious
     - F gains a second term, 2 x (64 + Ts(m)) + 648, which covers the
       silence limit (F is 842 to 5,372, 936 at the default ``MIN_CODE``).
     - ``restart_floor`` checks the timeout in use; the abandoned segment
       itself is not simulated
   * - 22
     - Write of ``TIMEOUT`` or ``MIN_CODE`` during a restart hold: the hold
       takes the new U at once while the activity counts and the far end's
       window keep theirs. Raised from 1,140 to 5,372, new segments are
       dropped as old for about 25 us; lowered from 4,000 to 1,140 during a
       fade, the first flagged idle after it starts a second restart.
     - minor
     - The interface document forbids either write during a restart hold
       (``STATUS`` bit 5) or within 2 x U before one.
     - not covered
   * - 23
     - 8 us of skew (960 core cycles) with U between F and 980: at U = 592
       the missing-number timer skips a late segment after 4.9 us where 8.5
       needs 8.17 us, and a late carrier's warm-up ends before its first
       idle arrives. The floor causes none of this, but no document gave the
       least ``TIMEOUT`` for 8 us of skew, and 8.5 wrongly put the silence
       limit above the timeout at every setting.
     - minor
     - 8.5 states that a ``TIMEOUT`` below 980 does not cover 8 us of skew
       and that the floor, set for the hold, does not restore it, and that
       the floor exceeds the silence limit at ``MIN_CODE`` 1 to 5.
     - ``skew`` at the default ``TIMEOUT``; below 980 not covered
   * - 24
     - m_axis held not ready for longer than 2 x U during a restart hold with
       one carrier up: the carrier's next flagged head is not fetched behind
       the stalled release, the hold ends, and the head starts a second
       restart when ``tready`` returns.
     - minor
     - Listed open in 4.5; the count stop of row 19 would close it. Closed
       in release 2.1 by the count stop's release term.
     - ``restart_stall`` (``make restart-rows``): one restart; two on
       release 2.0's RTL (record ``eco2``)
   * - 25
     - ``TIMEOUT`` of 65,532 to 65,535: the sender's window of 2 x U + 8 is
       counted in 17 bits and wraps, so it lasts 0 to 6 core cycles and the
       far end detects no restart. The fault was already in release 1.2.
     - minor
     - The interface document limits ``TIMEOUT`` to 65,531. The counter is
       not widened in this change.
     - not covered
   * - 26
     - The clamps at 64 cycles in the scheduler and the resequencer can no
       longer act, since the setting they read is never below 842.
     - minor
     - Kept, so that the ECO does not change those units; their logic is
       redundant, not wrong.
     - equivalence of the ECO's netlist with the patched RTL (sign-off
       ``equiv``)
   * - 27
     - Reach of the trial layout: the port and clock pin buffers beside the
       keep-out (``clk_core``, ``scan_in``) stand in a bin that held no logic
       at global placement, 605 to 629 um from the nearest spare of each
       kind, against 300 um; three repair buffers of a long scan output net
       at the southeast corner lie 406 to 411 um from a spare.
     - serious
     - A bin that holds a port gets a cluster too (79 clusters), and the
       reach is 450 um, set by those repair buffers; logic cells lie within
       about 250 um. A cluster in every bin with free rows was not taken,
       for about 30 more clusters of 14 cells with no logic near them.
     - ``make check-spares`` on the final layout (run V)
   * - 28
     - The first ECO repeated beside the register block: within 300 um of
       the block's centroid the trial layout had 47 inverters, 37 NAND2, 28
       NOR2, 24 AOI21 and 18 OAI21 against a need of 51, 41, 31, 28 and 20.
       The block's eight clusters take a third of the shared cells, and the
       shared counts had been sized as if they took all.
     - serious
     - The shared counts are three times the need above the base: 153
       inverters, 123 NAND2, 93 NOR2, 84 AOI21 and 60 OAI21, so that the
       eight clusters hold the need on top of their base.
     - spare counts by cluster in the placement report; count by kind within
       300 um of the register block in the run record (run V)
   * - 29
     - The count stop mapped onto the spares: no net of the netlist carries
       the sketch's ``hold_renew``. The hook is the net of the flagged-head
       term (``_3066_`` in the trial), whose loads include the E loop's
       ``restart_seen``; moving all its loads would put a 756 um path into
       the one-cycle loop.
     - minor
     - None in this release. The ECO that takes the count stop must move
       only the hold registers' loads of that net (two in the trial), as the
       review's mapping did; the rest of the mapping held (10 spares in
       clusters around the resequencer, about 5 mm of new wire, an estimated
       2 to 4 ns of slack).
     - not covered; the next release's ECO
   * - 30
     - A spare flip-flop taken into use: its reset must join a reset net,
       and 1,040 of 1,052 reset nets stand at the fanout limit of 8; the
       nearest clock leaf net with room can be over 500 um away.
     - minor
     - The integration notes count a spare buffer with each flip-flop taken
       into use, to split a full reset or clock leaf net.
     - not covered
   * - 31
     - The window count's cell figure (one flip-flop and 7 gates) is the
       difference of two whole syntheses of the count (23 cells added, 16
       removed), not the cells of an edit.
     - minor
     - Section 7.1 says so; the flip-flop figure stands.
     - the sketch's synthesis in release 2.1 (record ``eco2``); the sketch
       left the build with the fold of release 3.0
   * - 32
     - Leakage, area, scan, equivalence, clock tree, fill and grid with the
       spares as tied: every tie net at most 8 loads, no spare input open, no
       spare flip-flop a clock sink or timing endpoint, every spare in a row
       with both rails; spares and ties 2.3% of the cell area and 1.2 to 2.5%
       of the leakage (under 1 uW against 63.6 mW at the workload).
     - none
     - Holds.
     - sign-off ``equiv``, ``structure``, ``grid``, ``electrical``,
       ``clocks``; ``make scan-shift``; the flow check of unclocked registers
   * - 33
     - Section 7.1 as reviewed gave 300 um and 78 clusters, and one spare of
       each 80-cell kind above the base of two.
     - minor
     - Text corrected (450 um, 79 clusters, one above the base).
     - none needed
   * - 34
     - Rows 19, 20 and 24 under the count stop, near end at the defaults
       (U = 1,140, 2 x U = 2,280). Far end at ``MIN_CODE`` 2 on one carrier
       at code 2: a segment of 16 bytes takes 2,552 core cycles, and the
       term is true from each accepted header to the last word (about 2,040
       cycles), then on the head (at most 13 cycles later) and through the
       release. The uncovered gap before the next header is one word time,
       about 510 cycles. A fall from 255 to 8 after the header stretches the
       last flagged segment to 4,080 cycles with a word every 128 cycles, so
       ``seg_open`` never drops and the hold ends 2,280 counted cycles after
       its release. With ``m_axis`` not ready for 2,680 cycles and one
       carrier up, ``rel_busy`` stays set with ``rel_sel`` on the flagged
       segment, whose header register is not reloaded, so the hold stays in
       its second part. Exactly one restart is detected in each case. Holds.
     - none
     - none needed
     - ``restart_far_code``, ``restart_code_drop``, ``restart_stall``
       (``make restart-rows``)
   * - 35
     - A flagged segment abandoned by a fall to code 0 in mid-segment. The
       deframer ends it 320 clk_car cycles (1,280 core cycles) after its
       last word, and ``seg_open`` with RESTART renews the hold in every one
       of them. The truncated header keeps RESTART and reaches its head
       within 13 cycles, where it renews until it is dropped, and the hold
       ends 2,280 counted cycles after the drop. With that carrier alone,
       activity lapses 1,140 cycles after the last word, the count stops
       and the renewal still acts. When a carrier returns, a flagged idle
       renews the hold if the far end's window is still open, and otherwise
       the rest of the count runs out. The hold always ends, and no second
       restart follows. Holds.
     - none
     - none needed
     - not covered (the abandoned segment is not simulated)
   * - 36
     - ``m_axis`` held not ready for longer than the far end's window during
       a hold, one carrier up. The hold lasts the whole stall plus 2 x U.
       Nothing deadlocks, because the hold gates neither the release, the
       output queue nor the buffer, and the release resumes with ``tready``.
       A second genuine far-end restart inside the stall is never detected.
       Its flagged heads renew the hold while they are dropped as behind E,
       and E is recovered by acquisition after at least one ``TIMEOUT`` of
       stale drops, which keeps the RX context table. The far end installs
       every flow again with GEN 1. An install lost among those drops leaves
       the old entry at its index, so when that entry also holds GEN 1 for
       another flow, the later compressed frames are restored with the old
       flow's header instead of being counted in ``RX_CTX_MISS``. In
       release 2.0 the hold ended 2 x U into the stall, and the flagged
       head was detected as a restart once ``tready`` returned.
     - minor
     - Section 4.5 and interface document 2 now state what follows a
       missed restart. The RTL is not changed in this metal-only ECO.
       Invalidating the RX table on an acquisition that starts within a
       hold would close it, and is left to a later release, unreviewed.
       Listed open (``restart_hold_limits``).
     - ``restart_stall`` covers 2,680 cycles and one restart. A longer
       stall and a second restart are not covered.
   * - 37
     - A write of ``TIMEOUT`` or ``MIN_CODE`` during a hold. The count stop
       leaves row 22 as it was. If U is lowered from 4,000 to 1,140 during
       a fade of every carrier, the activity counts keep the 4,000 that they
       loaded, and the hold ends 2,280 counted cycles after the last flagged
       head while the far end's window is frozen. The first flagged idle
       after the fade then starts a second restart. Raising U lengthens the
       first part, in which unflagged heads are dropped. The rule of
       interface document 2 still covers both. Note that ``STATUS`` bit 5
       can now stay set for a whole ``m_axis`` stall, so a host that waits
       for it before writing may wait that long. Holds as row 22.
     - none
     - none needed (row 22 stands)
     - not covered
   * - 38
     - Resets and shift mode during a hold. ``rst_core_n`` and ``rst_n``
       clear ``hold``, ``in_seg`` and ``rel_busy``. The header registers
       without reset are masked by ``seg_open``, ``rel_busy`` and ``hold``,
       so the term is 0 and never unknown after reset. ``rst_car_n`` ends an
       open segment through its ``word_up`` check, and the truncated flagged
       head renews the hold until it is dropped. Shift mode adds no hazard,
       because the change adds no flip-flop and no scan cell. A fault
       remains with ``rst_cfg_n``. It returns ``TIMEOUT`` and ``MIN_CODE``
       to their defaults, which is a write during the hold that the rule
       does not mention. Both ends run at ``TIMEOUT`` 4,000 and every
       carrier fades in the second part of the hold. A cfg reset 100
       cycles into the fade sets U to 1,140, the hold ends 2,280 counted
       cycles after the last flagged head (about 1,700 cycles before the
       activity counts lapse), and a carrier that returns inside the frozen
       window starts a second restart. The fault is present from release
       1.3 on and does not come from the count stop.
     - minor
     - Section 5.3 and interface document 2 now count a cfg reset during a
       hold, or within 2 x U before one, as a write of both settings, after
       which the ends differ until the settings are written again. Listed
       open (``restart_hold_limits``).
     - ``resets`` (each reset alone, default settings). The cfg reset
       during a hold is not covered.
   * - 39
     - Clock domain of every input of the term. ``in_seg`` is on
       clk_core. ``seg_hdr[15]`` is on the deframer's gated core clock
       (header gate). ``rel_busy`` and ``rel_sel`` are in ``u_reorder`` on
       clk_core. ``head_restart`` is on the gated core clock of each head
       register, and ``hold`` and ``hold_part`` are on clk_core. None lies
       outside clk_core, and the carrier crossing stays at the deframer's
       word capture, so the crossing list needs no new entry. Holds.
     - none
     - none needed
     - sign-off ``crossings``
   * - 40
     - Row 29's hook in the release netlist. ``_3066_`` is the NAND2 of
       ``_4537_`` and ``_4538_``, that is ``|(head_valid & head_restart)``,
       with three loads. ``u_reseq._1052_`` (A) reaches only ``hold``,
       ``hold_count`` and ``hold_part`` through 49 gates, and
       ``u_reseq._1733_`` (C) reaches only ``hold_part[0]``. Both moved.
       ``_4540_`` (B), a NAND2B with ``hold`` on A_N, is ``restart_seen``
       and keeps ``_3066_``. It also reaches ``hold_part[0]``, but its
       output is 1 whenever ``hold`` is 1. With ``hold`` at 0 the term
       equals ``_3066_``, so the mapped logic is the patch's at both loads
       and outside the hold. The 12 cells equal the term's RTL on all 2^19
       input values (a swapped pin gives 187,168 mismatches). The E loop
       gets no new logic. Its ``restart_seen`` input nets do gain branches,
       ``_3066_`` one pin about 33 um away and the four ``head_restart``
       nets one pin each (up to 213 um from 22 to 51 um of wire). Release
       2.0 had 3.19 ns of slow-corner setup slack through ``_4540_``, so
       these branches cannot close it. Holds.
     - none
     - none needed
     - sign-off ``equiv`` of the ECO's netlist with the patched RTL's
       synthesis. The slack through ``_4540_`` is from the release netlist
       and extraction; the ECO's reports give the worst setup of the
       layout, 0.195 ns in the flow and 0.196 ns in sign-off.
   * - 41
     - Mapping and documents. The highest fanout after the change is 8 on
       ``rel_sel[0]`` (5 loads and 3 new), at the limit, so no split is
       needed. The spares come from clusters 19 (6 cells), 5 (2), 14, 53,
       54 and 15, with about 5.0 mm of new wire. The longest branches are
       ``eco2_08`` (about 500 um) and the four ``seg_hdr[15]`` nets (320 to
       400 um). The changed paths keep 1.80 ns of setup (slow) and 0.42 ns
       of hold (fast) in the flow, and 1.856 ns and 0.257 ns at the hold
       registers on sign-off's extraction. Two statements in the documents
       are wrong. Section 7.1 gives the term as 8 cells, or 10 in the spare
       kinds with three MUX2, 2 AOI22 and 2 OAI21, but the mapping uses 12
       (5 AOI22, 2 inverters, and one each of NAND2, AOI21, NOR2B, OAI21
       and NAND2B, with no MUX2). One AOI22 (``spare_5_aoi22_1``) also lies
       above its cluster's base. Section 4.5 puts the longest uncovered gap
       at 4 x 64 + 16 = 272 cycles, which leaves out the word time after a
       segment. With a far-end carrier at code 1, the next header needs 255
       clk_car cycles of credit, so the gap after a released flagged segment
       is up to about 1,036 cycles. That is still below 2 x U of at least
       1,684, but the bound "U above 136" should read "U above 518".
     - minor
     - Sections 7.1 (cell count and kinds) and 4.5 (gap and bound)
       corrected. The behaviour is unchanged.
     - the ECO's change record (cells by spare). The gap is not covered.
   * - 42
     - Late restart detection behind old segments (protocol model, results
       5.9). With one carrier up, an old segment later than a lost old
       number holds the carrier's head, and the restart is seen only after
       the timer skips that number, up to one ``TIMEOUT`` later. The first
       part of the hold can then outlast the sender's window, and the first
       unflagged segment of the new numbering is dropped in it: one install
       or frame is lost, and compressed frames of that flow miss until its
       next install.
     - minor
     - None in this release. The count stop plays no part in it, and the
       case needs a lost old number just before the far-end restart with a
       single carrier up. Not checked against the RTL.
     - ``messages_stretch`` with stretches before the restart (protocol
       model); RTL not covered
   * - 43
     - Rule 3a in the cycle of a drop (protocol model, results 5.10). A
       carrier that has turned inactive holds E behind a head that rule 1
       drops in the same cycle, and rule 3a skips E on another carrier's
       later head although E is in the buffer. The resequencer holds skips
       while a head is being fetched, but in the cycle of the drop the old
       head is still valid, so that hold starts one cycle late.
     - minor
     - None in this release. The model closes it with a wait that rule 3a
       may lack in the RTL (``FETCH_WAIT``); the gap is read from the
       resequencer's skip term and was not shown in simulation. The case
       needs a carrier silent for ``TIMEOUT`` with a segment queued.
     - ``mutant_fetch`` of the protocol model; RTL not covered
   * - 44
     - Utilization of the fixed outline. The gates take the enable logic out
       of about 3,500 flops, some 54,000 um2 less 110 gates of 31 um2, 1.4
       points of the core less the keep-out, so the scan-inserted netlist
       falls from 52.2% to about 50.8%, outside the floorplan check's band
       of one point around 52%.
     - serious
     - The outline was sized at 52% at RTL freeze and stays fixed, and no
       logic is added to reach a size. The specification (7, 9.4) states
       the fall, and the floorplan check holds the frozen core and a
       utilization of at most 53%. Keeping the band would have meant
       gating about 1,500 fewer flops, 5 to 6 mW of the estimate.
     - floorplan check in CI (``frozen_core``, ``utilization``); gated
       synthesis area by unit (record ``release3``)
   * - 45
     - The savings by unit did not follow from the formula of 9.2: two units
       claimed more than the formula gives at zero duty, because the
       per-flop figure was taken from measured internal power, data
       switching included.
     - minor
     - The table of 9.3 is recomputed with the formula and the measured
       duties of the banks as built (17.9 mW), and the aim needs 35% of it.
     - sign-off power of the routed layout by group, against run W (record
       ``release3``)
   * - 46
     - The formula is not an upper bound: the leaf share of a flop clocked
       every cycle is nearer 1.9 uW than 1.2, and the buffers below each
       gate, which switch while it is open, are left out.
     - minor
     - 9.2 calls the formula an estimate and names both errors; the saving
       is measured on the routed layout.
     - sign-off power of the routed layout (record ``release3``)
   * - 47
     - A gate's clock leads its flops by one to three cells, not one: only
       banks of eight flops or fewer hang directly on the gate, and the 512
       flops of ``entry_valid`` sit two buffer levels below it.
     - minor
     - 9.2 gives the lead by bank size and the enable time it leaves (4.5 ns
       at least); no enable was found with more logic than that.
     - sign-off's clock gating checks in both modes at both corners
       (``slack``)
   * - 48
     - The rule as written selects 107 banks: it also takes the deframers'
       silence counters and three resequencer banks whose enables come from
       the one-cycle loop, which the plan left out without saying why.
     - minor
     - 9.2 states the exclusions: banks whose enable is computed from head
       select or E, and the deframers' silence counters with the rest of
       that unit.
     - ``make register-table`` on the gated RTL against the gates in the RTL
   * - 49
     - The plan did not say that its RTL carries release 2.1's count stop,
       which up to release 2.1 existed only as the ECO's patch. Built from
       release 2.0's RTL, a flagged segment whose code falls after its
       header outlasts the hold and starts a second restart.
     - minor
     - 9.3 states that release 3.0 starts from release 2.1's RTL with the
       patch folded in; ``rtl/`` and ``tb/`` hold it.
     - ``restart_far_code``, ``restart_code_drop``, ``restart_stall``,
       ``restart_again`` and ``restart_old`` on the gated RTL (``make
       restart-rows``; coverage and mutants count them)
   * - 50
     - Row 36 after the first patch of release 3.1, which took a flagged
       head after a plain one on the same carrier as a further restart. One
       carrier at TIMEOUT 4,000, the first restart seen at t = 0, m_axis
       stalled from t = 1,000 with a flagged segment under release. The
       buffer is full at about t = 5,100 and drops every later segment
       whole: the first window's plain segments, the second restart's sweep
       idles and its first flagged segments. After the stall the carrier's
       heads are the first window's flagged segments followed directly by
       the second's, so no plain head lies between and the second restart
       is not detected; its segments are released into the first
       numbering against the first context table.
     - serious
     - Each deframer marks the first kept segment of a restart window (a
       header with RESTART after one without), and passes the mark on past
       segments that the buffer drops whole; the mark travels in bit 38 of
       the buffer's header word. A marked head on a carrier that has shown
       its window in the hold is a further restart (specification, 4.2 and
       4.5).
     - ``restart_second``
   * - 51
     - The first patch's queued renewal bit was cleared when the carrier had
       nothing queued. A flagged segment that ends at t = 100 on a carrier
       whose release of an old segment waits on m_axis is counted in the
       buffer only about 5 cycles later, so the bit cleared at t = 101 and
       was not set again; the hold ended near t = 4,570 and the flagged head
       started a second restart at t = 8,000.
     - serious
     - A 9-bit count for each carrier of flagged segments kept in the
       buffer, raised at the segment's end at the deframer and lowered when
       its head loads (4.5).
     - ``restart_queued``
   * - 52
     - Flagged idle segments were not counted. A carrier that carries only
       flagged idles in the window, queued behind its stalled release of an
       old segment, let the hold end at t = 2,384; the first idle loaded
       after the stall at t = 6,375 started a second restart.
     - serious
     - Flagged segments of every kind are counted (4.5).
     - ``restart_queued`` with ``+queued=idle`` (three restarts on release
       3.0, one on the patched RTL)
   * - 53
     - A restart whose whole window is dropped for want of buffer space while
       no hold is under way. The mark lands on the first plain segment of
       the new numbering, which is dropped as behind E with those after it;
       acquisition then takes E with a skip marker only, and the context
       table is kept. Release 3.0 behaves the same.
     - serious
     - A fresh marked head starts a restart outside the hold as a flagged
       head does (4.5).
     - not covered by a directed run
   * - 54
     - A restart detected on a marked plain head cleared ``flag_seen``, so
       the first part dropped that head and the next 54 heads of the new
       numbering as old.
     - minor
     - The restart leaves ``flag_seen`` set for the carrier of the marked
       head, and a marked head is never old (4.5).
     - not covered by a directed run
   * - 55
     - Row 42 (late restart behind an old segment), row 43 (rule 3a in the
       cycle of a drop) and row 38 (cfg reset 100 cycles into a fade at
       TIMEOUT 4,000): worked through the patch, each holds; the patched
       resequencer alone released 0 to 3, released 10 and counted one
       restart where release 3.0 dropped 2 and 3, skipped 10 and counted
       two.
     - none
     - none needed
     - ``restart_late``, ``skip_in_drop``, ``restart_cfg_reset``
   * - 56
     - A flagged segment abandoned at code 0 during the hold: the flagged
       count rises as the deframer ends it and the truncated head loads
       within the hold. Holds.
     - none
     - none needed
     - ``restart_abandon``
   * - 57
     - An old segment under release when the hold starts, with m_axis held
       for more than 3 x TIMEOUT and old 1002 queued behind it: 1002 reaches
       its head only after the first part, is not dropped as old and is
       later than E in the new numbering, so rule 3a skips new numbers
       queued behind it and 1002 is released into the new numbering.
       Release 3.0 behaves the same.
     - serious
     - Not mended in release 3.1; the first part would need a count of its
       own for a carrier under release. Listed open
       (``restart_hold_limits``, specification 4.5).
     - ``restart_queued`` (stall and queued flagged segment); the late old
       segment's skips are not checked
   * - 58
     - Two far-end restarts closer together than the carriers' skew: each is
       detected on the fast carrier and again on the slow one (three
       restarts counted for two), and the slow carrier's segments of the
       first numbering are released into the second. A carrier down from
       inside the first window to inside the second brings no mark for the
       second.
     - serious
     - Not mended; the sender would have to mark each window on every
       carrier. Listed open (``restart_hold_limits``, specification 4.5).
     - not covered
   * - 59
     - A write of TIMEOUT or MIN_CODE during a hold (rows 22 and 37) is now
       held until the hold ends, and applies within two core cycles after
       it, not in the first cycle as the first text said. A write, or a cfg
       reset, in the 13 to 580 cycles before a hold still reaches it while
       the activity counts keep the old value, so the hold can end inside a
       frozen window.
     - minor
     - Text corrected (4.5, interface document 2); writes are to be made
       while no restart is expected.
     - ``restart_cfg_reset`` (write during the hold); the write before a
       hold is not covered
   * - 60
     - Each domain's reset during a hold and the first cycle after it, shift
       mode, and the loop of head select and E advance: the core reset
       clears the new registers, the cfg reset's default waits for the end
       of the hold, a car reset truncates the open segment as before; the new
       registers are scan flops on the core clock; every new term in the
       loop is a register, and moving the drop term within rule 3 adds no
       depth. Holds.
     - none
     - none needed
     - ``resets``; scan shift of the ECO netlist; E loop slack 2.102 ns
       before and 1.541 ns after the ECO at the slow corner (flow, on the
       extraction that sign-off reads)
   * - 61
     - A segment given back after a fall to code 0 that no other carrier
       cuts at its size (caps 128/255/0/0, 1,522-byte frames, a fall of
       300 clk_car cycles) is held until the other carriers take later
       segments, which carriers at code 0 never do: the store release
       stops, ``s_axis_tready`` stays low and no carrier sends payload
       again.
     - serious
     - Mended: the segment is dropped once each other carrier has taken a
       later segment or gone 60 clk_car cycles without one (3.3).
     - ``code_zero_store``
   * - 62
     - A carrier down at the far end through a whole restart window keeps a
       window count of 1; a second restart in the same hold raises it to 2,
       so its mark of the second window and all its new numbering in the
       first part are dropped as old (0 of 12 frames delivered).
     - serious
     - Mended: when the first part ends, the count of a carrier with
       nothing queued, arriving or under release is cleared (4.5).
     - ``restart_down_window``
   * - 63
     - The text said the credit starts at 0 when the core domain leaves
       reset; the RTL resets it with the car domain only, and a core reset
       holds it, since the code is 0 then.
     - note
     - Text corrected (3.4).
     - ``credit_after_reset`` (core and car reset)
   * - 64
     - A given-back segment whose second carrier also falls before its
       header leaves is dropped, not given back again.
     - note
     - Text states it (3.3).
     - not covered
   * - 65
     - At codes of about 13 or below a given-back segment is always
       dropped, since the other carriers ask more than 60 clk_car cycles
       apart; the text promised it would normally be taken.
     - note
     - Text corrected (3.3).
     - not covered
   * - 66
     - During a stretch at code 7 or below, the overdue carrier takes its
       next segment more than 64 cycles before the stretched one ends, so
       each other carrier stores a second idle header.
     - note
     - Text corrected (8.4: one or two stored idles).
     - ``code_drop_install`` (at code 1)
   * - 67
     - A carrier four windows behind in one hold saturates its count at 3,
       and its fourth mark is taken for a further restart.
     - minor
     - Text states it (4.5); not mended.
     - not covered
   * - 68
     - With the header loaded only for its slot, the clk_car cycle after a
       segment's last word had nothing to send and capped the credit at
       255, so at codes 129 to 254 part of the rate was lost: at code 200
       with 64-byte frames 76,471 words in 100,000 clk_car cycles against
       78,431.
     - minor
     - Mended: the credit is kept in that cycle (3.4); 78,431 after.
     - ``code_rate`` (codes 200 and 140)
   * - 69
     - A core reset, like a car reset, abandons a header that is loaded
       but has not left (5 to 14 times in 2 million core cycles of the
       review's runs); the text named the car reset only.
     - note
     - Text corrected (3.3).
     - ``resets``
   * - 70
     - The cut still sizes a segment and sets its shadow pacer by the code
       of the coming edge, not that of the header's edge, so a fall from
       255 to a code of 1 to 15 seen one cycle ahead still gets a 128-byte
       segment, which turns overdue and pauses the other carriers. Release
       4.0 cut earlier still.
     - note
     - Not changed; the overdue pause bounds it (3.4, 8.4).
     - ``code_fall_cut``
   * - 71
     - Run ``resets`` failed on two checks of the testbench that the new
       timing reached: a frame's first segment lost at a car reset was
       given the previous frame's kind, and the held-beat check on m_axis
       was still armed when the synchronized core reset withdrew the beat.
     - note
     - Testbench corrected; the design holds (3.4, 5.3).
     - ``resets``
   * - 72
     - At full load at code 255, where the segments of all four carriers
       ended at one clk_car edge, only three of the next segments were cut
       in that clk_car cycle (one in each of phases 1 to 3), so one carrier
       sent nothing for one or two cycles while frames waited: 12 empty
       word slots in 1,000 clk_car cycles in which the ends met 8 times.
     - serious
     - Mended: a request stands through the phase 0 after the coming edge,
       a segment cut then has its header loaded in phase 1, and a
       segment's first store read goes ahead of the other reads (3.3).
     - ``line_rate``; gearbox refill proof (``make gearbox-proof``)
   * - 73
     - With the request standing through phase 0, a carrier whose code
       comes from ``OVERRIDEk`` was given a segment in the phase 0 in which
       the carrier sides come up from a car reset, before its warm-up was
       set, so a data header left 17 to 20 core cycles after the reset; on
       a carrier with line delay the far end skipped its number and
       dropped it, and the frame was lost.
     - serious
     - Mended: no segment is cut in that phase 0 (3.5).
     - ``car_reset_override``
   * - 74
     - An idle header taken in the core cycle of a phase-0 cut carries the
       number of that cut, not the next one. The promise of no lower
       number still holds, so the receiver is not affected.
     - note
     - Text corrected (2.6).
     - not covered
   * - 75
     - The crossing list for the clock owner still gave the header
       registers as loaded only when car_phase is 0 until a layout renewed
       it.
     - note
     - The list is renewed from release 4.2's layout (integration notes,
       section 6.3).
     - ``make crossing-list``
