Titicaca-RFC plan
=================

Titicaca-RFC cancels radio-frequency interference on the four twisted pairs of
one port of a multi-gigabit Ethernet PHY receiver. The common-mode sample of
each pair is the interference reference. The top level, ``rfc_top``, removes DC
from the four references, scales them and broadcasts them to four identical
pair partitions. Each partition, ``rfc_pair``, filters all four references,
subtracts the estimate from the differential sample of its pair and sends the
corrected sample to the equalizer. The slicer error that the equalizer returns
adapts the filter coefficients by sign-error LMS. Configuration, coefficient
access and capture read-back travel on a byte-wide register ring on a separate
clock.

The PHY has one block per port. The block is built in ASAP7 for 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). For ports, registers, formulas and the timing
of everything visible at the pins, use the interface document (Titicaca-RFC
interface). This document gives the structure behind them, the floorplan and
the clocking. Its figures are planned values. Measured values are
recorded with the run that made them in the run records, and no run has been
made yet.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - Level
     - Module
     - Instances
     - Build
   * - top
     - ``rfc_top``
     - one
     - hardened, with the partitions as macros
   * - pair partition
     - ``rfc_pair``
     - ``u_pair0`` to ``u_pair3``
     - hardened once, one GDS and one constraint set for all four

The top contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - Clock
     - Function
   * - lane, one a pair
     - ``clk``
     - Registers ``cm_out`` of its partition, removes DC with a
       leaky-integrator mean, scales by an 8-bit gain, rounds and saturates to
       an 8-bit reference, and drives the broadcast.
   * - column station, one a pair
     - ``clk``
     - Registers the four references and the step of the pair above its
       partition and drives ``ref_in``, ``ref_in_valid`` and ``lms_step``.
   * - equalizer port, one a pair
     - ``clk``
     - Registers ``eqP_error`` under its pins and ``eq_sample`` of the
       partition before ``eqP_sample``.
   * - step schedule, one a pair
     - ``clk``
     - Moves the step of the pair from an initial to a final value.
   * - capture
     - ``clk``
     - Writes 1,024 sample times of the four references into two single-port
       RAMs and serves ring reads of them.
   * - ring node and register block
     - ``ring_clk``, ``clk``
     - The first node of the ring and the registers of the top.
   * - ring stations, two
     - ``ring_clk``
     - Delay the ring return by one ring cycle each.
   * - reset synchronizers
     - ``clk``, ``ring_clk``
     - Release ``rst_n`` and ``ring_rst_n`` for the registers of the top.
   * - ``adc`` port buffers
     - none
     - One buffer for each ``adc`` pin, added in layout in the south band.

Each partition contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - Clock
     - Function
   * - input stage
     - ``clk``
     - Registers ``adc_*`` at the south edge and treats them as invalid until
       the reset sweep has ended.
   * - common-mode station
     - ``clk``
     - Registers the common-mode sample at the north edge and drives
       ``cm_out``.
   * - differential delay
     - ``clk``
     - Delays the differential sample to the stage of the products of the same
       sample time.
   * - reference input and tap line
     - ``clk``
     - Registers ``ref_in``, replaces an invalid reference with zero and holds
       ``TAPS`` samples of each reference.
   * - filter
     - ``clk``
     - 4 x ``TAPS`` products of 8 by 12 bits, a carry-save tree with the
       differential sample as one more row, final add, round and saturate to
       12 bits.
   * - LMS
     - ``clk``
     - Pointer, read-ahead of the word at the pointer, increments,
       read-modify-write with clamp and bypass, and the 12-bit coefficient
       copies that feed the products.
   * - coefficient RAM
     - ``clk``
     - 1R1W regfile behind a wrapper, two coefficients a word.
   * - reference delay line
     - ``clk``
     - 1R1W regfile behind a wrapper, flop stages for the fixed offset, and a
       delayed tap line that gives the LMS the references of the sample whose
       error arrives.
   * - reset sweep
     - ``clk``
     - Clears the coefficient RAM and the copies after a core reset, and holds
       the increment at zero until the delay line has refilled.
   * - ring node and register block
     - ``ring_clk``, ``clk``
     - A node of the ring and the registers of the partition.
   * - reset synchronizers
     - ``clk``, ``ring_clk``
     - Release ``rst_n`` and ``ring_rst_n`` for the registers of the partition.

Both levels use the same wrapper modules for synchronizers (``rfc_sync``),
reset synchronizers (``rfc_reset_sync``), clock gates (``rfc_clock_gate``) and
the two halves of a ring node (``rfc_ring_node`` on ``ring_clk`` and
``rfc_cfg_port`` on ``clk``). Each RAM sits behind a wrapper as well.

Sample path and latency
-----------------------

Each stage accepts one sample per pair per cycle and nothing stalls, so the
block sustains one corrected sample per pair per cycle. The table counts clock
edges from the sample at the ``adcP`` pins, as the interface document does.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Level
     - Stage
   * - 1
     - partition
     - input registers at the south edge (``adc_*``)
   * - 2
     - partition
     - common-mode station at the north edge, drives ``cm_out``
   * - 3
     - top
     - lane input register above the partition
   * - 4
     - top
     - DC removal
   * - 5
     - top
     - scale, round and saturate to 8 bits, drives the broadcast
   * - 6
     - top
     - column station above each partition, with the four references and the
       step of the pair
   * - 7
     - partition
     - ``ref_in`` register, where an invalid reference becomes zero, and the
       start of the tap line and the reference delay line
   * - 8, 9
     - partition
     - 8 x 12 products and the carry-save tree over 4 x ``TAPS`` products plus
       the differential row
   * - 10
     - partition
     - final add, round and saturate to 12 bits, drives ``eq_sample``
   * - 11
     - top
     - output register under the north pin group of the pair, drives
       ``eqP_sample``

The differential sample must meet the products of the references of the same
sample time. It enters the tree as one more row, six registers after its input
register at this plan. The RTL derives that delay from the depth of the
reference path as one parameter, so a station added to the reference path is
matched on the differential path without a second edit.

The planned latency is 11 cycles against the bound of 18 that the PHY latency
budget sets. The margin of seven cycles is kept for stations that placed timing
may ask for, mainly on the broadcast. If you add a station on this path, the
latency in the interface document changes and must be updated together with
the RTL.

The error loop is short.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Level
     - Stage
   * - 1
     - top
     - ``eqP_error`` register under the north pin group of the pair
   * - 2
     - partition
     - ``eq_error`` and ``lms_step`` registers at the north edge
   * - 3
     - partition
     - both updated coefficients of the word registered, written to the RAM and
       loaded into the copies

The word at the LMS pointer is read ahead in each cycle, so the cycle before
edge 3 is left for the sign of the error, the add, the clamp and the bypass.
The planned error latency is 3 cycles against the bound of 7 that LMS stability
sets.

Two 23-bit coefficients share a RAM word, so the coefficient RAM holds
2 x ``TAPS`` words. The pointer moves to the next word on each valid error, so
that no gap pattern of ``eq_error_valid`` can starve a word. With errors every
cycle each tap adapts once in 2 x ``TAPS`` cycles (10 at the plan). Each write
into the coefficient RAM, whether from the LMS, the ring or the reset sweep,
loads the 12-bit copies of the written coefficients in the same cycle, so the
copies always match the RAM. The update formula, the clamp and the alignment of
each reference with its error are specified in the interface document, section
"Adaptation".

The step of each pair comes from its step schedule in the top and is registered
in the column station. Step 0 is the reset value and freezes adaptation (see
"Clock gating" below).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 11 24 15 10 22

   * - Use
     - Level
     - Macro
     - Size (um)
     - Count
     - Access
   * - capture buffer
     - top
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - 2
     - written every other cycle while capturing, read by the ring in the
       other cycles
   * - coefficients
     - partition
     - ``fakeregfile_32x46``, 1R1W
     - 6.08 x 16.8
     - 1 each, 4 in all
     - one read and one write a cycle
   * - reference delay
     - partition
     - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     - 1 each, 4 in all
     - one write and one read every other cycle

The sizes follow from the data.

- The capture buffer holds 1,024 sample times of four 8-bit references, which
  is 32 kbit. Two sample times fill a 64-bit word, so 512 words occupy the two
  256 x 64 macros, and a capture writes one word every other cycle.
- The coefficient RAM holds 4 x ``TAPS`` coefficients of 23 bits, two a word,
  in 2 x ``TAPS`` of its 32 words (10 at the plan, 12 at ``TAPS`` = 6).
- The reference delay holds up to 128 sample times of 32 bits, two a word, in
  the 64 words of its macro. Its register holds the round trip of the equalizer
  between ``eqP_sample`` and ``eqP_error`` at the die pins (0 to 128). The
  fixed offset of the pipeline stages is added inside the partition with flop
  stages after the read register of the RAM.

The project writes behavioural models of the three macro types with the pins of
their LEF, because the regfile models in the PDK have the wrong ports. The
Liberty views of these macros are typical only, so timing figures at their pins
are estimates.

The coefficient RAM serves one access a cycle, a slot. A slot serves a valid
error at the pointer, a ring access or nothing, and a read of a word whose
write is still in the pipeline takes the newest value through a bypass. The
ring reads the capture buffer only in cycles without a capture write. The
outcomes are specified in the interface document, sections "Coefficient
access", "Capture" and "Meetings on one resource". The read-modify-write with
its bypass and clamp is one of the two named critical paths.

Configuration ring
------------------

Each level has one ring node. The ring side of the node forwards each byte one
ring cycle later and takes the frames addressed to it. The core side completes
the access in the register block of the level. The two sides pass each access
with a four-phase request and acknowledge through two-stage synchronizers, idle
on both sides after reset. The ring side holds the command, address and data
from the rise of the request until the acknowledge falls. The core side copies
them into local registers in the cycle in which its synchronized request
rises and completes the access from the copies. A core-reset flag, synchronized
into the ring domain with an asynchronous clear so that a short pulse is not
missed, withdraws a pending request.

The ring runs from ``ring_in`` through the node of the top, then ``u_pair0`` to
``u_pair3``, then two stations of the top to ``ring_out``. Frames, hop counts,
status and the behaviour under each reset are specified in the interface
document, section "Register ring".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - sample path, LMS, capture, configuration registers, core side of each
       ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring side of each ring node and the two ring stations

The two clocks meet only inside the ring nodes, at the handshake synchronizers
and the core-reset flag. The constraints bound these crossings and give each
exception its reason.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in each level, so the top and each partition release their
registers separately. The synchronizer flops have an asynchronous clear. The
registers behind them use a synchronous reset because the scan flops of ASAP7
have no asynchronous reset, and datapath registers have no reset. ``test_mode``
holds the synchronizer outputs inactive, so a reset pin cannot disturb a scan
test. What each reset alone does, and the first edge at which each port accepts
a transfer again, are specified in the interface document, section "Resets".

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Sign-off holds ``scan_en`` and ``test_mode`` at these values by case analysis.
The flow leaves them free, so that placement and routing repair the shift paths
and the functional paths together. In each mode each output has a delay, or a
false path with a written reason.

Timing
------

Setup is closed at the slow corner and hold at the fast corner, with 30 ps of
setup and 10 ps of hold uncertainty and 5% on-chip variation on cells and nets.
The two named critical paths are the carry-save tree over 4 x ``TAPS`` products
plus the differential row, and the coefficient read-modify-write with its
bypass and clamp. Both lie inside the partition, which is built once. The port
paths of the partition differ in length at the four positions, so flat timing
across both levels with extracted parasitics confirms all four with one
constraint set. The port budgets of both levels are given in the integration
notes (Titicaca-RFC integration notes), section "Port budgets".

The speed grade of release 1.2 runs ``clk`` at 909 ps (1.1 GHz) with the same
function, latencies, outline and pins. The port delays keep their values in
ns, so every window inside the block loses 91 ps. Between an ``eqP_error`` pin
and its register in the top, 259 ps remain of the 350 ps at 1.0 GHz, or
229 ps after the setup uncertainty. The partition's paths from its input pins
to its first registers keep 369 ps on the ``adc`` pins and 509 ps on the
north pins. Both levels are laid out anew for the grade, and the integration
notes give its budgets in section "Release 1.2".

Floorplan
---------

The die is a rectangle about twice as wide as tall, set by the port pitch of
the PHY. The four partitions stand along the south edge in pair order from west
to east, each under the ``adc`` pins of its pair and all in orientation R0.
Below them a band of top rows holds the ``adc`` port buffers, so that each
``adc`` pin reaches its partition pin through one buffer and a short stub. The
logic of the top and the two capture RAMs form a strip along the north edge.

Sizes
~~~~~

Let ``A`` be the core area of a partition at 54% utilization, ``W`` and ``H``
its width and height, ``S`` the height of the strip and ``B`` the height of the
south band. The channels between partitions and the margins at the west and
east edges are 4 um, so the die is ``4W + 20`` um wide and ``H + S + B`` um
high. A width of twice the height gives::

   W = (2(H + S + B) - 20) / 4
   W x H = A

With ``S`` = 50 um and ``B`` = 6 um the first line becomes ``W = H/2 + 23``.
For the estimated ``A`` of 8,000 um2, ``H`` is 105.6 um and ``W`` is 75.8 um,
and the die is 323.1 x 161.6 um. The outline is recomputed from the measured
partition area at RTL freeze, when it joins the limits of the specification.
You then solve the same two lines with the measured ``A``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Value
     - Basis
   * - partition core area ``A``
     - 8,000 um2
     - estimate at 54% utilization
   * - partition ``W`` x ``H``
     - 75.8 x 105.6 um
     - derived
   * - strip height ``S``
     - 50 um
     - 42 um capture RAMs and 8 um of rows below them
   * - south band ``B``
     - 6 um
     - eight rows of 0.27 um (2.16 um) with their taps, and clearance to the
       die edge and the partitions
   * - channels, west and east margins
     - 4 um
     - limit 12 um
   * - die
     - 323.1 x 161.6 um
     - derived

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 9833b30 on. Later changes need a reason from a
report, a review or a failing test. At the freeze the synthesized partition
holds 10,326 cells (TAPS = 6) with 1,550.7 um2 of cell area. Scan flops add
137.2 um2 and the two regfiles 336.2 um2, and 3% is allowed for placement
growth, taps and port buffers. At 54% this gives a measured ``A`` of
3,902.3 um2. The two lines above then give ``H`` = 68.29 um and ``W`` =
57.14 um. On the placement grid the outline is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - partition core
     - 57.132 x 68.040
     - 3,887.3
   * - partition die (0.54 um margin)
     - 58.212 x 69.120
     - 4,023.6
   * - top die
     - 254.880 x 125.280
     - 31,931.4

The top die is four partitions with 4.428 um channels and 4.32 um margins,
a 5.94 um south band and a 50.06 um strip, each rounded to the row and track
grids. Its aspect is 2.03. The estimate above stays as the derivation's first
use. The routed partition (run pair-route-1) reached 54.8% utilization. Both
die areas joined the limits of the specification as goals on
``die_area_um2``: at most 4,024 um2 for ``rfc_pair`` and 31,932 um2 for
``rfc_top``.

At 54% the 8,000 um2 of a partition hold about 4,320 um2 of cells and macros.
The two regfiles take 336 um2 of it, which leaves about 0.16 um2 for each of
the 25,000 planned cells. The channels use 4 um of the 12 um that the
specification allows. They hold no rows and no signals, because all
partition pins are on the north or the south edge. Outside the capture RAMs the
strip has about 14,750 um2. The 15,000 planned cells of the top, at the same
average size, take about 2,400 um2 of it, so the height of the strip is set by
the RAMs and not by the logic.

With the origin at the south-west corner of the die, the planned outline places
the large objects as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Object
     - x (um)
     - y (um)
   * - ``u_pair0``
     - 4.0 to 79.8
     - 6.0 to 111.6
   * - ``u_pair1``
     - 83.8 to 159.6
     - 6.0 to 111.6
   * - ``u_pair2``
     - 163.6 to 239.4
     - 6.0 to 111.6
   * - ``u_pair3``
     - 243.4 to 319.1
     - 6.0 to 111.6
   * - west capture RAM, R0
     - 144.8 to 161.6
     - 119.6 to 161.6
   * - east capture RAM, MY
     - 161.6 to 178.3
     - 119.6 to 161.6

Macros
~~~~~~

In each partition the two regfiles sit flush in the north-east corner in R0.
Their pins are all on the west side, in M4, and face the logic. The delay RAM
takes the corner and the coefficient RAM sits below it, a stack 44.8 um deep.
The LMS logic lies west of the coefficient RAM, the products and the tree fill
the middle of the north half, and the differential delay and the common-mode
station run as a column from the south pins to the north pins.

The capture RAMs sit back to back at the centre of the strip, flush with the
north edge, the west one in R0 and the east one in MY, so that their pins face
the lanes on either side. Above each partition the strip holds its lane, its
column station and the registers of its ``eqP`` pin group. The ring node, the
reset synchronizers and the west-edge pins are at the west end of the strip.

This follows the macro placement planning rules (section "Planning rules").
The macros stand at the periphery with their pin sides turned inward to the
logic, the capture RAMs abut on their sides without pins, and no stack is more
than two deep. The regfiles take only the east 8.4 um of the north edge of a
partition, and the pin groups stay west of them, so the area next to the pins
is left to standard cells.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - Level
     - Edge
     - Position
     - Ports
   * - partition
     - south
     - under the ``adc`` pins of the pair
     - ``adc_diff``, ``adc_diff_valid``, ``adc_cm``, ``adc_cm_valid``
   * - partition
     - north
     - west corner
     - ``ring_in_data``, ``ring_in_frame``
   * - partition
     - north
     - centre
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - partition
     - north
     - between the centre and the corners
     - ``cm_out``, ``ref_in``, ``lms_step``, ``eq_sample``, ``eq_error`` and
       their valids
   * - partition
     - north
     - east corner, west of the delay RAM
     - ``ring_out_data``, ``ring_out_frame``
   * - top
     - south
     - under the ``adc`` pins of each partition
     - ``adcP_*``
   * - top
     - north
     - one group above each partition, clear of the capture RAMs
     - ``eqP_sample``, ``eqP_error`` and their valids
   * - top
     - west
     - at the height of the strip
     - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``ring_in_*``, ``ring_out_*``

Within each north group the sample and error bits alternate
(``eqP_sample[0]``, ``eqP_error[0]``, ``eqP_sample[1]``, ...) with a free track
between pins, as the "Quick Guidelines on Floorplaning" advise for sliced buses
(section "Pin Placement"). The partition pins of ``eq_sample`` and ``eq_error``
follow the same order, so the wires across the strip run parallel.

Pin count does not constrain the outline. With a free track beside each pin,
the 111 north pins of a partition need about 10.7 um of M5 (48 nm pitch), and
about 65 um of that edge lies west of the delay RAM. Counted at 64 nm, the
pitch of M6 and M7, a north group of the top (26 pins) needs about 3.3 um, and
each of the two groups next to the capture RAMs has about 61 um of edge clear
of them. The 80 west-edge pins need about 10.2 um of the 50 um that the strip
offers on that edge.

Aspect ratio
~~~~~~~~~~~~

The "Quick Guidelines on Floorplaning" (section "Aspect Ratio") note that the
routing capacity in one direction grows with the side of the box across that
direction, and that a strongly pipelined netlist tolerates an elongated shape.
The strip is such a case. At 323 x 50 um it offers about 780 tracks of M6 along
its length, of which the long buses take at most 113 (Titicaca-RFC bus plan,
section "Tracks"), and its logic is a row of pipeline stations. The partition
is 1.4 times as tall as it is wide. Its logic is mostly local to the north
half, and only the differential delay and the common-mode station span its
height.

Clock distribution
------------------

``clk`` enters on the west edge at the height of the strip. A trunk on M6 and
M7 with a double-width rule runs along the strip and feeds the tree of the top
and the ``clk`` pin of each partition. That pin is driven earlier than the
registers of the top by the insertion delay of the partition, so that the
registers of both levels share one mean arrival. Port budgets are counted
from that mean arrival. ``ring_clk`` enters on the west edge as well and is
balanced between the levels in the same way, because ring bytes pass between
nodes of the two levels on it.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Layers
     - Use
   * - partition
     - M1 and M2 rails
     - supply of the standard cells
   * - partition
     - M5 straps
     - supply pins of the partition, also over the regfiles
   * - top
     - M1 and M2 rails, M5 straps
     - supply of the strip and the south band
   * - top
     - M6 and M7 straps
     - over the whole die, joined to the M5 straps of the partitions
   * - top
     - M8 and M9 mesh
     - connection to the bumps

The specification allows a static drop of 2% on each rail. Sign-off judges the
drop at the typical corner's supply of 0.7 V, so the limit is 14.0 mV. The
drops of the two levels add, so the limit is split into 0.6% (4.2 mV) inside
the partition, from its M5 straps to its cells, and 1.4% (9.8 mV) in the top,
from the bumps to the partition pins. The bumps of the chip sit over the
block, VDD and VSS each on a 50 um pitch, with the two arrays offset by half a
pitch, so no point of the block is more than about 35 um from a bump of each
rail. Sign-off feeds each rail at points on the M9 straps under each 16 um pad,
because M9 is thin and the width of the pad matters. The worst partition corner
against the nearest bump is checked at trial placement with the measured power
of the partition. The specification assumes 2 mW for each 1R1W regfile and
3 mW for each single-port RAM, 22 mW for the ten macros. Each regfile's own
Liberty view already draws about 5.4 mW at the workload (5.9 mW at 909 ps),
so the drop analysis takes that figure and adds nothing to it, which is above
the specification's assumption. With release 1.5's gated clock pins the two
regfiles draw 7.45 mW together (about 4.2 and 3.2 mW), still above it. The capture RAMs' clock is gated while no capture or ring access
is pending, so their own view may draw nothing, and the analysis adds the
specification's 3 mW to each of them.

Scan
----

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after the first global placement. The chains keep these
rules:

- A chain holds at most 500 flops.
- A chain stays inside one level and on one clock.
- The stages of a synchronizer sit next to each other, and no chain ends on a
  first stage.
- Each chain starts and ends at a die pin on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 15 18 37

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chains
     - Capacity
   * - ``rfc_pair``, each instance
     - 5
     - 1
     - 2,500 ``clk`` flops, 500 ``ring_clk`` flops
   * - ``rfc_top``, its logic outside the partitions
     - 3
     - 1
     - 1,500 ``clk`` flops, 500 ``ring_clk`` flops

The four partitions and the top give 4 x 6 + 4 = 28 chains, which is the width
of ``scan_in`` and ``scan_out``. The first synthesis checks the flop counts
against the capacity. The flops of the reset synchronizers have an asynchronous
clear and no scan equivalent, so they stay out of the chains. The map of chains
to pins is given in the integration notes, section "Scan".

Clock gating
------------

Clock gates use the ICG cell of the PDK behind ``rfc_clock_gate``, with the
test enable on ``scan_en``, so that shift clocks all scan flops. Up to release
1.4 two gates serve the function. Release 1.5 adds 18 in each partition for
power, which the section "Power" lists.

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - Gate
     - Level
     - Open while
     - Registers behind it
   * - LMS increment
     - partition
     - the step is not 0, and after the step falls to 0 until a zero increment
       has been loaded
     - sign and increment registers
   * - capture
     - top
     - a capture runs or a ring access to the capture buffer is pending
     - capture logic

The pointer, the address, enable and data registers of the RAM, the
read-modify-write, the reset sweep and the reference delay line's shift
registers run on the free clock, because ring accesses and the sweep use them
at step 0. Release 1.5 gates the coefficient copies, the held half and the
read word of the reference line, each on the condition that loaded it, and
the regfiles' clock pins on their own enables. No register of the write path
reads any of them, so a closed gate replays nothing into it. A
gated register that the write path still read would replay its last value at
step 0. With errors every cycle and the step falling from 3 to 0, an increment
register stopped at +40 would drive all coefficients to the clamp, and a ring
write at step 0 would rewrite the other coefficient of its word with a stale
increment. The gate therefore closes only after a zero increment has been
loaded, and the write path keeps no gated register that then holds anything but
zero. If you add a register to the write path, keep it on the free clock. The
cases are DR-2, DR-16 and DR-17 of the design review (Titicaca-RFC design
review).

Sizing parameter
----------------

``TAPS`` is the number of taps per reference, 5 at the plan and legal from 4 to
6. The ports do not depend on it. It is set after the first synthesis to the
value that comes nearest 25,000 cells per partition, and the register
``PARAMS`` reads it back.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Quantity
     - ``TAPS`` = 4
     - 5
     - 6
   * - products per partition (4 x ``TAPS``)
     - 16
     - 20
     - 24
   * - rows of the tree, with the differential sample
     - 17
     - 21
     - 25
   * - coefficient words (2 x ``TAPS``)
     - 8
     - 10
     - 12
   * - cycles between updates of one tap, errors every cycle
     - 8
     - 10
     - 12
   * - cycles of the reset sweep
     - 8
     - 10
     - 12

Spare cells
-----------

From release 1.3 on, both levels carry clusters of spare cells in their base
layers, so that a later fix can be made by changing metal and vias alone. A
spare cell is placed, powered and tied off like any other cell, and an ECO
uses it by moving its input pins from the tie nets to logic nets and
connecting its output. The spares are no part of the cell counts and the
utilization that are compared with the specification's estimate. The README
gives both figures, with and without them.

Kinds
~~~~~

Every cluster holds each kind below. The flops are the scan flop of the rest
of the design, so that a register made from a spare is clocked and scanned
without new wiring. The AND kinds have their inputs tied high and the others
low, so that an input that a fix leaves unused can stay on its tie net.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Cell
     - Partition
     - Top
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 2
     - register, with D tied low; on the clock tree and in a chain
   * - ``AO33x2_ASAP7_75t_R``
     - 8
     - 11
     - 2:1 select, gated select, AND-OR; inputs tied high
   * - ``AND3x1_ASAP7_75t_R``
     - 2
     - 3
     - enables and wider ANDs; inputs tied high
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 2
     - inversion, the select's complement
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 1
     - inputs tied high
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 1
     - OR with an inverter
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - 1 each
     - compare, polarity
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 1
     - AND-OR; the AND inputs tied high
   * - ``BUFx6f_ASAP7_75t_R``
     - 1
     - 1
     - a net that must reach past its cluster, or a slow edge
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 1
     - ties the AND inputs
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 1
     - ties every other input and the flops' D

All spares are RVT, which leaks least, and no threshold can be changed in
metal. A cluster holds 22 cells in the partition and 26 in the top.

Sizing
~~~~~~

ECO 1 (run record eco1) added 66 cells to the partition. The table maps them
onto the kinds. Most of them are the 2:1 selects of the 46 increment bits.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - ECO 1 cells
     - Count
     - Spares
   * - ``AO33x2``
     - 41
     - 41 ``AO33x2``
   * - ``AO32x1``
     - 5
     - 5 ``AO33x2``, one input left high
   * - ``AO331x1``
     - 1
     - 1 ``AO33x2``, 1 ``NOR2x1``, 1 ``INVx2``
   * - ``INVx1``
     - 6
     - 6 ``INVx2``
   * - ``AND2x2``, ``AND3x1``
     - 3, 3
     - 6 ``AND3x1``
   * - ``AND4x1``, ``AND5x1``
     - 1, 1
     - 4 ``AND3x1``
   * - ``OR2x2``
     - 1
     - 1 ``NOR2x1``, 1 ``INVx2``
   * - ``XOR2x2``, ``XNOR2x2``, ``AO21x1``
     - 1 each
     - the same kinds
   * - ``SDFHx1``
     - 1
     - 1 ``SDFHx1``

One change of ECO 1's size thus takes 71 spares: 47 ``AO33x2``, 10
``AND3x1``, 8 ``INVx2``, 2 ``NOR2x1``, and one each of ``XOR2x2``,
``XNOR2x2``, ``AO21x1`` and ``SDFHx1``. A typical control fix takes far fewer.
A register with its enable is a flop, an ``AO33x2`` as the hold select and two
inverters (the select's complement and the flop's QN). A compare of a field is
an ``XNOR2x2`` a bit and ``AND3x1`` gates, a 2:1 select an ``AO33x2`` and an
inverter, and an inversion an ``INVx2``. The scan flop has no asynchronous
clear, so a register that must be reset takes the reset on A3 and B3 of its
``AO33x2``, or on one input where the enable already includes the reset.

Each level is sized for two changes of ECO 1's size, which take 94
``AO33x2``, 20 ``AND3x1``, 16 ``INVx2``, 4 ``NOR2x1`` and two of each other
kind. In the top, the strip's clusters alone meet that, since the band's
serve only the band. The top has fewer cells than a partition, so the same
need is a larger share of it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Level
     - Clusters
     - Spares and ties
     - ``AO33x2``
     - Share of the level's cells
   * - ``rfc_pair``, each instance
     - 14
     - 308
     - 112
     - 2.6%
   * - ``rfc_top``
     - 11
     - 286
     - 99 in the strip
     - 3.9%

The shares are of the logic cells of release 1.2 (11,636 and 7,400). A change
is local, so the clusters around the block that changes matter most. The
LMS update, where ECO 1 was made, has three clusters of its own. The run
record of spares gives the selects that lie near its registers.

Placement
~~~~~~~~~

Clusters stand on a grid over each level's rows, with one more at each block
where changes are likeliest. A grid cluster stands at the middle of its tile,
and a block's cluster at the mean place of the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Grid
     - Blocks
   * - ``rfc_pair``
     - 3 x 3 over the core, tiles of 19.0 x 22.7 um
     - register block with the configuration port, step control (step,
       pointer, fill count, sweep and word registers), and the LMS update's
       increment, current and write data registers, a cluster each
   * - ``rfc_top``
     - 3 x 1 along the strip, tiles of 85.0 x 48.3 um, and 2 x 1 along the
       band
     - register block, capture control (run, done, address, index and read
       state registers), and the DC removal of each lane, a cluster each

A point of a tile lies at most half the tile's diagonal from its middle, 14.8
um in the partition and 48.9 um in the top's strip. The rule is therefore that
no standard cell lies farther than 15 um (partition) or 55 um (top) from the
middle of the nearest cluster. The top's figure also covers the band, whose
``adc`` port buffers and hold buffers lie up to 51 um from a band cluster.
The spare rules measure the distance on the spare stage, as part of the
floorplan check, and again on the final layout, and fail over the rule. Run
record spares gives the figures.

The spares are placed after the logic's detailed placement and before the
clock tree. The spare stage reads each row's free sites from the database,
with every placed cell, the macros' halos and the hard blockages taken out.
A cluster is anchored on the free site nearest its middle that holds its
widest cell, so that a middle on a macro (the capture RAMs take the middle of
the top's strip) gives no split cluster. Each cell, the widest first, then
goes to the free site nearest the anchor and is fixed there. The check fails
a cell that lies more than 4 um (partition) or 5 um (top) from its cluster's
middle, and a middle on a macro. Gates and tie cells are dont_touch from the
spare stage on, and the flops from the clock tree on, because the tree
builder must connect their clock pins. No later stage moves, resizes, buffers
or removes a spare.

Connections
~~~~~~~~~~~

- Every input of a spare gate is tied through a tie cell of its cluster, and
  every output is open.
- A spare flop's D is tied low. Its clock pin is on ``clk``, and its scan
  enable on the scan enable net of the nearest flop of the logic on that
  clock. The register block's cluster has its second flop on ``ring_clk``,
  so each level has one spare register for the ring side.
- A spare flop joins that flop's chain just ahead of it. Its QN drives the
  next scan input, as every flop of a chain does. The chains stay inside the
  limit of 500, and the scan shift check runs through them.

An ECO that uses a spare flop thus gets a clocked, scanned register from metal
alone. It moves D from the tie net to the new logic, and it takes the flop's
output from QN, which keeps driving the chain. A band cluster's flops lie far
from every register of the logic, so their clock leaves and chain stubs are
long. They are kept, so that every cluster holds every kind.

Names
~~~~~

Every spare is named ``spare_CLUSTER_KIND_INDEX`` (``spare_g01_ao33x2_3``,
``spare_regs_sdfhx1_1``), and its tie cells ``spare_CLUSTER_tiehi_0`` and
``spare_CLUSTER_tielo_0``. The grid clusters are named ``g`` (partition), ``s``
(top strip) or ``b`` (top band) with their column and row, and the block
clusters ``regs``, ``step``, ``increment``, ``current``, ``write``,
``capture`` and ``lane0`` to ``lane3``. Sign-off needs no exception for the
spares, so none names them. A list that must name them can do so by
``spare_*``.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A fix that uses spares changes metal and vias from M1 up, since the cells'
pins are on M1. It must keep the following.

- No cell is added, removed, moved or resized, and the fill stays. The ECO
  stage therefore removes no fill and runs no repair that adds or sizes
  cells. A hold or slew miss is mended by a spare used as a buffer (an
  ``AO33x2`` or ``AND3x1`` with its other inputs high, or the ``BUFx6f``), or
  by a longer route.
- A used spare keeps its name, and its ``dont_touch`` is cleared, together
  with that of its tie nets, before its pins are moved.
- Loads move off a replaced cone, whose old gates stay in place with their
  inputs connected and their outputs open.

Sign-off's frozen check of such a change keeps ``ports``, ``placement``,
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``
against release 1.3's final layout, with ``layers`` unset, since the pins on
M1 must change. Its goals hold ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and bound ``nets_rerouted`` by the
change. The ``logic`` item does not hold, because the netlist changes.

A change in the partition needs the partition's abstract and its three
timing views written again from the changed layout. The top's sign-off then
names the new views, GDS and report, and flat timing is run again. Where the
top's own layout does not change, its frozen check stops with "frozen.start
is the final layout itself", as in release 1.1, and the byte comparison of
the two DEFs stands in.

ECO 2
-----

Release 1.4 adds ``CONTROL.ADAPT_HOLD`` to the partition and
``DC_SHIFT.DC_HOLD`` to the top (interface document, sections "Adaptation"
and "Reference conditioning"). It is made on release 1.3's routed databases
from spares and metal alone, so the base layers, the clock tree and every cell
of release 1.3 stay as they are.

Function
~~~~~~~~

In the partition, ``ADAPT_HOLD`` is one more term of the condition that
zeroes the increment, beside step 0, the refill hold and a zero error. The
update then writes each word back unchanged and the pointer still moves, so
ring accesses and the copies behave as under step 0. It is stored like
``ERROR_INVERT``, from bit 1 of the same write, with the same synchronous
reset, and read back as bit 1 of ``CONTROL``.

In the top, the hold acts on the valid that steers each lane's mean update.
The lane computes ``track = sample_valid & ~DC_HOLD`` and uses it where it
used ``sample_valid`` for the step of the mean (the shifted target, the
shifted mean and the borrow), while ``dc`` and its valid keep
``sample_valid``. The reference therefore keeps its latency and validity and
carries the held mean. ``DC_HOLD`` is bit 4 of ``DC_SHIFT``, reset to 0, and
is read back with the shift.

Change lists
~~~~~~~~~~~~

Each level has a change list, ``eco/eco2_pair.tcl`` and ``eco/eco2_top.tcl``,
which the stage ``flow/common/metal_eco.tcl`` applies to a copy of release
1.3's final database. The lists were derived from the patched RTL as follows.
For each register that the patch adds or changes, the next-state and read-back
logic of the RTL was written as a sum of terms. Each term that release 1.3's
netlist already holds as a net was found by tracing the fan-in of the
neighbouring register of the same block (``error_invert`` in the partition,
``dc_shift[0]`` in the top) and of the increment's enable and the lanes'
``sample_valid``. The rest is built from spares. Sign-off's equivalence
check then compares each changed netlist with the patched RTL, synthesized
again, and the project's own proofs do the same for both levels, the top's
with the partitions and the capture RAMs as boxes.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Level
     - Spares used
     - Nets
   * - ``rfc_pair``
     - register block cluster: the register (``SDFHx1``), its hold select
       (``AO33x2``), its value (``INVx2``), the increment gate (``AND3x1``)
       and the read-back (``AO21x1``)
     - 4 new, and 10 whose pins change: 7 nets of the logic, the cluster's
       two tie nets and the spare flop's QN
   * - ``rfc_top``
     - register block cluster: the register, its hold select, its value, a
       ``BUFx6f`` to the lanes and the read-back (``NAND2x1``, ``AND3x1``);
       each lane's cluster: an ``INVx2`` and a ``NAND2x1``
     - 13 new, and 25 whose pins change: 14 nets of the logic, the five
       clusters' tie nets and the spare flop's QN

The new register is the spare flop of the register block's cluster. Its clock
pin stays on its leaf, its scan input and enable stay as the spare stage made
them, and its QN keeps driving the next scan input. The reset reaches it
through its select, as for the other registers of the block. In the top, A1
and B1 of the ``AO33x2`` take the complement of the block's reset. In the
partition, A2 takes it, and B2 takes the complement of the write enable that
``ERROR_INVERT`` uses, which already includes the reset. Every input of a
used spare that the list does not name stays on its tie net.

The top's register drives four lanes up to 60 um away. Its path to a lane's
mean adds the spare flop's slow clock-to-output, the long net and the gate to
the mean's own path, which had about 200 ps of slack from ``sample_valid``.
With an inverter ahead of the buffer and an ``AO21x1`` in each lane, the
ECO stage's own timing missed setup at lane 3 by 5.5 ps at the slow corner.
The lanes therefore take the register's QN through the ``BUFx6f``, with no
inverter on the way, and each lane forms ``~track`` with a ``NAND2x1`` from
``sample_valid`` (a spare inverter on the lane's ``sample_valid`` QN) and
the buffered QN. The same inverter drives the valid of ``dc``.

Frozen figures
~~~~~~~~~~~~~~

Sign-off's frozen check keeps ``ports``, ``placement``, ``base_layers``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline`` against release
1.3's final DEF of each level. The goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. The change
lists move the pins of 14 nets in the partition and 38 in the top, each of
which loses its wires and is routed again. The router may also patch the
wires of neighbouring nets where a new route passes, so ``nets_rerouted`` is
bounded by half as many again: 21 in the partition and 57 in the top.

Power
-----

Release 1.5 lays out release 1.4's function again at the grade's period of
909 ps, with ECO 1 and ECO 2 synthesized from RTL, and spends the layout on
power. Power is sign-off's own figure at TT on the bench's workload, where
errors arrive in 71% of the cycles and the references in 74%.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The groups below come from release 1.4's sign-off power check (run
release-1.4) by ``scripts/power_table.py``, which gives every leaf cell of
sign-off's instance table to one group: registers by their names, clock cells
by the clock network, and other logic by the registers that it feeds. The
full tables, with the split into internal, switching and leakage power and
the comparison with sign-off's own clock, sequential, combinational and macro
figures, are ``doc/tables/1.4/power_pair.rst`` and ``power_top.rst``. Rows
and totals marked (est.) rest on the regfiles' typical-only views, and the
capture RAMs' rows on the limits' 3.0 mW each besides their views' leakage,
so they are estimates. Sign-off's activity comes from a run without cell
delays, so glitch power is left out.

.. list-table:: Partition, release 1.4, 19.375 mW (est.)
   :header-rows: 1
   :widths: 40 15 12

   * - Group
     - mW
     - Share
   * - regfiles (est.)
     - 12.142
     - 62.7%
   * - product tree and its pipeline
     - 2.629
     - 13.6%
   * - clock tree
     - 1.109
     - 5.7%
   * - tap lines of the filter and the update
     - 1.059
     - 5.5%
   * - LMS read-modify-write
     - 0.628
     - 3.2%
   * - coefficient copies
     - 0.574
     - 3.0%
   * - reference delay line, without its regfile
     - 0.509
     - 2.6%
   * - error path and input registers
     - 0.252
     - 1.3%
   * - adder tree
     - 0.240
     - 1.2%
   * - register ring
     - 0.188
     - 1.0%
   * - spare cells and other logic
     - 0.045
     - 0.2%

.. list-table:: Top, release 1.4, 87.397 mW with the partitions (est.)
   :header-rows: 1
   :widths: 40 15 12

   * - Group
     - mW
     - Share
   * - four partitions (est.)
     - 77.502
     - 88.7%
   * - capture RAMs, 3.0 mW each by the limits (est.)
     - 6.258
     - 7.2%
   * - broadcast buses and their repeaters
     - 1.171
     - 1.3%
   * - DC lanes
     - 1.168
     - 1.3%
   * - clock tree
     - 0.783
     - 0.9%
   * - register block
     - 0.431
     - 0.5%
   * - capture, spare cells and other logic
     - 0.085
     - 0.1%

Nearly all of the regfiles' power is the energy of their clock pins: their
view charges 1.345 pJ for each rising and each falling edge of ``rclk`` and
``wclk``, 5.92 mW a regfile at 909 ps, whatever they read or write. Both
pins take every edge of ``clk``, while the delay memory reads and writes in
every other cycle and the coefficient memory with each valid error. The
coefficient copies (288 flops) load in about one cycle in 17 and take every
edge as well, at about 1.3 uW a flop. The top's own logic is 3.6 mW, and its
route stage resized cells on paths that met the margin (15.2% SLVT in release
1.4).

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 27 15 40

   * - Measure
     - Cause
     - Expected saving
     - Why function, latency, scan and timing stay
   * - a clock gate on each regfile clock pin, opened by that port's own
       enable (4 gates)
     - regfile clock pins take every edge (11.8 mW, 61.1% of the
       partition, in the regfiles' group of 12.1 mW)
     - 2.96 mW on the delay memory, 1.72 mW on the coefficient memory,
       4.7 mW a partition and 18.7 mW at the top (est.)
     - The gate passes exactly the edges at which the enable was high, the
       only edges that read or wrote. Read data is registered only in the
       cycle after a read, so holding the last word where the model gave X
       changes nothing used. No register is added. Each gate hangs on the
       trunk in place of the regfile's clock buffer, so the regfile keeps its
       early clock; its enable is registered (delay memory, both writes) or
       is the read enable from ``eq_error_valid``, which now ends at the gate
       on the trunk, about 70 ps ahead of the regfile pin (63.6 ps of slack
       at SS on run lp-4, DR-60).
   * - a clock gate for each word of the coefficient copies, opened by a
       write into that word (12 gates)
     - 288 copy flops take every edge and load in 6% of the cycles
       (0.39 mW, in the copies' group of 0.57 mW)
     - 0.35 mW a partition, less the gates' own 0.03 mW
     - The enable is the load condition of the copies, ``write_valid`` and
       the write address, from registers. The copies are outputs of the
       write path and no register of the path reads them, so a closed gate
       replays nothing (DR-16, DR-17).
   * - clock gates on the held half and the read word of the reference line
       (2 gates)
     - 96 flops loaded in every other cycle
     - 0.07 mW a partition
     - Both enables are registers (``write_now``, ``read_loaded``) and are
       the conditions that loaded them before.
   * - setup repair at the top only while the worst slack misses the margin
       (``SETUP_REPAIR=failing``)
     - the route stage sized the whole top, 884 cells to SLVT
     - about 6 uW of leakage at TT, and the SLVT share back to about 4%
     - Repair still runs wherever the margin is missed.

Every gate is an ``rfc_clock_gate`` with its test enable on ``scan_en``, so
shift clocks every flop and both ports of each regfile as before. Expected
totals are about 14.3 mW a partition and 67 mW at the top (est.), against goals of
18.2 and 82.1 mW (6% below release 1.4). The capture RAMs' 3.0 mW each is a
figure of the limits and is not a measure's to change.

Measured by sign-off's power check on the routed levels of run lp-4 (record
``runs/lp.rst``, tables ``doc/tables/1.5/power_pair.rst`` and
``power_top.rst``), the partition draws 14.447 mW and the top 67.741 mW (est.),
25.4% and 22.5% under release 1.4. Each measure shows in its group: the regfiles
fell by 4.688 mW to 7.454 mW (est.), the coefficient copies by 0.276 mW to
0.298 mW, and the reference delay line by 0.090 mW to 0.418 mW. The clock
tree rose by 0.059 mW to 1.169 mW: the 18 gates draw 0.052 mW and the
buffers below them another 0.052 mW, the rest of the tree 0.022 mW more, less
the 0.067 mW of the two regfile clock buffers that the gates replaced. The
copies kept 0.112 mW of their flops' 0.385 mW, more than a load in 17 would
leave, because their D pins now follow the write data where a hold
multiplexer stood. The top's own logic did
not fall: its clock tree rose by 0.012 mW and its buses by 0.094 mW with the
new partition's pin timing, and its SLVT share fell from 15.2 to 3.2%. The
partition's rose from 9.8 to 13.4%.

Weighed and not taken for the first layout: power recovery by sizing on
paths with slack (a trial on the first clock tree stage moved the SLVT share
from 39.4 to 34.1% with no slack given up, and is the second measure if the
first misses), a clock tree built for power (the tree is 5.7% of the
partition and its leaves are already 24 sinks each), hold buffers (0.3 mW of
repair buffers of every kind in the partition), and clock gates on registers
that load with most valid samples or errors, where a gate saves little.

Layout of releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow is release 1.3's with spares, in ``build/lp``, with these settings
on make's command line (``lowpower/lowpower.mk``), each of which enters every
stage's stamp. Release 1.6 lays out its copy of the sources, with the step
schedule's mend, in the same way:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Setting
     - Effect
   * - ``SPARE_BALANCE=1``
     - Each spare cell aims at the point that brings its cluster's mean back
       to the cluster's centre, so that free sites on one side do not pull a
       grid cluster off the place that the 15 um reach was planned from.
   * - ``RING_REGION=18``
     - The ring node, configuration port and register block stay within
       18 um of the partition's north edge, beside the ring and test pins.
   * - ``TEST_MODE_STATIC=1``
     - In the flow's own mode, ``test_mode`` is bounded by one core period
       from the port, as the resets are. Sign-off's modes hold it constant.
   * - ``BAND_KEEPOUT=1``
     - The stretch of the top's band beyond the reach of both band clusters
       takes no cells.
   * - ``SETUP_REPAIR=failing``
     - The top's route stage repairs setup only while the margin is missed.

The partition's clock gates shrink its logic, so in release 1.0's outline its
utilization at placement is 53.2%, under the 54% that sized the outline. The
floorplan check fails only above the target where the outline is given,
since a smaller netlist leaves the die as it was.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 15 25 12 28 20

   * - Item
     - Budget
     - Planned
     - How it is measured
     - Measured
   * - cells
     - 25,000 a partition, 15,000 in the top, about 115,000 placed cells and
       10 SRAM macros in the block
     - ``TAPS`` = 5, then 6. Corrected after trial synthesis: about 11,500
       placed cells a partition and 7,500 in the top, about 53,500 in the
       block, with 10 SRAM macros
     - synthesis, at the first run, and the final layouts
     - 10,326 a partition at TAPS = 6, 5,338 in the top (record: trial
       synthesis and the choice of TAPS). Placed: see the README's table
   * - placed timing
     - slack no worse than -50 ps (5% of 1 ns) at SS with scan, clock gates,
       OCV and uncertainty
     -
     - trial placement
     - +19.6 ps partition (pair-place-3), +23.7 ps top (top-place-1), ideal clocks
   * - sample latency
     - 18 cycles
     - 11
     - testbench, on RTL and the final netlists
     - 11 on RTL and on both levels' netlists
   * - error latency
     - 7 cycles
     - 3
     - testbench, on RTL and the final netlists
     - 3 on RTL and on both levels' netlists
   * - throughput
     - 1 sample per pair per cycle
     - 1
     - testbench, workload run
     - 1.000, workload run
   * - SLVT
     - at most 35% of cells per level
     -
     - project script on the final netlist
     - 6.0% partition, 14.5% top (final netlists)
   * - static drop
     - 0.6% (4.2 mV) partition, 1.4% (9.8 mV) top, at 0.7 V
     -
     - sign-off at each level
     - see the README's table
   * - utilization
     - 54% in the partition
     - 54%
     - project script on the placed partition
     - 53.7% placed, 54.8% routed (pair-place-3, pair-route-1)
   * - channels
     - at most 12 um
     - 4 um
     - project floorplan check
     - 4.428 um (top-route-4, the same floorplan in release-1)

Verification
------------

The self-checking testbench drives ``rfc_top`` against a cycle-accurate
reference model written from the interface document. You select a run with a
plusarg (for example ``+test=workload``). The partition is tested
where it stands in the top. The runs are listed below, and the design review
names the run that covers each of its cases.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - ``workload``
     - all pairs valid in each cycle with adaptation converging on injected
       interference, throughput and both latencies, activity for power
   * - ``core_reset``
     - core reset alone in mid-traffic at each phase of the ring handshake, the
       first access that each port allows afterwards, output equal to the model
       from the first sample after the sweep
   * - ``ring_reset``
     - ring reset alone in mid-traffic at each phase of the handshake,
       configuration and coefficients kept, a frame at the first allowed edge
   * - ``ring``
     - a different value written to one address of each of the five nodes and
       read back, back-to-back reads, refused frames, hop counts that reach no
       node, idle bytes, a frame strobe inside a frame
   * - ``coef``
     - coefficient access at step 0, ring writes under sustained errors,
       full-scale writes followed by increments of the same sign, a freeze in
       mid-adaptation, ring writes to each half of a word at step 0
   * - ``capture``
     - capture with read-back during and after it, a start while running
   * - ``gaps``
     - ``eqP_error_valid`` patterns of period 2 and 5, the step schedule
   * - ``delay``
     - round trips of 0 and 128, cancellation of interference equal to the
       reference at lag 0
   * - ``sweep``
     - a step write in the first cycle after the sweep, the refill hold, a core
       reset at step 0

Release 1.1 adds two runs to the patched testbench (ECO 1, run record of
eco1). ``control`` checks the ``CONTROL`` register: its reset value and bits,
a core and a ring reset each alone in mid-traffic, accesses in the first
cycle after each reset, the edge from which a write takes effect under valid
errors in every cycle, the zero error and step 0 at both polarities, and the
refusal, ring-reset and ``DELAY`` cases of the review (DR-25 to DR-31).
``converge_inverted`` is ``converge`` with the equalizer returning
``a(t) - y(t)`` and ``ERROR_INVERT`` at 1. To keep twelve runs, the patched
bench runs ``ring_reset`` and ``capture`` in one run, and ``sweep`` and
``delay`` in another, each second test after both resets.

Release 1.2 runs the same twelve runs with ``clk`` at 909 ps. Since release
1.2.1 the bench hands the model exact instants and places its frames from the
model's timing, so every run passes at every period from 0.909 to 1.0 ns (run
record of bench-period).

Release 1.4 adds three cases to the bench of ECO 2 (run record of
eco2-bench), each after an earlier run so that the list stays at twelve.
``adapt_hold`` follows ``converge_inverted``: it sets ``ADAPT_HOLD`` in the
settled closed loop, holds every coefficient read over the ring across 20
update rounds with nonzero errors, checks that a ``COEF_i`` write under the
hold sticks and that the residual meets the bound again after clearing.
``dc_hold`` follows ``slots``: it sets ``DC_HOLD`` on constant common-mode
offsets, steps them, and checks the broadcast reference against the model,
and the means tracking the step out after clearing. ``hold_resets`` follows
``gaps``: it runs each reset alone with both bits set, an access in the first
cycle after each, and the edge from which an ``ADAPT_HOLD`` write takes
effect under valid errors. Each counts the values and transitions of its bits
and fails if one is missing.

Besides the testbench, project scripts run a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, and flat timing across both levels. None of these runs has been made
yet.
