.. ===========================================================================
.. divider_hold.rst - hold at the divider outputs
.. ===========================================================================

===============================
Run record: divider output hold
===============================

After the first tree the flow's timing repair left one hold miss that it
would not mend, at the slow corner:

::

    u_clkgen.div_car$_DFF_PP0_/Q -> u_clkgen.u_por_sync.stage2$_DFF_PN0_/SCD
    hold WNS -1.159 ns (slow), -0.574 ns (fast)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The scan chain runs from the car divider register into the second stage of
the power-on synchronizer. The divider register is clocked at the core mux
output, about 1.6 ns before the core tree's leaves, so its scan data reaches
the next register far too early. Its output net is also the car clock, and
hold repair does not pad a clock net.

The stage script now moves every load of the cfg and car divider outputs,
other than their clock muxes, behind a buffer of its own before repair.
Hold repair then pads those nets like any other.

==========================  =============  =============
Figure                      Before         After
==========================  =============  =============
hold WNS, slow (ns)         -1.159         0.186
hold WNS, fast (ns)         -0.574         0.100
setup WNS, slow (ns)        0.734          0.734
==========================  =============  =============

The figures are those of the clock tree stage on placement parasitics.
