.. ===========================================================================
.. first_signoff.rst - first routed layout and its sign-off
.. ===========================================================================

====================================
Run record: first routed sign-off
====================================

Run A was the first layout taken to GDS. After the tree (``cts_balance``,
``divider_hold``) it was routed at global-route adjustments of 0.5, 0.4 and
0.15, detailed-routed on Metal1 to Metal5 with no marker, repaired on its
own extraction and filled without decap cells. The whole sign-off run was
then made on it.

1. Result
=========

The groups of the sign-off run are summarized below.

=========================================================  ======================================
Groups                                                     Result
=========================================================  ======================================
lock, design, size, structure, crossings, equiv, rtl       pass
placement, antenna, grid, macros, routing, parasitics      pass
slack (39 items), corners, clocks, constrained, sdc        pass
power, ir (331 feed points a net)                          pass
lvs                                                        pass
drc (main and extra rules, 45 minutes)                     pass, 0 markers
electrical                                                 fail, 1 of 19 items
bench, coverage                                            pass
gatesim                                                    fail, 22 of 22 items
mutants                                                    error
=========================================================  ======================================

2. Port buffers
===============

The one electrical miss was the port rule:

::

    fail port_buffers: 161 ports meet logic with no buffer or pad between:
    m_axis_tdata[10], m_axis_tdata[11], m_axis_tdata[15], ... and 156 more

Registers drove the Ethernet and carrier outputs directly, with scan and
logic loads on the same nets, and inputs entered logic gates. The clock
tree stage now puts a buffer on every port that switches before the tree
is built (306 inputs, 258 outputs). The forwarded clock ports keep the
buffers of the RTL, so their nets are held while this is done. In run B,
the same flow with port buffers, the sign-off items below were run again.

======================================  ===========  ===========
Item                                    Run A        Run B
======================================  ===========  ===========
electrical                              18 of 19     19 of 19
slack                                   39 of 39     39 of 39
setup WNS, flow extraction, slow (ns)   0.895        0.701
area (um2)                              2,062,999    2,077,917
======================================  ===========  ===========

The buffers cost 0.19 ns of the slack on the SRAM read paths, which still
bind.

3. Not layout
=============

The simulation items fail on the synthesized netlist as they do on the
routed one, so the layout is not their cause. With the random start states
of seeds 2 and 3 the testbench reports a bad carrier header word at time 0,
before reset, on every test (``ERROR 0 ns: TX car0: bad header word``). The
mutant run stops because the workload test does not pass on the RTL as the
mutant tool reads it (``TX car1: no header for 301 cycles``). Both were
passed on to the testbench's owner.
