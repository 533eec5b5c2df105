Clean rebuilds of both levels (clean-1, release-1)
=================================================

``make signoff`` was run from a fresh clone with an empty build folder and an
empty home: run clean-1 at commit 13c593b, after the top's new grid, a first
release attempt at commit c25c5d2, and run release-1 at commit 4b326a4, the
last two with ``SIGNOFF_ARGS=--release``. Each rebuilt both levels from the
RTL to GDS, ran the sign-off command at each level and the project's own
checks on the final netlists.

clean-1
-------

The partition passed its whole sign-off (SIGNOFF PASS). The top failed one
check only, the record, because ``runs/signoff.csv`` still held the figures
of top-route-4::

    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 79.262, recorded as 95.319 (within 1.91)
            fail synth_cells: 5752, recorded as 5332 (within 107)
    SIGNOFF FAIL rfc_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The power fell with the regfiles' added 2 mW, which the new limits dropped.
The top's netlist grew by 420 cells with the new constraint of the enables,
the only change of the top's synthesis inputs. The cause inside synthesis was
not traced. The
table was updated from this run's reports by ``scripts/record_signoff.py``
(commit c25c5d2). The clone lay outside the project's folder, so the lock
check had no locked files to compare and read N/A.

Both levels came out identical to the separate runs before them. The
partition's final DEF equals that of pair-grid-1, and the top's that of
top-grid-2 (the same SHA-256), so the rebuild is reproducible at the pinned
thread counts (8 for the partition, 4 for the top).

All of the project's own checks passed: reset X on the RTL and on the
netlists, scan shift through the 6 chains of the partition and the 28 of the
top, the SLVT share, the clock trees, flat timing in both modes at SS and FF,
and each check's self-test.

First release attempt
---------------------

The partition's sign-off failed the record check alone. The merged bench had
gained the closed-loop run, whose three figures sign-off counts among the
main ones, and the table did not hold them::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_loop_residual_ms, bench_loop_residual_peak, bench_loop_settle_samples

Every other check of the partition passed, the gate-level runs of the
closed-loop run included. The run was stopped there, the three figures were
added for both levels (commit 4b326a4), and the rebuild started again.

release-1
---------

Both levels passed their whole sign-off with the release bars, the lock
compared against the locked limits::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS rfc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts equal those of clean-1 and of the runs pair-grid-1 and
top-grid-2. The main figures:

================================ ================ ================
Figure                           ``rfc_pair``     ``rfc_top``
================================ ================ ================
setup at SS, func                +51.6 ps         +38.4 ps
hold at FF                       +6.6 ps          +5.5 ps
static drop, worst rail          0.44 % (3.1 mV)  0.77 % (5.4 mV)
power at the workload            17.48 mW         79.26 mW
die area                         4,023.6 um2      31,931.4 um2
placed cells                     11,348           7,459
cells after synthesis            10,326           5,752
mutants killed, all and control  29/30, 18/20     30/30, 18/20
lines and branches covered       100 %, 99.4 %    100 %, 99.6 %
closed loop, residual and settle 57.9 after 2,560 samples (both)
================================ ================ ================

The project's own checks on the final netlists:

.. code-block:: text

   xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)
   scan: PASS 6 chains of rfc_pair, longest 345 flops
   scan: PASS 28 chains of rfc_top, longest 345 flops
   slvt: PASS rfc_pair SLVT 6.0% of 11348 cells, limit 35%
   slvt: PASS rfc_top SLVT 1.6% of 7459 cells, limit 35%
   flat: PASS func.slow setup 38.4 ps, hold 20.8 ps, across the boundary 122.0 and 55.2 ps
   flat: PASS func.fast setup 183.8 ps, hold 6.6 ps, across the boundary 318.7 and 15.7 ps
   flat: PASS shift.slow setup 273.6 ps, hold 20.8 ps, across the boundary 273.6 and 55.2 ps
   flat: PASS shift.fast setup 597.8 ps, hold 6.6 ps, across the boundary 597.8 and 15.7 ps
   selftest-xprop: failed as expected, xcheck: FAIL eqP_sample_valid of pair 0 is x after clk edge 4
   selftest-scan: failed as expected, scan: FAIL 2 of 6 chains of rfc_pair
   selftest-slvt: failed as expected, slvt: FAIL slvt_heavy SLVT 40.0% of 10 cells, limit 35%
   selftest-clocks: failed as expected, clock: FAIL clk has no tree: clk drives 1678 register pins, over 50
   selftest-flat: failed as expected, flat: FAIL func.slow setup -831.6 ps, hold 20.8 ps
   check-selftest: PASS, every check failed on its bad input
   signoff: PASS

The hand-off targets then ran in the same clone (``make handoff handoff-check
bus-plan bench-figures`` and ``make handoff-crosscheck``, with the run names
set to release-1) and wrote the tables under ``doc/tables``.

release-1 repeated (release-1r)
-------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran again from a fresh clone of
commit f48cf3a, which differs from 4b326a4 only in documents and records,
with an empty build folder, in 44 minutes. Both levels gave SIGNOFF PASS with
the release bars, and the project's own checks passed::

    SIGNOFF PASS rfc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-selftest: PASS, every check failed on its bad input
    signoff: PASS

The final DEFs of both levels have the same SHA-256 as in release-1, and every
figure of both sign-off reports equals release-1's but the bench's simulation
time. The GDS files differ in their bytes, not in their DEFs. In the same
clone, the project's own checks ran again at commit 63043d1, whose scripts
share the corner libraries, the simulator run and the picture saving, and
gave the same lines as above; that run also redrew the partition's pictures
under ``doc/images`` from the release layouts.

Timing of the flow against sign-off
-----------------------------------

The flow's merged mode now times the enables as a shift cycle, so its figures
and sign-off's agree on real paths. ``runs/runs.csv`` gives both, with the
sign-off rows named by mode:

================ ========== ================= ================
Run              Level      Stage or mode     Setup, hold (ps)
================ ========== ================= ================
top-grid-2       rfc_top    6_final, flow     +30.7, +7.6
release-1        rfc_top    sign-off func     +38.4, +5.5
release-1        rfc_top    sign-off shift    +344.6, +5.5
release-1        rfc_pair   sign-off func     +51.6, +6.6
release-1        rfc_pair   sign-off shift    +698.0, +6.6
================ ========== ================= ================

The flow's figure of the top lies 7.7 ps under sign-off's, from the flow's
own extraction.

Not done
--------

- The clones lay in a scratch folder of the build machine. The run was not
  repeated on another machine.
- The hand-off tables were made by separate targets after the rebuild, not by
  ``make signoff`` itself.
