.. ===========================================================================
.. release3.rst - release 3.0: clock gates and the flow's faults mended
.. ===========================================================================

=======================================================
Release 3.0: clock gates on a new layout, flow mended
=======================================================

Release 3.0 lays the block out again from release 2.1's function. The count
stop that release 2.1 made of spare cells is folded into ``rtl/`` and
``tb/``, 110 register banks whose load enables are mostly idle get clock
gates, and five faults that release 2.1 left in the flow are mended at
their causes. The runs below are Z1 to Z6, all in one build folder but Z5 and
Z6, which are ``make signoff`` from clean clones; their commits are given
in each section and in the run table.

1. Fold and baseline (run Z1)
=============================

``rtl/`` and ``tb/`` took the second ECO's two patches exactly, and
``tb/`` then equalled the locked testbench (``signoff lock``: LOCK PASS).
The five restart runs became the extra bench of ``signoff/lag.toml``, and
``make restart-rows`` runs them with sign-off's bench in CI, because the
bench check still takes twelve runs at most (``bench_run_limit``, tried
again: "17 runs (at most 12)"). They pass, 5 of 5.

The folded RTL was taken through placement with release 2.1's flow before
any change (commit 01a7ba8): 32,517 cells and 8,352 flops as synthesized,
4,464 of them with a load enable, 38,426 standard cells as placed (2,117
spares and their ties), utilization 52.21% at the floorplan, and a placed
setup slack of 0.850 ns on clk_core (flow estimate). That is the baseline
for the gating.

2. Register table
=================

``make register-table`` groups every flop by its load enable from the
elaborated RTL and counts each enable's asserted edges in the workload run
and in the idle start of the gaps run (carriers up, no frame, 2,449 core
cycles). On the folded RTL it gave 501 groups over 8,352 flops, 6,841 with
an enable and 2,456 behind a gate, at a flop-weighted duty of 27.4% at the
workload and 21.4% idle. The sums by unit are in specification 9.1; the
largest ungated groups of clk_core were these.

=========================  ==========================  =====  ========  =====
Unit                       Registers                   Flops  Workload   Idle
=========================  ==========================  =====  ========  =====
u_restore                  ``entry_valid``               512      2.6%   0.0%
u_compress                 ``fifo_data[k]`` (8 banks)   8x67      2.6%   0.0%
u_compress                 ``win_data[k]`` (4 banks)    4x67      5.3%   0.0%
g_gearbox[k]               ``stage``, ``hold``          8x64      9.8%   0.0%
u_sched                    car settings                   88     25.0%  25.0%
u_restore                  output and spare words       2x73     42.2%   0.0%
u_compress                 ``out_data``                   65     39.2%   0.0%
u_store                    ``desc_mem[k]`` (16 banks)  16x22      0.3%   0.0%
g_gearbox[k]               ``head_hdr``                 4x32      1.3%   0.0%
=========================  ==========================  =====  ========  =====

The table's selftest drops one enable from the run's monitor and fails, as
it must. Its weaknesses: an enable is the elaboration's, which can be wider
than the RTL's deepest condition, so a duty can over-count loads; the idle
window holds start-up work (the compressor's table sweep at 20%, the warm-up
counts at 47%).

3. Flow faults (run Z2)
=======================

Each fault of release 2.1's flow was traced on the folded RTL's layout and
mended at its cause, before any gate was added (run Z2, the layout of the
flow at commit 2d4f9c6).

**Extraction.** The platform's RC file gives Via1 to Via4 2 ohms a cut
against the technology LEF's 20 and writes that into the database, from
which extraction reads it (``runs/correlation.rst``, section 4). The
project's RC file (``flow/rc.tcl``) now takes the platform's wire values
and puts the LEF's cut resistance back, in the estimates and in the
database, for every stage from the floorplan on. Every layout session also
reads the tool layer's timer settings, so that gates are timed as sign-off
times them. ``make correlate`` then agreed on all 80 of sign-off's worst
endpoints within 50 ps, the largest difference 33 ps, against 46 of 80 in
run W. Three of them, the reset synchronizer inputs in shift mode, first
read "not timed": the flow's one session times the resets' 4 ns maximum
delay, which ignores clock latency, against clk_core, and the script took
only scan_clk paths for that mode. Their slack is the same under either
clock (2.868, 3.329 and 3.442 ns in both), and the script now compares such
paths whatever their capture clock.

**Hold repair.** The router's hold repair by default also pads ends that
already meet the margin, to keep slack in hand. On the folded RTL's routed
layout it reported "Found 78 endpoints with hold violations" and "Inserted
1171 hold buffers"; with ``-hold_missed_only`` it inserted 96 and left the
fast corner at 0.051 ns. Every hold repair now takes that option from the
tool layer, and the trim that took the excess back is gone. The SRAM input
buffers of run W, 335 against 203 in run P, were all placed by the routed
repair (340 by the trace of ``hold-buffers``'s chains against the routed
database before the repair, none at the tree stage), that is by its
padding of ends that met the margin, which the trim kept; the trim's reason
for each was not logged. The hold buffer classes also counted 131 buffers
of Z2 as having no hold path: they pad gate inputs, which are no timing
endpoints, and are now classed by the paths through the pin.

**Divided trees.** The divider registers' data loads had their buffer
placed among those loads, 150 um away, which left 36 fF on the carrier
divider's output and 0.55 ns from clock to output, so the divided trees
came late and the balance put four buffers (0.49 ns) at the core root. The
buffer now stands beside its register, and the balance only ever delays a
divided tree that is early. The core median fell from 2.439 to 2.061 ns and
the worst insertion delay from 2.562 to 2.209 ns; clk_cfg is left 0.25 ns
after the core, within its 0.6 ns crossing skew.

**SRAM lead.** With the LEF's via resistance in every stage the taps are
tuned on the same resistance that sign-off extracts. In Z2 the SRAM clock
pins led the core median by 0.245 to 0.316 ns after routing, at a target of
0.3 ns. The gated layout needed a lower target (section 4).

**Extraction once.** ``flow/extract.tcl`` extracts the routed DEF once, as
sign-off does, and make writes the corner files with the capacitance unit
scaled. The final stage's timing, the clock check (which had extracted in
each of its four sessions), ``correlate``, ``hold-buffers`` and the
Liberty views read those files. ``make signoff`` no longer runs sign-off's
parasitics check on its own before the whole run, and ``make
parasitics-same`` requires sign-off's SPEF of each corner to equal the
flow's but for the program and date lines: on Z2 all three were equal, and
its selftest, with one capacitance raised in a copy, failed as it must.

4. Clock gates (runs Z3 and Z4)
===============================

The gates follow the rule of specification 9.2: 110 ``lag_clk_gate``
instances on banks of at least 8 flops whose workload duty is at most 45%,
3,842 flops in all (specification 9.3). The registers keep their names,
written in slices from the gated blocks where a vector spans several banks,
because the equivalence proof pairs registers by name; the bench's build
now warns of several drivers for those vectors, which changes nothing in
simulation. ``make gating-equivalence`` proved the gated netlist equal to
the RTL of commit 01a7ba8, with each gate read as the load enable of its
flops:

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free ... clock_gates: as_enables

Two deliberate faults were tried on copies while the gates were written: a
gearbox stage enable widened to ``rd_valid | phase_load`` ended INCONCLUSIVE
and a decompressor enable narrowed to ``install_write`` NOT-EQUIVALENT,
each naming its gate. The bench passed (12 of 12, 128 and 128 bits per
clk_car cycle), so did ``make restart-rows`` (5 of 5) and the 24 and
48-byte windows.

Synthesis fell from 32,517 to 25,993 cells and from 1,836,979 to 1,785,756
um2, and the floorplan's utilization from 52.21% to 50.83% (design review
row 44). The first gated layout (Z3, SRAM lead target 0.3 ns) failed the
clock check: the SRAM clock pins led by up to 0.382 ns after routing and
clk_core spanned 0.644 ns, the gated subtrees having widened the registers'
spread from 0.26 to 0.37 ns. With a target of 0.22 ns (Z4, commit e3ab083)
every clock check passed: clk_core 0.390 ns with the SRAM pins, leads of
0.158 to 0.235 ns, insertion 2.445 ns, crossings 0.358 and 0.138 ns,
forwarded clocks within 0.219 ns.

5. Power
========

Sign-off's power analysis at the typical corner with the workload's
activity gave the figures below: run W is release 2.0's layout (release 2.1
keeps it), Z2 the folded RTL on the mended flow, Z4 the gated layout.

=================  ======  ======  ======
Part (mW)          W       Z2      Z4
=================  ======  ======  ======
clock network      13.1    12.98   7.43
registers          27.8    27.84   13.26
logic              3.4     3.36    2.85
SRAM macros        19.2    19.19   19.19
total              63.50   63.36   42.73
=================  ======  ======  ======

The flow's mending saved 0.14 mW (the core tree's delay buffers), and the
gates 20.6 mW, 32% of the total, against the 6.3 mW that the aim of 57.2 mW
needed and the 17.9 mW that the formula of specification 9.2 estimated.
The registers saved 14.6 mW, near the formula's clock pin share (about
14.0 mW at 4.0 uW a flop over 3,842 flops at their duties). The clock
network saved 5.5 mW against the formula's 4.2 mW at 1.2 uW a flop, nearer
the 1.9 uW that design review row 46 derived, and the logic saved 0.5 mW,
the enable terms that the gates took out, which the formula leaves out.
The saving was not split bank by bank.

6. Hold and delay cells
=======================

``make hold-buffers`` classes each hold buffer by the worst hold path
through the pin that it pads; the delay cells at the SRAM inputs are placed
by the clock tree stage.

=====================  ====  ====  ====
Class                  W     Z2    Z4
=====================  ====  ====  ====
SRAM inputs            340   267   401
SRAM delay cells       175   174   199
shift-mode ports       235   185   344
shift-mode tree        27    43    61
in-domain              4     44    32
crossings              42    0     0
no hold path           69    0     0
total                  892   713   1,037
=====================  ====  ====  ====

Z2 lies near release 1.1's 618 once the repair pads only what misses; the
gated layout is above it by two classes. The SRAM inputs need more delay
because their clock pins now lead by 0.16 to 0.24 ns, not 0.3 ns, and the
input ports in shift mode, which the tester drives at 0 ns against
scan_clk, see later clocks at the gated banks beside them (about 0.3 ns,
one gate and a buffer level). Both classes follow from targets, the SRAM
lead budget and the shift-mode port budget; none of the buffers is left
without a hold path (``hold_cells``). Run W's 69 without a hold path were
the classification's: they padded gate inputs.

7. Sign-off of the gated layout (run Z4)
========================================

``signoff run signoff/lag.toml --record`` on the gated layout (the flow and
RTL of commit e3ab083, the views of d5acd3f) passed in 48 minutes, beside a
CI run, and renewed ``runs/signoff.csv``:

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=42.733 ... setup_slack_ns=0.91268 hold_slack_ns=0.044815
    SIGNOFF PASS lag: 30 passed; not applicable: frozen, levels, faults, record

The gates' clock gating checks are among the 39 slack items. ``make
correlate`` on this run agreed on all 80 endpoints, the largest difference
8 ps, and every check of the project passed on this layout in the runs of
sections 4 and 5.

The mutant draw follows the text of the RTL, so the gated RTL drew new
mutants. Five survive, within the limits (27 of 30 and 18 of 20), each for
the reason given:

- 1, 2 and 26 (``ev_tx_compressed``, ``read_pipe`` and ``warm`` never
  reset): each loads at every clock edge while its domain is in reset, from
  logic that the reset holds, so after the first edge of a reset of the
  minimum length it holds its reset value; ``warm`` differs only while the
  core is in reset, when no port accepts or sends. The prover could not try
  them, because the gates' latches are cells it cannot model.
- 107 (a gearbox's ``hold_full`` stuck at 1): a segment is cut only when its
  words are in the frame store, and the core side refills the holding
  register four times as fast as the carrier empties it, so the register is
  full whenever the carrier side asks in every run of the bench; whether it
  can run empty at all is not shown.
- 109 (a deframer's length check ignores bit 7): the bench never sends a
  header whose CRC holds and whose length is over 128; a corrupted header
  fails its CRC first. This is a gap of the locked bench.

8. Release runs (runs Z5 and Z6)
=================================

``make signoff`` from a clean clone of commit 4743394 (run Z5, 50 minutes)
rebuilt the layout, whose routed DEF equalled Z4's, and gave ``SIGNOFF
PASS lag: 30 passed``. Every check of the project passed but one: the
Liberty check failed on the views' clock insertion delay.

    FAIL insertion max clk_core             flat     2.1987  view     2.3312
    largest difference +132.5 ps, insertion max clk_core

The view's clock tree path runs from clk_core to every register that the
pin clocks, clk_cfg's and clk_car's included, while the check took the
flat figure from clk_core's own registers. Until release 2.1 the core tree
was delayed to the divided trees, so its registers came last and the two
agreed; now clk_cfg's registers come last. The flat figure is now taken
over the master clock and the divided clocks (commit 288a840), and view
and flat agree within 2 ps, every port within 5.8 ps.

``make signoff`` from a clean clone of commit 288a840 (run Z6, 50
minutes) rebuilt the layout, whose routed DEF equals Z4's and Z5's, and
passed with every check of the project in the same run:

    SIGNOFF PASS lag: 30 passed; not applicable: lock, frozen, levels, faults
    PASS typ_1p20V_25C.spef equal        (and slow, fast: parasitics-same)
    PASSED                               (check-clocks, four runs)
    CLOCK TABLE PASS
    SCAN SHIFT PASS: 8 chains, 8352 flops, 2564 shifts
    XCHECK PASS: 29 control outputs known in 10041 samples over 5020 core cycles
    CROSSING LIST PASS
    largest difference -5.8 ps, setup scan_in[5]   (liberty-check, four views)
    SPARE CHECK PASS

The lock check is not applicable in a clone outside the project's home,
and passed in the project (``signoff lock``: LOCK PASS). The record check
passed, 17 of 17, against the figures of run Z4. In a second clean clone of
the same commit, run beside Z6 and giving the same routed DEF, ``make
views``, ``make views-check`` and ``make handoff-sdc-check`` passed
(views from the flow's extraction, which ``parasitics-same`` shows equal to
sign-off's), and ``signoff run signoff/lag.toml --release`` gave ``SIGNOFF
PASS lag: 30 passed; not applicable: lock, frozen, levels, faults``, with
the project's own rows and the locked row ``*`` in ``tb/pending``. Release
3.0 is commit 288a840.

9. Before and after
===================

The table compares release 2.0's sign-off run W, which release 2.1's run Y
repeats but for the ECO's 12 spares, with the gated layout's run Z4, whose
routed DEF the release run Z6 repeats.
Clock figures are ``make check-clocks``'s at the slow corner on the flow's
extraction, which equals sign-off's (run W: scaled as sign-off scales it).

=======================================  ==============  ==============
Figure                                   W (2.0/2.1)     Z4 (3.0)
=======================================  ==============  ==============
setup slack, slow / fast (ns)            0.196 / 2.834   0.913 / 2.793
hold slack, func (ns)                    0.015           0.045
hold slack, shift (ns)                   0.015           0.051
clk_core skew with SRAM pins (ns)        0.538           0.390
insertion delay, worst (ns)              2.469           2.445
SRAM lead (ns)                           0.268-0.377     0.158-0.235
crossing skew cfg / car (ns)             0.187 / 0.088   0.358 / 0.138
forwarded clocks (ns)                    0.220           0.219
power at the workload (mW)               63.50           42.73
clock network / registers (mW)           13.1 / 27.8     7.4 / 13.3
cells synthesized                        32,569          25,985
cells of logic as placed                 36,172          29,611
utilization at the floorplan             52.2%           50.8%
hold buffers and delay cells             892             1,037
correlate, endpoints within 50 ps        46 of 80        80 of 80
IR drop                                  0.046%          0.045%
wire length (m)                          2.962           2.711
DRC, LVS                                 0, clean        0, clean
=======================================  ==============  ==============

10. Not done
============

- The saving is not split bank by bank: the power analysis was read by
  part, and the formula's estimate by unit stands beside one measured
  total.
- The hold buffers and delay cells stay above release 1.1's 618 (table of
  section 6); the shift-mode port class grew with the gates, and moving
  part of the SRAM inputs' hold back into a larger clock lead was not
  tried.
- The five restart runs are still outside sign-off's bench check and the
  gate-level runs (``bench_run_limit``).
- The clock gates' enables were timed by sign-off's gating checks, not
  reviewed one by one against the 4.5 ns that specification 9.2 derives.
- The register table's idle window is the start of the gaps run, which
  holds start-up work; no idle run of its own was made, since the bench is
  locked.
- ``make register-table`` fails on the gated RTL: the elaboration finds no
  register for the 1,156 flops of the five arrays that the gated RTL writes
  element by element from gated blocks (``register_table_arrays``). The
  table and the plan come from the folded RTL, where it passes.
- The SRAM lead target was lowered to 0.22 ns to absorb the drift between
  the tap tuning on placement parasitics and the routed tree. Tuning the
  taps again on the routed extraction would cure the drift at its cause
  and allow a larger lead with fewer SRAM hold cells; it was not done.
