Spare cells of release 1.3 (spares)
===================================

Release 1.3 lays release 1.2's design out again at both levels with clusters
of spare cells in its base layers (plan document, section "Spare cells").
``make flow-spare`` (``grade/spare1100.mk``) runs the grade's flow in
``build/s1100`` with ``SPARES=1``, which puts a spare stage between the
logic's detailed placement and the clock tree. The RTL, the constraints'
figures, the bench and every other stage are release 1.2's. The figures below
come from run release-1.3, the clean rebuild of the release commit, unless a
row names the working runs.

Spare plan
----------

The spare stage and the spare rules of the floorplan check printed these
figures, and ``make spare-table`` wrote the full tables from the final DEFs
(``doc/tables/1.3``).

================================== ======================= =======================
Figure                             ``rfc_pair``            ``rfc_top``
================================== ======================= =======================
clusters                           14 (9 on the grid)      11 (3 on the strip's
                                                           row, 2 in the band)
cells a cluster, ties included     22                      26
spare and tie cells                308                     286
``AO33x2`` selects                 112                     99 in the strip, 121
share of the level's cells         2.6%                    3.8%
largest distance to a cluster      14.8 um (rule 15 um)    51.5 um (rule 55 um)
widest spread of a cluster         2.2 um (rule 4 um)      2.3 um (rule 5 um)
spare inputs tied                  980                     1,001
spare flops on clock and chains    28                      22
longest scan chain                 354 flops               346 flops
================================== ======================= =======================

ECO 1 was made in the LMS update. On the partition's final layout, 64
``AO33x2`` lie within 15 um of one of the update's 185 registers. The 47th
nearest, which a change of ECO 1's size needs, is 6.5 um away, and the 94th
27.3 um.

Layouts before and after
------------------------

Release 1.2's column comes from run release-1.2, but for the power, which
run release-1.3 measured on release 1.2's layouts with the mended bench of
release 1.2.1. Release 1.3's column comes from run release-1.3. Both sign off
at 909 ps.

=================================== ======================= =======================
Figure                              release 1.2             release 1.3
=================================== ======================= =======================
setup at SS, partition and top      +47.8 ps, +29.0 ps      +43.6 ps, +30.6 ps
hold at FF, partition and top       +6.2 ps, +6.5 ps        +5.9 ps, +7.3 ps
flat timing, setup and hold         +37.5 ps, +6.0 ps       +30.6 ps, +5.9 ps
partition cells                     11,636                  11,700, and 308 spares
top cells                           7,400                   7,441, and 286 spares
partition utilization               55.2%                   55.3%, 56.4% with spares
partition cell area                 1,788.8 um2             1,793.4 um2, 1,835.5 with
                                                            spares
SLVT share, partition and top       10.5%, 5.9%             9.8%, 15.2%
static drop, partition              0.40% (2.8 mV)          0.36% (2.5 mV)
static drop, top, VDD and VSS       0.85%, 0.63%            0.86%, 0.63%
power, partition and whole block    19.31 mW, 86.95 mW      19.38 mW, 87.40 mW
wire length, partition and top      53,806 um, 70,572 um    54,495 um, 71,481 um
=================================== ======================= =======================

The spares leak but never switch, so they add little power. The binding
paths are those of release 1.2 (run record of grade-1100): the filter
products into the partition's adder tree (``u_ref_line.digits_q[219]`` to
``u_fir.partial_q[53]``), 4.2 ps tighter, and the equalizer error bus into
the top (``eq2_error[10]`` to ``u_eq2.pair_error[10]``), 1.6 ps looser. The
top's repair after global routing left 15.3% of its cells SLVT, against 5.9%
in release 1.2, which is far inside the limit of 35%. The cause was not
traced.

Spare trial
-----------

``make spare-trial`` (``flow/pair/spare_trial.tcl``) shows that a spare can be
used by a change of metal alone. Run in the clone of run release-1.3, on a
copy of the partition's final database, it puts ``spare_g01_invx2_0`` and ``spare_g01_invx2_1`` in series
into net ``_04507_`` (``_14744_/Y`` to ``_14745_/B``), 1.1 um from the
cluster's middle, after clearing dont_touch on both and on their tie net. The
router routed the four changed nets again and left every other wire as it
was::

    spare trial: 4 nets to route, _04507_, spare_g01_invx2_0_y, spare_g01_invx2_1_y, spare_g01_low
    spare trial: 0 router violations
    spare trial: 65560 instances before, 65560 after
    spare trial: the router changed the wires of 0 other nets
    spare trial: at _14745_/B, setup slack 423.9 ps (was 447.8), hold slack 98.4 ps (was 89.6)

Sign-off's frozen check against release 1.3's final DEF, with ``ports``,
``logic``, ``placement``, ``base_layers``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline`` kept (``tests/cases/spare_trial.toml``), passed
every item, with 0 cells added, removed, moved or resized and 4 nets routed
again. Routing, slack (+43.6 ps and +5.9 ps, as release 1.3) and equivalence
passed as well. The trial ran only those checks (with ``placement``, which
the die-area goal needs), so its verdict is SIGNOFF PARTIAL. Its views were
not written again, and the top was not timed with it.

Clean rebuild
-------------

Run release-1.3 rebuilt commit afd3799 in a clean clone with an empty HOME:
``make signoff SIGNOFF_ARGS=--release`` with ``make flow-spare`` and ``make
flow-1100`` beside it (1 h 36 min, sign-off 1.6d). Every final DEF equals the
earlier builds': ``824a4768`` and ``f7166ea5`` (release 1.0), ``996d1ab7``
(release 1.1's partition), ``3d040e1f`` and ``ad352f8b`` (release 1.2), and
``d6e9b717`` and ``5028b014`` (release 1.3, as in the working build). The
sign-off verdicts:

=================== =========================================================
Configuration       Verdict in run release-1.3
=================== =========================================================
``rfc_pair``        SIGNOFF PASS
``rfc_top``         SIGNOFF PASS
``rfc_pair_eco1``   SIGNOFF PASS
``rfc_top_eco1``    SIGNOFF FAIL on its three 'tool:' rows alone
``rfc_pair_1100``   SIGNOFF PASS
``rfc_top_1100``    SIGNOFF PASS
``rfc_pair_spare``  SIGNOFF PASS
``rfc_top_spare``   SIGNOFF PASS
=================== =========================================================

The project's own checks, as the run's log gives them, set by set. Each
passed, and each self-test failed on its bad input as it must.

================= =============================== ==========================================
Set               Check                           Result in the log
================= =============================== ==========================================
release 1.0       reset X, RTL and netlists       PASS, no X or Z in 393 samples (both)
                  scan shift                      PASS, 6 chains of rfc_pair and 28 of
                                                  rfc_top, longest 345 flops
                  SLVT share                      PASS, 6.0% of 11,348 and 1.6% of 7,459
                  clock trees                     PASS, skew 8.0 ps and 13.5 ps at ``clk``
                  flat timing                     PASS in func and shift at SS and FF,
                                                  setup 38.4 ps, hold 6.6 ps
                  each check's self-test          PASS, all five failed as expected
release 1.1       the ECO abstract's pins         PASS, 133 pins equal, shape for shape
                  reset X, scan, SLVT, clocks,    PASS, longest chain 346, SLVT 6.0% and
                  flat timing                     1.6%, setup 38.4 ps, hold 6.6 ps
                  self-test of the pin compare    failed as expected
                  frozen-top-eco1                 PASS, the top's DEF equals release 1.0's
                  its self-test                   failed as expected
                  equivalence, ECO netlist        rfc_pair equal to its RTL
release 1.2       the abstract's pins             PASS, 133 pins equal, shape for shape
                  reset X, scan, SLVT, clocks,    PASS, longest chain 345, SLVT 10.5% and
                  flat timing                     5.9%, setup 37.5 ps, hold 6.0 ps
                  equivalence, placed netlist     rfc_pair equal to its RTL
release 1.3       the abstract's pins             PASS, 133 pins equal, shape for shape
                  spare rules' self-test          PASS, five broken copies each failed
                                                  on its rule
                  spare rules, final layouts      PASS, 14.8 um (``input483``) and 51.5 um
                                                  (``hold4522``)
                  reset X, RTL and netlists       PASS, no X or Z in 393 samples (both)
                  scan shift                      PASS, 6 chains of rfc_pair and 28 of
                                                  rfc_top, longest 354 flops
                  SLVT share                      PASS, 9.8% of 12,008 and 15.2% of 7,727
                  clock trees                     PASS, skew 11.3 ps and 14.3 ps at ``clk``
                  flat timing                     PASS in func and shift at SS and FF,
                                                  setup 30.6 ps, hold 5.9 ps, across the
                                                  boundary 109.9 and 17.1 ps
================= =============================== ==========================================

The lock check was not applicable in the clone, which has no lock beside it.
In the working checkout it passed for ``rfc_pair_spare`` and
``rfc_top_spare``.

What failed on the way
----------------------

- The first spare stage laid cells on top of each other, because a nested
  ``dict lappend`` never recorded the sites that it had taken. The stage's
  own ``check_placement`` stopped it.
- The top's rows are split around the capture RAMs, and the stage kept one
  row per height, so cells landed where no row was. Rows are now kept by name.
- The top's first distance rule of 50 um failed at 50.9 um, for a port buffer
  at the strip's west corner. The rule is 55 um, from the tiles' half
  diagonal of 48.9 um and the band.
- The independent review of the first layouts found the top's clusters split
  and piled under the capture RAMs, the strip short of the selects that two
  changes take, and the LMS update served by one cluster (design review,
  DR-38 to DR-51). Anchoring, a cluster per lane and per update register
  group, and the spread rule followed, and both levels were laid out again.
- On that layout the top signed off with +0.5 ps of hold, on the path from
  ``scan_in[1]`` to the first flop of its chain in mode ``func``. The top's
  timing ECO stage now repairs hold below the tree's margin of 5 ps, and
  the top closed at +7.3 ps.
- The first sign-off run of each new configuration failed its record check
  alone, since ``runs/signoff.csv`` had no rows for it yet. The rows were
  written from that run's report with ``scripts/record_signoff.py``.

Not checked
-----------

No metal-only change was made at the top, and no trial changed a function,
so the steps that the plan gives for a partition change (new views, the
top's sign-off on them, flat timing) were not run. The spare flops of the
band clusters serve no register of the logic nearby, and cost a clock leaf
and a long chain stub each (DR-43).
