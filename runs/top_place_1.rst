First placement of the top (top-place-1)
========================================

This run took the top level from its netlist through the floorplan, the power
grid, scan stitching and timing-driven placement, with the scripts in
``flow/top`` and the constraints in ``constraints/rfc_top.sdc``
(``make place-top``). The netlist came from ``tools/synth.tcl`` on the top RTL
then in ``rtl/``, with ``rfc_pair`` and ``fakeram_256x64`` as black boxes:
5,330 cells, 1,182 of them registers. The partition had no abstract yet, so the
floorplan read an abstract of the plan's outline (76 x 106 um) with the pin
order of ``flow/pair/pins.tcl``. The partitions have no timing views yet, so
paths into and out of them were not timed.

Outline
-------

The die follows from the partition's size. Channels and margins are the
smallest steps past 4 um on the 0.432 um grid that keeps the partitions' M5
pins on the top's tracks, and the height is a multiple of 2.16 um, so that the
capture macros stand flush with the north edge with their M4 pins on track.

=============================== ==================
Item                            top-place-1
=============================== ==================
die                             325.728 x 162.000 um
channels, east margin           4.352 um
west margin                     4.320 um
south band                      5.940 um (22 rows)
strip                           50.060 um
M9 feed points (VDD, VSS)       126, 120
=============================== ==================

Results
-------

Clocks are ideal at this stage, and the figures are at the slow corner.

=============================== ==================
Figure                          top-place-1
=============================== ==================
setup WNS                       +23.7 ps
setup TNS                       0
hold WNS                        +0.4 ps
placed cells, taps aside        5,934
cell area                       890.6 um2
top's rows filled               6.08 %
RVT, LVT, SLVT                  77.6, 14.8, 7.6 %
global route overflow           not run
DRC count                       not run
=============================== ==================

The worst setup path is the lane's DC removal, from ``u_lane0.sample[5]`` to
``u_lane0.mean[17]``: a flop driving 13.6 fF with a 177 ps slew, then a chain of
20 cells, 918.0 ps of arrival against 941.8 ps required. The worst hold
path runs into a capture macro (``u_capture.previous_sample[25]`` to
``u_capture.u_ram.u_ram1``, +0.4 ps) and needs the hold buffers of the clock
tree stage. The port paths have room: the eq error inputs +214.8 ps, the eq
sample outputs +91.3 ps, the scan ports on ``clk`` +92.6 ps at the flow's 450 ps
share of the core period.

The stacked cells stayed close to their pins. Cell centre to pin, the 80 adc
port buffers lie 2.6 um away on average and 4.7 um at most, the 104 eq
registers 2.8 and 14.6 um, and the 160 column station registers 5.5 and 31.6
um. The lanes were left to the placer, which put all four near the capture
macros at the centre of the strip rather than above their partitions. The
broadcast from there is shorter than from a lane above ``u_pair0``.

Findings
--------

With rows reaching the north and south die edges and the M5 straps extended to
the boundary, pdngen dropped the vias above the outermost rails and built the
grid a second time::

  [WARNING PDN-0242] Every via above the rail VSS (0.0000, -0.0090) - (325.7280, 0.0090) on M2 failed
  [INFO PDN-0251] Building again: parts of the grid are cut off (0 blocks, 3 rails and straps).

check_power_grid then found both nets connected. The rows now stop one row
inside the die and the M5 straps stay within the rows, so the grid builds at
the first pass. The capture macros stand in that outer row, and place_macro
refuses a macro outside the core (MPL-0034), so they are placed in the database
directly.

buffer_ports passed over every input that meets only partition pins, the 80
adc ports and ``scan_in[27:4]``. The placement script gives these 104 inputs a
buffer each with insert_buffer.

A trial on a netlist synthesized without ``set_keep_registers`` had the four
column stations merged into one set of registers, which would have driven all
four partitions from one place. The placement now stops when a register falls
in two groups.

Floorplan check on a bad input
------------------------------

``scripts/top_check_floorplan.tcl`` passed on this run. On a copy of the placed
DEF with ``u_pair1`` and ``u_pair2`` swapped, the east capture macro turned to
R0 and ``eq2_error[3]`` moved to the west edge, it failed with exit code 1 and
101 findings, among them::

  targets: FAIL channel 0-1 is 84.704 um, over the limit of 12.0 um
  targets: FAIL channel 1-2 is -156.352 um: partitions out of pair order or overlapping
  targets: FAIL capture macros stand in R0 and R0, not R0 and MY
  targets: FAIL eq2_error[3] is not on the north edge
  targets: FAIL eq2_error[3] is on M4, not M5

Not run or unchecked
--------------------

The partitions were black boxes, so neither the partition pins' budgets nor the
flat paths were timed. No clock tree was built, so the hold and port figures
are pre-tree estimates. Global routing did not run, so there is no overflow or
DRC count. The drop estimate at the worst partition corner (DR-8) waits for
the partition's measured power. The outline will change with the partition's
real size, and the feed points in ``flow/top/rfc_top_sources.toml`` must then
be written again.
