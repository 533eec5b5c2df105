Top power grid over the partitions (top-grid-2)
===============================================

The static drop of the top failed at 2.36% (VDD) and 2.10% (VSS) in run
top-route-4, against its 1.4% share (record of run top-grid-1). This run
redesigned the top's M6 to M9 straps from the causes found there, estimated
each change before building, rebuilt the top from its floorplan and judged
it with ``signoff run signoff/rfc_top.toml --only
ir,power,grid,routing,drc,slack``.

Cause
-----

Three parts of the worst path carried most of the drop. All of a partition's
current entered each of its M5 pin straps at mid-height, where the check joins
it, and ran 1.5 to 3.9 um along the narrow strap to the nearest M6 crossing
(5.4 mV). The regfile columns stood up to 4.25 um from an M7 strap, along M6
(5.0 mV with the partition's via map). The M8 and M9 mesh, 1.6 um straps every
8 um for each rail, spread the bumps' current over 22 um to the partitions'
middle (4.4 to 7.6 mV).

The new limits changed the load too. Each regfile counts its own Liberty power
(about 5.4 mW) and nothing more, so a partition draws 17.48 mW in its own
sign-off instead of 21.48 mW.

Fix
---

============ ========================== ===================================
Layer        top-route-4                top-grid-2
============ ========================== ===================================
M6           0.288 um every 5.4 um      0.288 um every 2.765 um, one VDD and
                                        VSS pair centred on the partitions'
                                        mid-height
M7           0.544 um every 10.8 um     0.544 um every 5.4 um
M8, M9       1.6 um every 8 um,         2.0 um (the layers' widest) every
             2.4 um apart               6 um, 1.0 um apart
feed points  3 a strap under each pad   8 a strap under each pad, 2 um apart
============ ========================== ===================================

The M6 pitch bounds the M5 run from any point of a pin strap to a crossing
at 1.4 um. A first build at 2.7 um left one short on M6 at the north pins of
``u_pair1``, where a VSS strap lay over the partition edge and the top's M5
strap at x 86.7 um forced the router to jog on M6 there. At 2.765 um both
partition edges fall midway between two pairs, and the route came out clean.
M8 and M9 keep the 1.0 um that the technology's spacing table asks between
wide straps with long parallel runs (0.4 and 0.8 um were tried only in the
estimate). The feed points follow the 16 um pad along each strap that it
covers, so that M9 is fed where the pad lies on it.

Signals keep M2 to M7. The denser straps take 21% of the M6 and 20% of the
M7 tracks, and global routing ended with no overflow.

Estimates
---------

Each change was estimated before building, by repeating sign-off's drop
analysis on the top-route-4 database with its grid torn up and rebuilt by the
candidate settings, the partitions at 17.48 mW and the other instances at the
power that sign-off gave them. The baseline reproduced sign-off's 2.36% exactly.

================================================ ========== ========
Settings (VDD unless stated)                      drop       mV
================================================ ========== ========
top-route-4 grid, partitions at 21.48 mW          2.36 %     16.6
top-route-4 grid, partitions at 17.48 mW          1.93 %     13.5
and 8 feed points a strap                         1.74 %     12.2
and M6 every 2.7 um                               1.35 %      9.5
and M8, M9 at twice the copper, no M6 change      1.40 %      9.8
and M6 every 2.7 um and M8, M9 as above           0.90 %      6.3
and M7 every 5.4 um                               0.68 %      4.8
as above, M8 and M9 at the 1.0 um spacing         0.78 %      5.4
the same, VSS                                     0.71 %      5.0
the same, pair not centred on mid-height          1.00 %      7.0
the same, VSS, pair not centred                   0.73 %      5.1
built settings (M6 every 2.765 um)                0.77 %      5.4
built settings, VSS                               0.57 %      4.0
================================================ ========== ========

The drop stays under 1.0% on both rails with the M6 pairs off mid-height, so
the pass does not rest on their alignment with the check's join. With the
partition's own M4 to M5 via currents placed on the pin straps, as in the
record of run top-grid-1, the settings of row "as above, M8 and M9 at the
1.0 um spacing" read 4.60 mV (0.66%) on VDD.

Results
-------

The flow's mode now times ``scan_en`` and ``test_mode`` as a shift cycle
(see the constraints), so its figures are those of real paths:

============================ =============== ===============
Figure                        top-route-4     top-grid-2
============================ =============== ===============
setup WNS, flow, placed       -13.6 ps        +67.5 ps
setup WNS, flow, routed       -87.3 ps        +30.7 ps
hold WNS, flow, routed        +5.9 ps         +7.6 ps
SLVT share at placement       16.4 %          1.6 % (routed)
router violations             0               0
drop VDD (sign-off)           2.36 %          0.77 % (5.41 mV)
drop VSS (sign-off)           2.10 %          0.57 % (4.00 mV)
setup, sign-off, worst mode   +55.5 ps        +38.4 ps
hold, sign-off, worst mode    +5.7 ps         +5.5 ps
============================ =============== ===============

Sign-off's lines::

    PASS  slack        42 of 42 items passed, 118 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  routing      5 of 5 items passed, 392 s
    PASS  power        4 of 4 items passed, 482 s
            note: each rfc_pair counts with the 17.48 mW of its own run
    FAIL  ir           2 of 4 items passed, 749 s
            fail pending/drop/VDD: nothing fails under the pending row rfc_top:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row rfc_top:ir:drop/VSS: remove the row
    PASS  drc          3 of 3 items passed, 1304 s
    figures: wire_length_um=70409 power_mw=79.262 period_ns=1 setup_slack_ns=0.038436 hold_slack_ns=0.005495

Both pending rows were removed. The drop itself passed on both rails.

Not done
--------

- The estimates ran on the top-route-4 database, whose cells differ slightly
  from this run's. The built grid's sign-off figures equal the estimate of
  the built settings within 0.01 mV.
- The partition was not rebuilt. Its pin straps were not widened, since the
  top passes with the partition's own M5 straps.
