Step schedule's period comparison (release 1.6)
===============================================

Releases 1.0 to 1.5.1 hold the next step of a running schedule for about
65,536 cycles when ``STEP_PERIOD_P`` is lowered below the cycles already
counted (DR-80). Release 1.6 mends the comparison, checks writes of a running
schedule's registers to the edge in the bench, lays the top out anew and
signs off both levels.

Cause and fix
-------------

``rfc_step_schedule`` counted the cycles since the last move or the start and
moved when the count equalled the period:

.. code-block:: systemverilog

   assign move = running && period_count == step_period;

With ``STEP_PERIOD_1`` lowered from 400 to 3 at step 11, 140 cycles into the
period, the count passed 3 and matched again only after it had wrapped
through 2^16. ``fixes/step_period_rtl.patch`` compares with ``>=``, so the
step moves at the first edge that uses the new period and then every
``STEP_PERIOD_P + 1`` cycles. The count can no longer wrap: it restarts at
every move and never passes the largest period. No other counter of the
design is compared for equality with a register that software may write: the
capture and frame counters compare with constants, and the LMS refill hold
compares its count with ``DELAY`` by ``<``.

Bench
-----

``fixes/step_period_tb.patch`` adds the case ``step_writes``, chained after
``ring`` in both configurations, so the lists keep 12 runs. Each pair in turn
runs a schedule with valid errors in every cycle, and each write lands on its
exact edge, so every corrected sample checks the edges of the moves around
it. The model keeps ``STEP_FINAL_P`` and ``STEP_PERIOD_P`` per schedule copy,
uses a write from the edge after it, and stops without a move when the step
already equals the final value. The bench holds the model's moves to the
rule of the interface document, written out in the bench, and reads
``STEP_CTRL_P`` back. Moves of the working build, in edges after the start
and the step reached:

====== ======================================================= ==========================================
Pair   Writes                                                  Moves
====== ======================================================= ==========================================
0      12 toward 2, period 400; period 3 at step 11, 140       401:11 542:10 546:9 550:8 554:7 558:6
       cycles counted                                          562:5 566:4 570:3 574:2
1      3 toward 9, period 60; final 4 at step 7                61:4 122:5 183:6 244:7 305:6 366:5 427:4
2      4 toward 10, period 600; final 5 at step 5              601:5 1202:5 (stops, step unchanged)
3      2 toward 6, period 200; period 260 at step 3, final 9   201:3 462:4 723:5 917:6 927:7 937:8 947:9
       at step 4, period 9 at step 5 with 193 cycles counted
====== ======================================================= ==========================================

The chained run ``ring`` then ``step_writes`` on release 1.5's RTL (the
copy without ``fixes/step_period_rtl.patch``) and on release 1.6's, in
Verilator and in the simulator:

================= ================================== ==========
RTL               Verilator                          Simulator
================= ================================== ==========
release 1.5       BENCH FAIL: 5723 mismatches        BENCH FAIL: 5739 mismatches
release 1.6       BENCH PASS                         BENCH PASS
================= ================================== ==========

The first lines of the failing run::

    tb: ERROR eq0_sample at edge 17897 is -737 (d1f), expected -739
    tb: ERROR step schedule after its period was lowered below the count: node 0 address 0023 reads 0000010b, expected 00000002

Three edits of the mended line, each run on the whole list of 12 in
Verilator: ``>`` and ``>= step_period - 1`` fail ``step_writes`` at pair 0's
first move and ``coef`` in its step falls; ``==``, the fault itself, fails
``step_writes`` alone. The weak points of the case: its exact edges are the
RTL's (DR-77); between steps 2 and about 5 a move one cycle off changes an
increment by less than a bit of the copies, so it shows late or not at all;
and the model's path for a write that lands in a window, not on an exact
edge, is reached only by ``reset_phase``, where no move follows.

Mutants and the new survivor
----------------------------

CI's mutants of the top on release 1.6 left survivor 3, the reset of
``u_step2.running`` removed, so that during a core reset it follows start,
stop and the moves. The register block clears ``STEP_FINAL_P`` and
``STEP_PERIOD_P`` at the reset's first edge, so at its second edge the
mutant's schedule moves to the step it stands on and stops. The counts then
differ only while both schedules are stopped, and a start clears both. The
top holds a core reset for five edges (three cycles of ``rst_n`` and two
synchronizer stages), so no bench case can tell the two apart.
``tests/survivors/step_reset.sv`` compares the schedule with the mutant
beside a copy of the two registers, under a core reset of two edges or more
and with no start or stop during it. k-induction at depth 4 proved it in
0.7 s; its self-tests catch the step's reset value changed to 1 (at
``step``) and the survivor under a reset of one edge (at ``running``).
Release 1.5's draw did not hold this mutant: the mend moved the lines of
``rfc_step_schedule.sv``, and with them the draw.

Layout
------

The partition's RTL is unchanged, and its final DEF came out as release
1.5's, ``3e9b3dc8``. The top was laid out anew with the flow settings of
release 1.5. A clone of commit 36521d1 laid release 1.5 out again beside it
(``7048e9ef``, bit for bit), for the comparison below.

================================ ============= =============
Top, flow figures                Release 1.5   Release 1.6
================================ ============= =============
cells after placement            6,876         6,928
cells after the clock tree       7,542         7,572
setup WNS at global route        +6.1 ps       -0.9 ps
cells after repair               7,700         8,011
SLVT share of the final netlist  3.2%          14.4%
setup at SS after the ECO stage  +10.4 ps      +18.9 ps
hold at FF after the ECO stage   +7.8 ps       +7.6 ps
================================ ============= =============

The mended comparators add 52 cells. The placement moved with them, and
global routing started 0.9 ps short of setup at ``u_eq3.pair_error[9]``, on
the equalizer's error input, not at the schedule, where release 1.5's started
6.1 ps clear. The setup repair on global routes ran in both, and from a miss
it inserted 282 buffers (20 in release 1.5) and changed the threshold of
1,274 cells (1,297), so the top's SLVT share after repair rose from 3.2% to
14.5%::

    1.5 [INFO RSZ-0051] Resized 2276 instances: 772 up, 0 up match, 207 down, 1297 VT
    1.6 [INFO RSZ-0040] Inserted 282 buffers.
    1.6 [INFO RSZ-0051] Resized 1847 instances: 527 up, 0 up match, 46 down, 1274 VT

The share of 14.4% in the final netlist meets the limit of 35%, and the
top's own power rose by about 0.16 mW (below). A repair that changes the
cells of failing paths alone would keep the share down; OpenROAD's commands
give none, so it stays open.

Runs release-1.6a and release-1.6
---------------------------------

Two clean clones ran ``make signoff SIGNOFF_ARGS=--release`` (release 1.6
alone, with release 1.0's layouts built as the frozen start) with an empty
HOME and sign-off 1.6d: run release-1.6a at commit 3ac5f3d, which took
52 min 55 s, and run release-1.6 at commit f23021f, which adds the own
checks' self-tests to the target and the first run's figures to the run
tables, and took 62 min 52 s beside CI. Each ended with ``signoff: release
1.6 PASS``. Both runs gave the same verdicts, final DEFs and sign-off figures,
the simulators' run times aside. The figures below are run release-1.6's.

================================= ===================== =====================
Figure                            ``rfc_pair_lp``       ``rfc_top_lp``
================================= ===================== =====================
verdict                           SIGNOFF PASS, 30      SIGNOFF PASS, 30
                                  checks                checks
setup at SS, hold at FF           +39.2 ps, +5.6 ps     +15.4 ps, +7.5 ps
power at the workload, TT         14.447 mW             67.900 mW
static IR drop                    0.18% (1.28 mV)       0.64% VDD (4.48 mV),
                                                        0.47% VSS (3.31 mV)
mutants caught, all and control   28 of 30, 18 of 20    29 of 30, 18 of 20
survivors                         11 17 96 99           3 93 103
placed cells                      11,525                8,031
================================= ===================== =====================

The project's own checks in the same run, each passing:

- reset X on the patched RTL and on both final netlists (393 samples, no X
  or Z); scan shift through 6 chains of the partition and 28 of the top,
  longest 357 flops; SLVT 13.4% and 14.4%; clock trees at both corners
  (partition skew 11.2 ps, top 15.1 ps at SS); the spare rules on both final
  layouts (largest distances 14.7 and 50.9 um) and their self-test;
- flat timing across both levels with the partition's one constraint set:

  =========== ============= ========= ==================== ===================
  Mode.corner Setup         Hold      Setup across the     Hold across the
                                      boundary             boundary
  =========== ============= ========= ==================== ===================
  func.slow   +20.7 ps      +11.1 ps  +89.6 ps             +62.2 ps
  func.fast   +118.7 ps     +5.6 ps   +248.5 ps            +15.6 ps
  shift.slow  +226.1 ps     +20.1 ps  +226.1 ps            +62.6 ps
  shift.fast  +532.8 ps     +6.4 ps   +532.8 ps            +15.9 ps
  =========== ============= ========= ==================== ===================

- the abstract's 133 pins equal release 1.0's, shape for shape; the
  partition's placed netlist EQUIVALENT to the patched RTL; the top's final
  netlist EQUIVALENT to its RTL in 3 s, and the self-test's changed AND2
  found (NOT-EQUIVALENT);
- lockstep of the gated partition against the ungated one, 4 seeds, 81,402
  cycles, every port equal at every edge, and its self-test; read use in 12
  runs, 1,891,417 uses, no violation, and both self-tests; the power table's
  self-test;
- the survivor proofs, 9 runs (pair-99's took 215 s of its 1,800 s limit in
  run release-1.6 and 494 s in run release-1.6a), and their self-tests, 14
  runs;
- each own check's self-test on release 1.6's layouts (run release-1.6
  alone).

Lines of run release-1.6's log::

    SIGNOFF PASS rfc_pair_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  slack        42 of 42 items passed, 41 s
    PASS  drc          3 of 3 items passed, 697 s
            note: 122471 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 441 s
            note: not a full proof: 19 of 4152 compare points rest on 20000 random cycles (u_lane0.reference[2], u_lane0.reference[3], u_lane0.reference[4] and 16 more)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc_top_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: release 1.6 PASS

The lock check had nothing to compare in the clones, which have no lock
beside them (``N/A lock``); it compares in the working checkout. The ``rtl``
note is the top's: 19 points of the DC lanes' references rest on random
cycles (18 in releases 1.3 and 1.4, DR-57). The top's own proof, which
concluded EQUIVALENT, covers them.

The mutant draws of release 1.6's partition are release 1.5's, with the same
four survivors. The top's draw changed with the lines of
``rfc_step_schedule.sv`` and holds survivor 3 (above) beside 93 and 103.

Retried 'tool:' rows
--------------------

The frozen check of ``rfc_top_eco1`` ran again in the working build of
release 1.6 with sign-off 1.6d (``--only frozen``, after ECO 1's partition
and views were built by a make that included ``eco/eco1.mk``), and stopped
as before::

    error run: frozen.start is the final layout itself

The three rows stay in ``signoff/pending``.

Build
-----

The build now carries release 1.0, whose final layouts are the frozen start,
and release 1.6. ECO 1's stage, ECO 2's metal-only change, the spare trial and
the flows of releases 1.2 to 1.4 stay in ``eco/`` and ``grade/`` outside the
build and CI, and run at commit 36521d1. The top's placement now stops where
either of the partition's views is missing, which mends the open point of run
release-1.5.1; with both views present the stamps are unchanged, and release
1.0's final DEFs rebuilt as ``824a4768`` and ``f7166ea5``. CI (``.ci/run``)
on a clean clone of commit f23021f, with 6 jobs beside run release-1.6,
passed 11 steps in 9 min 3 s, where the last landing's CI took 1,497 s.
