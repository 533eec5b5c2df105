Release 1.5 at lower power (lp)
===============================

Release 1.5 lays release 1.4's function out again at 909 ps with the clock
gates of the plan document's section "Power" (``lowpower/gated_clocks.patch``
after ECO 1's and ECO 2's patches), in ``build/lp`` by ``make flow-lp``. Each
attempt was judged on the routed partition by sign-off's power check, and the
groups come from ``scripts/power_table.py`` on that run. Runs lp-1 to lp-4
are working builds of this record; runs.csv holds their stage figures.

Attempt 1: the clock gates
--------------------------

The first layout carried every measure of the plan's table: the four regfile
clock gates, the twelve gates of the coefficient copies, the two of the
reference line, and ``SETUP_REPAIR=failing`` at the top. Four faults of the
layout, none of them of the gates' function, had to be cleared before it
reached sign-off.

Utilization. The gated partition places at 52.97% in release 1.0's outline,
since the copies and the reference line lose their enable multiplexers, and
the floorplan check failed at more than a point under 54%. The outline is
frozen, so the check now fails only above the target where the outline is
given, and reports the figure below it.

Spare reach. The spare stage found ``_16497_`` 15.1 um from every cluster,
over the plan's 15 um. The grid's worst point lies 14.8 um from its four
clusters, and free sites on one side had drawn clusters ``g02``, ``g11`` and
``g12`` up to 1.5 um off their centres. With ``SPARE_BALANCE`` each spare cell
aims at the point that brings its cluster's mean back to the centre, and the
reach fell to 14.7 um. At the top the same rule spread cluster ``s10``, whose
centre lies on a capture RAM, over 23 um, so a cluster whose anchor lies
beyond the spread balances on the anchor.

Band gap. The top's spare stage then found ``rebuffer1434`` 63.2 um from the
nearest cluster, in the band under the partitions, midway between the two
band clusters, which reach 55 um each. Placement had strung repair buffers of
a lane's inputs along the band. ``BAND_KEEPOUT`` puts a soft placement
blockage on the band from 116.7 to 138.2 um (a hard one failed on the band's
tap cells, DPL-0033), and the farthest cell is now ``input51`` at 50.8 um, as
in release 1.3.

SLVT. The partition's clock tree stage ended at 39.4% SLVT, over the limit of
35%. Before its repair the worst path ran from ``test_mode`` through the
reset bypass and seven gates to ``u_ring_node.ring_out_data[7]``, 164.5 ps
short::

    450.0  664.0 v input external delay
           664.0 v test_mode (in)
    ...
          1050.4 v u_ring_node.ring_out_data[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    909.0  909.0   max_delay
                    -164.5   slack (VIOLATED)

and 199 endpoints failed. Repair met them by sizing the whole partition
(21,250 cells resized, 13,252 to another threshold). Placement had put the
ring node, the configuration port and the register block at the south edge,
at a mean y of 8.7 um, where release 1.3 had them at 59.3 um under their
pins. Trials on the stage showed the cost: power recovery afterwards only
reached 34.1% SLVT, and repair with no threshold swaps (-91.7 ps) or with
fewer cells changed (-153.8 ps) did not close. ``RING_REGION=18`` holds the
three blocks within 18 um of the north edge, which took the worst path to
-130.8 ps, and the route stage still swapped to 37.7% SLVT. The path is one
that no mode of sign-off times, since ``test_mode`` is constant in both, and
its budget was the scan ports' 450 ps share of a period. With
``TEST_MODE_STATIC`` the flow bounds ``test_mode`` by one period from the port,
as it does the resets. The clock tree stage then started at -24.7 ps and
ended at +21.0 ps with 11.4% SLVT.

The first routed partition (run lp-3) then went to sign-off. Every check
passed but ``electrical`` and ``record``. ``record`` only asks for the row of a
new configuration. ``electrical`` failed on the regfile clocks: the RTL's
``ICGx1`` drives a regfile clock pin of 25 fF at 0.42 ns of slew at SS, over
the 0.32 ns limit::

    fail slew/func/SS: 4 pins over; worst u_ref_line.u_delay_ram.u_write_gate.u_icg/GCLK 0.4229 ns (at most 0.32)

The clock tree stage now sizes each regfile gate to ``ICGx4``, and run lp-4
passed ``electrical``.

Power
-----

.. list-table:: Partition groups in mW, sign-off's power check at TT on the workload
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Release 1.4
     - lp-3
     - lp-4
   * - regfiles (est.)
     - 12.142
     - 7.455
     - 7.454
   * - product tree and its pipeline
     - 2.629
     - 2.604
     - 2.612
   * - clock tree
     - 1.109
     - 1.169
     - 1.169
   * - tap lines
     - 1.059
     - 1.112
     - 1.121
   * - LMS read-modify-write
     - 0.628
     - 0.677
     - 0.644
   * - coefficient copies
     - 0.574
     - 0.291
     - 0.298
   * - reference delay line
     - 0.509
     - 0.494
     - 0.418
   * - error path and input registers
     - 0.252
     - 0.255
     - 0.256
   * - adder tree
     - 0.240
     - 0.240
     - 0.240
   * - register ring
     - 0.188
     - 0.190
     - 0.190
   * - spare cells and other logic
     - 0.045
     - 0.045
     - 0.045
   * - total (est.)
     - 19.375
     - 14.532
     - 14.447

The regfiles fell by 4.688 mW, as the plan expected from the edges that the
gates leave out (4.68 mW; the clock pins take 1.56e9 and 1.10e9 transitions
a second instead of 2.20e9), and the coefficient copies by 0.276 mW, under
the 0.35 mW expected. The copy flops fell from 0.385 to 0.112 mW, not to
about 0.02 mW, because without the hold multiplexer their D pins follow the
write data (3.8e8 transitions a second a flop, against 1.4e7). The reference
delay line fell by 0.090 mW. The clock tree rose by 0.059 mW: the 18 gates
draw 0.052 mW and the 57 buffers below them 0.052 mW, the rest of the tree
grew by 23 buffers and 0.022 mW, and the two regfile clock buffers that the
gates replaced drew 0.067 mW. The tap lines rose by 0.06 mW, and the LMS
read-modify-write by 0.016 mW in its logic cells, which now include the copy
gates' enable logic. All figures are estimates, since the regfiles' views
are typical only, and sign-off leaves glitch power out.

At the top, sign-off counts each partition with its own 14.447 mW, and the
top draws 67.741 mW, 22.5% under release 1.4's 87.397 mW. The top's own
logic did not fall: the DC lanes went from 1.168 to 1.117 mW, but the buses
and their repeaters from 1.171 to 1.265 mW and the clock tree from 0.783 to
0.794 mW. ``SETUP_REPAIR=failing`` took the top's SLVT share from 15.2 to
3.2%, and its leakage is a few microwatts of the total.

Both power goals are met at the first attempt, so no second or third attempt
was made for power. Power recovery (``repair_timing -recover_power``), a
clock tree for power and fewer hold buffers were not tried on a routed level.

Without the ring region
-----------------------

Run lp-5 laid out the partition with ``TEST_MODE_STATIC`` and without
``RING_REGION``, to see whether the region still earns its place. The clock
tree stage ended at 31.0% SLVT and global routing at 30.6%, against 13.6% and
13.4% with the region, so the region stays. With it the band along the north
edge holds only the ring block and three spare clusters (picture
``doc/images/rfc_pair_lp.png``), since the placer keeps other cells out of an
inclusive region. A region that holds the ring block without keeping the rest
out was not tried.

Sign-off and own checks
-----------------------

Run lp-4, the working build, with ``signoff run ... --record``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``rfc_pair_lp``
     - ``rfc_top_lp``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - power at the workload (goal)
     - 14.447 mW (18.2)
     - 67.741 mW (82.1)
   * - setup, hold
     - +39.2 ps, +5.6 ps
     - +6.4 ps, +9.3 ps
   * - cells, cell area
     - 11,525, 1,812.2 um2
     - 7,700, 1,085.8 um2
   * - SLVT share (own check)
     - 13.4%
     - 3.2%

The project's own checks on lp-4 (``make checks-lp``, log
``build/lp/checks``) all passed: reset X on the patched RTL and on both
netlists (393 samples), scan shift through 6 chains of the partition and 28
of the top (longest 357 flops), SLVT share, clock trees at both corners, and
flat timing across both levels (setup +13.3 ps and hold +5.6 ps in func, and
+210.4 and +6.4 ps in shift). ``make spares-final-lp`` passed on both final
layouts (14.7 and 50.9 um to the nearest cluster, against 15 and 55 um),
``make lef-pins-lp`` found the abstract's 133 pins equal to release 1.0's,
``make equivalence-pair-lp`` proved the placed partition equal to the patched
RTL, and ``make check-lockstep`` ran four seeds of 20,000 cycles with every
port equal at every compared edge. Its self-test failed as it must, on the
copy gates opened by any write.

Release 1.3's and 1.2's and 1.0's layouts were built again with the changed
flow scripts and gave their final DEFs again, byte for byte (``d6e9b717``,
``5028b014``, ``3d040e1f``, ``ad352f8b``, ``824a4768``, ``f7166ea5``).

Open
----

- The partition's SLVT share rose from 9.8% to 13.4%, inside the 35% limit.
- The top's setup slack at sign-off is +6.4 ps, against +16.9 ps in release
  1.4.
- The lockstep check leaves out scan shift and the core reset after it. In
  shift the gates stand open on ``scan_en``, so the copies and the read word
  load there, where release 1.4's RTL held them. The interface defines no
  output in shift, and the netlist's chains rewrite every flop in both
  releases.
- ``rfc_top_eco1``'s three 'tool:' rows were tried again on 2026-12-23 with
  run release-1.4's files (``--only frozen``): the check stopped with the same
  message.
- Six mutants of the new gates cannot be caught by any test: either read or
  write gate of either regfile held open, the held half's gate held open, or
  the read word's gate held open (DR-64). The regfiles' own enables and the
  loaded values make them equivalent in function, and only the power figure
  shows them. Sign-off's mutant check drew none of them in run lp-4.
- The bench does not raise ``scan_en``, does not reach DR-16's case (the step
  falling to 0 with an update in flight), a ``COEF_i`` access in the refill
  hold, or a fetched ``COEF_i`` write under ``ADAPT_HOLD`` (DR-61, DR-62,
  DR-66). The lockstep check reaches the last three against release 1.4.
- The regfile models no longer put an unknown on read data after an edge
  with the read enable low, so the bench no longer shows that read data are
  used only in the cycle after their read (DR-63). The review's checker found
  no such use in all 17 runs; it is not part of the bench.
- The partition has 368 hold buffers against release 1.4's 109, 0.058 mW
  against 0.027 mW at the workload, since the regfile clocks arrive at 105 to
  109 ps at SS behind their gates, where release 1.4 clocked them at 74 ps.

Run release-1.5
---------------

Release 1.5 is commit 184fb5c. Run release-1.5 rebuilt it in a clean clone
with an empty HOME and sign-off 1.6d: ``make signoff SIGNOFF_ARGS=--release``
over all six releases, with ``make flow-spare``, ``make flow-1100`` and ``make
flow-lp`` beside it, after the patched copies of the sources had been made
once, in 3 h 10 min. A first start at commit 47af7d7 was stopped during release 1.1, since
``make selftest-power-table`` was seen to fail on the intact table there (its
scratch links to the relative run folder broke), and the run was started
again from the mended commit. The final DEFs came out bit for bit, release
1.5's ``3e9b3dc8`` and ``7048e9ef`` as in run lp-4. The lines below are read
from the run's log, the equivalence tool's prefix given as "equivalence".

::

    SIGNOFF PASS rfc_pair_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    lef_pins: PASS 133 pins equal, shape for shape, and the same size
    SIGNOFF PASS rfc_top_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
    targets: largest distance from a cell to the nearest cluster 14.7 um (hold1450), at most 15.0 um
    targets: largest distance from a cell to the nearest cluster 50.9 um (input50), at most 55.0 um
    xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)
    xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)
    scan: PASS 6 chains of rfc_pair, longest 357 flops
    scan: PASS 28 chains of rfc_top, longest 357 flops
    slvt: PASS rfc_pair SLVT 13.4% of 11525 cells, limit 35%
    slvt: PASS rfc_top SLVT 3.2% of 7700 cells, limit 35%
    clock: PASS clk 183.3/188.1/194.5 ps skew 11.2 ps, ring_clk 75.4/76.9/77.5 ps skew 2.1 ps
    clock: PASS clk 330.8/337.4/344.5 ps skew 13.7 ps, ring_clk 216.9/219.2/221.8 ps skew 4.9 ps
    flat: PASS func.slow setup 13.3 ps, hold 11.1 ps, across the boundary 66.0 and 62.3 ps
    flat: PASS func.fast setup 118.8 ps, hold 5.6 ps, across the boundary 245.9 and 15.2 ps
    flat: PASS shift.slow setup 210.4 ps, hold 20.1 ps, across the boundary 210.4 and 61.1 ps
    flat: PASS shift.fast setup 522.8 ps, hold 6.4 ps, across the boundary 522.8 and 15.3 ps
    equivalence: rfc_pair equal to its RTL
    lockstep: PASS 4 seeds, 81402 clk cycles, every port equal at every edge, in 1 s
    selftest-lockstep: failed as expected, lockstep: seed 1: MISMATCH seed 1 at 165438.0 ps, clk falling edge, clk cycle 182, ring cycle 16, phase 1 adaptation: eq_sample release 1.5 61f, release 1.4 620
    read_use: PASS 12 runs, 1504607 uses checked, 0 violations, in 11 s
    selftest-read-use-word: failed as expected, read_use:   workload: FAIL, 60471 uses checked, 17716 violations, BENCH PASS, log build/read_use/selftest/word/workload.log
    selftest-read-use-fetch: failed as expected, read_use:     first violation rfc_tb.dut.u_pair0.u_lms.u_read_use: returned coefficient at clk cycle 721
    power table: selftest: PASS (the intact table passes, the truncated one fails the sum check, the garbled one fails to parse)
    signoff: release 1.5 PASS

The ten configurations of releases 1.0 to 1.4 gave their verdicts of run
release-1.4, ``rfc_top_eco1`` with its three 'tool:' rows alone.
