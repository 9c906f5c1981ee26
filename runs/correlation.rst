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


4. Release 2.0, run W
=====================

``make correlate`` on run W reads 29 hold endpoints at the fast corner (14
in the functional mode, 15 in shift) 50 to 72 ps better in the flow than in
sign-off. Every one of them is launched by a register of the clock
generator's dividers (``u_clkgen.div_count[0:1]``, ``div_car``,
``div_cfg``), which hang on the core clock mux four stages from the pin,
and captured at a leaf 13 stages deep. On the worst,
``u_reseq.timeout[5]``, sign-off puts the capturing leaf at 1.006 ns and
the flow at 0.917 ns.

4.1 Sessions
------------

The endpoint was timed on run W's database in sessions that differ from
sign-off's own, or from the flow's own, in one thing each. Sign-off's
session is OpenROAD with the fast corner alone, the functional constraints,
its Liberty copies and its SPEF; its saved script, run again by hand,
gives the same figures. The flow's session is the router with both
corners, ``constraints/flow.sdc`` and the flow's scaled SPEF. The flow's
constraints differ from the functional ones in their clock handling too
(clk_core stopped at the divided clocks' mux test inputs, the scan clocks
and their groups), so those rows also cover the clocks. Times are in ns,
the capture clock at the register's clock pin.

=================================================  =======  =======  =======
Session                                            Capture  Data     Hold
                                                   clock    arrival  slack
=================================================  =======  =======  =======
sign-off                                           1.0064   0.9504   0.0151
sign-off, both corners loaded                      1.0064   0.9504   0.0151
sign-off, flow constraints                         1.0064   0.9504   0.0151
sign-off, flow's Liberty views                     1.0064   0.9504   0.0151
sign-off, flow's SPEF                              0.9165   0.9340   0.0874
flow                                               0.9166   0.9219   0.0744
flow, fast corner alone                            0.9166   0.9219   0.0744
flow, functional constraints                       0.9165   0.9225   0.0752
flow, OpenROAD in place of the router              0.9165   0.9340   0.0874
flow, sign-off's SPEF                              1.0065   0.9382   0.0022
flow, extraction with the LEF's via resistance     1.0044   0.9382   0.0038
=================================================  =======  =======  =======

Only the SPEF moves the capture clock. Loading both corners, the
constraints and the Liberty views leave it within 0.1 ps, so the
multi-corner latency mix that the kit's notes warn of for divided clocks
plays no part here, where both clocks are clk_core.

4.2 Cause
---------

The two arrivals part from the core clock mux on and drift further apart
at each level of the tree. The table gives the late arrival at each
buffer output of the capture path at the fast corner, and the resistance
from that pin to the next one on the path in each SPEF.

=============================  ======  ========  ======  ========
Pin                            Flow    Sign-off  Flow    Sign-off
                               (ns)    (ns)      (ohm)   (ohm)
=============================  ======  ========  ======  ========
``u_core_mux.u_mux/X``         0.2368  0.2523    77      222
``clkbuf_0__2884_/X``          0.4521  0.4652    245     390
``clkbuf_2_2_0__2884_/X``      0.5453  0.5744    201     346
``clkbuf_3_5_0__2884_/X``      0.6262  0.6685    170     352
``clkbuf_4_6_0__2884_/X``      0.7088  0.7625    276     457
``clkbuf_5_18_0__2884_/X``     0.7954  0.8709    114     296
``clkbuf_6_30__f__2884_/X``    0.8586  0.9432    54      198
``clkbuf_leaf_145__2884_/X``   0.9157  1.0028    47      192
=============================  ======  ========  ======  ========

The capacitance of these nets agrees within 2.1 fF, but sign-off's
resistance is 1.6 to 4.1 times the flow's. The difference is in the vias. Sign-off
extracts with each cut at the technology LEF's resistance (20 ohms on Via1
to Via4, 4 on TopVia1, 2.2 on TopVia2). The flow's stages source the
platform's RC file when they load the database (``load_stage`` in
``flow/corners.tcl``), and in the router its ``set_layer_rc -via`` lines
write a tenth of that into the database's cut layers, which the
extraction then reads. In a router session:

::

    LEF read:        Cont=22.0 Via1=20.0 Via2=20.0 Via3=20.0 Via4=20.0 TopVia1=4.0 TopVia2=2.2
    RC file sourced: Cont=22.0 Via1=2.0 Via2=2.0 Via3=2.0 Via4=2.0 TopVia1=0.4 TopVia2=0.22

The final stage's extraction, repeated in that state, gives the flow's SPEF
exactly but for its date line. With the LEF's values put back first, the
same extraction gives the tree's nets from the mux down sign-off's
resistance within 1%, and the capture clock comes to 1.0044 ns. The two
nets ahead of the mux, from the clock pin's buffer, still read about 30%
lower than sign-off's; that was not traced. Every leaf of the tree is late by a share of its
latency, so the error cancels between registers at equal depth and shows
where a path starts near the root. The worst hold endpoints of run L were
SRAM data inputs (section 3); in run W they are the divider paths.

The data arrival differs for a second reason. With sign-off's SPEF the
router still reads ``u_reseq.timeout[5]`` 13 ps worse than sign-off, all
of it in the last gate (``u_reseq._1327_``, sg13g2_a22oi_1, B1 to Y
falling), 0.027 ns in the router against 0.039 ns in OpenROAD. By default
the router times some inputs of a gate as switching together and takes a
faster conditional arc. With its own setting for timing them one at a
time, that arc reads 0.0387 ns, and in a router session otherwise like
sign-off's the 20 functional hold endpoints agree with sign-off within
1 ps. This errs on the safe side for hold.

4.3 Before and after
--------------------

The table below gives ``make correlate``'s ranges (flow less sign-off, in
ns) on run W as it stands, with the flow's extraction redone at the LEF's
via resistance, and with the router's gate inputs also timed one at a time.
Everything else is the flow's session.

===========  ===================  ===================  ===================
Mode, check  Run W                LEF via resistance   and inputs apart
===========  ===================  ===================  ===================
func setup   -0.040 to +0.065,    -0.071 to +0.028,    -0.071 to +0.028,
             2 over               1 over               1 over
func hold    +0.021 to +0.072,    -0.014 to +0.003,    +0.000 to +0.004,
             14 over              0 over               0 over
shift setup  -0.030 to +0.039,    -0.045 to +0.028,    -0.045 to +0.028,
             0 over, 3 untimed    0 over, 3 untimed    0 over, 3 untimed
shift hold   -0.001 to +0.072,    -0.014 to +0.003,    -0.009 to +0.005,
             15 over              0 over               0 over
===========  ===================  ===================  ===================

The via resistance explains all 29 hold endpoints. After it the largest
hold difference is 14 ps, with the flow on the safe side, and 5 ps once
the gate inputs are timed apart. 76 of the 80 endpoints then agree within
50 ps. The misses left are the three reset synchronizer inputs that the
flow does not time under the scan clock, and ``u_compress.out_data[25]``,
whose setup the flow now reads 71 ps slower (40 ps before). That path was
not traced; the router's extraction still gives more capacitance than
sign-off's (section 1), and the vias' resistance now adds to it.

4.4 Changes for the next layout
-------------------------------

Release 2.0's stages stay as they are, so that its layout rebuilds equal.
The next layout's flow should change the following:

- **Extraction.** Put the LEF's cut resistances back into the database
  before each ``extract_parasitics`` (routed repair, final stage and the
  clock check), as ``extract_like_signoff`` in ``flow/eco_timing.tcl``
  does. Routed hold repair then sees the divider paths as sign-off does,
  and the clock check measures the tree on sign-off's resistance.
- **Gate inputs.** Have the router time a gate's inputs one at a time in
  the routed stages, by its own setting in a hook under ``tools/``.
- **ECO timing.** Time an ECO's result with ``flow/eco_timing.tcl``, a
  session for each mode and corner, as section 4.5 shows.

Loading both corners in one session can stay. It moved none of these
endpoints.

4.5 ECO timing
--------------

``flow/eco_timing.tcl`` times a routed database in one session for each
mode and corner, with the mode's constraints and a given SPEF for each
corner, or with its own extraction at the LEF's via resistance. The table
below gives its worst slacks on run W next to sign-off's (ns). OpenROAD
read the routed DEF, and the router the database, with the gate-input
setting as its hook.

=====  ======  =============  ==============  ==============  ===============  ===============
Mode   Corner  Check          Sign-off        OpenROAD,       OpenROAD,        Router,
                                              sign-off SPEF   own extraction   sign-off SPEF
=====  ======  =============  ==============  ==============  ===============  ===============
func   slow    setup          0.1960          0.1960          0.1960           0.1947
func   slow    hold           0.1363          0.1363          0.1363           0.1367
func   fast    setup          2.8341          2.8341          2.8341           2.8361
func   fast    hold           0.0151          0.0151          0.0151           0.0159
shift  slow    setup          2.9838          2.9838          2.9838           2.9838
shift  slow    hold           0.2295          0.2295          0.2295           0.2055
shift  fast    setup          3.6511          3.6511          3.6511           3.6512
shift  fast    hold           0.0151          0.0151          0.0151           0.0159
=====  ======  =============  ==============  ==============  ===============  ===============

In OpenROAD it gives sign-off's figures to 0.1 ps. In the router it is
within 2 ps but for one figure. The shift mode's worst hold at the slow
corner is the output ``s_axil_rdata[23]``, whose port budget counts from a
reference register. The router takes that reference clock at 2.307 ns
and OpenROAD at 2.087 ns, so the router reads the output's hold 169 ps
worse; this was not traced further. With its own extraction in the router
(not in the table), the functional hold at the slow corner reads 12 ps
better than sign-off (0.1488 ns), from the router's extraction.

The typical corner, which sign-off also times, was not compared.
