Titicaca-RFC bus plan
=====================

The long buses of Titicaca-RFC run along the strip at the north edge of the top
or straight across it. The strip is 50.22 um high and spans the die, 254.88 um
at the frozen outline, with partitions on a pitch of 62.64 um. The top routes
on M1 to M7 and may pass over the partitions on M6 and M7 only. The partitions
have no feedthroughs, so no signal of the top passes through a partition.
Repeaters stand only in the strip and the south band, because the top has no
rows over the partitions.

The figures below come from the routed top of run top-route-4, in the ``func``
mode (scan in ``shift``), from the bus report that ``make buses-top`` writes
with extracted parasitics. Lengths are the wire of all bits of the bus.

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 16 8 12 9 9

   * - Bus
     - Width
     - Route
     - Layers (share of wire)
     - Feed-throughs
     - Stations
     - Repeaters
     - Worst setup / hold (ps)
   * - reference broadcast, per lane
     - 9
     - lane to the four column stations along the strip, 1,830 to 1,880 um
     - M4 31-37%, M2 24-37%, M6 23-31%
     - none
     - one, the column station
     - 36 to 40
     - +499.0 / +28.4
   * - column station to partition
     - 40
     - station to the partition's north pins
     - M3, M4
     - none
     - the partition's ``ref_in`` register
     - 36
     - +459.0 / +47.1
   * - common-mode northward
     - 9
     - inside each partition, south pins to the north-edge station
     - partition layers, M1 to M5
     - none
     - one, the north-edge station
     - partition flow
     - met at the partition's sign-off (run pair-grid-1)
   * - ring return, ``u_pair3`` to station 0
     - 9
     - along the strip, 1,585 um
     - M4 35%, M6 33%
     - none
     - two, on ``ring_clk``
     - 27
     - +9,400 / +126.5
   * - ring, station 1 to ``ring_out``
     - 9
     - to the west edge, 805 um
     - M4, M6
     - none
     - as above
     - 26
     - +5,190 / +60.3
   * - ``eqP_*`` pins, registers and partition pins
     - 26 a pair
     - straight across the strip
     - mostly M3 and M5, M7 at ``u_pair1`` and ``u_pair2``
     - none
     - the top's registers under the pins
     - 52 to 68 hold buffers on the inputs
     - +52.7 / +13.8
   * - step sizes
     - 4 a pair
     - schedule to the column station along the strip
     - strip layers
     - none
     - the column station
     - 7 to 14
     - +323.5 / +22.1
   * - ``rst_n``, ``ring_rst_n``
     - 1 each
     - west edge to the synchronizers, 265 to 270 um
     - strip layers
     - none
     - the synchronizers of each level
     - 6 each
     - +373.3 / hold is not timed (asynchronous)
   * - scan (``shift``)
     - 28 in, 28 out
     - west edge to the chains, up to 1,499 um
     - strip layers
     - none
     - none
     - up to 26
     - +4,990 or more / +16.2

Two results differ from the plan. The broadcast runs mostly on M4 and M2
rather than M6, and the equalizer buses mostly on M3 and M5 rather than M7,
because the router chose the lower layers in the strip, which has rows under
it. Every bus meets its cycle with margin, so the layers were left to the
router. The ``clk`` trunk runs on M6 and M7 with double spacing only, because
the kit's width table for M6 and M7 steps from 0.032 um to 0.16 um and has no
double width.

Reference broadcast
-------------------

Each lane drives its reference (8 bits and a valid) from the scale register at
edge 5 to the four column stations, which register it at edge 6. The scale
register drives the bus with no logic after it. The longest run, from the lane
above ``u_pair0`` to the column station above ``u_pair3`` or back, is three
partition pitches of 62.64 um, about 190 um. It passes over the capture RAMs at
the centre of the strip, where no repeater can stand for about 33 um. Between
the two central partitions the bits of all four lanes pass, so the bus is 36
wires wide there. If you add a station to this bus, the differential path is
matched by its parameter, as the plan (Titicaca-RFC plan) explains in section
"Sample path and latency", and the sample latency in the interface document
changes.

Common-mode northward
---------------------

The partition registers ``adc_cm`` at its south edge (edge 1) and carries it
the height of the partition, about 68 um, to the common-mode station at its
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
power straps and the ``clk`` trunk. The routed top needs far fewer, since the
buses took the lower layers. Counted together, the buses above need 36
for the broadcast, 9 for the ring return, 48 for scan, 4 for resets and test
controls and 16 for the steps, 113 tracks or about 15%.
