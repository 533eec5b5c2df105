Titicaca-RFC design review
==========================

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan step by step, recomputed its
budgets, and kept only the faults for which it could show a failing case. Each
row gives that case, its severity, the change made to the plan (or the reason
for none) and the testbench run or flow stage that covers it. The testbench
runs are described in the plan (Titicaca-RFC plan), section "Verification".
None of the covering runs has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The node that took a frame passed it on with hop count 0. A write meant
       for ``u_pair1`` then also landed in ``u_pair2`` and ``u_pair3``, and a
       read of any partition returned the buffer of ``u_pair3``.
     - Each node decrements the count, the taking node included, and the
       taking node sets a status bit.
     - ``ring``: a different value written to one address of each of the five
       nodes, each read back, the other four unchanged.
   * - DR-2
     - serious
     - With the LMS clock stopped at step 0, which is the reset value, a ring
       read of a coefficient did not complete and the reset sweep did not end.
       With the capture logic gated while idle, reading the buffer after a
       capture hung.
     - At step 0 the gate stops only the sign and increment registers. The
       pointer, RAM control, write stage, copies, sweep and delay line run on
       the free clock. The capture gate also opens while a ring access to the
       buffer is pending.
     - ``coef``: coefficient read and write at step 0. ``sweep``: core reset
       with step 0. ``capture``: read-back after the capture has ended.
   * - DR-3
     - serious
     - The 12-bit copies had no reset and only LMS updates loaded them. After a
       core reset the filter went on subtracting the old estimate while the RAM
       read zero, and ``eq_sample`` was unknown in four-state simulation.
     - Each write into the RAM (LMS, ring or sweep) loads the copies of the
       written coefficients in the same cycle.
     - ``core_reset``: ``eqP_sample`` equals the model from the first sample
       after the sweep with ``eqP_error_valid`` low. ``coef``: a ring write
       reaches the filter within the stated window. Four-state reset
       simulation.
   * - DR-4
     - serious
     - The pointer advanced every cycle and skipped a word whose error was
       invalid. With errors valid every other cycle the odd words stayed at
       zero.
     - The pointer moves to the next word on each valid error.
     - ``gaps``: ``eqP_error_valid`` patterns of period 2 and 5, each
       coefficient seen to move.
   * - DR-5
     - serious
     - A coefficient at 2^22 - 20 with an increment of +127 wrapped to about
       -2^22, and its tap added the interference at full scale.
     - The write stage clamps to -2^22 and 2^22 - 1, inside the
       read-modify-write path.
     - ``coef``: ring writes of both full-scale values, then increments of
       the same sign.
   * - DR-6
     - serious
     - A core reset during a pending ring write let the write land after the
       sweep. A ring reset cleared the held address while the core still saw
       the request, so the core could write zero to address 0.
     - A four-phase handshake, idle on both sides after reset. The core side
       copies the access when the request rises. A core-reset flag withdraws a
       pending request, which is reported as lost. After a ring reset the ring
       side waits for the acknowledge to fall.
     - ``core_reset`` and ``ring_reset``: each reset alone at each phase of the
       handshake, and an access in the first cycle after each reset ends.
   * - DR-7
     - serious
     - The ``adc`` and ``eq`` pins of the top met only partition pins, with no
       buffer, which the electrical check of sign-off fails. The budget split
       left the top 10 ps at the south edge and 50 ps at the ``eq`` pins,
       against about 45 ps for a buffer and the clock skew between the levels.
     - A south band of top rows holds the ``adc`` port buffers, and the
       partition budget of ``adc`` becomes 540 ps. The top registers the
       ``eq`` ports under their pins, for a sample latency of 11 and an error
       latency of 3.
     - Flat timing across both levels after routing. Electrical check in the
       sign-off of the top.
   * - DR-8
     - serious
     - With one feed point a bump and VDD and VSS sharing one pitch, the drop
       of the top was estimated at 1.5% to 3% at about 0.9 W/mm2, above its
       budget of 1.4%.
     - VDD and VSS each on a 50 um pitch, offset by half a pitch. Sign-off
       feeds points on the M9 straps under each 16 um pad. The worst partition
       corner is checked at trial placement.
     - Drop check in the sign-off of the top with these sources. Drop estimate
       at trial placement of the partition.
   * - DR-9
     - minor
     - A ring write met the write-back of another word on the single write
       port, and the plan gave no outcome.
     - One slot a cycle. A ring access takes the first slot without a valid
       error, or the LMS slot of its word. A ring write replaces its
       coefficient and the other coefficient of the word keeps its increment.
       Reads are bypassed from the newest write still in the pipeline.
     - ``coef``: ring writes under sustained errors to the word at the
       pointer, to the word just read and to another word.
   * - DR-10
     - minor
     - The differential sample reached the filter output two samples late, so
       the taps covered lags 2 to 6.
     - The differential sample enters the tree as one more row, delayed by one
       parameter derived from the reference path.
     - ``delay``: interference equal to the reference at lag 0 is cancelled.
   * - DR-11
     - minor
     - At a round trip of 127 or 128 cycles the delay RAM returned references
       128 samples late.
     - The delay register holds the round trip between the die pins, 0 to 128,
       and flop stages add the fixed offset.
     - ``delay``: round trips of 0 and 128.
   * - DR-12
     - minor
     - After a core reset, tap lines and delay RAM words from before the reset
       fed the filter and the LMS, and invalid references were used as data.
     - Step 0 after reset. The increment is held at zero until the delay line
       has refilled. The sweep shifts zeros through the tap lines, and an
       invalid reference becomes zero at ``ref_in``.
     - ``sweep``: a step write in the first cycle after the sweep, and the
       refill hold. Four-state reset simulation.
   * - DR-13
     - minor
     - Two reads back to back to one node reloaded the read buffer while the
       first result was still being sent.
     - A read raises its request only after byte 6 of its frame has left the
       node.
     - ``ring``: back-to-back reads to one node.
   * - DR-14
     - minor
     - With scan held by case analysis in the flow, shift hold was not
       repaired, an ICG with its test enable held passed no edge in the timer
       of the flow, and each mode left some outputs unconstrained.
     - The flow runs with ``scan_en`` and ``test_mode`` free. Each mode gives
       each output a delay or a false path with its reason. The stages of a
       synchronizer sit together in a chain.
     - Early sign-off in both modes at both levels. Scan shift simulation
       through each chain.
   * - DR-15
     - minor
     - The locked cell counts are twice the estimates, so the size check
       passes up to 75,000 cells in a partition and 45,000 in the top.
     - None. The counts are estimates, and synthesis settings alone move them
       by half. ``TAPS`` is chosen to come nearest 25,000 cells, and the
       outline fixed at RTL freeze bounds the area.
     - Cell count at the first synthesis, recorded in the run records.

Second review
-------------

The fix of DR-2 changed the clock gating, so the gating at step 0 was reviewed
again in the same way. The review found one fault, which shows in two cases
(DR-16 and DR-17). It also raised four cases of the ring handshake, the LMS
slots and the slicer error (DR-18 to DR-21). Each was given a directed run.
Two corrected the interface document and none changed the RTL. Logic that
the mutant survivors showed to be unreachable from the ports at the specified
clock rates is entered as DR-22 to DR-24.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - serious
     - Errors arrive every cycle and the step falls from 3 to 0. The gated
       increment register keeps its last value, +40, while the pointer, RAM
       and write stage go on running, so each later valid error adds +40 and
       drives all coefficients to the clamp.
     - A zero increment is loaded before the gate closes. The write path uses
       only registers on the free clock, apart from gated ones that then hold
       zero.
     - ``coef``: a freeze during adaptation leaves each coefficient unchanged.
   * - DR-17
     - serious
     - At step 0 a ring write to one coefficient rewrites the other
       coefficient of its word through the stopped registers, which add a
       stale increment to it.
     - As DR-16.
     - ``coef``: ring writes to each half of a word at step 0 leave the other
       half unchanged.
   * - DR-18
     - minor
     - A core reset of three ``clk`` cycles lands at each phase of a ring
       access, at the top's node and at the node of ``u_pair0``. A reset after
       the core side has raised its acknowledge, but before the node has
       synchronized it (10 to 20 ns), is reported LOST. The interface
       document (Titicaca-RFC interface) says in section "Status byte" that a
       reset after the core side has answered leaves DONE, and in sections
       "Resets" and "Meetings on one resource" that a reset during an access
       is reported LOST.
     - None in the design. Every register reads its reset value after each
       reset. The status is LOST up to the acknowledge rise and DONE from the
       node's synchronized acknowledge on, and a read answered then returns
       its value from before the reset. The interface document's section
       "Status byte" now counts the answer from the node's synchronized
       acknowledge, as the design does.
     - ``reset_phase``: six phases at each node, reads at two phases, every
       register of both nodes read back. Passes on the RTL, with LOST
       expected at the acknowledge rise.
   * - DR-19
     - minor
     - Two frames reach ``u_pair0`` back to back. The first reads a
       coefficient that waits for its word's LMS slot while errors are valid
       in every cycle, and the second is a read.
     - None needed. The node freezes its buffer and status as byte 3 leaves,
       so the second frame carries PENDING with the older buffer or DONE with
       the coefficient, and a frame that reports DONE is not refused.
     - ``slots``: 12 rounds, 8 PENDING and 4 DONE, each checked against the
       model. Passes on the RTL.
   * - DR-20
     - serious
     - Case 4 of the second review. The interface called ``eqP_error`` the
       slicer error and gave no polarity. An equalizer that returns the
       decision minus the sample drives the coefficients away from the
       interference: in the closed loop the residual mean square rose from
       about 4,000 to about 30,000. The reference model takes the error from
       the pins and is written from the same document as the RTL, so it
       cannot show whether the filter and the update agree in sign.
     - None in the RTL, which already uses ``e = y - d`` with ``sgn(0) = 0``.
       The interface document states the polarity, the zero case and a
       convergence bound with its conditions.
     - ``converge``: a PAM-4 slicer in the testbench answers from
       ``eqP_sample`` through the programmed round trip. The run fails when
       the error's sign is flipped (closed-loop run record).
   * - DR-21
     - minor
     - The LMS pointer is at word 3, a ring write to coefficient 14 (word 7)
       turns pending, and in that cycle the top's ``eqP_error_valid``
       register holds a valid error, or an invalid one.
     - None needed. With the error valid, word 3 takes the slot and the
       write the next free one, and the copies of word 7 load 3 edges after
       the write turns pending. With the error invalid the write takes that
       slot, and they load after 2 edges. The choice comes from the
       partition's ``eq_error_valid`` pin through the read address of the
       coefficient regfile, a path with 369 ps of setup slack at the slow
       corner on the routed layouts of release 1.0. In release 1.5 it ends at
       the regfile's read gate, with 63.6 ps (DR-60).
     - ``slots``: both variants, the served slot checked against the model in
       every ``eq0_sample``, both coefficients of words 3 and 7 read back.
       Passes on the RTL. Flat timing in the run record of the bench cases.
   * - DR-22
     - minor
     - A partition answers BUSY only to an access that reaches its register
       block during the reset sweep. The sweep ends at ``clk`` edge C1 + 13.
       The earliest access starts at K3, at least 20 ns after ``rst_n``
       rises, and reaches the register block two ``clk`` edges after the core
       side first samples its request, at C1 + 21 or later. BUSY cannot be
       reached at the specified clock rates.
     - None. The safeguard stays and no case can exercise it.
     - Reasoning in the run record of the bench cases. The partition's mutant
       that drops BUSY survives for this reason.
   * - DR-23
     - minor
     - The refill hold cannot change a coefficient. A core reset sets every
       step to 0, and a nonzero step needs two frames to the top's node after
       K3, so it reaches the partition at least 100 edges after C3. The hold
       ends at C3 + 14 while ``DELAY`` keeps its reset value, and raising
       ``DELAY`` takes a third frame, which moves the step past C3 + 183,
       beyond the longest hold of C3 + 142. The hold only sets
       STATUS.FILLED.
     - None. The hold stays as a safeguard and as the source of FILLED.
     - ``slots``: STATUS read at C3 + 139 with ``DELAY`` 128 must read READY
       alone. Passes on the RTL.
   * - DR-24
     - minor
     - The reset of a node's acknowledge synchronizer acts only in the two
       ``ring_clk`` edges after a ring reset ends. No access can start there,
       because ``ring_in`` takes a frame from Q3 on and its access starts at
       byte 7.
     - None. The reset stays and no case can exercise it.
     - Reasoning in the run record of the bench cases. The top's mutant that
       drops this reset in ``u_pair2`` survives for this reason.

Review of ECO 1 (release 1.1)
-----------------------------

ECO 1 adds the partition register ``CONTROL`` with ``ERROR_INVERT``, which
selects the polarity of the slicer error in the update. Before the patch was
written, the requirements, the interface document and the change were worked
through in the same way, case by case. The review found one serious fault and
six that left an outcome open or stated it wrongly. Each was a fault of the
interface document, which was corrected. None changed the RTL of the patch.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - serious
     - A ``CONTROL`` write that meets the reset sweep was stated to complete
       as BUSY. The sweep ends at ``clk`` edge C1 + 13, long before K3, so an
       access that reaches it started at K2 or earlier and is reported LOST
       under "Resets". A testbench written from the table would fail a
       correct design.
     - The row gives LOST, no effect, and ``CONTROL`` reading 0. The reason
       that STATUS.READY reads 1 now names K3.
     - ``control``: after a core reset in mid-traffic, a ``CONTROL`` write
       whose access starts at K2 is reported LOST and reads 0, and one at K3
       is DONE and reads 1. Passes on the RTL.
   * - DR-26
     - minor
     - A coefficient write followed at once by a ``CONTROL`` write: the first
       access may end between the second frame's byte 3 and its byte 7. The
       document did not say at which instant the second frame counts as
       asking while an access is in progress, so ``CONTROL`` could end at 0
       or 1.
     - "Taking a frame" states that a frame is refused exactly when the
       previous access is still in progress at the edge that takes in its
       byte 7, and that PENDING can then show on a served frame. PENDING is
       defined by the node having seen the answer, as the design does.
     - ``control``: 16 coefficient writes, each followed with no idle byte by
       a ``CONTROL`` write, with and without valid errors. REFUSED is
       checked against the edge at which the handshake returns to idle, and
       ``CONTROL`` is read back. The ``CONTROL`` frame was served in all 16
       rounds (seven showed PENDING), because the handshake always returned
       to idle before its byte 7. The refused outcome was seen only on an RTL copy that refuses
       by the state at byte 3, which the check failed.
   * - DR-27
     - minor
     - A ring reset during a ``CONTROL`` write: "keeps the value it then has"
       could mean the value at the ring reset or after the core finished the
       write.
     - The row states that the write takes effect within its completion
       window or not at all, and that a later read returns the value to
       match.
     - ``control``: eight ring resets from 0.3 ns before to four cycles after
       the edge that starts a ``CONTROL`` write. The value read from Q3 on
       must match the polarity that the errors took. Only the reset ahead of
       that edge stopped the write.
   * - DR-28
     - minor
     - The paragraph on ``CONTROL`` said that errors "up to" the edge of
       effect keep the old polarity, while the update rule uses the value
       held after the edge at which the top captures the error. The two
       differ by one error, and the completion window could be read as 4 or
       12 ``ring_clk`` cycles.
     - The edge of effect X is named. Errors captured before X use the old
       polarity, from X on the new one, and X lies within the 4 ``ring_clk``
       cycles of a register access.
     - ``control``: under valid errors every cycle the model follows every
       edge of effect in the window, and the corrected samples must leave
       exactly one, inside the window. In every window of the run it was the
       third ``clk`` edge after the core side samples the request.
   * - DR-29
     - minor
     - "Write and then read of one register, back to back: the read returns
       the written value" fails for ``CONTROL`` written with 0xFFFFFFFF,
       which reads 1, and for ``DELAY`` written with 0xC8, which reads 0x80.
     - The row returns the register's content after the write.
     - ``control``: 0xFFFFFFFF, 0 and 1 written to ``CONTROL`` read back 1, 0
       and 1. ``ring``: the unlisted address 0x0005 reads 0.
   * - DR-30
     - minor
     - C2, C3, K2, K3, Q2 and Q3 were named but not given, so a testbench
       could not place an access in the first cycle after a reset ends.
     - "Core reset" states that each synchronizer has two stages, so C3 is
       C1 + 2, K3 is K1 + 2 and Q3 is Q1 + 2.
     - ``control``: accesses at K2 and K3 after a core reset, and a frame at
       Q3 after a ring reset.
   * - DR-31
     - minor
     - "A write of ``DELAY`` takes effect at once" cannot hold across the
       ring's clock crossing, and a test that counts the 128 misaligned
       cycles from the ring edge that starts the access would fail.
     - ``DELAY`` takes effect at one ``clk`` edge within its completion
       window, as ``CONTROL`` does.
     - ``control``: STATUS read at K3 after a core reset shows FILLED, and with
       ``DELAY`` 128 written at K3 the next frame shows it clear. The edge of
       effect itself cannot be seen at the ports, since every step is 0 after
       a core reset and the next frame to the node comes 8 ``ring_clk``
       cycles later.

Review of the bench for the 1,100 MHz grade (release 1.2.1)
-----------------------------------------------------------

The bench failed ``core_reset`` and ``control`` at 909 ps in release 1.2. Its
fix was then reviewed independently of its writing, against the
requirements, the interface document and the old and new bench. Both cases
were worked through edge by edge at 909 and 1,000 ps, in copies of the bench
that print every instant and edge, and the new bench was run on the RTL at
every period from 0.909 to 1.000 ns in 3 ps steps. The review confirmed both
fixes and found two more searches that failed inside that range, which were
then fixed (DR-34, DR-35). No row changed the RTL or the interface document.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - serious
     - ``core_reset``, "short core reset as an access starts", at 910 ps:
       the reset comes 1,275 ps after the access starts, but the model is
       handed 19,668,001 ps for 19,668,790 ps and takes ``clk`` edge 21614
       instead of 21615. It expects ``eqP_sample_valid`` high at 21624, whose
       sample the reset has cleared. Verilator evaluates ``$realtime *
       1000.0`` on the time in whole ns. At 1,000 ps the model took a wrong
       edge silently in five places, and at 976 ps the run fails as at 910.
     - The bench never reads the time. Every instant that it hands the model
       is the model's time of the edge that it waited for plus a delay that
       it waits itself in ps. The clock's high and low phases are whole ps
       (454 and 455 ps at 909 ps, where the old bench ran at 910).
     - ``core_reset`` at 909 ps in sign-off (run release-1.2.1). At 1,000 ps
       every reset lands on the same instant as before and every log is
       unchanged but for the two printed offsets.
   * - DR-33
     - serious
     - ``control``, ``DELAY`` 128 written at K3 and a STATUS read or
       ``CONTROL`` write in the next frame, at 910 ps: the second access may
       land from C3 + 102 to C3 + 145, past the hold's end at C3 + 141, so
       the bench's guards stop the case. The ``sweep`` run's "refill hold"
       phase has the same placement and no guard, and passed only because
       the RTL samples early in the window.
     - The reset and the frames are placed from the model's timing. The
       second window ends 13 ``ring_clk`` cycles after K1 and the hold 142
       ``clk`` cycles after C3, so at 909 ps only a release of ``rst_n`` at
       most 52 ps before K1 serves. The usual release, about 4 ns before K1,
       is kept where it serves (every period from 940 ps up). ``sweep``
       gains the guard.
     - ``control`` and ``sweep +then=delay`` at 909 ps in sign-off. The
       releases come 22, 2 and 24 ps before K1, and the windows end at C3 +
       140.
   * - DR-34
     - serious
     - The first placement search of DR-33 looked 64 frames ahead. Each
       frame moves K1 by 10,030 ps modulo the period against the ``clk``
       edges, only 2 ps at 912 ps, so ``control`` failed at 0.912 ns on the
       guard "no placement puts the STATUS read behind DELAY 128 inside the
       refill hold".
     - The search looks 256 frames ahead; 215 are the most that any period
       from 909 to 1,000 ps needs.
     - ``control`` at 0.912 ns, and the sweep of periods below.
   * - DR-35
     - minor
     - ``slots``, "STATUS in the refill hold" (in the old bench too): the
       read frame moves by about 10.6 edges at 950 ps while the releases
       tried cover about 6, so from 938 to 959 ps no placement puts the
       register block's sample at C3 + 139 to C3 + 141, and the guard fails
       the run.
     - Where the usual releases find none, every falling ``clk`` edge from
       9.5 ns to 1 ns before K1 is tried. Placements at 909 and 1,000 ps are
       unchanged.
     - ``slots`` at 0.95 ns, and the sweep of periods below.
   * - DR-36
     - minor
     - The watchdog counted ``clk`` cycles sized at 1.0 ns, while the runs
       wait mostly for ring traffic. At 909 ps ``core_reset`` used 96.4 % of
       its limit, and DR-34's longer search would take ``control`` to about
       99 % at 912 ps.
     - Each run's limit is the time that its cycles give at 1.0 ns. At 1.0
       ns nothing changes.
     - In the sweep of periods the highest use is 88.8 % (``core_reset`` at
       0.993 ns).
   * - DR-37
     - minor
     - The closed-loop residual's start value of full scale, meant for an
       unknown sample, was set once, not every cycle, because a variable
       declared in an ``always`` block is static. An unknown sample after the
       first would count with the previous residual. Found by reading, not
       seen in a run.
     - The residual is set to full scale every cycle.
     - ``converge`` and ``converge_inverted``, unchanged at both periods.

Further notes of the review, with no change made:

- The releases of DR-33 a few ps before K1 are exact in sign-off's zero-delay
  simulation of the RTL and the netlists only. A simulation with cell delays
  would meet the ring synchronizer's recovery there.
- At 909 ps a rising ``clk`` edge and a rising ``ring_clk`` edge fall on the
  same instant every 9.1 us. Verilator samples the old value on both sides,
  as the model's "strictly after" rule assumes.
- The other delays and limits that scale with the period were checked with
  their margins at 909 ps: every real delay is exact to the ps, the reset
  offsets after a falling edge stay at least 5 ps from the next rising edge,
  and the candidate lists, capture waits and schedules keep room.
- Weaknesses met on the way and not tied to the period: no run produces a
  REFUSED status (DR-26), the ``CONTROL`` write in the refill hold runs with
  every step at 0, so the zero increments of the hold are not exercised there,
  and the short core resets of ``core_reset`` and ``reset_phase`` are held for
  2.5 to 3.0 ns, under three ``clk`` cycles, though three rising edges sample
  them low.

The new bench was run on the RTL at every period from 0.909 to 1.000 ns in
3 ps steps, all runs of releases 1.0 and 1.1 (744 runs): every run passed.

Review of the spare plan (release 1.3)
--------------------------------------

The spare plan was reviewed independently of its writing, against the
requirements, the plan document's section "Spare cells", the interface
document and the record of ECO 1, on the first layouts of release 1.3. Two
metal-only changes were worked through cell by cell on the final DEFs: in the
partition a second ``CONTROL`` bit that zeroes the four references, and in the
top a ``CAPTURE`` write that stops a running capture. Both found their spares
and could keep the frozen items that the plan names, but the review found
clusters split and piled under the capture RAMs, the top's strip short of
the selects that its sizing counted, and no stage that makes a metal-only
change. The spare stage and the plan were then changed, and release 1.3 was
laid out again. No row changed the RTL or the interface document.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - serious
     - No stage makes a metal-only change. Both ECO stages of release 1.1
       take the fill out, and the partition's repairs timing with new cells,
       so either would fail ``base_layers`` on release 1.3. The spares and
       their tie nets are dont_touch, and the database refuses to move a pin
       of a dont_touch cell or net.
     - The plan's section "A metal-only change" gives what such a stage must
       do: clear dont_touch on the spares and tie nets that it uses, move
       pins, route incrementally, remove no fill and run no repair. A scripted
       trial does that with two spare inverters in one net of the partition
       (``make spare-trial``). The ECO stage itself comes with the next
       functional change.
     - the trial, run record of spares
   * - DR-39
     - serious
     - The middles of ``s10``, ``s11``, ``capture`` and ``dc`` in the top lay
       on the capture RAMs, and ``s10``, ``capture`` and ``dc`` ended in the
       rows under them, within 20 um of ``regs``. ``dc`` stood at the mean of
       all four lanes, 38 to 50 um from each, and ``capture`` at the mean of
       the RAM's read registers, 33 um from ``u_capture.running``.
     - A cluster is anchored on the free site nearest its middle that holds
       its widest cell. The top has one cluster for each lane's DC removal,
       and the capture cluster stands at the capture control's registers.
     - the spare rules: no cluster's middle on a macro, on the spare stage
       and on both final layouts
   * - DR-40
     - serious
     - Grid cluster ``s11`` was split by the RAMs, 14 cells at x 106 um and
       10 at x 149 um, with its middle on a RAM 17.8 um from its nearest
       cell. Its tie nets crossed the RAMs, and the west half lacked kinds.
       The spare rules counted names and kinds, not places, and passed.
     - Anchoring keeps a cluster on one side. The rules fail a cell more than
       4 um (partition) or 5 um (top) from its cluster's middle. Each cluster
       has one tie cell of each kind.
     - ``selftest-spares-moved``; the rules on the final layouts (every cell
       within 2.2 and 2.3 um)
   * - DR-41
     - serious
     - The partition was sized for two changes of ECO 1's size over the whole
       level, but such a change is local. Only 24 ``AO33x2`` lay within 15 um
       of an LMS update register, and the 47th was 24.2 um away. At the slow
       corner 48 um of wire adds about 28 to 53 ps to an RVT spare's delay.
     - The update block has three clusters, one each at its increment,
       current and write data registers. On release 1.3's final layout, 64
       ``AO33x2`` lie within 15 um of an update register. The 47th (one
       change) is 6.5 um away and the 94th (two changes) 27.3 um.
     - run record of spares
   * - DR-42
     - serious
     - The top's sizing counted the two band clusters. The strip alone held
       81 ``AO33x2`` and 18 ``AND3x1``, short of the 94 and 20 that two
       changes take.
     - The strip's nine clusters hold 11 ``AO33x2`` and 3 ``AND3x1`` each,
       99 and 27 in all.
     - the spare rules' counts per kind; the top's spare table
   * - DR-43
     - minor
     - The band clusters' flops lie about 74 um from every register of the
       logic. Each has a clock leaf of its own and a chain stub that runs to
       the strip and back through repair buffers.
     - Kept, so that every cluster holds every kind and the distance rule
       stays one rule. The plan states the cost.
     - none (accepted)
   * - DR-44
     - minor
     - A cluster holds nothing meant to mend hold, and a new hold buffer would
       fail ``base_layers``. The first layouts of release 1.3 closed with 5.4
       and 3.8 ps of hold at the fast corner in the flow.
     - The plan states that a hold or slew miss is mended by a spare used as
       a buffer (an ``AO33x2`` or ``AND3x1`` with its other inputs high, or
       the ``BUFx6f``), or by a longer route. No kind was added. The top's
       timing ECO stage now repairs hold below the tree's margin of 5 ps,
       where it repaired only misses before, since sign-off's flat timing
       read the top's scan input path at +0.5 ps. Release 1.3 signs off
       with +5.9 ps (partition) and +7.3 ps (top).
     - sign-off of ``rfc_pair_spare`` and ``rfc_top_spare``
   * - DR-45
     - minor
     - The plan's keep list left out ``ports`` and ``clock_tree``, which both
       hold for a change that uses spare flops already on their leaves. It
       gave the change no goals, did not say that a used spare keeps its
       name, and did not say that ``layers`` must stay unset, since every
       spare pin is on M1.
     - The plan keeps ``ports``, ``placement``, ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order`` and ``outline``, holds the
       four cell figures at 0, keeps the names and leaves ``layers`` unset.
     - the trial's sign-off configuration, which keeps the same items
   * - DR-46
     - minor
     - The plan did not say that a partition change needs new timing views, a
       top sign-off that names them, flat timing again, and a stand-in where
       the top's own layout is unchanged.
     - The plan's section "A metal-only change" gives these steps.
     - none yet
   * - DR-47
     - minor
     - The distance rule was measured on the spare stage only. On the final
       top it is 51.2 um, to a hold buffer added later in the band, and the
       plan's 47 um for the band was 50.9 um.
     - The rules run again on both final DEFs (``make spares-final``), with
       14.8 um and 51.5 um. The plan gives 51 um for the band. Every cluster
       holds every kind within its spread, so a kind's nearest cell lies
       within the rule plus 4 or 5 um.
     - ``spares-final``, part of ``checks-spare``
   * - DR-48
     - minor
     - Each level has one spare flop on ``ring_clk``. A ring-side fix with two
       new registers must move a ``clk`` spare, which mixes clocks in its
       chain and changes ``clock_tree``.
     - The plan states the limit of one spare register for the ring side.
     - none (limit stated)
   * - DR-49
     - note
     - The plan put a register's reset on one input of its ``AO33x2``, which
       holds only where the enable already includes the reset.
     - The reset takes A3 and B3, or one input where the enable includes it.
     - none
   * - DR-50
     - minor
     - The plan cited a run record, README figures with and without spares
       and a sign-off list naming ``spare_*``, none of which existed.
     - The run record of spares and the README give the figures. Sign-off
       needs no exception for the spares, which the plan now says.
     - sign-off of ``rfc_pair_spare`` and ``rfc_top_spare`` with no spare
       entry
   * - DR-51
     - note
     - The plan did not say what happens to the gates of a cone that a change
       replaces, since none can be removed.
     - Loads move off the old cone, whose gates keep their inputs connected
       and their outputs open.
     - none

Review of ECO 2 (release 1.4)
-----------------------------

ECO 2 was reviewed independently of its writing, against the requirements,
the plan document's sections "Spare cells" and "ECO 2", the interface
document and both change lists, on the ECO layouts of run eco2. The cases of
each bit were worked through cycle by cycle on the patched RTL and on the
changed netlists: each bit set and cleared during the refill hold, during the
reset sweep and at step 0, ``ADAPT_HOLD`` with an ``ERROR_INVERT`` change in
one write, ``DC_HOLD`` with a ``DC_SHIFT`` change in one write, each domain's
reset alone, and a ring access to a coefficient under the hold in the rider
and in the fetched slot. Every logic net that the lists name was traced in
release 1.3's netlists, and a comparison of the netlists found the 18 and 51
pin moves of the lists and nothing else. Neither the function nor the timing
showed a fault. The inserted ``AND3x1`` of the partition leaves 104.1 ps of
setup and 63.6 ps of hold at its pin. The top's new path through the
register, the buffer and a lane's ``NAND2x1`` to ``u_lane3.mean[19]`` is now
the top's worst, at +16.9 ps at sign-off (+8.7 ps in the ECO stage's own
timing), and every lane's valid keeps at least 24.5 ps of hold. The rows
below are gaps of the verification and of the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-52
     - minor
     - The bench runs of the two bits were missing from the run lists of
       both ECO 2 configurations, which hold twelve entries. Sign-off's
       bench, gate-level simulation, coverage and mutants never ran the hold
       cases, and its first draw of mutants held none of the hold terms of
       ``zero`` or ``track``.
     - The runs follow existing ones with ``+then`` (``slots`` then
       ``dc_hold``, ``converge_inverted`` then ``adapt_hold``, ``gaps`` then
       ``hold_resets``), so the lists stay at twelve.
     - sign-off's bench, gatesim, coverage and mutants of
       ``rfc_pair_eco2`` and ``rfc_top_eco2``
   * - DR-53
     - minor
     - The interface defined edge X for a ``CONTROL`` write only, and gave
       the edge of a new ``DC_SHIFT`` only for a write that clears
       ``DC_HOLD``. With ``DC_HOLD`` at 0 and ``DC_SHIFT`` written from 6 to
       2, the update at X + 1 uses 6, and an RTL that used 2 would have met
       the text as well.
     - "Reference conditioning" defines X for a ``DC_SHIFT`` write and states
       that the update at edge n uses ``DC_HOLD`` held after n - 1 and
       ``DC_SHIFT`` held after n - 2.
     - ``dc_hold``
   * - DR-54
     - note
     - The row for a core reset while ``ADAPT_HOLD`` is 1 said that the
       coefficients adapt after the refill hold. A core reset sets every step
       to 0, so nothing adapts until a step schedule starts.
     - The row says that the coefficients adapt once the refill hold is over
       and a step schedule gives a step above 0.
     - ``hold_resets``
   * - DR-55
     - note
     - Before release 1.4, bit 4 of ``DC_SHIFT`` and bit 1 of ``CONTROL``
       were ignored on a write. Software that wrote them as 1 now holds the
       means or the coefficients with no status to show it. The bench's own
       ``ring`` run writes 0x0a5a to ``DC_SHIFT``.
     - The interface tells software to write both bits as 0 unless it means
       to hold, and the integration notes of release 1.4 repeat it. The
       bench's model knows both bits.
     - ``ring``
   * - DR-56
     - note
     - The first sign-off runs of both levels failed ``ring`` and
       ``control`` on a bench copy that still expected release 1.3's
       registers, because the patched bench was applied again while sign-off
       compiled it. Those reports say nothing of ECO 2's bench.
     - Sign-off of both levels was run again on the finished bench and
       recorded in ``runs/signoff.csv``.
     - sign-off of ``rfc_pair_eco2`` and ``rfc_top_eco2``
   * - DR-57
     - note
     - The plan said that the project's own equivalence proof covers both
       changed netlists, but it exists for the partition only. Run on the
       top with the partitions and capture RAMs as boxes, the proof ended
       inconclusive (no relation found between the registers without a named
       reset), so the top's 51 pin moves rest on sign-off's ``equiv`` alone.
       Sign-off's ``rtl`` check of the top leaves 18 points of the lanes'
       ``reference`` to 20,000 random cycles, as in release 1.3.
     - The top's proof now names both resets, holds ``scan_en`` and
       ``test_mode`` at 0, and reads a copy of the netlist without
       ``scan_out`` and without the unused spare flops, whose tied inputs
       left them with no partner. It concludes on releases 1.4 and 1.5, and
       the plan's sentence covers both levels again. Scan chains, the
       test-mode bypass of the reset synchronizers and the unused spares stay
       outside it.
     - ``make equivalence-top-eco2`` and ``make equivalence-top-lp``
       (equivalent), ``make selftest-equivalence-top`` (one gate changed, not
       equivalent), runs verify-rebuild and release-1.5.1 (release 1.5.1,
       39 s and 32 s in the latter); sign-off's ``equiv``
       of ``rfc_top_eco2``; ``make equivalence-pair-eco2``
   * - DR-58
     - note
     - The plan and the top's change list put the lanes 35 to 95 um from the
       register block. The ECO stage gives the buffer's farthest load at
       59.9 um.
     - Both say up to 60 um.
     - none (document)

Review of the clock gates for power (release 1.5)
-------------------------------------------------

The clock gates of release 1.5 were reviewed independently of their writing,
against the requirements, the plan document's sections "Clock gating", "Power
grid" and "Power" with DR-2, DR-16 and DR-17, the interface document and
release 1.4's RTL, on the patched RTL and on the partition's final layouts of
runs lp-3 and lp-4. The patch adds 18 gates to each partition: a read and a
write gate on each regfile, one gate for each of the 12 words of coefficient
copies, and one each for the reference line's held half and read word. Each
gate was worked through cycle by cycle during the refill hold, during the
reset sweep, at step 0 and as the step falls to 0, with ``ADAPT_HOLD`` set and
cleared, under ring reads and writes of ``COEF_i`` to each half of a word in
the rider and the fetched slot, across each domain's reset alone from
power-up, and in scan. Every write gate opens on the registered enable that
also drives its regfile's write enable, and every copy, held-half and word
gate on the condition that selected the load before. No port, used register,
latency or scan capture changes in any of these cases. The coefficient RAM's
read gate opens on a move or a fetch, and every use of its data (``current``
at an update, the returned coefficient, the merged word and ``current`` in a
fetched slot) comes in the cycle after such an edge. The reference line loads
its word in the cycle after each read edge. The read data that now hold, where
release 1.4's models gave an unknown, therefore reach no used value, and no
used value that was known becomes unknown. With ``rst_n`` low at power-up each
gate passes one unknown edge, at the first ``clk`` edge, and is known from the
second, so the sweep and the refill hold cover it as before. No enable depends
on either reset, on ``test_mode`` or on the ring domain, and the layout has no
timing path from ``rst_n``, ``ring_rst_n``, ``test_mode`` or the reset
synchronizers to an enable pin. On run lp-4 the enables of the copy, write,
held-half, word and delay-read gates come from registers, with at least
110.5 ps of setup at SS and 86.8 ps of hold at FF. The coefficient RAM's read
gate is the only new gate whose enable comes from a pin (DR-60). Its latch
keeps a change of the pin in the low phase off the gated clock. All 17 bench
runs passed at 909 ps on release 1.4's and 1.5's RTL, in the four-state
simulator and in the two-state build of the mutant script, with the same log
on both releases. A checker bound to ``rfc_lms`` and ``rfc_ref_line`` counted
each case and found no use of read data without a read edge before it. The
rows below are a fault of the first layout and gaps of the verification and
of the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-59
     - serious
     - On run lp-3 the clock-tree stage hung each regfile gate on the trunk in
       place of release 1.4's ``BUFx12f``, so the RTL's ``ICGx1`` alone drove
       each 25 fF regfile clock pin. The four ``GCLK`` pins reached 388.8 to
       423.8 ps of slew in func and shift, against the limit of 320 ps, and
       the regfile views' tables end at 227 ps. The regfile clocks arrived at
       212.8 ps (coefficients) and 224.7 ps (delay) at SS, after the
       registers' mean of 190.3 ps, where release 1.4 clocks them at 74.3 ps.
       Their 50 ps hold time was met by hold buffers, 504 of the layout's 815
       in the regfiles' input cones, against none of release 1.4's 109.
       Sign-off's electrical check failed on the slews.
     - The clock-tree stage now sizes each regfile gate to ``ICGx4``. On run
       lp-4 no pin is over the slew limit, the regfile clocks arrive at
       104.8 to 109.1 ps at SS, ahead of the registers' mean of 188.3 ps, and
       one of the 368 hold buffers lies in the regfiles' input cones. The size
       is set in the clock-tree stage alone. The RTL, the synthesized netlist
       and the equivalence proof keep ``ICGx1``, so a rebuild that skips the
       stage's swap brings the fault back.
     - sign-off's electrical check of ``rfc_pair_lp`` on run lp-4
   * - DR-60
     - note
     - The coefficient RAM's read gate takes its enable from the
       ``eq_error_valid`` pin, as the read address did before. The gate sits
       on the trunk at 34.5 ps, so the pin's path now ends about 70 ps ahead
       of the regfile's clock pin, against the ``ICGx4``'s 81.1 ps of setup.
       On run lp-4 it is the pin's worst path, at 63.6 ps of slack at SS, with
       a 32.0 ps hold buffer at the pin (release 1.4: 101.4 ps, to
       ``raddr_in``). DR-21's figure of 369 ps no longer holds. The plan's
       section "Power" says that this enable "met the regfile's own setup
       before", which does not give this margin.
     - None needed at 909 ps. The plan states the path and its margin, and
       DR-21 refers to it. Any station added on the error path must keep the
       gate's enable in the budget.
     - flat timing of ``make checks-lp`` on run lp-4 (setup +13.3 ps over
       both levels)
   * - DR-61
     - minor
     - No bench run raises ``scan_en`` or ``test_mode``. Both are 0 from
       time 0 in every run, and only ``scan_in`` toggles. The project's scan
       shift simulation shifts through every chain of the netlist, with each
       gate open on its test enable, but no simulation captures with
       ``scan_en`` at 0 behind the 18 new gates. The lockstep check leaves out
       shift and the core reset after it. By reading, capture gives each gated
       register the value that its old enable gave.
     - A bench case can shift a few hundred cycles with ``scan_en`` and
       ``test_mode`` at 1, capture with ``scan_en`` at 0, and return to use
       through a core reset while the model checks from the sweep on. This
       shows that a shift's random regfile writes leave nothing behind.
     - ``ring_reset``, phase "scan shift and capture" (release 1.5.1), on
       the RTL of every configuration and on both netlists of each (runs
       verify-2 and release-1.5.1); the shift by the scan shift simulation
       of ``make checks-lp``. No mutant of the RTL shows the case's gain over the older
       bench (record of verify).
   * - DR-62
     - minor
     - DR-16's case is not reached. The bench withholds the error of the cycle
       in which the partition's step changes, because the model cannot place
       its increment. The error before a fall to 0 is therefore invalid, and
       the increment register already holds zero when its gate closes. Over
       the 33 falls to 0 in ``coef``, ``control``, ``hold_resets``, ``sweep``,
       ``delay`` and ``gaps`` no update was in flight. A mutant whose increment
       gate closes without the extra cycle (enable without ``step_q != 0``)
       passes all 17 runs on release 1.4's and 1.5's RTL in both simulators,
       so DR-17's stale increment is not reached either. The rows of DR-16 and
       DR-17 name ``coef`` for both. None of the new gates depends on the
       step.
     - None in the RTL, which is right by reading. Add a phase in which the
       last error under the old step is valid with a nonzero increment and
       valid errors follow at step 0, with ring writes to each half of a word
       after the fall. The model must then place the partition's step change
       on its exact edge.
     - ``coef``, phase "step falls to 0 under valid errors in every cycle"
       (release 1.5.1): 12 falls, 49,895 valid errors at step 0, 12 and 12
       LMS-slot writes to each half. The gate closing without the extra cycle
       fails it (run verify-2). The phase passes in every configuration in
       run release-1.5.1.
   * - DR-63
     - note
     - In release 1.4 the regfile models put an unknown on the read data after
       every edge with ``ren_in`` low. Summed over the four partitions, this
       happened in 3,909 to 105,527 cycles of a run at the coefficient RAM and
       13,551 to 146,260 at the delay RAM, so a design that used read data in
       the wrong cycle failed the bench. With the gates no such edge comes and
       the data hold. A use one cycle late would often see the right value
       and pass, so the runs no longer show that read data are used only in
       the cycle after their read.
     - Keep the review's check in the testbench as a bound assertion in a
       file of its own. A run fails when ``current``, the returned
       coefficient, the merged word of a fetched slot or ``read_word`` takes
       regfile data without a read edge at the edge before.
     - Sign-off's bench, gate-level runs and mutants of ``rfc_pair_lp`` and
       ``rfc_top_lp``, which take the bound file among the design's files
       (sign-off refuses a bind in the bench), and the configuration's fault
       that loads the read word a cycle late, which the bench fails (run
       verify-1, and again in run release-1.5.1). ``make check-read-use``
       runs the same assertions in four states over the twelve runs,
       1,854,324 uses and no violation in run release-1.5.1, and its
       self-tests fail on the late read word and on a fetch left out.
   * - DR-64
     - note
     - Six of the new gates do not change the function. A mutant that holds
       open either read or write gate of either regfile, the held-half gate or
       the word gate passes all 17 runs. The regfiles' own enables decide the
       same edges, and the held half and the word would load the same values.
       Sign-off's mutant check can draw such a mutant and report it as a
       survivor, which no test can catch.
     - List these six mutants as equivalent in release 1.5's run record. The
       gates' effect is measured by sign-off's power figure.
     - power figure of ``rfc_pair_lp`` (goal 18.2 mW)
   * - DR-65
     - minor
     - The plan's section "Clock gating" still says that two gates serve the
       function and that the copies and the reference delay line run on the
       free clock, which the section "Power" contradicts. The plan's section
       "Power grid", the integration notes (section "Power") and the comment
       in the partition's limits file give about 5.4 mW for each regfile as the
       reason that the drop analysis adds no power. With gated clock pins the
       two regfiles draw 7.454 mW together at the workload on run lp-4
       (estimate, typical-only views), still above the drop target's 2 mW
       each, but the stated figure is release 1.4's.
     - "Clock gating" names the new gates, points to the table in "Power",
       and states why the copies, the held half and the read word may be
       gated (no register of the write path reads them). "Power grid" and the
       integration notes restate the reason with the gated figures. The
       limits file is locked and keeps its comment.
     - none (documents)
   * - DR-66
     - note
     - Two combinations are not reached. No run serves a ring access to
       ``COEF_i`` during the refill hold, which is reachable only after a
       ``DELAY`` write at K3 within the window of DR-33. No run writes
       ``COEF_i`` in a fetched slot under ``ADAPT_HOLD``, because ``adapt_hold``
       writes under valid errors in every cycle, so each write rides its
       word's LMS slot. No gate's enable depends on the refill hold or on
       ``ADAPT_HOLD``, so the fetched writes at step 0 in ``coef`` give the
       gates the same enables.
     - None for the gates. ``adapt_hold`` can stop its errors for one write,
       so that the interface document's row for a ``COEF_i`` write while
       ``ADAPT_HOLD`` is 1 is also met in a fetched slot.
     - ``sweep``, phase "coefficient access in the refill hold", and ECO 2's
       ``adapt_hold``, phase "coefficient write in a fetched slot while held"
       (release 1.5.1), each with a mutant that only it catches (run
       verify-2). Both phases pass in run release-1.5.1.
   * - DR-67
     - minor
     - The plan's section "Power" and release 1.5's run record say that the
       18 gates added 0.060 mW to the partition's clock tree. On run lp-4 the
       group rose by 0.059 mW (1.1094 to 1.1686 mW), and the gates are only
       part of it. They draw 0.052 mW, the 57 clock buffers below the copy,
       held-half and word gates draw another 0.052 mW, and the rest of the
       tree grew from 111 to 134 buffers and by 0.022 mW. The regfile gates
       took the place of the two ``BUFx12f`` regfile clock buffers, which drew
       0.067 mW in release 1.4.
     - Both documents say that the clock tree rose by 0.059 mW to 1.169 mW,
       with 0.052 mW in the 18 gates, 0.052 mW in the buffers below them and
       0.022 mW in the rest of the tree, less the 0.067 mW of the two regfile
       clock buffers that the gates replaced.
     - sign-off's power check of ``rfc_pair_lp`` on run lp-4 (instance
       table)
   * - DR-68
     - minor
     - The run record says that the coefficient copies fell by 0.276 mW,
       under the 0.35 mW expected, because their enable logic stayed in their
       group. On run lp-4 the group's cells other than the 288 flops went
       from 798 cells and 0.189 mW to 567 cells and 0.186 mW, and the 306
       ``AO32x1`` cells of release 1.4's hold multiplexers drew only 7.7 uW.
       The 18 cells that feed only the gates' enables (5.5 uW) go to the LMS
       read-modify-write by the table script's backward walk. The shortfall
       lies in the flops, which fell from 0.385 to 0.112 mW (1.34 to 0.39 uW
       a flop), where one load in 17 would leave about 0.02 mW. Without the
       hold multiplexer their D pins follow the write data, at 3.8e8
       transitions/s a flop on average against 1.4e7/s in release 1.4. The
       record also puts the LMS read-modify-write's rise of 0.016 mW on the
       changed placement, but its registers went from 0.442 to 0.441 mW, and
       the rise lies in its logic cells, the 18 enable cells among them.
     - The record says that the copy flops keep 0.112 mW because their D
       pins now toggle with the write data, and that the LMS group rose in
       its logic, which now holds the copy gates' enable logic.
     - none (document)
   * - DR-69
     - note
     - The run record puts the edges that the gates leave out at 4.67 mW.
       The plan's expectation is 2.96 plus 1.72 mW, which is 4.68 mW, and
       sign-off's activity of run lp-4 gives 4.679 mW. The coefficient RAM's
       clock pins take 1.5627e9 and 1.5651e9 transitions/s and the delay
       RAM's 1.0968e9 and 1.0971e9, against 2.2002e9 each in release 1.4, at
       1.345 pJ each. The remaining 0.009 mW of the 4.688 mW fall is the
       regfiles' switching power.
     - The record reads 4.68 mW.
     - none (document)
   * - DR-70
     - note
     - The plan's table of measures gives each cause the power of its whole
       group. In release 1.4 the regfile clock pins draw 11.837 mW (61.1% of
       the partition), and the 12.1 mW (62.7%) also holds the views' leakage
       (0.258 mW) and the switching and data pin power (0.047 mW). The 288
       copy flops draw 0.385 mW, and the 0.57 mW also holds 798 other cells
       (0.189 mW) that the gates do not stop.
     - The cause column reads 11.8 mW (61.1%) for the regfile clock pins and
       0.39 mW for the copy flops, or names the group for both figures.
     - none (document)
   * - DR-71
     - note
     - Release 1.5's power tables of run lp-4 still say that each regfile
       draws 5.919 mW from its clock pins, whatever it reads or writes. The
       table script writes this sentence from the views' 1.345 pJ and the
       period alone. On run lp-4 the gated pins draw 4.207 mW (coefficients)
       and 2.951 mW (delay).
     - The script takes the clock pins' transitions from the run's activity
       and states their power from them. The tables of run lp-4 are then
       generated again.
     - none (script)
   * - DR-72
     - note
     - The plan marks (est.) on the regfile, capture RAM and partition rows
       and on the regfiles' savings. The partition's 19.375 and 14.447 mW,
       the top's 87.397 and 67.741 mW, the expected 14.3 and 67 mW and the
       falls of 25.4% and 22.5% carry no mark in the plan or in the run
       record, although the regfiles' typical-only views give 62.7% of
       release 1.4's partition and 51.6% of lp-4's. Of the capture RAMs'
       6.258 mW, 6.000 mW is the limits' 3.0 mW each and only the leakage
       (0.258 mW) comes from their view, while the plan says that the marked
       rows rest on the views. Sign-off's power check notes for every run
       that glitch power is left out, since its activity comes from a run
       without cell delays. Neither document says so.
     - The totals and the falls carry (est.). The plan's sentence on the
       marks names the limits' 3.0 mW for each capture RAM and says that
       glitch power is left out.
     - none (documents)

Cases with no fault, and the runs that reach them:

- Refill hold: write-backs with zero increments during the hold open the read,
  write and copy gates in ``core_reset``, ``sweep``, ``control`` and
  ``hold_resets``.
- Reset sweep: every run's first sweep, and sweeps under valid errors at the
  pins in ``core_reset``, ``sweep``, ``control`` and ``hold_resets``.
- Step 0: write-backs at step 0 in most runs, 45,229 of them in ``coef``.
- ``ADAPT_HOLD`` set and cleared: ``adapt_hold`` (updates and rider writes to
  both halves under the hold) and ``hold_resets`` (the bit changed while
  updates ran).
- Ring accesses: ``coef`` reaches all eight combinations of slot, direction
  and half, including writes to each half at step 0 in both slots. A fetched
  write to the pointer's word occurs in ``core_reset``, ``reset_phase``,
  ``delay`` and ``dc_hold``.
- Resets alone: core resets in mid-traffic in ``core_reset``, ``sweep``,
  ``control``, ``hold_resets`` and ``reset_phase``, with a write-back or an
  access in flight in ``reset_phase`` and ``sweep``. Ring resets in
  ``ring_reset``, ``control`` and ``hold_resets``. Power-up with the latches
  unknown in every run of the four-state simulator, where each of the 76
  partition gates passes exactly one unknown edge.
- Power arithmetic: the table script, run again on the sign-off runs of
  release 1.4, lp-3 and lp-4, gave the committed tables and the run record's
  lp-3 column exactly, and every level's groups add up to sign-off's
  ``power_mw``. From these tables, the regfile views and sign-off's activity,
  the following were recomputed and are right: every share, the 1.345 pJ an
  edge and 5.92 mW a regfile, the expected 2.96, 1.72, 4.7, 18.7, 0.35 and
  0.07 mW (the copy gates draw 0.028 mW with their buffers), the expected
  14.3 and 67 mW, the falls of 4.688, 0.276 and 0.090 mW, the top's group
  changes, the 25.4% and 22.5%, the top as four partitions of 14.447 mW,
  6.258 mW of capture RAMs and 3.694 mW of its own logic, the 71% and 74% of
  valid cycles, one copy load in 17 cycles, about 1.3 uW a flop and the SLVT
  shares.

Review of the bench cases (release 1.5.1)
-----------------------------------------

The bench cases of release 1.5.1 (run record of verify) were reviewed
independently of their writing, against the requirements, the plan, the
interface document and the cases themselves. ``step_falls``, the fetched
``COEF_i`` write under ``ADAPT_HOLD``, both ``ADAPT_HOLD`` edge cases and the
``DC_HOLD`` edges were worked through and reach what they claim, each edge of
effect resolving to one candidate, and the DR-16 mutant failed ``coef`` from
the new phase on. The survivor proofs of the same release gave DR-73.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-73
     - note
     - The record of the bench cases and DR-24 describe top survivor 102
       (103 in release 1.5's draw) as a lost reset of the node's acknowledge
       synchronizer. The mutant leaves that reset alone and takes
       ``ring_out_frame`` of ``u_pair2``'s node out of the ring reset, so the
       node passes frame strobes on during the reset itself.
     - The run record of verify describes it rightly. Its proof holds with
       ``test_mode`` at 0, and it remains a survivor.
     - ``make prove-survivors`` (top 103), run record of verify
   * - DR-74
     - serious
     - With the scan case merged, ``ring_reset`` of ``rfc_pair_lp`` failed in
       sign-off's bench: the read-use assertion of ``u_pair0.u_ref_line``
       fired at clk cycle 13,323, the first shift edge, where ``scan_en``
       opens the word's gate and ``test_mode`` holds the synchronized reset
       released. The interface document makes every value undefined there.
     - Both assertions rest while ``scan_en`` is 1 and until a reset has
       acted after it. ``make check-read-use`` then counted 1,854,324 uses
       with no violation, and both self-tests still fail.
     - sign-off's bench of ``rfc_pair_lp`` and ``rfc_top_lp`` (run verify-2),
       ``make check-read-use``
   * - DR-75
     - minor
     - On the RTL the scan case shifts nothing: the RTL has no chains and
       ties ``scan_out`` to 0, so the shift only clocks the logic with every
       gate open. The count of ``scan_out`` changes is printed but not
       guarded.
     - None in this release. The final netlists' runs show the chains
       shifting (405 to 414 changes in the partition, 374 to 393 at the top),
       which sign-off's gate-level runs print but do not hold to a bound. A
       guard needs the bench to know that it runs a netlist with chains.
     - sign-off's gate-level runs of every configuration (runs verify-2 and
       of the bench branches); the guard is open
   * - DR-76
     - minor
     - ``coef_in_refill`` and ECO 2's ``ADAPT_HOLD`` set in the refill hold
       run at step 0, since a core reset clears every step and no step write
       lands before the hold ends. A design that ignored the refill hold for
       these slots would pass both phases.
     - Start a step above 0 through the top's node so that it lands before
       the access. Not done in this release.
     - open
   * - DR-77
     - minor
     - ``step_falls`` judges every corrected sample around each fall against
       a step change at the third clk edge after the top's core side samples
       the request. The interface document places the effect anywhere in the
       completion window, so a design that meets the document with one more
       synchronizer stage would fail ``coef``. The older ``exact_slots``
       placement rests on the same edge.
     - Give the edge in the interface document, or let the model follow
       every candidate edge as it does for ``CONTROL`` and ``DC_SHIFT``. Not
       done in this release.
     - open
   * - DR-78
     - minor
     - ``step_falls`` writes the lower half of a word and then the upper half
       and reads both back afterwards, so a stale increment that the first
       write adds to the upper half is overwritten before any read. Only the
       other direction is read back (by reading, not shown with a mutant).
     - Read the word back after each single-half write. Not done in this
       release.
     - open
   * - DR-79
     - note
     - After scan, the register reads of ECO 1's and later benches leave out
       each partition's ``CONTROL``, which "After scan" also returns to its
       reset value.
     - Add ``CONTROL`` to the read list. Not done in this release.
     - open
   * - DR-80
     - serious
     - The top's step schedule compared its cycle count for equality with
       ``STEP_PERIOD_P``. With ``STEP_PERIOD_1`` lowered from 400 to 3 at step
       11, about 100 cycles into the period, the next step came about 65,536
       cycles late, when the 16-bit count had wrapped.
     - The schedule moves once the count reaches the period (release 1.6), so
       a period written below the count moves the step at once. The
       interface document states the rule for writes of ``STEP_FINAL_P`` and
       ``STEP_PERIOD_P`` while the schedule runs.
     - ``step_writes``, chained after ``ring``: each write on its exact edge,
       the model's moves held to the document's rule and every corrected
       sample to the model. It fails on release 1.5's RTL.
