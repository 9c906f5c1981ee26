.. ===========================================================================
.. correlation.rst - flow timing against sign-off timing
.. ===========================================================================

=============================================
Run record: flow timing against sign-off
=============================================

Sign-off read the worst setup path of run E, and of run D before it, about
0.28 ns slower than the flow's own routed timing (``u_restore.frame_kind[1]``
to ``u_restore.out_keep[4]`` in run D), so that routed repair worked on a
figure that sign-off did not share. ``make correlate`` now times sign-off's
20 worst setup endpoints (slow corner) and 20 worst hold endpoints (fast
corner) of each mode in the flow's own session, on the routed database with
the flow's extraction, and fails where the two differ by more than 50 ps.
It reads sign-off's endpoint slacks from its timing folder.

1. Causes
=========

The path ``u_sched.car_code[24]`` to ``u_sched.addr_q[8]`` of run E was
timed in the router under each difference in turn. Sign-off gave it
0.843 ns.

==================================================================  =========
Session                                                             Slack (ns)
==================================================================  =========
flow: both corners, flow constraints, kit's Liberty, flow's SPEF    0.496
router: slow corner alone, func constraints, kit's Liberty,         0.593
sign-off's SPEF
router: the same with the platform's Liberty, as sign-off reads it  0.842
flow: both corners, flow constraints, platform's Liberty,           0.842
sign-off's SPEF
flow: both corners, func constraints, platform's Liberty, flow's    0.744
SPEF scaled as sign-off scales it
==================================================================  =========

Three differences were found:

- **Liberty.** The flow read the kit's cell views, revision 0.1.4. Sign-off
  reads the flow platform's copy, revision 0.1.3, which times this path
  0.25 ns faster. The flow now reads the views that sign-off reads
  (``flow/config.mk``).
- **Corner parasitics.** The extraction rules are nominal. Sign-off scales
  their capacitance by 1.12 at the slow corner and 0.88 at the fast one
  (its SPEF header says ``*C_UNIT 1.12 PF``), and the flow read one nominal
  SPEF for both. The flow now reads its extraction once for each corner,
  scaled the same way (``read_corner_parasitics`` in ``flow/corners.tcl``).
- **Divided clocks through the scan delay.** With ``test_mode`` free, the
  flow traced clk_cfg and clk_car through both inputs of their clock
  multiplexers, which gave their paths about 0.12 ns of false skew (record
  ``hold_buffers``). clk_core is now stopped at the multiplexers' test
  inputs in the flow's constraints. This moved hold far more than setup.

The remaining difference is the extraction itself. On the same layout the
router's extraction gives the median net 4.2% more capacitance than
sign-off's (10th to 90th percentile 0.2% to 10.4%), so a path with long
wires reads up to about 0.1 ns slower in the flow. That errs on the safe
side and was left; a global factor to take it out moved some paths by 0.05
ns the other way.

2. Before and after
===================

The table below gives, for the 20 endpoints of each mode and check, the
range of the difference (flow less sign-off, in ns) and the number of
endpoints over 50 ps apart. The first column is run E's database timed with
the flow's scaled extraction but the kit's Liberty and the old constraints,
the second the same database with the changes above, and the third the
layout of run H against run H's sign-off timing (``make correlate``).

===========  ==================  ==================  ==================
Mode, check  Run E, kit views    Run E, fixed flow   Run H
===========  ==================  ==================  ==================
func setup   -0.347 to -0.010,   -0.099 to +0.015,   -0.123 to +0.058,
             10 over             7 over              9 over
func hold    -0.021 to -0.007,   -0.008 to +0.001,   -0.020 to +0.057,
             0 over              0 over              2 over
shift setup  -0.195 to -0.111,   -0.066 to -0.027,   -0.019 to +0.050,
             17 over, 3 untimed  7 over, 3 untimed   1 over, 3 untimed
shift hold   -0.020 to -0.005,   -0.020 to -0.005,   -0.020 to +0.057,
             0 over              0 over              2 over
===========  ==================  ==================  ==================

In run H, 63 of the 80 endpoints agree within 50 ps, so ``make correlate``
still fails, and it is not among the checks of ``make signoff``. The misses
are of three kinds:

- Nine setup endpoints in the reorder buffer's free-page logic and the
  compressor's window read up to 123 ps slower in the flow, from the
  router's extra capacitance on long wires. The flow errs on the safe side
  there.
- Two hold endpoints of the deframer's silence counter
  (``g_deframer[2].u_deframer.silence[0:1]``) read 56 ps better in the flow
  than in sign-off (0.107 against 0.051 ns) in both modes. The cause was not
  found. Repair aims at 0.05 ns, so sign-off's slack there is 0.051 ns.
- The three reset synchronizer inputs, which sign-off times in shift mode
  with 2.9 to 3.4 ns of slack, are not timed by the flow's constraints under
  the scan clock.


3. Run L
========

``make correlate`` on run L, the layout of release 1.1 (record
``sram_clock``), gives the ranges below, flow minus sign-off in ns.

===========  ==================
Mode, check  Run L
===========  ==================
func setup   -0.079 to +0.013,
             9 over
func hold    -0.009 to +0.040,
             0 over
shift setup  -0.101 to -0.009,
             14 over, 3 untimed
shift hold   +0.016 to +0.040,
             0 over
===========  ==================

54 of the 80 endpoints agree within 50 ps, so the check fails. The setup
misses are of the first kind above, in the compressor's window and FIFO and
the scheduler's address register, and in shift mode 14 compressor endpoints
that run H did not have among its worst 20. The deframer's silence counter
now reads 40 ps better in the flow, inside the limit. The worst hold
endpoints of the functional mode are SRAM data inputs behind the new delay
cells, and they agree within 4 ps.
