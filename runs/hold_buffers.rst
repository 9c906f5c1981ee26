.. ===========================================================================
.. hold_buffers.rst - hold buffers traced to their causes
.. ===========================================================================

===========================
Run record: hold buffers
===========================

The routed layout of run E held 3,115 hold buffers, 23,495 um2 and about a
tenth of the block's logic cells, with no record of why. Each chain of hold
buffers was followed to the pin that it pads, and each padded pin was classed
by its worst hold path (``make hold-buffers``, from ``flow/hold_buffers.py``
and ``flow/hold_buffers.tcl``). Every stage that repairs hold now also
writes ``hold_classes.rpt``, the endpoints under the repair margin by class
at each corner before and after repair. A scan input belongs to the shift
mode whatever clock its worst path has, since the flow leaves ``scan_en``
free.

1. Where the buffers were
=========================

The table below gives the padded pins and the buffers on them in run E, and
in the layout of run H, the clean ``make signoff`` of record ``closure_signoff``. "No hold path" counts buffers
whose chain ends on a gate input rather than on a timing endpoint.

======  ======================  ============  ============  ============  ============
Mode    Class                   Run E pins    Run E bufs    Run H pins    Run H bufs
======  ======================  ============  ============  ============  ============
shift   scan input, one tree    705           975           2             33
func    SRAM inputs             241           921           6             7
shift   ports                   203           445           99            138
shift   crossing roots          121           283           26            27
func    ports                   69            71            23            23
func    crossing                30            30            0             0
func    within a domain         26            26            3             13
shift   SRAM inputs             11            36            1             1
        no hold path                          328                         97
        total                                 3,115                       339
        area (um2)                            23,495                      2,654
======  ======================  ============  ============  ============  ============

2. Causes and fixes
===================

Five causes were found and removed in turn. The figures are hold buffers in
the routed layout after each step, from the flow's own runs.

- **False clock skew in the flow.** With ``test_mode`` free, the flow traced
  clk_cfg and clk_car through both inputs of their clock multiplexers: early
  through the scan delay cell, late through the divider. Every path that
  they launch or capture carried about 0.12 ns of skew that no sign-off mode
  has, and most scan links of the carrier domain sat just under the repair
  margin (642 endpoints between 0.05 and 0.1 ns at the clock tree stage).
  clk_core is now stopped at the multiplexers' test inputs in the flow's
  constraints. In the same change the flow took sign-off's Liberty views and
  scaled parasitics (record ``correlation``). 3,115 to 2,338.
- **Repair margin.** Repair aimed at 0.1 ns of hold slack. With the flow's
  hold within about 20 ps of sign-off's (``correlation``), 0.05 ns is kept.
  2,338 to 1,975.
- **SRAM input hold.** The SRAMs hold DIN for 0.37 ns after their clock at
  the fast corner, and the taps that put their clock 0.5 ns ahead of the
  registers at the slow corner left only about 0.05 ns at the fast one. The
  taps now lead by 0.8 ns (specification, section 8.6), which costs the
  SRAM write paths time that they have to spare. 1,975 to 1,426. Release 1.1
  replaced this lead with 0.3 ns and delay cells at the macro pins (record
  ``sram_clock``).
- **Repair on global-route parasitics.** Hold repair at global route put 845
  to 982 buffers on 51 to 88 endpoints that needed at most 0.13 ns each,
  and the routed repair on extracted parasitics then had almost nothing
  left. Global route now only records its hold misses, and the routed
  repair mends them with about 25 buffers. 1,426 to 470.
- **Tree balance moved by setup repair.** The divided trees were balanced
  against the core tree right after the tree was built, but setup repair
  then moved the core median by 0.2 ns and left clk_car 0.33 ns early, so
  hold repair padded the crossings (with the RTL of commit 6701f43 the
  layout held 1,038 buffers, 536 on deframer crossing inputs). The balance
  now runs after setup repair, in steps of 0.075 ns. 1,038 to 318.

The buffers at the clock pins that followed (record ``closure_signoff``)
moved the layout once more, to 339 hold buffers in run H.

One attempt failed and was taken back. A hold-only false path from the scan
clocks into the data inputs of the scan registers took the count from 470
to 315, on the reasoning that ``scan_en`` at 1 leaves those inputs unread.
Sign-off times them in shift mode all the same (the cells' hold checks have
no condition), and its run of that layout failed shift hold at the fast
corner by 9 ps on 12 deframer endpoints. The exception was removed.

3. Before and after
===================

The figures below compare run E with run H. Hold slack is sign-off's, in
each mode at each corner.

====================================  ==========  ==========
Figure                                Run E       Run H
====================================  ==========  ==========
hold buffers in the routed layout     3,115       339
hold buffer area (um2)                23,495      2,654
hold slack, func, slow (ns)           0.301       0.139
hold slack, func, fast (ns)           0.091       0.051
hold slack, shift, slow (ns)          0.355       0.195
hold slack, shift, fast (ns)          0.113       0.048
setup slack, worst (ns)               0.769       0.777
standard-cell area (um2)              854,970     841,207
power at the workload (mW)            63.0        63.0
====================================  ==========  ==========

Hold slack is lower in run H because repair now aims at 0.05 ns in place of
0.1 ns. Power at the workload is the same within 0.1 mW; it was not broken
down further. Run H's RTL differs from run E's (commits 8fb870a and
6701f43), so the synthesized cells moved from 32,548 to 32,822.

4. Left open
============

The remaining buffers sit mostly on ports in shift mode, where the scan
clock's budget of section 4.2 of the integration notes counts from the mean
arrival at the registers and leaves no hold margin at the port registers,
and on the scan link from the divider registers, which are clocked at the
root ahead of every tree, into the core reset synchronizer (about 0.6 ns
short at the fast corner before repair). Neither was changed.
