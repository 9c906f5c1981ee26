.. ===========================================================================
.. sram_clock.rst - SRAM clock pins within the skew of clk_core
.. ===========================================================================

====================================================
Run record: SRAM clock pins within the clk_core skew
====================================================

The SRAM clock pins are clk_core sinks, and the specification holds every
domain's skew to 0.6 ns. In release 1.0 the clock check left them out of
the skew, and the README gave the registers' spread as the domain's. Run J
is the corrected check on the layout of release 1.0 (run H, rebuilt
unchanged as run I). It fails in both modes at the slow corner:

::

    clk_core   7492 registers 2.213 to 2.524 ns, spread 0.311 ns; with 12 SRAM
               clock pins 1.022 to 2.524 ns, spread 1.503 ns
    FAIL skew       clk_core, every sink                 1.503 ns  (limit 0.600)
    FAIL skew       scan_clk, every sink                 1.503 ns  (limit 0.600)

1. Cause
========

The taps had been set to lead the core median by 0.8 ns, to cover the
macro input hold at the fast corner, which is more than the skew target
leaves once the core tree's own spread of 0.31 ns is counted. They then
landed 0.83 to 1.37 ns ahead rather than at 0.8 ns, for two reasons. Each
tap was chosen right after the tree was built, from a fixed estimate of the
tap buffer's delay and its wire, which missed by up to 0.2 ns. Setup repair
then moved the core median by 0.2 ns, after the taps were in place.

2. Fix
======

The budget is derived in the specification (sections 8.6 and 8.7): 0.6 ns,
less 0.18 ns from the core median to the latest core register, 0.04 ns of
tap error after routing and 0.05 ns between the flow's extraction and
sign-off's, leaves 0.33 ns, and the lead is set to 0.3 ns. The clock tree
stage now tunes the taps after setup repair and the balance of the divided
trees: each tap's input is moved along the finished tree until the measured
arrival at its macro pins lies within 30 ps of the target, which took one
round for three pairs and four for the reorder buffer. The macro input hold
that the smaller lead leaves is met by delay cells beside the macro pins,
the smallest that covers each input's shortfall at both corners, before
hold repair. The specification gives the four ways that were weighed and
why this one was taken.

Run K is the flow of commit 121d83a from synthesis in the working build,
and run L is ``make signoff`` from a clean clone of commit cbb2851 (record
``closure_signoff``, section 6); their routed layouts are equal. The taps
land 0.258 to 0.318 ns ahead of the core median at the slow corner.

::

    tap target 2.025 ns, 339 candidate nets
      u_rob    round 4 from clknet_6_7__f__2885_    2.029 ns,  0.296 ns ahead
      u_rxctx  round 1 from clknet_7_8_0__2885_     2.003 ns,  0.322 ns ahead
      u_txbuf  round 1 from clknet_6_12_0__2885_    2.002 ns,  0.323 ns ahead
      u_txctx  round 1 from clknet_6_3_0__2885_     2.037 ns,  0.288 ns ahead
    macro input hold:  168 sg13g2_dlygate4sd3_1
    macro input hold:   66 sg13g2_dlygate4sd1_1
    macro input hold:   37 sg13g2_dlygate4sd2_1

3. Before and after
===================

The table compares release 1.0 with the layout of runs K and L. In the
release 1.0 column, the skew and insertion figures are run J's, the SRAM
path rows the flow's timing of the run H layout at commit 0f77158, and the
rest run H's. In the other column, the sign-off figures are run L's and the
flow figures run K's, on an equal layout. Skew and
insertion figures are ``make check-clocks`` on the flow's extraction scaled
as sign-off scales it; the SRAM path rows are the flow's timing on its own
extraction at the slow corner; other slack, area and power are sign-off's.

================================================  ====================  ====================
Figure                                            Release 1.0 (H, J)    Runs K and L
================================================  ====================  ====================
domain skew, func slow, with / without SRAMs      1.503 / 0.311         0.491 / 0.307
domain skew, func fast, with / without SRAMs      0.576 / 0.122         0.207 / 0.115
domain skew, shift slow, with / without SRAMs     1.503 / 0.311         0.491 / 0.353
domain skew, shift fast, with / without SRAMs     0.576 / 0.122         0.207 / 0.141
SRAM lead on the core median, slow (ns)           0.830 to 1.366        0.258 to 0.318
insertion delay, slow, min / max (ns)             1.022 / 2.524         1.860 / 2.352
insertion delay, fast, min / max (ns)             0.439 / 1.020         0.755 / 0.966
setup slack, func slow / fast (ns)                0.777 / 2.799         0.775 / 2.951
setup slack, shift slow / fast (ns)               2.357 / 3.359         2.718 / 3.452
hold slack, func slow / fast (ns)                 0.139 / 0.051         0.112 / 0.037
hold slack, shift slow / fast (ns)                0.195 / 0.048         0.202 / 0.045
SRAM read path, worst setup, flow (ns)            1.317                 0.890
SRAM inputs, worst setup, flow (ns)               2.946                 3.725
delay cells at the macro pins                     0                     271
hold buffers                                      339                   354
standard cells as placed, before the tree         39,224                39,224
standard cells in the routed layout               41,758                42,368
design area without fill (um2)                    2,044,217             2,049,584
standard-cell area, sign-off (um2)                841,207               846,574
power at the workload (mW)                        63.0                  63.0
================================================  ====================  ====================

The insertion delay at the fast corner in the shift mode is 0.966 ns after
the change; the skew without SRAMs in the shift mode counts all three trees
on scan_clk. The worst hold slack is now on SRAM data inputs at the fast
corner (0.037 ns in the functional mode), within the hold uncertainty of
0.05 ns that the slack already includes.

The hold buffers by mode and class in release 1.0 are given in record
``hold_buffers`` (run H column): 339 in all, 7 of them on 6 SRAM inputs.
For runs K and L, ``make hold-buffers`` reports the following.

::

    mode   class                    pins  buffers
    func   sram                      118      163
    shift  shift_in_tree               2       32
    shift  functional_crossing        18       18
    shift  ports                      50       57
    shift  sram                        2        4
    no hold path                               80
    hold buffers 354, area 2696 um2

The routed layout holds 610 more standard cells than release 1.0: 271
delay cells, 15 hold buffers, and about 300 buffers from placement that
release 1.0 had lost in setup repair at the clock tree stage. A run of the
release 1.0 tree script on the same placed database shows it: its setup
repair removed 957 buffers and inserted 594, while the repair of run K,
starting from a positive slack as well, removed none. The count before the
tree, which the specification's size refers to, is unchanged.

4. Not done
===========

The taps are tuned on placement parasitics, and their error after routing
(up to 0.04 ns) is taken from runs K and L alone. The 118 SRAM inputs that
still take hold buffers had shortfalls below the delay cells' threshold
(0.06 ns at the slow corner and 0.03 ns at the fast one) or a few
picoseconds over their cell's delay; a lower threshold would trade about
160 buffers for about 120 delay cells of twice the area. It was not tried.
