.. ===========================================================================
.. final_signoff.rst - clean rebuild and sign-off of the current layout
.. ===========================================================================

=============================
Run record: sign-off of run D
=============================

Run D is ``make signoff SIGNOFF_ARGS=--record`` on commit 49e6b56, with the
layout scripts of this change and one further edit of the scheduler RTL in
the working tree. It rebuilt synthesis, floorplan, placement, the tree,
routing, repair, fill and the GDS from a clean build folder, then ran the
sign-off command and ``make check-clocks``.

1. Layout
=========

The flow's own figures, taken before sign-off, are listed below.

============================================  ====================
Figure                                        Run D
============================================  ====================
placed setup WNS, ideal clocks (ns)           0.364
clock tree stage, setup / hold WNS (ns)       0.042 / 0.100
global route overflow (tracks)                1
router markers, antenna nets                  0, 0
routed setup WNS slow / fast (ns)             0.683 / 2.224
routed hold WNS slow / fast (ns)              0.198 / 0.101
design area, no fill (um2)                    2,060,438
============================================  ====================

The clock tree stage reads setup on placement parasitics with the port
buffers in place and the tree's wires estimated, which is why it reads low;
the routed and extracted figure is 0.68 ns.

2. Sign-off
===========

The sign-off run ended ``SIGNOFF FAIL lag (not signed off): 27 passed;
failed: mutants, gatesim``. The pending list was written after the run
had started, so it was not yet applied. The layout groups all passed, as
listed below with their main figures.

===============================================  ==========================================
Group                                            Result
===============================================  ==========================================
slack (39 items), corners, clocks                pass; setup 0.400 ns, hold 0.091 ns
electrical, constrained, sdc, exceptions         pass
placement, antenna, grid, macros, routing        pass; 0 router markers, 2.74 m of wire
power, ir                                        pass; 62.5 mW, drop 0.06% from 331 points a net
drc (main and extra rules), lvs                  pass, 0 markers; DRC took 37 minutes
equiv, crossings, structure, rtl, bench          pass
record                                           15 figures written to ``runs/signoff.csv``
gatesim                                          fail, 11 of 22 items
mutants                                          fail, 1 of 2 items
===============================================  ==========================================

``make check-clocks`` passed in all four sessions. Its slow-corner
figures in functional mode were an insertion delay of 2.294 ns, skews of
0.361, 0.069 and 0.033 ns in the core, cfg and car trees, 0.191 ns at the
worst core to cfg crossing and no more than 0.189 ns between each forwarded
clock and its port registers.

3. Open
=======

The two failing groups are the testbench's, not the layout's. On the
routed netlist every test fails from the random start state of seed 1:

::

    fail final/test=vectors: fails from seed1: BENCH FAIL, after:
    ERROR 0 ns: TX car1: bad header word 6273a276

The synthesized netlist passes the same seeds in this run, failed on seed
2 in run A, and the two netlists are proved equal. A repeat of the
simulation group alone on the same layout failed only one test, from the
all-ones start state (``m_axis: frame ... does not match expected frame
1`` at 11855 ns). The bench or the RTL therefore lets some state from
before reset reach the outputs. The mutant run
catches 23 of 30 mutants (76.7%, at least 85% asked); its survivors include
registers that are never reset (``u_store.ev_tx_compressed``,
``u_sched.read_pipe``). Both stand in ``signoff/pending``.
