.. ===========================================================================
.. release42.rst - release 4.2: a word in every slot at full load
.. ===========================================================================

===============================================
Release 4.2: a word in every slot at full load
===============================================

Release 4.2 lays the block out again from release 4.1's RTL with one fault
mended: at full load a carrier could lose one or two word slots where the
segments of all four carriers ended at the same clk_car edge. The runs
below are R13 and R14, in the build folder, and R15, ``make signoff`` from
a clean clone, the release run. Release 3.1's ECO scripts stay in the tree
outside the build and CI and run at commit 21e28f0, as before.

1. The fault
============

Release 4.1 cuts a segment only when its header is certain to leave at the
second clk_car edge after the gearbox's sample in phase 0, and the
scheduler served those requests one a core cycle in phases 1 to 3. Where
the segments of all four carriers ended at one edge, all four asked in the
same clk_car cycle and only three were cut in time. The fourth asked again
in the next cycle for a slot one edge later and sent nothing for one or
two clk_car cycles while frames waited. Release 4.0 had asked up to two
words ahead, which absorbed a fourth request.

Run ``line_rate``, written from the specification by an engineer who did
not write the RTL, loads all four carriers at code 255 with 64-byte frames
of 256 flows, every setting at its reset value and each carrier looped to
itself. The refresh sweep alone seldom makes the four segment ends meet,
because 48-byte segments keep each carrier's slot fixed modulo 13 clk_car
cycles, so the run places frames of two extra flows, which go out whole as
66-byte segments, where they bring the ends together. It counts each
carrier's words in a window of 1,000 clk_car cycles in which ``s_axis`` is
held back. On release 4.1's RTL (commit c08c871):

.. code-block:: text

   ERROR 102363 ns: line_rate: car0 sent nothing in 1 of 1000 clk_car cycles while frames waited, first at clk_car cycle 2525
   ERROR 102363 ns: line_rate: car3 sent nothing in 9 of 1000 clk_car cycles while frames waited, first at clk_car cycle 2096
   FIGURE tx_bits_per_car_cycle 127.62
   FIGURE rx_bits_per_car_cycle 127.62

The four ends met 8 times in that window. The workload run still gave 128
and 128 bits per clk_car cycle there, since its ends never met four at a
time.

2. The mend
===========

A request now stands for four core cycles, from phase 1 to the phase 0
after the coming edge, so one cut a core cycle in round robin serves all
four carriers (specification, section 3.3, commit 04bbb8d). In that phase 0
the gearbox's sample and both codes still describe the same two edges, so
the request there is the one of phase 3. A segment cut in phase 0 has its
header loaded in phase 1, which still leaves at the second edge. The
header registers are therefore loaded in phase 0 or 1, and the crossing
list states it.

The first payload word of a segment cut in phase 0 is needed at the edge
after its header. Without more, its store read could wait behind three
reads of gearboxes in mid-segment that had loaded their holding registers
in the same phase 0, and the gearbox refill proof failed in induction with
that case. A segment's first store read now goes ahead of the others
(``rd_first``). One segment is cut a cycle, so that read is granted in the
cycle after the cut, and the word is in the stage register a core cycle
before its last load phase. The proof holds two new relations (at most
one first read is open, and its gearbox is asking) and passes by
k-induction in 27 s on the final RTL. Without the priority it fails in
induction on the first relation. Its run with the store read one core
cycle late, which must fail, had reached step 198 of 260 without a failure
after 3,375 s when this record was written, and is not finished; a first
run was cut at step 220 by its three-hour time-out.

On the mended RTL ``line_rate`` passes:

.. code-block:: text

   line_rate: car0 sent 1000 words in 1000 clk_car cycles of full load at code 255
   line_rate: car3 sent 1000 words in 1000 clk_car cycles of full load at code 255
   line_rate: window at clk_car cycles 2045 to 3044, the four segment ends met 73 times
   FIGURE tx_bits_per_car_cycle 128.00
   FIGURE rx_bits_per_car_cycle 128.00

The run is in the extra bench of ``signoff/lag.toml``, which CI runs with
sign-off's bench check and ``make signoff`` runs on the routed netlist.

3. The review
=============

A reviewer outside the change worked it through (design review, rows 73 to
75). One finding was serious. A carrier whose code comes from
``OVERRIDEk`` was given a segment in the phase 0 in which the carrier sides
come up from a car reset, because its warm-up is set only at the end of
that cycle; release 4.1 never cut in phase 0. The codes from ``cark_cap``
are safe, since the car reset clears the sampled cap. The scheduler now
cuts nothing in that phase 0 (commit cb61aca). Run ``car_reset_override``,
written by an engineer who did not write the RTL, makes eight car resets at
code 255 from ``OVERRIDEk`` with carriers 1 to 3 8 us late; it also keeps
the bench's warm-up check on after a car reset. On 04bbb8d's RTL it fails:

.. code-block:: text

   ERROR 96395 ns: TX car0: segment 496 sent during warm-up (1126 cycles early)
   ERROR 160667 ns: m_axis: frame 662 lost (64 bytes: 02 00 00 10 00 60 ...)

and on cb61aca's RTL it passes, with the first data header 1,161 to 1,164
core cycles after each release. The idle header taken in the core cycle of
a phase-0 cut carries that cut's number, which keeps the promise of no
lower number; specification 2.6 now says so.

4. Layouts in the build folder (runs R13 and R14)
=================================================

The RTL of 04bbb8d went from synthesis to GDS in a clean build folder (run
R13). The ECO stage moved two late clock gates of the register block,
setup and hold were met with 0.740 and 0.050 ns, and the clock check passed
with a worst insertion of 2.602 ns. The review's mend needed a new layout.

Run R14, the RTL of cb61aca in a clean build folder, moved five late gates
of the compressor, but the clock check failed on registers without a gate:

.. code-block:: text

   FAIL insertion  worst, u_txctx0.dout[21]$_DFF_P_/CLK   2.708 ns  (limit 2.700)
        clk_core   7722 registers 2.309 to 2.708 ns, spread 0.399 ns; with 12 SRAM clock pins 2.218 to 2.708 ns, spread 0.491 ns

The TX context read registers hang on ``sg13g2_buf_4`` leaves under a
``sg13g2_buf_4`` (``clkbuf_11_1__f``, 0.217 ns) at the end of a chain of
four ``sg13g2_buf_2`` stages from a leaf buffer of the compressor's window
gates. Sizing that one driver to ``sg13g2_buf_16`` took the worst register
to 2.651 ns in static timing. The ECO stage now has a late leaf rule beside
the late gate rule: a leaf buffer whose registers arrive after 2.62 ns gets
its driver sized to ``sg13g2_buf_16``, or is sized itself where the driver
is sized already or the SRAM lead would pass 0.30 ns, and a stage that
changed a clock cell runs at least one repair round (commit 3a7b503). Run
again from R14's routed database, it sized 3 drivers and 9 leaves, and:

.. code-block:: text

   PASS insertion  worst, u_txctx1.dout[34]$_DFF_P_/CLK   2.685 ns  (limit 2.700)
   PASS skew       clk_core, every sink                 0.468 ns  (limit 0.600)

The TX context registers of the sized leaves came out later than the
static estimate, 15 ps inside the limit, because the larger leaves load
their drivers. The TX context SRAM pair's tap hangs on the same
``sg13g2_buf_2`` net as one of the sized drivers, and went from 0.040 ns
ahead of the core median to 0.010 ns behind it; the rule checks only the
largest lead (``sram_tap_drift``). The views, clock tables, crossing list and pictures of R14
are in commit 9962fe9.

5. Sign-off of the layout (run R15)
===================================

``make signoff`` from a clean clone of 9962fe9 rebuilt run R14's layout
(sign-off's ``rebuilt`` check found the committed views equal to those of
the run) and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 2220 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/hdr_compress.v:329: '~held[j]' inverted, in the logic of u_compress.cont_slot
   PASS  drc          3 of 3 items passed, 3339 s
   SIGNOFF PASS lag: 30 passed; not applicable: frozen, levels, faults, record

Every check of the project passed after it, the 27 extra runs on the
routed netlist among them; there ``line_rate`` gave the same 1,000 words
a carrier in 1,000 clk_car cycles and 128.00 bits per clk_car cycle each
way.

6. A mutant that the new timing let through
===========================================

Survivor 104 inverts the window slot test of the compressor's ready signal
for the beat after a taken one (window slot 2 in the netlist that the
mutant check reads). Release 4.1's draw caught it in run ``gaps``, where
beat 2 overwrote a slot still held and a 1,522-byte frame came out
damaged. With four segments cut in a clk_car cycle the store drains on
another schedule, that overwrite no longer happens, and the mutant costs
only a cycle of ``s_axis`` per frame, which no run measured. The engineer
who maintains the testbench ran the mutant on both RTLs with both
testbenches and found that the RTL change, not a change of a check, let
it through. Run ``gaps`` now sends eight 64-byte frames back to back into
the empty store and requires ``s_axis_tready`` in every core cycle of the
burst (specification, section 3.1; commit bc144eb). The mutant fails it:

.. code-block:: text

   ERROR 165243 ns: gaps: s_axis_tready low in 8 of 72 core cycles of a burst of 8 frames into an empty store (first in cycle 3); s_axis must take one beat per core cycle

and the design passes with 64 beats in 64 core cycles. The workload run is
unchanged.

7. The release run (run R16)
============================

``make signoff`` from a clean clone of 142284b, which holds the burst
check, rebuilt run R14's layout again (its views equal to the committed
ones) and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2295 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2625 s
   SIGNOFF PASS lag: 30 passed; not applicable: frozen, levels, faults, record

Its figures equal R15's but for the mutants, 27 of 30 and 19 of 20 with
the four survivors of release 4.1 (``mutant_lost_resets``). By the
design's own bench alone it catches 25 of 30, one fewer than R15: the
phase count seen by deframer 0 with bit 1 inverted no longer fails
``gaps``, whose timing the burst moved, and falls only to the extra run
``code_fall_cut`` (``bench_run_limit``). Every check of the project
passed after it: the SPEF equal at three corners, the clock checks and
tables, the scan shift through 8 chains, the four-state run, the crossing
list (45 groups), the Liberty views within 11.0 ps of flat timing, the
spare cells (all 12 kinds, reach 413.5 um) and the 27 extra runs on the
routed netlist. ``runs/signoff.csv`` is R16's ``--record``. The run took
63 minutes.

8. Figures before and after
===========================

The table compares release 4.1's layout (run R12) with release 4.2's
(run R16; hold buffers counted on R11 and R14).

==============================================  ==================  ==================
Figure                                          Run R12             Run R16
==============================================  ==================  ==================
empty word slots, ``line_rate``, 1,000 cycles   12                  0
bits per clk_car cycle, ``line_rate``           127.62              128.00
cells synthesized                               27,522              27,011
standard cells as placed                        33,844              32,832
setup / hold slack, sign-off (ns)               0.606 / 0.048       0.733 / 0.047
worst insertion delay, slow corner (ns)         2.516               2.685
clk_core skew with the SRAMs, slow (ns)         0.493               0.468
SRAM clock lead on the core median (ns)         0.158 to 0.315      -0.010 to 0.246
skew, clk_core to divided clocks (ns)           0.380               0.151
forwarded clocks to their registers (ns)        0.269               0.282
hold buffers                                    1,039               1,124
power at the workload (mW)                      44.5                44.4
IR drop, DRC, LVS                               0.045%, 0, clean    0.048%, 0, clean
==============================================  ==================  ==================

The ``line_rate`` figures of release 4.1 are from its RTL at c08c871, those
of release 4.2 from R16's routed netlist, which equal the RTL's.

9. Not checked
==============

- The gearbox proof's cover task reaches its three covers on release 4.2's
  RTL, but none of them is a segment cut in phase 0 (``gearbox_cover``).
- The gearbox proof's run with the store read one core cycle late did not
  finish on release 4.2's RTL (step 198 of 260, no failure yet), so the
  proof's check is not seen to fail on this RTL (``gearbox_late``).
- The protocol model was not extended to the request service
  (``protocol_model``).
- The four mutant survivors are argued, not proved.
- The TX context SRAM pair trails the core median by 0.010 ns against the
  tuned lead of 0.22 ns, and the latest register leads the median by more
  than the budget of specification 8.6 (``sram_tap_drift``); setup, skew
  and lead targets are met.
- The write latency of interface section 2 (four clk_car cycles) was
  measured on release 4.1's RTL when it was found; the code's path to the
  carriers is unchanged here, and it was not measured again.
- The described workload alone, with only the refresh sweep sending
  frames whole, did not make the four ends meet in 50,000 clk_car cycles
  of the test writer's runs; ``line_rate`` therefore places the whole
  frames itself, and a run of the plain workload over 50,000 cycles is not
  part of the bench.
- At sign-off's release bars the mutant check binds on the design's own
  bench alone, where R16's draw catches 25 of 30 against 85%
  (``bench_run_limit``).
