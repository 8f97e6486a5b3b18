ECO 3, Metal-Only Revision B1 on B0
===================================

Revision B1 was built with ``make eco3`` on 8 threads, with the metal-only stage of commit 75b9519, on the B0 of
run record Revision B0, Spare Cells on the Routed ECO 2. The threshold is 40 entries. The stage found each
lane's cut, wired 36 spares, proved the wired netlist equal to a synthesis of the patched RTL before routing,
routed the touched nets, timed hold on B0 and after the route, and proved the routed netlist again. No
endpoint fell below its hold target, so B1 uses no spare buffer. The wiring took 8.7 s and the routing step
707.4 s, most of it in the hold tables.

Cut and Spares
--------------

In every lane the cut is the output of the last compare gate, which carries "count above 48". The patch
generator found in no lane a net that mixes the compare with another input, so the mask and reduction logic
behind every cut stays as it was::

   lane 0: cut eco2_n1035 carries 'above' count > 48, driven by eco2_c1035 (OAI21x1_ASAP7_75t_R), 1 loads
   lane 1: cut eco2_n1038 carries 'above' count > 48, driven by eco2_c1038 (NAND2x1_ASAP7_75t_R), 1 loads
   lane 3: cut eco2_n1045 carries 'above' count > 48, driven by eco2_c1045 (OAI21x1_ASAP7_75t_R), 4 loads
   lane 6: cut eco2_n1068 carries 'above' count > 48, driven by eco2_c1068 (NAND2x1_ASAP7_75t_R), 4 loads
   threshold 40: 36 spares, 12 AND3, 12 OA21, 12 OAI21

Lanes 2 and 4 to 11 end in a ``NAND2x1`` with four or five loads. At 40 entries each lane takes an ``AND3``, an
``OA21`` and an ``OAI21``, whose output carries "count above 40".

.. list-table:: Spares used, with the distance from each spare to the compare gate that it replaces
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
     - ``BUFx2``, ``BUFx4``
     - 0
     -
     -

The 36 spares came from 14 groups, nine compare groups and five groups of plain sites in the crossbar band.
Lane 0 found its cells farthest away, 24.5 to 27.2 um from its compare gate, all in its own compare group
(``spare_g48``). The picture, drawn from B1's DEF by ``make eco3-picture``, marks the 36 used spares in red.

.. image:: eco3.png
   :alt: Revision B1 with the 36 used spares marked, most of them east of the strip centre

Nets Rerouted
-------------

The stage routed 146 nets again: the 84 count nets that gained a spare input, the 36 new nets, the 14 tie nets
that lost inputs and the 12 old cut nets, which keep only their driver. The hold restore routed none. The
router also moves neighbouring wires to make room, which the stage does not count. Sign-off's
``nets_rerouted`` counts them and is in the run record of release 1.1. The stage's comparison with B0 found
no cell or fill changed::

   Cells compared with the start: 347064, differences: 0
   Spares used: 36, nets routed again: 146

Mask Layers
-----------

``make mask-layers`` compared B1's DEF with B0's on a rebuild of B1 whose DEF has the SHA-256 of release 1.1
(``54a617a6...``, 4 threads, run record Held Route of the Metal-Only Stage on B1). B1 changes 13 layers, M1 to
M7 and V1 to V6, on 729 nets, which equals sign-off's ``nets_rerouted``. M8, M9, V7, V8 and every base layer
are as B0 has them::

   mask-layers: components changed 0, pins changed 0
   mask-layers: 729 nets with changed shapes
   mask-layers: unchanged layers with shapes: M8 M9 V7 V8
   mask-layers: 13 layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

M2 to M7 and V2 to V6 carry the routes. V1 joins each wire to its cell pins on M1, and its landing pads change
the M1 mask, although no M1 wire is drawn.

Timing
------

The new compares had 138.8 ps of setup slack after routing, so no spare buffer was needed for setup. The hold
tables of B0 and of the routed B1 have the same worst hold endpoint at the same slack::

   Hold table start: 24885 endpoints, worst hold 5.518 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 48.248 ps
   Hold table routed: 24885 endpoints, worst hold 5.518 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 47.484 ps
   Free spare buffers: 72
   Hold restore round 1: 0 endpoints short of their targets

.. list-table:: Flow figures of B0 and B1
   :header-rows: 1

   * - Figure
     - B0
     - B1
   * - Setup WNS and TNS, flow's extraction
     - +38.1 ps, 0
     - +38.1 ps, 0
   * - Hold WNS, flow's extraction
     - +5.9 ps
     - +5.9 ps
   * - Hold WNS, hold tables (func, FF)
     - +5.518 ps
     - +5.518 ps
   * - Setup WNS, hold tables
     - +48.248 ps
     - +47.484 ps
   * - Worst setup slack of the new compares
     -
     - +138.8 ps
   * - Cells and cell area, flow's count
     - 63,317, 9,621.9 um²
     - 63,317, 9,621.9 um²
   * - Routed wire length
     - 596,217 um
     - 597,415 um
   * - Routing violations, antennas
     - 0, 0
     - 0, 0

The worst setup endpoint of the routed hold tables is now ``clockgate$_932/ENA`` (func, SS) at +47.48 ps,
which had +125.18 ps in B0. Its enable is reached from the status count registers of every lane, whose 84
count nets each gained a spare input. The path itself was not examined. The flow's worst setup and hold paths
are the same as in B0, at +38.06 ps and +5.92 ps.

Sign-off figures of B1 are in the run record of release 1.1.

Every Threshold
---------------

``make eco3-assign`` ran the assignment for every threshold from 1 to 63 on the B0 of this record, and its
table is the same as the committed ``runs/eco3_assignment.txt`` line for line. Every threshold found its
spares, and the widest reach was 35.2 um, at 30 and 62 entries, which take two ``OR3`` a lane::

   Free spares: 36 AND2, 48 AND3, 48 AO21, 24 AO22, 36 AOI21, 24 AOI22, 72 BUF, 60 INV, 60 NAND2, 36 NAND3, 60 NOR2, 36 NOR3, 48 OA21, 36 OAI21, 36 OR2, 48 OR3, 24 SDFH, 24 XOR2
   Threshold 30: 36 spares within 35.2 um (12 NAND3, 24 OR3)
   Threshold 40: 36 spares within 27.2 um (12 AND3, 12 OA21, 12 OAI21)
   Threshold 62: 36 spares within 35.2 um (12 OAI21, 24 OR3)

The types and counts of each threshold are in ``runs/eco3_demand.txt``. No threshold needs more than 36
spares, three a lane. The worst counts of a type are 24 ``AND3``, ``AO21``, ``OA21`` and ``OR3`` (two a lane)
and 12 of each other type.

``make eco3-proof ECO3_THRESHOLD=56 ECO3_BUILD=build/eco3-56`` built the stage at 56 entries up to the proof
before routing on the B0 of this record, and the equivalence checker proved the wired netlist equal to the
patched RTL at 56 entries. It took 12 ``AND3``, 12 ``OR3`` and 12 ``OAI21`` within 27.2 um and touched 146
nets. It was not routed, and it is not signed off.

What Failed on the Way
----------------------

These happened on scratch builds of B1 on the earlier B0.

* An earlier version of the hold restore repaired every endpoint that fell at all, below a window of 10 ps.
  51 endpoints fell after the route, 21 of them by less than 0.001 ps. Its reroutes moved more endpoints, and
  the 72 free spare buffers ran out in its second round. A trial that ignored falls under 0.05 ps needed six
  rounds and 29 buffers. The restore as committed ignores falls under 0.001 ps and holds endpoints only up to
  6 ps. It needed one round and two buffers there, and none on this B0.
* Keeping the wires of the count nets, which only gained a pin, changed nothing, because the router's edit
  session takes the wires off every net whose pins change.
* An equivalence run of the 56-entry netlist against the 40-entry reference was stopped after 38 minutes
  without an answer. A difference needs a count of 41 to 56 entries, which the search had not reached from
  reset.

Register File Places
--------------------

``tests/check_macros.py`` (``make macro-places``) compared the place, status and orientation of the twelve
register files in B1's routed DEF with those of B0, as one of B1's own checks in the release run of release
1.1 (commit 52671f9). That run's B1 has the DEF of this record (``54a617a6...``). Every register file is
unchanged::

   macro-places: 12 macros in build/b0/pnr/final.def
   macro-places: 12 macros in build/eco3/pnr/final.def
     same    g_lane\[0\].u_deskew_buffer.u_memory.u_ram: FIXED (19.494 2.160) N
     same    g_lane\[10\].u_deskew_buffer.u_memory.u_ram: FIXED (298.134 2.160) N
     same    g_lane\[11\].u_deskew_buffer.u_memory.u_ram: FIXED (325.998 2.160) N
     same    g_lane\[1\].u_deskew_buffer.u_memory.u_ram: FIXED (47.358 2.160) N
     same    g_lane\[2\].u_deskew_buffer.u_memory.u_ram: FIXED (75.222 2.160) N
     same    g_lane\[3\].u_deskew_buffer.u_memory.u_ram: FIXED (103.086 2.160) N
     same    g_lane\[4\].u_deskew_buffer.u_memory.u_ram: FIXED (130.950 2.160) N
     same    g_lane\[5\].u_deskew_buffer.u_memory.u_ram: FIXED (158.814 2.160) N
     same    g_lane\[6\].u_deskew_buffer.u_memory.u_ram: FIXED (186.678 2.160) N
     same    g_lane\[7\].u_deskew_buffer.u_memory.u_ram: FIXED (214.542 2.160) N
     same    g_lane\[8\].u_deskew_buffer.u_memory.u_ram: FIXED (242.406 2.160) N
     same    g_lane\[9\].u_deskew_buffer.u_memory.u_ram: FIXED (270.270 2.160) N
   macro-places: PASS, 12 macros unchanged

The check was seen to fail on a copy of the start DEF in which lane 5's register file stands 1.08 um higher
(``make macro-places-damaged``)::

   CHANGED g_lane\[5\].u_deskew_buffer.u_memory.u_ram: FIXED (158.814 2.160) N -> FIXED (158.814 3.240) N
   macro-places: FAIL, 1 of the checks differ

Not Checked
-----------

* No run of this record changed a cell, so the stage's comparison of cells and fill with the start was not seen
  to fail here. Run record Damaged Inputs of the Metal-Only and Spare Stages shows it and the stage's routing,
  placement, supply and macro checks each stopping on a damaged input. The patch generator's refusal of a compare merged with a mask bit is shown by ``make
  metal-patch-merged`` on ``tests/cases/metal_merged_compare.v``.
* The metal-only route stored no congestion markers of its own, so overflow was not counted.
* Sign-off, the testbench and gate-level simulation of B1 and the project's own checks were not run for this
  record.
