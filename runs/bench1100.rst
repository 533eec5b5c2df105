Bench timing at any core period (bench-period)
==============================================

Release 1.2 passed every layout, timing and logic check at 909 ps, but the
bench failed two of its twelve runs there, so neither grade level was signed
off (record of grade-1100). Both faults were the bench's. The bench was left
out of the lock for this fix, and it changes no RTL, constraint, flow or
setting. The layouts of release 1.2 stand as they are.

Cause and fix
-------------

``core_reset`` failed because the bench read the reset's instant as
``$realtime * 1000.0``, which Verilator evaluates on the time in whole ns. At
910 ps the model took the short core reset one ``clk`` edge early and then
expected a valid sample that the reset had cleared. At 1,000 ps every falling
edge lies on a whole ns, which hid it, though the model took a wrong edge
silently in five other places there. The bench now never reads the time. It
counts every instant from the model's time of the edge that it waited for
plus the delay that it waits itself in ps, and it splits the period into
whole-ps phases, 454 ps high and 455 ps low at 909 ps (the old bench rounded
the half period and ran at 910 ps).

``control`` failed on the bench's own guards. A ``DELAY`` write of 128 at K3
after a core reset returns FILLED to 0 until C3 + 141, and the frame right
behind it must land inside that hold. Its completion window ends 13
``ring_clk`` cycles after K1, 130.4 ns, while the hold lasts 142 ``clk``
cycles after C3, 129.1 ns at 909 ps. The bench now places the reset and the
frames from the model's timing. At 909 ps that leaves only releases of
``rst_n`` at most 52 ps before K1; from 940 ps up the usual release, about 4 ns
before K1, serves as before. ``sweep``'s "refill hold" phase has the same
placement, and it gained the guard that it lacked.

A review of the fix (design review, section "Review of the bench for the
1,100 MHz grade") found two more searches that failed inside 909 to 1,000 ps,
at 912 ps and from 938 to 959 ps, a watchdog at 96.4 % of its limit and a
residual that was set once instead of every cycle. All four were fixed
(DR-34 to DR-37). ECO 1's patch of the bench carries the same changes in its
own runs (the restart between two tests, the resets of ``control`` and both
of its refill-hold cases); its other content is unchanged, and its context
lines moved with the base bench.

Sign-off's bench logs of ``rfc_pair_1100`` before, in run release-1.2::

    tb: run core_reset, clk period 910 ps, ring_clk period 10030 ps
    tb: ERROR eq0_sample_valid at edge 21624 is 0, expected 1
    BENCH FAIL: 4 mismatches
    tb: DELAY 128 written at K3 = 5841 lands from C3 + 14 to C3 + 57; STATUS read behind it from C3 + 102 to C3 + 145: status 03, 03 data 1
    tb: ERROR bench: the STATUS read behind the DELAY write is not sampled inside the refill hold of DELAY 128
    tb: CONTROL write to u_pair0 lands from edge C3 + 102 to C3 + 145, the refill hold lasts to C3 + 141; status 03
    tb: ERROR bench: the CONTROL write does not land in the refill hold
    BENCH FAIL: 2 mismatches

and after, in sign-off of the working layouts with the new bench::

    tb: run core_reset, clk period 909 ps, ring_clk period 10030 ps
    tb: core reset 630 ps after the access to node 4 started: status 09
    BENCH PASS
    tb: DELAY 128 written at K3 = 5851 lands from C3 + 9 to C3 + 52; STATUS read behind it from C3 + 97 to C3 + 140: status 03, 03 data 1
    tb: CONTROL write to u_pair0 lands from edge C3 + 97 to C3 + 140, the refill hold lasts to C3 + 141; status 03
    BENCH PASS

Results
-------

======================================= ==================== ====================
``rfc_pair_1100`` at 909 ps             release-1.2          new bench
======================================= ==================== ====================
bench, 12 runs                          10 pass              12 pass
gate-level runs, 12 on each netlist     20 of 24 pass        24 of 24 pass
coverage                                not run              passes
mutants, all and control logic          not run              29 of 30, 18 of 20
closed loop settles after               2,048 samples        2,816 samples
peak residual after settling            24                   20
power                                   19.27 mW             19.31 mW
======================================= ==================== ====================

The closed-loop figures moved because the clock is now 909 ps instead of 910
and the refill-hold phases place their frames anew; latencies (11 and 3
cycles) and throughput (1.000) are unchanged. The mutant survivors are
those of release 1.1 at 1.0 ns (record of the bench cases).

At 1.0 ns the new bench gives every run of releases 1.0 and 1.1 the same log
as the old one, apart from the two printed offsets of the short resets in
``core_reset`` (795 and 905 ps, printed as 746 and 856 before). The stimulus
and the instants of all resets are the same.

The bench was also run on the RTL at every period from 0.909 to 1.000 ns in
3 ps steps, all twelve runs of release 1.0 and of release 1.1 (744 runs), and
every run passed. The highest use of a run's watchdog was 88.8 %
(``core_reset`` at 0.993 ns). These runs used the bench built as sign-off
builds it, in a folder outside the repository, so they are not rebuilt by
``make``.

``make bench-core-reset-1100``, the stand-in run of ``core_reset`` in the
project's simulator, left CI and ``make signoff``, since sign-off's own bench
now passes that run at 909 ps.

Clean rebuild
-------------

Run release-1.2.1 rebuilt commit ec8fd47 in a clean clone with an empty HOME:
``make signoff SIGNOFF_ARGS=--release`` with ``make flow-1100`` beside it.
``rfc_pair``, ``rfc_top``, ``rfc_pair_eco1``, ``rfc_pair_1100`` and
``rfc_top_1100`` ended SIGNOFF PASS. ``rfc_top_eco1`` ended SIGNOFF FAIL on
its three 'tool:' rows alone, tried again with the same message ("frozen.start
is the final layout itself"). Every final DEF equals the earlier builds':
``824a4768`` and ``f7166ea5`` (release 1.0), ``996d1ab7`` (release 1.1's
partition), ``3d040e1f`` and ``ad352f8b`` (release 1.2).

Not checked
-----------

- The sweep of periods ran on the RTL only, with seed 1. The netlists ran at
  909 ps in sign-off only.
- The releases of ``rst_n`` a few ps before K1 are exact in zero-delay
  simulation only. No simulation with cell delays was run.
- The weaknesses that the review met and that do not depend on the period
  stay open: no run produces REFUSED, the ``CONTROL`` write in the refill
  hold runs at step 0, and the short core resets last under three ``clk``
  cycles.
