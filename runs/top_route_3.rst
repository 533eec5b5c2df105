ECO judgement, new partition views and the tree's skew bound (top-route-3, top-route-4)
========================================================================================

Both runs rebuilt the top from a clean build folder (``make clean-top``, then
``make gds-top``). top-route-3 took the scripts of top-route-2 with one change
in the ECO stage. top-route-4 followed new abstract and timing views of the
partition, and two changes in the scripts.

ECO judgement (top-route-3)
---------------------------

In top-route-2 the ECO stage ran a round of repair and routing for the eight
``scan_en`` and ``test_mode`` ends that only the flow's own mode times. The
stage now passes over paths from these two ports when it judges the extracted
layout, and top-route-3 ended with it::

    eco: routed setup 81.2 ps at the slow corner, hold 5.7 ps at the fast corner
    eco: nothing to repair

Its layout differs from that of top-route-2 only by the cells and wires of
that round. ``signoff run signoff/rfc_top.toml --only`` with the checks of
placement, macros, grid, routing, parasitics, corners, slack, clocks,
electrical and lvs passed all ten, with setup +84.0 ps and hold +4.5 ps.

New partition views and the skew bound (top-route-4)
----------------------------------------------------

The partition's flow wrote new views from its next routed database, with the
same outline and pins. Its slow view now gives ``clk`` a
``max_clock_tree_path`` of 173.4 ps at an 8 ps slew, against 161.1 ps before,
and ``ring_clk`` 85.1 ps. Synthesis ran again on the new slow view (5,338
cells), and the top was rebuilt from the floorplan. The bump feed points were
written again (``make power-sources-top``) and came out unchanged, since the
die is the same.

Two script changes went into the same run. The tree command had been given a
bound on skew, which OpenROAD's ``clock_tree_synthesis`` does not take, so the
layout scripts had left OpenROAD's commands. The bound is gone. The router's
checks after detailed routing now use ``drt::check_drc`` in place of an option
of the router that OpenROAD lacks. On a copy of the routed database with 21
buffers moved by 0.216 um, the count came to 112 markers, so the count fails
on a bad layout.

The tree without the bound came out tighter. The clock report on the final
DEF with its extracted parasitics, with the partitions' registers placed at
their clock pin plus the view's ``max_clock_tree_path``:

========== ====== ============================ ========== ==================
Clock      Corner Top registers min / mean /   Skew, ps   Partition
                  max, ps                                 registers, ps
========== ====== ============================ ========== ==================
clk        slow   325.6 / 329.7 / 335.5        9.9        321.9 to 324.1
clk        fast   191.7 / 197.2 / 203.1        11.4       202.5 to 204.2
ring_clk   slow   232.7 / 234.5 / 236.1        3.3        229.2 to 230.9
ring_clk   fast   145.3 / 147.3 / 148.5        3.1        147.1 to 148.2
========== ====== ============================ ========== ==================

The partitions' registers thus lie 6 to 8 ps before the top's mean at the slow
corner and 5 to 7 ps after it at the fast one. The capture RAMs are clocked
13 ps after the mean at the slow corner (343.1 and 344.1 ps).

================================ =================== ===================
Figure                           top-route-3         top-route-4
================================ =================== ===================
sign-off setup slack (func, SS)  +84.0 ps            +55.5 ps
sign-off hold slack (func, FF)   +4.5 ps             +5.7 ps
clock latency (SS)               292.4 ps            308.1 ps
clock skew                       25.3 ps             10.3 ps
port skew                        12.4 ps             5.6 ps
clock slew (TT)                  27.6 ps             27.4 ps
cells, taps and fill aside       7,110               7,157
wire                             68,466 um           69,193 um
router violations                0                   0
================================ =================== ===================

The worst setup end of top-route-4 is the slicer error input
``eq1_error[11]`` to its register, within the 650 ps budget of the port. The
sign-off checks of placement, macros, grid, routing, parasitics, corners,
slack, clocks, electrical, lvs, sdc, constrained and exceptions passed, all
thirteen. Flat timing (``scripts/flat_timing.tcl`` on the final netlists and
parasitics of both levels) passed in both modes at both corners, with hold
+16.3 ps across the boundary (``adc1_diff[0]`` into ``u_pair1`` at the fast
corner) and setup +41.9 ps and hold +5.9 ps inside the partition.

Drop at the bumps
-----------------

drc, power and ir ran on top-route-4 in a separate run, whose configuration
was ``signoff/rfc_top.toml`` with the feed points of
``flow/top/rfc_top_sources.toml`` added, since the configuration does not
take them yet. All three passed::

    ir drop/VDD pass 0.49771 % (at most 1.4), 3.48 mV at u_capture.u_ram.u_ram0 (119.08, 104.448)
    ir drop/VSS pass 0.54943 % (at most 1.4), 3.85 mV at u_capture.u_ram.u_ram1 (135.8, 104.064)

The power was 9.41 mW. The deck found no violation on 68 of the die's 338
windows, and 53,852 markers of rules that stock blocks break too, which it
does not judge.

Not run or unchecked
--------------------

The whole sign-off ran once, on top-route-2. On top-route-4 only the checks
named above ran. The drop figures rest on the partition's power as its own
run states it and on 3 mW for each capture RAM, so they are estimates. The
flow's own mode still shows the eight ``scan_en`` and ``test_mode`` ends
(setup WNS -87.3 ps in ``runs/runs.csv``).
