.. ===========================================================================
.. integration.rst - clocks, modes, port budgets and crossings for the chip
.. ===========================================================================

================================================
Radio-link aggregation engine: integration notes
================================================

1. Design
=========

The block ``lag_top`` takes one functional clock from the chip, clk_core at
120 MHz, and makes its register clock clk_cfg (60 MHz) and its carrier clock
clk_car (30 MHz) from it with a two-bit divider at the clock centre. Both
divided clocks leave the block again: clk_cfg on ``clk_cfg_out`` beside the
register port, and clk_car on ``clk_car_out[k]`` beside carrier group *k*.
The register and carrier ports are timed against these forwarded clocks at
their own pins, and the Ethernet ports against clk_core as it arrives at the
block's registers. In test mode a scan clock from the tester replaces all
three clocks.

The constraints are written for OpenSTA. ``constraints/func.sdc`` and
``constraints/shift.sdc`` define the two sign-off modes, and
``constraints/flow.sdc`` is read by the layout flow, which times both modes
at once. Every number in this document is also in those files.

2. Clocks
=========

The clocks below are defined in the constraints. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. The divided clocks are generated
clocks on the outputs of their clock multiplexers (cells
``u_clkgen.u_cfg_mux.u_mux`` and ``u_clkgen.u_car_mux.u_mux`` of the flat
netlist), which drive their trees. The forwarded clocks are generated clocks
on the output ports.

==============  ===============================  ===========  =================  ======
Clock           Created on                       Period (ns)  Uncertainty (ns)   Mode
                                                              setup / hold
==============  ===============================  ===========  =================  ======
clk_core        port ``clk_core``                8.333        0.25 / 0.05        func
clk_cfg         cfg clock mux output, clk_core   16.667       0.50 / 0.05        func
                divided by 2
clk_cfg_out     port ``clk_cfg_out``, from       16.667       0.50 / 0.05        func
                clk_cfg
clk_car         car clock mux output, clk_core   33.333       1.00 / 0.05        func
                divided by 4
clk_car_out0-3  ports ``clk_car_out[k]``, from   33.333       1.00 / 0.05        func
                clk_car
scan_clk        port ``scan_clk``                40.0         1.20 / 0.05        shift
==============  ===============================  ===========  =================  ======

The divided clocks rise on the same clk_core edge after reset, so every path
between clk_core, clk_cfg and clk_car is timed as an ordinary synchronous path
(section 6). The clocks are ideal until the tree is built and propagated
after it.

3. Modes
========

Two modes are timed. The test inputs are held by case analysis in each, as
the table shows.

=====  ===========  =========  =====================================================
Mode   test_mode    scan_en    Clocks at the registers
=====  ===========  =========  =====================================================
func   0            0          clk_core, clk_cfg and clk_car; forwarded clocks at
                               their ports
shift  1            1          scan_clk at every register and SRAM, through the three
                               clock multiplexers; the divider is bypassed, the
                               synchronized resets are held inactive and the SRAM
                               enables are held off
=====  ===========  =========  =====================================================

In shift mode the forwarded clock ports carry scan_clk. They are defined as
generated clocks of scan_clk, so that they are clock outputs in both modes.

4. Port budgets
===============

4.1 Functional mode
-------------------

The chip's share of each port path is given as an input or output delay.
Ethernet delays count from the mean arrival of clk_core at the block's
registers, so the clock owner need not know the block's insertion delay. The
register and carrier delays count from the forwarded clock at its pin. The
last column is what remains inside the block for the slowest path at the
given setup uncertainty.

==========================  ===============  ===========  ===========  ==============
Ports                       Reference        Input (ns)   Output (ns)  Block share
                                             min / max    min / max    (ns)
==========================  ===============  ===========  ===========  ==============
``s_axis_*``, ``m_axis_*``  clk_core, mean   0.0 / 3.7    0.0 / 3.7    4.38
                            arrival
``s_axil_*``                clk_cfg_out pin  0.0 / 8.3    0.0 / 8.3    7.87
``cark_*`` (k = 0 to 3)     clk_car_outk     0.0 / 15.0   0.0 / 15.0   17.33
                            pin
``scan_in``, ``scan_out``   clk_core, mean   0.0 / 4.0    0.0 / 4.0    4.08
                            arrival
==========================  ===============  ===========  ===========  ==============

The scan ports carry nothing in functional mode. After stitching, their paths
exist and are timed so that no endpoint is left unconstrained. The chip must
hold ``scan_in`` steady and may leave ``scan_out`` unread.

4.2 Shift mode
--------------

In shift mode every data port is timed against scan_clk at the tester, with
delays counted from the mean arrival of scan_clk at the registers.

=================================================  ===========  ===========
Ports                                              Input (ns)   Output (ns)
                                                   min / max    min / max
=================================================  ===========  ===========
``scan_in``, ``scan_out`` and every functional     0.0 / 10.0   0.0 / 10.0
data port
=================================================  ===========  ===========

4.3 Drivers, loads and design rules
-----------------------------------

The port environment assumed in both modes is listed below. The drivers stand
for a repeater of the chip next to the block edge, and the load for such a
repeater's input with about 100 um of wire.

=========================================  ========================================
Item                                       Value
=========================================  ========================================
Driver of ``clk_core`` and ``scan_clk``    sg13g2_buf_8
Driver of every other input                sg13g2_buf_4
Load on every output                       20 fF
Maximum fanout                             8 (Liberty, binds clock trees too)
Maximum transition                         2.507 ns (Liberty)
Derate, cells and nets                     0.95 early, 1.05 late
=========================================  ========================================

5. Resets and test inputs
=========================

The four reset inputs are asynchronous. ``rst_n`` clears the divider and all
domains through the reset synchronizers of the clock generator, and each
domain reset enters the first stage of its own synchronizer (specification,
section 5.3). No reset input has an input delay. Each is bounded by a maximum
delay of 4.0 ns from the pin to the synchronizer registers, with clock
latency ignored and hold not checked, so that the reset net stays short and
buffered. The chip may change a reset at any time, and must hold it asserted
for at least the length below, with the clocks running (specification,
section 5.3).

===============  ===============  ==============================================
Reset            Minimum length   What it clears
===============  ===============  ==============================================
``rst_n``        16 core cycles   divider, all domains (the divided clocks stop)
``rst_core_n``   16 core cycles   datapath, both context tables, counters
``rst_cfg_n``    8 cfg cycles     AXI4-Lite slave, settings back to defaults
``rst_car_n``    8 car cycles     gearbox and deframer carrier sides
===============  ===============  ==============================================

``test_mode`` is a static strap and ``scan_en`` changes only in test, so both
are held by case analysis in each sign-off mode. In the layout constraints
``scan_en`` is timed against scan_clk alone (10.0 ns), since it changes only
in shift, and ``test_mode`` is excluded from timing (section 13).

6. Crossings
============

6.1 Clock pairs
---------------

The clock pairs that have paths are listed below. Every pair is timed, with
the tightest edge pair that the waveforms allow. For clk_core against a
divided clock that is one core period for setup and the common edge for
hold.

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Launch
     - Capture
     - What crosses
     - Why it is safe
   * - clk_cfg
     - clk_core
     - settings, read by the core domain directly
     - synchronous at one core period, no load enable (6.3)
   * - clk_core
     - clk_cfg
     - counter snapshot, and status read by the register port
     - synchronous; the snapshot by the load-enable rule (6.2), the status
       bits at one core period without it (6.3)
   * - clk_core
     - clk_car
     - segment words in the gearbox holding registers
     - synchronous, load-enable rule
   * - clk_car
     - clk_core
     - received words, capacity codes and carrier state
     - synchronous, load-enable rule
   * - clk_cfg, clk_cfg_out
     - clk_cfg_out, clk_cfg
     - register port outputs and inputs
     - port budget against the forwarded clock
   * - clk_car, clk_car_outk
     - clk_car_outk, clk_car
     - carrier port outputs and inputs
     - port budget against the forwarded clock
   * - none (asynchronous)
     - clk_core, clk_cfg, clk_car
     - ``rst_n``, ``rst_core_n``, ``rst_cfg_n``, ``rst_car_n``
     - two-stage reset synchronizers, bounded at 4.0 ns

No path runs between clk_cfg and clk_car. In shift mode every register is on
scan_clk and the only asynchronous inputs are the resets.

6.2 Load-enable rule
--------------------

The divider's phase count in the core domain gives the phase of each divided
clock. A core register that a divided-clock register reads is loaded only in
a core cycle that ends at least one core period before the divided clock's
next rising edge (the gearbox holding registers in any of the first three
core cycles after the edge, the gearbox header registers in either of the
first two, the others in the first). A core register that
reads a divided-clock register samples it at the end of the core cycle that
ends at that clock's next rising edge, or, for the gearbox's sample of its
carrier side, at the end of the core cycle that starts at the edge. Each
value is therefore stable for at least one core period before it is sampled,
which is
the setup window that static timing checks, so no multicycle path is used.
In the direction from a divided clock to clk_core the hold check at the
common edge is real, because the core register samples on the edge at which
the divided register changes. The skew between the core tree and each divided
tree at crossing registers must therefore stay within 0.6 ns.

6.3 Crossing list
-----------------

The list below is read from the routed netlist with the sign-off parasitics,
at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), in
functional mode. Every register path from one of clk_core, clk_cfg and
clk_car to another is found in the timing graph and grouped by its launch
bus. A group holds every register that the bus reaches in the other domain
under one mechanism. The bits of a bus and the four copies of a carrier unit
are joined, as in ``g_gearbox[0:3].u_gearbox.hold[63:0]``.

The mechanism names the load enable of the core register. Where the core
register launches, it is loaded only in the phase given. Where it captures,
it samples only in that phase. The mechanisms are written from the RTL into
the generator's own table, and a crossing that matches no entry fails the
check.

Two kinds of crossing have no load enable. The status bits read by the
register port can change in any core cycle, and the settings of clk_cfg are
read by the core domain in every core cycle. Both are timed as ordinary
synchronous paths at one core period, like every other crossing, but the
stability window of section 6.2 does not apply to them. Each status bit is
read alone, and every bit of a setting changes on the same clk_cfg edge, so
a read sees either the old or the new value. The scan chain ends that meet
a port are listed too. They carry nothing while ``scan_en`` is 0.

.. include:: crossings.inc

The include is generated by ``flow/crossing_list.py`` from one timing session
at each corner (``flow/crossing_list.tcl``), and rewritten with ``make
crossing-list-update``. ``make crossing-list`` builds the list again from the
routed layout and fails when a group, a register count, a mechanism or a
reset path differs from the committed list, or when a slack, skew or arrival
has moved by more than 0.05 ns. It also fails when the SPEF leaves out a
loaded net of the layout, when a reset reaches any register but its
synchronizer, when a path runs between clk_cfg and clk_car, and when the
functional constraints hold any exception other than those of the reset
inputs. ``make crossing-list-selftest`` adds one clk_car flop that captures a
core register to a copy of the routed DEF, and must see the check fail.
The list given is that of the layout of release 3.0 (run Z4). Its clock
gates add no crossing; the compressor's sweep count, a status bit, is now
behind one, and its line says so. Release 1.3
added ``MIN_CODE`` into the resequencer's timeout register and into the
scheduler's restart count to the list of release 1.2; the spare cells add
no crossing, since no spare flip-flop has a clock.

7. Timing exceptions
====================

The exceptions are listed below, each with its reason. There is no multicycle
path, no disabled timing arc and no false path between functional clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Files
     - Exception
     - Reason
   * - func, shift
     - case analysis on ``test_mode`` and ``scan_en`` (0 in func, 1 in
       shift)
     - selects the mode; both are static within a mode
   * - all
     - generated clocks clk_cfg and clk_car on the clock multiplexer outputs
     - the divided clocks drive their trees from there; the tree builder
       fails on a clock created on the divider register itself
   * - all
     - ``set_max_delay 4.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from the four reset inputs
     - asynchronous inputs into reset synchronizers, bounded but not timed
       against a clock
   * - flow
     - generated clocks scan_cfg and scan_car of scan_clk on the clock
       multiplexer outputs, added only after the tree is built
     - a clock created on a pin stops others there, so scan_clk needs them
       to reach the divided trees for hold repair, and two clocks on one
       multiplexer output stop the tree builder
   * - flow
     - logically exclusive clock groups: the clk_core family against the
       scan_clk family
     - test_mode selects one family at every clock multiplexer
   * - flow
     - clk_core stopped at the test inputs of the cfg and car clock
       multiplexers (``set_sense -stop_propagation``)
     - the divided clocks come only through the divider in functional mode,
       where sign-off holds test_mode at 0; traced through both inputs they
       took 0.12 ns of false skew
   * - flow
     - ``set_false_path`` from ``test_mode``
     - a strap that changes only with the clocks stopped; sign-off times
       each of its values as a mode

8. Requirements on the chip
===========================

The chip's clock owner accepts the crossing list (section 6.3) by confirming
the items below. The list holds only for a chip that meets them.

8.1 Divider reset and edge alignment
------------------------------------

The divider is a two-bit counter on clk_core with one output register for
each divided clock (``u_clkgen.div_cfg`` and ``u_clkgen.div_car``). Only
``rst_n`` resets it. ``rst_n`` clears the two stages of the power-on
synchronizer ``u_clkgen.u_por_sync`` at once, and they clear the counter and
both output registers, so the divided clocks stop low. The synchronizer
releases the divider on the second clk_core rising edge after ``rst_n``
rises. Both divided clocks then rise together on the next clk_core rising
edge. After that clk_cfg rises on every second clk_core rising edge and
clk_car on every fourth, each with a 50% duty cycle. The domain resets
``rst_core_n``, ``rst_cfg_n`` and ``rst_car_n`` leave the divider running.

Each divided edge follows its clk_core edge by the clock-to-output of the
divider register and the delay of the clock multiplexer. The constraints
carry both as the propagated latency of the generated clocks, so the slack
and skew of the list include them. The owner confirms that ``rst_n`` is
asserted at power-up for at least 16 clk_core cycles with clk_core running,
as the specification requires.

8.2 Latency and skew at the clk_core pin
----------------------------------------

The block's three functional clocks come from the one ``clk_core`` pin, so
the chip's latency to that pin shifts them together and leaves the
crossings unchanged. The owner confirms the following.

- clk_core at 120 MHz on the ``clk_core`` pin, driven by a cell no weaker
  than sg13g2_buf_8. The constraints set no source latency, and the block's
  own insertion delay from that pin to every register and SRAM is at most
  2.7 ns at the slow corner (specification, section 8.7).
- Jitter and chip skew to the pin within the uncertainty assumed in section
  2: 0.25 ns for setup and 0.05 ns for hold on clk_core.
- The Ethernet delays of section 4.1 counted from the mean arrival of
  clk_core at the block's registers, not from the pin.

The arrivals inside the block are given below, in ns from the ``clk_core``
pin (``scan_clk`` in the shift mode). The tables are generated by
``flow/clock_table.py`` from ``make check-clocks`` on the routed layout,
here that of release 3.0 (run Z4) with the flow's extraction, which equals
sign-off's, and ``make clock-table`` checks them against the reports. Every
sink of a domain counts in its skew: in the shift mode all registers and
SRAM clock pins are on scan_clk. The domain skew given is the largest of the
mode. The SRAM clock pins lead the core registers' median by 0.16 to 0.24
ns at the slow corner (specification, section 8.6).

.. include:: clocks.inc

8.3 Forwarded clocks
--------------------

``clk_cfg_out`` and each ``clk_car_out[k]`` are buffered copies of the
divided clock taken at its clock multiplexer output, neither inverted nor
divided again. Each leaves through one sg13g2_buf_4 of the RTL. The
constraints define them as generated clocks on the output ports, and the
register and carrier budgets of section 4.1 count from these pins. Their arrival from the clk_core pin is given in the list.
Inside the block they leave within 0.6 ns of the internal registers of their
domain (target for the layout, checked at sign-off). The owner confirms that
the register master is timed against ``clk_cfg_out`` and each framer against
its own ``clk_car_out[k]``, at those pins.

8.4 Test mode
-------------

``test_mode`` switches the three clock multiplexers to scan_clk, holds the
synchronized resets inactive and holds the SRAM enables off. The clock
multiplexers are plain mux2 cells (sg13g2_mux2_2) without glitch protection,
and no path from ``test_mode`` is timed. The owner confirms the following.

- scan_clk at 25 MHz or slower from the tester.
- ``test_mode`` changed only while clk_core and scan_clk are both stopped.
- ``rst_n`` asserted after test mode ends and before functional traffic.
  The divider registers are scan flops, so scan shift leaves the divider, as
  well as every domain, in an arbitrary state.

8.5 Register settings
---------------------

Two settings of the register port bound each other, and the chip's software
should know the rule (interface document, section 2, and specification,
section 4.5). From release 1.3 the timeout in use is the larger of
``TIMEOUT`` and a floor set by ``MIN_CODE``, while ``TIMEOUT`` reads back as
written. The floor is what the restart hold needs. The loss timeout of the
specification (section 8.5) asks for 9.5 us at 8 us of skew, which the
default meets at every ``MIN_CODE`` setting. Both ends of a link must be
set alike, and ``TIMEOUT`` must not exceed 65,531 (interface document,
section 2). From release 3.1 a write during a restart hold, or a cfg
reset's defaults, reach the resequencer only when the hold has ended; the
settings should still be written while no far-end restart is expected,
because a write in the cycles just before a hold reaches it.

================  ==============  ==========================================
Register          Reset           Use
================  ==============  ==========================================
``MIN_CODE``      16              least code that takes segments; a written 0
                                  is stored as 1
``TIMEOUT``       1,140 (9.5 us)  in use as max(``TIMEOUT``, F(``MIN_CODE``))
F(1)              --              5,372 core cycles (44.8 us)
F(4)              --              1,548 core cycles (12.9 us)
F(8)              --              1,096 core cycles (9.1 us)
F(16)             --              936 core cycles (7.8 us)
F(32) to F(255)   --              856 to 842 core cycles (7.1 to 7.0 us)
================  ==============  ==========================================

Up to release 1.2 the use was clamped only at 64 core cycles.

9. Constraint files
===================

The three files are read from the project root. Each sources the sign-off
tool's helper, whose ``at_mean_arrival`` gives the reference for the
Ethernet and shift budgets. Before the clock tree it gives the plain clock,
and once ``::clock_tree_built`` is 1 the register nearest the mean arrival.
A flow must therefore read the constraints again after the tree is built,
with that variable set.

``flow.sdc`` leaves ``test_mode`` and ``scan_en`` free and defines clk_core
and scan_clk together, so that placement and repair see the paths of both
modes. It adds the scan clocks on the divided trees only after the tree. The
clock multiplexer cells are found by cell type and instance name, and every
file stops with an error if they are missing, so that a renamed netlist
cannot leave the divided clocks undefined.

The hand-off constraints (section 10) are written from these files and the
routed layout, and source nothing.

10. Hand-off views
==================

The views are built by ``make views`` into ``build/views/`` from the routed
layout, and are held to one another by ``make views-check``. Each is read
there by the tool that the chip will read it with, as the table shows.

==================================  ============================================  ==================
File                                Contents                                      Read in the check
==================================  ============================================  ==================
``lag_top.gds``                     layout, pins on datatype 2 with labels on     KLayout
                                    datatype 25
``lag_top.lef``                     abstract with antenna data; signal pins on    OpenROAD
                                    Metal2 and Metal3 at their planned edges,
                                    VDD and VSS on TopMetal1; obstructions on
                                    Metal1 to TopMetal1 except over the PLL
                                    keep-out; TopMetal2 free
``lag_top_MODE_CORNER.lib``         timing views, func and shift, slow and fast   OpenSTA
                                    (section 11)
``lag_top.scan.v``                  scan-inserted netlist                         OpenROAD
``lag_top.v``                       final netlist of the routed layout, without   OpenROAD
                                    supply pins and fill cells
``lag_top_slow_1p08V_125C.spef``,   parasitics of sign-off's extraction, maximum  OpenROAD
``lag_top_fast_1p32V_m40C.spef``    RC at the slow corner and minimum RC at the
                                    fast one
``handoff_func.sdc``,               constraints of each mode that stand alone;    OpenROAD
``handoff_shift.sdc``               the registers nearest the mean clock arrival
                                    are named for each corner
==================================  ============================================  ==================

The check compares the ports of the LEF, both netlists, every Liberty view
and the GDS labels by name, direction and bus bit. It also requires that
every driven net has parasitics at both corners and that every label lies on
its LEF pin shape. The hand-off SDC reads the corner (slow or fast) from the
Tcl variable ``corner`` or the environment variable ``CORNER``. ``make
handoff-sdc-check`` times the routed design with it and with the
constraints of section 9. The worst setup and hold slacks of the design and
through each port must agree within 1 ps in both modes at both corners. The
reference registers are flat names of the final netlist, so a chip that
reads the block inside a hierarchy must add the instance path, or time the
block through its Liberty views.

11. Liberty views for the clock owner
=====================================

``views/lag_top_MODE_CORNER.lib`` are the committed copies of the four
timing views, written by ``make liberty`` from the routed layout with
sign-off's parasitics, one corner a session and without the clock port's
driving cell. Sign-off compares them with the views just built. Each view
holds:

- the insertion delay from ``clk_core`` (``scan_clk`` in the shift views) to
  the registers and SRAM clock pins, minimum and maximum;
- ``clk_cfg_out`` and ``clk_car_out[3:0]`` as clocks generated from
  ``clk_core``, divided by 2 and 4 (by 1 in shift), with their delay arcs
  from ``clk_core``;
- setup and hold of every input and clock-to-output of every output, related
  to ``clk_core`` (``scan_clk`` in shift). Delay arcs carry no derate, so
  that the chip applies its own; setup and hold already hold the block's.

``make liberty-check`` times a one-instance wrapper through each view with
the port budgets of section 4 and compares every port's slack and the
insertion delays with flat timing of the routed design; they must agree
within 20 ps. Liberty cannot say the following, which the clock owner must
take from this document:

- The ``s_axil_*`` and ``cark_*`` arcs are related to ``clk_core``, while
  their registers run on clk_cfg and clk_car. The chip must time them against
  the forwarded clocks: multicycle setup 2 and hold 1 for ``clk_cfg_out``,
  setup 4 and hold 3 for ``clk_car_out[k]``, with ``-end`` for inputs and
  ``-start`` for outputs, and the divided clocks' setup uncertainty of
  0.5 ns and 1.0 ns in place of clk_core's 0.25 ns. In func mode
  ``scan_in[6]`` and ``scan_in[7]`` start on divided-clock registers and read
  optimistic in the view; they are idle in func.
- No credit for the clock path shared inside the block (clock reconvergence
  pessimism): the views are up to about 0.2 ns pessimistic at the register
  and carrier ports against sign-off at the slow corner.
- Clock uncertainty, which the chip applies at the clock pin.
- The reset inputs' bound of 4.0 ns with clock latency ignored (section 5),
  which the block meets and checks itself.
- The insertion delay to the divided-domain registers, which appears only
  through the port arcs and the forwarded clocks.
- The ``clk_core`` input net, the long trunk from the PLL corner, is one
  lumped load in the view.

12. Power and IR drop
=====================

Power at the workload of the testbench (full load, 64-byte frames over 256
flows) is given below, from sign-off's power analysis of the routed layout
at the typical corner with the activity of that run, for release 3.0 and
for release 2.0 (run W), whose layout release 2.1 keeps. The activity comes
from a run without cell delays, so glitch power is not in it. Release 3.0
gates 110 register banks whose enables are mostly idle (specification,
section 9), which takes register and clock power down by about two fifths.

==========================  ===========  ===========
Part                        3.0 (mW)     2.0 (mW)
==========================  ===========  ===========
clock network               7.4          13.1
registers                   13.3         27.8
logic                       2.8          3.4
SRAM macros                 19.2         19.2
total                       42.7         63.5
==========================  ===========  ===========

The supplies enter on the TopMetal1 straps at 331 feed points for each of
VDD and VSS, where the chip's TopMetal2 straps, a VDD and VSS pair every
151.2 um, would cross them (listed in ``signoff/lag.toml``, written by
``flow/power_sources.py``). With ideal supplies at those points the static
drop is 0.063% (0.76 mV) on the worse rail in run P, against the
specification's 3%,
which is shared with the chip's own grid. TopMetal2 is left to the chip.

13. Test
========

The block has eight scan chains, stitched by location after placement, one
set per clock domain so that no chain crosses a clock multiplexer. Their
lengths are given below, from the scan report of the flow.

============  ===========  =====  ==========  ==========================
Chain         Domain       Flops  Scan input  Scan output
============  ===========  =====  ==========  ==========================
0 to 4        clk_core     1,250  scan_in[k]  scan_out[k]
5             clk_core     1,246  scan_in[5]  scan_out[5]
6             clk_cfg      194    scan_in[6]  scan_out[6]
7             clk_car      662    scan_in[7]  scan_out[7]
============  ===========  =====  ==========  ==========================

In test mode (``test_mode`` at 1) the three clock multiplexers select
``scan_clk``, the cfg and car multiplexers through a delay cell that stands in
for the divider, the synchronized resets are held inactive, and the SRAM
enables are held off. ``scan_en`` at 1 selects the scan inputs of every
register; it reaches them through a buffer tree of its own. The tester
drives ``scan_clk`` at 25 MHz or slower, and the shift mode's port budgets
(section 4.2) count from its mean arrival at the registers. ``test_mode``
changes only with every clock stopped (section 8.4), and ``rst_n`` is
asserted after test before functional traffic. ``make scan-shift`` shifts a
pattern through every chain of the scan-inserted netlist in simulation.

Both sign-off modes hold ``scan_en`` constant, so sign-off does not time it.
Its timing for the tester comes from the layout constraints
(``constraints/flow.sdc``), which time it against scan_clk with an input
delay of 10.0 ns, and the final stage reports it on the final layout
(``scan_en.rpt``). On the layout of release 3.0 (run Z4) its setup slack
is 20.723 ns at the slow corner and 25.865 ns at the fast one, and its hold
slack 2.820 and 1.009 ns, so the tester may change ``scan_en`` up to 10.0
ns after a scan_clk edge at the pin.

14. Spare cells
===============

The layout holds 1,644 spare cells in 75 clusters for metal-only changes,
one cluster in every 200 um bin of the core that holds logic or a port,
with more cells in the bins of the resequencer and the register block
(specification, section 7.1). Each instance is named
``spare_CLUSTER_KIND_N`` and each of their tie cells ``spare_CLUSTER_tie_N``,
so that a DEF or netlist query by name lists them, and their kinds are the
following.

===========  ====================  =======  ==========================================
Kind         Cell                  Count    Pins tied low
===========  ====================  =======  ==========================================
inverter     ``sg13g2_inv_2``      311      A
NAND2        ``sg13g2_nand2_1``    281      A, B
NOR2         ``sg13g2_nor2_1``     172      A, B
AOI21        ``sg13g2_a21oi_1``    163      A1, A2, B1
OAI21        ``sg13g2_o21ai_1``    139      A1, A2, B1
AOI22        ``sg13g2_a22oi_1``    98       A1, A2, B1, B2
NAND2B       ``sg13g2_nand2b_1``   80       A_N, B
NOR2B        ``sg13g2_nor2b_1``    80       A, B_N
XNOR2        ``sg13g2_xnor2_1``    80       A, B
MUX2         ``sg13g2_mux2_1``     80       A0, A1, S
buffer       ``sg13g2_buf_2``      80       A
flip-flop    ``sg13g2_dfrbpq_1``   80       D, CLK, RESET_B
===========  ====================  =======  ==========================================

Every input is tied to a ``sg13g2_tielo`` of the same cluster, at most
eight pins to a tie cell, and every output is open. A spare is taken into
use by cutting its inputs from the tie net and joining them and its output
to the nets of the change; a tie cell left without loads may stay. The
gates are ``dont_touch`` in the database. A spare flip-flop sees no clock
and is held in reset. Taken into use, its clock pin joins a leaf net of its
domain and its reset a net of the domain's synchronized reset. A leaf
buffer or reset buffer drives at most eight pins (the library's fanout
limit), and most reset nets are full, so a net with room is chosen or a
spare buffer splits one. It is not a scan
flip-flop, so it stays outside the chains of section 13. Every standard
cell lies within 450 um of a free spare of each kind, centre to centre
along x and y, as ``make check-spares`` measures on the final layout.

No spare is in use in release 3.0, and the worst reach is 385 um. Release
3.1 takes 164 spares in 23 clusters into use for the ECO's gates, each
only while its cluster keeps another of its kind, and the worst reach of
the free spares stays at 385 um. Release
2.1 took 12 spares of its own layout into use for the count stop, which
release 3.0 holds in its RTL (release notes).

15. Release 3.0
===============

Release 3.0 is a new layout of release 2.1's function: the RTL holds the
count stop that release 2.1 made of spare cells, and 110 register banks are
clocked through clock gates (specification, section 9). For the chip it
changes the following.

- **Function.** None: the gated netlist is proved equal to release 2.1's
  RTL with each gate read as the load enable of its flops, and every
  register and port behaves as in release 2.1.
- **Power.** 42.7 mW at the workload, against 63.5 mW (section 12).
- **Clocks.** The gates sit in the core and register trees (cells
  ``*.u_*_gate.u_gate``, sg13g2_slgcp_1), with their test enable on
  ``scan_en``, so every gate is open in shift mode. The insertion delays
  and skews of section 2 are renewed; the SRAM clock pins lead the core
  median by 0.16 to 0.24 ns.
- **Layout.** The outline, pins, macro places and grid are those of release
  2.0. Cells, routing and the views (GDS, LEF, Liberty, netlists, SPEF) are
  new; the LEF's pins and obstructions follow the new routing.
- **Registers and ports.** Unchanged.

16. Release 3.1
===============

Release 3.1 mends the restart hold by a functional ECO on release 3.0's
routed database (specification, sections 4.2, 4.5 and 5.3). For the chip
it changes the following.

- **Function.** Seen at the ports (interface document, section 2): a
  second far-end restart, also inside an m_axis stall and with segments
  dropped for want of buffer space, is counted in ``RX_RESTARTS`` and
  invalidates the RX context table, so a compressed frame whose install
  was lost is counted in ``RX_CTX_MISS`` and never delivered with another
  flow's header; a restart seen late behind an old segment loses no
  segment of the new numbering; a cfg reset or a settings write during a
  hold no longer ends it early; no number is skipped while its segment is
  the next one of a carrier whose head is being dropped; and a flagged
  segment, data or idle, queued behind a stalled release keeps the hold.
  ``STATUS`` bit 5 can stay set for the whole of such a stall.
- **Registers and ports.** Unchanged. The register map, reset values and
  port list are those of release 3.0.
- **Clocks.** 64 new registers hang on 11 new leaf buffers of the core
  tree, on branches beside the existing leaves, because no leaf within
  100 um of them had room below the fanout limit. The clock tables of
  section 2 and the crossing list of section 6 are renewed from the ECO's
  layout (the capture of ``TIMEOUT`` into the resequencer now passes its
  hold enable).
- **Layout.** Outline, pins, macros, grid and every start cell's place are
  those of release 3.0; the GDS, netlists, SPEF and Liberty views were
  new, and the LEF's pins unchanged.

17. Release 4.0
===============

Release 4.0 is a new layout of release 3.1's function, whose restart hold
is now in the RTL, with seven faults at the ports mended (specification,
sections 3.3 to 3.6, 4.1 and 4.5). For the chip it changes the following.

- **Function.** Seen at the carrier ports: the first word after a core or
  car reset waits for its credit, so no carrier sends more than C words in
  255 clk_car cycles across a reset; a code fall between a segment's cut
  and its header starts the overdue pause; at a fall to code 0 the segment
  already numbered for that carrier and not yet begun is sent by another
  carrier, so at full load and equal codes a fall costs one number; and
  the sender's restart window runs
  only while the carrier sides are out of reset, also with codes from
  ``OVERRIDEk``. Seen at the receiver: repeated idle keep-alives take no
  buffer space, so a drop to code 1 at 6 us of skew loses nothing with
  install frames; a second far-end restart inside an m_axis stall is
  counted once and invalidates the RX context table once; and two far-end
  restarts closer together than the carriers' skew count two restarts.
- **Registers and ports.** Unchanged. The register map, reset values and
  port list are those of release 3.0.
- **Clocks.** The divider's phase count (``u_clkgen.div_count``) is an
  ordinary sink of the balanced core tree; only ``div_cfg`` and
  ``div_car``, the roots of the divided clocks, are clocked early. The
  clock tables of section 2 and the crossing list of section 6 are renewed.
- **Layout.** The outline, pins, macro places and grid are those of
  release 2.0. Cells, routing and every view (GDS, LEF, Liberty, netlists,
  SPEF) are new.

18. Release 4.1
===============

Release 4.1 is a new layout of release 4.0's function with the fall to code
0 mended (specification, sections 3.3 and 3.4). For the chip it changes the
following.

- **Function.** Seen at the carrier ports: a segment is numbered at most
  two clk_car cycles before its header leaves, and only when the header is
  certain to leave, so a fall to code 0, through ``cark_cap`` or
  ``OVERRIDEk``, costs at most the number and the frame of the segment on
  the air, at any codes and load. Release 4.0 lost a second number and
  frame where the segment already numbered for that carrier could not be
  given to another (light load, low codes, unequal codes). A code written
  to ``WEIGHTk`` or ``OVERRIDEk`` takes effect on carriers 0 to 2 up to
  one clk_car cycle later than in release 4.0; the interface document
  (section 2) gives the bound.
- **Registers and ports.** Unchanged.
- **Clocks.** The gearbox holding registers are loaded in any of the first
  three core cycles after a clk_car edge, and each gearbox samples its
  carrier side in the first; both stay within the load-enable rule of
  section 6.2, and the crossing list of section 6 is renewed.
- **Layout.** The outline, pins, macro places and grid are those of
  release 2.0. Cells, routing and every view are new.

19. Release 4.2
===============

Release 4.2 is a new layout of release 4.1's function with the full-load
rate mended (specification, section 3.3). For the chip it changes the
following.

- **Function.** Seen at the carrier ports: at full load every carrier sends
  a word in every clk_car cycle at code 255, and C words in every 255
  clk_car cycles at code C, also where the segments of all four carriers
  end at the same clk_car edge. There release 4.1 cut only three of the
  four next segments in time, so one carrier sent nothing for one or two
  clk_car cycles while frames waited. A fall to code 0 still costs at most
  the number and the frame of the segment on the air.
- **Registers and ports.** Unchanged.
- **Clocks.** The gearbox header registers are loaded in either of the
  first two core cycles after a clk_car edge, within the load-enable rule
  of section 6.2; the clock tables of section 2 and the crossing list of
  section 6 are renewed.
- **Layout.** The outline, pins, macro places and grid are those of
  release 2.0. Cells, routing and every view are new.

20. Open items
==============

The items below stay open; the README lists them with their figures too.

- At 8 us of skew and full load, a code drop in mid-segment on the late
  carrier costs one sequence number, counted in ``RX_SKIPPED`` (section 8.4
  of the specification). Whether that is acceptable is for the chip's
  requirements.
- Three restart-hold cases remain (specification, section 4.5): an old
  segment that reaches its head after the hold's first part, behind a
  release held by m_axis for longer than ``TIMEOUT``, is released into the
  new numbering; and a second restart whose window reaches only carriers
  that have not shown the first, or a carrier that is down from inside one
  window to inside the next, is not detected.
- The register and carrier ports' timing against the forwarded clocks is not
  in the Liberty views and must be added by the chip (section 11).
