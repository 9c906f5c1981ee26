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
being built. Runs D, H, I, L, P, R and W were made from a clean build folder.
Runs Q and R are the first functional ECO (release 1.3), a stage on the
routed layout of release 1.2; their row gives the ECO's layout, with no
global route of its own (the changed nets are routed incrementally). Runs S
to W are release 2.0, the layout with spare cells (record ``release2``);
run V was made in a clean clone of its commit, from its synthesis. Runs X
and Y are the second ECO (release 2.1, record ``eco2``), a metal-only
stage on run W's routed database that connects spare cells; run X was
made on a copy of run W's build, run Y is ``make signoff`` from a clean
clone. Runs E1 to E4 are the third ECO (release 3.1, record ``eco3``), a
functional stage on run Z6's routed database with new cells and spares:
E1 failed sign-off's equivalence check, E2 the clock check and E3 the
power check, and E4 is the layout of release 3.1. Runs Z1 to Z6 are
release 3.0 (record ``release3``): Z1 the folded
RTL through placement on release 2.1's flow, Z2 the folded RTL on the
mended flow, whose setup and hold are sign-off's slack check, Z3 and Z4 the
gated RTL (Z3 failed the clock check on its SRAM lead; Z4 was signed off in
one build folder with the views of d5acd3f), and Z5 and Z6 ``make signoff``
from clean clones (Z5 failed the project's Liberty check, section 8 of the
record; Z6 is the release). Runs R1 to R5 are release 4.0 (record
``release4``), a new layout of release 3.1's function with the port
defects mended: R1 release 3.1's RTL with the divider's count on the core
tree, R2 and R4 the mended RTL in one build folder (R2 before the
review's last RTL change, R4 after it), R3 ``make signoff`` from a clean
clone of 92160c2, which failed sign-off's ``rebuilt`` check on views of
R2's layout and was stopped, R5 ``make signoff`` from a clean clone of
aa23d9e, which failed only sign-off's mutant check (its bench did not
build), R6 the mended scheduler in the build folder, R7 ``make signoff``
from a clean clone of cc99fa6, stopped by the end of a session after 20
checks had passed, and R8 ``make signoff`` from a clean clone of f4d07e9,
the release run, which passed sign-off and every check of the project.
Runs R9 to R12 are release 4.1 (record ``release41``), the cut for a
certain header slot: R9 the first layout in the build folder, whose clock
check failed until the ECO stage moved its late gated branches, R10
``make signoff`` from a clean clone of 98d8d6c, which passed, R11 the
layout of the review's rate mend in the build folder, and R12 ``make
signoff`` from a clean clone of bf9a7a8, the release run, which passed
sign-off and every check of the project. Runs R13 to R16 are release 4.2
(record ``release42``), the segment request that stands through phase 0:
R13 the first layout in the build folder, R14 the layout of the review's
warm-up mend in the build folder, whose clock check failed until the ECO
stage sized the drivers of its late leaf buffers, R15 ``make signoff``
from a clean clone of 9962fe9, which passed, and R16 ``make signoff``
from a clean clone of 142284b, the release run, with the burst check of
run ``gaps``. Synthesis is described in its own record.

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
S       ``release2``          GDS           0.617     0.000    0.052     1                2,059,474     fcfea39+
T       ``release2``          GDS           0.578     0.000    0.064     1                2,058,491     fcfea39+
U       ``release2``          sign-off      0.480     0.000    0.008     3         0      2,061,029     aa90c4a+
V       ``release2``          sign-off      0.196     0.000    0.015     1                2,062,742     3a09980
W       ``release2``          sign-off      0.196     0.000    0.015     1         0      2,062,742     514ced7
X       ``eco2``              ECO sign-off  0.196     0.000    0.015     --        0      2,062,742     938063c
Y       ``eco2``              sign-off      0.196     0.000    0.015     --        0      2,062,742     86ef0ec
Z1      ``release3``          placement     0.850     0.000    --        --        --     2,016,910     01a7ba8
Z2      ``release3``          slack check   0.515     0.000    0.029     --        --     --            2d4f9c6
Z3      ``release3``          clock check   0.496     0.000    0.046     --        --     --            2d4f9c6+
Z4      ``release3``          sign-off      0.913     0.000    0.045     2         0      2,020,608     e3ab083+
Z5      ``release3``          sign-off      0.913     0.000    0.045     2         0      2,020,608     4743394
Z6      ``release3``          sign-off      0.913     0.000    0.045     2         0      2,020,608     288a840
E1      ``eco3``              equivalence   0.187     0.000    0.051     --        0      --            92ab0a8
E2      ``eco3``              clock check   0.472     0.000    0.045     --        0      --            4aac7ef
E3      ``eco3``              sign-off      0.216     0.000    0.043     --        0      --            04e8df5
E4      ``eco3``              sign-off      0.212     0.000    0.043     --        0      2,030,670     24862aa
R1      ``release4``          GDS           0.714     0.000    0.050     --                --            f6ad27b+
R2      ``release4``          GDS           0.501     0.000    0.051     --                --            6135cb8
R3      ``release4``          sign-off      --        --       --        --        --     --            92160c2
R4      ``release4``          GDS           0.504     0.000    0.050     5                 2,044,400     92160c2
R5      ``release4``          sign-off      0.504     0.000    0.050     5         0      2,044,400     aa23d9e
R6      ``release4``          GDS           0.743     0.000    0.051     5                 2,043,847     24d2fe8
R7      ``release4``          sign-off      --        --       --        --        --     --            cc99fa6
R8      ``release4``          sign-off      0.760     0.000    0.045     5         0      2,043,847     f4d07e9
R9      ``release41``         clock check   0.779     0.000    0.050     --        --     --            cb224b5+
R10     ``release41``         sign-off      0.779     0.000    0.050     3         0      2,051,086     98d8d6c
R11     ``release41``         GDS           0.584     0.000    0.051     2                 --            6770dfa
R12     ``release41``         sign-off      0.584     0.000    0.051     2         0      2,053,042     bf9a7a8
R13     ``release42``         GDS           0.740     0.000    0.050     4                 --            04bbb8d
R14     ``release42``         clock check   0.653     0.000    0.050     2                2,044,362     cb61aca,
                                                                                                        3a7b503
R15     ``release42``         sign-off      0.653     0.000    0.050     2         0      2,044,362     9962fe9
R16     ``release42``         sign-off      0.653     0.000    0.050     2         0      2,044,362     142284b
======  ====================  ============  ========  =======  ========  ========  =====  ============  =========

2. Current layout
=================

Run R16 is the layout of release 4.2, the release run (record
``release42``): ``make signoff`` from a clean clone of 142284b, which
rebuilt run R14's layout (the committed views, built from R14, were found
equal). The figures below come from its flow reports, its sign-off run and
the project's checks in it, except the hold buffers, counted on R14; the
clock figures are ``make check-clocks`` on the flow's extraction, which
equals sign-off's, and run R12's (release 4.1) are given beside them.

==============================================  ==================  ==================
Figure                                          Run R16             Run R12
==============================================  ==================  ==================
standard cells as placed, logic / spares        30,717 / 2,115      31,731 / 2,113
clock gates                                     277                 277
global route overflow                           2 tracks            2 tracks
router markers, antenna nets                    0, 0                0, 0
setup WNS slow / fast, flow extraction (ns)     0.653 / 2.766       0.584 / 2.875
hold WNS slow / fast, flow extraction (ns)      0.117 / 0.050       0.106 / 0.051
setup / hold slack, sign-off, all corners (ns)  0.733 / 0.047       0.606 / 0.048
worst insertion delay, slow corner (ns)         2.685               2.516
skew in clk_core with the SRAMs, slow (ns)      0.468               0.493
SRAM clock lead on the core median, slow (ns)   -0.010 to 0.246     0.158 to 0.315
hold buffers                                    1,124 (R14)         1,039 (R11)
power at the workload, IR drop                  44.4 mW, 0.048%     44.5 mW, 0.045%
DRC markers, LVS                                0, clean            0, clean
==============================================  ==================  ==================

``runs/signoff.csv`` holds the figures that sign-off's ``record`` check
compares, written by the sign-off command with ``--record`` in run R16 and
copied from its clone.

The SRAM taps are tuned against the finished tree by measurement, to a
lead of 0.22 ns (R16's routed leads are -0.010 to 0.246 ns, the TX context
pair behind the median, ``tb/pending`` row ``sram_tap_drift``), and the macro input hold is met by delay cells beside the
macro pins (specification, section 8.6). The clock trunk runs from a buffer
at the clk_core pin on Metal5 and Metal4 at double width and spacing, the
divided trees' buffers above their leaves are ``buf_16``, and the core tree
carries no delay buffers at its root. The ECO stage moves a clock gate
whose registers arrive after 2.62 ns one level up the tree (record
``release41``, section 4), and sizes the driver of a leaf buffer whose
ungated registers arrive after 2.62 ns, or the leaf itself (record
``release42``, section 4). In run R16's layout it moved five gates of the
compressor and sized three drivers and nine leaves; the TX context SRAM
pair then trails the core median by 0.010 ns.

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
``make check-spares``                     spare cells by kind and their reach
``make cell-classes``                     cells that each stage adds or removes, by
                                          class, against their floors
``make clock-table``                      the integration notes' clock tables against
                                          the clock check's reports
``make parasitics-same``                  the flow's SPEF of each corner against
                                          sign-off's of the same DEF
``make register-table``                   register groups by load enable, with their
                                          duty at the workload and idle
``make gating-equivalence``               the gated netlist against the RTL before the
                                          clock gates, gates read as load enables
``make gate-picture``                     the routed layout with its clock gates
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
