Clock trunks and first routed top (top-route-1)
================================================

This run took the top from its netlist to a routed, filled and extracted
layout (``make route-top``), with the partition's own abstract and timing
views from ``build/rfc_pair/abstract``. The netlist was synthesized again with
the partition's slow view (5,353 cells, 1,182 of them registers), so the paths
into and out of the partitions are timed from here on. The partition's outline
of 58.212 x 69.120 um gives a die of 254.880 x 125.280 um, with margins of
4.320 um, channels of 4.428 um, a band of 5.940 um and a strip of 50.220 um.

Clock trunks
------------

Each clock leaves its west pin through a root buffer and runs on M6 at the
pin's height, then on M7 down to a buffer at the centre of the strip, under
the capture RAMs. From there it splits twice, to buffers midway between the
partitions (64.74 and 190.02 um), and then to one tap above each partition's
clock pin (33.42, 96.06, 158.70 and 221.34 um). Every tap therefore sees the
same stages and nearly the same wire. A tap drives its partition's pin, a
root buffer for the top's registers nearest to it, and any clock gate near
it. The tree builder then builds a tree below each root and each gate, and
the capture RAMs, taken off their gate's net before the tree, get a buffer
beside their clock pins as a sibling of the nearest leaf of that gate.

The partition's registers follow its pin by its own insertion delay, read as
the ``max_clock_tree_path`` of its slow view at the pin's slew (about 160 ps
for ``clk`` and 85 ps for ``ring_clk``). Every branch of every tap is then
delayed by buffers to the latest mean, and the last buffer's threshold is
trimmed to the nearest fit. From ``build/rfc_top/logs/cts.log``::

    cts: clk aims at a mean register arrival of 325.2 ps at the slow corner
    cts: clk branch u_pair1/clk from 325.2 to 325.2 ps with 0 delay buffers
    cts: clk branch clk_top_root_0/A from 220.1 to 323.3 ps with 4 delay buffers
    cts: clk branch u_capture.u_clock_gate.u_icg/CLK from 315.2 to 315.2 ps with 0 delay buffers
    cts: clk branch clk_top_root_2/A from 230.6 to 327.0 ps with 4 delay buffers

At the slow corner the twelve branches of ``clk`` end within 315.2 to 327.0
ps. The clock report (``scripts/clock_report.tcl``, placed wires at the
platform's clock wire value) gives the top's registers these late arrivals:

========== ====== ============================== =========
Clock      Corner Insertion min / mean / max, ps Skew, ps
========== ====== ============================== =========
clk        slow   407.5 / 418.0 / 432.0          24.5
clk        fast   270.4 / 283.3 / 310.4          39.9
ring_clk   slow   339.7 / 347.0 / 350.7          11.0
ring_clk   fast   236.9 / 250.2 / 254.4          17.5
========== ====== ============================== =========

The partitions' ``clk`` pins arrive at 244.2 to 248.8 ps in the same report,
so with the view's 160 ps their registers lie within about 15 ps of the top's
mean.

Findings
--------

The plan asks for a double-width rule on the trunk. A first trial gave the
trunk nets a rule of double width and spacing, and the router wrote every
segment at the least width::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths lacks theirs.

The kit's width table for M6 and M7 holds 0.032, 0.16, 0.288, 0.416 and
0.544 um, so 0.064 um is no legal width, and wider wires need bar vias. The
trunk rule now doubles the spacing alone, which the router keeps
(``DRT-9922: 0 um ... written as TAPER``). The trunk runs 150.6 um from the
root to the centre and about 129 and 65 um on the splits, on M6 and M7.

Global routing ended without overflow. The tightest area is under the capture
RAMs, where the trunks and the broadcast pass below the macros::

    [INFO GRT-9011] Tightest area (122.0, 78.7) (124.3, 80.9) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

repair_design after global routing inserted 1,399 buffers in 1,345 nets
(``RSZ-9972 Found 1447 net(s) into or over blocks that need sharper edges``),
although no slew, load or fanout limit failed. Run top-route-2 leaves them
out.

In the flow's own mode, where ``scan_en`` and ``test_mode`` are free at the
core period, eight ends stay negative. They run from those two ports into the
partitions' ``ring_clk`` registers under the crossing bound
``set_max_delay -ignore_clock_latency 1000``, while their input delay of 450
ps counts from the reference register's clock arrival (316 ps). The bound
thus leaves 234 ps for the top's buffers and the partition's own setup of
189 ps. Sign-off holds both ports by case analysis in both of its modes, so
these ends are not timed there.

================================ ===================== =====================
Figure (slow corner, flow mode)  after the tree        after global route
================================ ===================== =====================
setup WNS                        -137.1 ps             -104.0 ps
setup TNS                        -719.2 ps             -566.8 ps
hold WNS                         +5.4 ps               +7.0 ps
cells, taps aside                6,918                 8,389
top's rows filled                8.91 %                9.85 %
overflow                         not run               0
================================ ===================== =====================

Not run or unchecked
--------------------

The flow's figures above include the eight ``scan_en`` and ``test_mode``
ends. Flat timing across both levels was not run. The partition's views came
from its first routed database, whose whole sign-off had not passed.
