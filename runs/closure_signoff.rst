.. ===========================================================================
.. closure_signoff.rst - the sign-off runs that closed the block
.. ===========================================================================

=====================================
Run record: closure sign-off runs
=====================================

Runs F, G and H follow run E. Each is a whole sign-off run of one layout.
Runs F and G were made on the working build to find what still failed; run
H is ``make signoff`` from a clean clone of commit 2830333, which rebuilds
every stage from synthesis, extracts with sign-off, builds the Liberty views
from that extraction, runs the whole sign-off and then the project's own
checks.

1. Run F
========

Run F judged the layout of commit 2da93bc, with a hold-only false path from
the scan clocks into the data inputs of the scan registers in the flow's
constraints (315 hold buffers). It ended ``SIGNOFF FAIL lag (not signed
off): 28 passed; failed: design, slack, record``.

::

    fail bench/inside: 1 places where the bench reaches inside the design:
        tb/lag_tb.sv:2169 bind link_sched
    fail hold/shift/fast_1p32V_m40C: -0.009286 ns (at least 0),
        g_deframer[1].u_deframer.car_data[6]$_DFF_P_/Q to
        g_deframer[1].u_deframer.word_data[6]$_DFF_P_/D; 12 of 16840
        endpoints miss, by 0.04139 ns in all

- ``design``: the testbench checked the overdue pause at the segment cut
  through a probe bound into the scheduler, and the sign-off command forbids
  a bench that reaches into the design. The exact rule at the cut became an
  immediate assertion in the scheduler's RTL (commit 6701f43), and the bench
  kept its start-based check at the ports.
- ``slack``: sign-off times hold into data inputs in shift mode, because the
  cells' hold checks carry no condition, so the exception was wrong and was
  removed (record ``hold_buffers``).
- ``record``: setup moved by more than 2% of the period from run E.

2. Run G
========

Run G judged the layout of commit 7854228 (RTL of 6701f43, tree balance
after setup repair, 318 hold buffers). It ended ``SIGNOFF FAIL lag (not
signed off): 30 passed; failed: record``; every layout, timing, deck and
function group passed, with setup slack 0.667 ns and hold slack 0.041 ns.

::

    fail wire_length_um: 2.7576e+06, recorded as 2.8254e+06 (within 5.65e+04)

Its own checks then found one miss: the Liberty check of the func view at
the slow corner failed on 348 items, by up to 31.9 ps against a limit of
20 ps. The clock pins' nets ran the whole trunk from the south edge, which a
timing view holds as one lumped load. A buffer at each clock pin (commit
3ae58e4) brought every view within 6.2 ps. The figures of that layout were
recorded with ``--record`` (commit 2830333).

3. Run H
========

Run H is ``make signoff`` in a clean clone of commit 2830333, with an empty
build folder, on 8 threads for the layout and 8 jobs for sign-off. It took
46 minutes and ended with exit status 0:

::

    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` is not applicable in a clone that stands alone, where the locked
copies cannot be compared; it passes in the project's own checkout. Then
every project check passed in the same run:

::

    == check-clocks     PASSED (func and shift, slow and fast)
    == scan-shift       SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    == xcheck           XCHECK PASS: 29 control outputs known in 10041 samples
    == crossing-list    CROSSING LIST PASS
    == liberty-check    PASSED (four views, largest difference 6.2 ps)

The layout is the one of the flow's own build at that commit, bit for bit
(the routed DEFs are equal), and ``rebuilt`` found the committed Liberty
views equal to those built in the clone. The main figures are below.

==========================================  =========================
Figure                                      Run H
==========================================  =========================
setup slack, func slow / shift slow (ns)    0.777 / 2.357
hold slack, func fast / shift fast (ns)     0.051 / 0.048
synthesized cells                           32,822
standard cells as placed                    39,224
hold buffers                                339
standard-cell area (um2)                    841,207
wire length (m)                             2.74
power at the workload (mW)                  63.0
static IR drop                              0.045% (0.54 mV)
insertion delay, slow corner (ns)           2.441
skew within a tree, slow corner (ns)        0.301 (core)
skew at crossings, slow corner (ns)         0.120 (cfg), 0.099 (car)
forwarded clocks to their registers (ns)    0.177 at most
DRC markers, LVS                            0, clean
mutants caught, all and control             93.3%, 100%
gate simulation items                       22 of 22
==========================================  =========================

The clock figures are run H's own check, which then read the nominal
extraction. From commit 34be43b the check reads it scaled as sign-off does,
and on the same layout gives 2.524 ns of insertion delay, 0.311 ns of core
skew, 0.096 ns at the crossings and 0.179 ns at the forwarded clocks.

The two surviving mutants have written reasons in place of a test, because
neither can change an output:

- ``rtl/tx_store.v:84``, ``u_store.ev_tx_compressed`` never reset: during
  reset the register loads ``commit`` and a compressed kind, and ``commit``
  comes from the compressor's output valid, which the same reset holds at
  0, so the first core edge in reset loads 0, and the counter it feeds is
  held in reset until then.
- ``rtl/link_sched.v:394``, ``u_sched.read_pipe`` never reset: during reset
  it shifts in ``read_any``, which is 0 because every gearbox's read count
  is reset. At most one stale bit reaches a read valid in the first cycle
  after release, and every gearbox is then flushing for at least 5 core
  cycles (its code and carrier state are 0), which ignores read valid.

A comparison of every output bit in every core cycle from a random start,
with each survivor's netlist against the unmutated one in the resets,
registers and restart runs, found no difference; a caught mutant, compared
the same way, differed in 337,950 and 10,536 cycles.

4. Release 1.0
==============

In the same clone, after run H, ``make views`` built the hand-off views into
``build/views/``, ``make views-check`` and ``make handoff-sdc-check`` passed
(every view read back by the tool that the chip will use, the same ports in
the LEF, both netlists, the four Liberty views and the GDS labels, and the
hand-off SDC within 0.000 ps of the project's constraints on all 589 ports
in both modes at both corners), and ``signoff run signoff/lag.toml
--release`` ended in 23 minutes with:

::

    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

Release 1.0 is commit 2830333 with the views of that run.

5. Run I
========

After the release, the scripts were tidied without changing any check:
one reader of a corner's views for the clock check, the Liberty writer and
check and the crossing list, the clock check on the scaled extraction, the
Liberty check in ``make signoff`` on the views' own extraction, and one
overdue model in the testbench. ``make signoff`` from a clean clone of
commit e7d1193 then took 41 minutes, ended with exit status 0 and ``SIGNOFF
PASS lag: 30 passed``, and every project check passed. Its routed DEF
equals run H's, and its clock check gives 2.524 ns of insertion delay at
the slow corner.

6. Run L
========

Run L is ``make signoff`` in a clean clone of commit cbb2851, the first with
the SRAM clocking of record ``sram_clock``, on 8 threads for the layout and
8 jobs for sign-off. It took 46 minutes and ended with exit status 0:

::

    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

Every project check passed in the same run:

::

    == check-clocks     PASSED (func and shift, slow and fast)
                        clk_core, every sink   0.491 ns  (limit 0.600)
                        scan_clk, every sink   0.491 ns  (limit 0.600)
    == scan-shift       SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    == xcheck           XCHECK PASS: 29 control outputs known in 10041 samples
    == crossing-list    CROSSING LIST PASS
    == liberty-check    PASSED (four views, largest difference 6.2 ps)

Its routed DEF equals that of run K in the working build, and ``rebuilt``
found the committed Liberty views, built from run K, equal to those built
in the clone. The main figures are below.

==========================================  =========================
Figure                                      Run L
==========================================  =========================
setup slack, func slow / shift slow (ns)    0.775 / 2.718
hold slack, func fast / shift fast (ns)     0.037 / 0.045
synthesized cells                           32,822
standard cells before the tree / routed     39,224 / 42,368
delay cells at the macro pins               271
hold buffers                                354
standard-cell area (um2)                    846,574
wire length (m)                             2.76
power at the workload (mW)                  63.0
static IR drop                              0.045% (0.55 mV)
insertion delay, slow corner (ns)           2.352
skew in clk_core with SRAMs, slow (ns)      0.491 (0.307 registers)
skew at crossings, slow corner (ns)         0.115 (cfg), 0.075 (car)
forwarded clocks to their registers (ns)    0.179 at most
DRC markers, LVS                            0, clean
mutants caught, all and control             93.3%, 100%
gate simulation items                       22 of 22
==========================================  =========================

The worst hold slack is now on SRAM data inputs at the fast corner. The
sign-off figure ``clock_skew_ns`` reads 1.730 ns (1.869 in run H); it spans
every clock pin, the four divider registers at the clock centre included,
which the specification counts as the divided clocks' roots.

7. Release 1.1
==============

In the clone of run L, after the run, ``make views`` built the hand-off
views into ``build/views/``, and ``make views-check`` and ``make
handoff-sdc-check`` passed: every view read back, 589 signal pins in the LEF
on their planned edges, both netlists, both SPEFs without a driven net
missing, the four Liberty views, and the hand-off SDC within 0.000 ps of
the project's constraints on all 589 ports in both modes at both corners.
``signoff run signoff/lag.toml --release`` then ran with the project's own
pending rows (``correlate``, ``cells_as_placed``, ``code_drop_8us``,
``equivalence_24``) in ``signoff/pending``, took 28 minutes, and ended
with exit status 0:

::

    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults

The release run said nothing of the four rows: neither its log nor its
``report.json`` names them or the pending list, and its verdict is that of
its own checks. The rows remain open items of the project, listed in the
README. Of its own, the run noted for DRC that the kit's extra rules were
not run for a release of over 10,000 cells and that density was not
checked, and for LVS and DRC that the SRAM macros are black boxes.

Release 1.1 is commit cbb2851 with the views of that run.
