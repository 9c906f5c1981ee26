.. ===========================================================================
.. README.rst - layout runs of the aggregation engine
.. ===========================================================================

===========
Layout runs
===========

``lag_top`` is taken from its placed database to GDS by the stages ``cts``,
``route_global``, ``route``, ``eco``, ``final`` and ``gds`` of the Makefile,
and judged by the sign-off command and by ``make check-clocks``. Each run
below was made on the commit given. A plus sign marks layout scripts that
stood in the working tree on top of it, as they were while the flow was
being built. Run D was made from a clean build folder. Synthesis is
described in its own record.

1. Runs
=======

The table lists every layout run that decided something. Setup is the worst
slack at the slow corner and hold the worst slack at either corner, both
from the flow's own extraction of the routed design where the run reached
routing, and on placement or global-route parasitics before that. Overflow
is that of global route, in tracks. DRC counts the markers of the kit's
deck in the sign-off run, where one was made. Area is the standard-cell
and macro area of the final database without fill.

======  ====================  ============  ========  =======  ========  ========  =====  ============  =========
Run     Record                Stage         Setup     TNS      Hold      Overflow  DRC    Area (um2)    Commit
                                            (ns)      (ns)     (ns)      (tracks)
======  ====================  ============  ========  =======  ========  ========  =====  ============  =========
tree1   ``cts_balance``,      clock tree    0.734     0.000    -1.159                                   841bf96+
        ``divider_hold``
grt1    ``global_route``      global route  0.709     0.000    -1.047    17                             841bf96+
A       ``first_signoff``     sign-off      0.895     0.000    0.100     8         0      2,062,999     841bf96+
B       ``first_signoff``     GDS           0.701     0.000    0.113     7                2,077,917     841bf96+
C       ``global_route``      GDS           0.686     0.000    0.100     2                2,065,449     841bf96+
D       ``final_signoff``     sign-off      0.683     0.000    0.101     1         0      2,060,438     49e6b56+
E       ``window32_signoff``  sign-off      0.769     0.000    0.091     --        0      2,057,984     f648d39
======  ====================  ============  ========  =======  ========  ========  =====  ============  =========

2. Current layout
=================

Run E is the current layout, of the frozen RTL at a 32-byte window; its
record compares it with run D. Its setup and hold are the sign-off's, its
area is the sign-off's cell plus macro area, and its global-route overflow
was not kept: the stage's log was overwritten by a later partial run before
it was read. Run D, described below, was made by
``make signoff`` from a clean build of the RTL at a 24-byte window.
The core is 2,435.04 by 1,621.62 um, and the block holds 30,242 cells
from synthesis and scan, with about 1,500 clock buffers, 564 port buffers
and 4,300 hold buffers added by the layout stages. The figures below come from
the flow's reports (``build/lag/STAGE/``) and from the clock check.

==============================================  ==================
Figure                                          Run D
==============================================  ==================
global route overflow, usage                    1 track, 15.7%
router markers, antenna nets                    0, 0
setup WNS slow / fast, flow extraction (ns)     0.683 / 2.224
hold WNS slow / fast, flow extraction (ns)      0.198 / 0.101
setup / hold slack, sign-off, all corners (ns)  0.400 / 0.091
worst insertion delay, slow corner (ns)         2.294
worst skew in a tree, slow corner (ns)          0.361
SRAM clock lead on the core median, slow (ns)   0.33 to 0.57
power at the workload, IR drop                  62.5 mW, 0.06%
DRC markers, LVS                                0, clean
==============================================  ==================

The sign-off extraction reads the worst setup path 0.28 ns slower than the
flow's own, on a path of 17 gates in the header restorer
(``u_restore.frame_kind[1]`` to ``u_restore.out_keep[4]``), which is also
the sign-off's worst path. The flow's figures should be read with that
margin.

The SRAM taps are picked from an estimate of the tap buffer and its wire,
and land 0.33 to 0.57 ns ahead of the core registers rather than at 0.5 ns.
The clock trunk runs 0.73 mm on Metal5 and 0.82 mm on Metal4 at double
width and spacing (run C).

3. Commands
===========

The stages are run in order by ``make gds``, and each restarts from the
first stage whose inputs or settings changed. The checks are run as below.

========================================  ==============================================
Command                                   What it does
========================================  ==============================================
``make check-clocks``                     insertion delay, skew in each tree, crossings
                                          and forwarded clocks in both modes at both
                                          corners, on the flow's extraction; fails on
                                          any miss
``make check-clocks CLOCK_LIMITS=...``    the same with limits tightened, for example
                                          ``"insertion 2.0 forwarded 0.1"``
``make check-clocks-selftest``            passes only if a skew limit of 10 ps fails
``make signoff``                          clean rebuild to GDS, the sign-off command
                                          and the clock check
========================================  ==============================================

The clock check measures every register and SRAM clock pin. The divider
registers are clocked at the core mux output by design and are listed apart
from their tree. A crossing is judged on the worst path into each register
that clk_core and a divided clock share, in functional mode. In shift mode
no chain leaves its tree, so the tree medians are compared instead.
