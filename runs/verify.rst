Verification closure of release 1.5 (release 1.5.1)
====================================================

Release 1.5.1 keeps every layout of releases 1.0 to 1.5 and closes gaps of
their verification: bench cases that no run reached (DR-61, DR-62, DR-66 and
the open points of the record of eco2-bench), read data used in the wrong
cycle (DR-63), the top's own equivalence proof (DR-57) and the mutant
survivors of release 1.5. No RTL, patch of the design, constraint or flow
setting changed, so every stage's stamp is that of release 1.5.

Rebuild on the build machine
----------------------------

Run verify-rebuild laid out every release from a clean clone of commit
d730f3e with an empty HOME and sign-off 1.6d: ``make flow-spare``, ``make
flow-1100`` and ``make flow-lp`` side by side with release 1.0 and ECO 1
(``make gds-pair abstract-pair gds-top``, then ``make synth-pair-eco1
gds-pair-eco1 abstract-pair-eco1 gds-top-eco1``) and, after release 1.3, ECO 2
(``make synth-pair-eco2 synth-top-eco2 gds-pair-eco2 abstract-pair-eco2
gds-top-eco2``), at 8 threads each, in 6 minutes. The sign-off part of ``make
signoff`` was started beside them and stopped during release 1.0's partition,
since the checks were to run on the new bench. Every final DEF came out bit
for bit (first eight digits of its SHA-256):

======== ============ ============
Release  Partition    Top
======== ============ ============
1.0      ``824a4768`` ``f7166ea5``
1.1      ``996d1ab7`` release 1.0's
1.2      ``3d040e1f`` ``ad352f8b``
1.3      ``d6e9b717`` ``5028b014``
1.4      ``39ee2421`` ``177ee1e9``
1.5      ``3e9b3dc8`` ``7048e9ef``
======== ============ ============

The working runs below read these layouts.

Bench cases of the base bench (DR-61, DR-62, DR-66)
---------------------------------------------------

Each case is a phase at the end of a run that already exists, so every
configuration keeps its twelve plusargs entries: ``scan_capture`` ends
``ring_reset``, ``step_falls`` ends ``coef`` and ``coef_in_refill`` ends
``sweep``. The model changes in two places. It can start a step schedule at
the exact edge of its ``STEP_CTRL_P`` write, three ``clk`` edges after the
top's core side samples the request, and it counts DR-16's falls. The bench
leaves its checks off only between the first shift edge and the resets after
it (``core_blind`` and ``ring_judged_from``). ``eco/eco1_tb.patch`` moved in
context and in the three watchdog values of its ``test_limit``, and
``eco/eco2_tb.patch`` in context alone.

Scan capture. After the pairs adapt under valid errors (steps 9 down to 3 to
6, ``DC_SHIFT`` 5), the case shifts 300 ``clk`` cycles with ``scan_en`` and
``test_mode`` at 1 and random ``scan_in``, captures with ``scan_en`` at 0
across 5 ``clk`` edges and one ``ring_clk`` edge, and shifts 100 more cycles,
with sample traffic throughout. It then lowers ``scan_en``, asserts both
resets and lowers ``test_mode`` while they are held, as the new subsection
"After scan" of the interface document requires. From the resets on the
model judges every output as after any reset, a status frame goes to each
node, 63 registers are read back at their reset values, and the pairs adapt
again under check. The capture RAM counts as unknown until a capture
completes. The subsection's first text said that a capture loads every
register from the shifted state, which is wrong behind a closed clock gate,
and it now says that each gate stays on its own enable.

Step falls. With valid random errors in every cycle, the steps rise to 3, 5,
7 and 9 and fall after 150 cycles, pairs 0 and 2 at once by a start with
``STEP_INIT_P`` 0, pairs 1 and 3 through 2, 1 and 0. Thirty cycles after the
last fall each half of one word of each pair is written in its LMS slot and
read back. Every step change is placed on its edge, so the error of the
changing cycle is no longer withheld.

Refill hold. A ``DELAY`` 128 write to ``u_pair0`` lands at K3 after a core
reset, and a coefficient access behind it is served after the write's
completion window and inside the hold, which lasts to C3 + 141: a write in a
free slot with no valid error, a write in its word's LMS slot and a read
under valid errors. The expected outcome is the interface document's row
"Ring write to a coefficient under valid errors" with the refill hold of
"Adaptation". Since every step is 0 after the reset, the hold's zero
increment is not seen apart from step 0's; the case covers serving the
access in the hold.

Each mutant is one edit of ``rfc_lms.sv`` in a scratch copy, run with
``signoff run signoff/rfc_pair_lp.toml --only bench`` on the bench of
e85bf51 and on the new bench. The count lines are those of ``rfc_pair_lp``
at 909 ps:

.. list-table::
   :header-rows: 1
   :widths: 12 34 26 28

   * - Case
     - Count line
     - Mutant
     - e85bf51's bench, new bench
   * - DR-61
     - ``tb: scan: 300 shift cycles, capture over 5 clk and 1 ring_clk
       edges, 100 more shift cycles, 0 scan_out changes`` on the RTL (405 to
       414 on the final partition netlists, 374 to 393 on the tops);
       ``tb: scan: after both resets 43644 corrected samples, 5 status frames
       and 63 registers checked``
     - none found (below)
     -
   * - DR-62
     - ``tb: DR-16: 12 falls to step 0 whose last error had a nonzero
       increment (at least 3 a pair), 49895 valid errors at step 0 after
       them``; ``tb: DR-17: ring writes at step 0 after such a fall: 12 and
       12 to the lower and upper half in the LMS slot``
     - increment gate closing without the extra cycle,
       ``gate_enable = (lms_step != 4'd0) | sweeping``
     - 16 of 16 items; ``coef`` fails with 57,072 mismatches from pair 0's
       first fall (release 1.0: 52,401)
   * - DR-66
     - ``tb: DR-66: coefficient accesses served in the refill hold: 1 writes
       in a free slot, 1 in the LMS slot, 1 reads`` (slots at C3 + 117, 125
       and 129)
     - copy gates closed in the refill hold, ``&& (sweeping || !holding)``
     - 16 of 16 items; ``sweep`` fails with 923 mismatches at the free-slot
       write

DR-17's stale increment is reached: under the DR-62 mutant the 24 LMS-slot
writes after a fall give the word's other half the held increment. It is not
shown apart from DR-16's effect, since both come from the same register and
DR-16's mismatches come first.

DR-61 has no mutant that the bench of e85bf51 passes and the new case fails.
The RTL has no scan chains, so ``test_mode`` changes only the reset bypass and
``scan_en`` only the clock gates' test pins, and the interface document makes
every output undefined until the resets act. An edit that changes only when a
reset acts in that window cannot be seen at the ports. The logic that must
undo a shift (the sweep term of the increment gate and the sweep's reload of
the copies) is also needed after a reset in mid-traffic, and both mutants
tried there fail the old bench already (4 and 7 runs). What the case exists
for, a shift's random register and regfile contents, exists only in the
netlists, where it passes from every start; no netlist mutant was made. This
stays open.

The watchdogs of the three runs are their old limits plus the new phases'
own time at a 1.0 ns ``clk``, rounded up to 1,000 ns: ``ring_reset`` 12,000 +
13,000 (the phase takes 12,959 ns), ``coef`` 25,000 + 17,000 (16,760 ns) and
``sweep`` 8,000 + 4,000 (3,220 ns). The cases' first commit had set 28,000 and
46,000 ns, a margin of a fifth on the new phases. On ``rfc_pair_lp`` the
twelve runs take 10.6 to 11.8 s of CPU (8.1 to 8.5 s before), and at most
23.3 s of wall time on a loaded machine, under the budget of 40 s.

ECO 2's open points
-------------------

The cases are in ``eco/eco2_tb.patch`` alone, as phases after every earlier
phase of ``adapt_hold``, ``dc_hold`` and ``hold_resets``. The model now
follows a ``DC_SHIFT`` write sample for sample: each candidate edge X in the
completion window, and four past it on either side, keeps its own means and
references, and the corrected samples rule candidates out. Before, a valid
common-mode sample in such a window was a bench error unless the mean stood
still. The guard still holds outside the windows, and the steps must stay 0
inside them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Case (interface document row)
     - Reached
     - Count line
     - Mutant killed
   * - ``COEF_i`` write in a fetched slot under ``ADAPT_HOLD`` (DR-66)
     - errors stopped for one write in each pair, coefficients 7, 12, 17 and
       22 served in a fetched slot, each read back after 20 update rounds
     - ``4 of 4 coefficient writes served in a fetched slot while held``
     - ``fetched_write_lost_while_held``
   * - ``DC_HOLD`` set and cleared under valid samples
     - ``DC_SHIFT`` 00 to 10 and back under random common mode within 60,
       valid in every cycle, one candidate X left each time
     - ``DC_SHIFT edges of effect followed under moving samples: 5 of 5``
     - ``dc_hold_release_in_gaps``
   * - ``DC_HOLD`` and ``DC_SHIFT`` in one write
     - 00 to 14, 14 to 00 and 04 alone
     - the same line
     - ``dc_hold_late``, ``shift_copy_bypassed``
   * - ``ADAPT_HOLD`` set or cleared under valid errors
     - each pair 0 to 2 and back at step 9 in the closed loop, ``DELAY`` 0,
       23, 64 and 128
     - ``8 of 8 edges of effect followed``
     - none (below)
   * - ``ADAPT_HOLD`` and ``ERROR_INVERT`` in one write
     - each pair 1 to 2 and back under random errors at step 9
     - ``CONTROL writes that change ADAPT_HOLD and ERROR_INVERT together
       under valid errors: 8 of 8 followed``
     - ``adapt_hold_late``
   * - ``ADAPT_HOLD`` set during the refill hold
     - the ``CONTROL`` write lands from C3 + 97 to C3 + 140, the hold lasts
       to C3 + 141, status 03
     - ``ADAPT_HOLD set in the refill hold: 1 of 1 writes landed inside the
       hold``
     - ``adapt_hold_needs_filled``

The six mutants of the last column pass the bench of e85bf51. They and two
more that the older bench already catches (``dc_hold_in_gaps``,
``adapt_hold_in_gaps``) are in ``scripts/eco2_mutants.py``, so ``make
eco2-mutants`` runs 26: ``eco2_mutants: PASS 26 of 26 mutants caught``, with
its self-test failing as it must, in 113 min on a loaded machine.

The closed loop's ``ADAPT_HOLD`` case kills no mutant of its own. A write of
one bit can only be placed within its completion window, so a hold one edge
late looks like a later X, and only the write of both bits shows it. The hold
reaches the update through one term of ``zero`` in ``rfc_lms.sv`` and through
the register block, neither of which depends on ``DELAY`` or on the error's
value, which is all that the closed loop adds to the older case. In the
refill-hold case the steps are 0 until the hold ends, so what it shows is
that ``u_pair0`` stays still at step 9 after the hold. The watchdogs of the
three runs are their old limits plus the new phases' time: ``adapt_hold``
40,000 + 16,000, ``dc_hold`` 12,000 + 3,000 and ``hold_resets`` 40,000 +
11,000 ns.

Read use in sign-off's bench (DR-63)
------------------------------------

The read-use assertions of release 1.5 (``tests/read_use/read_use_bind.sv``,
bound into every ``rfc_lms`` and ``rfc_ref_line``) ran only in ``make
check-read-use``, because sign-off's design check refuses a bind in the bench
("bench/inside"). That rule is sign-off's and stands. The file now sits among
the design's files of ``rfc_pair_lp`` and ``rfc_top_lp``, where an assertion
is allowed, so sign-off's bench, its gate-level runs and its mutants run them.
Three changes made the file fit the design's readers:

- The end-of-run counts are written by ``$info``. The design check failed
  ``rtl/system_tasks`` on the two ``$display`` lines.
- Each violation is an immediate assertion whose action counts it and prints
  the first 20. The synthesis reader of sign-off's ``rtl`` check ignores
  assertions, and it stopped on ``$error`` outside one and on the counter
  array's indexed increment.
- The four counters of the LMS check are separate variables.

With the scan case merged, the word's check fired at the first shift edge of
``ring_reset`` (four violations, one a partition), where ``scan_en`` opens
every gate and ``test_mode`` holds the synchronized resets released, and the
bench failed (DR-74). The interface document makes every value undefined
there, so both checks now rest while ``scan_en`` is 1 and until a reset has
acted after it. ``scripts/read_use.py`` finds the end lines behind the
simulator's own prefix.
Before the new cases, ``make check-read-use`` gave the counts of run
release-1.5, 1,504,607 uses and no violation. On the merged bench it counts
1,854,324 uses with no violation, and both self-tests fail as before (17,716 violations in
``workload`` with the late read word, the fetch left out found at clk cycle
721). It stays beside sign-off's bench because it runs in four states, where
an unknown use or read enable counts as a violation, and counts every
violation of a run.

The late read word is now a fault of ``rfc_pair_lp``'s configuration
(``tests/faults/late_read_word.patch``, which opens the word's gate again in
the cycle after its load). Sign-off plants it in a copy and requires the bench
to fail. Run verify-1 is a full ``signoff run signoff/rfc_pair_lp.toml --release`` on
the rebuilt layouts, before the new bench cases were merged::

    PASS  rtl          6 of 6 items passed, 443 s
    PASS  bench        16 of 16 items passed, 966 s
    PASS  coverage     5 of 5 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1216 s
    PASS  faults       1 of 1 items passed, 244 s

In that run the mutants check failed on two ``[[mutants.keep]]`` entries for
the assertion modules ("the design has 0 instances of this module"), since the
mutants' reader drops assertions and with them the bound modules. The entries
were removed. Its draw was unchanged: the same 50 mutants, with partition
survivors 11, 17, 96 and 99 as in run release-1.5. Both assertion modules are
excluded from coverage, since their violation arms run only on a fault. The
``rfc_*_lp:read_use`` row left ``signoff/pending``.

The top's own equivalence proof (DR-57)
---------------------------------------

The top's proof (``make equivalence-top-eco2`` and ``make
equivalence-top-lp``, ``tools/README.rst``) had ended without a relation
between the registers. Three causes were found in the tool's output: no reset
was named, so the netlist could start in a state that the RTL never reaches
behind the two reset synchronizers; ``test_mode`` was free and holds both
synchronizers out of reset; and the unused spare flops (21 in release 1.4, 22
in release 1.5), with their D pins tied and their outputs on the next scan
input, had no partner. The proof now names both resets for four cycles, holds
``scan_en`` and ``test_mode`` at 0, and reads a copy of the netlist without
``scan_out`` and without the unused spare flops, with the partitions and both
capture RAMs as boxes. On the rebuilt layouts the proof found the top of
release 1.4 equal to its RTL in 59 s and that of release 1.5 in 45 s (the
tool's lines stand in ``tools/README.rst``), and::

    selftest-equivalence-top: PASS, the changed gate was found

The self-test turns AND2 ``_06462_`` of release 1.5's top into an OR2, and the
proof ends not equivalent. The proof says nothing about the scan chains, the
test-mode bypass of the reset synchronizers, the unused spares, or pulses on
clocks and resets. Releases 1.1 to 1.3 were not run. CI builds no top netlist,
so the proof runs in ``make signoff`` only.

Mutant survivors of release 1.5
-------------------------------

Sign-off's draw for ``rfc_pair_lp`` leaves survivors 11, 17, 96 and 99, and
for ``rfc_top_lp`` 93 and 103 (runs verify-1 and ``--only mutants`` on both
configurations). The same draw on release 1.0's configurations gives the
record of the bench cases' 19, 94, 97 and 92, 102, with the same descriptions
word for word. Survivor 11 is release 1.0's mutant 10, which the bench caught
while the regfile's write clock ran ungated. The record of the bench cases
misreads 102 (103 now): the mutant leaves the acknowledge synchronizer's reset
alone and takes ``ring_out_frame`` of ``u_pair2``'s node out of the ring
reset, so the node passes frame strobes on during the reset itself (DR-73).

``make prove-survivors`` compares each mutated module with the original in
``tests/survivors``, from any common state with every output compared in
every cycle, with the regfiles and clock gates modelled from their pins. A
proof passes only on a concluded PASS; a time-out or an unknown result fails
it. ``make selftest-survivors`` runs each proof on a mutant of its own level
that changes an output, and on the survivor without the hold that its proof
needs. The equivalence tool refused the RTL as its candidate, so the proofs
run on the open formal tools (``tools/README.rst``).

No survivor is proved with every input free, and none is caught by a test.
Three are proved with a test input held at 0, as the interface document
requires in use and the configurations' ``[[inserted]]`` tables hold: with
``scan_en`` at 1 the write gate of 11 and the copy gates of 93 stand open, and
with ``test_mode`` rising in a ring reset 103 passes a strobe on. Sign-off's
own rules set aside a mutant that shows only when a clock gate's test pin
rises, which fits 11 and 93, yet its draw reports them. The other three are
checked in the whole partition with ``ring_clk`` turning after 9 to 12 half
periods of ``clk`` (10 at 1.0 GHz and 11 at 909 ps, with drift), and with
``ring_clk`` as fast as ``clk`` the self-test finds each acting. They remain
with the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 12 36 28 24

   * - Survivor
     - Change
     - Status
     - Proof, time
   * - partition 11
     - coefficient regfile's write enable stuck at 1 at its pin
     - remains, proved with ``scan_en`` at 0
     - ``rfc_coef_ram``, 133.3 s
   * - partition 17
     - ``access_open`` dropped from the node's in-progress term
     - remains with the arithmetic
     - ``rfc_pair`` at the ratio, 698.5 and 381.8 s
   * - partition 96
     - BUSY recorded as no outcome
     - remains with the arithmetic
     - ``rfc_pair`` at the ratio, 167.8 and 7.2 s
   * - partition 99
     - ``bus_addr`` loaded in every cycle but the start
     - remains with the arithmetic
     - ``rfc_pair`` at the ratio, 581.8 s
   * - top 93
     - read enable of ``u_pair2``'s coefficient regfile stuck at 1
     - remains, proved with ``scan_en`` at 0
     - ``rfc_lms``, 294.7 s
   * - top 103
     - ``ring_out_frame`` of ``u_pair2``'s node out of the ring reset
     - remains, proved with ``test_mode`` at 0
     - ring nodes of ``u_pair1`` to ``u_pair3``, 3.4 s

The run (``THREADS=4``, 19 min 45 s, and 13 min 18 s for the self-tests)
ended::

    prove-survivors: PASS, 8 runs
    selftest-survivors: PASS, 12 runs

Run release-1.5.1 ran both again inside ``make signoff`` with the same
verdicts, sign-off's draws giving the same six survivors. Its proof times:
11 in 120.8 s, 17 in 902.7 and 236.8 s, 96 in 115.0 and 5.5 s, 99 in
1,265.7 s, 93 in 237.1 s and 103 in 3.1 s, the longer ones with the other
clone's sign-off beside them.

A first run failed with ``pair-96 comparison ... NOT PROVED (TIMEOUT) in
1801.2 s``. That mutant leaves every register of the node equal, so its
comparison now also compares the node's state and runs by induction, in
7.2 s. Limits of the proofs: the ratio proofs place ``ring_clk``'s edges on
half periods of ``clk``, and that this covers every phase of two asynchronous
clocks is an argument; the proof of 103 takes the three ring reset
synchronizers as leaving reset at one edge, as the RTL does; the first-step
self-tests of the ratio proofs show the mutated term acting, not an output
changing; the self-test of 93 took 778.6 s of its 1800 s limit. No bench case
within sign-off's rules catches 11 or 93 (a run would have to raise
``scan_en``), and 17, 96 and 99 show only outside the specified clock rates.

Runs of the merged bench (verify-2)
-----------------------------------

Run verify-2 ran the merged bench (commit f115c1b and the documents after it)
on the layouts of verify-rebuild, each configuration with its own ``--out``:
``--only design,bench`` on the ten configurations of releases 1.0 to 1.4,
``--only gatesim`` on ``rfc_pair_eco2``, ``rfc_top_eco2`` and
``rfc_top_eco1``, and a full ``--release`` run of ``rfc_pair_lp`` and
``rfc_top_lp`` (below). The bench runs and gate-level runs all passed::

    rfc_pair        PASS  bench    16 of 16 items passed
    rfc_top         PASS  bench    16 of 16 items passed
    rfc_pair_eco1   PASS  bench    16 of 16 items passed
    rfc_top_eco1    PASS  bench    16 of 16 items passed
    rfc_pair_1100   PASS  bench    16 of 16 items passed
    rfc_top_1100    PASS  bench    16 of 16 items passed
    rfc_pair_spare  PASS  bench    16 of 16 items passed
    rfc_top_spare   PASS  bench    16 of 16 items passed
    rfc_pair_eco2   PASS  bench    16 of 16 items passed
    rfc_top_eco2    PASS  bench    16 of 16 items passed
    rfc_pair_eco2   PASS  gatesim  24 of 24 items passed
    rfc_top_eco2    PASS  gatesim  24 of 24 items passed
    rfc_top_eco1    PASS  gatesim  24 of 24 items passed

The full run of ``rfc_pair_lp`` with the release bars on the merged bench
ended::

    PASS  bench        16 of 16 items passed, 633 s
    PASS  coverage     5 of 5 items passed, 693 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  faults       1 of 1 items passed, 210 s
    SIGNOFF PASS rfc_pair_lp: 31 passed; not applicable: antenna, rebuilt, levels

with the figures of run release-1.5 (14.447 mW, setup +39.2 ps, hold +5.6 ps,
100% of lines and 99.4% of branches, mutants 28 of 30 and 18 of 20 with the
same four survivors), and 8.6 s of RTL simulation for the twelve runs.

The full run of ``rfc_top_lp`` with the release bars followed, on that
partition's report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rfc_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

with 67.741 mW, setup +6.4 ps, hold +9.3 ps, 100% of lines and 99.6% of
branches, mutants 30 of 30 and 18 of 20 with survivors 93 and 103, and 12.0 s
of RTL simulation. A clean clone of commit 47f540b ran ``.ci/run`` with an
empty HOME beside these runs: 24 steps passed, 0 failed, in 1,300 s on the
loaded machine.

The other eight configurations ran at gate level on the bench-cases branch
before the merge (24 of 24 items each, the three base cases reaching their
RTL counts from every start). They were not run again on the merged bench,
whose base cases differ from that branch only in two watchdog limits. Their
coverage and mutant checks were not run on the new bench.

Run release-1.5.1
-----------------

Release 1.5.1 is commit c9a4415. Run release-1.5.1 made its ``make signoff
SIGNOFF_ARGS=--release`` from clean clones of that commit with an empty HOME
and sign-off 1.6d, in three parts, all with the targets and order of ``make
signoff``:

- Clone 1, from 14:09: ``make eco1-sources eco2-sources lp-sources``, then
  ``make signoff SIGNOFF_ARGS=--release`` with ``make flow-spare``, ``make
  flow-1100`` and ``make flow-lp`` beside it. ``make flow-1100`` stopped at
  its start on ECO 1's patched copy: it and ``make flow-spare`` checked that
  copy's stamp at the same moment through one shared temporary file, and one
  took the stamp for changed and patched the copy again ("Reversed (or
  previously applied) patch detected", three hunks refused). The copy was
  then compared with a fresh copy patched outside make (equal, file for file),
  and ``make flow-1100`` was started again at 14:34 and passed. Commit
  f9ac940, after the release, gives each make a temporary stamp file of its
  own and leaves every stamp's content as it was: thirty rounds of four makes
  of that one stamp at once gave 78 false changes before it and none after.
- Clone 2, from 16:24, since the whole run would not have ended within the
  session's time: ``make eco1-sources eco2-sources lp-sources``, ``make
  flow-lp`` and ``make signoff RELEASES=1.5 SIGNOFF_ARGS=--release``, which
  ended at 18:04 with release 1.5's line; and from 17:14 ``make eco2-mutants
  selftest-eco2-mutants`` (release 1.4's last step), at its 4 jobs.
- Clone 1's ``make signoff`` was stopped at 17:49, as its release 1.4 part
  reached ``make eco2-mutants``; that step was running in clone 2, and
  release 1.5 had run there.

So every step of ``make signoff`` ran once, on the releases' own layouts.
Release 1.4's line "signoff: release 1.4" was not printed, since its steps
ran in two clones; its verdict is read from the steps below.

Every final DEF came out bit for bit (first eight digits of its SHA-256),
those of clone 1 from its flows and ``make signoff``, release 1.5's also in
clone 2:

======== ============ ============
Release  Partition    Top
======== ============ ============
1.0      ``824a4768`` ``f7166ea5``
1.1      ``996d1ab7`` ``f7166ea5`` (release 1.0's)
1.2      ``3d040e1f`` ``ad352f8b``
1.3      ``d6e9b717`` ``5028b014``
1.4      ``39ee2421`` ``177ee1e9``
1.5      ``3e9b3dc8`` ``7048e9ef``
======== ============ ============

Clone 2 also built release 1.0's layouts, which the 1.5 configurations name
as their frozen start. Its partition came out ``824a4768``, but its top
``e20018c2``: ``make signoff-top-lp`` built release 1.0's top when only the
partition's slow view existed, and the top's placement takes the fast view
only where the file exists, so it placed without it (the placement stamp of
clone 2 lacks ``rfc_pair_fast.lib``; the floorplans are equal). Both tops
have the same die and the same PINS section byte for byte, and the frozen
check of ``rfc_top_lp`` keeps only ports, pins, pin order and outline. It
was run again in clone 1 against ``f7166ea5`` (``signoff run
signoff/rfc_top_lp.toml --only frozen``): 4 of 4 items passed. The top's
silent dependence on the order of the targets stays open (below).

Verdicts, read from the logs of both clones::

    SIGNOFF PASS rfc_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: release 1.0 PASS
    SIGNOFF PASS rfc_pair_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rfc_top_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults
    signoff: release 1.1 FAIL
    SIGNOFF PASS rfc_pair_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: release 1.2 PASS
    SIGNOFF PASS rfc_pair_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: release 1.3 PASS
    SIGNOFF PASS rfc_pair_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS rfc_pair_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS rfc_top_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: release 1.5 PASS

Every configuration kept its verdict of run release-1.5. ``rfc_top_eco1``
fails on its three 'tool:' rows alone: sign-off 1.6d still stops its frozen
check with "frozen.start is the final layout itself", and ``make
frozen-top-eco1`` stands in (release 1.1's top DEF equals release 1.0's). No
new case failed on any release, so ``signoff/pending`` gains no row.

Release 1.5 at the release bars: the partition 14.447 mW, setup +39.2 ps,
hold +5.6 ps, 100% of lines and 99.4% of branches, mutants 28 of 30 (93.3%)
and 18 of 20 of the control draw (90%), survivors 11, 17, 96 and 99, the
fault of the late read word caught; the top 67.741 mW, setup +6.4 ps, hold
+9.3 ps, 100% of lines and 99.6% of branches, mutants 30 of 30 and 18 of 20,
survivors 93 and 103. These are release 1.5's figures and survivors.

The project's own checks, as the logs print them, the equivalence lines
with the tool's prefix given as "equivalence" (releases 1.0 to 1.4 from
clone 1, release 1.4's mutants and release 1.5 from clone 2)::

    1.0  xcheck: PASS no X or Z in 393 samples, up to clk edge 99 (C1 + 55)   (RTL and netlists)
    1.0  scan: PASS 6 chains of rfc_pair, longest 345 flops; PASS 28 chains of rfc_top, longest 345 flops
    1.0  slvt: PASS rfc_pair SLVT 6.0% of 11348 cells; PASS rfc_top SLVT 1.6% of 7459 cells, limit 35%
    1.0  clock: PASS clk 184.1/188.5/192.1 ps skew 8.0 ps (partition); clk 329.9/336.5/343.4 ps skew 13.5 ps (top)
    1.0  flat: PASS func.slow setup 38.4 ps, hold 20.8 ps; func.fast hold 6.6 ps; shift.slow, shift.fast
    1.1  lef_pins: PASS 133 pins equal, shape for shape, and the same size
    1.1  xcheck, scan, slvt, clock, flat: PASS (func.slow setup 38.4 ps, func.fast hold 6.6 ps)
    1.1  frozen-top: PASS build/eco1/rfc_top/6_final.def equals build/rfc_top/6_final.def
    1.1  selftest-lef-pins, selftest-frozen-top: failed as expected
    1.1  equivalence: rfc_pair equal to its RTL
    1.2  lef_pins, xcheck, scan, slvt, clock: PASS; flat: PASS func.slow setup 37.5 ps, func.fast hold 6.0 ps
    1.2  equivalence: rfc_pair equal to its RTL
    1.3  selftest-spares: PASS, the spare rules pass the spare stage and fail on each bad copy
    1.3  spares-final: 14.8 um at most 15.0 um (partition), 51.5 um at most 55.0 um (top)
    1.3  xcheck, scan, slvt, clock: PASS; flat: PASS func.slow setup 30.6 ps, func.fast hold 5.9 ps
    1.4  lef_pins: PASS; selftest-spares-eco2, selftest-metal-eco: failed as expected
    1.4  xcheck, scan, slvt, clock: PASS; flat: PASS func.slow setup 16.9 ps, func.fast hold 5.9 ps
    1.4  equivalence: rfc_pair equal to its RTL
    1.4  equivalence top: rfc_top of release 1.4 equal to its RTL (39 s)
    1.4  eco2_mutants: PASS 26 of 26 mutants caught   (17:14 to 18:55, 4 jobs)
    1.4  selftest-eco2-mutants: failed as expected, eco2_mutants: SURVIVED spaced_track in rtl/top/rfc_lane.sv (248 s)
    1.5  lef_pins: PASS 133 pins equal, shape for shape, and the same size
    1.5  targets: 14.7 um at most 15.0 um (partition), 50.9 um at most 55.0 um (top)
    1.5  xcheck: PASS (RTL and netlists); scan: PASS 6 and 28 chains, longest 357 flops
    1.5  slvt: PASS rfc_pair SLVT 13.4% of 11525 cells; rfc_top SLVT 3.2% of 7700 cells
    1.5  flat: PASS func.slow setup 13.3 ps, hold 11.1 ps, across the boundary 66.0 and 62.3 ps
    1.5  flat: PASS func.fast setup 118.8 ps, hold 5.6 ps, across the boundary 245.9 and 15.2 ps
    1.5  equivalence: rfc_pair equal to its RTL
    1.5  equivalence top: rfc_top of release 1.5 equal to its RTL (32 s)
    1.5  selftest-equivalence-top: PASS, the changed gate was found
    1.5  lockstep: PASS 4 seeds, 81402 clk cycles, every port equal at every edge, in 2 s
    1.5  selftest-lockstep: failed as expected (eq_sample release 1.5 61f, release 1.4 620)
    1.5  read_use: PASS 12 runs, 1854324 uses checked, 0 violations, in 20 s
    1.5  selftest-read-use-word, selftest-read-use-fetch: failed as expected
    1.5  power table: selftest: PASS
    1.5  prove-survivors: PASS, 8 runs
    1.5  selftest-survivors: PASS, 12 runs

The flat lines give each release's worst setup at SS and worst hold at FF
in func; every one of the four mode and corner runs passed in each release.

Not run or open
---------------

- Run release-1.5.1 ran ``make signoff`` in two clones, not as one
  command: release 1.4's line was not printed, and its verdict is read from
  its steps.
- The top's placement takes the partition's fast view only where its file
  exists, and the top's stamps take the partition's files by content and
  never as prerequisites. Release 1.0's top built before that view gave
  ``e20018c2`` (run release-1.5.1, clone 2), not ``f7166ea5``. A build of a
  top should fail without both views rather than place without one; until
  then the README gives the order.
- ``make prove-survivors`` took 1,265.7 s for the comparison of 99 in run
  release-1.5.1, with the layouts and sign-off of the other clone beside it,
  against its limit of 1,800 s.
- DR-61's case has no mutant that the older bench passes, and the closed
  loop's ``ADAPT_HOLD`` case none of its own. The review's DR-75 to DR-79
  stay open: the scan case's ``scan_out`` count is not guarded, the
  refill-hold cases run at step 0, the step change is placed on one edge
  that the interface document does not give, one direction of DR-17's read
  back is not seen, and ``CONTROL`` is not read after scan.
- The six survivors of release 1.5 remain; none is proved with every input
  free.
- The top's proof covers releases 1.4 and 1.5 only, and not the scan
  chains, the test-mode bypass or the unused spares.
