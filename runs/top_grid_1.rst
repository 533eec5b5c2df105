Static drop of the top with the partitions' current (top-grid-1)
================================================================

This run rebuilt nothing. It took the layout of top-route-4 as sign-off had
exported it, repeated the drop analysis of sign-off's ir check in a session of
its own, and wrote out the analysis's resistor network to follow the drop
from the bumps to the partitions. The grid scripts are unchanged.

Cause
-----

With each partition drawing its measured 21.48 mW, the whole sign-off of
top-route-4 failed the static drop on both rails::

    fail drop/VDD: 2.3647 % (at most 1.4), 16.6 mV at u_pair3 (223.748, 40.5)
    fail drop/VSS: 2.0967 % (at most 1.4), 14.7 mV at u_pair2 (160.874, 40.498)
    note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 66 points of power.sources

The repeated analysis read the same 16.55 mV at u_pair3 on VDD, and a
separate solve of the written network agreed with it within 0.03 mV at all
four partitions on both rails.

The network shows how the analysis joins a partition. Each partition has one
terminal node per rail, on M1 at its centre (u_pair3 VDD at 223.748, 40.5),
and it is tied by 1 mOhm links to the middle node (y 40.5) of each of its 23
M5 pin shapes and to nothing else. All of a partition's 30.7 mA thus enters
its pin straps at mid-height. The top's grid brings it down the two M6 straps
nearest the middle (y 38.967 and 44.367, up to 2.41 mA in one V6 via), and
along 1.5 to 3.9 um of each M5 strap to the middle node. In the layout, the
partition's own grid draws current all along its pin straps (its M4 to M5 via
map shows 30.68 mA entering at 2,521 vias over the full height), and the
partition's own ir check holds those straps at the supply over their whole
length. Its 0.42 % (VDD) and 0.44 % (VSS) therefore already cover the drop
below the pins.

Drop along the worst path of u_pair3 on VDD (strap at x 229.422), with the
check's join and with the same current spread evenly over the 322 nodes of
the partition's M5 pin straps:

=========================================== ============== =============
Segment                                     check's join   even spread
=========================================== ============== =============
bumps to M9 over the middle (230.0, 38.8)   7.63 mV        4.40 mV
V8, M9 to M8                                0.10 mV        0.03 mV
M8 and V7 to M7 (228.44, 38.66)             0.54 mV        0.15 mV
V6, M7 to M6                                0.65 mV        0.18 mV
M6 along the strap to x 229.422             1.64 mV        0.45 mV
V5, M6 to the pin strap                     0.55 mV        0.14 mV
M5 pin strap, y 38.967 to 40.5              5.43 mV        0.72 mV
link to the terminal                        0.01 mV        0.00 mV
total                                       16.55 mV       6.07 mV
=========================================== ============== =============

An even spread is not where the partition draws its current, though. Its two
regfiles take about 15 mW of the 21.48 mW, and they sit under the five wide
pin straps at the partition's east edge (local x 52.1 to 57.5 um). The
partition's own via map puts 13.8 mA of its 30.7 mA into 29 vias at local x
53.5 and 54.6 um. With each partition's current placed on the top's M5 node nearest each of its
own M4 to M5 vias, the top read 14.63 mV (2.09 %) on VDD, at u_pair3's strap at
x 245.79, y 60.567. On that path 0.68 mV is in the M5 strap to the M6 crossing,
0.37 mV in V5, 4.97 mV along 4.25 um of the M6 strap to the nearest M7 strap
(x 250.04), 0.27 mV in V6 and 8.3 mV in M7 and the M8 and M9 mesh. VSS read
11.79 mV (1.68 %) in the same way, at u_pair3's strap at x 245.406. The M7
straps stand 10.8 um apart, and the regfile straps lie between two of them.

Judgement
---------

The check's join is wrong for a hardened block. It puts all of a partition's
current at one point per pin shape, which adds the M5 strap run that the
partition's own check already treats as ideal, and crowds the current into
the two M6 straps next to the middle. With the same total spread along the
straps, the top reads 6.27 mV (0.90 %) on VDD and 7.72 mV (1.10 %) on VSS.
This is a fault of the sign-off command's ir check.

The top's grid still fails where the partition really draws its current.
With the partition's own via map the top reads 14.63 mV on VDD, so the grid
over the partitions' regfile columns must be strengthened whatever the check
does. The path above points at the M6 run from the regfile straps to the
nearest M7 strap and at the M7 pitch over that column. No grid change was
built in this run.

Results
-------

================================ ================ ================
Analysis of top-route-4          VDD              VSS
================================ ================ ================
sign-off's ir check              16.55 mV, 2.36 % 14.68 mV, 2.10 %
own solve, same join             16.55 mV         14.66 mV
own solve, even along straps     6.27 mV, 0.90 %  7.72 mV, 1.10 %
own solve, partition's via map   14.63 mV, 2.09 % 11.79 mV, 1.68 %
================================ ================ ================

Timing and routing are those of top-route-4, whose layout this run did not
touch. The whole sign-off of it read setup +55.5 ps (func, slow corner),
hold +5.7 ps (fast corner), 0 router violations and 0 drc violations.

Not done
--------

- No grid was rebuilt, and ``signoff run signoff/rfc_top.toml --only
  ir,power,grid,routing,slack`` was not run, since nothing had changed.
- The via map solves place the partition's current on the top's M5 nodes,
  which lie only at the M6 crossings and at mid-height, so they are coarser
  than the layout. The regfiles' current inside the partition is itself drawn
  at the middle of their M4 bars by the partition's check.
