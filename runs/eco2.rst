.. ===========================================================================
.. eco2.rst - second ECO, the count stop from spare cells
.. ===========================================================================

=====================================================
Run record: second ECO, count stop from spare cells
=====================================================

1. Change
=========

Release 2.1 closes design review rows 19, 20 and 24, in each of which one
far-end restart could be detected twice. The restart hold is now also
renewed while a segment with RESTART is arriving at a deframer or its
release is under way or waits for m_axis (specification, section 4.5).
The RTL change is ``eco/eco2_rtl.patch`` and the testbench change
``eco/eco2_tb.patch``; ``rtl/`` and ``tb/`` stay release 2.0's, and
``make`` still rebuilds release 2.0 from them. The change is made as a
metal-only ECO on release 2.0's routed database (``flow/eco2.tcl``): no
cell is added, removed, moved or resized, and the new logic is made of the
spare cells that release 2.0 placed for this purpose.

The release netlist has no ``hold_renew`` net. Synthesis merged the term
into the hold registers' logic, and the only net of it is the flagged-head
term ``|(head_valid & head_restart)``, which the hold registers share with
``restart_seen`` in the resequencer's one-cycle loop (design review row
29). The stage finds that net by its structure, as the one net whose logic
reads the four ``head_valid`` and four RESTART head registers and nothing
else (``_3066_``), and follows each of its loads to the registers it
reaches. Two loads reach only ``hold``, ``hold_part`` and ``hold_count``
(``u_reseq._1052_/A`` and ``u_reseq._1733_/C``); the third is
``restart_seen`` (``_4540_/B``) and stays. The two hold loads move to the
output of

::

    renew_term = flagged_head | (hold & (hold_part != 0) & flagged_due)
    flagged_due = |(seg_open & seg_restart) | (rel_busy & head_restart[rel_sel])

(``eco/eco2_renew.v``). The added part is 0 outside the hold's last two
parts, so the moved loads give the patch's hold renewal and
``restart_seen`` reads the same through either net. Synthesis maps the term
alone with every cell but the spare kinds held back (12 cells), and each
cell takes the nearest free spare of its kind to the mean of its
registers and neighbours. Sign-off's ``equiv`` proves the layout's netlist
equal to the patched RTL's own synthesis.

2. Mapping
==========

Sections 2 to 5 and 7 give run X: the ECO stage and the sign-off of
``signoff/lag_eco2.toml`` on a copy of run W's build at commit 938063c.
Run Y, from a clean clone of 86ef0ec, gave the same routed DEF, record of
changes and flow report, byte for byte.

The table lists the term's cells as synthesis mapped them, the spare each
became and its place, and the nets they join. Register outputs are named
by their register; the release netlist's names of those nets are in the
stage's ``changes.tsv``.

=====  ===============  =====================  ====================  ===================================================
Cell   Kind             Spare                  Place (um)            Output, inputs
=====  ===============  =====================  ====================  ===================================================
_12_   sg13g2_inv_2     spare_19_inverter_0    (1355.52, 693.63)     eco2_01 = !rel_sel[0]
_13_   sg13g2_a22oi_1   spare_19_aoi22_0       (1360.32, 697.41)     eco2_02: eco2_01, head_restart[0], head_restart[1],
                                                                     rel_sel[0]
_14_   sg13g2_inv_2     spare_19_inverter_4    (1367.04, 689.85)     eco2_03 = !rel_sel[1]
_15_   sg13g2_a22oi_1   spare_5_aoi22_1        (1342.56, 523.53)     eco2_04: eco2_01, head_restart[2], head_restart[3],
                                                                     rel_sel[0]
_16_   sg13g2_a22oi_1   spare_5_aoi22_0        (1339.68, 523.53)     eco2_05: eco2_02, eco2_03, rel_sel[1], eco2_04
_17_   sg13g2_a22oi_1   spare_14_aoi22_1       (2115.84, 712.53)     eco2_06: seg_open[0], seg_restart[0], seg_open[1],
                                                                     seg_restart[1]
_18_   sg13g2_a22oi_1   spare_54_aoi22_0       (2121.60, 595.35)     eco2_07: seg_open[2], seg_restart[2], seg_open[3],
                                                                     seg_restart[3]
_19_   sg13g2_nand2_1   spare_53_nand2_0       (1913.28, 587.79)     eco2_08: eco2_06, eco2_07
_20_   sg13g2_a21oi_1   spare_15_aoi21_0       (1502.64, 497.07)     eco2_09: eco2_05, rel_busy, eco2_08
_21_   sg13g2_nor2b_1   spare_19_nor2b_0       (1366.32, 693.63)     eco2_10: eco2_09, hold (B_N)
_22_   sg13g2_o21ai_1   spare_19_oai21_0       (1386.00, 689.85)     eco2_11: hold_part[0], hold_part[1], eco2_10
_23_   sg13g2_nand2b_1  spare_19_nand2b_0      (1363.92, 693.63)     eco2_renew_term: _3066_ (A_N), eco2_11
=====  ===============  =====================  ====================  ===================================================

The term reads these registers, all on clk_core, so the crossing list is
unchanged: ``in_seg`` and ``seg_hdr[15]`` of the four deframers
(``seg_open``, ``seg_restart``), ``rel_busy`` and ``rel_sel`` of the
reorder buffer, and ``g_head[k].header[8]`` (``head_restart``), ``hold``
and ``hold_part`` of the resequencer. Every one of those nets stays within
the fanout limit of 8 (``rel_sel[0]`` reaches it), so no spare buffer
splits a net. The term's own nets are 2.27 mm of wire, the longest
``eco2_08`` at 506 um from the deframers' side to the resequencer's; with
the new branches of the register nets the change adds about 5 mm.

3. Spares used
==============

Twelve spares in six clusters are taken into use: cluster 19, beside the
resequencer, gives six (two inverters, one each of AOI22, NOR2B, OAI21 and
NAND2B), cluster 5 two AOI22, and clusters 14 (AOI22), 54 (AOI22), 53
(NAND2) and 15 (AOI21) one each. The spares left are these.

===========  ======  ====  ======
Kind         Placed  Used  Left
===========  ======  ====  ======
inverter     311     2     309
NAND2        281     1     280
NOR2         172     0     172
AOI21        163     1     162
OAI21        139     1     138
AOI22        98      5     93
NAND2B       80      1     79
NOR2B        80      1     79
XNOR2        80      0     80
MUX2         80      0     80
buffer       80      0     80
flip-flop    80      0     80
===========  ======  ====  ======

``make check-spares`` counts spares in use apart and takes the reach over
free spares only. The worst reach is unchanged at 386.7 to 410.7 um by
kind (limit 450 um), since the cells used lie near the middle of the die.
The nine tie cells whose loads were released stay placed; one of them
(``spare_5_tie_6``) has no load left.

4. Frozen figures
=================

``signoff/lag_eco2.toml`` keeps base layers, placement, ports, pins, pin
order, outline and clock tree of release 2.0's routed DEF. Sign-off's
``frozen`` check passed with these figures.

==================  =====  ==================================================
Figure              Value  Goal
==================  =====  ==================================================
cells_added         0      0
cells_removed       0      0
cells_resized       0      0
cells_moved         0      0
nets_rerouted       45     at most 86: 43 nets whose pins change, and as many
                           neighbours again
==================  =====  ==================================================

The stage destroys the wires of 40 nets (12 new, 18 register outputs, the
flagged-head term and 9 tie nets) and routes them incrementally; the
router moved 5 more. It reported no marker, and antenna check found none.

5. Timing of the changed paths
==============================

The flow's extraction gave every via a tenth of the technology LEF's
resistance, which read clock paths up to 90 ps short against sign-off
(record ``correlation``, section 4). The ECO stage therefore extracts
with the LEF's via values and times with the router's gate inputs apart,
and ``make eco2-timing`` times the hold registers' inputs on sign-off's own
extraction in one session per mode and corner (``flow/eco_timing.tcl``).

==========================================  ==============  ==============
Figure (ns)                                 Slow            Fast
==========================================  ==============  ==============
flow, through the term, setup / hold        1.799 / 1.116   5.815 / 0.420
sign-off extraction, hold registers, func   1.856 / 0.691   5.803 / 0.257
setup / hold
flow, whole layout, setup / hold            0.195 / 0.149   2.841 / 0.017
sign-off, whole layout, func setup / hold   0.196 / 0.136   2.834 / 0.015
==========================================  ==============  ==============

The changed paths keep 1.8 ns of setup and 0.26 ns of hold, so no repair
was needed and none was made. ``make eco2-correlate`` on the ECO's layout
gives the same 34 endpoints over 50 ps as on run W, because the flow's
stages up to release 2.0 keep their extraction; the record
``correlation`` gives what the next layout should change.

6. Tests
========

The restart counts below come from ``make eco2-rows`` in CI from a clean
clone of 86ef0ec (18 of 18 passed). The hand mutants of the term were run
with sign-off's bench on copies of the patched RTL in run X's build
folder: the two halves of the term with the patch of 938063c, the other
mutants with those of 234fda1 (``restart_again``) and 86ef0ec
(``restart_old``). The three directed runs of the testbench patch, at the settings of rows
19, 20 and 24, count ``RX_RESTARTS`` around one far-end restart. Sign-off
takes at most twelve runs in a bench and release 2.0's has twelve, so the
three are a second bench of the same top in ``signoff/lag_eco2.toml``
(coverage and mutants count them), and ``make eco2-rows`` runs them with
sign-off's bench on the patched copy and on release 2.0's RTL.

===================  ============================================  ===========  ===========
Run                  Settings                                      Release 2.0  Patched
===================  ============================================  ===========  ===========
restart_far_code     near end at the defaults, far end at          2 restarts   1 restart
                     ``MIN_CODE`` 2, one carrier at code 2
restart_code_drop    both ends at the defaults, code 255 to 8      2 restarts   1 restart
                     after the header of the last flagged segment
restart_stall        both ends at the defaults, one carrier,       2 restarts   1 restart
                     m_axis not ready for 2,680 core cycles
===================  ============================================  ===========  ===========

The bench cannot set the far end's ``MIN_CODE`` apart from the near end's,
so the patch gives its generator a far-end setting of its own
(``far_min_code``) that sets the far end's restart window and the code
from which it counts a carrier as up. The far end's warm-up, keep-alive
and overdue pause are not modelled, and none acts in that run. With only
one of the two new parts of the term, rows 19 and 20 pass and row 24
fails, or the reverse, so each run needs the part written for it.

Sign-off's mutant draw on the patched copy (28 of 30 and 20 of 20
caught) held no mutant of the new term, so the term was mutated by hand,
each copy run on the directed runs with ``restart``, ``timeout`` and
``workload``. Three mutants survived that, and the run ``restart_again``
was added for them: three far-end restarts, the second while unflagged
traffic flows past the end of the hold, the third after the second
window's last release was a flagged one on a carrier then taken to code 0,
with ``RX_RESTARTS`` required to count 3.

==========================================  ==================================  ==================
Mutant of the term                          Before ``restart_again``            With it
==========================================  ==================================  ==================
arriving term only (release term removed)   caught, ``restart_stall``           caught
release term only (arriving term removed)   caught, ``restart_far_code`` and    caught
                                            ``restart_code_drop``
``head_restart[rel_sel ^ 1]``               caught, ``restart_stall``           caught
``|seg_open`` (RESTART not read)            survived                            caught, 1 / 1 / 2
``head_restart[rel_sel]`` (``rel_busy``     survived                            caught, 1 / 2 / 2
not read)
renewal also in the hold's first part       survived                            survived; caught
                                                                                by ``restart_old``
==========================================  ==================================  ==================

The counts are ``RX_RESTARTS`` after each of the three restarts; the
patched RTL gives 1 / 2 / 3. ``restart_again`` takes 0.51 s (199 us
simulated). The third mutant, which lets a flagged segment end the hold's
first part early, survived it too, and ``restart_old`` was added: car0
is delayed by 480 core cycles and carries four unflagged old frames,
numbered later than the new expected number, into the first part of a
second restart's hold. The patched RTL drops them (``RX_DROPPED`` 4) and
delivers all 18 new frames; the mutant delivers old frames 5 to 7 in place
of new ones and loses five new frames. It takes 0.38 s (155 us simulated).
Both runs are in the second bench and in ``make eco2-rows`` on the
patched copy; on release 2.0's RTL they are not required to fail.

The patched copy's whole bench passes (12 runs, 128 bits per clk_car
cycle each way), and ``make floor-table`` checks all 256 ``MIN_CODE``
settings of the floor table against the formula of section 4.5 in under
0.1 s (its selftest fails on a copy with one entry raised). The protocol
model's new run ``messages_stretch`` passes, and fails without the count
stop (``model/results.rst``, 5.8).

7. Before and after
===================

The table compares run W (release 2.0) with run X, the ECO on run W's
database, whose routed DEF run Y repeats exactly. Timing is sign-off's, the clock figures ``make check-clocks`` on
the extraction scaled as sign-off scales it.

=============================================  ==============  ==============
Figure                                         Run W           Run X
=============================================  ==============  ==============
standard cells routed, logic / spares          39,378 / 2,116  39,378 / 2,116
spares in use                                  0               12
setup slack, func slow / fast (ns)             0.196 / 2.834   0.196 / 2.834
setup slack, shift slow / fast (ns)            2.984 / 3.651   2.984 / 3.651
hold slack, func slow / fast (ns)              0.136 / 0.015   0.136 / 0.015
hold slack, shift slow / fast (ns)             0.229 / 0.015   0.229 / 0.015
clk_core skew, slow / fast (ns)                0.538 / 0.199   0.538 / 0.199
insertion delay, slow (ns)                     2.469           2.469
SRAM lead on the core median, slow (ns)        0.268 to 0.377  0.268 to 0.377
crossing skew, cfg / car, slow (ns)            0.187 / 0.088   0.187 / 0.088
forwarded clocks, worst, slow (ns)             0.220           0.220
power at the workload (mW)                     63.50           63.51
static IR drop, worse rail                     0.046%          0.046%
DRC markers, LVS                               0, clean        0, clean
wire length (m)                                2.962           2.967
=============================================  ==============  ==============

8. Release 2.1
==============

Run Y is ``make signoff`` from a clean clone of commit 86ef0ec, started
13:57 and ended 15:05 UTC (68 minutes). It rebuilt release 2.0 from
``rtl/``, whose routed DEF equals run W's, and the ECO on it, whose routed
DEF equals run X's. Both sign-off runs and every check of the project on
the ECO's layout passed in the same run:

::

    PASS  frozen       7 of 7 items passed, 137 s
    PASS  lvs          11 of 11 items passed, 1438 s
    PASS  slack        39 of 39 items passed, 1569 s
    PASS  equiv        6 of 6 items passed, 2429 s
    PASS  gatesim      24 of 24 items passed, 3052 s
    PASS  mutants      2 of 2 items passed, 3191 s
    PASS  drc          3 of 3 items passed, 3197 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lag_eco2: 31 passed; not applicable: lock, levels, faults
    PASS skew       clk_core, every sink                 0.538 ns  (limit 0.600)
    CLOCK TABLE PASS
    SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
    CROSSING LIST PASS
    largest difference -7.5 ps, setup s_axis_tdata[41]
    spares in use: 12
    SPARE CHECK PASS
    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

The release's sign-off ran beside the ECO's work on 7 jobs each. In the
same clone, ``make eco2-views`` and ``make eco2-views-check`` passed
(``handoff-sdc-check: PASS (tolerance 1 ps)``; the ECO's LEF abstract
equals release 2.0's), and ``signoff run signoff/lag_eco2.toml --release``
gave ``SIGNOFF PASS lag_eco2: 31 passed`` in 25 minutes, with the
project's nine own pending rows in place; the release run did not
mention them. Sign-off's ``equiv`` proved all 8,352 registers'
next states and 257 outputs equal to the patched RTL's synthesis, its
mutants caught 28 of 30 and 20 of 20, coverage reached 100% of lines and
99.4% of branches, and the gate-level runs passed 24 of 24.

9. Not done
===========

- The spare check's count of spares in use has no selftest of its own;
  its selftest removes spares, as for release 2.0, and a copy with spares
  marked in use was not made. A clean clone's CI caught the first version
  of that count breaking the selftest's shared reader (fixed in 66bbc6a).
- The protocol models do not express the release term (the message model
  releases in one step, the pipeline model has no renewal), so row 24
  rests on the bench and the argument of section 4.5.
- By reasoning only, not simulated: the release term reads only the
  released segment's flag, so a flagged segment queued behind a stalled
  unflagged release on the same carrier does not renew the hold; it needs
  an old segment arriving late in the hold and a stall over 3 x U. And a
  far carrier at code 1 sends a word every 1,020 core cycles, so a near
  end whose timeout in use is below that sees it turn inactive between
  words, which is why equal settings at both ends stay advised.
- The abandoned segment at code 0, a stall longer than 2,680 core cycles,
  a second far-end restart within a stall and a cfg reset during a hold
  are not simulated (design review rows 35 to 38).
- The three restart hold runs, ``restart_again`` and ``restart_old`` are
  outside sign-off's bench check and gate-level runs, since a bench takes
  twelve runs at most; coverage, mutants and ``make eco2-rows`` run them
  (``bench_run_limit`` in ``signoff/pending``, added after run Y).
- ``make correlate`` still fails on the ECO's layout (34 endpoints over
  50 ps), since the ECO keeps release 2.0's stages and their extraction.
- The E loop's slack after the ECO is not reported on its own; the
  layout's worst setup, 0.196 ns in sign-off, lies elsewhere, and the
  review put 3.19 ns through ``restart_seen``'s gate on release 2.0.
