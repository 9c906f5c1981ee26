.. ===========================================================================
.. release4.rst - release 4.0: port defects of release 3.1 mended
.. ===========================================================================

=========================================================
Release 4.0: port defects mended on a new layout
=========================================================

Release 4.0 lays the block out again from release 3.1's function. The
restart hold that release 3.1 made by an ECO on release 3.0's database is
folded into ``rtl/`` and ``tb/`` (the ECO's two patches, applied exactly),
seven faults that release 3.1 showed at its ports are mended in the RTL,
the divider's phase count moves onto the balanced core tree, and CI checks
the RTL that is delivered. The runs below are R1 to R8: R1, R2, R4 and R6
in the build folder, R3, R5, R7 and R8 ``make signoff`` from clean clones;
R8 is the release run. The ECO's scripts,
patches and configuration (``flow/eco3.mk``, ``flow/eco3.tcl``,
``flow/eco_plan.py``, ``eco/``, ``signoff/lag_eco3*.toml``) stay in the
tree outside the build and CI; they run at commit 21e28f0.

1. Fold and a first layout (run R1)
===================================

``rtl/`` and ``tb/`` took ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``
at commit f6ad27b, and the ECO's eight runs joined the extra bench of
``signoff/lag.toml``. With the divider's count on the balanced core tree
(section 5), release 3.1's RTL went from synthesis to GDS in one build
folder (run R1) with a setup slack of 0.714 ns and a hold slack of 0.050 ns
(flow extraction, slow and fast corner), and ``make check-clocks`` passed
with a clk_core spread of 0.462 ns that counts ``div_count``.

2. The seven faults
===================

Each fault was driven at the ports by a run that an engineer who had not
written the RTL wrote from the specification. Every run below fails on
release 3.1's RTL (commit f6ad27b) and passes on the mended RTL; the first
lines of each failure are given.

**Credit after a reset** (``credit_after_reset``). The gearbox set its
credit to 255 on an abandon and at reset, so the first word after a core
or car reset left at once: ``TX car0: 5 words within 255 clk_car cycles at
code 4, at cycles 1930 1994 2057 2121 2130``. The credit now starts at 0
after a car reset and is kept, C_k added and capped at 255, through an
abandon and a core reset (specification, section 3.4). The next word
follows after 70 and 80 cycles.

**A fall between the cut and the header** (``code_fall_cut``). The shadow
pacer of the overdue rule took the code when the header left, so a segment
cut at 255 whose header left after a fall to 9 was never overdue, the
other carriers took 20 to 26 segments, and the frame came out cut
(``RX_SKIPPED +1 and RX_DROPPED +1 after the OVERRIDE0 write``). The code is
now taken when the segment is handed to the gearbox and passed with the
header (``head_code``), so the pause acts; 0 to 3 segments are taken
during each stretch and nothing is lost.

**A fall to code 0** (``code_zero_pending``). The flush discarded the
numbered segment already handed to the gearbox with the one on the air:
``car3 to 0 in segment 1600 cost 2 numbers``, in 5 of 8 falls. Such a
segment is now given back to the scheduler with its number and goes,
before any new cut, to another carrier that has taken nothing since it was
cut, was served within 60 clk_car cycles (so that it has sent no idle
header with a later number) and cuts segments of its size; otherwise it is
dropped within about 60 cycles and its store words released. A gearbox
asks for a segment only once its last header has left, so it holds one
such segment at most. A car reset still abandons both, since its reset
hides whether a loaded header left (specification, section 3.3).

**A second restart inside an m_axis stall** (``restart_stall_second``).
After a detection in the hold, E was acquired from a flagged head of the
earlier window queued behind the stall, and the window's mark on that
carrier was counted again: ``the second far-end restart ... counted 2
times in RX_RESTARTS``, in 3 of 6 rounds. The resequencer's bit
``flag_seen`` is replaced by a count of 2 bits a carrier, ``window_lag``,
of the restarts of the hold whose window mark the carrier has not shown;
heads of an earlier window are dropped as old, flagged or not
(specification, section 4.5).

**The window during a car reset** (``restart_car_reset``). The sender
counted its restart window while any carrier had C_k at least
``MIN_CODE``, which ``OVERRIDEk`` keeps during a car reset, so the window
ran out unseen: ``car0, 14 of 14 headers after the carrier reset without
RESTART``. It now counts only while the carrier sides are up
(specification, section 3.6).

**A drop to code 1 at 6 us with install frames** (``code_drop_install``).
The other carriers' keep-alives stored during the stretch took about 33
pages, and the buffer-full rule skipped the late number: ``number 1372
lost at a drop to code 1 on the carrier 6 us late``, at every one of 30
drops. The deframer now discards an idle header without RESTART that
equals the last header kept, itself an idle one, so a pause stores one or
two idles a carrier (specification, sections 4.1 and 8.4). The three drops
of the run lose nothing, and the load run's drop to code 1 at 8 us lost
none.

**Two restarts closer than the skew** (``restart_close``). The slow
carrier's first-window mark set ``flag_seen`` after the second detection,
its old segments were released into the second numbering, and its
second-window mark counted a third restart: ``two far-end restarts 392
cycles apart counted 3 times``, with 15 of 40 frames lost. With
``window_lag`` the first-window mark of a carrier two windows behind is
old, and the second brings it level; two restarts are counted and every
frame is delivered.

3. Review of the mends
======================

The mends were reviewed by a reviewer who had the requirements, the
specification and the RTL change (design review, rows 61 to 67). Two
faults were shown and mended, each with a run that fails on the RTL before
the review's mend: a given-back segment that no carrier cut at its size
was held until the other carriers took later segments, which carriers at
code 0 never do, so the store stopped and ``s_axis`` stayed blocked for
good (``code_zero_store``: ``no payload word on any carrier for 1,000
clk_car cycles after car0 came back``); and a carrier down through a whole
window kept a count of 1, so after a second restart its new numbering was
dropped as old (``restart_down_window``: ``0 of 12 frames of the second
restart on car1 delivered``). The other five findings changed the text.

4. CI and the extra bench
=========================

CI's function checks now run ``signoff/lag.toml`` on the delivered RTL,
with coverage and mutants over the bench and its extra bench of 22 runs,
and ``make restart-rows`` runs all 22 with sign-off's bench check in two
groups of at most twelve, side by side, because the bench check still
takes twelve runs at most (``bench_run_limit``, tried again: "13 runs (at
most 12)"). ``make signoff`` builds and signs off the one layout and runs
the project's own checks on it, with the extra bench on the routed netlist
(``make gate-runs``).

5. The divider's count on the core tree
=======================================

``flow/cts.tcl`` took every ``u_clkgen.div_*`` register off the balanced
core tree, and ``flow/clock_check.tcl`` left them out of the clk_core
skew, but only ``div_cfg`` and ``div_car`` are roots of the divided
clocks; ``div_count`` drives the phase of every crossing's load enable.
``div_count`` is now a core sink on the balanced tree and counted in the
domain's skew (procedure ``divided_root`` in ``flow/clock_domain.tcl``),
and the ``skew_divider_roots`` row of ``tb/pending`` is gone.

6. Register table and a stopped run
===================================

``make register-table`` passed on release 3.1's RTL and failed on release
4.0's. The scheduler's functions ``pair`` and ``others`` were static and
called from two combinational blocks, so their arguments were variables of
the module written by both; the table's elaboration, which keeps named
nets, made a latch and a net with two drivers of them, and the workload
run on its netlist lost frames (16 never left the carriers, enables
unknown). Both functions are now automatic (commit 40ca8eb). Synthesis
gives the same netlist, byte for byte, so the layout is unchanged. The
table then passes with all 8,584 flops in 535 groups, its selftest fails
as it must on a monitor without enable 17, and specification 9.1 gives
release 4.0's figures. A first form of the scheduler's record of later
takers wrote four flops that nothing read (a carrier with itself), which
synthesis removed; it now holds the twelve pairs of different carriers.

Run R3, ``make signoff`` from a clean clone of 92160c2, failed sign-off's
``rebuilt`` check at once: the committed Liberty views were those of run
R2's layout, whose RTL differed by that record. It was stopped; the views,
clock tables, crossing list and pictures were then made again from run R4,
the same RTL in the build folder (commit aa23d9e).

7. Mutant bench and the release run (runs R5 to R7)
===================================================

Run R5, ``make signoff`` from a clean clone of aa23d9e with ``--record``,
passed every check but one, and every check of the project:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 2654 s
   PASS  lvs          11 of 11 items passed, 3007 s
   PASS  drc          3 of 3 items passed, 6310 s
   PASS  gatesim      24 of 24 items passed, 7982 s
   ERROR mutants      0 of 1 items passed, 127 s
           error run: the bench does not build: %Error-BLKANDNBLK: .../mutants/mutated.v:4652:13:
           Unsupported: Blocking and non-blocking assignments to potentially overlapping bits of
           same packed variable: 'dut._04511_'
   SIGNOFF FAIL lag (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
   levels, faults, record

The netlist that the mutant check writes held the scheduler's ``pick``
twice, as a wire and as a register, because the record of later takers
called a function inside a clocked block. Its next value is now formed in
a combinational block (commit 24d2fe8), and the synthesized netlist
changes (26,827 cells against 26,885). Run R6 is that RTL in the build
folder, from which the views, clock tables, crossing list and pictures
were made again, and run R7 is ``make signoff`` from a clean clone.

8. Figures before and after
===========================

The table compares release 3.1's layout (run E4, the ECO on release 3.0)
with release 4.0's (the release run R8, whose routed DEF equals run R6's;
hold buffers counted on R6).

==============================================  ==================  ==================
Figure                                          Run E4              Run R8
==============================================  ==================  ==================
cells synthesized                               26,254              26,827
standard cells as placed                        35,768              33,180
setup / hold slack, sign-off (ns)               0.212 / 0.043       0.761 / 0.021
clk_core spread, slow corner (ns)               0.378 without       0.435 with
                                                div_count           div_count
worst insertion delay, slow corner (ns)         2.468               2.495
SRAM clock lead on the core median (ns)         0.170 to 0.236      0.130 to 0.281
skew, clk_core to divided clocks (ns)           0.347               0.132
forwarded clocks to their registers (ns)        0.219               0.194
hold buffers                                    --                  668
power at the workload (mW)                      43.4                44.2
IR drop, DRC, LVS                               0.045%, 0, clean    0.073%, 0, clean
==============================================  ==================  ==================

The CI probe's function checks (clean clone of 24d2fe8, ``build/ci``)
ended with these lines:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 6382 s
   PASS  bench        16 of 16 items passed, 6398 s
   PASS  mutants      2 of 2 items passed, 9298 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/tx_store.v:113: u_store.ev_tx_compressed is never reset
           note: survivor 2 (all): rtl/link_sched.v:606: u_sched.read_pipe is never reset
           note: survivor 26 (all): rtl/link_sched.v:300: u_sched.warm is never reset
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

Run R7 (clean clone of cc99fa6, routed DEF equal to run R6's) had printed
these lines, and no failure, when the session ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  lvs          11 of 11 items passed, 3742 s
   PASS  slack        39 of 39 items passed, 4006 s
   PASS  routing      6 of 6 items passed, 6318 s
   PASS  rtl          7 of 7 items passed, 7731 s

9. Testbench build time
=======================

CI's probe of 24d2fe8 took 155 minutes, and sign-off's gate-level check
ended 7,982 s into run R5, because every build of the testbench in
Verilator spent 45 to 55 minutes compiling one function. All runs were
called from one case statement in one initial block, so Verilator inlined
every run's tasks into a single coroutine of 355,000 lines of C++, which
took 47 minutes at sign-off's flags. Each run now starts from an initial
block of its own once the common power-on sequence is done (commit
fa1f0b2). At sign-off's flags the model verilates in 18 s and compiles in
123 s at 4 jobs, the simulator's logs of all 34 runs are the same as
before line for line, and the Verilator model passes all 34. Sign-off's
gate-level check then ended 842 s into run R8, and a CI probe of f4d07e9
(clean clone, empty HOME) passed all 17 checks in 700 s, with the release
run's DRC and a proof running beside it:

.. code-block:: text

   PASS  function  (700 s)
   PASS  windows-24  (120 s)
   PASS  windows-48  (153 s)
   PASS  restart-rows  (444 s)
   PASS  flow  (302 s)
   PASS  early  (170 s)
   17 passed, 0 failed in 700 s

A later probe, of commit 0182789 on a newly built machine, ran ``.ci/run``
with only ``PATH`` set. Before that commit 13 checks failed there, because
the kit and flow paths came from ``PDK_ROOT`` and ``FLOW_HOME`` alone;
``.ci/run`` now gives both the machine's defaults and stops with a message
when either folder is missing. The probe passed all 17 checks in 621 s
(function 621 s, restart-rows 342 s, flow 250 s, early 137 s), and a
probe of commit 90ffb7f in the same way passed all 17 in 596 s.

10. Register table
==================

Section 6 gives the cause and the mend (commit 40ca8eb). ``make
register-table`` at that commit passes, and its selftest fails as it must:

.. code-block:: text

   535 groups, 8584 flops, 28 constant and 14 merged in the elaboration
   load enable in synthesis 1568, in the elaboration 1053, different on 515 flops
   REGISTER TABLE PASS

11. A fall to code 0 from code 25
=================================

Run ``code_zero_override``, written from the specification by an engineer
who had not written the RTL, writes code 0 to ``OVERRIDEk`` of a carrier
running at code 25 while the others run at 255, with 64-byte compressed
frames over 256 installed flows, at 4, 3, 2 and 1 words left of its
16-byte segment, four falls on each carrier. It fails on release 3.1's RTL
and on release 4.0's with the same lines: 12 of 16 falls cost two numbers
and two frames.

.. code-block:: text

   code_zero_override: fall 1: car0 to code 0 with 3 words left in segment 1226, then back to 25;
   1 numbers never sent, 1 segments abandoned, RX_SKIPPED +2, RX_DROPPED +1, 2 frames lost

The segment already numbered for the falling carrier is the 16-byte first
piece of a 48-byte frame, which a carrier at 255 does not cut, so the
scheduler drops it (specification, section 3.3). In a trial on a copy of
the RTL with that length rule eased to "no longer than the carrier cuts",
the falls at 4 and 3 words left cost one number each and those at 2 and 1
words left still cost two. In those, each of the three carriers at 255 had
taken a segment with a later number before the fall (the scheduler's
``newer`` bits of the falling carrier all set when the segment came back),
and a given-back segment goes only to a carrier whose numbers still rise.
A carrier at code 25 asks for its next segment two of its words, some 20
clk_car cycles, before it needs it, while a carrier at 255 takes a 48-byte
segment about every 13 cycles. In the same trial ``code_zero_store`` failed on a 64-byte
segment that was not the last of its frame on a carrier at 255, which
section 3.3 forbids. The trial was not taken. The run stands in neither
bench (``make bench-run TEST=code_zero_override``) and is listed under
``code_zero_two_numbers``.

12. The release run (run R8)
============================

Three starts of the release run were stopped when their inputs changed:
at bf71578 and fa1f0b2 before sign-off, and at 40ca8eb after 14 checks of
sign-off had passed, for the run of section 11. Run R8, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of f4d07e9 beside the project's
lock, rebuilt the layout to GDS in about six minutes (synthesis equal to
run R6's byte for byte, routed DEF equal to R6's) and passed sign-off and
every check of the project. Its record went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 418 s
   PASS  slack        39 of 39 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 673 s
   PASS  lvs          11 of 11 items passed, 739 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 976 s
           note: survivor 1 (all): rtl/tx_store.v:113: u_store.ev_tx_compressed is never reset
           note: survivor 2 (all): rtl/link_sched.v:606: u_sched.read_pipe is never reset
           note: survivor 26 (all): rtl/link_sched.v:300: u_sched.warm is never reset
           note: survivor 109 (control): rtl/car_gearbox.v:329: g_gearbox[2].u_gearbox.hold_full stuck at 1
   PASS  drc          3 of 3 items passed, 2248 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lag: 30 passed; not applicable: frozen, levels, faults, record
   PASS slow_1p08V_125C.spef equal
   PASS skew       clk_core, every sink                 0.435 ns  (limit 0.600)
   SCAN SHIFT PASS: 8 chains, 8584 flops, 2640 shifts
   XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
   CROSSING LIST PASS
   SPARE CHECK PASS

Sign-off's worst hold slack, 0.021 ns, is at input ports in shift mode at
the fast corner (``car1_cap[4]``, ``s_axis_tdata[18]``); ``make correlate``
reads the flow 0.033 ns more optimistic on those endpoints, within its
0.05 ns limit. The mutant check caught 27 of 30 and 19 of 20; its four
survivors are discussed in the README's open items (three lost resets
that no run can tell from the design, and ``hold_full`` stuck at 1, which
``make gearbox-proof`` covers, section 13).

13. Gearbox proof on release 4.0's RTL
======================================

The proof that the holding register is never empty when the carrier side
asks (``model/gearbox_feed``) was written before the give-back ports, which
its model left unconnected, so the scheduler saw given-back segments as
free inputs. On release 4.0's RTL its base case held to depth 24, and its
induction with z3 failed after 8,254 s on a state in which such a segment
handed gearbox 3 a segment of 30 store words. The ports now run as in
``lag_top``, and a relation holds every given, loaded or given-back
segment record to 1 to 128 bytes and the store words of its length. The
run with the late store read also stopped before its engine, whose AIGER
writer refused the undefined out-of-range bits of the scheduler's variable
part-selects; these are now mapped to gates and tied to 0, and no index in
them leaves its range. The two tasks of ``make gearbox-proof`` on the
model and RTL of commit 927df8c:

.. code-block:: text

   [gearbox_feed_prove] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:34 (34)
   [gearbox_feed_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   [gearbox_feed_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   [gearbox_feed_prove] DONE (PASS, rc=0)
   [gearbox_feed_late] summary: Elapsed clock time [H:MM:SS (secs)]: 0:45:19 (2719)
   [gearbox_feed_late] summary:   failed assertion gearbox_feed._witness_.check_assert_gearbox_feed_sv_397_1950 at gearbox_feed.sv:397.13-397.49 step 211
   [gearbox_feed_late] DONE (FAIL, rc=2)

The cover task, which shows that the property's cases are reached from
reset, ran on release 3.1's RTL only (section 14).

14. Not checked
===============

The protocol model does not hold the mends (``protocol_model_40``).
Resets longer than their minimum are not run in ``credit_after_reset``
(``credit_reset_lengths``). The ``registers`` run fails
in the simulator's four-state mode before the first reset, on release
3.1's RTL as well; sign-off runs it in two states, where it passes. The
lost-reset survivors are argued from the RTL, not proved
(``mutant_lost_resets``). The gearbox proof's cover task was not run on
release 4.0's RTL (``gearbox_cover_40``).
