Synthesis margin for the partition (pair-trial-adders, pair-trial-margin5, pair-place-3)
=========================================================================================

Cause
-----

After pair-place-2 the partition missed 1.0 GHz at the slow corner by 19.6 ps
at detailed placement, with ideal clocks. Synthesis had estimated the clock as
met with 0 ps to spare. All three failing endpoints were partial sums of the filter
(``u_fir.partial_q[86]``, ``[61]`` and ``[56]``), reached from the reference
digit registers and the coefficient copies through rows of FAx1 full adders.
Placed, a FAx1 drives its wire with slews of 110 to 160 ps and takes 130 ps a
stage::

     1    5.3  156.0  134.9  759.8 v _18494_/SN (FAx1_ASAP7_75t_SL)
     1    2.8  111.1  131.9  891.6 v _18523_/SN (FAx1_ASAP7_75t_L)

Trials
------

Each trial changed one setting of ``tools/synth.tcl`` and ran the same RTL
through ``make place-pair`` in a build folder of its own.

======================= =================== ========== =========== ========== ======
Run                     Synthesis setting   Cells      Cell area   Setup WNS  SLVT
======================= =================== ========== =========== ========== ======
pair-place-2            as before           11,121     1,737.5     -19.6 ps   5.7 %
pair-trial-adders       FAx1 barred         13,959     2,092.0     +68.1 ps   2.8 %
pair-trial-margin5      5 % margin          11,172     1,742.1     +6.3 ps    6.8 %
pair-place-3            10 % margin         10,977     1,730.9     +19.6 ps   5.5 %
======================= =================== ========== =========== ========== ======

Cells, area and slack are those of the placed partition, at the slow corner
with ideal clocks. The margin is a late derate that synthesis alone counts,
on top of the constraints' own 5 % (its setting stands in
``tools/synth.tcl``).

Fix
---

Barring FAx1 met the clock with the most room, but for 20 % more cell area,
which would widen every partition and the die. A margin of 10 % met it with no
added area, so ``tools/synth.tcl`` keeps that margin and leaves the adder cells
to synthesis. The worst path of pair-place-3 is still in the filter's tree,
from ``u_ref_line.digits_q[134]`` to ``u_fir.partial_q[58]``, with +19.6 ps.

Not checked
-----------

Each figure rests on one placement with the placer's default seed, and no
other seed was tried, so the 13 ps between the two margins may be no more than
the placer's spread. The clock tree, routing and extraction have not been run
on any of these netlists.
