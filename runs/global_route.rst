.. ===========================================================================
.. global_route.rst - layer adjustments at global route
.. ===========================================================================

=================================
Run record: global route overflow
=================================

Global route was judged before any detailed route. With the adjustments
that had served other IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15
above) it ended with 17 tracks of overflow, all at the edges of the macro
columns:

::

    Total          2033040        381376           18.76%             1 /  3 / 17
    [INFO GRT-9011] Tightest area (1512.0, 1281.6) (1540.8, 1310.4) um: 95% ...

The die uses under a fifth of its tracks, so the adjustments were lowered
and the route run again on the same tree.

==================================  ========  ==========  ==============
Adjustment (Metal2, Metal3, above)  Overflow  Usage (%)   Setup WNS (ns)
==================================  ========  ==========  ==============
0.65, 0.5, 0.15                     17        18.8        0.709
0.5, 0.4, 0.15                      8         17.2        0.765
0.4, 0.3, 0.15                      2         16.0        0.781
==================================  ========  ==========  ==============

The first two rows were routed on the tree of run A, the last on that of
run C, which has port buffers. The last overflow lies at the mouth of the
frame store channel, where its interface wires leave for the band.
Detailed routing closed with no marker in about 12 s at both settings, so
0.4, 0.3 and 0.15 are kept. The setup figures are at global route after
repair, slow corner.
