Power grid of the partition (pair-grid-1)
=========================================

This run rebuilt the partition from the floorplan with a new grid in
``flow/pair/power_grid.tcl`` and ``config.tcl`` and a changed pin row in
``pins.tcl`` (``make place-pair cts-pair route-pair gds-pair abstract-pair``).
Sign-off then ran its ir, power, grid, macros, routing and slack checks on it,
and its drc and lvs checks in a second partial run.

Cause
-----

The whole sign-off of pair-route-1 failed the static drop on both rails::

    fail drop/VDD: 1.3649 % (at most 0.6), 9.55 mV at u_lms.u_coef_ram.u_macro (54.632, 32.304)
    fail drop/VSS: 1.365 % (at most 0.6), 9.55 mV at u_lms.u_coef_ram.u_macro (54.632, 31.536)

Its voltage map put the two regfiles first (9.55 mV at the coefficient RAM,
5.26 mV at the delay RAM, on VDD). The logic stayed under 1 mV nearly
everywhere, with a few row ends beside the keep-outs up to 4.25 mV (VSS, at
the delay RAM's clock buffer). The power run counted 7.5 mW for each regfile
(15.06 mW of macro power in 21.53 mW), so about 10.7 mA flows in each rail of
a regfile. The analysis draws it from the middle of the M4 supply bars, and
the current map shows 0.975 mA in each of the coefficient RAM's 11 bars. Only
one strap of each net crossed a bar near each end (x 52.03 and 57.43), so half
of that current ran 2.6 um along a 0.096 um bar (13.2 ohm, 6.6 mV) and then
through a via of two V4 cuts (5.9 ohm, 3.0 mV). The M5 straps are the
partition's pins, which the analysis holds at the supply, so the drop lay
wholly in the M4 run and the via.

Fix
---

- Five pairs of regfile straps, 0.312 um wide, now cover the span that the
  bars of both regfiles share (x 51.736 to 57.528 um, 1.274 um apart). They run
  the full core height as supply pins, like the others. Where one crosses a
  bar it gets five V4 cuts instead of two. The middle of a bar is then at most
  0.64 um (3.2 ohm) from a strap of its net, and the two nearest straps
  together carry 0.975 mA with about 2.7 mV of drop at worst.
- The logic straps stay 0.12 um wide, at a pitch of 2.7 um instead of 5.4 um,
  which halves the rail run to the nearest via. They stop half a pitch short
  of the regfile straps, so the coefficient RAM's pin channel keeps one strap
  pair at its west side only.
- The script finds the bars from the regfiles' supply pins and works out
  both strap sets from them and from the core outline.
- The ring out pin row starts 2 um short of the regfiles' keep-out instead of
  1 um. In the first floorplan a new strap pair took its last free tracks and
  pushed one pin into the keep-out (``targets: FAIL ring_out_frame stands over
  the regfiles or their keep-out``).

Results
-------

Sign-off of pair-grid-1::

    PASS  ir           2 of 2 items passed, 263 s
            note: static, with ideal supplies: VDD over its 23 pin shapes on M5; VSS over its 23 pin shapes on M5
    drop/VDD: 0.42 % (at most 0.6), 2.94 mV at u_lms_u_coef_ram_clock_buffer (46.98, 38.07)
    drop/VSS: 0.44214 % (at most 0.6), 3.1 mV at u_lms_u_coef_ram_clock_buffer (46.98, 38.34)
    PASS  routing      6 of 6 items passed, 102 s
    PASS  slack        42 of 42 items passed, 77 s

grid, macros and power passed as well, and so did drc and lvs.

====================================== ========================= =========================
Figure                                 pair-route-1              pair-grid-1
====================================== ========================= =========================
logic straps on M5                     0.12 um, a pair every     0.12 um, a pair every
                                       5.4 um                    2.7 um
regfile straps on M5                   none                      0.312 um, 5 pairs
                                                                 1.274 um apart
V4 cuts where a strap crosses a bar    2                         5
supply pin shapes of each net          11                        23
drop, VDD                              1.365 %, 9.55 mV          0.42 %, 2.94 mV
drop, VSS                              1.365 %, 9.55 mV          0.442 %, 3.10 mV
coefficient RAM, VDD / VSS             9.55 / 9.55 mV            1.46 / 1.47 mV
delay RAM, VDD / VSS                   5.26 / 5.15 mV            0.91 / 1.31 mV
delay RAM's clock buffer, VDD / VSS    3.74 / 4.25 mV            0.96 / 0.95 mV
coefficient RAM's clock buffer         1.06 / 1.03 mV            2.94 / 3.10 mV
power at the workload                  21.53 mW                  21.48 mW
setup WNS, routed (flow)               +42.6 ps                  +33.6 ps
hold WNS, routed (flow)                +6.1 ps                   +6.9 ps
setup slack, sign-off (func, SS)       +52.1 ps                  +51.6 ps
hold slack, sign-off (func, FF)        +6.0 ps                   +6.6 ps
M5 capacity at global route            97,920                    82,920
M5 usage at global route               18.1 %                    20.2 %
overflow                               0                         0
router violations                      0                         0
cells, taps aside                      11,287                    11,348
utilization                            54.78 %                   54.82 %
====================================== ========================= =========================

The new worst point is the coefficient RAM's clock buffer. The clock tree
places it at the end of its row beside the keep-out (x 46.98), 1.8 um of rail
from the nearest logic strap, while the next pair (x 47.73) stands in the
keep-out past the rails' end. It leaves 0.16 points of margin, and it was not
changed in this run. A strap pair at the row ends beside each keep-out would
take it away.

The global route's tightest spot moved to the mouth of the coefficient RAM's
pin channel, (50.2, 22.8) to (52.4, 25.1) um, at 70 % of what detailed routing
can fill. Setup in the flow came out 9 ps lower than in pair-route-1, on the
same adder tree of the filter, while sign-off's setup slack is within 0.5 ps
of that run's.

Failed or unchecked
-------------------

- No whole sign-off was run on this layout. Only ir, power, grid, macros,
  routing and slack ran, and drc and lvs separately.
- drc passed, but its unjudged markers (rules that stock blocks break too)
  rose from 11,571 to 20,972. Most are V4.M5.AUX.2 (4,328 to 9,912) and
  V2.M3.AUX.2 (2,113 to 5,895), which want a via as wide as its metal and
  which the wide straps' via arrays add. M4.S.5 rose from 364 to 434. The deck
  ran on 36 of the die's 42 windows.
- Sign-off's 7.5 mW for each regfile rests only on its Liberty view and the
  macro power setting, as its note says, and is an estimate.
- The delay RAM's bars reach 2.3 um further west than the regfile straps,
  because straps there would cross the coefficient RAM's pin channel. The
  analysis draws the current from the middle of the bars and so does not see
  this. A current spread along the bars would meet more drop at that end,
  which was not measured.
- 49 of the 131 signal pins moved, by 0.384 um (ring out by 0.96 um), so the
  top must take the new abstract.
- Placement ran with one seed.
