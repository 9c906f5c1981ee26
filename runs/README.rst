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
being built. Runs D, H, I, L, P and R were made from a clean build folder.
Runs Q and R are the first functional ECO (release 1.3), a stage on the
routed layout of release 1.2; their row gives the ECO's layout, with no
global route of its own (the changed nets are routed incrementally). Synthesis is
described in its own record.

1. Runs
=======

The table lists every layout run that decided something. Setup is the worst
slack at the slow corner and hold the worst slack at either corner, both
from the flow's own extraction of the routed design where the run reached
routing, and on placement or global-route parasitics before that. For runs
K to P, except N, they are sign-off's, from the sign-off run or from a run
of its slack check on that layout. Overflow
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
J       ``sram_clock``        clock check   --        --       --        --        --     2,044,217     f4903e9
K       ``sram_clock``        GDS           0.775     0.000    0.037     1                2,049,584     121d83a
L       ``closure_signoff``   sign-off      0.775     0.000    0.037     1         0      2,049,584     cbb2851
M       ``area_recovery``     sign-off      0.281     0.000    0.033     --        0      2,045,837     a3629d3
N       ``area_recovery``     clock check   0.438     0.000    0.031     --        --     --            a3629d3+
O       ``area_recovery``     GDS           0.445     0.000    0.031     2                2,040,521     40590ba
P       ``area_recovery``     sign-off      0.445     0.000    0.031     2         0      2,040,521     60b0fe8
Q       ``eco1``              ECO sign-off  0.445     0.000    0.031     --        0      2,042,043     8f4ffdd
R       ``eco1``              sign-off      0.445     0.000    0.031     --        0      2,042,043     35d338e
======  ====================  ============  ========  =======  ========  ========  =====  ============  =========

2. Current layout
=================

Run R is the current layout and release 1.3: ``make signoff`` from a clean
clone of commit 35d338e, which rebuilt release 1.2 with a routed DEF equal
to run P's, built the ECO on it and signed off both (record ``eco1``). The
ECO adds 179 cells and moves none, so every figure of run P below holds
within the rounding given, except the cell count (39,380 routed), the
standard-cell area (839,033 um2) and the worst setup slack from clk_cfg to
clk_core (0.63 ns, 2.15 before). The figures of run P follow (run O for the
flow's own), from the flow's reports, sign-off and the project's checks;
the clock figures are ``make check-clocks`` on the extraction scaled as
sign-off scales it.

==============================================  ==================
Figure                                          Run P
==============================================  ==================
standard cells as placed, routed                36,075, 39,201
global route overflow                           2 tracks
router markers, antenna nets                    0, 0
setup WNS slow / fast, flow extraction (ns)     0.469 / 2.909
hold WNS slow / fast, flow extraction (ns)      0.111 / 0.035
setup / hold slack, sign-off, all corners (ns)  0.445 / 0.031
worst insertion delay, slow corner (ns)         2.519
skew in clk_core with the SRAMs, slow (ns)      0.487 (0.276 without)
SRAM clock lead on the core median, slow (ns)   0.303 to 0.334
delay cells at the macro pins, hold buffers     173, 575
power at the workload, IR drop                  63.6 mW, 0.063%
DRC markers, LVS                                0, clean
==============================================  ==================

``runs/signoff.csv`` holds the figures that sign-off's ``record`` check
compares, written by the sign-off command with ``--record``. The rows of
``lag`` were renewed once more from release 1.2's layout in run R's clone,
after the release runs, which changed only the cell area (846,574 to
837,511 um2, a figure left from release 1.1); those of ``lag_eco1`` were
written from the ECO's layout of run Q and committed in 35d338e (bench,
size, parasitics, slack, routing, power, electrical, clocks, exceptions,
placement, constrained). The script tidy of a0b6d1e and 610a4a1
gives a routed layout equal to run P's.

The SRAM taps are tuned against the finished tree by measurement, and the
macro input hold is met by delay cells beside the macro pins
(specification, section 8.6). The clock trunk runs from a buffer at the
clk_core pin on Metal5 and Metal4 at double width and spacing.

3. Commands
===========

The stages are run in order by ``make gds``, and each restarts from the
first stage whose inputs or settings changed. The checks are run as below.

========================================  ==============================================
Command                                   What it does
========================================  ==============================================
``make check-clocks``                     insertion delay, skew over every sink of each
                                          domain (SRAM clock pins included), crossings
                                          and forwarded clocks in both modes at both
                                          corners, on the flow's extraction; fails on
                                          any miss
``make check-clocks CLOCK_LIMITS=...``    the same with limits tightened, for example
                                          ``"insertion 2.0 forwarded 0.1"``
``make check-clocks-selftest``            passes only if a skew limit of 10 ps fails,
                                          and the standard limit fails with the SRAM
                                          clock pins hung on the core clock mux
``make signoff``                          clean rebuild to GDS, the sign-off command
                                          and the project's own checks
``make correlate``                        flow timing of sign-off's worst endpoints
``make hold-buffers``                     hold buffers by mode and class
``make cell-classes``                     cells that each stage adds or removes, by
                                          class, against their floors
``make clock-table``                      the integration notes' clock tables against
                                          the clock check's reports
========================================  ==============================================

The clock check measures every register and SRAM clock pin. A domain's
skew counts all its sinks: in functional mode clk_core holds the core tree
and the SRAM clock pins, and in shift mode scan_clk holds every tree and
the SRAMs. The check prints each domain's spread with and without the SRAM
clock pins. The divider registers are clocked at the core mux output by
design and are listed apart, as the roots of the divided clocks. A crossing
is judged on the worst path into each register that clk_core and a divided
clock share, in functional mode. In shift mode no chain leaves its tree, so
the tree medians are compared instead. Until run J the check left the SRAM
clock pins out of the skew (record ``sram_clock``).
