.. ===========================================================================
.. eco1.rst - record of the first functional ECO, the TIMEOUT floor
.. ===========================================================================

===============================================
Run record: first functional ECO, TIMEOUT floor
===============================================

1. Change
=========

Release 1.2 clamped the use of ``TIMEOUT`` only at 64 core cycles, while the
restart hold's renewal needs flagged heads less than 2 x ``TIMEOUT`` of
counted cycles apart. Release 1.3 raises every use of the register to a
floor set by ``MIN_CODE`` (specification, section 4.5):

    U = max(``TIMEOUT``, F(``MIN_CODE``)),
    F(m) = max(4 x (64 + Ts(m)) + 16, 2 x (64 + Ts(m)) + 648) core cycles,

with Ts(m) the longest segment time at codes m to 255. The first term
covers the keep-alive interval, one segment time and a fall of every
carrier, the second a segment abandoned at code 0, which the deframer ends
after its silence limit. F runs from 842 core cycles at ``MIN_CODE`` 255 to
5,372 at 1, and is 936 at the default of 16, so the default ``TIMEOUT`` of
1,140 stays in use from ``MIN_CODE`` 8 up. No constant floor serves every
``MIN_CODE``: F(1) would also raise the default and the loss timer.

The change was reviewed with the requirements, the changed sections and the
patch as input (design review, rows 18 to 26). The review confirmed the
table and the function at every code and found the second term missing,
which was added; the requirement that both ends hold equal settings, the
ban on writes during a restart hold and the limit of 65,531 followed from
it. A code that falls in mid-segment, a far end with a lower ``MIN_CODE``
and long m_axis backpressure remain outside the floor and stand in
``signoff/pending`` (``restart_hold_limits``). The protocol model cannot
express the setting, because its tick is also its keep-alive interval
(``model/results.rst``, section 7).

The RTL patch (``eco/eco1_rtl.patch``) adds the module ``lag_timeout_floor``
(a table of F by code, a comparison and a multiplexer) behind the register
block's ``set_timeout`` output; ``rtl/`` stays as released. The testbench
patch (``eco/eco1_tb.patch``) models U, and adds the run ``restart_floor``:
the restart run's code-drop pattern at ``TIMEOUT`` 100 (U = 936), then the
timeout in use measured to the cycle at 14 settings on both sides of both
terms of F. On release 1.2's RTL it fails, as it must:

.. code-block:: text

   ERROR 198804 ns: restart_floor: RX_RESTARTS counts 8 for one far-end restart at TIMEOUT 100
   ERROR 109621 ns: m_axis: frame 21 lost (64 bytes: ...)
   ERROR 464467 ns: restart_floor: MIN_CODE 16, TIMEOUT 300 used as 300, expected 936
   ERROR 534081 ns: restart_floor: MIN_CODE 255, TIMEOUT 841 used as 841, expected 842

On the patched RTL the whole bench passes (16 of 16 items). With the
floor as first written (592 at ``MIN_CODE`` 16), the restart pattern alone
failed on release 1.2 at ``TIMEOUT`` 65 to 200 and not at 300 to 591; the
exact checks failed at every setting below the floor. The run uses 100.

2. ECO stage
============

``make eco1`` copies ``rtl/`` and ``tb/``, applies both patches, and
synthesizes the whole patched RTL with the release's script; that netlist is
the reference of sign-off's ``equiv``. The layout tool's own netlist update,
given that netlist, rewired 17,181 nets of the routed database, because the
patched build's gates differ everywhere from the release's. The stage
``flow/eco1.tcl`` therefore brings in the new module alone, synthesized
against a budget (``constraints/eco1_patch.sdc``), by edits on release
1.2's routed database ``build/lag/final``:

1. Every load of a ``TIMEOUT`` register that leads into the scheduler or
   the resequencer moves to the new setting net; the read-back multiplexer,
   the register's hold path and the scan chain keep the register. A buffer
   with loads of one kind moves whole, and a gate shared by both kinds is
   copied (11 copies, 61 loads moved). No gate became dead, so none was
   removed: the clamps at 64 in the scheduler and resequencer still act on
   the new net, redundantly.
2. The first trial failed sign-off's ``equiv`` on 78 registers: synthesis
   stores registers that reset to 1 inverted (five ``TIMEOUT`` bits and one
   ``MIN_CODE`` bit, from its register record). These bits now enter the
   patch, and reach the readers, through 11 inverters.
3. The patch cells are placed at the mean of their nets' cells and
   legalized with every start cell locked; fill is taken out first and
   placed again at the end. The changed nets lose their wires and are
   routed again incrementally.
4. The routed repair then sizes the new cells only, every start cell and
   net held. It times with unscaled extraction, which read the new paths
   0.29 ns better than the flow's scaled timing, so it aims at 0.7 ns.

The stage takes under a minute. The picture shows the placement around the
new cells (red) among the start cells (grey) and fill (dark), 260 x 143 um
next to the register block (``make eco1-picture``, drawn from the ECO's
routed DEF of run Q, which equals run R's).

.. image:: ../doc/layout_eco1.png
   :width: 640

A metal-only version of this change would have needed 179 spare cells of
27 kinds within reach of the register block: 37 inverters, 29 two-input
NAND, 24 AOI21, 20 OAI21, 19 two-input NOR, 14 NAND2B and NOR2B, 8 AOI22,
6 buffers and 22 others (OR2, OR3, AND2, AND3, AND4, XNOR2, NOR3, NAND3,
A21O, AOI221). The table of F by ``MIN_CODE`` is most of it; spare cells of
a usual mix would not have served it.

3. Size and frozen figures
==========================

The ECO's own targets were set from the patch's size before the run that
judges them (``signoff/lag_eco1.toml``): the patch netlist's 154 cells, 11
inverters for the six registers stored inverted, at most 16 copies and 8
fanout buffers, so at most 189 cells added, none removed, and at most 400
nets rerouted. A first trial on the layout of run P had set 175 cells and
220 nets; it measured 165 cells and 334 nets, since the router also moves
neighbouring wires, and the inverters then added 14 cells. Sign-off's
``frozen`` check keeps ports, pin shapes, pin order, outline, clock tree and
placement, with nothing excepted:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=179 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=314

The 179 cells are the patch's 154, 11 inverters, 11 copies of shared gates
and 3 fanout buffers on ``MIN_CODE`` bits; the repair resized 3 of them.
Fill cells are not counted by the check. The new module synthesizes to 154
cells and 1,375 um2; the whole patched RTL synthesizes to 32,561 cells
against 32,306 for release 1.2, a build of its own that only the
equivalence check reads.

4. Before and after
===================

The table compares the ECO's layout with run P. Slack is sign-off's, the
clock figures are ``make check-clocks`` on the flow's scaled extraction,
and the crossing figures are from the crossing list. Run R rebuilt both
layouts from a clean clone; its figures equal those of run Q (section 6).

=============================================  ==============  ==============
Figure                                         Run P (1.2)     Run R (1.3)
=============================================  ==============  ==============
standard cells, routed                         39,201          39,380
standard-cell area (um2)                       837,511         839,033
wire length (um)                               2,872,970       2,880,459
setup slack func, slow / fast (ns)             0.445 / 2.869   0.445 / 2.869
setup slack shift, slow / fast (ns)            2.748 / 3.467   2.748 / 3.467
hold slack func, slow / fast (ns)              0.134 / 0.031   0.134 / 0.031
hold slack shift, slow / fast (ns)             0.162 / 0.047   0.162 / 0.047
skew in clk_core with SRAMs, slow / fast (ns)  0.487 / 0.191   0.487 / 0.191
skew clk_cfg, clk_car, slow (ns)               0.080, 0.035    0.082, 0.035
worst insertion delay, slow (ns)               2.519           2.519
SRAM lead on the core median, slow (ns)        0.303 to 0.334  0.303 to 0.334
crossing skew core to cfg / car, slow (ns)     0.113 / 0.145   0.113 / 0.145
forwarded clocks, worst (ns)                   0.192           0.192
setup slack, clk_cfg to clk_core (ns)          2.15            0.63
power at the workload (mW)                     63.569          63.570
static IR drop                                 0.063%          0.063%
DRC markers, LVS                               0, clean        0, clean
make signoff (minutes)                         48              91 (both)
=============================================  ==============  ==============

The new logic sits on the paths from the ``MIN_CODE`` and ``TIMEOUT``
registers (clk_cfg) to the scheduler's and resequencer's readers
(clk_core). The worst setup slack from clk_cfg to clk_core falls from 2.15
to 0.63 ns at the slow corner (``MIN_CODE`` into the scheduler's restart
window count), still above the design's worst of 0.445 ns, which is
unchanged. The crossing
list gains ``MIN_CODE`` into the resequencer's timeout register, whose
exception keeps its written reason (loaded only when cfg_phase is 1), and
``MIN_CODE`` into the scheduler's restart count; both are generated from
the layout into the integration notes.

5. scan_en
==========

Both sign-off modes hold ``scan_en`` at a constant, so only the flow's
constraints time it, against scan_clk with 10.0 ns of input delay. The ECO
stage reports it on the final layout (``build/eco1/final/scan_en.rpt`` of
run R):

==========  ==============  ==============
Corner      Setup (ns)      Hold (ns)
==========  ==============  ==============
slow        15.507          8.582
fast        23.784          3.316
==========  ==============  ==============

The integration notes (section 13) give the tester this source.

6. Release 1.3
==============

Run Q was the first whole sign-off of the ECO, on the working build of
commit 8f4ffdd, where release 1.2 had been rebuilt from synthesis with a
routed DEF equal to run P's: ``SIGNOFF FAIL lag_eco1: 31 passed; failed:
record``, because ``runs/signoff.csv`` had no row for the new configuration
yet; the rows were then written with ``--record`` (commit 35d338e). Its
project checks did not run as meant: the first version of ``make
eco1-checks`` passed the patched RTL list to every check, which made release
1.2's stages out of date and rebuilt them from the patched RTL. Each check
now gets only its own variables; on a copy of the ECO's layout all six
passed (clocks, clock tables, scan shift, four-state run, crossing list,
Liberty check within 7.1 ps).

Run R is ``make signoff`` from a clean clone of commit 35d338e:

.. code-block:: text

   SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lag_eco1: 31 passed; not applicable: lock, levels, faults
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20; one mutant of the floor
                      module caught by restart_floor)
   == check-clocks (ECO 1)      PASSED in func and shift, slow and fast
   CLOCK TABLE PASS
   SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
   XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
   CROSSING LIST PASS
   liberty-check: largest difference -7.1 ps, setup s_axis_tdata[54]

It took 91 minutes. Release 1.2's routed DEF equals run P's, the ECO's
equals run Q's, and the sign-off figures of both configurations equal
those of runs P and Q but for the simulators' run times. In the clone of
run R, ``make eco1-views`` built the hand-off views of the ECO's layout,
``make eco1-views-check`` passed (``views-check: PASS``,
``handoff-sdc-check: PASS (tolerance 1 ps)``, every port within 0.000 ps),
and ``signoff run signoff/lag_eco1.toml --release`` gave ``SIGNOFF PASS
lag_eco1: 31 passed`` in 45 minutes (beside the views' builds), with the
eight own rows of ``signoff/pending`` in place and none of them named in its
log. Release 1.3 is commit 35d338e.

7. Not done
===========

- The floor leaves three cases open, each of which can still have one
  far-end restart detected twice: a code falling to 13 or below in
  mid-segment on the last flagged segment of the window, a far end with a
  lower ``MIN_CODE``, and m_axis held not ready for more than 2 x the
  timeout during a hold (design review rows 19, 20 and 24,
  ``signoff/pending``). No test covers them. A count of the hold that stops
  while a flagged segment arrives would close all three; it changes the
  resequencer and was not part of this ECO.
- ``restart_floor`` measures the timeout in use at 14 settings; a wrong
  table entry at another ``MIN_CODE`` would pass it. The warm-up and the
  sender's window are checked at the new settings only by the transmit
  monitor's tolerance.
- The protocol model cannot express the floor (``model/results.rst``,
  section 7).
- The clamps at 64 in the scheduler and resequencer are left, redundant.
- The window count of the sender wraps at a ``TIMEOUT`` above 65,531, a
  fault already in release 1.2; the interface forbids such settings and
  the RTL is not changed.
- ``make correlate``, ``make cell-classes`` and ``make hold-buffers`` were
  not run on the ECO's layout.
