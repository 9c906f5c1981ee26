.. ===========================================================================
.. cts_balance.rst - clock trees balanced from the clock centre
.. ===========================================================================

====================================
Run record: clock trees and balance
====================================

The first tree of the flow (``make cts``) was built on the placed database
of commit 841bf96. The clk_core trunk runs from the pin beside the keep-out
to the core clock mux at the clock centre. The core, cfg and car trees start
at their muxes, with at most 8 loads on a leaf buffer.

Built as one tree, the divider registers would be clocked at the end of the
core tree, and the divided trees would then start a whole core tree late.
The divider registers and the scan delay cell were therefore taken off the
core net before the tree was built and hung on the core mux output after
it, where they stand 0.5 ns after the pin. The median arrivals of the three
trees, slow corner and placement parasitics, were then as below.

=======================  ========  ========  ========
Step                     clk_core  clk_cfg   clk_car
=======================  ========  ========  ========
after the tree (ns)      2.101     2.495     2.383
after balancing (ns)     2.289     2.360     2.248
=======================  ========  ========  ========

The divided trees came out 0.28 to 0.39 ns late. A buffer between the core
mux and the core tree unloaded the mux, which brought the divided trees
0.13 ns earlier, and two more delayed the core tree, until every median lay
within one buffer (0.15 ns) of the core median. The loop is part of the
stage script.

The SRAM clock pins were also taken off before the tree. Each macro pair
then got a buffer of its own, fed from the core tree net whose arrival puts
the pins 0.5 ns ahead of the core median. On the routed and extracted
design (``make check-clocks``) the pins lead by 0.47 to 0.54 ns at the slow
corner and 0.21 to 0.23 ns at the fast one.

The tree has about 1,800 buffers, ten levels deep on clk_core. The worst
insertion delay on the routed design is 2.23 ns at the slow corner, against
the limit of 2.7 ns.
