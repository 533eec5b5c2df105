ECO 2 bench, ADAPT_HOLD and DC_HOLD (eco2-bench)
================================================

Release 1.4 adds ``CONTROL.ADAPT_HOLD`` (bit 1) in each partition and
``DC_SHIFT.DC_HOLD`` (bit 4) in the top (interface document, sections
"Reference conditioning", "Adaptation", "Registers" and "Meetings on one
resource"). ``eco/eco2_tb.patch`` brings the model and the bench up to both
bits. It applies to a copy of ``tb/`` after ``eco/eco1_tb.patch``, and
``make eco2-sources`` applies it with the RTL patches in ``build/eco2/src``.
The RTL patch was read to know what exists; every expected value comes from
the model.

Model
-----

The model keeps both bits, reads them back, and clears them at a core reset.
A mean skips its update while ``DC_HOLD`` is 1, and an error gets a zero
increment while ``ADAPT_HOLD`` is 1. The edge-of-effect candidates of a
``CONTROL`` write now carry both bits, so a write of ``ADAPT_HOLD`` under valid
errors is followed like a write of ``ERROR_INVERT``.

A valid common-mode sample inside the window of a ``DC_SHIFT`` write was
always a bench error. It is now allowed when every mix of the old and new
shift and hold gives the same mean, which is the case at a mean that stands
still on a constant input. A sample in the window of a gain write is still an
error.

Every ring read of ``CONTROL`` or ``DC_SHIFT`` that completes counts the hold
bit that it returns. Two reads in a row with the same value add the cycles
between them to that value's time, and two that differ count a rise or a
fall. ``ADAPT_HOLD`` is counted per pair and summed over the four pairs.

Bench cases
-----------

The sign-off command allows twelve runs, so each new case follows an earlier
one in its run, after both resets.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Case
     - Run
     - Checks
   * - ``adapt_hold``
     - ``+test=converge_inverted +then=adapt_hold``
     - The closed loop of ``converge`` settles (three windows in a row under
       150), then ``ADAPT_HOLD`` is set in every pair. Six coefficients a pair
       are read, coefficient ``p`` of pair ``p`` is written 16 copies away, and
       20 update rounds later all 96 are read: the six equal the first read but
       for the writes, and all 96 equal the model's held values. At least 240
       valid nonzero errors a pair arrive during the hold. After clearing, the
       last of four windows of 256 samples must be under the bound in every
       pair, and every pair's coefficients move.
   * - ``dc_hold``
     - ``+test=slots +then=dc_hold``
     - Lag-0 copies of 128 put every reference into every corrected sample.
       ``DC_HOLD`` is set while the means stand still on constant offsets of
       40, -30, 70 and -90, which then step by 25, -20, 30 and 20. A capture
       300 cycles later must hold the step less the held mean, exactly, in
       every lane. Random samples follow for 300 cycles with the mean held.
       After clearing, a capture must show every lane within 1 of 0.
   * - ``hold_resets``
     - ``+test=gaps +then=hold_resets``
     - ``ADAPT_HOLD`` is set and cleared in each pair under valid errors at step
       9, with every edge of effect in the completion window followed. A write
       at K2 is LOST. A core reset alone with both holds set, with ``CONTROL``
       read at K3, then one with ``DC_SHIFT`` read at K3: both read their reset
       values. Writes of both holds at K3 take effect (pair 0 stays still, the
       others adapt). Two ring resets alone with both holds set, with reads at
       Q3: both bits keep their values, and the coefficients stay held. A write
       at Q3 clears the hold of ``u_pair3`` alone.

``adapt_hold`` and ``dc_hold`` set and clear their bits with no valid error,
or no valid common-mode sample, in the write's completion window, since the
closed loop's increments are too small for the corrected samples to tell the
edge of effect apart. ``hold_resets`` checks that edge for ``ADAPT_HOLD``.

Each of the three cases fails its run when its own bit (both bits for
``hold_resets``) was not read at 0 and at 1, or not through a rise and a fall.

Two earlier cases write all ones to these registers, and their expected
read values now follow the register table of release 1.4: ``ring`` expects
``DC_SHIFT`` at ``0x1f`` and ``0x1a`` where it expected ``0xf`` and ``0xa``,
and ``control`` expects ``CONTROL`` at 3 after a write of ``ffffffff`` and at
2, 0, 3 and 1 after ``fffffffe``, ``80000000``, 3 and ``55555555``. No other
check of an earlier case changed. The edge-of-effect line of ``control`` now
names the old and new ``CONTROL`` values.

Runs
----

Both configurations ran the same twelve runs with the same results. The
times are those of ``rfc_pair_eco2``'s run, against release 1.3's run of
``signoff/rfc_pair_spare.toml``. Wall time depends on the load of the
machine.

=========================================== ============ ============ ============
Run                                         Simulated    Wall time    Release 1.3
=========================================== ============ ============ ============
``test=workload``                           8 us         0.11 s       8 us
``test=core_reset``                         21 us        0.39 s       21 us
``test=ring_reset,then=capture``            16 us        0.21 s       16 us
``test=ring``                               15 us        0.24 s       15 us
``test=coef``                               21 us        0.21 s       21 us
``test=gaps,then=hold_resets``              51 us        0.93 s       16 us
``test=reset_phase``                        24 us        0.31 s       24 us
``test=sweep,then=delay``                   15 us        0.28 s       15 us
``test=slots,then=dc_hold``                 20 us        0.35 s       10 us
``test=converge``                           12 us        0.16 s       12 us
``test=control``                            67 us        0.95 s       67 us
``test=converge_inverted,then=adapt_hold``  37 us        0.52 s       12 us
total                                       307 us       4.6 s        237 us (2.7 s)
=========================================== ============ ============ ============

Every run ends with BENCH PASS. The figures are unchanged: loop settles in
2,816 samples, residual mean square 55.8, peak 20. In ``adapt_hold`` the
loop settled from 2,304 samples, the hold lasted 1,069 update rounds, and the
residual reached 155 in pair 1 while its written copy stood 18 copies off.
In the last window after clearing, the four pairs read 44, 49, 47 and 49. The captures of
``dc_hold`` read ``141fec1a`` (steps of 26, -20, 31 and 20) while held and
``01010001`` after clearing.

Hold coverage (both configurations alike):

====================== ======= ================ ================ ===== =====
Run, bit               Reads   Cycles at 0      Cycles at 1      Rises Falls
====================== ======= ================ ================ ===== =====
hold_resets, ADAPT     34      58,029           23,049           8     8
hold_resets, DC        7       14,741           5,517            2     2
dc_hold, DC            5       2,339            2,659            1     1
adapt_hold, ADAPT      24      17,787           56,759           4     4
====================== ======= ================ ================ ===== =====

Mutants of the new lines
------------------------

``scripts/eco2_mutants.py`` (``make eco2-mutants``, rules in
``eco/eco2_bench.mk``) makes each edit in a copy of ``build/eco2/src`` and runs
``adapt_hold``, ``dc_hold`` and ``hold_resets`` alone with Verilator, unoptimised
and with a behavioural model of the clock gate cell. The clean copy passed
all three. All 18 mutants were caught, in 29 minutes. The patched copy was
refreshed during that run with the final patch, which differs from the one
before it in two comments of the model alone.

========================= =========================== ==================================
Mutant                    File                        Failing cases
========================= =========================== ==================================
adapt_hold_stuck0         rtl/pair/rfc_pair_regs.sv   adapt_hold, hold_resets
adapt_hold_stuck1         rtl/pair/rfc_lms.sv         adapt_hold, hold_resets
adapt_hold_wdata_bit0     rtl/pair/rfc_pair_regs.sv   adapt_hold, hold_resets
adapt_hold_address        rtl/pair/rfc_pair_regs.sv   adapt_hold, hold_resets
adapt_hold_not_read       rtl/pair/rfc_pair_regs.sv   adapt_hold, hold_resets
adapt_hold_reset_lost     rtl/pair/rfc_pair_regs.sv   hold_resets
adapt_hold_reset_one      rtl/pair/rfc_pair_regs.sv   adapt_hold, hold_resets
adapt_hold_ignored        rtl/pair/rfc_lms.sv         adapt_hold, hold_resets
adapt_hold_inverted       rtl/pair/rfc_lms.sv         adapt_hold, hold_resets
dc_hold_stuck0            rtl/top/rfc_top_regs.sv     dc_hold, hold_resets
dc_hold_wdata_bit3        rtl/top/rfc_top_regs.sv     dc_hold, hold_resets
dc_hold_not_read          rtl/top/rfc_top_regs.sv     dc_hold, hold_resets
dc_hold_reset_lost        rtl/top/rfc_top_regs.sv     hold_resets
dc_hold_reset_one         rtl/top/rfc_top_regs.sv     adapt_hold, dc_hold, hold_resets
track_inverted            rtl/top/rfc_lane.sv         adapt_hold, dc_hold, hold_resets
track_ignores_hold        rtl/top/rfc_lane.sv         dc_hold, hold_resets
hold_ignored_in_lane2     rtl/top/rfc_top.sv          dc_hold, hold_resets
hold_leaks_to_target      rtl/top/rfc_lane.sv         dc_hold, hold_resets
========================= =========================== ==================================

``dc_hold_not_read`` also failed the coverage check of both its runs
(``coverage: DC_HOLD was not read at both values and through both
transitions``), so that check was seen to fail once. ``make
selftest-eco2-mutants`` feeds the script a mutant that adds one space to
``rfc_lane.sv``; the script reported it and failed, as it must::

    eco2_mutants: SURVIVED spaced_track in rtl/top/rfc_lane.sv (84 s)
    eco2_mutants: FAIL 0 of 1 mutants caught; not caught: spaced_track
    selftest-eco2-mutants: failed as expected, eco2_mutants: SURVIVED spaced_track in rtl/top/rfc_lane.sv (84 s)

Both make targets ran as ``make -f Makefile -f eco/eco2_bench.mk TARGET``,
before the Makefile included ``eco/eco2_bench.mk``. ``make signoff`` now runs
them for release 1.4.

Sign-off
--------

Commands, each from the repository's root after ``make eco2-sources``::

    signoff run signoff/rfc_pair_eco2.toml --only design,bench --out build/eco2_bench/signoff_pair -j 4
    signoff run signoff/rfc_top_eco2.toml --only design,bench --out build/eco2_bench/signoff_top -j 4
    signoff run signoff/rfc_pair_eco2.toml --only coverage,mutants --out build/eco2_bench/signoff_pair_mutants -j 4
    signoff run signoff/rfc_top_eco2.toml --only coverage,mutants --out build/eco2_bench/signoff_top_mutants -j 4

============= ====== ====== ====================================== ======================
Config        design bench  coverage, lines and branches           mutants, all, control
============= ====== ====== ====================================== ======================
rfc_pair_eco2 PASS   PASS   PASS, 100% (373/373), 99.39% (163/164) PASS, 29/30, 18/20
rfc_top_eco2  PASS   PASS   PASS, 100% (566/566), 99.61% (253/254) PASS, 30/30, 18/20
============= ====== ====== ====================================== ======================

Every sign-off run used the final patch. The one branch not
reached in both is ``rfc_ring_node.sv`` line 204, as in release 1.3. The
survivors are those of release 1.3's runs: in the partition,
``u_ring_node.access_open`` stuck at 0, bit 1 of the busy outcome stuck at 0
and ``u_cfg_port.start`` inverted; in the top, ``u_pair2.u_lms.u_coef_ram.read_enable``
stuck at 1 and the reset of ``u_pair2.u_ring_node.u_ack_sync`` lost. The
partition's draw held no mutant of the new lines. The top's held two, both
caught: ``u_pair1.u_regs.adapt_hold`` stuck at 1 (by ``workload``) and the
address compare of ``dc_hold`` inverted (by ``core_reset``).

Open points
-----------

- The edge of effect of ``DC_HOLD`` under valid, moving samples is not
  checked. ``DC_HOLD`` is set where hold and tracking give the same mean, and
  cleared and written at K3 with the common-mode inputs invalid. The cases
  "``DC_HOLD`` set or cleared under valid samples" and "``DC_HOLD`` and
  ``DC_SHIFT`` in one write" (the old shift at X + 1) stay unchecked.
- In the closed loop, ``ADAPT_HOLD`` is written with no valid error in the
  completion window, so its edge of effect there is not checked. It is checked
  under random errors at step 9 in ``hold_resets``.
- ``ADAPT_HOLD`` and ``ERROR_INVERT`` changed in one write were written with the
  errors stopped (held values 2 and 3), and the write at Q3 (3 to 1) at step 0.
  No edge of effect of a write that changes both bits was followed.
  "``ADAPT_HOLD`` set during the refill hold" was not placed on purpose.
- The coverage counts come from ring reads, not from the register itself, so a
  short excursion between two reads is not seen.
- The own mutant runs use an unoptimised Verilator build with its own clock
  gate model, and the three new cases alone, not the twelve sign-off runs.
- The gate-level runs (gatesim) were not part of these runs, because they
  need the layouts. The whole sign-off of both configurations ran them later
  and passed (run record of eco2). The RTL runs take 307 us of simulated
  time, 30% more than release 1.3's 237 us.
- The five pre-existing sign-off survivors above were not answered with a
  better test here.
