ECO 1, the error's polarity (eco1)
==================================

ECO 1 adds the partition register ``CONTROL`` with ``ERROR_INVERT`` (interface
document, sections "Adaptation" and "Registers") to release 1.0 as a change
of its frozen databases. ``make`` applies ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch`` to a copy of the sources in ``build/eco1/src`` and
synthesizes the patched partition as release 1.0 was. ``scripts/eco_cones.py``
compares that netlist with release 1.0's final partition netlist and writes
the database edits, and ``flow/pair/eco.tcl`` applies them to release 1.0's
final partition database (``make eco-pair-eco1``). The top keeps its release
1.0 netlist and layout; its GDS is merged again with the ECO partition.

Patch
-----

Every net of both netlists gets a signature from 4,096 random patterns, with
register states, port bits and macro outputs as inputs. A register, macro pin
or output whose input signature differs from that of the same name in the
frozen netlist, or that depends on a new register, is changed. Its cone is
copied from the new netlist back to the first nets that a frozen net matches.
A match on at most 22 inputs is confirmed over all their patterns. Frozen
gates left without loads are removed.

============================================ =========================================
Figure                                       eco1
============================================ =========================================
changed register inputs                      49: the 46 increment bits, their carry,
                                             read data bit 0, and the new register
new registers                                1, ``u_regs.error_invert``
cells copied from the new netlist            65, and the new register as a scan flop
matches confirmed on every pattern           27 (4 refuted, so their gates were copied)
matches on random patterns alone             82 (wider than 22 inputs)
frozen cells removed                         55
frozen cells moved or resized                0
fill cells displaced by new cells            223, replaced by new fill
nets routed again                            187 by the stage, 243 as sign-off counts
scan chain 4 of the partition                345 to 346 flops
============================================ =========================================

The new register joins the clock leaf and the scan chain of the nearest
register on ``clk`` (``u_regs.delay[1]``, 2.0 um away), just ahead of it.

The goals of ``signoff/rfc_pair_eco1.toml`` were set from the patch before
the layout: at most 100 cells added (65 copied, with room for repair
buffers) and at most 300 nets routed again.

Results
-------

Both columns come from the whole sign-off of the partition: release 1.0 from
run release-1, ECO 1 from run release-1.1 (below), which gave the same figures
as the first run of the stage in the working build.

========================== ================ ================
Figure                     release-1        eco1
========================== ================ ================
setup at SS                +51.6 ps         +51.6 ps
hold at FF                 +6.6 ps          +6.6 ps
static drop                0.44% (3.1 mV)   0.44% (3.1 mV)
power                      17.48 mW         17.49 mW
placed cells               11,348           11,359
cell area                  1,775.0 um2      1,776.3 um2
mutants, all and control   29/30, 18/20     29/30, 18/20
coverage, lines/branches   100%, 99.4%      100%, 99.4%
========================== ================ ================

The path that binds setup is the same filter path as in release 1.0. The ECO's
own paths, from the LMS pointer through the sample selection to the
increment register, kept 33.6 ps at the flow's slow corner.

The frozen check of sign-off (``[frozen]`` of ``signoff/rfc_pair_eco1.toml``)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 55 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        3 of 3 items passed
            pass cells_added: 66 (at most 100)
            pass nets_rerouted: 243 (at most 300)

Bench
-----

The patched bench adds the runs ``control`` and ``converge_inverted`` (review
of ECO 1, DR-25 to DR-31). The sign-off command allows twelve runs, so the
patched bench lets one run hold two tests, the second after both resets
(``+test=ring_reset +then=capture`` and ``+test=sweep +then=delay``).
``converge_inverted`` runs ``converge`` with the bench's equalizer returning
``a(t) - y(t)`` and ``ERROR_INVERT`` at 1 in every partition. It reproduces
``converge`` sample for sample, since the two sign flips cancel: at seed 1
the residual's mean square is 57.9 after 2,560 samples, against the bound of
150 within 5,120.

With ``ERROR_INVERT`` left at 0 (``+error_invert=0``), the same run fails, as
it must. These lines come from the bench that sign-off built in this run,
at seed 1::

    tb: inverted loop settle samples -1
    tb: inverted loop residual mean square 32605.6
    tb: inverted loop residual peak 512
    [12932000] %Error: rfc_tb.sv:3055: Assertion failed in rfc_tb.run_converge: closed loop: 25 convergence checks failed

Each new check of ``control`` was seen to fail once on a broken copy of the
RTL, outside the repository: a node that refuses by the state at byte 3
(DR-26), a node that can start an access during a ring reset (DR-27), and a
FILLED that ignores ``DELAY`` (DR-31).

Clean rebuild (release-1.1)
---------------------------

A clean checkout of commit a47a1bd ran ``make signoff SIGNOFF_ARGS=--release``
in 87 minutes. It rebuilt release 1.0 and then ECO 1, with these verdicts::

    SIGNOFF PASS rfc_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: release 1.0 PASS
    SIGNOFF PASS rfc_pair_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rfc_top_eco1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
    frozen-top: PASS build/eco1/rfc_top/6_final.def equals build/rfc_top/6_final.def
    signoff: release 1.1 FAIL

The equivalence proof of the ECO netlist against the patched RTL
(``make equivalence-pair-eco1``) passed in the same run.

Release 1.0's final DEFs equal those of run release-1 byte for byte (SHA-256
824a4768 for ``rfc_pair``, f7166ea5 for ``rfc_top``), and the ECO partition's
final DEF equals that of the working build (996d1ab7). The project's own
checks passed on both sets, with each check's self-test.

CI (``.ci/run``) on a fresh clone of commit 214b4b2, with an empty home
folder, passed 11 of 11 steps in 15 minutes 35 seconds, the lock, design and
bench checks of both release 1.1 configurations among them.

The top of release 1.1 fails only on its frozen check, which stops with
"frozen.start is the final layout itself", and on the two goals (cells added,
nets routed again) whose figures that check would give. The top's DEF of
release 1.1 is release 1.0's by design, so the check cannot serve this
level. The release bars allow nothing open, so the 'tool:' rows in
``signoff/pending`` do not turn these into an open verdict there.
``make frozen-top-eco1`` compares the two DEFs byte for byte in its place, and
fails on a copy with one component moved (``selftest-frozen-top``).

============================================ ===================== ==============================
Own check on release 1.1                     ``rfc_pair_eco1``     ``rfc_top`` with it
============================================ ===================== ==============================
reset X, on the patched RTL and the netlists pass                  pass
scan shift                                   6 chains, longest 346 28 chains, longest 346
SLVT share                                   6.0%                  1.6%
clock tree, clk at SS                        skew 8.3 ps           skew 13.5 ps
flat timing, both modes at SS and FF                               setup +38.4 ps, hold +6.6 ps
flat timing across the boundary                                    setup +122.3 ps, hold +15.7 ps
============================================ ===================== ==============================

Failed trials
-------------

Three trials of the stage failed before this run, each on the same patched
netlist.

- The first judged the routed ECO with an extraction that read +28.3 ps of
  setup slack where the written and reread parasitics gave -4.6 ps, on the
  copied gates behind the sample selection. The stage now judges each round
  with the same extraction as the final report, and a second round repairs
  setup on the extracted wires when the first falls short of 10 ps.
- The second connected copied gates to the input ports ``eq_error[11]`` and
  ``lms_step[3]`` directly, since the port net and its buffer's output have
  the same signature. Sign-off failed ``electrical`` (port_buffers). Port
  nets now come last among equal nets, and the copied gates use the buffered
  nets.
- The third failed ``equiv`` and ``rtl`` on ``u_regs.error_invert``. A net
  of its write decode matched a frozen net on every random pattern but
  differed where the address is exactly 0x0004 during a write, a pattern the
  random draws missed. Matches on at most 22 inputs are now confirmed on all
  their patterns, which refuted four matches. Equivalence then passed.

Not checked
-----------

- Matches wider than 22 inputs rest on random patterns. The equivalence
  checks of sign-off and of the project decide whether the patched netlist is
  right, and both pass.
- The mutant survivors are those of release 1.0 (record of the bench cases):
  ``access_open`` stuck at 0 in the node's in-progress term (now numbered
  18), BUSY recorded as no outcome (94) and the access copy of the
  configuration port (97). None touches the patch.
