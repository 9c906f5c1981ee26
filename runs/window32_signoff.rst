.. ===========================================================================
.. window32_signoff.rst - layout and sign-off of the frozen RTL
.. ===========================================================================

=============================
Run record: sign-off of run E
=============================

Run E is the layout of the frozen RTL (commit f648d39, header window 32
bytes), built by ``make gds`` from the placed database of that RTL with the
scripts of run D, and judged by a whole sign-off run with the testbench of
commit 649c86d. It decides whether the change of window from 24 to 32 bytes
moved anything that run D had closed.

1. Sign-off
===========

The run ended ``SIGNOFF FAIL lag (not signed off): 28 passed; failed:
record; open: gatesim``. Every layout, timing and deck group passed. The
mutant check, which failed in run D, passed with the testbench's new checks.
The main figures are compared with run D below.

==========================================  ==========  ==========
Figure                                      Run D       Run E
==========================================  ==========  ==========
setup slack, worst mode and corner (ns)     0.400       0.769
hold slack, worst mode and corner (ns)      0.091       0.091
synthesized cells                           32,315      32,548
wire length (m)                             2.74        2.83
power at the workload (mW)                  62.5        63.0
static IR drop (%)                          0.06        0.06
DRC markers, LVS                            0, clean    0, clean
mutants caught, all and control             fail        28/30, 20/20
gate simulation items passed                11 of 22    21 of 22
==========================================  ==========  ==========

The ``record`` check failed because setup slack and wire length moved by
more than 2% from the figures recorded in run D; they were recorded again
from run E with ``--only slack,routing --record``.

2. Gate simulation
==================

The one gate-simulation miss was the ``registers`` run on the routed netlist
from random and all-ones start states:

::

    fail final/test=registers: fails from seed1, ones: BENCH FAIL, after:
    ERROR 363 ns: m_axis: tkeep 82 with tlast 1

At 363 ns the bench is between its two power-on resets, and the core domain
has not yet been reset from its random state. The testbench's m_axis sink
judged beats before reset had acted, which the sign-off's random starts do
not allow, so the sink now waits for the power-on reset as the carrier
monitors already did (commit 59fc4be). A gate-simulation run of that
testbench on run E's synthesized and routed netlists
(``signoff run signoff/lag.toml --only gatesim``) passed all 22 items:

::

    FAIL  gatesim      22 of 23 items passed, 719 s
            fail pending/*: nothing fails under the pending row lag:gatesim: remove the row

The pending row was then removed.

3. Clock checks
===============

``make check-clocks`` passed in both modes at both corners on run E. The
slow-corner functional figures were an insertion delay of 2.249 ns, skews
of 0.210, 0.062 and 0.076 ns in the core, cfg and car trees, 0.221 ns at the
worst core to cfg crossing and 0.115 ns at core to car, and at most 0.232 ns
between a forwarded clock and its registers.

Not checked in run E: the window change was not taken through a clean
``make signoff``, since the stages before placement were rebuilt by make
from their changed inputs only.
