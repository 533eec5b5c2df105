Clock tree and routing of the partition (pair-trial-regfile-port, pair-route-1)
================================================================================

These runs took the placement of pair-place-3 through the clock tree, global
and detailed routing, fill, the GDS and the abstract views (``make cts-pair
route-pair gds-pair abstract-pair``), with ``flow/pair/cts.tcl``,
``route.tcl``, ``finish.tcl`` and ``abstract.tcl``. Layout figures are those of
the flow's own mode, in which ``scan_en`` and ``test_mode`` are free, taken as
the worst of the slow and fast corners. Sign-off's figures are per mode and
corner.

Clock trees
-----------

``clk`` clocks 1,724 registers and ``ring_clk`` 164. Each gets a tree of its
own, with a root buffer near the north-edge clock pin, leaf clusters of at
most 24 registers within 12 um, a slew aim of 40 ps and a skew limit of 20 ps.
The ``clk`` tree has 102 buffers and is 5 to 6 cells deep, the deeper side
behind the clock gate of the LMS increment. ``ring_clk`` has 13 buffers in
3 levels. After the tree the SDC is read again with the tree built, so that the
port budgets count from the registers' mean arrival, and setup and hold are
repaired at both corners with 6 ps of hold in hand.

The regfiles' clock pins are not left to the tree builder. Their inputs need
50 ps of hold, while the paths into them had about 200 ps of setup slack at
placement, so they are clocked ahead of the flops on purpose. ``cts.tcl``
takes the four pins off ``clk`` before the tree and hangs them afterwards on
the trunk, the net that the root buffer drives.

Cause
-----

In pair-trial-regfile-port the four pins hung on one BUFx4 that took its
input from the clock port's net. That buffer drove 106.6 fF, so the regfiles
were clocked later than the flops, not earlier (fast corner)::

     4  106.6  168.5   65.7   72.8 ^ clock_regfiles/Y (BUFx4_ASAP7_75t_L)
               140.4   30.6  103.4 ^ u_ref_line.u_delay_ram.u_macro/rclk (fakeregfile_64x64)

against 86.4 ps at the launching flop ``u_ref_line.read_address[0]``. Hold at
``raddr_in[0]`` started at -19.9 ps, and hold repair put 427 buffers in.

Fix
---

Each regfile now has a BUFx12f of its own on the trunk, placed just west of its
keep-out beside its clock pins. ``rclk`` of the delay RAM arrives at 46.6 ps,
40 ps ahead of the same flop, and ``raddr_in[0]`` meets hold by 39.0 ps with
no buffer on the path.

==================================== ======================== ================
Figure at the clock tree stage       pair-trial-regfile-port  pair-route-1
==================================== ======================== ================
regfile clock driver                 one BUFx4 on the port    a BUFx12f each,
                                                              on the trunk
hold at ``raddr_in[0]``, before      -19.9 ps                 +39.0 ps
repair (fast)
hold buffers                         427                      79
setup WNS after repair               +28.1 ps                 +25.6 ps
hold WNS after repair                +6.4 ps                  +6.1 ps
cells, taps aside                    11,591                   11,236
cell area                            1,797.2 um2              1,768.8 um2
utilization                          55.39 %                  54.66 %
==================================== ======================== ================

Stages of pair-route-1
----------------------

Global routing used M2 to M5 for signals and M4 to M5 for clocks, with 25 % of
each layer held back. It ended without overflow, at 33 % usage on M4 and a
tightest spot of 73 % of what detailed routing can fill. The router then left
no violation after its sixth pass. The kit's technology LEF has no antenna
rules, so ``check_antennas`` found nothing and no diode was placed.

======================== ========== ============ ========== =================
Figure                   clock tree global route detailed   final, sign-off
                                                 route
======================== ========== ============ ========== =================
setup WNS                +25.6 ps   +31.9 ps     +42.6 ps   +52.1 ps (func,
                                                            slow)
setup TNS                0          0            0          0
hold WNS                 +6.1 ps    +6.1 ps      +6.1 ps    +6.0 ps (func,
                                                            fast)
overflow                 ..         0            ..         ..
router violations        ..         ..           0          0 (routing)
cells, taps aside        11,236     11,287       11,287     11,287
cell area                1,768.8    1,773.5      1,773.5    1,773.5 um2
utilization              54.66 %    54.78 %      54.78 %    54.78 %
======================== ========== ============ ========== =================

The global route and clock tree figures rest on estimated wires, the detailed
route on the flow's extraction. Repair on the global routes found no setup
violation and added 51 hold buffers. Setup repair after the tree swapped thresholds
widely: LVT went from 18.7 % of the cells at placement to 34.7 %, and SLVT from
5.5 % to 9.9 %, below the specification's 35 %.

The worst setup path is still the filter's adder tree, from
``u_ref_line.digits_q[234]`` to ``u_fir.partial_q[110]``. The project's clock
report (``scripts/clock_report.tcl``) on the final DEF with the flow's SPEF
gave::

    clock: clk 1724 registers, insertion delay min 161.4 mean 164.5 max 175.5 ps, skew 14.1 ps
    clock: u_ref_line.u_delay_ram.u_macro/rclk arrives at 79.7 ps
    clock: clk 1724 registers, insertion delay min 93.6 mean 96.0 max 100.0 ps, skew 6.4 ps

at the slow and the fast corner. ``ring_clk`` had 97.0 and 58.7 ps of mean
insertion delay, with under 2 ps of skew.

Sign-off
--------

In the first whole sign-off run, eight checks stopped on one fault. The
regfile clock buffer and its net were both named ``u_lms_u_coef_ram_clock``,
which the final netlist cannot hold::

    ERROR: Cannot add cell `\u_lms_u_coef_ram_clock' because a signal with the same name was already created

The same clash left both regfile clock nets without parasitics. The buffers
now end in ``_buffer``, and rtl, structure, equiv and parasitics passed in
the second run. That run passed every layout check::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    SIGNOFF FAIL rfc_pair (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, crossings, power, ir

Sign-off measured 11.8 ps of clock skew, 9.3 ps of skew at the port registers
of ``clk`` (limit 50 ps) and a clock pin slew of 26.1 ps at the typical corner
(limit 60 ps). The run also wrote the partition's first rows of
``runs/signoff.csv``.

Failed or unchecked
-------------------

- bench, coverage, mutants and gatesim fail because the testbench does not
  build: it instantiates the top, whose capture RAM (``fakeram_256x64``) has no
  macro entry in the partition's sign-off configuration. power and ir need the
  same workload, so the partition's static drop (limit 0.6 %) is not measured.
- crossings fails on 114 crossings that have no crossing entry (the reset
  inputs, the ring request and acknowledge synchronizers and the held ring
  data). They are the design's, not the layout's.
- DRC ran on 36 of the die's 42 windows, as sign-off draws them.
- Paths into and out of the regfiles rest on their typical-only views and are
  estimates.
- Hold in flat timing of the whole die is expected 4 to 6 ps worse than the
  partition's +6.0 ps. It was not measured here.
- ``scan_en`` keeps the buffer tree that repair built at global placement (83
  buffers and inverters, up to 6 deep, 48 loads at most). Its worst slew at the
  scan enable pins is 140.6 ps, which no limit binds, since sign-off times the
  pin only as a constant.
- The placement was run with one seed, and no other seed was tried.
