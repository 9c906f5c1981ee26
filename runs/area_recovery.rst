.. ===========================================================================
.. area_recovery.rst - cells added between synthesis and placement
.. ===========================================================================

=======================================================
Run record: cells added between synthesis and placement
=======================================================

Release 1.1 held 39,224 standard cells as placed against the
specification's estimate of about 31,000, and 42,368 in the routed layout.
The specification gave the cause as placement buffering of long nets.
``make cell-classes`` (``flow/cell_classes.tcl``) now counts every cell
that a stage adds or removes, by class found from the net that the cell
drives and its loads, against the floor that the library's limits of 8
loads and 0.3 pF allow. On the databases of run L it gave the following for
placement.

::

    class                                           count    area um2     floor
    tie cells, SRAM pins                             1734     12584.7       224
    tie cells, other pins                               4        29.0       658
    buffers and inverters on constants                975      6477.4         0
    scan enable tree                                 1832     15063.1      1219
    repair trees, fanout                             3349     22197.4      2406
    repair trees, timing                             1052      7885.4         -
    removed buffers and inverters                   -2600    -22221.0         -
    standard cells after                            39224    802264.2         -

1. Cause
========

Long wires were not the cause: no repair tree of 8 loads or fewer breaks
0.3 pF unbuffered, the largest reaching 0.262 pF on 1,454 um. The cells
came from four places.

- Repair gave every constant SRAM pin (BIST, bit mask, fixed control) a tie
  cell of its own, 1,734 in all, where 224 serve at the fanout limit.
- The 5,266 reset pins of registers without a reset, which synthesis ties
  inactive, were held through 975 buffers and inverters behind one tie
  cell, where 659 tie cells would serve without any buffer.
- The scan enable tree was built by halving down to groups of four to
  eight, and the timing-driven placement then rebuilt it: 1,832 cells in
  17 levels, where 1,219 serve.
- The timing-driven global placement took out the synthesis buffers and
  buffered the nets again (6,897 cells named ``rebuffer`` in the placed
  layout), and repair trees on nets of more than 8 loads held 3,349 cells
  against a floor of 2,406. The reset net of the core domain alone, 2,642
  reset pins, had 466 buffers against 377.

2. Fix
======

The flow changes below are on the frozen RTL, and the block's function does
not change; the scan netlist is proven equal to the RTL in CI and by
sign-off.

- Synthesis keeps the best of four seeded builds: 32,314 cells against
  33,383 from one build of the same RTL and constraints (5078341).
- Constant pins of one SRAM and one value share a tie cell, up to 8 pins
  within 150 um, placed in the channel in front of them and kept out of
  repair (``flow/tie_cells.tcl``): 225 tie cells for 1,734 pins.
- The scan enable tree and the trees of the three reset nets of more than
  64 register resets are built once by ``flow/fanout_tree.tcl``, each cut
  on a multiple of 8 loads, and kept out of repair: 1,195 and 443 buffers.
- scan_en is timed against scan_clk only in the flow's constraints, as in
  sign-off's two modes. Timed against clk_core, its tree took 431 failing
  endpoints into setup repair, which then rebuilt 1,900 buffers.
- Global placement no longer changes the netlist
  (``-keep_resize_below_overflow 0``), so repair after placement buffers
  each net once.
- The read data nets of the one-port SRAMs are kept out of repair. That
  view gives the outputs a capacitance limit of 6.4e-14 pF, a unit slip
  (the two-port view gives 0.064 pF), which no net meets, so repair put a
  buffer behind each of the 256 outputs to no effect. The nets reach
  0.01 pF.
- The tied reset pins now take 660 tie cells from repair (floor 656) in
  place of 975 buffers and inverters.

Run M was ``make signoff`` of commit a3629d3 in the working build. It gave
36,075 cells as placed and passed every check of sign-off but ``rebuilt``
and ``record`` (views and recorded figures not yet renewed, as expected),
but its routed layout held 1,314 hold buffers and sign-off setup fell to
0.281 ns. ``make hold-buffers`` put 657 of them on the shift-mode crossings.
The cause lay in the clock tree script: in this placement the core tree was
the late side, and the balance delayed it behind the scan delay that feeds
the divided trees in shift mode, so in that mode clk_car came 0.41 ns early.
A first fix (run N) moved the scan delay behind the core delay as well; it
left clk_cfg 0.24 ns late in shift mode and the scan_clk domain at 0.603 ns,
a failure of ``make check-clocks``. The fix kept (40590ba, run O) gives the
divided trees buffers on their mux's scan input until their shift-mode
median is within one step of the core's (clk_car three, clk_cfg one). Hold
buffers fell to 575 and the routed layout to 39,201 cells. The views,
crossing list, clock tables and recorded figures were then renewed from
that layout (ac4352e). The flow checks of CI then found the reset tree
buffers without supply connections at global placement, which a later
stage had made; they are connected where they are built since 60b0fe8,
with a routed layout equal to run O's. Run P is ``make signoff`` from a
clean clone of commit 60b0fe8, release 1.2.

3. Toward 36,000
================

Release 1.2 aimed at 36,000 cells as placed, and 36,075 remain. Three ways
were taken in turn, each judged at placement with its setup slack.

========================================================  ===========  =============
Way                                                       As placed    Setup at place
========================================================  ===========  =============
release 1.1 flow (run L)                                  39,224       0.695 ns
shared ties, filled scan tree, placement keeps netlist    36,800       0.484 ns
the same with the four-build synthesis                    36,197       0.850 ns
the same with reset trees and SRAM read nets kept         36,075       0.850 ns
========================================================  ===========  =============

The first row of changes was measured on the single-build netlist, which
itself moved by 550 cells with the change of the scan_en constraint alone.
Other ways were tried and not taken. Removing every synthesis buffer before
repair gave 36,937 (repair put back 3,943). Setup repair without buffering,
or without buffer removal, or limited to failing paths, gave 36,243 to
37,448, or left the clock missed by 1.15 ns. Power recovery after setup
repair gave 35,887 cells but left 0.034 ns of setup after routing, and with
a setup margin of 0.1 to 0.3 ns it saved only 43 cells. Trees built like the
reset trees for the seven reorder nets of about 132 loads did not lower the
count, as repair buffered elsewhere instead.

What holds the count there is given by class, with the floor of each, in
the specification (section 1.1), from this layout.

The fanout trees are the one class above its floor, by 530, on nets of 9 to
about 170 loads that timing repair sizes and splits (the reorder buffer's
row nets, decoder outputs). The register resets tied inactive cost 660 tie
cells, because every flop of this library has a reset pin. The RTL change
that the count suggests, taking the reset off datapath registers that do
not need it, would move their reset pins from the reset trees (a buffer for
about seven pins) to tie cells (one for eight), and since the resets are
asynchronous pins no logic goes with them: about one cell saved in 56
registers changed, and a little area, as a tie cell is smaller than a
buffer. It is described here for a later change and not made.

4. Rechecked
============

The delay cells at the SRAM pins use a table of delays taken from the
release 1.1 layout. Before hold repair the clock tree stage's hold report
of run O gives no SRAM input below zero at either corner: 4 inputs at the
slow corner and 59 at the fast one stand between 0.006 ns and the 0.05 ns
repair margin, which hold repair then pads, as it did in release 1.1. The
table still covers every shortfall. 173 delay cells are placed against 271
in release 1.1.

The SRAM taps lead the core median by 0.303 to 0.334 ns at the slow corner
in the routed layout (``make check-clocks``, functional mode), against the
lead of 0.3 ns that the specification sets (section 8.6) and the 0.33 ns
that its budget leaves. The reorder buffer pair is 4 ps over the budget.
The domain skew with the SRAM clock pins is 0.487 ns against 0.6 ns.

The integration notes' clock tables are now ``doc/clocks.inc``, written by
``flow/clock_table.py`` from ``make check-clocks`` and held to the layout
by ``make clock-table``, one of the checks of ``make signoff``.

5. Before and after
===================

The table compares release 1.1 with this layout. The release 1.1 column
gives run L's figures (runs K and L have equal layouts). The other gives
run O's, whose layout run P rebuilt from a clean clone. Cell counts are
``make cell-classes``, clock figures ``make check-clocks``, slack, area,
power, IR drop and DRC sign-off's.

=================================================  ====================  ====================
Figure                                             Release 1.1 (K, L)    Release 1.2 (O, P)
=================================================  ====================  ====================
cells as synthesized                               32,822                32,306
tie cells as placed, SRAM pins / other             1,734 / 4             225 / 660
buffers on constants as placed                     975                   1
scan enable tree as placed                         1,832                 1,209
repair trees as placed, fanout / timing            3,349 / 1,052         2,103 / 1,025
standard cells as placed                           39,224                36,075
clock tree cells, routed                           1,518                 1,521
hold buffers / delay cells, routed                 347 / 271             575 / 173
port buffers, routed                               555                   555
standard cells, routed                             42,368                39,201
standard-cell area, routed (um2)                   846,574               837,511
design area without fill (um2)                     2,049,584             2,040,521
power at the workload (mW)                         63.01                 63.57
clock network share of the power (mW)              12.69 (20.1%)         13.12 (20.6%)
wire length (m)                                    2.758                 2.873
setup slack, func slow / fast (ns)                 0.775 / 2.951         0.445 / 2.869
setup slack, shift slow / fast (ns)                2.718 / 3.452         2.748 / 3.467
hold slack, func slow / fast (ns)                  0.112 / 0.037         0.134 / 0.031
hold slack, shift slow / fast (ns)                 0.202 / 0.045         0.162 / 0.047
domain skew, func slow, with / without SRAMs       0.491 / 0.307         0.487 / 0.276
domain skew, func fast, with / without SRAMs       0.207 / 0.115         0.191 / 0.105
domain skew, shift slow, with / without SRAMs      0.491 / 0.353         0.487 / 0.276
insertion delay, slow, min / max (ns)              1.860 / 2.352         2.033 / 2.519
SRAM lead on the core median, slow (ns)            0.258 to 0.318        0.303 to 0.334
crossing skew, core to cfg / car, slow (ns)        0.115 / 0.075         0.113 / 0.145
forwarded clocks, worst, slow (ns)                 0.179                 0.192
global route overflow (tracks)                     1                     2
=================================================  ====================  ====================

The placed count falls by 3,149 and the routed one by 3,167, and the
standard-cell area by 9,063 um2 (1.1%). Power at the workload rose by
0.56 mW (0.9%), of which 0.43 mW in the clock network: the balance now
delays the core tree by three buffers where release 1.1 delayed the divided
trees by one, which raises the insertion delay by 0.17 ns, and the wire
length is 4% longer. The aim of no more power is missed. Setup at the slow
corner is 0.33 ns lower, on the compressor's paths from ``em_busy`` to
``out_data``. Hold repair placed 228 more buffers. ``make hold-buffers``,
which counts every buffer of the hold repair's name (663 against 354),
puts the rise on shift-mode port paths (141 buffers on 102 pins, mostly
scan enables, against 57 on 50) and on SRAM inputs (203 against 163, with
98 fewer delay cells); 230 stand where no hold path is left.

6. Release 1.2
==============

Run P is ``make signoff`` from a clean clone of commit 60b0fe8, started
22:01 and ended 22:49 UTC (48 minutes). Its routed DEF equals run O's. The
sign-off command and every check of the project passed in the same run:

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        39 of 39 items passed, 684 s
    PASS  clocks       16 of 16 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 2366 s
    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults
    CLOCK TABLE PASS
    SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
    CROSSING LIST PASS

The Liberty views agree with flat timing within 7.1 ps (shift mode, slow
corner, ``s_axis_tkeep[7]`` setup). Sign-off's figures: setup 0.445 ns,
hold 0.031 ns, 63.57 mW at the workload, static drop 0.063%, 0 DRC
markers, mutants 28 of 30 and control mutants 20 of 20 caught.

``lock`` is not applicable in a clone outside the project's own folder; CI
checks it. In the same clone, ``make views``, ``make views-check`` and
``make handoff-sdc-check`` passed, and the release run followed:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

It took 22 minutes, with the five rows of ``signoff/pending`` in place,
and neither its log nor its report names any of them. ``make correlate``
in the same clone gave 71 of 80 endpoints within 50 ps.

CI from a clean clone of 60b0fe8 passed, 12 of 12, in 659 s, beside run P.

7. Not done
===========

- 36,000 cells as placed is missed by 75; the classes and floors are
  above.
- Power is 0.56 mW above release 1.1. Balancing the divided trees against
  the core tree without delaying the core, which would give back most of
  the clock network's 0.43 mW, was not tried.
- The delay cells' table is still a fixed table. It was shown to cover
  every shortfall in this layout, not read from the views.
- The SRAM lead of the reorder buffer pair is 4 ps over the 0.33 ns
  budget after routing; the taps are tuned to 30 ps at the clock tree
  stage.
- The flow-only constraint change for scan_en has no sign-off
  counterpart, since sign-off's modes already hold scan_en constant in
  func and time it against scan_clk in shift.
- ``flow/cell_classes.tcl`` walks the tie cell trees and the scan enable
  tree in two loops of the same shape, each with its own payload; they
  were left apart.
- Run M's global route overflow was not kept, since its build was reused
  for runs N and O.
