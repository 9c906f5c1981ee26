.. ===========================================================================
.. release_notes.rst - releases 1.0 to 4.1 of the block
.. ===========================================================================

=====================================
Release notes, releases 1.0 to 4.1
=====================================

Sections 1 and 2 are the status and open items of the block as the README
gave them at release 4.1, sections 3 and 4 those of release 4.0, sections 5
and 6 those of release 3.1, sections 7 and 8 those of release 3.0, and
sections 9 and 10 those of release 2.1, unchanged but for the numbers of
these sections. The make targets and records that they name belong to the
commit of each release, and a release is rebuilt from its own commit (``git
checkout c08c871`` and ``make signoff`` for release 4.1, ``git checkout
ab87eb6`` for release 4.0, ``git checkout 21e28f0`` for release 3.1, ``git
checkout 288a840`` for release 3.0, ``git checkout 86ef0ec`` for release
2.1). Release 3.1 was never signed off. Release 4.1 lost carrier word slots
at full load where the segments of all four carriers ended at one clk_car
edge, which its throughput figure did not show (release 4.2, integration
notes, section 19).

1. Status at release 4.1
========================

Release 4.1 is a new layout from the RTL. It mends the fall to code 0 of
release 4.0 (record ``runs/release41.rst``; integration notes, section
18). A segment is now cut and numbered only when its header is certain to
leave at the second clk_car edge, so a fall to code 0, through the cap pin
or ``OVERRIDEk``, costs at most the number and the frame of the segment on
the air, at any codes and load. Release 4.0 lost a second number and frame
where the segment already numbered for the falling carrier could not be
given to another (light load, low codes, unequal codes); that give-back is
gone. The review of the change found that the new timing lost part of the
rate at codes 129 to 254, which is mended too (design review, row 68).
Release 4.0's mends of release 3.1's seven port faults stand (record
``runs/release4.rst``).

Release 4.1 is signed off. The release run R12, ``make signoff`` from a
clean clone of commit bf9a7a8, rebuilt the layout of run R11 to GDS (the
committed views, built from R11, were found equal), gave SIGNOFF PASS with
30 checks passed (frozen, levels, faults and record not applicable, the
record being written) and passed every check of the project: sign-off's
SPEF equal to the flow's, the clock checks, the clock tables, the scan
shift through 8 chains, the four-state run, the crossing list, the Liberty
views against flat timing, the spare cells and the 25 extra runs on the
routed netlist. Its figures are in ``runs/signoff.csv``. Later commits
change documents and testbench comments, none of which the layout reads.

The ECO of release 3.1 (``flow/eco3.mk``, ``flow/eco3.tcl``,
``flow/eco_plan.py``, ``flow/eco_design.py``, ``flow/eco_frozen.py``,
``flow/eco3_picture.py``, the patches in ``eco/`` and
``signoff/lag_eco3*.toml``) is no longer part of the build or of CI; its
patches are in ``rtl/`` and ``tb/``, and it runs at commit 21e28f0, the
last commit of release 3.1 (``git checkout 21e28f0``). Releases 1.0 to
4.0 are described in the release notes (``doc/release_notes.rst``).

The targets of the specification are compared below with the measured
results of the release run R12 (commit bf9a7a8), of run R11 where R12 has
no figure of its own (the same layout in the build folder), and of the CI
probe of 01393dc. Each run's commit is in the run table
(``runs/README.rst``). The clock figures are those of ``make
check-clocks`` in run R12, on the flow's extraction, which equals
sign-off's.

===================================  ==========================  ========================  ============================
Target                               Specification               Measured                  Run, sinks counted
===================================  ==========================  ========================  ============================
Throughput, TX and RX                128 bits per clk_car cycle  128 and 128               run R12
Throughput, 24 and 48-byte windows   128 bits per clk_car cycle  128 and 128 at both       CI probe of 01393dc
Carrier rate at full load            C words in 255 clk_car      exactly, at codes 200,    ``code_rate``, run R12
                                     cycles (section 3.4)        140 and 170               (gate-runs)
Fall to code 0                       at most the number and      1 at most in each of 56   ``code_zero_unequal`` and
                                     frame on the air            falls (40 and 16)         ``code_zero_override``, R12
                                                                                           (gate-runs) and CI probe of
                                                                                           01393dc (restart-rows)
TX lookup, beat 2 to first word      at most 7 core cycles       6                         transmit unit bench,
                                                                                           1f6b172; the compressor is
                                                                                           unchanged
Cells as placed                      about 31,000                33,844 with 2,113 spares  run R11 (27,522 synthesized)
                                                                 and ties
Utilization at floorplan             52%, outline fixed          51.5% (outline kept)      run R11
Setup slack, both modes, corners     at least 0                  +0.606 ns                 run R12 (func, slow corner)
Hold slack, both modes, corners      at least 0                  +0.048 ns                 run R12 (func, fast corner;
                                                                                           shift +0.054 ns)
Clock gating checks                  at least 0                  met                       run R12, sign-off slack
Insertion delay, slow corner         at most 2.7 ns              2.516 ns                  run R12, every register and
                                                                                           SRAM clock pin
Skew within a domain                 at most 0.6 ns              0.493 ns (clk_core with   run R12, every register and
                                                                 div_count, slow corner;   SRAM clock pin of the
                                                                 0.552 ns scan_clk)        domain, both modes
SRAM clock lead on the core median   at most 0.33 ns             0.158 to 0.315 ns         run R12
Skew, clk_core to divided clocks     at most 0.6 ns              0.380 ns                  run R12, the two registers of
                                                                                           each crossing path
Forwarded clocks to their registers  at most 0.6 ns              0.269 ns                  run R12, the port registers
                                                                                           of each forwarded clock
Static IR drop per rail              at most 3%                  0.045%                    run R12 (VSS; VDD 0.042%)
DRC and LVS                          clean                       0 markers, clean          run R12
Power at the workload                at most 57.2 mW (10% below  44.5 mW                   run R12
                                     release 2.1)
Spare cells, count and reach         section 7.1, 450 um         all 12 kinds, reach 323   run R12, every standard cell
                                                                 um (none in use)
Mutants caught, all and control      26 of 30, 14 of 20          27 of 30, 19 of 20        run R12
Gate-level simulation                every run passes            24 of 24 items, and the   run R12 (gatesim and
                                                                 25 extra runs             gate-runs)
Liberty views against flat timing    within 20 ps                within 3.3 ps             run R12, liberty-check
CI time                              about 20 minutes            765 s, 17 of 17 passed    CI probe of 01393dc (clean
                                                                                           clone, only PATH set)
===================================  ==========================  ========================  ============================

2. Open items at release 4.1
============================

The items below are open. None fails a check of sign-off or of ``make
signoff``. Those that miss a target, or stand apart from it, are listed in
``tb/pending`` with their figures, under keys of the project's own.

- **Restart hold** (``restart_hold_limits``). Three cases remain
  (specification, section 4.5; design review, rows 57 to 59): an old
  segment reaching its head after the hold's first part behind a release
  held by ``m_axis``, a second window that reaches only carriers that have
  not shown the first or a carrier down from one window into the next,
  and a settings write just before a hold. A carrier four windows behind
  in one hold takes its fourth mark for a further restart (row 67).
- **Four-state registers run** (``registers_four_state``). The ``registers`` run in the simulator's
  four-state mode fails the scheduler's overdue assertion in the cycles
  before the first reset, where every input of it is unknown; it does so on
  release 3.1's RTL as well. Sign-off runs the bench in two states, where
  it passes.
- **Surviving mutants** (``mutant_lost_resets``). In the release run R12 the mutant check passed
  at its bars, 27 of 30 and 19 of 20, with four survivors of the draw.
  Three are lost resets of ``u_store.ev_tx_compressed``,
  ``u_sched.read_pipe`` and ``u_sched.warm``, which no run can catch. Each
  register is loaded at every edge of a clock that runs through a core
  reset, from registers that the reset holds (``commit`` from the
  compressor's ``out_valid``, ``read_any`` from the gearboxes'
  ``read_left``, ``warm_start`` from ``started``), so within three core
  cycles of any reset the mutant holds the same value as the design, and a
  reset lasts at least 16 (specification, section 5.3). ``warm`` alone
  differs in the first cycle after the release, where it only masks a
  carrier that no segment can reach yet, since the cut registers are empty
  then. The fourth samples a gearbox's carrier side in every core cycle
  instead of in phase 0 only; the carrier side changes only at clk_car
  edges, so the two differ only while a car reset changes it between
  edges, which abandons that segment anyway (record
  ``runs/release41.rst``, section 5). These are argued from the RTL, not
  proved by a tool; sign-off's equivalence proofs could not model the
  design (a loop, and ``$mem_v2``). The gearbox proof (``make
  gearbox-proof``) passes on release 4.1's RTL (k-induction in 48 s; the
  store read one core cycle late fails at step 243, as it must); its
  cover task has not been run on this RTL (``gearbox_cover``).
- **Protocol model** (``protocol_model``). ``make -C model order`` fails on
  ``messages_second_order``, the open restart-hold case of a carrier
  without the first window, a listed miss (model results, section 8.3).
  The model has not been extended to the mends of release 4.0 nor to
  release 4.1's cut.
- **Segment size at a code fall** (``cut_coming_code``). The cut sizes a
  segment by the code of the edge before its header's, so a fall from 255
  to a code of 1 to 15 seen one cycle ahead still takes a 128-byte
  segment, which the overdue pause then bounds (design review, row 70;
  found by reasoning, not measured).
- **Extra bench outside the bench check** (``bench_run_limit``).
  Sign-off's bench takes at most twelve runs (tried again at 1.6d), so the
  25 restart, port, code-0 and rate runs are an extra bench that coverage
  and mutants count; ``make restart-rows`` runs them with sign-off's bench
  check in CI, and ``make gate-runs`` on the routed netlist in ``make
  signoff``. By the design's own bench alone, which binds at sign-off's
  release bars, R12's draw catches 25 of 30 (83.3%, against 85%) and 17 of
  20; two mutants fall only to the extra run ``code_fall_cut``.
- **Utilization** (``utilization_floorplan``, 51.5% against 52%) and
  **hold cells** (``hold_cells``, 1,039 hold buffers) are listed with run
  R11's figures.
- **Reset lengths** (``credit_reset_lengths``). Run ``credit_after_reset``
  drives each reset at its minimum length only.
- **Window count** (``window_count_wrap``), **code-drop residual**
  (``code_drop_8us``) and **equivalence at a 24-byte window**
  (``equivalence_24``) stand as in release 2.1 (release notes, section 10).

3. Status at release 4.0
========================

Release 4.0 is a new layout from the RTL. It holds release 3.1's restart
hold, which release 3.1 made by an ECO on release 3.0's database, and
mends seven faults that release 3.1 showed at its ports (record
``runs/release4.rst``; integration notes, section 17): the first carrier
word after a reset waits for its credit, a code fall between a segment's
cut and its header starts the overdue pause, a fall to code 0 costs one
number at full load and equal codes because the segment already numbered
for that carrier is sent by another, the sender's restart window runs only while the
carrier sides are up, repeated keep-alives take no reorder buffer space so
a drop to code 1 at 6 us of skew loses nothing, a second far-end restart
inside an m_axis stall is counted once, and two far-end restarts closer
than the carriers' skew are counted twice. The divider's phase count is
now a sink of the balanced core tree and is counted in the clk_core skew.
CI checks the RTL that is delivered.

Release 4.0 is signed off. The release run R8, ``make signoff`` from a
clean clone of commit f4d07e9, rebuilt the layout to GDS (its routed DEF
equals run R6's), gave SIGNOFF PASS with 30 checks passed (frozen,
levels, faults and record not applicable, the record being written) and
passed every check of the project: sign-off's SPEF equal to the flow's,
the clock checks, the clock tables, the scan shift through 8 chains, the
four-state run, the crossing list, the Liberty views against flat timing,
the spare cells and the 22 extra runs on the routed netlist. Its figures
are in ``runs/signoff.csv``. Later commits change documents, CI and the
gearbox proof's model, none of which the layout reads.

The ECO of release 3.1 (``flow/eco3.mk``, ``flow/eco3.tcl``,
``flow/eco_plan.py``, ``flow/eco_design.py``, ``flow/eco_frozen.py``,
``flow/eco3_picture.py``, the patches in ``eco/`` and
``signoff/lag_eco3*.toml``) is no longer part of the build or of CI; its
patches are in ``rtl/`` and ``tb/``, and it runs at commit 21e28f0, the
last commit of release 3.1 (``git checkout 21e28f0``). Releases 1.0 to
3.1 are described in the release notes (``doc/release_notes.rst``).

The targets of the specification are compared below with the measured
results of the release run R8 (commit f4d07e9), of run R6 where R8 has no
figure of its own (the same layout in the build folder), and of the CI
probes of f4d07e9 and 90ffb7f. Each run's commit is in the run table
(``runs/README.rst``). The clock figures are those of ``make
check-clocks`` in run R8, on the flow's extraction, which equals
sign-off's.

===================================  ==========================  ========================  ============================
Target                               Specification               Measured                  Run, sinks counted
===================================  ==========================  ========================  ============================
Throughput, TX and RX                128 bits per clk_car cycle  128 and 128               run R8
Throughput, 24 and 48-byte windows   128 bits per clk_car cycle  128 and 128 at both       CI probe of f4d07e9
TX lookup, beat 2 to first word      at most 7 core cycles       6                         transmit unit bench,
                                                                                           1f6b172; the compressor is
                                                                                           unchanged
Cells as placed                      about 31,000                33,180 with 2,113 spares  run R6 (26,827 synthesized)
                                                                 and ties
Utilization at floorplan             52%, outline fixed          51.4% (outline kept)      run R6
Setup slack, both modes, corners     at least 0                  +0.761 ns                 run R8 (func, slow corner)
Hold slack, both modes, corners      at least 0                  +0.021 ns                 run R8 (shift, fast corner;
                                                                                           func +0.023 ns)
Clock gating checks                  at least 0                  met                       run R8, sign-off slack
Insertion delay, slow corner         at most 2.7 ns              2.495 ns                  run R8, every register and
                                                                                           SRAM clock pin
Skew within a domain                 at most 0.6 ns              0.435 ns (clk_core with   run R8, every register and
                                                                 div_count, slow corner;   SRAM clock pin of the
                                                                 0.435 ns scan_clk)        domain, both modes
SRAM clock lead on the core median   at most 0.33 ns             0.130 to 0.281 ns         run R8
Skew, clk_core to divided clocks     at most 0.6 ns              0.132 ns                  run R8, the two registers of
                                                                                           each crossing path
Forwarded clocks to their registers  at most 0.6 ns              0.194 ns                  run R8, the port registers
                                                                                           of each forwarded clock
Static IR drop per rail              at most 3%                  0.073%                    run R8 (VDD; VSS 0.043%)
DRC and LVS                          clean                       0 markers, clean          run R8
Power at the workload                at most 57.2 mW (10% below  44.2 mW                   run R8
                                     release 2.1)
Spare cells, count and reach         section 7.1, 450 um         all 12 kinds, reach 363   run R8, every standard cell
                                                                 um (none in use)
Port defects of release 3.1          outcome of the              each of 9 runs fails      fail at f6ad27b or c38e768;
                                     specification               before its mend and       pass at f4d07e9 (CI probe,
                                                                 passes; run               restart-rows) and on R8's
                                                                 ``code_zero_override``    routed netlist (gate-runs);
                                                                 fails (listed miss)       the failing run at f4d07e9
Mutants caught, all and control      26 of 30, 14 of 20          27 of 30, 19 of 20        run R8
Gate-level simulation                every run passes            24 of 24 items            run R8
Liberty views against flat timing    within 20 ps                within 3 ps               run R8, liberty-check
CI time                              about 20 minutes            596 s, 17 of 17 passed    CI probe of 90ffb7f (clean
                                                                                           clone, only PATH set)
===================================  ==========================  ========================  ============================

4. Open items at release 4.0
============================

The items below are open. None fails a check of sign-off or of ``make
signoff``. Those that miss a target, or stand apart from it, are listed in
``tb/pending`` with their figures, under keys of the project's own.

- **Restart hold** (``restart_hold_limits``). Three cases remain
  (specification, section 4.5; design review, rows 57 to 59): an old
  segment reaching its head after the hold's first part behind a release
  held by ``m_axis``, a second window that reaches only carriers that have
  not shown the first or a carrier down from one window into the next,
  and a settings write just before a hold. A carrier four windows behind
  in one hold takes its fourth mark for a further restart (row 67).
- **Fall to code 0 at light load or unequal codes**
  (``code_zero_two_numbers``). A segment given back at a fall to code 0 is
  dropped when no other carrier has been served within 60 clk_car cycles,
  when none cuts segments of its size, or when every other carrier has
  already taken a later number, so a fall then costs two numbers
  (specification, section 3.3). Run ``code_zero_override`` (``make
  bench-run``, in neither bench) fails on it: a write of code 0 to
  ``OVERRIDEk`` at code 25, with the other carriers at 255, costs two
  numbers and two frames in 12 of 16 falls, as on release 3.1 (cause and
  trial in record ``runs/release4.rst``, section 11). The case is not
  mended.
- **Four-state registers run** (``registers_four_state``). The ``registers`` run in the simulator's
  four-state mode fails the scheduler's overdue assertion in the cycles
  before the first reset, where every input of it is unknown; it does so on
  release 3.1's RTL as well. Sign-off runs the bench in two states, where
  it passes.
- **Surviving mutants** (``mutant_lost_resets``). In the release run R8 the mutant check passed
  at its bars, 27 of 30 and 19 of 20, with four survivors of the draw.
  Three are lost resets of ``u_store.ev_tx_compressed``,
  ``u_sched.read_pipe`` and ``u_sched.warm``, which no run can catch. Each
  register is loaded at every edge of a clock that runs through a core
  reset, from registers that the reset holds (``commit`` from the
  compressor's ``out_valid``, ``read_any`` from the gearboxes'
  ``read_left``, ``warm_start`` from ``started``), so within three core
  cycles of any reset the mutant holds the same value as the design, and a
  reset lasts at least 16 (specification, section 5.3). ``warm`` alone
  differs in the first cycle after the release, where it only masks a
  carrier that no segment can reach yet, since the cut registers are empty
  then. This is argued from the RTL, not proved by a tool. The fourth,
  ``hold_full`` of gearbox 2 stuck at 1, differs only where the holding
  register is empty when the carrier side asks, which ``make
  gearbox-proof`` shows never happens: on release 4.0's RTL at commit
  927df8c its k-induction passes in 34 s and its run with the store read
  one core cycle late fails at step 211, as it must. Its cover task has
  not been run on this RTL (``gearbox_cover_40``). Sign-off's
  equivalence proofs could not model the design (a loop, and
  ``$mem_v2``).
- **Protocol model** (``protocol_model_40``). ``make -C model order`` fails on
  ``messages_second_order``, the open restart-hold case of a carrier
  without the first window, a listed miss (model results, section 8.3).
  The model has not been extended to the mends of release 4.0.
- **Extra bench outside the bench check** (``bench_run_limit``).
  Sign-off's bench takes at most twelve runs, so the 22 restart and port
  runs are an extra bench that coverage and mutants count; ``make
  restart-rows`` runs them with sign-off's bench check in CI, and ``make
  gate-runs`` on the routed netlist in ``make signoff``.
- **Utilization** (``utilization_floorplan``, 51.4% against 52%) and
  **hold cells** (``hold_cells``, 668 hold buffers and 223 delay cells)
  are listed with run R6's figures.
- **Reset lengths** (``credit_reset_lengths``). Run ``credit_after_reset``
  drives each reset at its minimum length only.
- **Window count** (``window_count_wrap``), **code-drop residual**
  (``code_drop_8us``) and **equivalence at a 24-byte window**
  (``equivalence_24``) stand as in release 2.1 (release notes, section 10).

5. Status at release 3.1
========================

Release 3.1 is release 3.0 with the restart hold mended (specification,
section 4.5; interface document, section 2) by a functional ECO on release
3.0's routed database: a second far-end restart, also inside a long
``m_axis`` stall, is detected and invalidates the RX context table; a cfg
reset during a hold no longer ends it early; a restart seen late loses no
segment of the new numbering; no number is skipped in the cycle that
drops a head; and flagged segments queued behind a stalled release keep
the hold. ``rtl/`` and ``tb/`` hold release 3.0 as locked; the change is
``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``, and ``make`` rebuilds
release 3.0 and then the ECO on it (``flow/eco3.mk``, record
``runs/eco3.rst``). Release 3.0 is described in the release notes
(``doc/release_notes.rst``, sections 5 and 6) and is rebuilt from commit
288a840.

Release 3.1 is **not yet signed off**: the release run, ``make signoff``
from a clean checkout of the final commit with the views and ``signoff run
signoff/lag_eco3.toml --release`` after it, has not been made. In the
build folder, sign-off of the ECO's layout (run E4, commit 24862aa) gave
31 passed and failed only ``record``, which had no row for the new
configuration yet; every check of the project passed on that layout, and
its views and their checks passed. A run with the full testbench patch and
``--record``, which writes that row, was started in a clean clone of
commit 7b00c90 and did not finish within the session; ``runs/signoff.csv``
has no ``lag_eco3`` row yet (``tb/pending``, ``lag_eco3:record``). Release
3.0 (commit 288a840, run Z6) is signed off.

The targets of the specification are compared below with the measured
results of run E4, the ECO's layout, in the build folder at commit
24862aa, unless the row names another run. The clock figures are
those of ``make check-clocks`` on the flow's extraction, which equals
sign-off's.

===================================  ==========================  ========================  ============================
Target                               Specification               Measured                  Run, sinks counted
===================================  ==========================  ========================  ============================
Throughput, TX and RX                128 bits per clk_car cycle  128 and 128               run E4
Throughput, 24 and 48-byte windows   128 bits per clk_car cycle  128 and 128 at both       CI at 75bdc88 (release 3.0)
TX lookup, beat 2 to first word      at most 7 core cycles       6                         transmit unit bench, 1f6b172;
                                                                                           unchanged by the ECO
Cells as placed                      about 31,000                35,768 with 2,118         run E4 (26,254 synthesized)
                                                                 spares and ties
Utilization at floorplan             52%, outline fixed          50.8% (outline kept)      run Z6 (release 3.0)
Setup slack, both modes and corners  at least 0                  +0.212 ns                 run E4
Hold slack, both modes and corners   at least 0                  +0.043 ns                 run E4
Clock gating checks                  at least 0                  met                       run E4, sign-off slack
Insertion delay, slow corner         at most 2.7 ns              2.468 ns                  run E4, every register and
                                                                                           SRAM clock pin
Skew within a domain                 at most 0.6 ns              0.378 ns (clk_core,       run E4, every register and
                                                                 slow corner; 0.414 ns     SRAM clock pin of the
                                                                 scan_clk)                 domain, both modes
SRAM clock lead on the core median   at most 0.33 ns             0.170 to 0.236 ns         run E4
Skew, clk_core to divided clocks     at most 0.6 ns              0.347 ns                  run E4, the two registers of
                                                                                           each crossing path
Forwarded clocks to their registers  at most 0.6 ns              0.219 ns                  run E4, the port registers
                                                                                           of each forwarded clock
Static IR drop per rail              at most 3%                  0.045%                    run E4
DRC and LVS                          clean                       0 markers, clean          run E4
Power at the workload                at most 57.2 mW (10%        43.4 mW                   run E4
                                     below release 2.1)
Spare cells, count and reach         section 7.1, 450 um         all 12 kinds, 385 um      run E4, every standard cell
                                                                 (164 in use)
Restart hold, rows 36, 38, 42, 43    outcome of the              passes; 5 of 6 runs fail  runs of eco3_tb.patch at RTL
and the queued segment               specification               on release 3.0            (7b00c90, scratch copies)
                                                                                           and on E4's netlist (make
                                                                                           eco3-gate-runs, 7128bb5)
Mutants caught, all and control      26 of 30, 14 of 20          26 of 30, 18 of 20        run E4
Gate-level simulation                every run passes            24 of 24 items, and 13    run E4; make eco3-gate-runs
                                                                 of 13 extra runs          on E4's netlist at 7128bb5
Liberty views against flat timing    within 20 ps                within 5.8 ps             run E4, liberty-check
E loop of head select and E advance  positive slack              +1.541 ns (2.102 before)  run E4, flow extraction
===================================  ==========================  ========================  ============================

6. Open items at release 3.1
============================

The items below are open. None fails a check of sign-off or of ``make
signoff``. Those that miss a target, or stand apart from it, are listed in
``tb/pending`` with their figures, under keys of the project's own.

- **Release run.** ``make signoff`` from a clean checkout of the final
  commit, with the views and ``signoff run signoff/lag_eco3.toml
  --release`` after it, has not been run for release 3.1; the figures
  below come from runs in one build folder.
- **Restart hold** (``restart_hold_limits``). Four cases remain after
  release 3.1 (specification, section 4.5; design review, rows 57 to 59):
  an old segment reaching its head after the hold's first part behind a
  release held by ``m_axis``, two far-end restarts closer than the
  carriers' skew, a second window that reaches only carriers without the
  first or a carrier down from one window into the next, and a settings
  write just before a hold.
- **Surviving mutants.** Two new survivors of the patched RTL's draw,
  within the bars, want better tests: 27 (carrier 0's window mark stuck at
  0 in the detection) and 99 (a deframer's ``mark_due`` loaded in every
  cycle); ``runs/eco3.rst``, section 7.
- **Protocol model.** ``make -C model order`` fails on
  ``messages_second_order``, the open restart-hold case of a carrier
  without the first window, a listed miss (model results, section 8.3).
- **Restart runs outside the bench check** (``bench_run_limit``).
  Sign-off's bench takes at most twelve runs, so the twelve restart runs
  are an extra bench that coverage and mutants count; ``make
  eco3-gate-runs`` runs them on the ECO's final netlist in ``make
  signoff``, and ``make restart-rows`` runs release 3.0's five in CI.
- **Utilization** (``utilization_floorplan``) and **hold cells**
  (``hold_cells``) stand as in release 3.0 (release notes, section 8).
- **Window count** (``window_count_wrap``), **code-drop residual**
  (``code_drop_8us``), **equivalence at a 24-byte window**
  (``equivalence_24``) and the **divider registers**
  (``skew_divider_roots``) stand as in release 2.1 (release notes,
  section 8).

7. Status at release 3.0
========================

The block is **signed off** at release 3.0, commit 288a840. ``make
signoff`` from a clean clone of that commit (run Z6) rebuilt the layout
to GDS and gave ``SIGNOFF PASS lag: 30 passed``, and every check of the
project passed in the same run: sign-off's SPEF equal to the flow's, the
clock checks in both modes at both corners, the clock tables, the scan
shift through all eight chains, the four-state run, the crossing list,
the Liberty views against flat timing and the spare cells' count and
reach. It took 50 minutes. In a second clean clone of the same
commit, which gave the same routed DEF, ``make views``, ``make
views-check`` and ``make handoff-sdc-check`` passed, and ``signoff run
signoff/lag.toml --release`` gave ``SIGNOFF PASS lag: 30 passed``, with
the project's own rows in ``tb/pending`` (record ``runs/release3.rst``,
section 8). CI from a clean clone of 75bdc88, the release's record, with
an empty HOME, passed 17 of 17 in 23 minutes.

Release 3.0 lays the block out again from release 2.1's function, whose
count stop is now in ``rtl/`` and ``tb/``. 110 register banks whose load
enables are mostly idle are clocked through clock gates (specification,
section 9), proved equal to release 2.1's RTL with each gate read as a
load enable, and the power at the workload falls from 63.5 to 42.7 mW. The
flow now extracts with the technology LEF's via resistance, so its timing
agrees with sign-off's (``make correlate``: 80 of 80 within 8 ps), its
hold repair pads only the ends that miss, the divided clock trees no
longer delay the core tree, and ``make signoff`` extracts the layout once
for the views and once in sign-off, which must give the same SPEF (record
``runs/release3.rst``). Release 2.1 (commit 86ef0ec, run Y) is rebuilt
from its own commit; releases 1.0 to 2.1 are described in the release
notes (``doc/release_notes.rst``).

The targets of the specification are compared below with the measured
results of run Z6, ``make signoff`` from a clean clone of commit 288a840,
unless the row names another run. The clock figures are those of ``make
check-clocks`` on the flow's extraction, which equals sign-off's.

===================================  ==========================  ========================  ============================
Target                               Specification               Measured                  Run, sinks counted
===================================  ==========================  ========================  ============================
Throughput, TX and RX                128 bits per clk_car cycle  128 and 128               run Z6
Throughput, 24 and 48-byte windows   128 bits per clk_car cycle  128 and 128 at both       CI at 75bdc88
TX lookup, beat 2 to first word      at most 7 core cycles       6                         transmit unit bench, 1f6b172;
                                                                                           gated RTL proved equal
Cells as placed                      about 31,000                29,611 of logic and       run Z6 (25,985 synthesized)
                                                                 2,118 spares and ties
Utilization at floorplan             52%, outline fixed          50.8% (outline kept)      run Z6
Setup slack, both modes and corners  at least 0                  +0.913 ns                 run Z6
Hold slack, both modes and corners   at least 0                  +0.045 ns                 run Z6
Clock gating checks                  at least 0                  met                       run Z6, sign-off slack
Insertion delay, slow corner         at most 2.7 ns              2.445 ns                  run Z6, every register and
                                                                                           SRAM clock pin
Skew within a domain                 at most 0.6 ns              0.390 ns (clk_core,       run Z6, every register and
                                                                 slow corner; 0.424 ns     SRAM clock pin of the
                                                                 scan_clk)                 domain, both modes
SRAM clock lead on the core median   at most 0.33 ns             0.158 to 0.235 ns         run Z6
Skew, clk_core to divided clocks     at most 0.6 ns              0.358 ns                  run Z6, the two registers of
                                                                                           each crossing path
Forwarded clocks to their registers  at most 0.6 ns              0.219 ns                  run Z6, the port registers
                                                                                           of each forwarded clock
Static IR drop per rail              at most 3%                  0.045%                    run Z6
DRC and LVS                          clean                       0 markers, clean          run Z6
Power at the workload                at most 57.2 mW (10%        42.7 mW                   run Z6
                                     below release 2.1)
Spare cells, count and reach         section 7.1, 450 um         all 12 kinds, 385 um      run Z6, every standard cell
Restart hold, rows 19, 20 and 24     one restart each            1, 1 and 1                CI at 75bdc88, make
                                                                                           restart-rows
Mutants caught, all and control      26 of 30, 14 of 20          27 of 30, 18 of 20        run Z6
Gate-level simulation                every run passes            24 of 24 items            run Z6
Liberty views against flat timing    within 20 ps                within 5.8 ps             run Z6, liberty-check
===================================  ==========================  ========================  ============================

8. Open items at release 3.0
============================

The items below are open. None fails a check of sign-off or of ``make
signoff``. Those that miss a target, or stand apart from it, are listed in
``tb/pending`` with their figures, under keys of the project's own.

- **Utilization** (``utilization_floorplan``). The clock gates took about
  51,000 um2 of enable logic out of the outline that was sized at 52% when
  the RTL was frozen, which the netlist now fills to 50.8%. The outline is
  kept and no logic is added to reach a size (design review, row 44).
- **Hold cells** (``hold_cells``). 838 hold buffers and 199 SRAM input
  delay cells, against release 1.1's 618 together: the SRAM inputs, whose
  clock lead is now 0.22 ns, and the input ports in shift mode, whose
  registers behind gates see a later clock (``runs/release3.rst``,
  section 6).
- **Restart runs outside the bench check** (``bench_run_limit``).
  Sign-off's bench takes at most twelve runs, so the five restart runs are
  an extra bench that coverage and mutants count and ``make restart-rows``
  runs in CI; the gate-level runs leave them out.
- **Surviving mutants.** Five of the gated RTL's draw survive within the
  limits, each with its reason (``runs/release3.rst``, section 7); one
  marks a gap of the locked bench (a header with a sound CRC and a length
  over 128 is never sent).
- **Restart hold** (``restart_hold_limits``), **window count**
  (``window_count_wrap``), **code-drop residual** (``code_drop_8us``),
  **equivalence at a 24-byte window** (``equivalence_24``) and the
  **divider registers** (``skew_divider_roots``) stand as in release 2.1
  (section 8).

9. Status at release 2.1
========================

The block is **signed off** at release 2.1, commit 86ef0ec. ``make
signoff`` from a clean clone of that commit (run Y) rebuilt release 2.0
and the second ECO on it, and gave ``SIGNOFF PASS lag: 30 passed`` and
``SIGNOFF PASS lag_eco2: 31 passed``; every check of the project
passed on the ECO's layout in the same run: the clock checks in both modes
at both corners, the clock tables, the scan shift through all eight
chains, the four-state run, the crossing list, the Liberty views against
flat timing and the spare cells' count and reach. It took 68
minutes. In its clone, ``make eco2-views`` and ``make eco2-views-check``
passed, and ``signoff run signoff/lag_eco2.toml --release`` gave
``SIGNOFF PASS lag_eco2: 31 passed`` in 25 minutes, with the
project's nine own pending rows in place; the release run did not
mention them (record ``runs/eco2.rst``).

Release 2.1 changes one behaviour, the restart hold (specification,
section 4.5; interface document, section 2). The hold is now also renewed
while a segment with RESTART is arriving or its release is under way or
waits for m_axis (the count stop), so one far-end restart is detected once
where release 2.0 could detect it twice: a far end at a lower
``MIN_CODE``, a code fall on the last flagged segment of the far end's
window, and m_axis held not ready during a hold (design review, rows 19,
20 and 24). The change is a metal-only ECO on release 2.0's routed
database (``flow/eco2.tcl``): 12 spare cells in six clusters are connected
and 45 nets routed again, and no cell is added, removed, moved or resized,
as sign-off's ``frozen`` check confirms (``signoff/lag_eco2.toml``). The
RTL and testbench of release 2.0 stay in ``rtl/`` and ``tb/``; the change
is ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``, applied to a copy.
Three directed runs fail on release 2.0's RTL with two restarts and pass
on the patched RTL with one (``make eco2-rows``), and two more
(``restart_again``, ``restart_old``) catch hand mutants of the new term
that the other runs let pass. Timing, clocks, IR drop
and power are those of release 2.0 within 1 ps and 0.01 mW. The cause of
the flow's hold correlation miss was found on release 2.0's database: the
flow's extraction gives the vias a tenth of the technology LEF's
resistance (``runs/correlation.rst``, section 4); the ECO stage times as
sign-off extracts.

**Release 2.0** is commit 514ced7 (run W): ``make signoff`` from a clean
clone gave ``SIGNOFF PASS lag: 30 passed`` with every check of the project
in 48 minutes, and in its clone the views, their checks and ``signoff run
signoff/lag.toml --release`` (``SIGNOFF PASS lag: 30 passed``, 23 minutes)
passed, with the project's nine own pending rows in place (record
``runs/release2.rst``). CI from a clean clone of 514ced7 passed, 14 of 14,
in 14 minutes beside run W. ``make signoff`` at release 2.1 still rebuilds
release 2.0's layout from ``rtl/`` and signs it off first.

Release 2.0 lays the block out again from release 1.3's function, with
spare cells for metal-only ECOs. The RTL and testbench hold release 1.3's
change (the ``TIMEOUT`` floor and the run ``restart_floor``), so the ECO
stage has left the build. 1,644 spare cells of twelve kinds stand in 79
clusters, one in every 200 um bin that holds logic or a port, with more
around the resequencer and the register block; every standard cell has a
spare of each kind within 450 um (specification, section 7.1; integration
notes, section 14). Their mix covers a repeat of the first ECO beside the
register block, the sketched count stop that would close the open restart
hold cases (10 cells, ``eco/sketch``), and a reserve of 3% of the placed
logic. The routed repair now times on the flow's own scaled extraction and
a trim takes back the hold buffers that it places beyond need, and the divided clock
trees' upper buffers are sized up. The spares cost 2.5% of the cell area
and about 1 uW of leakage; the worst setup slack falls from 0.445 to
0.196 ns and the power at the workload is 63.50 mW against 63.57.

**Release 1.3** is commit 35d338e, and ``make signoff`` from that commit
rebuilds it (release 1.2's layout and the ECO on it). In the clone of run R, ``make
eco1-views`` and ``make eco1-views-check`` (the views' checks and the
hand-off SDC check) passed, and ``signoff run signoff/lag_eco1.toml
--release`` gave ``SIGNOFF PASS lag_eco1: 31 passed`` in 45 minutes, with
the project's eight own pending rows in place; the release run did not
mention them (record ``runs/eco1.rst``, section 6).

Release 1.3 changes one behaviour: the use of ``TIMEOUT`` is raised to a
floor set by ``MIN_CODE``, F = 842 to 5,372 core cycles (936 at the default
``MIN_CODE``), which the restart hold's renewal needs (specification,
section 4.5; interface document, section 2). ``TIMEOUT`` reads back as
written, and the default of 1,140 stays in use from ``MIN_CODE`` 8 up. The
RTL and testbench of release 1.2 stay in ``rtl/`` and ``tb/``; the change is
two patches in ``eco/``, applied to a copy, and a scripted ECO stage on the
routed database of release 1.2 (``flow/eco1.tcl``). It adds 179 cells,
removes and moves none, reroutes 314 nets and keeps ports, pins, outline,
clock tree and placement, as sign-off's ``frozen`` check confirms; the
layout is judged by its own configuration, ``signoff/lag_eco1.toml``, with
the block's limits. Timing, clocks, IR drop and power are within 1% of
release 1.2, and the worst setup slack stays 0.445 ns. A new testbench run,
``restart_floor``, fails on release 1.2's RTL and passes on the patched
RTL. The ECO's review found cases that the floor does not cover; they are
listed below.

**Release 1.2** is commit 60b0fe8. ``make signoff`` from a clean clone of
it (run P) gave ``SIGNOFF PASS lag: 30 passed``, and every check of the
project passed in the same run, in 48 minutes; CI from a clean clone of
60b0fe8 passed, 12 of 12, in 11 minutes. In the clone of run P, ``make views``,
``make views-check`` and ``make handoff-sdc-check`` passed, and
``signoff run signoff/lag.toml --release`` gave
``SIGNOFF PASS lag: 30 passed`` in 22 minutes, with the project's five own
pending rows in place; the release run did not mention them (record
``runs/area_recovery.rst``, section 6). Later commits record these runs and
tidy the placement and clock tree scripts (a0b6d1e, 610a4a1), after which
the flow from synthesis gives a scan netlist and routed layout equal to run
P's.

Release 1.2 recovers area on the frozen RTL with flow changes only (record
``runs/area_recovery.rst``). Standard cells as placed fall from 39,224 to
36,075 and in the routed layout from 42,368 to 39,201, and the standard-cell
area by 1.1%. Synthesis keeps the best of four seeded builds, constant SRAM
pins share tie cells, the scan enable tree and the large reset trees are
built once at the fanout limit and kept out of repair, placement leaves the
netlist to repair after it, and the divided clock trees are balanced in
shift mode as well. The aim of 36,000 cells as placed is missed by 75, and
power at the workload is 0.56 mW (0.9%) above release 1.1, where no rise
was aimed at. Sign-off setup slack is 0.445 ns, against 0.775 ns in
release 1.1. ``make cell-classes`` accounts for the cells by class, and the
integration notes' clock tables are generated (``doc/clocks.inc``).

**Release 1.1** is commit cbb2851 (run L), signed off in the same way in
46 minutes. In the clone of run L, ``make views``
and the views' own checks passed, and ``signoff run signoff/lag.toml
--release`` gave ``SIGNOFF PASS lag: 30 passed`` with the project's four
own pending rows in place; the release run did not mention them (record
``runs/closure_signoff.rst``, section 7). Commits after it tidied the tap
tuning of the clock tree script (b7ec785, 91fe5a9) with a routed layout
equal to run L's.

Release 1.1 changes the clocking of the SRAMs: their clock pins lead the
core registers by 0.3 ns instead of 0.8 to 1.4 ns, so that the clk_core
domain keeps within its 0.6 ns skew with the SRAM clock pins counted, and
271 delay cells at the macro pins take over the input hold that the lead
covered before (record ``runs/sram_clock.rst``). The Liberty views, the
crossing list and the integration notes' clock figures follow the new
layout.

**Release 1.0** is commit 2830333 (run H, repeated as run I at e7d1193).
Its sign-off run and release run passed, but it **missed the skew target**:
the project's clock check then left the SRAM clock pins out of the skew,
and the table of this file gave the registers' spread as the domain's.
Counted with them, its clk_core domain spans 1.503 ns at the slow corner in
both modes against 0.6 ns (run J, the corrected check on that layout).

The RTL was frozen at commit f648d39. Two changes followed, each with its
reason in the commit message: the CRC-7 of the segment header in one module
(8fb870a, proven equal to the frozen RTL), and the restart hold's renewal
with an assertion of the overdue pause in the scheduler (6701f43, from the
protocol model's finding 5.2). Releases 1.1 and 1.2 change no RTL, and
release 1.3 kept ``rtl/`` as released, with its change as a patch;
release 2.0 holds that change in ``rtl/`` and ``tb/``.

The targets of the specification are compared below with the measured
results of run Y, ``make signoff`` from a clean clone of commit 86ef0ec
(release 2.1, the ECO's layout, record ``runs/eco2.rst``), unless the row
names another run. The clock figures are those of run Y's ``make
check-clocks`` on the ECO's layout, on the flow's extraction scaled as
sign-off scales it; the Sinks column says what each counts.

===================================  ==========================  ========================  ============================
Target                               Specification               Measured                  Run, sinks counted
===================================  ==========================  ========================  ============================
Throughput, TX and RX                128 bits per clk_car cycle  128 and 128               run Y, patched bench
Throughput, 24 and 48-byte windows   128 bits per clk_car cycle  128 and 128 at both       CI at 47fd6eb
TX lookup, beat 2 to first word      at most 7 core cycles       6                         transmit unit bench, 1f6b172
Cells as placed                      about 31,000                36,172 of logic and       run W (32,569 synthesized)
                                                                 2,116 spares and ties
                                                                 before the tree
Utilization at floorplan             52%                         52.2%                     run W
Setup slack, both modes and corners  at least 0                  +0.196 ns                 run Y
Hold slack, both modes and corners   at least 0                  +0.015 ns                 run Y
Insertion delay, slow corner         at most 2.7 ns              2.469 ns                  run Y, every register and
                                                                                           SRAM clock pin
Skew within a domain                 at most 0.6 ns              0.538 ns (clk_core and    run Y, every register and
                                                                 scan_clk, slow corner;    SRAM clock pin of the
                                                                 0.199 fast)               domain, both modes
Skew, clk_core to divided clocks     at most 0.6 ns              0.187 ns                  run Y, the two registers of
                                                                                           each crossing path
Forwarded clocks to their registers  at most 0.6 ns              0.220 ns                  run Y, the port registers
                                                                                           of each forwarded clock
Static IR drop per rail              at most 3%                  0.046%                    run Y
DRC and LVS                          clean                       0 markers, clean          run Y
Spare cells, count and reach         section 7.1, 450 um         all 12 kinds, 411 um,     run Y, every standard cell
                                                                 12 in use
Restart hold, rows 19, 20 and 24     one restart each            1, 1 and 1 (2, 2 and 2    CI at 86ef0ec, make
                                                                 on release 2.0)           eco2-rows
Mutants caught, all and control      26 of 30, 14 of 20          28 of 30, 20 of 20        run Y
Gate-level simulation                every run passes            24 of 24 items            run Y
Liberty views against flat timing    within 20 ps                within 7.5 ps             run Y, liberty-check
===================================  ==========================  ========================  ============================

In release 1.0 the same clock check, counting the SRAM clock pins, reads
1.503 ns of skew (0.311 ns for the registers alone) and 2.524 ns of
insertion delay (run J).

10. Open items at release 2.1
=============================


The items below are open. None fails a check of sign-off or of
``make signoff``. Those that miss a target or a check of the project's own
stand in ``signoff/pending`` with their figures, under keys of the
project's own (``correlate``, ``cells_as_placed``, ``code_drop_8us``,
``equivalence_24``, ``skew_divider_roots``, ``power_workload``,
``sram_lead_budget``, ``restart_hold_limits``, ``window_count_wrap`` and,
added after run Y, ``bench_run_limit``).

- **Flow timing against sign-off.** ``make correlate`` times sign-off's 20
  worst setup and hold endpoints of each mode in the flow's session: 46 of
  80 agree within 50 ps on release 2.0 (run W) and on the ECO's layout, so
  it fails. The cause was found on run W's database: the flow's stages
  give every via a tenth of the technology LEF's resistance, which reads
  the clock tree's deep leaves up to 90 ps early at the fast corner. With
  the LEF's values 76 of 80 agree and hold within 14 ps
  (``runs/correlation.rst``, section 4). Release 2.0's stages are kept so
  that its layout rebuilds equal; the ECO stage times as sign-off extracts,
  and the next layout should change the stages (``correlate``).
- **Size.** 36,172 standard cells of logic as placed before the clock tree,
  and 2,116 spare cells and ties on top, against the estimate of about
  31,000 (specification, section 1.1; ``runs/area_recovery.rst`` for the
  classes of release 1.2).
- **Power.** 63.50 mW at the workload, 0.49 mW above release 1.1, where
  release 1.2 aimed at no rise.
- **SRAM lead.** The TX frame store pair leads the core median by 0.377 ns
  after routing and the TX context pair by 0.334 ns, 47 and 4 ps over the
  0.33 ns that the budget of specification section 8.6 leaves; the domain
  skew is 0.538 ns against 0.6 ns.
- **Hold buffers.** The trim that follows the routed repair takes out the
  buffers that the repair places beyond need (about 800 a round), but keeps
  every buffer on a net longer than 150 um, where the joined net's slew
  cannot be seen before extraction. The layout holds 717 hold buffers,
  against 663 in release 1.3; those where no hold path is left fell from
  230 (run P) to 69 (``make hold-buffers``, ``runs/release2.rst``,
  section 4). SRAM inputs take 335 of them, against 203 in run P; that
  rise was not traced to its cause.
- **Code-drop residual.** At 8 us of skew and full load a code drop in
  mid-segment on the late carrier costs one number, counted in
  ``RX_SKIPPED``; at 6.9 us a drop to code 1 cost one, at 6 us none
  (specification, section 8.4; testbench load run). This is a question for
  the requirements.
- **Overdue pause.** The exact rule at the segment cut is an assertion in
  the scheduler's RTL, on the scheduler's own view of the gearboxes' overdue
  flags, because the sign-off command forbids a testbench that reaches into
  the design. The testbench checks segment starts at the ports, two word
  times wide.
- **Restart hold.** Release 2.1 closes design review rows 19, 20 and 24.
  What remains: a second far-end restart during an m_axis stall that holds
  a flagged release is not detected, and the context table is kept (row
  36); a cfg reset during a hold acts as a write of ``TIMEOUT`` and
  ``MIN_CODE`` (row 38); two receiver cases found by the protocol model, a
  late restart detection behind old segments and a rule 3a skip in the
  cycle of a drop, are not checked against the RTL (rows 42 and 43,
  ``model/results.rst`` 5.9 and 5.10). By reasoning, a flagged segment
  queued behind a stalled unflagged release does not renew the hold; not
  simulated. The abandoned segment at code 0 is argued, not simulated
  (``restart_hold_limits``).
- **Bench of the ECO.** Sign-off takes at most twelve runs in a bench, and
  the release's bench has twelve, so the ECO's five runs are a second
  bench that coverage and mutants count but the bench check and the
  gate-level runs do not. ``make eco2-rows`` runs them with sign-off's
  bench in CI and stands in for that check (``bench_run_limit``, a limit
  of the sign-off command). The bench sets a segment's RESTART
  when the segment is queued, allows frames to be lost within 1,600 cycles
  of a restart without a scoreboard error, sees a restart only through
  ``RX_RESTARTS``, and does not model the far end's warm-up, keep-alive or
  overdue pause. Sign-off's mutant draw held no mutant of the new term;
  four hand mutants of it are listed in ``runs/eco2.rst``.
- **Window count.** A ``TIMEOUT`` of 65,532 to 65,535 wraps the sender's
  restart window count, so the far end detects no restart; the interface
  document limits ``TIMEOUT`` to 65,531 and the RTL is not changed
  (``window_count_wrap``).
- **Two surviving mutants** have written reasons, as neither can change an
  output (``runs/closure_signoff.rst``).
- **Equivalence at a 24-byte window** ended without an answer; the block is
  built at 32 bytes (``runs/synth_window.rst``).
- **Divider registers.** The four registers of the clock divider
  (``u_clkgen.div_*``) are clocked at the clock centre, 0.568 ns from the
  pin at the slow corner, 1.62 to 1.90 ns ahead of the core registers. The
  specification counts them as the roots of the divided clocks, inside
  those clocks' insertion delay, and not as clk_core sinks; the clock check
  lists them apart. Counted as sinks they would give clk_core a spread of
  1.901 ns, so the reading stands in ``signoff/pending``
  (``skew_divider_roots``).
- **Spare reach.** Logic cells lie within about 250 um of a cluster, but
  the reach of 450 um is set by repair buffers of a long scan output net in
  a bin without logic (411 um). A spare flip-flop taken into use needs a
  spare buffer where its reset or clock leaf net is at the fanout limit
  (design review, rows 27 to 30).
