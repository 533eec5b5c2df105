Titicaca-RFC releases
=====================

Each release below names its commit and the clean rebuild that its figures
come from. The README gives the targets and results of releases 1.0 and 1.6
side by side, and the sections "Figures of release 1.5", "Figures of release
1.4" and "Figures of releases 1.1 to 1.3" below those of the releases between
them.

Release 1.0
-----------

Release 1.0 is signed off at both levels. From a clean checkout of commit
4b326a4, ``make signoff SIGNOFF_ARGS=--release`` (run release-1) rebuilt both
levels to GDS and gave:

- ``rfc_pair``: SIGNOFF PASS with the release bars.
- ``rfc_top``: SIGNOFF PASS with the release bars.
- The project's own checks: reset X, scan shift through all 28 chains, SLVT
  share, clock trees, flat timing in both modes at SS and FF, and each check's
  self-test, all passing.

A second clean rebuild at commit f48cf3a (run release-1r) gave the same
layouts, verdicts and figures.

The hand-off views are built by ``make handoff`` from the final databases of
both levels (integration notes, section "Hand-off views"): the GDS of
``rfc_pair`` and of ``rfc_top`` with the partitions merged, the partition's
LEF and its Liberty views at the slow, typical and fast corners, the final
netlists, SPEF at each corner, one resolved SDC per level and mode, and the
pin orders of both levels under ``doc/tables``.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- Both levels' whole sign-off passes from one clean rebuild, with the locked
  limits and their die-area goals, and nothing stands in ``signoff/pending``.
  The locked limits changed in this release. Both levels gained a goal on the
  die area of the outline at RTL freeze (4,024 and 31,932 um2), the regfiles
  count their own Liberty power with nothing added (the capture RAMs keep
  their added 3 mW), and the drop is judged at the typical supply of 0.7 V,
  so the budgets are 4.2 mV in the partition and 9.8 mV in the top. The plan
  gives the split.
- The top's static drop, open before, is closed by a new grid over the
  partitions (record of run top-grid-2): M6 every 2.765 um with a supply pair
  on the partitions' mid-height, M7 every 5.4 um, M8 and M9 straps at 2.0 um
  every 6 um, and the bumps fed along each strap under the pad.
- The flow's merged mode times ``scan_en`` and ``test_mode`` as a shift cycle,
  so the flow's slack is that of real paths (+30.7 ps after routing in
  top-grid-2, against -87.3 ps before).
- Cases 2 to 5 of the second review have directed runs (``reset_phase``,
  ``slots``, ``converge``), DR-18 to DR-21. No RTL change was needed. The
  interface document now states the polarity of ``eqP_error`` and counts a
  ring access as answered from the node's synchronized acknowledge.
- The mutant survivors got better tests where the ports can reach them
  (two more caught in the partition). The rest are argued in the record of
  the bench cases and entered as DR-22 to DR-24 where the logic guards a case
  that cannot arise.
- The hand-off views, pin orders, port budgets, bus plan and integration
  notes are generated from the release run (above).

Release 1.1
-----------

Release 1.1 adds the partition register ``CONTROL`` at address 0x0004 (reset
0). Its bit ``ERROR_INVERT`` makes the update use the negated sign of the
slicer error, so that the partition adapts with an equalizer that returns
``a(t) - y(t)`` (interface document, "Adaptation"). Ports, pins, clocks,
macros and latencies are unchanged.

The change is ECO 1 on release 1.0's databases. ``eco/`` holds the RTL and
testbench patches and their make rules. ``make`` patches a copy of the
sources, synthesizes the patched partition, copies the changed registers'
cones into release 1.0's final partition database, places the 66 new cells
with every other cell locked and routes the 187 changed nets again (run
record of eco1). The top's netlist and layout are release 1.0's, and its GDS
is merged with the ECO partition. The frozen design's RTL and scripts are
unchanged, so ``make`` still rebuilds release 1.0 as before.

Release 1.1 is commit a47a1bd. From a clean checkout of it, ``make signoff
SIGNOFF_ARGS=--release`` (run release-1.1, 87 minutes, record of eco1)
rebuilt release 1.0 bit for bit and then ECO 1, and gave:

- ``rfc_pair`` and ``rfc_top``: SIGNOFF PASS with the release bars, from
  databases equal byte for byte to those of release-1.
- ``rfc_pair_eco1``: SIGNOFF PASS with the release bars, the frozen check and
  the ECO's goals included.
- ``rfc_top_eco1``: SIGNOFF FAIL with the release bars. Its 29 other checks
  pass. The frozen check stops because the top's final DEF equals its start,
  and the two goals that need that check's figures are not measured. All
  three stand as 'tool:' rows in ``signoff/pending``, and ``make
  frozen-top-eco1`` shows the two DEFs equal byte for byte.
- The project's own checks on the patched RTL and the ECO netlists (reset X,
  scan shift through all 28 chains, SLVT share, clock trees, flat timing in
  both modes at SS and FF), the comparison of the ECO abstract's pins with
  release 1.0's, and the equivalence proof of the ECO netlist against the
  patched RTL: all passing.

The sign-off command cannot judge the frozen check and its two goals for a
top whose layout is unchanged, so the top of release 1.1 is not signed off.

========================== ================= ==================================
Frozen figure              ``rfc_pair_eco1`` ``rfc_top_eco1``
========================== ================= ==================================
cells added                66 (goal 100)     none; the top's DEF is release
                                             1.0's, byte for byte
cells removed              55                none
cells moved or resized     0                 none
nets routed again          243 (goal 300)    none
========================== ================= ==================================

``make handoff RELEASE=1.1`` builds the views of release 1.1 into
``build/handoff_1.1`` (integration notes, section "Release 1.1");
``make handoff`` alone still builds those of release 1.0.

.. image:: images/rfc_pair_eco1.png
   :width: 250

The ECO partition, with the added cells highlighted.

Closed and open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Closed: ``CONTROL.ERROR_INVERT`` is specified, reviewed (DR-25 to DR-31,
  each a fault of the interface document, corrected) and covered by the runs
  ``control`` and ``converge_inverted``. The ECO partition passes its whole
  sign-off, its frozen check with the ECO's own goals, sign-off's
  equivalence with the resynthesized patched RTL, and the project's
  equivalence proof of the same netlist against the patched RTL. The
  project's own checks pass on the patched RTL and the ECO netlists, and the
  ECO abstract keeps release 1.0's pins.
- Open, with a 'tool:' row in ``signoff/pending``: sign-off's frozen check of
  the top stops with "frozen.start is the final layout itself", because the
  top's final DEF of release 1.1 is release 1.0's, as the ECO intends, and
  the two goals of the top (cells added, nets routed again) come from that
  check. ``make frozen-top-eco1``, a byte comparison of the two DEFs with its
  own self-test, stands in. The top of release 1.1 is therefore not signed off.
  Sign-off 1.6d, run again on the frozen check and the goals alone on
  2026-12-22, stopped with the same message.
- Not reached: the refused outcome of DR-26 occurs only on a broken RTL copy,
  because at the specified clock rates the handshake always returns to idle
  before the next frame's byte 7. The ECO's cut points wider than 22 inputs
  rest on random patterns; the equivalence checks decide, and pass.

Open in releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each is an estimate or a limit that the release states.

- The regfiles and capture RAMs have typical Liberty views only, so timing
  through them at SS and FF, and their power, are estimates. The regfiles'
  own views draw about 5.4 mW each, above the 2 mW that the specification
  assumes, so the drop is judged on the conservative side.
- Mutants: the partition's draw keeps one survivor of 30 and two of 20
  control mutants, the top's two of 20 control mutants. The record of the
  bench cases argues each. Four change logic that no sequence at the ports
  reaches at the specified clock rates. The fifth (92, the coefficient
  regfile's read enable of ``u_pair2`` stuck at 1) adds reads whose data
  nothing uses, so it changes only power, which no port shows, and no test
  catches it. Both levels meet the mutant bars.
- The parasitics of every corner come from the kit's one extraction model.

Release 1.2
-----------

Release 1.2 is the 1.1 GHz grade of release 1.1: the same function,
registers, latencies, outline, pins and macros, with ``clk`` at 909 ps. Both
levels are laid out anew from release 1.1's patched sources through the same
stages as release 1.0, and release 1.0's final DEFs stay as they were
(``grade/grade1100.mk``, run record of grade-1100). No RTL, flow setting or
cell choice had to change. The constraint files take the period from
``CORE_PERIOD_PS``, the partition's floorplan takes release 1.0's outline,
and the scan ports keep their 450 ps outside shift.

Release 1.2 is commit 58bb13d. Run release-1.2 rebuilt it in a clean clone
with an empty HOME, with sign-off 1.6d: ``make signoff SIGNOFF_ARGS=--release``
(all three releases) and, beside it in the same clone, ``make flow-1100``,
which built the grade's layouts while the first built releases 1.0 and 1.1.
Both together took 1 h 56 min. The final DEFs came out bit for bit as before
(SHA-256 prefixes): release 1.0 ``824a4768`` and ``f7166ea5``, release 1.1's
partition ``996d1ab7`` with release 1.0's top, and release 1.2 ``3d040e1f``
and ``ad352f8b``. In the same clone, ``make handoff RELEASE=1.2``,
``handoff-check-1100``, ``buses-1100`` and ``picture-1100`` then wrote the
tables under ``doc/tables/1.2`` and both pictures byte for byte as committed.
The run gave:

- ``rfc_pair``, ``rfc_top`` and ``rfc_pair_eco1``: SIGNOFF PASS, as in run
  release-1.1. ``rfc_top_eco1``: SIGNOFF FAIL on its three 'tool:' rows,
  which were tried again with sign-off 1.6d and stop with the same message
  ("frozen.start is the final layout itself"); ``make frozen-top-eco1``
  still stands in.
- ``rfc_pair_1100`` and ``rfc_top_1100``: SIGNOFF FAIL with the release bars.
  Every layout, timing and logic check passes, and so do the frozen check
  against release 1.0's final DEFs and the goals, ``period_ns`` among them.
  Setup is +47.8 ps in the partition and +29.0 ps in the top, hold +6.2 and
  +6.5 ps. The bench fails its ``core_reset`` and ``control`` runs at 909 ps
  on the bench itself, so the gate-level runs of those two fail, coverage and
  mutants cannot run, and the top's levels check follows the partition. All
  of these stand in ``signoff/pending``.
- The project's own checks on the grade's netlists and layouts: reset X, scan
  shift through all 28 chains (345 flops at most), SLVT share (10.5% and
  5.9%), clock trees, flat timing in both modes at SS and FF (setup +37.5 ps,
  hold +6.0 ps), the abstract's pins against release 1.0's, the equivalence
  proof of the placed partition against the patched RTL, and the bench's
  ``core_reset`` run in the project's simulator at 909 ps: all passing.

The bench is locked, so it stays as it is. In ``core_reset`` it passes the
model a reset time that sign-off's simulator cuts to whole ns, and the model
then expects a valid sample one edge after the reset has cleared it. In
``control`` the frame behind a ``DELAY`` write of 128 arrives after the
refill hold, which is 142 ``clk`` cycles and ends about 13 ns sooner at 909
ps, and the bench's own guards stop the case. In both runs the design's
outputs are those of the interface document.

``make handoff RELEASE=1.2`` builds the grade's views into
``build/g1100/handoff`` (integration notes, section "Release 1.2"), and the
grade's pin orders, port budgets, clock, scan and bus tables stand under
``doc/tables/1.2``.

.. image:: images/rfc_top_1100.png
   :width: 500

The grade's top, with its four partitions, as run grade-1100 routed it.

The items open in releases 1.0 and 1.1 stay open in release 1.2. The
grade's coverage and mutants were not measured, because the bench's
``core_reset`` run fails at 909 ps; its RTL is release 1.1's, whose figures
come from run release-1.1.

Release 1.2.1
-------------

Release 1.2.1 is commit ec8fd47. It keeps release 1.2's layouts and mends
the bench, which failed ``core_reset`` and ``control`` at 909 ps: it hands
the model exact instants, runs the clock at the configured period in whole
ps, and places the refill-hold frames and the reset from the model's timing
(run record of bench-period; design review, DR-32 to DR-37). From a clean
checkout, ``make signoff SIGNOFF_ARGS=--release`` (run release-1.2.1) gave
SIGNOFF PASS for ``rfc_pair``, ``rfc_top``, ``rfc_pair_eco1``,
``rfc_pair_1100`` and ``rfc_top_1100``, and SIGNOFF FAIL for ``rfc_top_eco1``
on its three 'tool:' rows alone. Every final DEF rebuilt bit for bit. At 909
ps the bench, both netlists from all four starts, coverage (100 % of lines,
99.4 % of branches) and mutants (29 of 30, 18 of 20) pass in the partition.

Release 1.3
-----------

Release 1.3 is release 1.2's design laid out again at both levels with
clusters of spare cells in its base layers, so that a later fix can be made
in metal alone (plan document, section "Spare cells"; run record of spares).
Its function, registers, latencies, outline, pins, period and bench are
release 1.2.1's. ``make flow-spare`` runs the grade's flow in ``build/s1100``
with a spare stage between the logic's detailed placement and the clock tree.
The partition holds 308 spare and tie cells in 14 clusters, the top 286 in
11. The configurations ``rfc_pair_spare`` and ``rfc_top_spare`` take the
grade's limits and constraints at 909 ps and compare the ports, pins, pin
order and outline with release 1.0's final DEFs, as the grade's do. Sign-off
needs no exception for the spares.

Release 1.3 is commit afd3799. Run release-1.3 rebuilt it in a clean clone
with an empty HOME, with sign-off 1.6d: ``make signoff SIGNOFF_ARGS=--release``
(all four releases) and, beside it in the same clone, ``make flow-spare`` and
``make flow-1100``, which built the layouts of releases 1.3 and 1.2 while the
first built releases 1.0 and 1.1. Both together took 1 h 36 min. The final
DEFs came out bit for bit (SHA-256 prefixes): release 1.0 ``824a4768`` and
``f7166ea5``, release 1.1's partition ``996d1ab7`` with release 1.0's top,
release 1.2 ``3d040e1f`` and ``ad352f8b``, and release 1.3 ``d6e9b717`` and
``5028b014``, as in the working build. The run gave:

- ``rfc_pair``, ``rfc_top``, ``rfc_pair_eco1``, ``rfc_pair_1100`` and
  ``rfc_top_1100``: SIGNOFF PASS, as in run release-1.2.1.
- ``rfc_top_eco1``: SIGNOFF FAIL on its three 'tool:' rows alone, tried again
  in this run with the same message ("frozen.start is the final layout
  itself"). ``make frozen-top-eco1`` still stands in and passes.
- ``rfc_pair_spare`` and ``rfc_top_spare``: SIGNOFF PASS with the release
  bars. Setup is +43.6 ps in the partition and +30.6 ps in the top, hold +5.9
  and +7.3 ps, and the frozen check finds ports, pins, pin order and outline
  equal to release 1.0's.
- The project's own checks on every set, each passing, with the spare rules'
  self-test and the rules on both final layouts for release 1.3. The run
  record of spares lists each result as the run's log gives it.

The lock check was not applicable in the clone, which has no lock beside it.
In the working checkout it passed for both new configurations.

``make handoff RELEASE=1.3`` builds the views of release 1.3 into
``build/s1100/handoff``, with its pin orders, port budgets and view tables
under ``doc/tables/1.3``.

.. image:: images/rfc_pair_spare.png
   :width: 250

The partition of release 1.3 with its spare clusters marked, the grid's in
yellow and the blocks' in cyan.

Closed and open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Closed: both levels with spares sign off with the release bars at 909 ps,
  with 308 and 286 spare and tie cells. The spare rules hold on the spare
  stage and on both final layouts, and fail on five broken copies. Every
  earlier release keeps its verdict and its final DEFs. The review's findings
  on clusters, sizing, reach and the keep list are fixed in the plan and the
  spare stage (DR-39 to DR-42, DR-45, DR-47, DR-49 to DR-51), and the trial
  puts two spares into a net by metal alone, which sign-off's frozen check
  accepts with the base layers kept.
- Open: no stage yet makes a change of function in metal alone (DR-38), and
  the steps that a partition change needs (new views and the top's sign-off
  on them) are untried (DR-46). A hold or slew miss of such a change can be
  mended only with spares used as buffers (DR-44). Each level has one spare
  register on ``ring_clk`` (DR-48), and the band clusters' flops lie far from
  every register (DR-43).
- The items open in releases 1.0 to 1.2 stay open.

Release 1.4
-----------

Release 1.4 adds ``CONTROL.ADAPT_HOLD`` to each partition and
``DC_SHIFT.DC_HOLD`` to the top (interface document, "Adaptation" and
"Reference conditioning"). It is ECO 2, made on release 1.3's routed
databases from spare cells and metal alone (plan document, section "ECO 2";
run records of eco2 and eco2-bench). ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch`` apply after ECO 1's patches to a copy of the sources,
and the RTL, the limits and the bench of the repository stay as they were.
The change lists ``eco/eco2_pair.tcl`` and ``eco/eco2_top.tcl`` use 5 spares
in the partition and 14 in the top, and ``flow/common/metal_eco.tcl`` applies
them with an incremental route. No cell is added, removed, moved or resized
at either level. The configurations ``rfc_pair_eco2`` and ``rfc_top_eco2``
take the grade's limits and constraints at 909 ps, the resynthesized patched
RTL as the reference of the logic checks, and a frozen check against release
1.3's final DEFs that keeps ports, placement, base layers, clock tree, pins,
pin order and outline. The top names the ECO partition's new abstract, views,
GDS and report.

Release 1.4 is commit 4dae989. Run release-1.4 rebuilt it in a clean clone
with an empty HOME, with sign-off 1.6d: ``make signoff SIGNOFF_ARGS=--release``
(all five releases) and, beside it in the same clone, ``make flow-spare`` and
``make flow-1100``, after the patched copies of the sources had been made
once. Together the makes took 2 h 42 min. The final DEFs came out bit for bit (SHA-256 prefixes): release 1.0
``824a4768`` and ``f7166ea5``, release 1.1's partition ``996d1ab7`` with
release 1.0's top, release 1.2 ``3d040e1f`` and ``ad352f8b``, release 1.3
``d6e9b717`` and ``5028b014``, and release 1.4 ``39ee2421`` and
``177ee1e9``, as in the working build. The run gave:

- ``rfc_pair``, ``rfc_top``, ``rfc_pair_eco1``, ``rfc_pair_1100``,
  ``rfc_top_1100``, ``rfc_pair_spare`` and ``rfc_top_spare``: SIGNOFF PASS,
  as in run release-1.3.
- ``rfc_top_eco1``: SIGNOFF FAIL on its three 'tool:' rows alone, tried again
  in this run with the same message ("frozen.start is the final layout
  itself"). ``make frozen-top-eco1`` still stands in and passes.
- ``rfc_pair_eco2`` and ``rfc_top_eco2``: SIGNOFF PASS with the release bars.
  Setup is +43.6 ps in the partition and +16.9 ps in the top, hold +5.9 and
  +7.3 ps. The frozen check keeps ports, placement, base layers, clock tree,
  pins, pin order and outline against release 1.3, with 0 cells added,
  removed, moved or resized and 17 and 40 nets routed again.
- The project's own checks on every set, each passing. For release 1.4 they
  are the spare rules on both ECO layouts with the used spares counted, the
  rules' and the ECO stage's self-tests, reset X, scan shift through every
  chain, SLVT share, clock trees, flat timing across both levels (setup +16.9
  ps, hold +5.9 ps), the ECO abstract's pins against release 1.0's, the
  project's proof of the ECO partition against the patched RTL, and the
  mutants of the new lines. The run record of eco2 lists each result as the
  run's log gives it.

The lock check was not applicable in the clone, which has no lock beside it.
In the working checkout it passed for both new configurations.

``make handoff RELEASE=1.4`` builds the views of both ECO layouts into
``build/eco2/handoff``, with the tables of views and pin orders under
``doc/tables/1.4``.

.. image:: images/rfc_pair_eco2.png
   :width: 250

The partition of release 1.4 with its spare clusters marked, and the spares
that ECO 2 used and the nets that it routed again in red.

Closed and open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Closed: both bits are specified, built from spares in metal alone and
  signed off with the release bars at 909 ps, with 0 cells added, removed,
  moved or resized and 17 and 40 nets routed again. The ECO stage checks
  every object of its list before it changes anything, and stops on a list
  that names a wrong net. The spare rules hold on both ECO layouts with the
  used spares counted. The bench's three new cases pass on the RTL and on
  both netlists, and catch all 18 mutants of the new lines. The review of the
  change (DR-52 to DR-58) found no fault in the function or the timing, and
  its document rows are fixed. The design review's DR-38 and DR-46 are
  answered: a change of function in metal alone was made at both levels, and
  the partition's new views carried the top's sign-off and flat timing.
- Closed: the top's SLVT share of release 1.3 is traced to the setup repair
  on global routes, a flow mistake, which ``SETUP_REPAIR=failing`` mends for
  new layouts (run record of eco2). It costs about 6 uW of leakage at TT.
- Open: the bench does not check the edge at which a ``DC_HOLD`` write takes
  effect under moving samples, a ``DC_SHIFT`` and ``DC_HOLD`` write under
  valid samples, or a write that changes both ``CONTROL`` bits under valid
  errors (run record of eco2-bench). The project's own equivalence proof
  covers the partition only (DR-57). The top's worst setup path is now the
  new ``DC_HOLD`` path, at +16.9 ps.
- The items open in releases 1.0 to 1.3 stay open, but for DR-38 and DR-46.

Release 1.5
-----------

Release 1.5 lays release 1.4's function out anew at the grade's period of
909 ps, with ECO 1 and ECO 2 synthesized from RTL and 18 clock gates in each
partition for power (plan document, section "Power"; run record of lp).
``lowpower/gated_clocks.patch`` applies after ECO 2's patches to a copy of
the sources: a gate on each regfile clock pin, opened by that port's own
enable, one for each word of the coefficient copies, and one each for the
reference line's held half and read word, each an ``rfc_clock_gate`` with its
test enable on ``scan_en``. Nothing that a user sees changes. Both levels are
laid out again with the spare clusters of release 1.3 in ``build/lp``, with
the flow settings that the plan lists. The configurations ``rfc_pair_lp``
and ``rfc_top_lp`` keep release 1.0's outline and pins (frozen check of
ports, pins, pin order and outline) and add goals of 18.2 and 82.1 mW at the
workload, 6% under release 1.4.

Release 1.5 is commit 184fb5c. Run release-1.5 rebuilt it in a clean clone
with an empty HOME, with sign-off 1.6d: ``make signoff SIGNOFF_ARGS=--release``
(all six releases) and, beside it in the same clone, ``make flow-spare``,
``make flow-1100`` and ``make flow-lp``, after the patched copies of the
sources had been made once. Together the makes took 3 h 10 min, and ``make
signoff`` ended with release 1.1's known failure alone (exit status 2, every
other release PASS). A first start at commit 47af7d7 was stopped
during release 1.1, because the power table's self-test failed there on its
own scratch links, and the run was started again from the mended commit. The
final DEFs came out bit for bit (SHA-256 prefixes): release 1.0 ``824a4768``
and ``f7166ea5``, release 1.1's partition ``996d1ab7`` with release 1.0's top,
release 1.2 ``3d040e1f`` and ``ad352f8b``, release 1.3 ``d6e9b717`` and
``5028b014``, release 1.4 ``39ee2421`` and ``177ee1e9``, and release 1.5
``3e9b3dc8`` and ``7048e9ef``, as in the working build. The run gave:

- ``rfc_pair``, ``rfc_top``, ``rfc_pair_eco1``, ``rfc_pair_1100``,
  ``rfc_top_1100``, ``rfc_pair_spare``, ``rfc_top_spare``, ``rfc_pair_eco2``
  and ``rfc_top_eco2``: SIGNOFF PASS, as in run release-1.4.
- ``rfc_top_eco1``: SIGNOFF FAIL on its three 'tool:' rows alone, with the
  same message as before. ``make frozen-top-eco1`` still stands in and passes.
- ``rfc_pair_lp`` and ``rfc_top_lp``: SIGNOFF PASS with the release bars,
  29 and 30 checks. Power at the workload is 14.447 and 67.741 mW, setup
  +39.2 and +6.4 ps, hold +5.6 and +9.3 ps.
- The project's own checks on every set, each passing. The run record of lp
  quotes those of release 1.5 from the run's log.

``make handoff RELEASE=1.5`` builds the views of both levels into
``build/lp/handoff``, with the tables of views, pin orders, spares and power
under ``doc/tables/1.5``.

.. image:: images/rfc_pair_lp.png
   :width: 250

The partition of release 1.5 with its spare clusters marked. The band along
the north edge holds the ring block alone.

Closed and open in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Closed: both levels laid out anew with the clock gates at 909 ps and signed
  off with the release bars. The partition draws 14.447 mW and the top
  67.741 mW at the workload (estimates, typical-only regfile views), 25.4%
  and 22.5% under release 1.4 and under the goals of 18.2 and 82.1 mW, at
  the first attempt. The regfiles' gated clock pins save 4.688 mW a
  partition, the copies' gates 0.276 mW and the reference line's 0.090 mW.
  The top's SLVT share fell from 15.2 to 3.2%.
- Closed: the lockstep check finds release 1.5's partition equal to release
  1.4's at every port and edge outside scan shift, and the read-use check
  finds no use of regfile data without a read edge before it. The review of
  the gates (DR-59 to DR-72) found no fault of the function. Its one fault,
  the regfile gates' slew on the first layout, was mended before sign-off,
  and its document findings are fixed.
- Open: the bench does not raise ``scan_en``, nor reach DR-16's case, a
  ``COEF_i`` access in the refill hold or a fetched ``COEF_i`` write under
  ``ADAPT_HOLD`` (DR-61, DR-62, DR-66). Six mutants of the gates are
  equivalent in function (DR-64). The partition has 368 hold buffers against
  109, its SLVT share rose from 9.8 to 13.4%, and the top's setup slack is
  +6.4 ps.
- The items open in releases 1.0 to 1.4 stay open.

Release 1.5.1
-------------

Release 1.5.1 keeps every layout of releases 1.0 to 1.5 and closes gaps of
their verification (run record of verify). No RTL, patch of the design,
constraint or flow setting changed.

- The bench reaches the cases that it did not: a scan shift and capture in
  mid-traffic with the return to use through both resets, which the
  interface document now states under "After scan" (DR-61); DR-16's fall of
  the step to 0 at its exact edge with DR-17's stale increment (DR-62); a
  ``COEF_i`` access in the refill hold and a fetched ``COEF_i`` write under
  ``ADAPT_HOLD`` (DR-66); and the open points of ECO 2's bench, the edges of
  effect of ``DC_HOLD`` and ``ADAPT_HOLD`` under valid traffic and the writes
  that change two fields at once. Each case prints its count line, and each
  but the scan capture and the closed loop's ``ADAPT_HOLD`` kills a mutant
  that the older bench passes.
- The read-use assertions of DR-63 stand among the design's files of
  ``rfc_pair_lp`` and ``rfc_top_lp``, so sign-off's bench, gate-level runs
  and mutants run them, and the late read word is a fault of the partition's
  configuration. The 'tool:' row of release 1.5 is gone.
- The project's own proof of the top's final netlist against its RTL
  concludes on releases 1.4 and 1.5, and fails on a netlist with one gate
  changed (DR-57).
- The six mutant survivors of release 1.5 are compared with the original RTL
  by proofs that conclude: three with ``scan_en`` or ``test_mode`` held at 0,
  three at the specified clock ratio. All six remain survivors.
- Run verify-rebuild rebuilt every final DEF bit for bit on the build machine.

Release 1.5.1 is commit c9a4415. Run release-1.5.1 made ``make signoff
SIGNOFF_ARGS=--release`` over all twelve configurations with the new bench,
from clean clones of that commit with an empty HOME and sign-off 1.6d: the
first clone ran releases 1.0 to 1.4 with ``make flow-spare``, ``make
flow-1100`` and ``make flow-lp`` beside it, and a second clone ran release
1.4's mutants and ``make signoff RELEASES=1.5``, since one clone would not
have ended within the session (run record of verify). Verdicts:

- ``rfc_pair_lp`` and ``rfc_top_lp``: SIGNOFF PASS at the release bars, with
  release 1.5's figures (14.447 and 67.741 mW, setup +39.2 and +6.4 ps, the
  same coverage, mutant scores and survivors), and every project check of
  release 1.5 passing: the top's own proof (equal, 32 s, and its self-test),
  lockstep, read use (1,854,324 uses, no violation), the survivor proofs (8
  runs) and their self-tests (12 runs).
- Releases 1.0, 1.2, 1.3 and 1.4: SIGNOFF PASS at both levels, as in run
  release-1.5, with the top's own proof of release 1.4 (equal, 39 s) and
  ECO 2's mutants (26 of 26 caught, and the self-test's spaced mutant
  surviving as it must).
- Release 1.1: ``rfc_pair_eco1`` SIGNOFF PASS; ``rfc_top_eco1`` fails on its
  three 'tool:' rows alone, for which ``make frozen-top-eco1`` stands in.

No new case failed on any release, so ``signoff/pending`` holds the same
three rows. Every final DEF came out bit for bit. Found in the run and left
open: release 1.0's top depends on whether the partition's fast view exists
when the top is placed (README, "What is closed and what is open"); the
stamp of a patched copy was shared by flows side by side, which commit
f9ac940, after the release, gives a file of its own per make, with no stamp's
content changed.

Release 1.6
-----------

Release 1.6 mends the top's step schedule (DR-80; run record of
step_schedule). The schedule now compares its cycle count with
``STEP_PERIOD_P`` by ``>=`` (``fixes/step_period_rtl.patch`` after the patches
of release 1.5), so a period written below the count moves the step at once.
The integration notes (section "Release 1.6") say which earlier releases
hold the step instead and what software must do on them, and the interface
document states how a running schedule takes writes of ``STEP_FINAL_P`` and
``STEP_PERIOD_P``. The bench's new case ``step_writes``
(``fixes/step_period_tb.patch``) checks such writes to the edge, and fails on
release 1.5's RTL.

The partition's RTL is release 1.5's, and its layout came out byte for byte
(``3e9b3dc8``). The top was laid out anew with the settings of release 1.5
(``eb14fde5``) and keeps release 1.0's outline and pins. The configurations
``rfc_pair_lp`` and ``rfc_top_lp`` and the build folder ``build/lp`` now
carry release 1.6, as they carry release 1.5 at commit 36521d1. The build now
carries releases 1.0 and 1.6 alone. Releases 1.1 to 1.5.1 are built and
signed off at commit 36521d1, whose makefiles include ECO 1's stage, ECO 2's
metal-only change, the spare trial and the flows of releases 1.2 to 1.4.

Release 1.6 is commit f23021f. Run release-1.6 rebuilt it in a clean clone
with an empty HOME and sign-off 1.6d, with ``make signoff
SIGNOFF_ARGS=--release``, and gave:

- ``rfc_pair_lp`` and ``rfc_top_lp``: SIGNOFF PASS with the release bars, 30
  checks each. Power at the workload is 14.447 and 67.900 mW, setup +39.2
  and +15.4 ps, hold +5.6 and +7.5 ps.
- The project's own checks, each passing: reset X, scan shift, SLVT share,
  clock trees, flat timing in both modes at SS and FF, the spare rules, each
  check's self-test, the abstract's pins, equivalence of the partition and
  of the top, lockstep, read use and the survivor proofs. The run record of
  step_schedule quotes them.
- The final DEFs ``3e9b3dc8`` and ``eb14fde5``, and release 1.0's
  ``824a4768`` and ``f7166ea5`` as the frozen start.

``make handoff RELEASE=1.6`` builds the views of both levels into
``build/lp/handoff``, with the tables of views, pin orders, spares and power
under ``doc/tables/1.6``.

Closed and open in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Closed: the step schedule's stall of DR-80, with a bench case that checks
  writes of a running schedule's registers to the edge, and the seven gaps of
  the interface document that a reader of the ports had to guess. The top's
  placement now stops where the partition's views are missing, so release
  1.0's top always comes out as ``f7166ea5``.
- Open: the top's SLVT share rose from 3.2% to 14.4% through the setup
  repair on global routes (run record of step_schedule), within the limit of
  35%. The new survivor 3 is proved equal to the RTL under a core reset of
  two edges or more, and remains a survivor, as do the six of release 1.5.
- The items open in releases 1.0 to 1.5.1 stay open.

Figures of release 1.5
----------------------

The column comes from run release-1.5 and the whole sign-off of each level on
it, the partition's figure first where the levels differ. Run release-1.5.1
rebuilt the same layouts and read the same figures. It stood in the README
until release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 25 25 38 12

   * - Target
     - Limit
     - Release 1.5, partition and top
     - Met
   * - run
     -
     - release-1.5
     -
   * - setup at SS, 0.63 V, 100 C
     - 1.0 GHz (1.1 GHz in release 1.5), 0 ps or better
     - +39.2 ps, +6.4 ps at 909 ps
     - yes
   * - hold at FF
     - 0 ps or better
     - +5.6 ps, +9.3 ps
     - yes
   * - flat timing across both levels, func and shift at SS and FF
     - 0 ps or better
     - setup +13.3, hold +5.6 ps; across the boundary +66.0, +15.2 ps
     - yes
   * - sample latency
     - at most 18 cycles
     - 11 on the RTL and both netlists
     - yes
   * - error latency
     - at most 7 cycles
     - 3 on the RTL and both netlists
     - yes
   * - throughput
     - 1 sample per pair a cycle
     - 1.000 on the RTL and both netlists
     - yes
   * - closed-loop convergence (``converge`` run)
     - residual mean square at most 150 within 5,120 samples
     - 55.8 after 2,816 samples on the RTL; ``converge``,
       ``converge_inverted`` and ``adapt_hold`` pass on both netlists
     - yes
   * - static IR drop per rail at 0.7 V
     - 0.6% partition, 1.4% top
     - 0.18% (1.3 mV); 0.64% VDD (4.5 mV), 0.47% VSS (3.3 mV)
     - yes
   * - die area (outline at RTL freeze)
     - 4,024 and 31,932 um2
     - the outlines of release 1.0 (frozen check)
     - yes
   * - placed cells and SRAM macros
     - about 115,000 cells and 10 macros (estimate)
     - without spares 11,217 cells each, 7,414 in the top, 52,282 in the
       block; with them 11,525, 7,700 and 53,800
     - see below
   * - partition utilization
     - 54%
     - 54.7% without spares, 55.8% with them (53.2% at placement)
     - yes
   * - channels between partitions
     - at most 12 um
     - 4.428 um
     - yes
   * - SLVT share per level
     - at most 35%
     - 13.4%, 3.2%
     - yes
   * - scan chain length
     - at most 500 flops
     - 357, spare flops included
     - yes
   * - spare cells (plan document, section "Spare cells")
     -
     - 308 in 14 clusters, 2.7% of the partition's cells; 286 in 11
       clusters, 3.9% of the top's; every cell within 14.7 um and 50.9 um of
       a cluster, where the plan allows 15 and 55 um
     -
   * - power at the workload, TT (goal of release 1.5)
     - 18.2 mW and 82.1 mW in release 1.5
     - 14.45 mW, 67.74 mW with the partitions (release 1.4: 19.38 and
       87.40 mW)
     - yes
   * - power of the partition by group (``doc/tables/1.5/power_pair.rst``)
     -
     - regfiles 7.454 (est.), product tree 2.612, clock tree 1.169, tap
       lines 1.121, LMS read-modify-write 0.644, reference delay line 0.418,
       coefficient copies 0.298, error path 0.256, adder tree 0.240,
       register ring 0.190, spares and other 0.045 mW
     -
   * - power of the top by group (``doc/tables/1.5/power_top.rst``)
     -
     - partitions 57.789 (est.), capture RAMs 6.258 (est.), buses and
       repeaters 1.265, DC lanes 1.117, clock tree 0.794, register block
       0.430, capture, spares and other 0.088 mW
     -
   * - uncertainty and OCV
     - 30 ps setup, 10 ps hold, 5%
     - in both levels' SDC, held by sign-off's sdc check
     - yes
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
     - yes

Figures of release 1.4
----------------------

The column comes from run release-1.4 and the whole sign-off of each level on
it, the partition's figure first where the levels differ. It stood in the
README until release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 25 25 38 12

   * - Target
     - Limit
     - Release 1.4, partition and top
     - Met
   * - run
     -
     - release-1.4
     -
   * - setup at SS, 0.63 V, 100 C
     - 1.0 GHz (1.1 GHz in release 1.4), 0 ps or better
     - +43.6 ps, +16.9 ps at 909 ps
     - yes
   * - hold at FF
     - 0 ps or better
     - +5.9 ps, +7.3 ps
     - yes
   * - flat timing across both levels, func and shift at SS and FF
     - 0 ps or better
     - setup +16.9, hold +5.9 ps; across the boundary +109.9, +17.1 ps
     - yes
   * - sample latency
     - at most 18 cycles
     - 11 on the RTL and both netlists
     - yes
   * - error latency
     - at most 7 cycles
     - 3 on the RTL and both netlists
     - yes
   * - throughput
     - 1 sample per pair a cycle
     - 1.000 on the RTL and both netlists
     - yes
   * - closed-loop convergence (``converge`` run)
     - residual mean square at most 150 within 5,120 samples
     - 55.8 after 2,816 samples on the RTL; ``converge``,
       ``converge_inverted`` and ``adapt_hold`` pass on both netlists
     - yes
   * - static IR drop per rail at 0.7 V
     - 0.6% partition, 1.4% top
     - 0.36% (2.5 mV); 0.86% VDD (6.0 mV), 0.63% VSS (4.4 mV)
     - yes
   * - die area (outline at RTL freeze)
     - 4,024 and 31,932 um2
     - the outlines of release 1.0, kept through release 1.3 (frozen check)
     - yes
   * - placed cells and SRAM macros
     - about 115,000 cells and 10 macros (estimate)
     - release 1.3's cells, none added: without spares 11,700 cells each,
       7,441 in the top, 54,241 in the block; with them 12,008, 7,727 and
       55,759
     - see below
   * - partition utilization
     - 54%
     - 55.3% without spares, 56.4% with them
     - yes
   * - channels between partitions
     - at most 12 um
     - 4.428 um
     - yes
   * - SLVT share per level
     - at most 35%
     - 9.8%, 15.2%
     - yes
   * - scan chain length
     - at most 500 flops
     - 354, spare flops included
     - yes
   * - spare cells (plan document, section "Spare cells")
     -
     - 308 in 14 clusters, 2.6% of the partition's cells; 286 in 11
       clusters, 3.8% of the top's; every cell within 14.8 um and 51.5 um of
       a cluster, where the plan allows 15 and 55 um; ECO 2 used 5 and 14
     -
   * - power at the workload
     -
     - 19.38 mW, 87.40 mW with the partitions
     -
   * - uncertainty and OCV
     - 30 ps setup, 10 ps hold, 5%
     - as in 1.0
     - yes
   * - metal-only change (plan document, section "ECO 2")
     - no cell added, removed, moved or resized
     - 0 at both levels; 17 and 40 nets routed again, against goals of 21
       and 57
     - yes
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
     - yes

Figures of releases 1.1 to 1.3
------------------------------

Each column comes from the clean rebuild in its first row and the whole
sign-off of each level on it, the partition's figure first where the levels
differ. The figures that the bench gives for release 1.2 come from run
release-1.2.1, whose bench was mended. "As in 1.0" refers to the README's
column of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 20 20 6

   * - Target
     - Limit
     - Release 1.1, partition and top
     - Release 1.2, partition and top
     - Release 1.3, partition and top
     - Met
   * - run
     -
     - release-1.1
     - release-1.2
     - release-1.3
     -
   * - setup at SS, 0.63 V, 100 C
     - 1.0 GHz (1.1 GHz from release 1.2), 0 ps or better
     - +51.6 ps, +38.4 ps
     - +47.8 ps, +29.0 ps at 909 ps
     - +43.6 ps, +30.6 ps at 909 ps
     - yes
   * - hold at FF
     - 0 ps or better
     - +6.6 ps, +5.5 ps
     - +6.2 ps, +6.5 ps
     - +5.9 ps, +7.3 ps
     - yes
   * - flat timing across both levels, func and shift at SS and FF
     - 0 ps or better
     - setup +38.4, hold +6.6 ps; across the boundary +122.3, +15.7 ps
     - setup +37.5, hold +6.0 ps; across the boundary +78.0, +8.4 ps
     - setup +30.6, hold +5.9 ps; across the boundary +109.9, +17.1 ps
     - yes
   * - sample latency
     - at most 18 cycles
     - 11 on the RTL and the ECO netlists
     - 11 on the RTL and both netlists
     - 11 on the RTL and both netlists
     - yes
   * - error latency
     - at most 7 cycles
     - 3 on the RTL and the ECO netlists
     - 3 on the RTL and both netlists
     - 3 on the RTL and both netlists
     - yes
   * - throughput
     - 1 sample per pair a cycle
     - 1.000 on the RTL and the ECO netlists
     - 1.000 on the RTL and both netlists
     - 1.000 on the RTL and both netlists
     - yes
   * - closed-loop convergence (``converge`` run)
     - residual mean square at most 150 within 5,120 samples
     - as in 1.0; ``converge_inverted`` passes on the RTL and the ECO
       netlists
     - 55.8 after 2,816 samples on the RTL (run release-1.2.1); both runs
       pass on both netlists
     - 55.8 after 2,816 samples on the RTL; ``converge`` and
       ``converge_inverted`` pass on both netlists
     - yes
   * - static IR drop per rail at 0.7 V
     - 0.6% partition, 1.4% top
     - 0.44%; 0.77% VDD, 0.57% VSS
     - 0.40% (2.8 mV); 0.85% VDD (6.0 mV), 0.63% VSS (4.4 mV)
     - 0.36% (2.5 mV); 0.86% VDD (6.0 mV), 0.63% VSS (4.4 mV)
     - yes
   * - die area (outline at RTL freeze)
     - 4,024 and 31,932 um2
     - as in 1.0
     - the outlines of release 1.0 (frozen check)
     - the outlines of release 1.0 (frozen check)
     - yes
   * - placed cells and SRAM macros
     - about 115,000 cells and 10 macros (estimate)
     - 11,359 cells each, 52,895 in the block
     - 11,636 cells each, 7,400 in the top, 53,944 in the block
     - without spares 11,700 cells each, 7,441 in the top, 54,241 in the
       block; with them 12,008, 7,727 and 55,759
     - see below
   * - partition utilization
     - 54%
     - 54.8%
     - 55.2%
     - 55.3% without spares, 56.4% with them
     - yes
   * - channels between partitions
     - at most 12 um
     - as in 1.0
     - 4.428 um
     - 4.428 um
     - yes
   * - SLVT share per level
     - at most 35%
     - 6.0%, 1.6%
     - 10.5%, 5.9%
     - 9.8%, 15.2%
     - yes
   * - scan chain length
     - at most 500 flops
     - 346
     - 345
     - 354, spare flops included
     - yes
   * - power at the workload
     -
     - 17.49 mW, 79.29 mW
     - 19.31 mW (run release-1.2.1), 86.95 mW (run release-1.3, on the same
       layouts and bench)
     - 19.38 mW, 87.40 mW with the partitions
     -
   * - uncertainty and OCV
     - 30 ps setup, 10 ps hold, 5%
     - as in 1.0
     - as in 1.0
     - as in 1.0
     - yes
   * - sign-off
     - SIGNOFF PASS
     - PASS (``rfc_pair_eco1``), FAIL on three 'tool:' rows
       (``rfc_top_eco1``)
     - SIGNOFF PASS, SIGNOFF PASS (release-1.2.1)
     - SIGNOFF PASS, SIGNOFF PASS
     - 1.1 no, 1.2 and 1.3 yes
   * - spare cells (plan document, section "Spare cells")
     -
     - none
     - none
     - 308 in 14 clusters, 2.6% of the partition's cells; 286 in 11
       clusters, 3.8% of the top's; every cell within 14.8 um and 51.5 um of
       a cluster, where the plan allows 15 and 55 um
     -