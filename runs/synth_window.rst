.. ===========================================================================
.. synth_window.rst - header window set from the first synthesis
.. ===========================================================================

=====================================
Run record: header window at synthesis
=====================================

The first synthesis of the complete RTL counted cells by unit at the slow
corner, before the scan flop swap. The header window is the sizing parameter,
and the specification allows 24 to 48 bytes with unchanged throughput, so the
value whose count comes nearest the planned 31,000 cells was tried first.

The counts below are the synthesized netlist's totals, macros' wrappers
included, from the flow's per-unit report (``make synth``).

==================  ========  =====  ==============  ===================
Window (bytes)      Cells     Flops  Area (um2)      Compressor cells
==================  ========  =====  ==============  ===================
32                  32,690    8,352  1,837,037       5,251
24                  32,459    8,284  1,831,151       5,025
==================  ========  =====  ==============  ===================

The 24-byte window comes nearest, 4.7% above the plan, and was built first.
At 24 bytes, however, the equivalence proof of the scan-inserted netlist
against the RTL did not decide: it ended INCONCLUSIVE after 5.4 minutes on 6
threads, with 93 points in the compressor that it could neither prove nor
break and no trace that parts the designs. At 32 bytes the same proof, on the
same RTL otherwise, ended EQUIVALENT in about one minute. The two windows
differ by 231 cells (0.7%), so the block is built at 32 bytes, which every
check can judge, and the 24-byte proof is listed as open.

The excess over the plan's unit estimates lies in the four gearboxes (about
1,470 cells each against 400 planned), which carry two payload words, a spare
word and a staging register each so that the carrier side never waits a
clk_car cycle at code 255. The unit bench of the transmit path measured 128
bits per clk_car cycle at 24, 32 and 48 bytes, and the testbench's window
script repeats that on the whole block.

The 32-byte counts come from the synthesis at commit c0cdc0f, the 24-byte
ones from commit 01e2373, and the two proofs from commit a0111e3 with each
window.
