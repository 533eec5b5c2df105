Repair on global routes and first whole sign-off of the top (top-route-2)
=========================================================================

This run repeated top-route-1 from the same clock tree database with one
change in ``flow/top/route.tcl``. It is the layout that the first whole
sign-off of the top judged (``make signoff-top``).

Cause
-----

In top-route-1, repair_design on the global routes inserted 1,399 buffers in
1,345 nets::

    [INFO RSZ-9972] Found 1447 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 1399 buffers in 1345 nets.

No slew, load or fanout limit of the Liberty files or the SDC had failed
before it. A trial without the step ended with the same timing and with no
limit failing on the extracted layout (``report_check_types`` found no
violator, and the worst slew slack was 208.6 ps).

Fix
---

The route script now counts the failing slew, load and fanout limits on the
global routes and runs repair_design only when that count is above zero. In
this run the count was zero::

    route: 0 slew, load and fanout limits fail on global routes

================================ ===================== =====================
Figure (slow corner, flow mode)  top-route-1           top-route-2
================================ ===================== =====================
setup WNS after global route     -104.0 ps             -104.0 ps
hold WNS after global route      +7.0 ps               +7.7 ps
cells, taps and fill aside       8,389                 7,110
cell area                        1,117.3 um2           1,031.6 um2
top's rows filled                9.85 %                9.13 %
router violations                0                     0
================================ ===================== =====================

The setup WNS of the flow's mode is that of the eight ``scan_en`` and
``test_mode`` ends that top-route-1 describes. The ECO stage
(``flow/top/eco.tcl``) judged the extracted layout by the worst slack of that
mode, so these ends made it run a round of repair and a new detailed route,
which left setup as it was and raised hold at the fast corner from +5.7 to
+6.5 ps. Run top-route-3 changes that judgement.

Sign-off
--------

``signoff run signoff/rfc_top.toml --only slack,electrical,clocks`` passed
first, and then the whole run (``make signoff-top``, 30 minutes on 4 threads)
ended::

    SIGNOFF FAIL rfc_top (not signed off): 26 passed; failed: bench, crossings, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout passed: placement, macros, grid, routing, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions.

========================= ===================================================
Figure                    top-route-2
========================= ===================================================
setup slack               +84.0 ps (func, SS), ``eq2_error[4]`` to its register
hold slack                +5.4 ps (func, FF), ``adc1_diff[7]`` to ``u_pair1``
clock latency, skew       292.4 ps and 25.3 ps at SS, slew 27.6 ps at TT
port skew                 12.4 ps
router violations, drc    0 and 0 (45,622 markers of rules that stock blocks
                          break, not judged)
wire                      68,468 um, of it 14,496 um on M6 and 1,916 on M7
power                     9.36 mW, of it 6.26 mW in the macros
static drop               0.31 % (VDD) and 0.27 % (VSS), fed over all M9 pins
========================= ===================================================

The clock report (``scripts/clock_report.tcl``) on the final DEF with its
extracted parasitics gives these late arrivals. The partition's registers
follow its clock pins by the ``max_clock_tree_path`` of its view of the same
corner (161.1 ps for ``clk`` and 86.9 ps for ``ring_clk`` at the slow corner,
93.6 and 54.9 ps at the fast one).

========== ====== ============================ ========= ===================
Clock      Corner Top registers min / mean /   Skew, ps  Partition pins, ps
                  max, ps
========== ====== ============================ ========= ===================
clk        slow   293.4 / 310.7 / 320.4        27.0      146.0 to 150.2
clk        fast   179.1 / 185.5 / 190.8        11.7      95.0 to 97.3
ring_clk   slow   235.3 / 237.2 / 238.8        3.5       144.9 to 146.5
ring_clk   fast   146.0 / 149.3 / 150.3        4.3       94.3 to 95.4
========== ====== ============================ ========= ===================

The partitions' registers therefore lie within 6 ps of the top's mean for
``clk`` at both corners and for ``ring_clk`` at the fast one, and about 5 ps
early for ``ring_clk`` at the slow corner. The capture RAMs are clocked at
298.4 and 299.3 ps at the slow corner, 12 ps ahead of the registers' mean.

Flat timing (``scripts/flat_timing.tcl``, on the final netlists and
parasitics of both levels from their own flows, not those of sign-off)
passed in both modes at both corners. Its worst figures were setup +42.6 ps
and hold +6.1 ps, both inside a partition, and hold +7.3 ps across the
boundary, from ``adc1_diff[7]`` to the input register of ``u_pair1`` at the
fast corner.

The four failing checks lie outside the layout:

- bench: the pending row ``rfc_*:bench:run/test=core_reset`` has nothing
  failing under it and must be removed.
- crossings: 115 crossings have no ``[[crossing]]`` entry in the top's
  configuration (the reset synchronizers, the ring node's handshake, and
  ``rst_n`` and ``ring_rst_n`` into the partitions).
- levels: the partition's own sign-off report says FAIL.
- record: ``runs/signoff.csv`` has no row for ``rfc_top`` yet, which a run
  with ``--record`` writes.

Not run or unchecked
--------------------

The drop figures above feed each rail over every M9 pin shape, because the
configuration does not yet take the bump feed points of
``flow/top/rfc_top_sources.toml``, so they are not the figure that DR-8 asks
for. The deck ran on 68 of the die's 338 windows. The capture RAMs have
typical views only, so the paths that touch them are estimates.
