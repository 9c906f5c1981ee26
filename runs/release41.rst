.. ===========================================================================
.. release41.rst - release 4.1: a fall to code 0 costs one number
.. ===========================================================================

=================================================
Release 4.1: a fall to code 0 costs one number
=================================================

Release 4.1 lays the block out again from release 4.0's RTL with one fault
mended: a fall to code 0 could cost a second number and a second frame.
The runs below are R9, in the build folder, and R10, ``make signoff`` from
a clean clone, the release run. Release 3.1's ECO scripts stay in the tree
outside the build and CI and run at commit 21e28f0, as before.

1. The fault
============

A segment's number was bound at its cut, which came when the gearbox would
need the segment within two carrier words. At code 25 that is some 20
clk_car cycles before the header could leave, and longer at lower codes.
When the code fell to 0 in that time, the numbered segment was stranded.
Release 4.0 gave it back to the scheduler, which handed it on only to a
carrier that cut segments of its length, had taken no later number since
the cut and had been served within 60 clk_car cycles. Where the codes
differ, at light load and at low codes no carrier met all three, so the
segment was dropped with its number and its frame, on top of the segment
on the air.

Run ``code_zero_unequal``, written from the specification by an engineer
who did not write the RTL, drives 40 falls on the ``cark_cap`` pins (codes
25, 40 and 64 on two carriers with every count of payload words left, a
light load with idle headers, and code 8). On release 4.0's RTL (commit
ab87eb6) 21 of them cost two numbers and two frames:

.. code-block:: text

   code_zero_unequal: fall 1: full load, car0_cap 25 to 0 with 3 of 4 words left in segment 1226 (3 unsent), then 25; 1 numbers never sent, 1 segments abandoned, RX_SKIPPED +2, RX_DROPPED +1, 2 frames lost
   code_zero_unequal: fall 37: full load, car3_cap 8 to 0 with 3 of 4 words left in segment 3554 (3 unsent), then 8; 1 numbers never sent, 1 segments abandoned, RX_SKIPPED +2, RX_DROPPED +1, 2 frames lost
   code_zero_unequal: 21 of 40 falls cost more than one number

Run ``code_zero_override`` (a write of code 0 to ``OVERRIDEk`` at code 25)
failed 12 of its 16 falls on the same RTL.

2. The mend
===========

A segment is now cut only when its header is certain to leave
(specification, sections 3.3 and 3.4). In the core cycle that starts at
each clk_car edge the gearbox samples its carrier side (the segment on the
air, its last words, the credit, the keep-alive count, the handshakes).
From that sample, the code of the coming edge and the code of the edge
after, it works out whether a header loaded in the next phase 0 leaves at
the second edge, and only then asks. The scheduler now takes each code one
clk_car cycle ahead of its use (``code_ahead``), which carriers 0 to 2 pay
with one clk_car cycle of latency on a code change, as carrier 3 did
already. The holding register may be loaded in phases 0 to 2, so the first
payload word of a segment cut in phase 3 is still in time. The give-back
of release 4.0, its record of later takers, its 60-cycle hold and its
length rule are gone, and the store keeps only the words still to be read.

On the mended RTL (commit 83b0acd and later) every fall of both runs costs
one number and one frame, or none where the pin acts after the segment has
ended:

.. code-block:: text

   code_zero_unequal: fall 1: full load, car0_cap 25 to 0 with 3 of 4 words left in segment 1233 (3 unsent), then 25; 0 numbers never sent, 1 segments abandoned, RX_SKIPPED +1, RX_DROPPED +1, 1 frames lost
   code_zero_unequal: fall 23: full load, car0_cap 64 to 0 with 1 of 8 words left in segment 769 (0 unsent), then 255; 0 numbers never sent, 0 segments abandoned, RX_SKIPPED +0, RX_DROPPED +0, 0 frames lost
   code_zero_unequal: 0 of 40 falls cost more than one number

Both runs, with ``code_zero_store``, are in the extra bench of
``signoff/lag.toml``, which CI runs with sign-off's bench check and
sign-off counts for coverage and mutants. The workload run gives 128 and
128 bits per clk_car cycle, and every run of both benches passes in the
simulator but ``registers`` in its four-state mode, the listed miss
``registers_four_state``.

The gearbox refill proof (``make gearbox-proof``) needed one more relation,
that the core side's sample equals the carrier side in phases 1 to 3;
with it the k-induction passes (31 s, and 48 s on the RTL with the rate
mend of section 6). Its run with the store read one core cycle late fails
at step 243, as it must (5,090 s, and 4,939 s with the rate mend): a later
payload word granted in phase 2 reaches the stage register in phase 3, in
which the holding register is not loaded. Release 4.0's run failed at
step 211.

3. Two testbench checks
=======================

The new timing reached two checks of run ``resets`` that the engineer who
maintains the testbench found at fault, by the specification, and
corrected (commits 4413f93 and ae1543f):

- A car reset abandons a header that is loaded but has not left
  (section 3.4). At the phase-2 car reset the lost number was a frame's
  FIRST segment, and the TX checker filled it with the previous frame's
  kind, so the rest of the new frame failed with ``segment 275 has kind 2
  in a frame of kind 1``. A filled number now has no kind.
- The held-beat check on ``m_axis`` started to skip only three core cycles
  into a core reset, while the block, whose synchronized reset acts two
  edges after the pin (section 5.3), withdrew a beat that the sink had not
  taken. The check now follows a model of the two synchronizer stages.

Each correction was seen to fail on a wrong kind and on a withdrawn beat
outside reset.

4. A first layout (run R9)
==========================

The RTL of commit 83b0acd went from synthesis to GDS in the build folder,
on the flow of commit cb224b5. Its first route met setup and hold, but
``make check-clocks`` failed the insertion delay:

.. code-block:: text

   FAIL insertion  worst, u_compress.look_index[3]$_DFF_PP0_/CLK   2.733 ns  (limit 2.700)
        clk_core   7718 registers 2.317 to 2.733 ns, spread 0.416 ns; with 12 SRAM clock pins 2.172 to 2.733 ns, spread 0.561 ns

The late registers sit behind clock gates with small gated trees that hang
on leaf buffers eleven levels down the core tree (``clkbuf_8_4``, a
``sg13g2_buf_4`` with 0.147 pF, then ``clkbuf_leaf_69``). The ECO stage
now moves such a gate one level up and sizes the buffer of the upper net to
``sg13g2_buf_16``, or sizes the gate's leaf buffer instead where the move
would put an SRAM pair more than 0.30 ns ahead of the core median. Moving
the gates alone put their neighbours at 2.738 ns, and sizing the reorder
buffer's tap source put that pair 0.359 ns ahead, against the lead budget
of 0.33 ns (specification, section 8.6). With both rules (commit e2db210,
on the same routed database):

.. code-block:: text

   PASS insertion  worst, u_reorder.g_link[107].row_next[1]$_DFF_P_/CLK   2.665 ns  (limit 2.700)
        clk_core   7718 registers 2.286 to 2.665 ns, spread 0.379 ns; with 12 SRAM clock pins 2.152 to 2.665 ns, spread 0.513 ns

The views, clock tables, crossing list and pictures of run R9 are in
commit 98d8d6c.

5. Sign-off of the first layout (run R10)
=========================================

``make signoff`` from a clean clone of 98d8d6c rebuilt run R9's layout
(sign-off's ``rebuilt`` check found the committed views equal to those of
the run) and gave ``SIGNOFF PASS lag: 30 passed``, with every check of the
project passing, in 56 minutes. Its mutant draw left four survivors within
the bars: the three lost resets of release 4.0 and one new one,

.. code-block:: text

   note: survivor 91 (control): rtl/car_gearbox.v:444: g_gearbox[0].u_gearbox.phase_load stuck at 1 as the condition of 'end else if (phase_load) begin', in the logic of g_gearbox[0].u_gearbox.seen_quiet

which samples the carrier side in every core cycle instead of in phase 0
only. The carrier side changes only at clk_car edges, so the sample holds
the same value in every core cycle of the window in which it is read; the
two differ only when a car reset changes the carrier side between edges,
where the mutant stops cutting one to three core cycles sooner. A car reset
may abandon that segment anyway (specification, section 3.4), so no run
can tell them apart at the ports. This is argued, not proved by a tool.

6. The rate at codes 129 to 254
===============================

The review of the cut (design review, rows 68 to 71) measured the rate of
every carrier under full load at codes other than 255 with a stress
testbench of its own. With the header loaded only for its slot, the clk_car
cycle after a segment's last word had nothing to send, and the pacer held
the credit at 255 there, so the credit the segment had left was lost:

================  ==============  ===============  ==============
Code              Release 4.0     4.1, capped      4.1, kept
================  ==============  ===============  ==============
140               54,902          54,168           54,902
200               78,431          76,471           78,431
================  ==============  ===============  ==============

The figures are words per carrier in 100,000 clk_car cycles with 64-byte
frames; the code's own rate is 54,902 and 78,431. The credit is now kept in
that cycle (commit 6d6b16c, specification 3.4), and run ``code_rate``,
written from the specification by an engineer who did not write the RTL,
holds each carrier to floor(25,500 x C / 255) words within two at codes
200, 140 and 170. It passes with exactly 20,000, 14,000 and 17,000 words,
and fails on the capped form with 19,500, 13,813 and 16,575. The run is in
the extra bench.

7. Layout of the rate mend and the release run (runs R11 and R12)
=================================================================

The RTL with the rate mend went from synthesis to GDS in the build folder
(run R11, commit 6770dfa). Its tree came out with the worst register at
2.516 ns, so the ECO stage moved no gate, and ``make check-clocks`` passed
with a clk_core skew of 0.493 ns and SRAM leads of 0.158 to 0.315 ns. The
views, clock tables, crossing list and pictures of R11 are in commit
bf9a7a8. ``make signoff`` from a clean clone of that commit (run R12,
58 minutes) found the committed views equal to its own and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1981 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 91 (control): rtl/car_gearbox.v:456: g_gearbox[0].u_gearbox.phase_load stuck at 1 as the condition of 'end else if (phase_load) begin', in the logic of g_gearbox[0].u_gearbox.seen_quiet
   PASS  drc          3 of 3 items passed, 2530 s
   SIGNOFF PASS lag: 30 passed; not applicable: frozen, levels, faults, record

Every check of the project passed after it: the flow's SPEF equal to
sign-off's at three corners, the clock checks and tables, the scan shift,
the four-state run, the crossing list (45 groups), the Liberty views
within 3.3 ps of flat timing, the spare cells (all 12 kinds, reach
322.7 um) and the 25 extra runs on the routed netlist. The rtl check
noted that 27 of 28,381 compare points (the top byte of ``code_ahead``,
loaded straight from the shared multiplier) rest on 20,000 random cycles
rather than a proof. ``runs/signoff.csv`` is R12's ``--record``. CI from
a clean clone of 01393dc, with only ``PATH`` set, passed 17 of 17 checks in
765 s, the extra bench's 25 runs with sign-off's bench check among them
(456 s).

8. Figures before and after
===========================

The table compares release 4.0's layout (run R8) with release 4.1's
(run R12; hold buffers counted on R11).

==============================================  ==================  ==================
Figure                                          Run R8              Run R12
==============================================  ==================  ==================
falls to code 0 costing two numbers             21 of 40, 12 of 16  0 of 40, 0 of 16
words at code 200 in 25,500 clk_car cycles      20,000              20,000
cells synthesized                               26,827              27,522
standard cells as placed                        33,180              33,844
setup / hold slack, sign-off (ns)               0.761 / 0.021       0.606 / 0.048
worst insertion delay, slow corner (ns)         2.495               2.516
clk_core skew with the SRAMs, slow (ns)         0.435               0.493
SRAM clock lead on the core median (ns)         0.130 to 0.281      0.158 to 0.315
skew, clk_core to divided clocks (ns)           0.132               0.380
forwarded clocks to their registers (ns)        0.194               0.269
hold buffers                                    668 + 223 delay     1,039
power at the workload (mW)                      44.2                44.5
IR drop, DRC, LVS                               0.073%, 0, clean    0.045%, 0, clean
==============================================  ==================  ==================

The falls are those of runs ``code_zero_unequal`` and
``code_zero_override``, on release 4.0's RTL at ab87eb6. The rate of
release 4.0 comes from the review's stress testbench scaled to the window,
and release 4.1's from run ``code_rate``. Release 4.0's hold repair count
separated 223 delay cells from the buffers; release 4.1's report counts
both as hold buffers.

9. Not checked
==============

- The gearbox proof's cover task was not run on release 4.1's RTL, and
  none of its covers reaches a load in phase 1 or 2.
- The protocol model was not extended to the new cut.
- The mutant survivor of section 5 and the three lost resets are argued,
  not proved.
- The review's stress testbench, which checked over about 10 million core
  cycles that every cut header leaves at its slot and that every payload
  word equals the store, is not part of the project; its figures are
  quoted here only.
- At sign-off's release bars the mutant check binds on the design's own
  bench alone, where R12's draw catches 25 of 30 against 85%; the two
  mutants that only the extra run ``code_fall_cut`` catches cannot join it
  while sign-off's bench takes twelve runs (``bench_run_limit``).
