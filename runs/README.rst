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
being built. Runs D, H and I were made from a clean build folder. Synthesis is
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
F       ``closure_signoff``   sign-off      0.436     0.000    -0.009    --         0      2,046,040     2da93bc+
G       ``closure_signoff``   sign-off      0.667     0.000    0.041     --         0      2,045,290     7854228
H       ``closure_signoff``   sign-off      0.777     0.000    0.048     1         0      2,044,217     2830333
I       ``closure_signoff``   sign-off      0.777     0.000    0.048     1         0      2,044,217     e7d1193
======  ====================  ============  ========  =======  ========  ========  =====  ============  =========

2. Current layout
=================

Run H is the current layout: ``make signoff`` from a clean clone of commit
2830333, which gave ``SIGNOFF PASS`` with every project check passing (record
``closure_signoff``). Its setup and hold in the table are sign-off's, as are
those of runs E to G, whose global-route overflow was not kept. Runs F and G
were whole sign-off runs of earlier layouts on the working build. The
records ``hold_buffers`` and ``correlation`` give the flow changes between
run E and run H. The figures below are those of run H, from the flow's
reports and the project's checks; the clock figures are those of ``make
check-clocks`` at commit 34be43b, on the extraction scaled as sign-off
scales it (run H's own check, on the nominal extraction, read 2.441 ns).

==============================================  ==================
Figure                                          Run H
==============================================  ==================
global route overflow, usage                    1 track, 15.8%
router markers, antenna nets                    0, 0
setup WNS slow / fast, flow extraction (ns)     0.788 / 2.525
hold WNS slow / fast, flow extraction (ns)      0.134 / 0.037
setup / hold slack, sign-off, all corners (ns)  0.777 / 0.048
worst insertion delay, slow corner (ns)         2.524
worst skew in a tree, slow corner (ns)          0.311
SRAM clock lead on the core median, slow (ns)   0.8 to 1.3
hold buffers                                    339
power at the workload, IR drop                  63.0 mW, 0.045%
DRC markers, LVS                                0, clean
==============================================  ==================

The SRAM taps are picked from an estimate of the tap buffer and its wire,
and land 0.8 to 1.3 ns ahead of the core registers rather than at 0.8 ns.
The clock trunk runs from a buffer at the clk_core pin on Metal5 and Metal4
at double width and spacing.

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
                                          and the project's own checks
``make correlate``                        flow timing of sign-off's worst endpoints
``make hold-buffers``                     hold buffers by mode and class
========================================  ==============================================

The clock check measures every register and SRAM clock pin. The divider
registers are clocked at the core mux output by design and are listed apart
from their tree. A crossing is judged on the worst path into each register
that clk_core and a divided clock share, in functional mode. In shift mode
no chain leaves its tree, so the tree medians are compared instead.
