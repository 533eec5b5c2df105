Release 1.2, the 1,100 MHz grade (grade-1100)
=============================================

Release 1.2 builds release 1.1's function with ``clk`` at 909 ps. ``make
flow-1100`` (``grade/grade1100.mk``) runs the release 1.0 flow again in
``build/g1100`` on the patched copy of the sources that ECO 1 makes, with
``CORE_PERIOD_PS`` at 909 for both constraint files and release 1.0's
partition outline given as ``CORE_AREA`` and ``DIE_AREA``. The RTL, the flow
scripts and their settings are those of release 1.0. Both sign-off
configurations compare the grade's ports, pins, pin order and outline with
release 1.0's final DEFs (``[frozen]``) and hold ``period_ns`` to 0.909.

Paths read
----------

The paths that bound release 1.1 were read at both periods with the
project's flat timing at SS in mode ``func``, on sign-off's final netlists and
extracted parasitics of both levels (``scripts/flat_timing.tcl`` with
``FLAT_GROUPS=scripts/binding_paths.txt``; reports under
``build/paths/{r11,g1100}``). Each row gives the worst path of its group.

=============================== ================= =================== ==========================
Path group                      release-1.1,      grade-1100, 909 ps  cells on the worst path,
                                1,000 ps                              1.1 and 1.2 (Vt mix)
=============================== ================= =================== ==========================
DC-removal accumulator (top)    +38.4 ps          +62.9 ps            31 (14 SLVT), 21 (11 SLVT)
filter products to the adder    +51.6 ps          +47.8 ps            18 (no SLVT), 19 (no SLVT)
tree's partial sums
adder tree, partial sums on     +178.2 ps         +131.1 ps
LMS increment                   +64.7 ps          +126.8 ps           17 (1 SLVT), 16 (2 SLVT)
coefficient read through the    +408.1 ps         +318.7 ps
bypass
coefficient write data          +203.0 ps         +203.0 ps
coefficient copies              +112.5 ps         +144.0 ps           18 (4 SLVT), 13 (4 SLVT)
equalizer error, pins to first  +56.2 ps          +37.5 ps            7 RVT, 5 RVT
register (top)
=============================== ================= =================== ==========================

Each path lost its 91 ps to the period, and synthesis and repair won most of
it back, because both read the period from the constraints. Synthesis at 909
ps gave the partition 10,770 cells (1,889 um2) against 10,294 (1,862 um2) at
1,000 ps, and restructured the top's DC-removal accumulator: its worst path
now runs from ``u_lane1.mean[8]`` to ``mean[19]`` through 21 cells, where
release 1.1's ran from ``u_lane3.shift[2]`` to ``mean[18]`` through 31. The
layout's repair took the SLVT share from 6.0% to 10.5% in the partition and
from 1.6% to 5.9% in the top. The partition's tree also came out shorter, 152.7
ps of mean insertion at SS against 188.5 ps, which moves launch and capture
together and leaves the slack to the logic.

The equalizer error bus is now the block's worst setup path. Its window is
259 ps between the 650 ps input delay and the clock, and its five cells are the
port buffer and the hold buffers that the 0 ps minimum input delay needs.
Sign-off times it at +29.0 ps on the partition's views, flat timing at +37.5
ps. The products path of the partition (+47.8 ps at sign-off) binds inside
the partition. Neither needed a change of cells, placement, skew or RTL, so
none was made and no RTL review was needed.

Runs
----

Three runs of the stages led to the release layout. Each changed only what
the one before it had shown to be wrong.

- First run, with the period alone: the partition routed at +28.9 ps and the
  top at +20.5 ps in the flow's slow corner, but sign-off's frozen check found
  the partition's outline at 58.482 x 69.660 um. The floorplan sizes the core
  from the synthesized area, which grew with the faster clock. The partition
  floorplan now takes a given ``CORE_AREA`` and ``DIE_AREA``, and the grade
  gives release 1.0's (58.212 x 69.120 um). Release 1.0's own floorplan is
  unchanged.
- Second run, on release 1.0's outline: +28.1 ps and +20.7 ps, utilization
  54.3% after placement. Sign-off's sdc check failed on the scan ports in
  ``func``, which the constraints gave 45% of the core period (409 ps) where
  the plan asks for 0.45 ns. Both constraint files now keep 450 ps outside
  shift at every period, which also frees the flow's merged mode from the
  shorter scan budget.
- Third run, grade-1100, the release layout: the partition routed at +40.5
  ps and the top at +30.3 ps. The stage rows are in ``runs.csv``.

============= ========== ========== ============== ==========
Stage         partition  top        slow corner    run
============= ========== ========== ============== ==========
placed        +8.6 ps    +2.1 ps    setup WNS      grade-1100
clock tree    +27.1 ps   +14.4 ps   setup WNS      grade-1100
global route  +32.7 ps   +29.9 ps   setup WNS      grade-1100
routed        +40.5 ps   +30.3 ps   setup WNS      grade-1100
============= ========== ========== ============== ==========

Results
-------

Release 1.1's column comes from run release-1.1, the grade's from the whole
sign-off of both levels on the grade-1100 layouts and the project's own checks
on them. Run release-1.2, the clean rebuild of the release commit, gave the
same final DEFs and figures (section "Clean rebuild").

================================ =============================== ===============================
Figure                           release-1.1 (1,000 ps)          grade-1100 (909 ps)
================================ =============================== ===============================
setup at SS, partition and top   +51.6 ps, +38.4 ps              +47.8 ps, +29.0 ps
hold at FF, partition and top    +6.6 ps, +5.5 ps                +6.2 ps, +6.5 ps
flat timing, worst of func and   setup +38.4 ps, hold +6.6 ps    setup +37.5 ps, hold +6.0 ps
shift at SS and FF
flat, across the boundary        setup +122.3 ps, hold +15.7 ps  setup +78.0 ps, hold +8.4 ps
power at the workload            17.49 mW, 79.29 mW              19.27 mW, 86.80 mW
static drop, partition           0.44% (3.1 mV)                  0.40% (2.8 mV)
static drop in the top, VDD/VSS  0.77%, 0.57%                    0.85%, 0.63%
placed cells, partition and top  11,359 and 7,459                11,636 and 7,400
partition utilization            54.8%                           55.2%
SLVT share, partition and top    6.0%, 1.6%                      10.5%, 5.9%
``clk`` insertion at SS, mean    188.5 ps, 336.5 ps              152.7 ps, 308.5 ps
and skew, partition and top      (8.3 ps, 13.5 ps)               (11.9 ps, 19.5 ps)
longest scan chain               346 flops                       345 flops
outline and pins                 release 1.0's                   release 1.0's (frozen check)
================================ =============================== ===============================

The drop in the partition fell although its power rose by 10%, because the
worst point moved from the logic to the coefficient regfile's clock buffer.
The top's drop rose with its power and stays within its 1.4%.

.. image:: ../doc/images/rfc_pair_1100.png
   :width: 250

.. image:: ../doc/images/rfc_top_1100.png
   :width: 500

The grade's partition and top, as ``make picture-1100`` draws them.

Sign-off
--------

Both levels pass every layout, timing and logic check, the frozen check
against release 1.0's final DEFs and the goals, ``period_ns`` among them. The
bench fails two of its twelve runs at 909 ps on the RTL, so the gate-level
runs of those two fail too, and coverage and mutants cannot run. The
partition's verdict is therefore not a pass, and the top's levels check
follows it. Both are rows of ``signoff/pending``.

Both failures are the bench's, not the design's. The bench is locked, so it
was left as it is.

- ``core_reset``, "short core reset as an access starts": ``rst_n`` falls 505
  ps after ``clk`` edge 21614. The design clears the valid pipeline at edge
  21615 and so returns ``eqP_sample_valid`` low at edge 21624, as the reset
  rules of the interface document give. The bench passes the model a reset
  time from ``now_ps()``, which sign-off's simulator returns in whole ns
  (19668001 ps for 19668790 ps), so the model takes edge 21614 and expects the
  valid high. ``make bench-core-reset-1100`` runs the same test in the
  project's simulator, which keeps the time in ps, and it passes.
- ``control``: the bench's own guards stop ("the STATUS read behind the DELAY
  write is not sampled inside the refill hold of DELAY 128", "the CONTROL
  write does not land in the refill hold"). The second frame comes 8 ring
  cycles after the ``DELAY`` write, which is 88 ``clk`` edges at 910 ps. Its
  access may land from C3 + 102 to C3 + 145, and the hold of DELAY 128 lasts
  to C3 + 141 (128 + 14 cycles), so the guard's condition that the whole
  window lies inside the hold no longer holds (run release-1.2, sign-off's
  bench log of ``rfc_pair_1100``). The design's replies are those of the
  interface document: the STATUS read returned READY alone, and CONTROL read
  back 1 with status DONE. The guards pass from about 0.936 ns up.

The bench rounds the period to 2 ps, so these runs used 910 ps.

Clean rebuild
-------------

Run release-1.2 rebuilt commit 58bb13d in a clean clone with an empty HOME:
``make signoff SIGNOFF_ARGS=--release`` and, beside it in the same clone,
``make flow-1100``, 1 h 56 min in all at 8 threads each. The grade's final
DEFs equal those of the working build (SHA-256 prefixes ``3d040e1f`` for the
partition, ``ad352f8b`` for the top), as do release 1.0's (``824a4768``,
``f7166ea5``) and release 1.1's partition (``996d1ab7``). Sign-off's figures
and the project's checks gave the values of the table above. The
equivalence check of the placed partition against the patched RTL ended
EQUIVALENT. ``make handoff RELEASE=1.2``, ``handoff-check-1100``,
``buses-1100`` and ``picture-1100`` in the same clone rewrote
``doc/tables/1.2`` and both pictures without a change.

Not checked
-----------

- The bench runs outside sign-off used seed 1 only.
- The path groups were read in ``func`` at SS only. The other modes and
  corners were read by the flat timing check as a whole.
- The regfiles and capture RAMs keep their typical views only, and the
  parasitics their one extraction model, as in releases 1.0 and 1.1.
