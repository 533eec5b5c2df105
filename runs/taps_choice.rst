Trial synthesis and the choice of TAPS
======================================

The first synthesis of the partition was run at the slow corner (SS) with RVT
and LVT cells, a 1.0 ns clock, 50 ps of setup uncertainty and 5% derates, for
each legal number of taps per reference. The netlists hold the real shared
modules and both regfiles as black boxes, and no scan or layout buffers.

==== ====== ========= =========== ====================
TAPS Cells  Registers Area (um2)  1.0 ns (estimate)
==== ====== ========= =========== ====================
4    7,761  1,471     1,463.7     met
5    8,882  1,636     1,633.6     met
6    10,037 1,735     1,799.2     met
==== ====== ========= =========== ====================

The plan estimated 25,000 cells a partition. TAPS = 6 comes nearest, so it is
the design's value (the default of ``rfc_pair``). At TAPS = 5 the worst paths
against 1000 ps were the error pin to the increment register (65.8 ps of
slack), the first stage of the tree (74.5 ps) and the update into the copies
(134 ps). These figures carry no wire load and are optimistic for the layout.

The top's own logic synthesized to 5,837 cells with RVT alone and 5,496 with
RVT and LVT, against the plan's 15,000. The plan's estimate counted the lanes,
stations and capture at far more logic than the formulas need. The real figure
is recorded here and nothing was added to reach the estimate.

The partition estimate is about 2.5 times the measured size for the same
reason. The filter's 24 products are small Booth multipliers (8 x 12), and the
coefficient store sits in the regfile rather than in flops.
