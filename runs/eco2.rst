ECO 2 in metal alone (eco2)
===========================

ECO 2 adds ``CONTROL.ADAPT_HOLD`` to the partition and ``DC_SHIFT.DC_HOLD``
to the top (interface document, "Adaptation" and "Reference conditioning") on
release 1.3's routed databases, from spare cells and metal alone (plan
document, section "ECO 2"). ``make eco-pair-eco2 eco-top-eco2``
(``eco/eco2.mk``) applies each level's change list with
``flow/common/metal_eco.tcl`` to a copy of release 1.3's final database in
``build/s1100``, and writes the result into ``build/eco2``. The figures below
come from run eco2, the working build, and run release-1.4, the clean rebuild
of the release commit, gave the same layouts and figures.

Change lists
------------

The lists were derived from the patched RTL by hand. For each register that
the patch adds, its next state and its read-back were written as a sum of
terms. Each term that release 1.3's netlist already holds as a net was found
by tracing the fan-in of a neighbour of the same block: ``error_invert`` in
the partition (its write-or-reset enable ``_12172_``, the enable's complement
``_12173_``, the reset's complement ``net169``, the 0x0004 decode ``_02506_``
and read data bit 1 ``_02548_``), ``dc_shift[0]`` in the top (``net1339``,
``_05299_``, ``_05300_``, the 0x0001 decode ``_03768_`` and the complement of
read data bit 4, ``_03832_``), the increment's enable ``_13562_`` and its
step term ``_02183_``, and each lane's ``sample_valid`` QN. The rest was
built from spares. Sign-off's ``equiv`` and ``rtl`` checks then compared each
changed netlist with the patched RTL, synthesized again, and ``make
equivalence-pair-eco2`` proved the partition's equal to it as well.

.. list-table::
   :header-rows: 1
   :widths: 14 32 38 16

   * - Level
     - Spare
     - Use
     - Farthest load
   * - ``rfc_pair``
     - ``spare_regs_sdfhx1_0``
     - the ``ADAPT_HOLD`` register
     - 1.2 um
   * - 
     - ``spare_regs_ao33x2_5``
     - its hold select, with the reset
     - 1.4 um
   * - 
     - ``spare_regs_invx2_0``
     - its value from QN
     - 2.1 um
   * - 
     - ``spare_regs_and3x1_0``
     - the step term of the increment's enable, gated by QN
     - 4.7 um
   * - 
     - ``spare_regs_ao21x1_0``
     - bit 1 of ``CONTROL`` on a read
     - 2.5 um
   * - ``rfc_top``
     - ``spare_regs_sdfhx1_0``
     - the ``DC_HOLD`` register
     - 2.2 um
   * - 
     - ``spare_regs_ao33x2_3``
     - its hold select, with the reset
     - 1.4 um
   * - 
     - ``spare_regs_invx2_0``
     - its value from QN
     - 1.8 um
   * - 
     - ``spare_regs_bufx6f_0``
     - QN to the four lanes
     - 59.9 um
   * - 
     - ``spare_regs_nand2x1_0``, ``spare_regs_and3x1_0``
     - bit 4 of ``DC_SHIFT`` on a read
     - 1.5 um, 13.0 um
   * - 
     - ``spare_laneN_invx2_0``, one a lane
     - ``sample_valid`` from its QN, to the valid of ``dc``
     - 1.4 to 3.8 um
   * - 
     - ``spare_laneN_nand2x1_0``, one a lane
     - ``~track``, to the mean's loads of QN
     - 3.0 to 7.0 um

The partition uses 5 of its 308 spares and the top 14 of its 286, all in
the clusters of the blocks that change. ``make spares-eco2`` holds both ECO
layouts to the spare rules with the used spares counted as used, and both
pass (14.8 um and 51.5 um to the nearest cluster, as in release 1.3).

Route
-----

============================================= =============== ===============
Figure                                        ``rfc_pair``    ``rfc_top``
============================================= =============== ===============
pin moves in the list                         18              51
new nets                                      4               13
nets whose pins moved                         14              38
neighbours whose wires the router patched     3               2
nets routed again (sign-off's figure)         17 (goal 21)    40 (goal 57)
router violations                             0               0
cells added, removed, moved or resized        0               0
============================================= =============== ===============

The neighbours are ``_03819_``, ``net173`` and ``net367`` in the partition
and ``_04133_`` and ``_04187_`` in the top. Sign-off's frozen check kept
ports, placement, base layers, clock tree, pins, pin order and outline
against release 1.3's final DEFs.

Timing and power before and after
---------------------------------

Release 1.3's column comes from run release-1.3, release 1.4's from run
release-1.4 (the same as run eco2's). Both are at 909 ps.

====================================== ======================= =======================
Figure                                 release 1.3             release 1.4
====================================== ======================= =======================
setup at SS, partition and top         +43.6 ps, +30.6 ps      +43.6 ps, +16.9 ps
hold at FF, partition and top          +5.9 ps, +7.3 ps        +5.9 ps, +7.3 ps
flat timing, setup and hold            +30.6 ps, +5.9 ps       +16.9 ps, +5.9 ps
power at the workload, partition       19.375 mW               19.375 mW
power at the workload, top             87.397 mW               87.397 mW
leakage, partition and top             0.2771 mW, 0.2724 mW    0.2771 mW, 0.2724 mW
wire length, partition and top         54,495 um, 71,481 um    54,526 um, 71,682 um
SLVT share, partition and top          9.8%, 15.2%             9.8%, 15.2%
====================================== ======================= =======================

The partition's change lies off its worst paths: the gate on the increment's
enable leaves 104.1 ps of setup and 63.6 ps of hold at its pin. The top's
worst path is now the new one from the ``DC_HOLD`` register through the
buffer and lane 3's ``NAND2x1`` into ``u_lane3.mean[19]``. It adds the spare
flop's clock-to-output (114 ps at SS), the 60 um net (61 ps) and the gate
(50 ps) to the mean's path.

Clean rebuild
-------------

Run release-1.4 rebuilt commit 4dae989 in a clean clone with an empty HOME:
``make eco1-sources eco2-sources``, then ``make signoff SIGNOFF_ARGS=--release``
with ``make flow-spare`` and ``make flow-1100`` beside it (sign-off 1.6d,
2 h 42 min in all, release 1.1 failing on its 'tool:' rows alone as before). A first start of the same three makes at once failed in
``make flow-spare``, because two of them applied ECO 1's patches to the same
copy together, so the run was started again from an empty build folder with
the copies made first. Every final DEF equals the earlier builds':
``824a4768`` and ``f7166ea5`` (release 1.0), ``996d1ab7`` (release 1.1's
partition), ``3d040e1f`` and ``ad352f8b`` (release 1.2), ``d6e9b717`` and
``5028b014`` (release 1.3), and ``39ee2421`` and ``177ee1e9`` (release 1.4,
as in run eco2).

=================== =========================================================
Configuration       Verdict in run release-1.4
=================== =========================================================
``rfc_pair``        SIGNOFF PASS
``rfc_top``         SIGNOFF PASS
``rfc_pair_eco1``   SIGNOFF PASS
``rfc_top_eco1``    SIGNOFF FAIL on its three 'tool:' rows alone
``rfc_pair_1100``   SIGNOFF PASS
``rfc_top_1100``    SIGNOFF PASS
``rfc_pair_spare``  SIGNOFF PASS
``rfc_top_spare``   SIGNOFF PASS
``rfc_pair_eco2``   SIGNOFF PASS, 29 checks passed
``rfc_top_eco2``    SIGNOFF PASS, 30 checks passed
=================== =========================================================

The project's own checks of release 1.4, as the run's log gives them, the
equivalence tool's prefix given as "equivalence"::

    lef_pins: PASS 133 pins equal, shape for shape, and the same size
    targets: 5 spares used by an ECO: 1 AND3x1_ASAP7_75t_R, 1 AO21x1_ASAP7_75t_R, 1 AO33x2_ASAP7_75t_R, 1 INVx2_ASAP7_75t_R, 1 SDFHx1_ASAP7_75t_R
    targets: largest distance from a cell to the nearest cluster 14.8 um (input483), at most 15.0 um
    targets: passed
    targets: 14 spares used by an ECO: 5 INVx2_ASAP7_75t_R, 5 NAND2x1_ASAP7_75t_R, 1 AND3x1_ASAP7_75t_R, 1 AO33x2_ASAP7_75t_R, 1 BUFx6f_ASAP7_75t_R, 1 SDFHx1_ASAP7_75t_R
    targets: largest distance from a cell to the nearest cluster 51.5 um (hold4522), at most 55.0 um
    targets: passed
    selftest-spares-eco2: failed as expected, targets: FAIL spare input spare_regs_sdfhx1_0/D is not tied by a tie cell of cluster regs
    selftest-metal-eco: failed as expected, metal eco: list error: _13562_/B is on _02183_ and not on _02184_
    xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)
    xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)
    scan: PASS 6 chains of rfc_pair, longest 354 flops
    scan: PASS 28 chains of rfc_top, longest 354 flops
    slvt: PASS rfc_pair SLVT 9.8% of 12008 cells, limit 35%
    slvt: PASS rfc_top SLVT 15.2% of 7727 cells, limit 35%
    clock: PASS clk 152.7/156.3/164.0 ps skew 11.3 ps, ring_clk 63.3/64.5/65.8 ps skew 2.5 ps
    clock: PASS clk 309.7/316.6/324.0 ps skew 14.3 ps, ring_clk 212.6/214.1/215.2 ps skew 2.6 ps
    flat: PASS func.slow setup 16.9 ps, hold 16.9 ps, across the boundary 109.9 and 63.2 ps
    flat: PASS func.fast setup 120.8 ps, hold 5.9 ps, across the boundary 255.9 and 17.1 ps
    flat: PASS shift.slow setup 245.6 ps, hold 19.7 ps, across the boundary 245.6 and 63.2 ps
    flat: PASS shift.fast setup 528.4 ps, hold 5.9 ps, across the boundary 528.4 and 17.1 ps
    equivalence: rfc_pair equal to its RTL
    eco2_mutants: PASS 18 of 18 mutants caught
    selftest-eco2-mutants: bad input, log in build/eco2_bench/selftest/selftest-eco2-mutants.log
    selftest-eco2-mutants: failed as expected, eco2_mutants: SURVIVED spaced_track in rtl/top/rfc_lane.sv (109 s)
    signoff: release 1.4 PASS

The own checks of releases 1.0 to 1.3 passed in the same run, as in run
release-1.3 (each ``xcheck``, ``scan``, ``slvt``, ``clock`` and ``flat`` line
PASS, the spare rules' self-test and the rules on release 1.3's final
layouts).

What failed on the way
----------------------

- The top's first list took ``DC_HOLD`` from the inverter through the buffer
  to an ``AO21x1`` in each lane, as ``~sample_valid | DC_HOLD``. The ECO
  stage's own timing missed setup at lane 3 by 5.5 ps. The second list takes
  the register's QN through the buffer with no inverter, and forms ``~track``
  with a ``NAND2x1`` from a spare inverter on ``sample_valid``, which also
  feeds the valid of ``dc``. The stage then read +8.7 ps and sign-off +16.9
  ps.
- The first sign-off of both levels failed ``ring`` and ``control``: the
  bench copy still expected release 1.3's registers (design review, DR-56).
- The project's own proof of equivalence ended inconclusive on the top
  (DR-57). Sign-off's ``equiv`` of the top passed.

SLVT share of the top
---------------------

Run release-1.3's record gave the top's SLVT share as 15.2%, against 5.9%
in release 1.2, with the cause not traced. The trace below compares the
stage databases of ``build/g1100`` (release 1.2, final DEF ``ad352f8b``) and
``build/s1100`` (release 1.3, ``5028b014``), counted by
``scripts/slvt_share.py``.

============== ===================== =====================
Stage          release 1.2           release 1.3
============== ===================== =====================
placed         195 of 6,850 (2.8%)   166 of 6,850 (2.4%)
spares         none                  166 of 7,136 (2.3%)
cts            274 of 7,171 (3.8%)   333 of 7,561 (4.4%)
routed         439 of 7,400 (5.9%)   1,176 of 7,686 (15.3%)
6_final        439 of 7,400 (5.9%)   1,176 of 7,727 (15.2%)
============== ===================== =====================

The share is set by the setup repair on global routes in
``flow/top/route.tcl``. Both builds entered it with every path above the
10 ps margin (14.5 ps and 16.8 ps of WNS), and the repair still sized the
whole top for slack against area, with leakage outside its cost. A threshold
swap costs no area, so it took SLVT wherever a path gained. In release 1.3 it
made 884 cells SLVT (779 swaps at the same size, 105 resized as well), every
one with at least 10 ps of slack before, in the lanes' gain products and mean
accumulators, the sample outputs and the error inputs. In release 1.2 the
same step made 264 cells SLVT. The route logs' lines stand in
``tools/README.rst``, section "Setup repair on global routes".

Replays of the stage from each build's ``cts.odb`` reproduced both counts
exactly. Taking out the spares gave 5.5%, but taking out only the band's
clusters, 70 um from the swapped logic, gave 6.1%, as much as taking out the
lanes' clusters (6.2%). The spares therefore do not take sites from critical
logic. The repair's outcome swings with any change of its input, and the
top was somewhat tighter in release 1.3 before any spare went in (tree 11
ps later, 446 cells under 30 ps of slack against 173).

The cause is a flow mistake that both releases carry, so the flow is fixed:
with ``SETUP_REPAIR=failing`` the top's route stage repairs setup only while
the worst slack is under the margin. Releases 1.0 to 1.3 keep the old
default, so that their layouts rebuild bit for bit, and release 1.4 changes no
base layer, so no release of this job uses the fix. A trial of route, ECO and
finish from release 1.3's ``cts.odb`` with the fix ended at 4.3% SLVT (333 of
7,723 cells), 15.8 ps of setup at SS and 9.7 ps of hold at FF in the flow's
own timing, with 0 router violations. It was not signed off.

Sign-off's power check of ``rfc_top_spare`` (test=workload, mode func, TT)
gives the top 0.2724 mW of leakage, of which 257.8 uW is the two capture RAMs
and 14.6 uW the standard cells. The 1,176 SLVT cells leak 12.60 uW. With
OpenROAD's ``report_power`` at TT and default activity on both final DEFs,
setting the repair's SLVT cells back to their threshold from the clock tree
stage saves 1.75 uW in release 1.2 and 7.01 uW in release 1.3. The extra SLVT
of release 1.3 therefore costs about 5.3 to 6.0 uW at TT, 2% of the top's
leakage and under 0.01% of the block's 87.40 mW.

Not checked: the partition's own setup repairs (its route and clock tree
stages) were not traced, the top's repair in its clock tree stage was left as
it is, and release 1.2's leakage at the workload's activity was not measured.
