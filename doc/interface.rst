Titicaca-RFC interface
======================

Titicaca-RFC takes the four pairs of one PHY port. Each pair brings a 10-bit
differential sample and an 8-bit common-mode sample every cycle. The block
returns a 12-bit corrected sample for each pair to the equalizer and takes the
equalizer's 12-bit slicer error back. Configuration, coefficient access and
capture read-back go over a byte-wide register ring on its own clock.

This document gives what is seen at the ports and registers, fully enough to
build a testbench from. The plan (see the plan document) gives the structure
that produces it. All samples and coefficients are two's complement.

Release 1.5 gates the clocks of the partition's regfiles and of some of its
registers to save power (plan document, section "Power"). Nothing in this
document changes with it: every port, register, latency and reset behaves as
in release 1.4.

Clocks and edges
----------------

``clk`` is the core clock (1.0 ns). ``ring_clk`` is the ring clock (10 ns),
asynchronous to ``clk``. Every port except the ring ports and the resets is
sampled on, or launched from, the rising edge of ``clk``. The ring ports are on
the rising edge of ``ring_clk``.

Timing below is counted in rising edges of the port's clock. "Edge n" of a
sample is the n-th edge after the one at which the sample stands at its input
pins, so the edge that captures it at the pin is edge 1.

Top-level ports
---------------

``P`` is the pair index, 0 to 3.

============================ ====== ===== ======= ==========================================
Port                         Dir    Width Clock   Description
============================ ====== ===== ======= ==========================================
``clk``                      in     1             core clock, 1.0 GHz
``ring_clk``                 in     1             ring clock, 100 MHz, asynchronous
``rst_n``                    in     1     async   core reset, active low
``ring_rst_n``               in     1     async   ring reset, active low
``scan_en``                  in     1             scan shift enable, 0 in use
``test_mode``                in     1             test mode, 0 in use
``scan_in``                  in     28            scan chain inputs
``scan_out``                 out    28            scan chain outputs
``adcP_diff``                in     10    clk     differential sample
``adcP_diff_valid``          in     1     clk     ``adcP_diff`` holds a sample
``adcP_cm``                  in     8     clk     common-mode sample (interference reference)
``adcP_cm_valid``            in     1     clk     ``adcP_cm`` holds a sample
``eqP_sample``               out    12    clk     corrected sample
``eqP_sample_valid``         out    1     clk     ``eqP_sample`` holds a sample
``eqP_error``                in     12    clk     slicer error, its sign as set by ``CONTROL``
``eqP_error_valid``          in     1     clk     ``eqP_error`` holds an error
``ring_in_data``             in     8     ring    ring byte in
``ring_in_frame``            in     1     ring    first byte of a frame
``ring_out_data``            out    8     ring    ring byte out
``ring_out_frame``           out    1     ring    first byte of a frame
============================ ====== ===== ======= ==========================================

Scan chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's own chains
(bits 0 to 2 on ``clk``, bit 3 on ``ring_clk``). Bits ``4+6P`` to ``9+6P``
belong to pair partition ``u_pairP`` (its own bits 0 to 5). In use, hold
``scan_en`` and ``test_mode`` at 0; ``scan_out`` is then undefined. Section
"After scan" under Resets gives the way back to use after a scan shift.

Pair partition ports
--------------------

``rfc_pair`` is instantiated four times (``u_pair0`` to ``u_pair3``). Its ports
connect to the top's logic, except ``adc_*``, which reach the die pins through
one buffer of the top.

=========================== ====== ===== ======= ==========================================
Port                        Dir    Width Clock   Description
=========================== ====== ===== ======= ==========================================
``clk``, ``ring_clk``       in     1             as at the top
``rst_n``, ``ring_rst_n``   in     1     async   as at the top
``scan_en``, ``test_mode``  in     1             as at the top
``scan_in``, ``scan_out``   in/out 6             bits 0 to 4 on ``clk``, bit 5 on ``ring_clk``
``adc_diff``                in     10    clk     from ``adcP_diff``
``adc_diff_valid``          in     1     clk     from ``adcP_diff_valid``
``adc_cm``                  in     8     clk     from ``adcP_cm``
``adc_cm_valid``            in     1     clk     from ``adcP_cm_valid``
``cm_out``                  out    8     clk     common-mode sample, to the top's lane
``cm_out_valid``            out    1     clk     ``cm_out`` holds a sample
``ref_in``                  in     32    clk     the four conditioned references, reference r in bits 8r+7 to 8r
``ref_in_valid``            in     4     clk     bit r: reference r holds a sample
``lms_step``                in     4     clk     the pair's step, 0 to 15
``eq_sample``               out    12    clk     corrected sample
``eq_sample_valid``         out    1     clk
``eq_error``                in     12    clk     slicer error
``eq_error_valid``          in     1     clk
``ring_in_data``            in     8     ring    ring byte from the previous node
``ring_in_frame``           in     1     ring
``ring_out_data``           out    8     ring    ring byte to the next node
``ring_out_frame``          out    1     ring
=========================== ====== ===== ======= ==========================================

Sample path
-----------

Reference conditioning
~~~~~~~~~~~~~~~~~~~~~~

Each pair's common-mode sample ``cm`` becomes reference ``r = P``. The top keeps
a mean ``M`` for each reference, a signed 20-bit value with 12 fraction bits,
reset to 0. For each valid common-mode sample:

.. code-block:: text

   dc   = cm - (M >>> 12)                        9 bits, -255 to 255
   M    = M + (((cm <<< 12) - M) >>> DC_SHIFT)   M is updated after dc is formed
   ref  = sat8((dc * GAIN_r + 8) >>> 4)          sat8 limits to -128 to 127

``>>>`` is an arithmetic shift, which rounds toward minus infinity. ``GAIN_r``
is unsigned, so a gain of 16 is unity. A write of ``GAIN_r`` takes effect at
one ``clk`` edge within its completion window, and a common-mode sample that
the partition captures at edge 1 is scaled with the ``GAIN_r`` value held
after edge 3. ``M`` holds its value for an invalid
sample, and the reference is then invalid too.

``DC_SHIFT.DC_HOLD`` (bit 4, release 1.4 and later) stops the tracking of every
lane's mean. A valid common-mode sample that the partition captures at edge 1
is registered by the top at edge 3 and updates ``M`` at edge 4, with the
``DC_HOLD`` value held after edge 3. While that value is 1 the update is
skipped and ``M`` keeps its value, and the sample still gives ``dc`` and ``ref``
with the held ``M``, at the same latency and with the same validity. When
``DC_HOLD`` is cleared, ``M`` tracks again from the next such update, starting
from the held value. ``DC_HOLD`` does not change ``DC_SHIFT`` (bits 3:0), which
a write sets in the same access.

A write of ``DC_SHIFT`` takes effect at one ``clk`` edge X within the write's
completion window, as a write of ``CONTROL`` does (Adaptation), after which
both fields hold the new value. The update of ``M`` at edge n uses the
``DC_HOLD`` value held after edge n - 1 and the ``DC_SHIFT`` value held after
edge n - 2, because each lane copies ``DC_SHIFT`` into a register of its own.
The updates at X + 1 and later therefore take the new ``DC_HOLD``, and those
at X + 2 and later the new shift. Before release 1.4 bit 4 was ignored on a
write, so software must write it as 0 unless it means to hold the means.

Within the partition, an invalid reference is replaced by zero. The reference
stream ``x_r(t)`` used below is therefore ``ref`` for a valid sample and 0
otherwise, one value every cycle.

Filter
~~~~~~

Each partition holds ``4 x TAPS`` coefficients ``c_i``, 23-bit signed,
``i = r x TAPS + k`` for reference ``r`` (0 to 3) and lag ``k`` (0 to
``TAPS - 1``). ``TAPS`` is 6 in this design. The filter uses the upper 12 bits
of each coefficient, ``q_i = c_i >>> 11``. For the differential sample ``d(t)``
of the same sample time as ``x_r(t)``:

.. code-block:: text

   S(t) = sum over r, k of x_r(t - k) * q_(r x TAPS + k)
   y(t) = sat12(((d(t) <<< 9) + 64 - S(t)) >>> 7)   sat12 limits to -2048 to 2047

so a coefficient copy of 512 cancels an interference equal to the reference,
in differential units. ``y(t)`` leaves on ``eqP_sample`` at
edge 11 of ``d(t)``, with ``eqP_sample_valid`` equal to the valid of ``d(t)``.
The data path runs every cycle: ``eqP_sample`` follows the formula whether or
not the sample is valid, with ``d(t)`` the value on ``adcP_diff``, once the
pipeline holds known values.

Which coefficients a sample uses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``d(t)`` that the partition captures at edge 1 is multiplied with the
coefficient copies as they stand after edge 7. A copy loaded at edge L is
therefore first seen in the corrected sample that leaves ``eqP_sample`` at
edge L + 4.

Common-mode output
~~~~~~~~~~~~~~~~~~

The partition returns ``adc_cm`` on ``cm_out`` at edge 2, with its valid. This
is an inner port; it has no die pin.

Adaptation
----------

The equalizer returns the slicer error ``e(t)`` for ``y(t)`` on ``eqP_error``
with ``eqP_error_valid``. The round trip ``R`` is the number of cycles the
equalizer takes: an error for the sample launched on ``eqP_sample`` after edge
E must be presented so that the top captures it at edge E + 1 + R. ``R`` is
programmed in the partition's ``DELAY`` register and may be 0 to 128. ``R`` = 0
means the equalizer answers within the same cycle.

The error is the slicer input minus the decision, ``e(t) = y(t) - a(t)``,
where ``a(t)`` is the level that the slicer chose for ``y(t)``, both in units
of ``eqP_sample``. A positive error therefore means that the corrected sample
stands above its decision. Because the filter subtracts ``S(t)``, the update
below raises a coefficient whose reference has the sign of the error, which
lowers the next such sample.

An equalizer of another PHY variant returns the opposite error,
``a(t) - y(t)``. For it, set ``CONTROL.ERROR_INVERT`` to 1 in every partition,
and the update then uses the error's negated sign. With ``ERROR_INVERT`` at the
wrong setting the coefficients are driven away from the interference.
``CONTROL`` exists from release 1.1. In release 1.0 its address reads 0 and
ignores writes, so that release takes ``y(t) - a(t)`` only.

Each valid error updates one word of two coefficients, at the LMS pointer
``w`` (0 to ``2 x TAPS - 1``), which then moves to the next word, wrapping
from the last to 0. An invalid error updates nothing and leaves the pointer.
The pointer is 0 after a core reset. For each coefficient ``i`` of word ``w``
(``i = 2w`` and ``i = 2w + 1``), with ``r = i / TAPS`` and ``k = i mod TAPS``:

.. code-block:: text

   inc_i = p * sgn(e) * (x_r(t - k) <<< (s - 1))     for s = 1 to 15, 0 for s = 0
   c_i   = clamp(c_i + inc_i)                        clamp limits to -2^22 to 2^22 - 1

``sgn(e)`` is +1, 0 or -1, and ``sgn(0)`` is 0: a valid error of 0 leaves
both coefficients of its word unchanged at either polarity, and still moves
the pointer. ``p`` is +1 while ``CONTROL.ERROR_INVERT`` is 0 and -1 while it
is 1: an error that the top captures at edge n uses the value that
``ERROR_INVERT`` held after edge n.
``x_r(t - k)`` is the reference sample that the filter multiplied with ``c_i``
to form ``y(t)``, for every ``R`` in range.
``s`` is the step of the pair: an error that the top captures at edge n uses
the value that the top's step register held after edge n - 1.

The updated coefficients are written back and loaded into the coefficient
copies at edge 3 of the error (the top captures it at edge 1, the partition at
edge 2). The error latency, error at the pin to updated coefficient in use, is
therefore 3 cycles, and the first corrected sample that uses the update leaves
the top at edge 7 of the error.

Step 0 freezes adaptation: every valid error still moves the pointer, but no
coefficient changes. This holds also when the step falls to 0 during
adaptation.

After a core reset no coefficient changes until the delay line has been
refilled. An error that the partition captures at edge n of its clock gets a
zero increment while ``n - C3 < DELAY + TAPS + 8``, where C3 is defined under
Resets. The pointer still moves. STATUS.FILLED reads 1 once this hold is
over. It compares with the current ``DELAY``, so a larger ``DELAY`` written soon
after a reset can return it to 0 for a while. STATUS.READY can only be read as
1, because an access is served only from K3, after the sweep has ended.

A write of ``DELAY`` takes effect at one ``clk`` edge within the write's
completion window. For the next 128 cycles the updates use misaligned
references, so set the step to 0 around such a change.

A write of ``CONTROL`` takes effect at one ``clk`` edge X within the write's
completion window, after which ``ERROR_INVERT`` holds the new value. Errors
that the top captures before X use the old polarity, and errors that it
captures at X or later use the new one, so no error is updated with both or
dropped. X follows the ``ring_clk`` edge that starts the access and lies
within the 4 ``ring_clk`` cycles after byte 6 leaves the node, in which a
register access completes (Status byte). A write during the refill hold takes effect as usual, and the
increments stay zero until the hold ends. Like every core register,
``CONTROL`` returns to 0 at a core reset and keeps its value through a ring
reset.

``CONTROL.ADAPT_HOLD`` (bit 1, release 1.4 and later) holds every coefficient of
the partition. An error that the top captures at edge n gets a zero increment
if ``ADAPT_HOLD`` held 1 after edge n, as for step 0, so the word at the pointer
is written back unchanged and the pointer still moves. The filter, the
corrected samples, the error path, the step schedule and ring accesses to
``COEF_i`` go on: a ring write while the hold is on replaces its coefficient
with the written value, which then stays, and a ring read returns the held
value. A write of ``CONTROL`` sets ``ERROR_INVERT`` and ``ADAPT_HOLD`` together at
edge X (above): errors that the top captures before X are updated under both
old bits, and errors that it captures at X or later under both new ones. When
a write clears ``ADAPT_HOLD``, adaptation resumes from the held coefficients
with the first valid error that the top captures at X or later, at the word
where the pointer then stands; that error's update is the first, counted from
the write, that can change a coefficient. It does so unless the refill hold,
step 0 or a zero error gives it a zero increment anyway. ``ADAPT_HOLD`` returns
to 0 at a core reset, together with ``ERROR_INVERT``, and keeps its value
through a ring reset. Before release 1.4 bit 1 of ``CONTROL`` was ignored on a
write, so software must write it as 0 unless it means to hold the
coefficients.

Convergence
~~~~~~~~~~~

Under the conditions below, the residual interference of every pair falls
under the bound given in "Latency and throughput" within 5,120 samples of the
write that starts the step schedules, and stays under it. The residual is
``y(t)`` minus its ideal level, four times the symbol sent on ``adcP_diff``.
Its mean square is taken over windows of 256 consecutive samples.

=============================== ===============================================================
Condition                       Value
=============================== ===============================================================
data on ``adcP_diff``           PAM-4, symbols -3, -1, 1 and 3 times 64
slicer levels on ``eqP_sample`` -768, -256, 256 and 768, thresholds at -512, 0 and 512
noise on ``adcP_diff``          uniform integer, -2 to 2
``adcP_cm``                     uniform integer, -100 to 100, valid every cycle
coupling                        x_r(t), the conditioned reference r, reaches pair P at lag (P + r) mod 4 with gain G(P, r)
``GAIN_r`` and ``DC_SHIFT``     16 and 6, the reset values
``DELAY`` and round trip        0, 23, 64 and 128 for pairs 0 to 3
step schedule                   ``STEP_INIT_P`` 7, ``STEP_FINAL_P`` 4, ``STEP_PERIOD_P`` 999
``eqP_error_valid``             high every cycle
=============================== ===============================================================

===== ======= ======= ======= =======
Pair  G(P, 0) G(P, 1) G(P, 2) G(P, 3)
===== ======= ======= ======= =======
0      0.20   -0.10    0.08   -0.12
1     -0.15    0.18   -0.05    0.10
2      0.09   -0.19    0.14    0.06
3     -0.11    0.04   -0.16    0.21
===== ======= ======= ======= =======

Each row of G sums to at most 0.52 in magnitude, so with references of about
100 the largest input is near 192 + 52 + 2, well inside the 10-bit
``adcP_diff``, and four times it fits the 12-bit corrected sample. The
interference alone stays under half the level spacing (64 on ``adcP_diff``,
256 on ``eqP_sample``), so the slicer decides correctly from the start. In
the testbench run ``converge`` over 64 seeds, its mean square before adaptation
was 3,052 to 5,408 in units of ``eqP_sample``, about 100 times that of the
noise (32). After convergence each coupling copy ``q`` must lie within 10 of
``512 x G(P, r)``.

Register ring
-------------

Frames
~~~~~~

The ring carries one byte per ``ring_clk`` cycle. A frame is eight bytes, and
``ring_in_frame`` is high with its first byte (byte 0). Bytes outside a frame
are idle, and ``ring_in_frame`` is low with them. Frames may follow each other
with no idle byte. A frame strobe during bytes 1 to 7 of a frame starts a new
frame, and the interrupted frame has no effect.

==== ============================================================
Byte Contents
==== ============================================================
0    bits 7 to 5: hop count; bits 4 to 2: 0; bits 1 to 0: command
1    address bits 7 to 0
2    address bits 15 to 8
3    data bits 7 to 0
4    data bits 15 to 8
5    data bits 23 to 16
6    data bits 31 to 24
7    status, sent as 0
==== ============================================================

======= =====================================================
Command Meaning
======= =====================================================
0       no access; the frame only returns the node's status
1       write
2       read
3       no access, as 0
======= =====================================================

Nodes and hop count
~~~~~~~~~~~~~~~~~~~

The ring passes five nodes in this order: the top's node, then ``u_pair0`` to
``u_pair3``, then two stations of the top that only delay, then
``ring_out_*``. Each node and station forwards each byte, with its frame
strobe, one ``ring_clk`` cycle later. A byte sampled at ``ring_in_*`` at edge k
leaves ``ring_out_*`` after edge k + 6.

Every node decrements the hop count of every frame modulo 8. A node takes a
frame whose count it receives as 0. To reach the top's node send hop count 0,
and for ``u_pairP`` send P + 1. A taken frame leaves its node with count 7, so
no later node takes it. A frame sent with count 5, 6 or 7 reaches no node and
returns with status 0. The stations do not change the count.

Taking a frame
~~~~~~~~~~~~~~

The node that takes a frame forwards bytes 0 to 2 changed only in the count. It
replaces bytes 3 to 6 with its read buffer and byte 7 with its status, both as
they stood when byte 3 left the node. A node that does not take a frame
forwards it unchanged but for the count.

The node starts the frame's access after byte 6 has left it, for reads and
writes alike, so the buffer never changes while a frame carries it. Each node
has one access in progress at most. A frame that asks for an access is refused,
and has no effect, when the previous access is still in progress at the
``ring_clk`` edge that takes in the frame's byte 7, the edge at which its own
access would start. The previous access is in progress until the node has
recorded the core side's answer and the handshake has returned to idle two
``ring_clk`` edges later, so a frame whose byte 7 comes 15 or more
``ring_clk`` cycles after byte 6 of the previous access is never refused. PENDING gives the state of the
answer as byte 3 left, so a frame can show PENDING and still be served, with
REFUSED clear.

Status byte
~~~~~~~~~~~

=== ========== ==============================================================
Bit Name       Meaning
=== ========== ==============================================================
0   TAKEN      this node took the frame
1   DONE       the previous access completed; after a read, bytes 3 to 6 hold its data
2   BUSY       the previous access found the core side in its reset sweep and had no effect
3   LOST       a core reset withdrew the previous access; its effect, if any, was undone by the reset
4   REFUSED    this frame asked for an access while the previous one was in progress, and was refused
5   PENDING    the node had not seen the core side's answer to the previous access when byte 3 left it
7:6            0
=== ========== ==============================================================

"The previous access" is the last access that the node started. At most one of
DONE, BUSY, LOST and PENDING is set. None is set when the node has started no
access since its last ring reset. The read buffer holds the data of the last
completed read, and is 0 after a ring reset. A write does not change it.

An access that the core side refuses as BUSY leaves the read buffer unchanged.
An access that starts while the core is in reset is reported LOST. A core reset
leaves the outcome DONE once the node has synchronized the core side's answer,
which takes two ``ring_clk`` edges (up to 20 ns). A reset that arrives before
that is reported LOST, even where the core side had already answered, and the
reset undoes the effect of a write.

An access completes within 12 ``ring_clk`` cycles of byte 6 leaving the node.
Register accesses complete within 4 cycles, so a frame that follows with no
idle byte finds them DONE. A coefficient access waits for its slot and may
still show PENDING there. A write takes effect in the core at an instant within
that window, which the ring cannot observe more closely.

Registers
---------

Addresses and data are per node. An address that is not listed reads 0 and
ignores writes. Bits not listed read 0 and are ignored on a write. Read-only
registers ignore writes. ``CAPTURE_DATA_n`` counts as a register access for the
completion time above.

Top node (hop count 0)
~~~~~~~~~~~~~~~~~~~~~~

===================== ============== ====== ======== ===========================================
Address               Name           Access Reset    Description
===================== ============== ====== ======== ===========================================
0x0000                ID             R      52464354 identifies the top's node
0x0001                DC_SHIFT       RW     6        bits 3:0, the mean's time constant as a shift; bit 4 DC_HOLD, the means held (Reference conditioning), reset 0; release 1.4 and later
0x0002                CAPTURE        RW     0        write bit 0 as 1 to start; read bit 0 RUNNING, bit 1 DONE
0x0010 + r            GAIN_r         RW     16       bits 7:0, gain of reference r, 16 is unity
0x0020 + 4P           STEP_INIT_P    RW     0        bits 3:0, first step of pair P's schedule
0x0021 + 4P           STEP_FINAL_P   RW     0        bits 3:0, last step of the schedule
0x0022 + 4P           STEP_PERIOD_P  RW     0        bits 15:0, cycles between steps, less one
0x0023 + 4P           STEP_CTRL_P    RW     0        write bit 0 as 1 to start; read bits 3:0 the current step, bit 8 RUNNING
0x1000 + n            CAPTURE_DATA_n R      (RAM)    captured sample n, n = 0 to 1023
===================== ============== ====== ======== ===========================================

Partition node ``u_pairP`` (hop count P + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ============== ====== ======== ===========================================
Address               Name           Access Reset    Description
===================== ============== ====== ======== ===========================================
0x0000                ID             R      52464350 identifies a partition's node
0x0001                DELAY          RW     0        bits 7:0, the round trip R; a value above 128 in bits 7:0 stores 128
0x0002                STATUS         R      0        bit 0 READY (sweep ended), bit 1 FILLED (refill hold over)
0x0003                PARAMS         R      TAPS     bits 3:0, taps per reference
0x0004                CONTROL        RW     0        bit 0 ERROR_INVERT, the error's polarity (Adaptation), release 1.1 and later; bit 1 ADAPT_HOLD, the coefficients held (Adaptation), release 1.4 and later
0x0100 + i            COEF_i         RW     0        coefficient i, i = 0 to 4 x TAPS - 1; reads sign-extend bit 22, writes take bits 22:0
===================== ============== ====== ======== ===========================================

Step schedule
~~~~~~~~~~~~~

Writing ``STEP_CTRL_P`` with bit 0 set loads the current step with
``STEP_INIT_P`` and starts the schedule when the two ends differ. When they are
equal the step is loaded and the schedule stays stopped. While it
runs, the current step moves one toward ``STEP_FINAL_P`` every
``STEP_PERIOD_P + 1`` cycles, and the schedule stops when it arrives. A write
of ``STEP_FINAL_P`` or ``STEP_PERIOD_P`` while the schedule runs is used from
the next cycle: the next move comes ``STEP_PERIOD_P + 1`` cycles after the
last move or the start, or at once where more have passed, and goes toward
the new ``STEP_FINAL_P``. A schedule whose step already equals the new
``STEP_FINAL_P`` stops at that move without changing the step. Writing
bit 0 as 0 stops the schedule and keeps the current step. A start while running
restarts from ``STEP_INIT_P``. The current step is pair P's step ``s``. It is
0 after a core reset, which freezes adaptation.

Capture
~~~~~~~

Writing ``CAPTURE`` with bit 0 clear has no effect. Writing it with bit 0 set starts a capture of 1,024 consecutive sample
times of the four references, as the partitions receive them (an invalid
reference is stored as 0). Sample n is stored as ``{x_3, x_2, x_1, x_0}`` and
read at ``CAPTURE_DATA_n``. A start while a capture runs is ignored. RUNNING is
set while it runs and DONE once one has completed since the core reset. A read
of ``CAPTURE_DATA_n`` during a capture returns the content that the location
holds at that moment, old or new. The captured samples are the references of
1,024 consecutive cycles that begin within the write's completion window.

Coefficient access
~~~~~~~~~~~~~~~~~~

The coefficient RAM serves one access a cycle, a slot. A slot serves a valid
error at the LMS pointer, a ring access, or nothing. A ring access to a
coefficient takes the first slot without a valid error, or the LMS slot of its
own word, whichever comes first, so it waits at most ``2 x TAPS`` valid errors.

- A ring write in its word's LMS slot replaces its coefficient with the written
  value, and the word's other coefficient takes its increment as usual.
- A ring read returns the coefficient as the serving slot leaves it, so a read
  in its word's LMS slot returns the updated value.
- The copies that feed the filter are loaded by every write into the RAM (LMS,
  ring or sweep), in the same cycle, so they always equal the RAM's upper bits.
- A ring write reaches the filter within the completion window above.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
each level. Hold a reset low for at least three cycles of its own clock.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

C1 is the first ``clk`` edge at which ``rst_n`` is sampled high. Registers take
their reset values at every edge up to C2, and run from C3. Each reset
synchronizer has two stages, so C2 is C1 + 1 and C3 is C1 + 2, and likewise
K2 is K1 + 1, K3 is K1 + 2, Q2 is Q1 + 1 and Q3 is Q1 + 2 below. A core reset
alone:

- returns every core register of the top and the partitions to its reset value,
  stops a capture and keeps the capture RAM's content, stops the step
  schedules, and sets every step to 0;
- clears the coefficient RAM and the copies by a sweep that writes word 0 to
  word ``2 x TAPS - 1`` at edges C3 to C3 + 2 x TAPS - 1, while zeros are
  shifted through the filter's tap lines;
- withdraws an access that a ring node has in progress; the next frame to that
  node reports LOST;
- leaves the ring transport running: frames keep passing every node.

The partition keeps its inputs closed until the sweep has ended. From edge
C3 + 2 x TAPS on, with ``TAPS`` = 6 from C3 + 12:

=============================== =============================================
Port                            First edge that accepts a transfer
=============================== =============================================
``adcP_diff``, ``adcP_cm``       ``clk`` edge C3 + 2 x TAPS
``eqP_error``                    ``clk`` edge C3 + 2 x TAPS - 1 (the partition sees it one edge later)
ring access to any node          ``ring_clk`` edge K3, defined below
=============================== =============================================

The ring nodes learn of the core reset through a synchronizer on ``ring_clk``.
K1 is the first ``ring_clk`` edge at which ``rst_n`` is sampled high. An access
starts at the ``ring_clk`` edge that takes in byte 7 of its frame. An access
that starts at K2 or earlier is reported LOST and has no effect. One that
starts at K3 or later is served. A partition whose sweep has not ended by then
answers it as BUSY, with no effect. At the design's clock rates the sweep ends
before K3, so BUSY is a safeguard that the ports cannot reach.

A sample that arrives before its port opens is treated as invalid. The delay
line refills behind the open inputs, and the refill hold above keeps the
coefficients unchanged until it is full.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Q1 is the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled high.
Ring registers take their reset values up to Q2 and run from Q3. A ring reset
alone clears only the ring transport: the bytes in flight, each node's frame
state, read buffer and status. Configuration, coefficients and the sample path
keep running. An access that a node had started still completes in the core,
or not at all, never in part. Its read data never reaches the read buffer,
which stays 0 until a read started after the reset completes. The node starts no new access until the core has
finished the old one. A frame arriving in that time is refused. ``ring_in_*``
accepts a frame whose byte 0 is sampled at Q3 or later.

Both resets
~~~~~~~~~~~

Asserted together, they give both outcomes above, and the node reports no
previous access.

After scan
~~~~~~~~~~

While ``test_mode`` is 1 the resets do not reach the logic, and while
``scan_en`` is 1 every clock gate is open and each chain shifts one bit at each
edge of its clock. A capture, with ``scan_en`` at 0 and ``test_mode`` at 1,
clocks the logic from the shifted state with each clock gate on its own enable,
so a register behind a closed gate keeps its shifted value. From the first edge
of a shift until both resets after it have acted, every output, every register,
the content of the coefficient, delay and capture RAMs, and every access in
progress are undefined, and a frame sent into the ring in that time is lost.

To return to use, set ``scan_en`` to 0, assert both resets, and set
``test_mode`` to 0 while they are held. Each reset acts from the instant
``test_mode`` falls, as if asserted then, and must stay low for at least three
cycles of its own clock after it. The block then comes out of the resets as
from power-up: every core and ring register takes its reset value, every step
is 0, the sweep clears the coefficients and the refill hold covers the delay
line, the ports open as above, and no node reports a previous access or holds
data in its read buffer. Nothing of the shift, the capture or the traffic
before them remains, except the content of the capture RAM, which stays
undefined until a capture completes.

Meetings on one resource
------------------------

=================================================== =============================================================
Case                                                Outcome
=================================================== =============================================================
Two frames addressed to different nodes             each node takes its own frame
Write and then read of one register, back to back   the read returns the register's content after the write
Two reads back to back to one node                  the second frame returns the first read's data with DONE
Frame to a node while its access is in progress     refused, status REFUSED, no effect
Ring write to a coefficient under valid errors      served by the first free slot or its word's LMS slot (above)
Ring read of a word whose write is in the pipeline  returns the newest value of that word
Capture write and ring read of the capture RAM      the read waits for a cycle without a capture write
Start of a capture while one runs                   ignored
Step schedule start while running                   restarts from ``STEP_INIT_P``
Core reset during a ring access                     the access is withdrawn and reported LOST
Ring reset during a ring access                     the core finishes or has not begun it, never half
Step falls to 0 during adaptation                   no coefficient changes from the first error that uses step 0
``CONTROL`` write while valid errors arrive         errors captured before edge X use the old polarity, from X on the new (Adaptation)
``CONTROL`` write at step 0 or with a zero error    no coefficient changes at either polarity
``CONTROL`` write during the refill hold            takes effect; increments stay zero until the hold ends
``CONTROL`` write that meets the reset sweep        starts at K2 or earlier, so reported LOST, no effect, ``CONTROL`` reads 0
Core reset during a ``CONTROL`` write               status as under "Status byte"; ``CONTROL`` reads 0 after the reset
Ring reset during a ``CONTROL`` write               takes effect within its completion window or not at all; a later read returns 1 or 0 to match
Coefficient write, then ``CONTROL`` write at once   the second is refused only if the first is in progress at its byte 7 (Taking a frame)
``ADAPT_HOLD`` set or cleared under valid errors    errors captured before edge X are updated under the old setting, from X on under the new one
``ADAPT_HOLD`` set during the refill hold           takes effect; increments stay zero through both holds, and after the refill hold while ``ADAPT_HOLD`` is 1
``ADAPT_HOLD`` set during a sweep                   as any ``CONTROL`` write that meets the sweep: LOST, no effect
``ADAPT_HOLD`` cleared at step 0                    no coefficient changes until the step leaves 0
``ADAPT_HOLD`` and ``ERROR_INVERT`` in one write    both take effect at edge X; no error is updated with one old and one new bit
``COEF_i`` write while ``ADAPT_HOLD`` is 1          the coefficient takes the written value and keeps it until the hold is cleared
Core reset while ``ADAPT_HOLD`` is 1                ``ADAPT_HOLD`` reads 0 after the reset; the coefficients are swept to 0, and adapt once the refill hold is over and a step schedule gives a step above 0
Ring reset while ``ADAPT_HOLD`` is 1                ``ADAPT_HOLD`` keeps its value, and the coefficients stay held
``DC_HOLD`` set or cleared under valid samples      samples registered by the top before edge X update ``M`` under the old setting, from X on under the new one
``DC_HOLD`` and ``DC_SHIFT`` in one write           both registers take the write at edge X; the lanes copy ``DC_SHIFT`` one edge later, so when the write clears ``DC_HOLD`` the update at edge X + 1 uses the old shift
Core reset while ``DC_HOLD`` is 1                   ``DC_HOLD`` reads 0 and ``M`` is 0 after the reset; the means track from the first valid sample
Ring reset while ``DC_HOLD`` is 1                   ``DC_HOLD`` keeps its value, and the means stay held
=================================================== =============================================================

Latency and throughput
----------------------

============================================ ======== ===============
Figure                                       Value    Bound
============================================ ======== ===============
differential sample in to corrected sample   11       18 cycles
slicer error in to updated coefficient       3        7 cycles
samples per pair per cycle                   1        1
samples until the residual stays under bound 2,560    5,120 samples
residual mean square after convergence       58       150
============================================ ======== ===============

The two convergence figures are those of the testbench run ``converge`` at
seed 1 under the conditions of "Convergence", for the worst pair.
