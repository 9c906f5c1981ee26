.. ===========================================================================
.. eco3.rst - release 3.1: the restart hold mended by an ECO on release 3.0
.. ===========================================================================

===========================================================
Release 3.1: the restart hold mended by an ECO on 3.0
===========================================================

Release 3.1 changes the resequencer's restart hold and the deframers that
feed it, as a functional ECO on the routed database of release 3.0 (run
Z6, commit 288a840). ``rtl/`` and ``tb/`` stay as released and are held in
the lock; the change is ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``,
which ``flow/eco3.mk`` applies to a copy in ``build/eco3/source``. The runs
below are E1 to E4, on top of release 3.0's layout in one build folder.
E1 (the first plan, section 3) failed sign-off's ``equiv``; E2 failed the
clock check with two new registers on the tree's root, mended by taking
leaf nets only; E3 failed sign-off's power check, whose SPEF reader could
not match new registers named with plain brackets; E4 is the layout of
release 3.1.

1. The change
=============

The restart hold (specification, section 4.5) still carried five faults
that a chip can meet in the field. The patch mends them as follows.

================================  ==========================================  ===============================
Fault (design review row)         Mend                                        Module
================================  ==========================================  ===============================
second restart inside a long      the deframer marks the first kept segment   ``car_deframer``, ``reseq``,
m_axis stall is never detected    of each restart window, also past segments  ``reorder_buf``, ``lag_top``
(36)                              dropped whole; a marked head on a carrier
                                  that has shown its window is a further
                                  restart, and one outside the hold starts
                                  a restart
cfg reset during a hold acts as   the resequencer keeps its timeout through   ``reseq``
a settings write (38)             the hold
restart seen late loses a         the first part keeps plain heads of a       ``reseq``
segment of the new numbering      carrier that has shown its window
(42)
rule 3a skips E in the cycle of   no number is skipped in a cycle that drops  ``reseq``
a drop (43)                       a head
flagged segment queued behind a   a count for each carrier of flagged         ``car_deframer``, ``reseq``
stalled release does not renew    segments from their end at the deframer
                                  until their head loads
================================  ==========================================  ===============================

The patch has 376 lines over four files and adds 64 registers: the window
mark and the last header's RESTART in each deframer (``last_flag``,
``mark_due``, ``seg_mark``, ``fill_mark``), and in the resequencer
``flag_seen``, ``head_fresh``, the four 9-bit counts ``flag_wait`` and a
window bit beside each head register. No gated bank changes its enable:
the new bits are banks of one, too small for the gating rule of
specification 9.2, and stand on ungated clocks beside the gated words.

The patch was reviewed twice, each time by a reviewer who had the
requirements, the changed sections and the patch (design review, rows 50
to 60). The first version tracked "plain after flagged" per carrier at the
heads, and the first review showed that a full buffer which drops segments
whole hides the second restart, and that its queued-renewal bit could clear
before the buffer counted the segment. The second version put the window
marks at the deframers and counted the queued segments; the second review
showed that flagged idles were not counted, that a window dropped whole
outside a hold went undetected, and that a marked plain head was then
dropped as old. The third version, released here, mends those. Four cases
stay open and are listed (section 9).

2. Directed runs
================

Six directed runs of ``eco/eco3_tb.patch``, written from the specification
by an engineer who had not written the RTL change, check the outcome at
the ports (frames in order with the headers as sent, through the
scoreboard, and the counters after a snapshot), not the fault's signature.
Each was run with sign-off's bench on scratch copies of the repository,
once with release 3.0's RTL and once with the patched RTL of commit
04e8df5 (the released patch), where they also pass with the rest of the
bench; the idle form of ``restart_queued`` was run in the simulator on the
same copies. On the ECO's final netlist of run E4 all thirteen extra runs
pass (``make eco3-gate-runs`` at commit 7128bb5, 31 s).

========================  ==============================================  ====================================  ========
Run                       Settings                                        Release 3.0                           Patched
========================  ==============================================  ====================================  ========
``restart_second``        car1 at 255 alone; m_axis held 2,674 cycles     FAIL: frames restored with the old    PASS
                          (window 2,288); second restart 674 cycles       flows' headers; RX_RESTARTS +1 (2
                          into the stall; one of five installs lost       expected), RX_CTX_MISS +0 (8)
``restart_cfg_reset``     TIMEOUT 4,000 at both ends; both carriers       FAIL: RX_RESTARTS +2 (1 expected),    PASS
                          fade with 3,000 window cycles left; cfg reset   24 frames lost
                          100 cycles into the fade
``restart_late``          car0 120 clk_car cycles late; old number lost   FAIL: the first install after the     PASS
                          on car0 just before the restart                 window and its compressed frames
                                                                          lost
``skip_in_drop``          car1 at code 64 then 8; car0's idle carrying    FAIL: segment 22 lost,                PASS
                          N dropped in the cycle of car1's later head     RX_SKIPPED +1
``restart_queued``        old segment on car0 stretched by a fall to      FAIL: RX_RESTARTS +3 (2 expected),    PASS
                          code 20; m_axis held 3,820 cycles (3 x U +      12 frames lost
                          400); flagged frame queued behind it; also
                          with flagged idles only (``+queued=idle``)
``restart_abandon``       a 128-byte flagged segment abandoned after 8    PASS under every setting tried        PASS
                          words, car1 down 3,420 cycles, window frozen    (car1 down 500 to 12,000 cycles,
                          and then running out                            TIMEOUT 100 and 4,000)
========================  ==============================================  ====================================  ========

``restart_abandon`` passes on release 3.0 at every setting tried, so row
35 is confirmed rather than mended, now by simulation. The idle form of
``restart_queued`` also fails on release 3.0 (three restarts) and passed
on the patched RTL only after the second review added flagged idles to the
count. The runs take 0.4 to 0.9 s each in the simulator at RTL.

3. Plan of the patched logic
============================

``make eco3-plan`` (``flow/eco_plan.py``) compares the patched RTL's
synthesis with release 3.0's. It finds each changed endpoint, and for
every net of the patched logic a release net of the same function: equal
structure down to registers and ports, or equal values on 4,096 simulation
patterns confirmed exactly, by every value of a cone's leaves up to 12 of
them, or by the solver on both cones. Only nets whose driving cell is still
in the routed release are taken. Whatever is not found is copied from the
patched netlist, which is always correct; sign-off's ``equiv`` then proves
the final netlist equal to the patched synthesis. Its report::

    eco_plan: 972 new gates (601 critical), 64 new registers, 142 changed endpoints, 0 registers gone
    eco_plan: nets found in the release by proof 4491, solver 3837, solver calls 5110, structure 683

Synthesis of a whole flat netlist maps unchanged logic differently once
any part changes, so structure alone matched little; the first plan (run E1)
matched by simulation value without proof, and sign-off's equivalence
check failed on 46 registers whose logic differed from the release's only
in rare patterns. The changed endpoints are 142 register inputs: the
resequencer's rule, timer, hold and acquisition registers, the reorder
buffer's release and skip registers that read its drop and release
outputs, and no clock gate enable. The 972 gates are 596 in the
resequencer, 116 in the reorder buffer, 51 in the deframers and 209 that
synthesis merged across units; 601 of them feed the resequencer's own
registers. The plan takes under a minute.

4. ECO stage
============

``flow/eco3.tcl`` loads release 3.0's routed database and

- places each new cell at the mean of its release drivers, its endpoints
  and its new neighbours;
- puts a gate on a free spare of its function within 450 um (specification
  7.1), unless it feeds the resequencer's registers, whose logic lies on
  or beside the loop of head select and E advance, or its cluster would
  keep no spare of the kind; otherwise on a new cell legalised with every
  start cell locked;
- connects each new input to the nearest net of its release signal's
  buffer tree with room below the fanout limit, and each new register's
  clock to a leaf net within 100 um with room, or to a new leaf buffer on
  the nearest branch; stitches each new register into the chain of the
  nearest register of its leaf;
- reconnects the 142 endpoints, removes the release cells whose outputs no
  longer reach a load, destroys the wires of every net whose pins changed,
  and routes them incrementally;
- repairs timing on the routed design with the start cells locked and kept
  from resizing, fills, and writes the database, the DEF and the change
  record; ``make`` then writes the GDS, the netlist, the parasitics and the
  Liberty views.

The change is on the base layers, not metal-only: the 64 new registers must
be scan flops on the clock tree, 809 of the 972 gates have no spare of
their function within reach or feed the resequencer's loop, and repair
added buffers.

==============================================  ===========
Change                                          ECO (E4)
==============================================  ===========
patched gates on new cells / on spares          808 / 164
spares used, clusters                           164 in 23
new scan registers (chains 2 and 3)             64
new leaf clock buffers                          11
repair buffers and other new cells              395
cells added (sign-off ``frozen``)               1,278
release cells removed as dead                   628
cells moved or resized                          0
nets rerouted (sign-off ``frozen``)             3,231
==============================================  ===========

Spares by kind: 40 nand2, 39 inverters, 30 nor2, 29 oai21, 13 aoi22, 9
aoi21, 2 xnor2, 1 nand2b and 1 nor2b. The free spares still reach every
cell within 385 um.

The ``frozen`` table (``signoff/lag_eco3_frozen.toml``, written by ``make
eco3-frozen`` from the stage's change record) keeps ports, pins, pin
order, outline, placement and clock tree; its ``except`` list holds the
628 removed cells, the 64 new registers and the 11 new leaf buffers. The
goals were set from the plan's 1,036 cells before the run.

The loop of head select and E advance (``u_reseq.expected`` to
``u_reseq.expected``) at the slow corner, on the flow's extraction, which
equals sign-off's::

    release, extracted
      slow  E loop setup slack    2.102 ns, u_reseq.expected[2]$_DFFE_PP0P_/Q to u_reseq.expected[11]$_DFFE_PP0P_/D
    patched, routed, extracted
      slow  E loop setup slack   -1.031 ns, u_reseq.expected[5]$_DFFE_PP0P_/Q to u_reseq.expected[0]$_DFFE_PP0P_/D
    routed, extracted, after round 1
      slow  E loop setup slack    1.541 ns, u_reseq.expected[2]$_DFFE_PP0P_/Q to u_reseq.expected[9]$_DFFE_PP0P_/D

The patched rule logic is deeper than the release's (the drop term now
gates every skip, and a restart can come from a marked head), and one
round of repair left 1.541 ns of the loop's 2.102 ns.

5. Review findings of release 3.0
=================================

- **Register table.** ``make register-table`` failed on release 3.0's
  gated RTL because the elaboration's memory step left the five arrays
  whose elements have gated write clocks as memories (1,156 flops without
  a register). The elaboration now maps each such array to one register
  per element on its write port's clock, and stops on any other shape. The
  table passes on the gated RTL with all 8,352 flops (506 groups, 7,194 with
  an enable, 6,298 gated), its selftest still fails on a monitor without
  one enable, and specification 9.1 gives the gated RTL's units. The pending
  row ``register_table_arrays`` is closed.
- **Mutant 109.** ``deframer_length`` sends headers with a sound check and
  LENGTH 129 to 255 on two carriers among valid traffic; it passes on the
  RTL (RX_BAD +6, 12 of 12 frames beside them delivered) and fails on the
  mutant applied by hand to a copy (a 129-byte frame delivered where frame
  14 was expected). It is in the ECO's extra bench.
- **Mutant 107.** ``hold_full`` stuck at 1 cannot be caught by a run that
  checks specified behaviour: the holding register is never empty when the
  carrier side asks. ``make gearbox-proof`` (``model/gearbox_feed``) proves
  it by k-induction (depth 24, z3, 1,235 s) on the RTL of the clock block,
  the scheduler and the four gearboxes with every input free, and the same
  model with the store read one core cycle late fails at step 211, as it
  must. The reason is a margin of zero, not the factor of four that the
  release record gave: the carrier side asks for the next word two clk_car
  edges after taking one, and a store read (grant to stage register, four
  core cycles, one request open per gearbox, round robin) always lands by
  phase 0 of that period. The mutant differs only in the first clk_car cycle
  of an abandon, where ``tx_valid`` is low and ``tx_data`` is not defined.
  The flag is kept because it is the carrier side's half of a handshake that
  the core side needs anyway, and it keeps the carrier side safe without
  resting on that zero margin: with the late read it turns a late word into
  a gap, where the stuck flag would resend the previous word as payload.
- **Extra runs at gate level.** ``make eco3-gate-runs`` runs the thirteen
  runs of the ECO's extra bench on the ECO's final netlist with the
  simulator and fails on any run without BENCH PASS; ``make signoff`` runs
  it with the project's checks (13 of 13 pass on E4's netlist, at commit
  7128bb5).
- **Run record.** The retired second ECO's rows left ``runs/signoff.csv``,
  which holds the rows of ``lag`` (run Z4's ``--record``, the release's
  layout); the ``lag_eco3`` rows are still to be written (section 7).
- **Worst paths.** Section 7.
- **Gate picture.** ``doc/layout_gates.png`` has a legend of the units'
  colours and gate counts, written below the layout.

6. Protocol model
=================

The message and pipeline models were run with the receiver's rules as
first written for this release (model results, section 8): with the order
of flagged and unflagged heads, the queued renewal and the drop wait, the
counterexamples of model results 5.9 (late restart) and 5.10 (rule 3a in
the cycle of a drop) are gone, and each returns when its rule is switched
off. A second far-end restart on a carrier that showed no flagged head in
the first window is a new counterexample (``messages_second_order``), a
listed miss that the released window marks do not close either. The
models hold neither the buffer's whole drops nor the marks, and ``TIMEOUT``
is a constant in them, so the released rule and the held timeout are not
model-checked.

7. Sign-off (run E4)
====================

Run E4 is ``make eco3-signoff`` on the ECO's layout in the build folder,
at commit 24862aa, with the testbench patch before ``deframer_length`` was
added. Every check passed but ``record``, which had no row yet::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        7 of 7 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lag_eco3: run once with --record, and commit it
    figures: ... power_mw=43.395 ... setup_slack_ns=0.21205 hold_slack_ns=0.04295 ...
    SIGNOFF FAIL lag_eco3 (not signed off): 31 passed; failed: record; not applicable: levels, faults

A second run with the full testbench patch and ``--record``, which
writes the ``lag_eco3`` rows of ``runs/signoff.csv``, was started in a
clean clone of commit 7b00c90 on a copy of E4's build and did not finish
within the session (it had passed lock to equivalence, 11 checks).

Every project check passed on the ECO's layout (``make eco3-checks``):
clocks in both modes at both corners, the clock tables and the crossing
list as renewed for this layout, scan shift through all eight chains (8,416
flops), the four-state run, the Liberty views within 5.8 ps of flat
timing, the spare cells' count and reach (385 um), and 13 of 13 extra runs
on the final netlist.

In the build folder of E4, ``make eco3-views`` wrote the hand-off views of
the ECO's layout in 77 s, and ``make eco3-views-check`` passed: every view
read to its end, the LEF's 589 pins on their planned edges and layers,
both SPEF with every driven net, the four Liberty views, and the hand-off
SDC within 1 ps of the flow's timing.

The mutant draw follows the patched RTL. Six survive within the bars (26
of 30 and 18 of 20): 1, 2 and 26 as in release 3.0, 108 (``hold_full``,
proved unreachable, section 5), and two new ones that want better tests:
27, carrier 0's window mark stuck at 0 in the detection, which the runs
never need because their second restart comes on carrier 1, and 99, a
deframer's ``mark_due`` loaded at every cycle instead of at headers, which
matters only when that deframer's buffer is full at a window's start.

8. Before and after
===================

Release 3.0 (run Z6) against the ECO's layout (run E4), sign-off's figures
unless the row names the project's clock check, which reads the flow's
extraction, equal to sign-off's.

============================================  ==================  ==================
Figure                                        Z6 (release 3.0)    E4 (release 3.1)
============================================  ==================  ==================
cells synthesized                             25,985              26,254
standard cells placed                         35,118              35,768
cell area                                     817,598 um2         827,660 um2
setup slack, func, slow / fast                0.913 / 2.793 ns    0.212 / 2.783 ns
setup slack, shift, slow / fast               2.958 / 3.551 ns    2.935 / 3.551 ns
hold slack, func, slow / fast                 0.114 / 0.045 ns    0.114 / 0.043 ns
hold slack, shift, slow / fast                0.225 / 0.051 ns    0.231 / 0.054 ns
E loop setup slack, slow (flow)               2.102 ns            1.541 ns
clk_core skew, every sink, slow, func         0.390 ns            0.378 ns
scan_clk skew, every sink, slow               0.424 ns            0.414 ns
insertion delay, slow                         2.445 ns            2.468 ns
SRAM clock lead on the core median            0.158 to 0.235 ns   0.170 to 0.236 ns
crossings, core to cfg / core to car          0.358 / 0.138 ns    0.347 / 0.128 ns
forwarded clocks to their registers           0.219 ns            0.219 ns
static IR drop                                0.045%              0.045%
DRC markers, LVS                              0, clean            0, clean
wire length                                   2.711 m             2.869 m
power at the workload                         42.73 mW            43.39 mW
ECO plan and stage, wall time                 --                  1 and 1 minutes
sign-off run, wall time                       50 min (Z6, full)   76 min (E4)
============================================  ==================  ==================

The power rises by 0.66 mW, 0.21 mW of it in the clock network (64 new
registers and 11 leaf buffers) and 0.32 mW in registers. The E4 sign-off
ran beside other work on the machine.

The worst path of each mode at each corner, before and after, as
sign-off's timing reports give them (slack in ns)::

    mode  corner check  Z6       E4       worst path after the ECO
    func  slow   setup  0.913    0.212    u_reorder.skip_left[3] -> u_reorder.skip_left[17]
    func  slow   hold   0.114    0.114    u_restore.entry[30] -> u_rxctx0.u_macro
    func  fast   setup  2.793    2.783    scan_in[7] -> u_clkgen.u_car_sync.stage2
    func  fast   hold   0.045    0.043    u_compress.win_data[1][26] -> u_txctx0.u_macro
    shift slow   setup  2.958    2.935    rst_core_n -> u_clkgen.u_core_sync.stage1
    shift slow   hold   0.225    0.231    s_axil_awaddr[7] -> u_regs.word_addr[5]
    shift fast   setup  3.551    3.551    rst_n -> u_clkgen.u_car_sync.stage1
    shift fast   hold   0.051    0.054    s_axil_awaddr[6] -> u_regs.word_addr[4]

Before the ECO the worst setup path was ``u_restore.state[2]`` into the
output gate's enable (0.913 ns); after it, the reorder buffer's skip count,
whose drop input now comes through the resequencer's new rule logic, at
0.212 ns. The fast-corner hold path moved from the reorder buffer's write
data (0.045 ns) to the compressor's window into the TX context SRAM
(0.043 ns), both SRAM input paths that the ECO did not touch.

9. Not done and open
====================

- The release run, ``make signoff`` from a clean checkout of the final
  commit with ``make eco3-views``, their checks and ``signoff run
  signoff/lag_eco3.toml --release`` in the same checkout, has not been run,
  nor ``make signoff`` end to end with the ECO; the figures above come from
  one build folder. ``runs/signoff.csv`` has no ``lag_eco3`` row, so
  sign-off's record check of the ECO fails until a run with ``--record``
  writes it.
- Four restart-hold cases remain (design review, rows 57 to 59;
  ``restart_hold_limits``), one of them the protocol model's
  ``messages_second_order``, a listed miss.
- Mutants 27 and 99 survive and want better tests (section 7).
- The flow's timing after the ECO is read on its own extraction before
  fill; the clock table and crossing list were renewed from the ECO's
  layout, so the chip's clock owner must accept the renewed list.
- The ECO stage shares its repair round with the release's routed repair
  in form, written twice.
