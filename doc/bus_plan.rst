Titicaca-RFC bus plan
=====================

The long buses of Titicaca-RFC run along the strip at the north edge of the top
or straight across it. The strip is 50 um high and spans the die, about 323 um
at the planned outline. The top routes on M1 to M7, with M6 running east to
west and M7 north to south, and it may pass over the partitions on M6 and M7
only. The partitions have no feedthroughs, so no signal of the top passes
through a partition, and the buses below need none of the space over the
partitions. Repeaters stand only in the strip, because the top has no rows over
the partitions. No layout has been routed yet, so the worst slack of each bus
is not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 14 9 24 9 9 14 12 9

   * - Bus
     - Width
     - Route
     - Layers
     - Feed-throughs
     - Stations
     - Repeaters
     - Worst slack
   * - reference broadcast
     - 4 x 9
     - from each lane along the strip to the column station of each
       partition, up to three partition pitches (about 240 um)
     - M6
     - none
     - one, the column station
     - in the strip
     - not yet measured
   * - common-mode northward
     - 9
     - inside each partition from the input register at the south edge to the
       station at the north edge (about 106 um)
     - M5
     - none
     - one, the station at the north edge
     - by the partition flow, inside the partition
     - not yet measured
   * - ring return
     - 9
     - from the ``ring_out`` pins of ``u_pair3`` along the strip to the
       ``ring_out`` pins on the west edge (about 310 um)
     - M6
     - none
     - two, on ``ring_clk``
     - in the strip
     - not yet measured
   * - ``eqP_*``
     - 26 a pair
     - from the north die pins straight across the strip to the partition pins
       (about 50 um)
     - M7, down to the partition pins on M5
     - none
     - one, the registers of the top under the pins
     - none planned
     - not yet measured
   * - scan, resets and step sizes
     - 68
     - from the west edge along the strip to the centre of the north edge of
       each partition (up to about 280 um)
     - M6
     - none
     - step sizes registered in the column station
     - in the strip
     - not yet measured

Reference broadcast
-------------------

Each lane drives its reference (8 bits and a valid) from the scale register at
edge 5 to the four column stations, which register it at edge 6. The scale
register drives the bus with no logic after it. The longest run, from the lane
above ``u_pair0`` to the column station above ``u_pair3`` or back, is three
partition pitches of 79.8 um, about 240 um. It passes over the capture RAMs at
the centre of the strip, where no repeater can stand for about 33 um. Between
the two central partitions the bits of all four lanes pass, so the bus is 36
wires wide there. If you add a station to this bus, the differential path is
matched by its parameter, as the plan (Titicaca-RFC plan) explains in section
"Sample path and latency", and the sample latency in the interface document
changes.

Common-mode northward
---------------------

The partition registers ``adc_cm`` at its south edge (edge 1) and carries it
the height of the partition, about 106 um, to the common-mode station at its
north edge (edge 2), which drives ``cm_out``. The lane of the top registers it
just above the partition at edge 3. The whole route lies inside the partition
on the layers of the partition, and the partition flow buffers it as it does
any other net. The top adds nothing over the partition.

Ring return
-----------

A byte leaves ``u_pair3`` at the east corner of its north edge and passes two
stations of the top on ``ring_clk`` before ``ring_out``. The stations are
counted in the ring latency that the interface document gives. Timing-driven
placement sets their positions along the route. Each of the three segments has
a 10 ns cycle, and on the last the output budget of 4.5 ns leaves 5.5 ns
inside the block.

Equalizer buses
---------------

Per pair, ``eqP_sample`` and ``eqP_error`` with their valids are 26 wires. The
top registers ``eqP_error`` under its die pins and ``eq_sample`` under the
``eqP_sample`` pins, so the route across the strip is a whole cycle between
registers of the two levels, with a 400 ps budget at the partition pins, and
the equalizer keeps its 650 ps. The die pins and the partition pins alternate
sample and error bits in the same order with a free track between pins, so the
26 wires run straight and parallel on M7.

Scan, resets and step sizes
---------------------------

``scan_in`` and ``scan_out`` of each partition (6 bits each, 48 wires for the
four), ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` run from the
west-edge pins to the centre of the north edge of each partition, at most about
280 um for ``u_pair3``. The steps of the four pairs (4 bits each) run from the
step schedules to the column stations, which register them before
``lms_step``. That register is part of the error loop timing in the interface
document, section "Adaptation". The resets are asynchronous and each level
synchronizes them, scan moves at 10 ns in the ``shift`` mode, and ``scan_en``
and ``test_mode`` are static within each mode, so none of these signals needs a
station. ``scan_en`` reaches all scan flops and clock gates and is driven
through a buffer tree.

Tracks
------

Along the strip M6 offers about 780 tracks (50 um at a 64 nm pitch), less the
power straps and the ``clk`` trunk. Counted together, the buses above need 36
for the broadcast, 9 for the ring return, 48 for scan, 4 for resets and test
controls and 16 for the steps, 113 tracks or about 15%.
