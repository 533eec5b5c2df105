The partition's checks on bad inputs
====================================

The flow stops at a stage check or a target check, so each of these checks
was run once on an input with a planted fault, to see it fail. All faults went
into copies of the global placement of pair-place-2 or of its constraints and
settings, in a scratch folder. The flow's own files stayed as they are.

Stage check
-----------

``scripts/pair_check_stage.tcl`` runs after the floorplan and after global
placement, in the modes flow, func and shift. The faults below were each run
in the flow's mode at the global placement stage.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - Planted fault
     - Lines of the check
     - Exit
   * - the lines naming ``cm_out`` removed from the SDC
     - ``check: FAIL check_setup: 9 output ports missing set_output_delay``,
       ``check: FAIL check_setup: 9 unconstrained endpoints``
     - 1
   * - ``ref_in[*]`` spelled ``ref_inn[*]`` in the SDC
     - ``check: FAIL get_ports ref_inn[*] matches nothing``, and the 32 inputs
       without an input delay
     - 1
   * - the coefficient RAM moved up onto the delay RAM
     - ``check: FAIL u_lms.u_coef_ram.u_macro overlaps u_ref_line.u_delay_ram.u_macro``,
       with both grids and ``check_placement`` failing too
     - 1
   * - the VDD pin of one flop disconnected
     - ``check: FAIL u_ring_node.ring_out_frame$_DFF_P_/VDD is not on VDD``
     - 1

The loose VDD pin was not found by ``check_power_grid``, which judges the
grid's shapes, only by the check's own pass over every supply pin.

Target check
------------

``scripts/pair_check_floorplan.tcl`` holds a placed stage and the settings in
``flow/pair/config.tcl`` to the floorplan and scan targets. The last row ran
the unchanged layout against a copy of the settings with a utilization of
60 %, signals up to M6 and a chain limit of 300.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - Planted fault
     - Lines of the check
     - Exit
   * - delay RAM mirrored (``FN``)
     - ``targets: FAIL u_ref_line.u_delay_ram.u_macro is in MY, not R0``
     - 1
   * - ``eq_sample[0]`` moved to the south edge
     - ``targets: FAIL eq_sample[0] is on the south edge, not the north edge``
     - 1
   * - one flop moved west of the coefficient RAM
     - ``targets: FAIL 1 cells in the keep-out of u_lms.u_coef_ram.u_macro``
     - 1
   * - settings that the layout does not meet
     - ``utilization 53.85% is more than a point from 60%``,
       ``the flow routes up to M6, over M5``, and each of the five clk chains
       ``holds 344 flops, over 300`` (345 for two of them)
     - 1

Not checked
-----------

The SLVT share and a chain that mixes clocks or ends on a synchronizer's first
stage were not planted. The RTL of this run has two synchronizers on scan
flops, the ring request's on clk and the acknowledge's on ring_clk, and the
stitching keeps each of their stage pairs together.
