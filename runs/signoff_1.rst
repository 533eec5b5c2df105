First whole sign-off of both levels (pair-grid-1, top-route-4)
==============================================================

The partition's layout of run pair-grid-1 and the top's of run top-route-4
were judged by the sign-off command whole, the partition first
(``signoff run signoff/rfc_pair.toml --record``, then the same for the top).
Both runs recorded their figures in ``runs/signoff.csv``.

Partition
---------

Every check passed::

    PASS  slack        42 of 42 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 271 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 842 s
    SIGNOFF PASS rfc_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run, on pair-route-1, had failed the drop check at 1.37% (the
record of run pair-grid-1 gives the cause and the new grid) and the bench,
whose pending row had outlived its failure.

Top
---

Every check of the layout, timing, decks and function passed, and the levels
check found the partition's passing run on the same GDS and RTL::

    PASS  slack        42 of 42 items passed, 68 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  crossings    6 of 7 items passed, 115 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_pair3.ring_rst_n (ring_clk), rst_n (asynchronous) to u_pair3.rst_n (clk+ring_clk)
    FAIL  ir           0 of 2 items passed, 354 s
            fail drop/VDD: 2.3647 % (at most 1.4), 16.6 mV at u_pair3 (223.748, 40.5)
            fail drop/VSS: 2.0967 % (at most 1.4), 14.7 mV at u_pair2 (160.874, 40.498)
    SIGNOFF FAIL rfc_top (not signed off): 27 passed; failed: crossings, ir

The reset pins enter each partition's own synchronizers, which the partition's
run checks, so they now have a crossing entry at the top. ``--only crossings``
then passed (8 of 8 items). The drop is open. The worst points are the single
terminals that the analysis gives each partition at its centre, where the
partition's whole current (21.5 mW each, 95.3 mW for the block) is drawn. The
top's own cells read at most 4.5 mV (0.64%). An earlier run of the check, when
the partitions' current was not yet known, read 0.50% and 0.55%.

A second whole run of the top on the same layout, with the crossing entry and
the drop rows in ``signoff/pending``, ended::

    OPEN  ir           0 of 2 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN rfc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

================================ =============== ===============
Figure                           rfc_pair        rfc_top
================================ =============== ===============
setup slack (func, SS)           +51.6 ps        +55.5 ps
hold slack (FF)                  +6.6 ps         +5.7 ps
static drop (worst rail)         0.44%           2.36%, open
power at the workload            21.5 mW         95.3 mW
cells after synthesis            10,326          5,332
die area                         4,023.6 um2     31,931 um2
verdict                          SIGNOFF PASS    SIGNOFF OPEN
================================ =============== ===============

Flat timing across both levels (``make check-flat``, sign-off's final
netlists and parasitics) passed in both modes at both corners: setup +51.6 ps
(func, SS), hold +5.7 ps (FF), and +16.4 ps of hold on paths that cross the
partition boundary.
