Titicaca-RFC bus plan
=====================

The long buses of Titicaca-RFC run along the strip at the north edge of the top
or straight across it. The strip is about 50 um high and spans the die, 254.88
um wide, above four partitions on a pitch of 62.64 um. The top routes on M1 to
M7 and passes over the partitions on M6 and M7 only. Repeaters stand only in the
strip and the south band, because the top has no rows over the partitions.
Every bus passes a register at each station named below, and no signal of the
top passes through a partition without a register.

The table gives each bus as the routed top of run release-1 has it, with the
partitions of the same run as their Liberty views. ``make bus-plan`` measures
every figure with ``flow/top/buses.tcl`` and writes the table, so you rerun it
on a new layout rather than editing the numbers. A row that covers the four
pairs gives the worst slack and the longest reach of the four copies, and the
wire and repeaters of all of them.

.. include:: tables/buses.rst

Reference broadcast
-------------------

Each lane drives its reference (8 bits and a valid) from the scale register at
edge 5 to the four column stations, which register it at edge 6 and pass it down
to the ``ref_in`` pins of their partition. The scale register drives the bus
with no logic after it. The farthest end of each broadcast is the column station
at the other end of the strip, above ``u_pair3`` for references 0 and 1 and
above ``u_pair0`` for references 2 and 3, and the table's reach and slack are
those of that run. The broadcast passes over the capture RAMs at the centre of
the strip, where no repeater can stand, and between the two central partitions
the bits of all four lanes pass, 36 wires. If you add a station to this bus, the
differential path must be matched by its parameter, as the plan (Titicaca-RFC
plan) explains in section "Sample path and latency", and the sample latency in
the interface document changes.

Common-mode samples
-------------------

The partition registers ``adc_cm`` at its south edge (edge 1) and carries it
the height of the partition, about 68 um, to the common-mode station at its
north edge (edge 2), which drives ``cm_out``. That route lies inside the
partition and is timed by its own sign-off. The lane of the top registers the
sample just above the partition at edge 3, which is the short last segment in
the table.

Register ring
-------------

A byte enters on the west edge, passes the top's node and the nodes of
``u_pair0`` to ``u_pair3`` along the strip, and returns from the east corner of
``u_pair3`` by two stations of the top to ``ring_out`` on the west edge. Every
node and station registers the byte on ``ring_clk``, so each segment has a whole
10 ns cycle, and on the last one the output budget of 4.5 ns leaves 5.5 ns
inside the block. The stations are counted in the ring latency that the
interface document gives. Timing-driven placement sets their positions along the
route.

Equalizer pin groups
--------------------

Per pair, ``eqP_sample`` and ``eqP_error`` with their valids are 26 wires. The
top registers ``eqP_error`` under its die pins and ``eq_sample`` under the
``eqP_sample`` pins, so the route across the strip is a whole cycle between
registers of the two levels, with a 400 ps budget at the partition pins, and
the equalizer keeps its 650 ps. The die pins and the partition pins alternate
sample and error bits in the same order with a free track between pins, so the
wires run straight and parallel. The many repeaters of ``eqP_error`` are hold
buffers between the die pins and their registers, which the 0 ps minimum input
delay asks for.

Step sizes, resets and scan
---------------------------

The step of each pair (4 bits) runs from its step schedule to the column station
above the partition, which registers it before ``lms_step``. That register is
part of the error loop timing in the interface document, section "Adaptation".
``rst_n`` and ``ring_rst_n`` run from the west edge to every partition's
synchronizers, bounded to 1,000 ps and with no hold check, because each level
synchronizes them. ``scan_in`` and ``scan_out`` of each partition (6 bits each)
run between the west-edge pins and the partition's north pins with no station,
because scan moves at 10 ns in the ``shift`` mode. ``scan_en`` and ``test_mode``
are static within each mode and reach every scan flop through a buffer tree.

Layers and tracks
-----------------

The broadcast runs mostly on M4 and M2 rather than on M6, and the equalizer
buses mostly on M3 and M5 rather than on M7, because the strip has rows under it
and the router chose the lower layers there. Every bus meets its cycle with
margin, so the layers were left to the router. The ``clk`` trunk runs on M6 and
M7 with double spacing only, because the kit's width table for M6 and M7 steps
from 0.032 um to 0.16 um and has no double width.

Along the strip M6 offers about 780 tracks (50 um at a 64 nm pitch), less the
power straps, which take about a fifth of them, and the ``clk`` trunk. Counted from the widths in the table, the
buses along the strip need 36 tracks for the broadcast, 9 for the ring return,
48 for scan, 4 for the resets and test controls and 16 for the steps, 113
tracks or about 15%.

Release 1.2
-----------

The grade runs ``clk`` at 909 ps on the same routes, stations and registers.
The table below gives each bus as the routed top of run grade-1100 has it,
with the grade's partition views, and ``make buses-1100`` writes it. The
equalizer error groups keep the least setup slack (+30.3 ps), because their
window between the die pins and the registers is now 259 ps.

.. include:: tables/1.2/buses.rst
