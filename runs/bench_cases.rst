Bench cases of the second review and the mutant survivors
=========================================================

The bench gained two runs, ``reset_phase`` and ``slots``. They cover cases 2,
3 and 5 of the second review of the plan (DR-18, DR-19 and DR-21) and answer
the mutant survivors of both levels. Both runs pass on the RTL in the
simulator and in Verilator. With them the sign-off bench passes 15 of 15 items
at each level (``--only bench``), and the 11 runs take 4.7 s of Verilator
time together at the partition's level. The RTL was not changed.

To place an event at one phase of a ring access, the runs count on the
handshake of the plan (section "Configuration ring"). The core side samples a
request at the first ``clk`` edge after the node raises it, copies the access
two edges later, and raises the acknowledge 3 edges after that at the top, 4
at a partition register and 7 at a coefficient that finds a free slot. The
node sees the acknowledge two ``ring_clk`` edges after it rises. A coefficient
access turns pending in the LMS three edges after the first sample.

Core reset at each handshake phase (case 2, DR-18)
--------------------------------------------------

``reset_phase`` holds ``rst_n`` low for exactly three ``clk`` edges at six
phases of a write, at the top's node and at the node of ``u_pair0``. At the
top the write goes to a step, gain or ``DC_SHIFT`` register while pair 0's
step schedule runs at step 5. At the partition it goes to ``DELAY`` or, in the
three phases where the core side works on the slot, to a coefficient. Two
more resets hit reads of ``DC_SHIFT`` at the top. After each reset the next
frame's status is checked, and the written register, the steps and the other
registers of the setup are read back. After the last reset all 23 registers
of the top's node and all 28 of the partition's are read back against the
reset values of the interface document.

.. code-block:: text

   tb: node 0 after a core reset at request rise: status 09 data 00000105
   tb: node 0 after a core reset at core copy: status 09 data 00000105
   tb: node 0 after a core reset at acknowledge rise: status 09 data 00000105
   tb: node 0 after a core reset at acknowledge synchronized: status 03 data 00000105
   tb: node 0 after a core reset at request fall: status 03 data 00000105
   tb: node 0 after a core reset at acknowledge fall: status 03 data 00000105
   tb: node 0 after a core reset at acknowledge rise: status 09 data 00000105
   tb: node 0 after a core reset at acknowledge synchronized: status 03 data 00000009
   tb: node 1 after a core reset at request rise: status 09 data 00000028
   tb: node 1 after a core reset at core copy: status 09 data 00000029
   tb: node 1 after a core reset at acknowledge rise: status 09 data 0000002a
   tb: node 1 after a core reset at acknowledge synchronized: status 03 data 0000002b
   tb: node 1 after a core reset at request fall: status 03 data 0000002c
   tb: node 1 after a core reset at acknowledge fall: status 03 data 0000002d

Every register read its reset value after every reset, so no withdrawn write
landed late. A reset before the node has seen the acknowledge gives LOST, and
one after gives DONE. The read answered before the reset returned 9, the
value it read, and the lost read left the buffer alone.

The status at the acknowledge rise disagrees with one sentence of the
interface document. Under "Status byte" it says that a reset after the core
side has answered leaves DONE. The node drops its request as soon as its
core-reset flag falls, and only completes an access whose acknowledge it has
already synchronized, so for 10 to 20 ns after the core side answers it
reports LOST. The sections "Resets" and "Meetings on one resource" give LOST
for an access in progress, and the run expects LOST there. The interface
document's "Status byte" section was then corrected to count the answer from
the node's synchronized acknowledge, and DR-18 closed with it.

Frame behind a waiting coefficient read (case 3, DR-19)
-------------------------------------------------------

``slots`` sends a read of a coefficient of ``u_pair0`` and a read of its ID
back to back, with a valid error on pair 0 in every cycle, so the first read
waits for its word's LMS slot. The buffer held the ID before each round. The
second frame must carry PENDING with the ID or DONE with a coefficient that
the model allows, and DONE without REFUSED. A status frame after eight idle
bytes checks what the second read did.

.. code-block:: text

   tb: 8 second frames PENDING, 4 DONE

All 12 rounds agreed with the model. The node takes the buffer and the status
from one edge as byte 3 leaves, so a frame cannot mix them.

Slot choice in the read-modify-write loop (case 5, DR-21)
---------------------------------------------------------

``slots`` moves the LMS pointer of pair 0 to word 3 and sends a ring write to
coefficient 14 (word 7). The error that the top's ``eq0_error_valid`` register
holds in the cycle when the write turns pending is made valid in one variant
and invalid in the other. For these writes the model places the write in the
slot that the slot rule gives, so every ``eq0_sample`` from then on checks the
edge at which the copies of word 7 load. Errors then arrive in every cycle,
so word 7 adapts soon after the write. Coefficients 6, 7, 14 and 15 are read
back against the model.

.. code-block:: text

   tb: pair 0, pointer at word 3, write to coefficient 14 pending from edge 8147, error there valid:
   tb:   word 3 takes the slot, the write the next free one, copies of word 7 loaded at edge 8150 (model 8150, free slot)
   tb:   model coefficients 6, 7, 14, 15: 00010900 fff9fc00 000ca300 0001e400
   tb: pair 0, pointer at word 3, write to coefficient 14 pending from edge 9250, error there invalid:
   tb:   the write takes the free slot, copies of word 7 loaded at edge 9252 (model 9252, free slot)
   tb:   model coefficients 6, 7, 14, 15: 00014c00 fffa0000 000c0100 0001ae00

Every sample and all four coefficients agreed with the model in both variants.
To see the check fail once, a copy of the model that serves the free slot one
edge late was run: ``eq0_sample`` differed at the fourth edge after the true
slot in each variant (for example ``eq0_sample at edge 8154 is 596 (254),
expected 614``). The branch of the model in which a write rides its word's LMS
slot was not exercised here.

The slot choice is made from the partition's ``eq_error_valid`` pin, which the
top drives straight from its register under the ``eqP`` pins. It selects the
read address of the coefficient regfile within the same cycle. The path was
timed flat with the routed netlists and SPEF of both levels
(``6_final.v`` and ``6_final.spef`` of ``rfc_top`` and ``rfc_pair``, the
partition's SPEF read at each instance), the slow libraries, the top's SDC in
mode func and propagated clocks, in the static timer. The regfile's Liberty
view is typical only, as the plan notes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - From, to ``u_pairP/u_lms.u_coef_ram.u_macro/raddr_in``
     - Worst setup slack (ps)
     - Pin
   * - ``u_eq0.pair_error_valid``
     - 378.3
     - ``raddr_in[2]``
   * - ``u_eq1.pair_error_valid``
     - 369.0
     - ``raddr_in[2]``
   * - ``u_eq2.pair_error_valid``
     - 397.5
     - ``raddr_in[2]``
   * - ``u_eq3.pair_error_valid``
     - 422.4
     - ``raddr_in[2]``
   * - any start point (``u_lms.access_pending``)
     - 144.7
     - ``raddr_in``

The worst of the four, pair 1:

.. code-block:: text

   Startpoint: u_eq1.pair_error_valid$_SDFF_PP0_
   Endpoint: u_pair1/u_lms.u_coef_ram.u_macro
     327.3 ^ u_eq1.pair_error_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     426.1 ^ u_eq1.pair_error_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     478.0 ^ rebuffer343/Y (BUFx2_ASAP7_75t_R)
     517.3 v _05967_/Y (INVx1_ASAP7_75t_R)
     552.9 v u_pair1/input516/Y (BUFx2_ASAP7_75t_L)
     593.0 v u_pair1/_11858_/Y (AND2x2_ASAP7_75t_L)
     646.6 v u_pair1/_11876_/Y (OR3x1_ASAP7_75t_SL)
     690.1 ^ u_pair1/_11877_/Y (INVx1_ASAP7_75t_R)
     767.8 ^ u_pair1/_11895_/Y (AO32x1_ASAP7_75t_L)
     772.0 ^ u_pair1/u_lms.u_coef_ram.u_macro/raddr_in[2] (fakeregfile_32x46)
            772.0   data arrival time
    1201.1 ^ u_pair1/u_lms.u_coef_ram.u_macro/rclk (fakeregfile_32x46)
     -30.0 1171.1   clock uncertainty
      19.9 1191.0   clock reconvergence pessimism
     -50.0 1141.0   library setup time
             369.0   slack (MET)

No constrained path leads from the ``eqP_error_valid`` port itself to the
address pins, because the port ends at the top's register. 192 drivers had no
parasitics, as in the project's flat timing check. Hold was not timed here.

Mutant survivors
----------------

The mutants of both levels were run before and after the two runs, with the
same draw. The partition's draw changes the ``rfc_pair`` module, and so all
four copies.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``rfc_pair``
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 18 of 20
   * - ``rfc_top``
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20

Two survivors of the partition are now caught by ``slots``:

- 103, bit 2 of the refill counter's increment inverted. The counter then
  runs up to 8 ahead of its count, and with ``DELAY`` 128 FILLED reads 1 at
  C3 + 134 and from C3 + 139 on, instead of from C3 + 142. ``slots`` reads STATUS so that the register
  block samples it at C3 + 139 and expects READY alone. The mutant reads 3.
- 107, the request re-armed after every cycle without a start. The core side
  then serves a request again every other cycle until it falls, and a
  repeated coefficient write rides its word's LMS slot, which loses the
  increment of the written coefficient. ``slots`` lets word 7 adapt right
  after the write, and ``eq0_sample`` and the read-back differ from the model.

The other survivors, but for 92, cannot be reached from the ports at the
specified clock rates.

- 19 (partition), ``access_open`` stuck at 0 in the node's in-progress term.
  A frame that follows with no idle byte has its byte 7 eight ``ring_clk``
  edges after the access started. The core side answers within about 20
  ``clk`` cycles (7 edges and a wait of at most 12 valid errors), the node
  completes the access at most 5 edges after the start, and from then on the
  acknowledge synchronizer alone keeps the node busy. The term is a
  safeguard for a case the specification allows, an access that completes as
  late as 12 ``ring_clk`` cycles after byte 6, which would otherwise let a
  second access start under the first. It stays.
- 94 (partition), BUSY recorded as no outcome. BUSY needs an access at the
  register block before the sweep ends at ``clk`` edge C1 + 13, and the
  earliest access after a core reset starts at K3 and reaches it at C1 + 21
  or later. A safeguard for a case that cannot arise (DR-22).
- 97 (partition), the copy of the access taken in every cycle except the one
  of the synchronized request. The node holds the command, address and data
  from the request's rise until the acknowledge falls, and changes them only
  at a new start, which cannot come before the core side has finished. The
  condition makes the crossing qualified, as the plan's ring handshake and the
  crossing list of the sign-off configuration declare it. It stays.
- 92 (top), the coefficient regfile's read enable of ``u_pair2`` stuck at 1.
  This one is reached in every run, but the extra reads fall in cycles whose
  read data nothing uses, so only the power changes, and no port shows it.
  The read enable is ``move | fetch`` (``rtl/pair/rfc_lms.sv``), and the read
  data reaches the rest of the LMS only through ``fetched``. Every user of
  ``fetched`` is qualified by the registered copy of one of those two terms:
  ``current`` and the slot's write take it under ``update_q`` (the registered
  ``move``), and the access's answer and the merged write under
  ``access_fetched`` (the registered ``fetch``). In a cycle after a read that
  the RTL skips, the regfile's output is therefore never used, whatever it
  holds, and no sequence at the ports can tell the mutant apart. The
  sign-off command replaces such a mutant once its proof shows that no
  output changes, but its proof did not finish at the top's size, so it
  stays a survivor. No test can catch it; this is reasoning, not a proof run
  by the project. The enable saves read power and stays.
- 102 (top), no reset on the acknowledge synchronizer of ``u_pair2``'s node.
  It differs only in the two ``ring_clk`` edges after a ring reset ends, and
  no access starts there (DR-24).

Not checked
-----------

The runs were made on the RTL only. The gate-level runs of sign-off and the
rider branch of the model's exact slots were not run. Hold on the slot path
was not timed, and the timing used the layouts' own SPEF, not the sign-off
extraction.
