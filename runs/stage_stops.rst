Damaged Inputs of the Metal-Only and Spare Stages
=================================================

Every stop of the metal-only stage and the spare stage's stop on a changed start cell was run once on a damaged
input, on 4 threads at commit 0088087, from the release 1.1 databases of ECO 2 and B0 (routed DEF
``99eb207e...`` and ``26e61991...``) and B1's proved patch at 40 entries. ``make eco3-damaged`` runs the
metal-only route once for each case and ``make b0-damaged`` runs the spare stage. A case passes only when the
stage fails and its log holds the stop message that the case names.

Cases
-----

Each case except the replay adds a script from ``tests/cases`` to the stage's assignment. The script damages
the layout through an execution trace on the check that must find the fault, so that the damage is made just
before that check runs and no earlier check can see it. Every script stops with its own error when it finds
nothing to damage.

.. list-table:: Damaged cases and the stops that they met
   :header-rows: 1

   * - Target
     - Damage
     - Stop
   * - ``eco3-replay-damaged``
     - the proved netlist has one spare pin on another net
     - the replayed patch differs from the netlist that was proved
   * - ``eco3-cells-damaged``
     - ``spare_g00_inv_0`` and ``spare_g00_inv_1`` swap places after the start's cells are recorded
     - the metal-only stage changed cells
   * - ``eco3-routing-damaged``
     - a wire of a new net ``damaged_short`` lies over the M2 wire of ``_008191_`` before the first
       routing check
     - metal_route left 6 rule violations and one wiring fault
   * - ``eco3-placement-damaged``
     - ``spare_g01_buf_0`` moves by half a site before the placement check
     - the placement check fails, its site alignment check on ``spare_g01_buf_0``
   * - ``eco3-supplies-damaged``
     - the VDD pin of ``spare_g00_inv_0`` leaves its net before the supply check
     - 1 supply pins are not on VDD or VSS
   * - ``eco3-macros-damaged``
     - lane 5's register file becomes PLACED before the macro check
     - 1 macro placement faults: ``g_lane\[5\].u_deskew_buffer.u_memory.u_ram`` is PLACED, not FIXED
   * - ``b0-damaged``
     - ``_048600_`` becomes ``BUFx2_ASAP7_75t_L``, ``_060302_`` moves by one site and the boundary cell
       ``PHY_EDGE_ROW_0_10_Left_1904`` is removed, before the macro check
     - the stage changed 1 placed, 1 sized and 1 removed start cells

The spare stage's own count, the line before its stop, shows each of the three changes::

   Spares 816 in 60 groups, 1.27% of 64145 placed cells; start cells moved 1, resized 1, removed 1; other cells added 0
   the stage changed 1 placed, 1 sized and 1 removed start cells
   b0-damaged: stopped as expected

``make eco3-damaged`` took 31 min 28 s for its six cases and ``make b0-damaged`` 6 min 21 s.

Fixes on the Way
----------------

Two faults of the cases were found by reading them before they ran.

* The spare stage's case first set its trace on ``check_macros`` before the stage had defined it, which Tcl
  refuses, and a later definition would drop the trace anyway. The trace is now set once the stage's setup has
  defined the check.
* The macro case looked for lane 5's register file by a pattern that its escaped name does not match, so it
  would have damaged nothing. It now compares the name without escapes and stops if no register file matches.

Not Checked
-----------

* The cases run with the router's incremental route. The held route's own stop, on a net that changed outside
  the stage's list, is shown by ``make mask-layers-stage-damaged`` (run record Held Route of the Metal-Only
  Stage on B1).
* The spare stage's other stops (routing, placement, supplies and macros) share their checks with the
  metal-only stage and were not damaged on their own.
