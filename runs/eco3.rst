ECO 3, Metal-Only Revision B1 on B0
===================================

Revision B1 was built with ``make eco3 THREADS=4`` at commit 1555936 on a B0 database from the spare stage at
commit 808c33f, before that stage split its groups. The hold restore was the one of commit 0161ab5, which is not
merged into this commit yet. B1 must be built again on the final B0 with the committed hold
restore, and the figures below then change. The threshold is 40 entries. The stage found each lane's cut, wired
36 spares, proved the wired netlist equal to a synthesis of the patched RTL before routing, routed, restored
hold with two spare buffers, and proved the routed netlist again. Its routing step took 541 s, most of it in the
three hold tables, and a second build gave the same DEF and netlist.

Cut and spares
--------------

In every lane the cut is the output of the last compare gate, which carries "count above 48". Lane 0's compare
reads four of its count bits through buffers and an inverter pair, and lane 3's is an ``AND2``, an ``AO32`` and
an ``OAI21``. The proof passed both by their functions, and in no lane found a net that mixes the compare with
another input, so the mask and reduction logic behind every cut stays as it was.

::

   lane 0: cut eco2_n1035 carries 'above' count > 48, driven by eco2_c1035 (OAI21x1_ASAP7_75t_R), 1 loads
   lane 1: cut eco2_n1038 carries 'above' count > 48, driven by eco2_c1038 (NAND2x2_ASAP7_75t_R), 4 loads
   lane 3: cut eco2_n1045 carries 'above' count > 48, driven by eco2_c1045 (OAI21x1_ASAP7_75t_R), 4 loads
   lane 6: cut eco2_n1068 carries 'above' count > 48, driven by eco2_c1068 (NAND2x1_ASAP7_75t_R), 4 loads

The other lanes match lane 6, with NAND2x1 gates and four or five loads. At 40 entries each lane takes an
``AND3`` over the three lowest inverted count bits, an ``OA21`` for bits 3 and 4, and an ``OAI21`` for bits 5
and 6, whose output carries "count above 40".

.. list-table:: Spares used, with the distance from each spare to the compare gate or hold endpoint that it serves
   :header-rows: 1

   * - Use
     - Type
     - Count
     - Farthest
     - Mean
   * - Compare
     - ``AND3x1``
     - 12
     - 27.2 um
     - 8.8 um
   * - Compare
     - ``OA21x2``
     - 12
     - 24.5 um
     - 9.9 um
   * - Compare
     - ``OAI21x1``
     - 12
     - 25.3 um
     - 10.9 um
   * - Hold restore
     - ``BUFx4``
     - 2
     - not recorded
     - not recorded

Lane 0 found its cells farthest away, 24.5 to 27.2 um from its compare. The picture (``runs/eco3.png``, drawn by ``make eco3-picture``) marks all 65
used spares in red. The 36 compare spares came from 14 groups.

.. image:: eco3.png
   :alt: Revision B1 with the used spares marked, most of them near the aligners east of the strip centre

Nets rerouted
-------------

The patch touched 146 nets: the 84 count nets that gained a spare input, 36 new nets, 14 tie nets that lost
inputs and the 12 old cut nets, which keep only their driver. The hold restore routed 6 more. The router also
moves neighbouring wires to make room, so 1,129 existing nets of B0 have new wires in B1. Sign-off's
``nets_rerouted`` is 1,167, which counts the 38 new nets too.

Timing
------

The new compares had 122.6 ps of setup slack after routing and 122.1 ps at the end, so no spare buffer was
needed for setup. Sign-off's figures are from ``signoff run signoff/scheat_ilx_eco3.toml --only
frozen,equiv,slack,goals``. Frozen, equiv and slack passed. The goals check passed the five goals of this
configuration (hold slack and the four cell counts) and failed the four locked goals whose figures come from
the bench and the size check, which this run left out. B0's figures are the flow's and those of the hold tables,
which extract and time each mode and corner as sign-off does. Sign-off was not run on this B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - B1 routed, before the hold restore
     - B1
   * - Setup WNS and TNS, sign-off, func SS
     - not run
     - not run
     - +48.2 ps, 0
   * - Hold WNS, sign-off, FF
     - not run
     - not run
     - +5.4 ps
   * - Hold WNS, hold tables
     - +3.9 ps
     - +3.6 ps
     - +5.4 ps
   * - Setup WNS and TNS, flow's extraction
     - +38.1 ps, 0
     - not recorded
     - +38.1 ps, 0
   * - Hold WNS, flow's extraction
     - +4.2 ps
     - not recorded
     - +5.8 ps

Sign-off's frozen check found no cell added, removed, resized or moved, and the router left no rule or
antenna violation.

The worst hold endpoint of B0, ``u_reconfig.source_table[61]$_SDFFE_PP0P_/SI`` at +3.9 ps, is the shift path
that ECO 1 left. The route took it to +3.6 ps, and a spare ``BUFx4`` in front of it gave +32.2 ps with 761 ps of
setup slack left. The other repair was ``g_lane[2].u_deskew_buffer.entry_flags[44][2]$_DFFE_PP_/SI``, at +4.8 ps
in B0 and below revision A's margin, which went to +35.9 ps. The worst hold path of B1 is now ``g_lane[9].u_deskew_buffer.entry_flags[27][0]$_DFFE_PP_/SI``
at +5.4 ps.

Every threshold
---------------

``make eco3-assign`` ran the assignment for every threshold from 1 to 63 on the same B0. Every threshold found
its spares, and the widest reach was 35.2 um, at 30 and 62 entries, which take two ``OR3`` a lane. The types and
counts of each threshold are in ``runs/eco3_demand.txt`` and the assignment with its reach in
``runs/eco3_assignment.txt``. No threshold needs more than 36 spares, three a lane. The worst counts of a type
are 24 ``AND3``, ``AO21``, ``OA21`` and ``OR3`` (two a lane) and 12 of each other type.

``make eco3-proof ECO3_THRESHOLD=56 ECO3_BUILD=build/eco3-56`` built the stage at 56 entries up to the proof
before routing, which passed. It took 12 ``AND3``, 12 ``OR3`` and 12 ``OAI21`` within 27.2 um. This build was not
routed or signed off.

What failed on the way
----------------------

* An earlier version of the hold restore repaired every endpoint that fell at all, below a window of 10 ps.
  51 endpoints fell after the route, 21 of them by less than 0.001 ps. Its reroutes moved more endpoints, and
  the 72 free spare buffers ran out in its second round. A trial that ignored falls under 0.05 ps needed six
  rounds and 29 buffers. The restore used above ignores falls under 0.001 ps and holds endpoints only up to
  6 ps, and it needed one round and two buffers.
* Keeping the wires of the count nets, which only gained a pin, changed nothing, because the router's edit
  session takes the wires off every net whose pins change.
* An equivalence run of the 56-entry netlist against the 40-entry reference was stopped after 38 minutes
  without an answer. A difference needs a count of 41 to 56 entries, which the search had not reached from
  reset.
* The stage's comparison of cells and fill with the start has not been seen to fail, because no run changed a
  cell. The patch generator's refusal of a compare merged with a mask bit is shown by ``make
  metal-patch-merged`` on ``tests/cases/metal_merged_compare.v``.

Not run: the whole sign-off, the testbench and gate-level simulation of B1, and the project's own checks on B1.
