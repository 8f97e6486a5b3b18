Revision B2, the Snapshot Fix in Metal Only on B0
=================================================

Revision B2 is B0 with ECO 4, the snapshot fix, made in metal and vias alone. It was built with ``make b2
THREADS=4`` at commit 507d5a4, on the B0 of release 1.1 (routed DEF ``26e61991...``), at a high-water
threshold of 48. The patch generator found the cut in B0's netlist, the wiring step connected five spares of
the plain sites, the equivalence checker proved the wired netlist against ECO 2's RTL with the patch, and the
stage routed the changed nets with every other wire held, restored hold with one spare buffer and proved the
routed netlist again. The wiring took 6.3 s and the routing step 663.8 s, most of it in the hold tables. The
same commit built at 8 threads gave the same routed DEF (``93b6565b...``) and netlist.

Cut and Spares
--------------

ECO 4 changes the load enable of the snapshot register and the inputs of four flops. The generator checked
the old function of each cut net in B0 before it mapped the new one onto a single spare, and it found the
700 data inputs of ``u_snapshot.snap_data`` still reading the core reset, which the new enable makes
harmless. These lines are from the generator's log::

   enable: 700 snapshot registers behind 47 clock gates, whose enable tree starts at _016375_ (_050659_, AO21x1_ASAP7_75t_R), 1 loads
   enable: cut _016375_ holds (sync & ~seen) | ~core_reset_n; new core_reset_n & sync & ~seen by AND3 A=net5593 B=_008840_ C=_016374_, 1 load pins moved, no constant
   seen: cut _038995_ holds sync & core_reset_n; new sync & (seen | core_reset_n) by OA21 A1=net5593 A2=_039703_ B=_016374_, 1 load pins moved, no constant
   ack: cut _039704_ holds sync & seen & core_reset_n; new sync & seen by AND2 A=_039703_ B=_016374_, 1 load pins moved, no constant
   sync_first: cut _039648_ holds snap_req & core_reset_n; new snap_req by INV A=_009023_, 1 load pins moved, no constant
   sync_second: cut _038996_ holds metastable & core_reset_n; new metastable by INV A=_009025_, 1 load pins moved, no constant

The first synchronizer flop is cut ahead of its hold buffer ``hold10147``, so that buffer stays in front of
it. Nothing in the ring changes.

.. list-table:: Spares of the fix, each with its distance from the centre of the pins that it drives
   :header-rows: 1

   * - Change
     - Spare
     - Place
     - Distance
   * - Load enable (``clockgate`` enable tree)
     - ``spare_g14_and3_0`` (``AND3x1``)
     - (97.1, 51.4) um
     - 6.2 um
   * - ``request_seen`` input
     - ``spare_g15_oa21_0`` (``OA21x2``)
     - (100.7, 50.9) um
     - 12.9 um
   * - ``snap_ack`` input
     - ``spare_g14_and2_0`` (``AND2x2``)
     - (97.5, 50.6) um
     - 17.5 um
   * - ``u_sync_snap_req.metastable`` input
     - ``spare_g18_inv_1`` (``INVx1``)
     - (123.5, 52.0) um
     - 19.2 um
   * - ``u_sync_snap_req.q`` input
     - ``spare_g18_inv_0`` (``INVx1``)
     - (124.0, 51.2) um
     - 20.6 um
   * - Hold restore of ``u_snapshot.snap_data[206]/SI``
     - ``spare_g11_bufx4_0`` (``BUFx4``)
     - (72.0, 51.0) um
     - 20.3 um

All six spares lie in plain sites of the crossbar band. The picture, drawn from B2's DEF by ``make
b2-picture``, marks them in red.

.. image:: b2.png
   :alt: Revision B2 with the six used spares marked, in the crossbar band between x = 72 and 124 um

Pool Before the Build
---------------------

``make b2-assign`` ran the cut and its assignment on B0 before anything was routed. The fix needs no
constant, so no input of a spare stays on a tie and no tie-high cell is needed (the pool has none). Each tie
only loses the inputs that its group gives to the fix. The capacitance is that of the pins before the fix,
against the 46.1 fF that ``TIELOx1`` allows at SS::

   cut enable      _016375_   spare_g14_and3_0 AND3  inputs left on the tie (low): 0, tie-high loads: 0; spare_g14_tie (TIELO) 26 loads (21.4 fF) before, 21 after
   cut seen        _038995_   spare_g15_oa21_0 OA21  inputs left on the tie (low): 0, tie-high loads: 0; spare_g15_tie (TIELO) 29 loads (22.4 fF) before, 26 after
   cut ack         _039704_   spare_g14_and2_0 AND2  inputs left on the tie (low): 0, tie-high loads: 0; spare_g14_tie (TIELO) 26 loads (21.4 fF) before, 21 after
   cut sync_first  _039648_   spare_g18_inv_1 INV   inputs left on the tie (low): 0, tie-high loads: 0; spare_g18_tie (TIELO) 26 loads (21.4 fF) before, 24 after
   cut sync_second _038996_   spare_g18_inv_0 INV   inputs left on the tie (low): 0, tie-high loads: 0; spare_g18_tie (TIELO) 26 loads (21.4 fF) before, 24 after
   reach: farthest spare 20.6 um from its pins, limit 60.0 um
   spare buffers: 72 free before, 72 after
   spare buffers within 60.0 um of a snapshot register (700 registers): 35 before, 35 after
   spare buffers within 60.0 um of the loads of a cut, after: 23
   compare groups: 12 groups, 204 spares free, 0 taken

The cut therefore fits in metal only, and B2 was built as planned. The hold restore later took one of the 35
buffers near the snapshot register.

Proofs
------

Both proofs use the equivalence job of every ECO, from both resets with ``scan_en`` held low, against a
synthesis of ECO 2's sources with the patch. The snapshot register and the request synchronizer keep B0's
instances, whose names carry the suffix of their old kind (``$_SDFFE_PP0P_`` and ``$_SDFF_PP0_``), so the
hints are renamed to B0's registers first (702 names). The wired netlist proved in 19.7 s and the routed,
hold-restored netlist in 22.1 s::

   start_hints: 11000 start registers, 702 names in the ladder renamed to them
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The same wired netlist with the plain hints had no answer after 15 minutes, and that run was stopped.

``make b2-cut-trials`` wires each cut with one change left out in a folder of its own and gives it the same
job. A trial passes only when the job refuses the cut with a difference (exit 1). Every trial ended with no
relation found after 2,389 to 2,771 s (exit 2), where the full cut proves in 20 s. These answers are
undecided, so all five trials fail, and no smaller cut has been shown to be wrong by proof. A difference at
the ports would need a load of a changing status, a core reset and a ring read in one sequence from reset,
and the search did not find one::

   b2-trial-without-seen: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2646 s; no-proof no relation between the registers was found

.. list-table:: Cut trials, each with one change left out
   :header-rows: 1

   * - Trial
     - Spares wired
     - Verdict
   * - ``without-enable``
     - 4
     - undecided, 2,389 s
   * - ``without-seen``
     - 4
     - undecided, 2,646 s
   * - ``without-ack``
     - 4
     - undecided, 2,642 s
   * - ``without-sync_first``
     - 4
     - undecided, 2,771 s
   * - ``without-sync_second``
     - 4
     - undecided, 2,433 s

Nets Rerouted and Mask Layers
-----------------------------

The stage took the wires off 19 nets: the five new nets, the six nets that the spares now read, three tie nets
and the five old cut nets. Four old cut nets keep only their driver and need no wire. The held route routed
the other 15, and in its second and third rounds also 16 held nets that lay next to the five places where the
first round left violations. The hold restore routed three more nets. That is 34 routed nets and 38 nets whose
shapes changed, and sign-off's ``nets_rerouted`` is 38 as well::

   Held route route1: 15 held nets near 5 places where the route failed are routed as well: _005420_ _005452_ _005504_ _005516_ _024884_ _026752_ net56 net186 net2429 eco2_n658
   Held route: 34 nets routed in 2 routes, 16 of them held nets near a failed place, list in .../held_routed_nets.txt
   mask-layers: 38 nets with changed shapes

``make b2-mask-layers`` and ``make mask-layers`` compare the routed DEF of B2 and of B1 with B0's. B1 is the
release 1.1 build (routed DEF ``54a617a6...``), which the router's incremental route made.

.. list-table:: Nets whose shapes change on each layer, against B0
   :header-rows: 1

   * - Layer
     - B2
     - B1
   * - M1, V1
     - 33, 33
     - 253, 253
   * - M2, V2
     - 38, 38
     - 557, 527
   * - M3, V3
     - 38, 32
     - 587, 452
   * - M4, V4
     - 32, 23
     - 541, 382
   * - M5, V5
     - 23, 11
     - 420, 279
   * - M6, V6
     - 11, 3
     - 297, 149
   * - M7
     - 3
     - 151
   * - M8, M9, V7, V8
     - 0
     - 0

Both revisions change the same 13 masks, M1 to M7 and V1 to V6, and leave the power layers as B0 has them.
M1 and V1 change wherever a net reaches a cell pin that it did not reach before. M2 to M5 and V2 to V4 carry
the new connections, which run 6 to 21 um from the spares to the flops and to the enable tree. M6 and V5
change on ``_008840_``, ``_016374_`` and ``_039703_``, three flop outputs that now also feed the spares and
that the router took up to M6, and on eight held nets released near a failed place. M7 and V6 change only on
three released held nets, ``_005420_``, ``eco2_n658`` and ``eco2_n659``, two of which had M7 wires in B0. B1 changes the same layers on 729 nets, 583
of them neighbours that the incremental route moved.

Timing
------

The new paths have setup slack from 94.0 ps (the enable) to 732.5 ps after routing, so no spare buffer was
needed for setup. Hold fell on one endpoint, the worst of B0, by 0.002 ps::

   Hold table start: 24885 endpoints, worst hold 5.518 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 48.248 ps
   Hold table routed: 24885 endpoints, worst hold 5.516 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 48.248 ps
     u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI: 5.516 ps, target 5.617 ps, spare_g11_bufx4_0 (BUFx4_ASAP7_75t_L)
   Hold table metal_round1: 24885 endpoints, worst hold 5.791 ps at g_lane[8].u_deskew_buffer.entry_flags[32][2]$_DFFE_PP_/SI (func FF), worst setup 48.248 ps

The restore rewired ``spare_g11_bufx4_0`` in front of the scan input, which then had 38.3 ps of hold and
729.3 ps of setup.

.. list-table:: B0 and B2
   :header-rows: 1

   * - Figure
     - B0
     - B2
   * - Setup WNS, func SS, sign-off
     - +48.2 ps
     - +48.2 ps
   * - Setup TNS, flow's extraction
     - 0
     - 0
   * - Hold WNS, func FF, sign-off
     - +5.518 ps
     - +5.791 ps
   * - Setup and hold WNS, flow's extraction
     - +38.1 ps, +5.9 ps
     - +38.1 ps, +6.0 ps
   * - Cells and cell area, flow's count
     - 63,317, 9,621.9 um²
     - 63,317, 9,621.9 um²
   * - Routed wire length, sign-off
     - 596,217 um
     - 596,405 um
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Routing violations, antennas
     - 0, 0
     - 0, 0

B0's sign-off figures are those of release 1.1. B2's are from the whole sign-off run of
``signoff/scheat_ilx_b2.toml`` on this layout, in which 29 checks passed, the frozen table of B0 (base
layers, pins, pin order, outline, clock tree and the M8 and M9 grid) and the zero-cell goals among them. Only
``record`` failed, because ``runs/signoff.csv`` had no row for B2 yet::

   error run: runs/signoff.csv has no row for scheat_ilx_b2: run once with --record, and commit it
   SIGNOFF FAIL scheat_ilx_b2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run with ``--record`` on the same routed DEF passed all 29 checks (SIGNOFF PASS) and wrote B2's rows. The
stage's own comparison found no cell or fill changed::

   Cells compared with the start: 347064, differences: 0
   Spares used: 6 (1 for hold), nets routed again: 21 (19 metal_route, 2 hold_restore)

Register File Places
--------------------

``make macro-places MACRO_START=build/b0/pnr/final.def MACRO_FINAL=build/b2/pnr/final.def`` found all twelve
register files unchanged against B0::

   macro-places: PASS, 12 macros unchanged

The Threshold Change on B2
--------------------------

``make b2-eco3-proof`` built the threshold change at 40 entries on B2 up to its proof. The generator found
the same twelve compare cuts as on B0, the wiring took 12 ``AND3``, 12 ``OA21`` and 12 ``OAI21`` from the
compare groups within 27.2 um, and the checker proved the wired netlist equal to the patched RTL in 19.6 s.
It was not routed and is not signed off.

``make b2-eco3-assign`` ran the assignment of every threshold from 1 to 63 on B2's remaining pool. Every
threshold found its spares, and the table is the same as ``runs/eco3_assignment.txt`` line for line, because
B2 took nothing from the compare groups. The widest reach is 35.2 um, at 30 and 62 entries::

   Free spares: 35 AND2, 47 AND3, 48 AO21, 24 AO22, 36 AOI21, 24 AOI22, 71 BUF, 58 INV, 60 NAND2, 36 NAND3, 60 NOR2, 36 NOR3, 47 OA21, 36 OAI21, 36 OR2, 48 OR3, 24 SDFH, 24 XOR2
   # Widest reach over the thresholds met: 35.2 um; unmet: none

What Failed on the Way
----------------------

* The first wired netlist still patched the ring's request, which an earlier ECO 4 withdrew while the ring saw
  the core in reset. ECO 4 no longer changes the ring, so that netlist differed from the RTL. Its proof ran
  out of the hour with no relation found (2,604 s with the plain hints, 2,748 s with the renamed ones) and did
  not show the difference. The ring's term was then dropped from the cut.
* The first whole sign-off run was stopped from outside after 363 s, with every check up to ``frozen``
  passed, and was run again.

Not Checked
-----------

* No cut trial showed a difference (exit 1). All five ended undecided, which ``make b2-cut-trials`` counts as
  failures, so that the cut is the smallest rests on the rule that every register whose next state changed
  needs a new input, not on a proof.
* Of the project's own checks, the scan shift through all twelve chains (SCAN PASS, 11,000 flops), the
  four-state reset (4 of 4 runs) and the targets (3 of 3) passed on B2's routed netlist and DEF. The view
  read-back and the mutant proof were not run for this record, and the snapshot reset sweep runs on the
  sources, which are those of run record Checks of the Snapshot Fix in A1 and B2.
* No route with a lower top layer was tried, so whether B2 could leave M6, M7, V5 and V6 as B0 has them is
  open.
