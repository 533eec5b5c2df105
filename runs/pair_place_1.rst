Partition floorplan sizing (pair-place-1, pair-place-2)
=======================================================

These were the first runs of the partition through the layout flow
(``make ci-pair``, then ``make place-pair``), on the netlist that
``tools/synth.tcl`` made of the RTL with ``TAPS`` = 6: 10,331 cells, 1,888 of
them registers, with both regfiles as black boxes.

The floorplan sizes the core from the netlist's measured area. It counts the
cells, the growth of every DFFHQN into its scan twin, the macros, the taps and
one buffer at each port, and divides by the target utilization of 54 %. The
width and height then follow from the plan's aspect, ``W = (H + S + B - 10) / 2``
with ``W x H = A``, S = 50 um and B = 6 um.

Cause
-----

In pair-place-1 the check of the floorplan targets stopped the flow after
global placement::

    targets: utilization 55.37% of a 56.592 x 66.960 um core, target 54%
    targets: FAIL utilization 55.37% is more than a point from 54%

The sizing had left out what placement adds to the netlist. Timing-driven
global placement resized and buffered 38.7 um2 of cells (2.3 %), and the
repair after it put 206 buffers behind the tie cells that hold the regfiles'
write masks. Against the synthesized cells and the scan growth (1,685.6 um2),
the placed cells, port buffers aside, were 2.7 % larger.

Fix
---

The floorplan now counts a growth of 3 % on the cells and scan flops
(``placement_growth`` in ``flow/pair/config.tcl``) before it divides by the
target. pair-place-2 ran on the same netlist.

==================================== ================ ================
Figure                               pair-place-1     pair-place-2
==================================== ================ ================
stage reached                        global placement detailed placement
core                                 56.592 x 66.960  57.132 x 68.040
utilization at the stage             55.37 %          53.85 %
placed cells, taps aside             11,182           11,121
cell area                            1,742.6 um2      1,737.5 um2
setup WNS (slow, ideal clocks)       -44.9 ps         -19.6 ps
setup TNS                            -440.9 ps        -37.5 ps
hold WNS (fast, ideal clocks)        -6.6 ps          -6.8 ps
==================================== ================ ================

The figures of pair-place-1 are from its global placement, which the failed
check left as the last stage. In pair-place-2 the worst setup path ran from
the reference digit register ``u_ref_line.digits_q[94]`` through a row of
FAx1 full adders to ``u_fir.partial_q[86]``, 935.3 ps of arrival against
915.7 ps required. The synthesis margin that followed is in the record
"Synthesis margin for the partition".

Outline of the latest run
-------------------------

pair-place-3 ran the same sizing on the netlist of the 10 % synthesis margin
(10,328 cells). The floorplan derived its outline so:

=========================================== ==================
Item                                        pair-place-3
=========================================== ==================
cells of the netlist, macros aside          1,550.7 um2
growth of 1,882 flops into scan flops       137.2 um2
two regfiles                                336.2 um2
A, with growth, taps and port buffers       3,902.3 um2
H, then W = (H + 46) / 2                    68.29 um, 57.14 um
core, rounded to 252 rows and whole sites   57.132 x 68.040 um
die, with two rows of margin all round      58.212 x 69.120 um
utilization at the floorplan, placed        52.58 %, 53.68 %
=========================================== ==================

Not run
-------

Clock tree, routing and extraction are beyond this flow's cut, so hold is at
ideal clocks and no overflow or DRC count exists yet.
