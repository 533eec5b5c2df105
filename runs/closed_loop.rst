Closed-loop convergence run (converge)
======================================

The testbench run ``converge`` closes the adaptation loop through the design.
An equalizer in the testbench takes each pair's ``eqP_sample`` at the port,
slices it to PAM-4 levels and returns ``e = y - a`` on ``eqP_error`` after the
round trip programmed in ``DELAY``. The conditions are those of
Titicaca-RFC interface, section "Convergence": PAM-4 symbols of -3, -1, 1 and
3 times 64 on ``adcP_diff``, noise of -2 to 2, common-mode samples of -100 to
100, and a signed coupling matrix that brings each reference into each pair at lag
(P + r) mod 4. The step schedule of each pair is set through the ring to run
from 7 to 4, one step every 1,000 cycles, as a user would set it.

The run measures the residual (corrected sample minus four times the symbol)
over windows of 256 samples: once at step 0, then 28 times after the write
that starts the schedules. It fails if any pair's mean square is above 150 in
the window that ends 5,120 samples after that write or in any later window, or
if a coupling copy read back over the ring is off by more than 10 from
``512 x G(P, r)`` or has the wrong sign. These failures end the run with
``$error``. The reference model checks every sample and ring reply as in the
other runs. Its own check cannot catch a sign error shared by the filter and
the update, because it takes the error from the pins.

Choice of coupling and step
---------------------------

A first coupling matrix with gains up to 0.53 closed the eye before
adaptation. With schedules that started at steps 9 to 12, the decision-directed
loop left at least one pair at a mean square of 4,700 to 290,000 after 6,144
samples. The gains were
scaled so that each row sums to at most 0.52, which keeps the interference
under half the level spacing. The residual mean square is then 3,052 to 5,408
before adaptation (64 seeds), against 32 for the noise.

Sign-error LMS moves a coefficient by the same amount whatever the size of
the error, so the step sets both the speed and the floor. With one fixed step
at seed 1, over 10,240 samples, reading every third window:

==== ============================== =====================================
Step Residual mean square in the    First window with every pair under 200
     later windows, all pairs
==== ============================== =====================================
9    about 1,700 to 7,000           none
8    about 400 to 1,900             none
7    about 150 to 530               none
6    about 60 to 190                3,072 samples
5    about 40 to 110                4,608 samples
==== ============================== =====================================

A schedule that starts at 7 and ends at 4 gets the speed of 7 and a floor
below that of 5. Schedules compared over 16 seeds of 10,240 samples each,
against a bound of 150 (samples until the residual stays under it):

======================= =============== ===================
Schedule (init, final,  Settling,       Last window, worst
period)                 samples         pair
======================= =============== ===================
10, 5, 299              4,352 to never  61 to 216
9, 6, 499               6,144 to never  107 to 182
9, 5, 499               2,816 to 5,632  63 to 88
8, 4, 767               2,560 to 4,352  47 to 61
7, 5, 999               2,048 to 3,328  57 to 88
6, 5, 1499              3,328 to 4,352  60 to 107
7, 4, 999 (chosen)      2,048 to 3,584  48 to 60
======================= =============== ===================

Results
-------

The run as committed, at seed 1 in the sign-off's bench check (Verilator
5.046, ``signoff run signoff/rfc_top.toml --only bench``)::

    tb: residual at step 0, mean square 3665 3958 4143 4104, peak 144 164 168 152
    tb: residual after 2560 samples, mean square 68 128 78 111, peak 21 32 25 30
    tb: residual after 5120 samples, mean square 50 68 52 46, peak 22 22 17 18
    tb: residual after 7168 samples, mean square 58 44 50 53, peak 21 19 20 19
    tb: pair 3 copies against couplings: -53/-56 19/20 -83/-82 109/108
    FIGURE loop_settle_samples 2560
    FIGURE loop_residual_ms 57.9

================================= ================ =============== =======
Figure                            Before, step 0   After           Bound
================================= ================ =============== =======
residual mean square, worst pair  4,143            57.9            150
residual peak, worst pair         168              21
samples until under the bound                      2,560           5,120
largest copy error (of 16)        108              3               10
================================= ================ =============== =======

Over 64 seeds of the RTL (``+verilator+rand+reset+2``, seeds 1 to 64) every
run passed. Settling took 2,048 to 3,840 samples (median 2,560), the last
window's mean square was at most 61 and its peak at most 23, and no copy was
more than 5 from its coupling.

================================================ ============ ===========
Where                                            Result       Run time
================================================ ============ ===========
top's bench, RTL, Verilator (sign-off bench)     pass, 2,560  0.33 s
partition's bench, RTL, Verilator (sign-off)     pass, 2,560  0.43 s
RTL, simulator (four-state, seed 1)              pass, 2,816  1.7 s
top's final netlist, Verilator, all ones         pass, 3,072  0.72 s
top's final netlist, Verilator, seeds 1 to 3     pass, 2,816  0.67 to 0.72 s
                                                 to 3,072
================================================ ============ ===========

The whole run is 12,421 cycles. Both ``--only bench`` checks passed with 14
of 14 items and the ten runs, in 80 s each, most of it the Verilator build.
The four-state run used the simulator on the RTL, the macros' models and the
kit's cell model for the clock gate.

The netlist runs used the flattened final netlist of the top from the main
checkout's last gate-level sign-off (``build/signoff/rfc_top/gatesim/final``,
its ``flat.sv`` and cell models, with the partitions as RTL). It was built
with the commands of that folder's ``build.log.cmd`` and this branch's bench,
in this branch's build folder, and run as that check runs it:
``+verilator+rand+reset+1`` for all ones, and ``+verilator+rand+reset+2`` with
seeds 1 to 3. The netlist bench took 26 s to convert and 2 min 40 s to compile
with four jobs. Sign-off repeats each run on two netlists from four starts, so
this run adds about 6 s to that check if the synthesized netlist runs as fast
as the final one, which was not measured.

The flipped sign
----------------

The equalizer was edited locally to return ``a - y`` in place of ``y - a``,
built into a separate folder, run at seed 1, and the edit reverted. The loop
drove the coefficients away from the couplings, and the model found no
mismatch, since it follows the error at the pins::

    tb: residual at step 0, mean square 3665 3958 4143 4104, peak 144 164 168 152
    tb: residual after 256 samples, mean square 8116 7060 5794 7418, peak 296 239 256 225
    tb: residual after 5120 samples, mean square 26568 27697 26744 30912, peak 439 420 472 439
    tb: ERROR closed loop: residual mean square 32265 after 5376 samples, bound 150
    tb: ERROR closed loop did not settle below a mean square of 150 within 5120 samples
    tb: pair 0 copies against couplings: -167/102 117/-51 -20/41 79/-61
    %Error: rfc_tb.sv:1942: Assertion failed in rfc_tb.run_converge: closed loop: 25 convergence checks failed

The same flip was then made in the update of ``rtl/pair/rfc_lms.sv`` (the
increment takes the inverted sign bit of the error), built separately, run and
reverted, with the RTL left unchanged in the branch. The residual followed
the same course to 32,606, and the model also reported the corrected samples
from edge 2,055 on (``eq0_sample at edge 2055 is 309 (135), expected 307``).

Not run
-------

- The gate-level runs on the synthesized netlist, and the partition's own
  gate-level runs. Only the top's final netlist was run, and only this run.
- Coverage and mutants with the new run.
- Errors at a step change. The testbench drops the errors of the few cycles
  around each step change in which the model cannot know which step the
  design holds, as in the other runs. An equalizer in use would not, so this
  run does not cover those cycles.
- The plan's list of testbench runs does not yet name ``converge``.
