.. ===========================================================================
.. clock_check.rst - the clock check and its failing inputs
.. ===========================================================================

=======================
Run record: clock check
=======================

``make check-clocks`` reads the final database in four sessions (func and
shift, slow and fast corner), each with only that corner's Liberty,
extracts the routed wires and reads the mode's own constraints with the
tree built. It fails when any limit below is missed.

=============  ============================================================  =========
Item           Measure                                                       Limit
=============  ============================================================  =========
insertion      latest clock arrival at any register or SRAM clock pin        2.7 ns
skew           spread of arrivals in the core, cfg and car trees              0.6 ns
crossing       clock arrivals at the two ends of each clk_core to divided     0.6 ns
               clock path (func), or the tree medians (shift)
forwarded      forwarded clock port against every register on its ports      0.6 ns
=============  ============================================================  =========

Until run J the skew was taken in each tree without the SRAM clock pins.
Since then it is the spread over every register and SRAM clock pin of a
domain, with all trees on scan_clk in the shift mode (record
``sram_clock``).

The first version judged the crossings on path objects from two searches
at once, and the first search's objects were gone when they were read, so
no crossing was found. A second version took the startpoint for a clock
pin, where the timer gives the register's output. Both failed with ``no
register paths between clk_core and clk_cfg``, which is how a check that
cannot measure must end. The third reads each search before the next one
and maps both ends to their registers' clock pins.

On run C it passed in all four sessions. It was then run on the same
database with limits tightened on the command line, and failed as it
should:

::

    $ make check-clocks CLOCK_LIMITS="insertion 2.0 forwarded 0.1" CLOCK_RUNS=func-slow
    FAIL insertion  worst, u_regs.g_carrier[2].override_reg[3]$_DFFE_PP0P_/CLK   2.283 ns  (limit 2.000)
    FAIL forwarded  clk_cfg_out at 2.398 ns, 75 registers   0.157 ns  (limit 0.100)
    FAILED: 6 items
    make: *** [Makefile:251: check-clocks] Error 1

``make check-clocks-selftest`` repeats this with a skew limit of 10 ps and
passes only when the check fails. The crossing measure covers the worst
path into each register, not every pair of registers.
