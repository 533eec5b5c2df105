Titicaca-RFC integration notes
==============================

Titicaca-RFC is handed over as one hardened block, ``rfc_top``, which contains
four instances of the hardened partition ``rfc_pair``. The PHY uses one block
per port, so you place it four times, each with the ADC retimers of its port
against the south edge and the equalizer of its port at the north edge. Clocks,
resets, the register ring and scan enter on the west edge. The outline, from
the measured partition area at RTL freeze, is 254.880 x 125.280 um, as the plan
(Titicaca-RFC plan) derives in section "Floorplan".

Ports and registers are specified in the interface document (Titicaca-RFC
interface). The long buses inside the block are described in the bus plan
(Titicaca-RFC bus plan).

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Deliverable
     - Level
     - Form
   * - layout
     - ``rfc_pair``, ``rfc_top``
     - GDS, the top merged with the partition
   * - partition abstract
     - ``rfc_pair``
     - LEF
   * - partition timing views
     - ``rfc_pair``
     - Liberty at the slow and at the fast corner
   * - netlists
     - both
     - routed Verilog
   * - parasitics
     - both
     - SPEF at each corner
   * - constraints
     - both
     - SDC for the ``func`` and the ``shift`` mode
   * - port budgets
     - both
     - section "Port budgets" below
   * - pin orders
     - both
     - written by the floorplan with the layout
   * - bus plan
     - top
     - Titicaca-RFC bus plan

The Makefile builds these views from a clean checkout. None of them has been
built yet.

The Liberty view for each corner is written in a separate timing session, from
constraints without driving cells, so that a view carries neither the
clock-to-output of another corner nor the delay of a driver outside the block.
The top is timed on these views, which leave out the paths inside the
partition, so the sign-off of the block adds flat timing with extracted
parasitics across both levels. The RAMs have typical-only Liberty views, and
figures that rest on them are estimates.

Pin orders
~~~~~~~~~~

The north edge of the top carries one group for each pair above its partition,
in pair order from west to east. Within a group the sample and error bits
alternate (``eqP_sample[0]``, ``eqP_error[0]``, ``eqP_sample[1]``, ...) with a
free track between pins, and the matching pins of the equalizer should follow
that order. The ``adcP`` pins lie on the south edge under partition ``P``. All
other pins are on the west edge at the height of the strip. The floorplan
writes the exact order and position of each pin with the layout.

Clocking
--------

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other.
``clk`` enters on the west edge and runs along the north strip on a trunk in M6
and M7 with a double-width rule. The trunk feeds the tree of the top and the
``clk`` pin of each partition, which it reaches early by the insertion delay of
the partition, so that the registers of both levels share one mean arrival.
``ring_clk`` is distributed in the same way.

The port budgets below are counted from that mean arrival at the registers of
the level. When you balance the clock of the block against the ADC retimers and
the equalizer, count the insertion delay from the ``clk`` pin to that mean
arrival, 329.7 ps at SS and 197.2 ps at FF in run top-route-4. In the ``shift`` mode both clocks run
at 10 ns.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted asynchronously. Hold each one low for at least
three cycles of its clock. Either reset can be applied alone. A ring reset
leaves the filter running with its configuration and coefficients, and a core
reset leaves the ring passing frames. The first edge at which each port accepts
a transfer again is given in the interface document, section "Resets".

Each reset pin reaches five reset synchronizers, one in the top and one in each
partition. A release that falls close to a clock edge can be taken one cycle
apart by two of them, and the top and a partition would then count their first
running edge from different clock edges. To get the single release edge that
the interface document counts from, release ``rst_n`` from a register clocked
by ``clk`` and ``ring_rst_n`` from a register clocked by ``ring_clk``, within
the bound that the constraints of the block put on these pins.

While ``test_mode`` is 1 the synchronizers hold both resets inactive.

Scan
----

In the ``shift`` mode hold ``scan_en`` and ``test_mode`` at 1 and run both
clocks at 10 ns. In functional use hold both at 0. The 28 chains map to the
pins as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Chains of the level
     - Clock
   * - 0 to 2
     - ``rfc_top``
     - 0 to 2
     - ``clk``
   * - 3
     - ``rfc_top``
     - 3
     - ``ring_clk``
   * - 4 to 8
     - ``u_pair0``
     - 0 to 4
     - ``clk``
   * - 9
     - ``u_pair0``
     - 5
     - ``ring_clk``
   * - 10 to 14
     - ``u_pair1``
     - 0 to 4
     - ``clk``
   * - 15
     - ``u_pair1``
     - 5
     - ``ring_clk``
   * - 16 to 20
     - ``u_pair2``
     - 0 to 4
     - ``clk``
   * - 21
     - ``u_pair2``
     - 5
     - ``ring_clk``
   * - 22 to 26
     - ``u_pair3``
     - 0 to 4
     - ``clk``
   * - 27
     - ``u_pair3``
     - 5
     - ``ring_clk``

A chain holds at most 500 flops. In the routed layouts the partition's clk
chains hold 344 or 345 flops and its ring_clk chain 160, and the top's own
chains 337, 337, 338 and 164.

Power
-----

The block has one supply, VDD, and one ground, VSS. It connects to the chip
through its M9 mesh. Place the bumps for VDD and VSS over the block, each rail
on a 50 um pitch, with the two arrays offset by half a pitch. The drop budget
of the top, 1.4% or 8.8 mV at 0.63 V, assumes this array with current fed at
points along the M9 straps under each 16 um pad. The partition adds up to 0.6%,
for 2% in all. At the workload's activity a partition takes 21.5 mW and the
top's own cells and RAMs 9.4 mW. The sign-off analysis adds the specification's
2 mW for each 1R1W regfile and 3 mW for each single-port RAM to the power that
the RAMs' own views give, so these figures are above the specification's
assumption.

Port budgets
------------

Each budget is the external delay at the slow corner, counted from the mean
clock arrival at the registers of the level. The pins of the top are timed with
a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. These are first numbers, which
flat timing confirms, and one constraint set serves all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 14 14

   * - Level
     - Ports
     - Direction
     - Budget
     - Mode
   * - top
     - ``adcP_diff``, ``adcP_diff_valid``, ``adcP_cm``, ``adcP_cm_valid``
     - input
     - 450 ps
     - ``func``
   * - top
     - ``eqP_error``, ``eqP_error_valid``
     - input
     - 650 ps
     - ``func``
   * - top
     - ``eqP_sample``, ``eqP_sample_valid``
     - output
     - 650 ps
     - ``func``
   * - top
     - ``ring_in_data``, ``ring_in_frame``
     - input
     - 4.5 ns
     - ``func``
   * - top
     - ``ring_out_data``, ``ring_out_frame``
     - output
     - 4.5 ns
     - ``func``
   * - top
     - ``scan_in``
     - input
     - 4.5 ns
     - ``shift``
   * - top
     - ``scan_out``
     - output
     - 4.5 ns
     - ``shift``
   * - partition
     - ``adc_diff``, ``adc_diff_valid``, ``adc_cm``, ``adc_cm_valid``
     - input
     - 540 ps
     - ``func``
   * - partition
     - ``cm_out``, ``cm_out_valid``
     - output
     - 400 ps
     - ``func``
   * - partition
     - ``ref_in``, ``ref_in_valid``
     - input
     - 400 ps
     - ``func``
   * - partition
     - ``lms_step``
     - input
     - 400 ps
     - ``func``
   * - partition
     - ``eq_error``, ``eq_error_valid``
     - input
     - 400 ps
     - ``func``
   * - partition
     - ``eq_sample``, ``eq_sample_valid``
     - output
     - 400 ps
     - ``func``
   * - partition
     - ``ring_in_data``, ``ring_in_frame``
     - input
     - 4.5 ns
     - ``func``
   * - partition
     - ``ring_out_data``, ``ring_out_frame``
     - output
     - 4.5 ns
     - ``func``
   * - partition
     - ``scan_in``
     - input
     - 4.5 ns
     - ``shift``
   * - partition
     - ``scan_out``
     - output
     - 4.5 ns
     - ``shift``

The split between the levels follows from the cycle of 1,000 ps.

- The equalizer takes 650 ps of the cycle on ``eqP_error`` and on
  ``eqP_sample``. That leaves 350 ps between each pin and its register, 320 ps
  after the setup uncertainty, so the top registers these ports directly under
  their pins.
- The ADC retimers take 450 ps on the ``adc`` pins. The partition budget of
  540 ps leaves 90 ps for the port buffer in the south band, its stub and the
  clock skew between the levels, and 460 ps from the partition pin to its input
  register.
- The top registers all north ports of the partition in the strip, so each of
  these paths runs from a register of one level to a register of the other. The
  400 ps budgets give the top 400 ps for its clock-to-output and the wire
  across the strip, and the partition the other 600 ps.
- The ring and scan budgets leave 5.5 ns of the 10 ns cycle inside the level.
- Scan passes through the top to the partitions without a register, so the wire
  of the top adds to the 4.5 ns at the die pins before a partition scan pin.
  Flat timing in the ``shift`` mode checks the sum.

Measured figures
----------------

The figures below come from the partition's run pair-grid-1, whose whole
sign-off gave SIGNOFF PASS, and from the top's run top-route-4 and its sign-off,
as the run records give them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Measured
   * - partition die
     - 76 x 106 um (8,000 um2 estimate)
     - 58.212 x 69.120 um (4,023.6 um2)
   * - top die
     - 323 x 162 um
     - 254.880 x 125.280 um
   * - cells (synthesis)
     - 25,000 a partition, 15,000 in the top
     - 10,326 a partition, 5,338 in the top
   * - cells (routed, fill and taps aside)
     -
     - 11,348 a partition, 7,157 in the top
   * - insertion delay of the partition's ``clk`` registers
     - none planned
     - 164.5 ps (SS) and 96.0 ps (FF) from the partition's ``clk`` pin
   * - setup and hold slack of the partition
     - 0 ps or better
     - +51.6 ps (SS) and +6.6 ps (FF)
   * - setup and hold slack of the top, partitions by their views
     - 0 ps or better
     - +55.5 ps (SS) and +5.7 ps (FF)
   * - flat setup and hold across both levels
     - 0 ps or better
     - met in both modes at both corners, worst hold across the boundary +16.3 ps
   * - static drop
     - 0.6% partition, 1.4% top
     - 0.44% partition; the top is open (see the README)
   * - power at the workload activity
     - none planned
     - 21.5 mW a partition (15.1 mW of it in the regfiles), 9.4 mW in the top's own cells and RAMs
   * - SLVT share
     - at most 35%
     - 6.0% partition, 14.5% top
   * - sample and error latency, RTL and final netlists
     - 11 and 3 cycles
     - 11 and 3 cycles
   * - throughput
     - 1 sample per pair per cycle
     - 1.000
   * - scan chain lengths
     - at most 500 flops
     - 345 at most (partition 5 x 344 to 345 on ``clk``, 160 on ``ring_clk``)

The long buses and their slack are in the bus plan.
