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
with spares as input (rows 27 to 33). Every finding below held. The table gives the failing case, its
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
       this change, listed open.
     - not covered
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
     - not covered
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
     - Listed open in 4.5; the count stop of row 19 would close it.
     - not covered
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
     - ``make sketch-synth``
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
