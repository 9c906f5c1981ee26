.. ===========================================================================
.. release2.rst - record of release 2.0, the layout with spare cells
.. ===========================================================================

=============================================
Run record: release 2.0, layout with spares
=============================================

1. Change
=========

Release 2.0 lays the block out again from release 1.3's function. The RTL
and testbench now hold the first ECO's change (``lag_timeout_floor``, the
run ``restart_floor``), and the ECO stage and its configuration have left
the build. The first synthesis of the folded RTL gives 32,569 cells
(32,561 by sign-off's count), against 32,561 for the ECO's patched
synthesis in run R, and ``make equivalence`` proves the scan netlist equal
to the RTL (EQUIVALENT, exit 0).

The layout gains 1,644 spare cells in 79 clusters, with 472 tie cells, for
metal-only changes (specification, section 7.1). Three weaknesses of the
flow were mended on the way: the routed repair now times on the flow's
scaled extraction, a trim takes out hold buffers that no hold path needs,
and the divided clock trees' upper buffers are sized up.

2. Runs
=======

Runs S to V were made from the working tree on the commits of the change,
each from synthesis to GDS in about 25 minutes; run W is ``make signoff``
from a clean clone of the release commit.

- **Run S** (first spares, 1,368 cells in 78 clusters, plain routed repair).
  The tree builder built the carrier tree seven levels deep, with a
  ``buf_4`` driving 1.2 mm of wire, 0.57 ns later than in run R (1.42 ns
  against 0.85 ns from the clock multiplexer). The balance then delayed
  the core tree by five steps, to 2.86 ns of insertion at placement,
  against the 2.7 ns target. The carrier and configuration trees'
  buffers above the leaves are now sized to ``buf_16``; the carrier tree
  came 0.25 ns earlier and the balance took two steps. The plain
  ``repair_timing -hold`` on the routed design placed 1,201 buffers for 71
  endpoints, which led to the hold buffer trim.
- **Run T** (trim added). 412 hold buffers left of 1,462, setup 0.578 ns
  and hold 0.064 ns in the flow, clocks within every target (insertion
  2.374 ns). ``make check-spares`` failed on reach: the port and clock pin
  buffers beside the keep-out stood 605 to 629 um from any spare, in a bin
  that had no logic at global placement. Bins that hold a port now get a
  cluster.
- **Run U** (79 clusters). Sign-off failed one check, slew on six SRAM
  address pins (0.78 ns against 0.595 ns): the trim had removed the hold
  buffers that also split the macros' address nets, and a joined net has no
  parasitics until it is extracted again. The trim now keeps a buffer
  where the joined net would span over 150 um or exceed 8 loads, each
  repair round repairs slew first, and a slew miss counts as timing not
  met. The record check failed on cell area and wire length, which moved
  with the spares, and ``runs/signoff.csv`` was renewed from run V.
- **Run V** (reviewed spare counts, 1,644 cells). Sign-off slack,
  electrical and clock checks passed (setup 0.196 ns, hold 0.015 ns), and
  the project's clock checks and spare check passed. The views, clock
  tables, crossing list and sign-off record were taken from it.
- **Run W** (release, commit 514ced7). See section 6.

3. Spares
=========

``make check-spares`` on the final layout of run V gives the counts and the
worst reach below, from any standard cell to the nearest spare of each
kind. The worst cells are the repair buffers of the long ``scan_out[5]``
net at the southeast corner, beside the reorder buffer; logic cells lie
within about 250 um.

===========  ==========  ==========  ===============
Kind         Count       Required    Worst reach (um)
===========  ==========  ==========  ===============
inverter     311         311         386.7
NAND2        281         281         389.5
NOR2         172         172         393.8
AOI21        163         163         388.9
OAI21        139         139         391.3
AOI22        98          98          394.0
NAND2B       80          80          396.6
NOR2B        80          80          399.0
XNOR2        80          80          406.4
MUX2         80          80          410.7
buffer       80          80          390.7
flip-flop    80          80          398.3
===========  ==========  ==========  ===============

The limit is 450 um for every kind. The check's selftest (a copy without
the spare flip-flops near the centre and without one inverter) fails on
both, as it must. The picture below shows the macros and the spare
clusters alone, drawn by ``make spare-picture`` from run V's layout, which
run W repeats.

.. image:: ../doc/layout_spares.png
   :width: 600

The spares cost the figures below, from the final layout of run V and the
Liberty views of the cells.

===============================================  ==================
Figure                                           Spares and ties
===============================================  ==================
cells                                            2,116 (5.1% of the
                                                 41,494 routed cells)
cell area (um2)                                  21,482 (2.5%)
leakage, slow corner (uW)                        1.06 (2.1% of 49.6)
leakage, fast corner (uW)                        0.65 (2.7% of 23.7)
power at the workload (mW)                       63.50 against 63.57
                                                 in run R
utilization after routing                        52% (both)
===============================================  ==================

4. Flow changes
===============

The routed repair of release 1.2 was the layout tool's own command, which
times both corners on one unscaled extraction; the flow and sign-off scale
capacitance by 1.12 and 0.88. The eco stage now repairs in rounds on the
flow's own scaled extraction, and its worst setup slack (0.200 ns) lies
within 4 ps of sign-off's (0.196 ns). No extra setup aim is left.

The plain hold repair places far more buffers than the misses need on the
routed design, so a trim follows it: each hold buffer is removed and put
back only where the hold slack at its loads would fall under 0.07 ns, or
where the joined net would be long or over its fanout. The counts below
are the buffers named by the hold repair (``make hold-buffers`` gives
their classes, section 6).

==========================================  ==========  ==========
Hold buffers                                Run R       Run V
==========================================  ==========  ==========
before the routed repair                    527         682
after the routed repair (and trim)          663         717
==========================================  ==========  ==========

The trim removed 813 and 681 buffers in its two rounds of run V, but the
repair placed about as many again in between, so the count is not lower
than run R's. The span rule keeps every buffer on a net longer than 150
um, where the slew of the joined net cannot be seen before extraction.
``make hold-buffers`` on run W's layout classes them by the pin that they
pad, below. The buffers whose chain ends where no hold path is left fell
from 230 in run P to 69; most of the rest pad SRAM inputs (335 on 244
pins) and shift-mode ports (235 on 126 pins).

::

    mode   class                    pins  buffers
    func   functional_in_domain        4        4
    func   functional_crossing        42       42
    func   sram                      244      335
    shift  shift_in_tree               3       27
    shift  ports                     126      235
    shift  sram                        4        5
    no hold path                               69
    hold buffers 717, area 5456 um2

5. Before and after
===================

The table compares run R (release 1.3) with run V, whose routed DEF run W
repeats exactly. Timing is sign-off's,
the clock figures ``make check-clocks`` on the extraction scaled as
sign-off scales it.

=============================================  ==============  ==============
Figure                                         Run R           Run V
=============================================  ==============  ==============
cells as synthesized                           32,561          32,569
standard cells as placed, logic / spares       36,075 / 0      36,172 / 2,116
standard cells routed, logic / spares          39,380 / 0      39,378 / 2,116
standard-cell area (um2)                       839,033         859,732
setup slack, func slow / fast (ns)             0.445 / 2.869   0.196 / 2.834
setup slack, shift slow / fast (ns)            2.748 / 3.467   2.984 / 3.651
hold slack, func slow / fast (ns)              0.134 / 0.031   0.136 / 0.015
hold slack, shift slow / fast (ns)             0.162 / 0.047   0.229 / 0.015
clk_core skew, slow / fast (ns)                0.487 / 0.191   0.538 / 0.199
insertion delay, slow (ns)                     2.519           2.469
SRAM lead on the core median, slow (ns)        0.303 to 0.334  0.268 to 0.377
crossing skew, cfg / car, slow (ns)            0.113 / 0.145   0.187 / 0.088
forwarded clocks, worst, slow (ns)             0.192           0.220
power at the workload (mW)                     63.57           63.50
static IR drop, worse rail                     0.063%          0.046%
DRC markers, LVS                               0, clean        0, clean
wire length (m)                                2.880           2.962
make signoff from a clean clone (min)          91 (with ECO)   48
=============================================  ==============  ==============

Setup slack falls by 0.25 ns, on the compressor's path from its header
window to ``ready``; the spares and the wider placement they cause
lengthen its wires. It stays positive with the repair aiming at 0. The
fast corner's hold slack halves to 15 ps on a path from the divider into
the resequencer's ``TIMEOUT`` copy, which the repair's margin of 50 ps
covers in the flow but sign-off reads 37 ps lower. The SRAM lead of the
TX frame store pair rises to 0.377 ns, over the budget of section 8.6
(``sram_lead_budget``).

6. Release 2.0
==============

Run W is ``make signoff`` from a clean clone of commit 514ced7, started
09:10 and ended 09:58 UTC (48 minutes). Its routed DEF equals run V's. The
sign-off command and every check of the project passed in the same run:

::

    PASS  lvs          11 of 11 items passed, 555 s
    PASS  slack        39 of 39 items passed, 1270 s
    PASS  electrical   19 of 19 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults
    PASS skew       clk_core, every sink                 0.538 ns  (limit 0.600)
    SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
    CROSSING LIST PASS
    largest difference -4.8 ps, setup scan_in[5]
    SPARE CHECK PASS

In the same clone, ``make views``, ``make views-check`` and ``make
handoff-sdc-check`` passed (``handoff-sdc-check: PASS (tolerance 1 ps)``),
and ``signoff run signoff/lag.toml --release`` gave ``SIGNOFF PASS lag: 30
passed`` in 23 minutes, with the project's nine own pending rows in place;
the release run did not mention them. Sign-off's IR drop is 0.044% on VDD
and 0.046% on VSS, its mutants 28 of 30 and 20 of 20, and the gate-level
runs 24 of 24. CI from a clean clone of 514ced7 with an empty HOME passed,
14 of 14, in 812 s beside run W.

7. Not done
===========

``make correlate`` on run W's layout fails: 46 of 80 of sign-off's worst
endpoints agree within 50 ps (71 in run P). 29 hold endpoints at the fast
corner read 50 to 72 ps better in the flow than in sign-off, among them
the worst (0.074 against 0.015 ns), two compressor setup endpoints 57 and
65 ps worse, and three reset synchronizer inputs are not timed by the flow
under the scan clock. On the worst endpoint, a path from a divider
register at the clock root into ``u_reseq.timeout[5]``, sign-off puts the
capturing leaf at 1.006 ns and the flow at 0.917 ns at the fast corner,
with the deeper tree buffers about 15% slower in sign-off, and the data 28
ps later. Why the tree's delays differ by that much, new in this layout,
was not traced; the repair's margin of 50 ps still left sign-off hold
positive. The hold buffer count was not lowered (section 4), and
the rise of SRAM input hold buffers to 335 was not traced. The count stop
itself, the cases of design review rows 19, 20 and 24, and the window
count wrap stay open for the next release. ``make cell-classes`` was not
run on this layout.

After the release, commit 9037bf0 gave the clock tree and routed repair
stages one shared procedure for a net's load pins, where each had its own;
the flow from synthesis then gave a routed DEF equal to run W's.
