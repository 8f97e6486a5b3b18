Revision A1, the Snapshot Fix on the Routed Revision A
======================================================

Revision A1 was built with ``make a1`` on 4 threads, with the stage of commit 6465dbf and ECO 4 as commit
d0e692a has it, on revision A rebuilt for release 1.2 (routed DEF ``dcbd9b1b...``, the same as release 1.1's).
The patched sources were synthesized with revision A's settings (44,898 cells), ``flow/fix_patch.py`` found
the cut and proved it in a copy of revision A's routed netlist, and ``flow/fix_eco.tcl`` applied the patch
in one layout session of 688 s. Its routing steps took the held route (``A1_ROUTING=held``), so every net
that the stage did not route kept its wires. The routed netlist was proved equal to the patched RTL with the
scan enable held low, in 21 s.

Cut
---

The patch generator pairs registers by their source names and marks a register as changed when the next
state that its D and the enables on its clock path give together differs from revision A's. It sorts the
changed registers into groups by the pin that can carry the change, moves each group's cut back through
the buffers and inverters that feed only that group, and tries the cuts that give every changed register a
new input, smallest first, each proved in a patched copy of revision A's routed netlist. The new logic of a
cut reuses every net of revision A that carries a value it needs and adds only the gates above them::

   fix_patch: 700 registers change their next state
   fix_patch: group 'enable of u_snapshot.snap_data': 47 sinks, cut at 1 pins behind 3 buffered nets
   fix_patch: group 'data inputs of u_snapshot.snap_data': 696 sinks, cut at 696 pins behind 129 buffered nets
   fix_patch: group 'data input of u_sync_snap_req.metastable': 1 sinks, cut at 1 pins behind 5 buffered nets
   fix_patch: 3 cuts give every changed register a new input, 60 leave one on its start logic
   fix_patch: cut 0: exit 0 after 30 s, EQUIVALENT (exit 0)
   fix_patch: smallest proved cut: 5 pins, 5 cells

The first cut proved, so the 696 data inputs of the snapshot register keep their reset terms, which are
harmless because its clock gates are shut in reset. The 696 flops hang on 47 clock gates, whose enables come
from one buffer tree, and the cut takes the root of that tree. The synchronizer's first flop is fed through a
chain of five hold buffers, and the cut takes the chain's input, so the buffers stay.

.. list-table:: The cut, with the cell that drives each pin
   :header-rows: 1

   * - Pin re-driven
     - Start net
     - New function
     - New cell
   * - ``rebuffer2539/A``, root of the enable tree of the 47 gates of ``u_snapshot.snap_data``
     - ``_016375_``
     - ``rst_n & snap_req_sync & ~request_seen``
     - ``AND3x1``
   * - ``u_snapshot.request_seen/D``
     - ``_038995_``
     - ``snap_req_sync & (request_seen | rst_n)``
     - ``AO21x1``
   * - ``u_snapshot.snap_ack/D``
     - ``_039704_``
     - ``snap_req_sync & request_seen``
     - ``NOR2x1`` of the two flops' QN
   * - ``hold10147/A``, input of the hold chain to ``u_sync_snap_req.metastable/D``
     - ``_039648_``
     - ``snap_req``
     - ``INVx1`` of the ring's ``snap_req`` QN
   * - ``u_sync_snap_req.q/D``
     - ``_038996_``
     - ``metastable``
     - ``INVx1`` of the first flop's QN

Nothing in the ring node changes. The generator's own check of a refusal, ``make a1-patch-damaged``, runs it
on revision A's routed netlist with the ``ring_tx_valid`` flop moved to the core clock, which the next-state
comparison cannot see. The proof refused each of the three cuts with a difference on ``ring_tx_valid``::

   fix_patch: cut 0: exit 1 after 210 s, NOT-EQUIVALENT (exit 1)
   fix_patch: cut 1: exit 1 after 253 s, NOT-EQUIVALENT (exit 1)
   fix_patch: cut 2: exit 1 after 254 s, NOT-EQUIVALENT (exit 1)
   fix_patch: none of the 3 cuts proves, see build/a1/damaged/cuts/proofs.txt
   a1-patch-damaged: PASS, the proof refused every cut of the damaged start

Layout
------

The stage swept the six cells of the old logic that nothing read any more (two ``AND2x2``, two ``NOR2x1``,
an ``AO21x1`` and an ``INVx1``), seeded each new cell at the mean of its loads and legalized them with every
start cell locked. They lie between x = 97 and 110 um at y = 44 to 46 um, beside ``request_seen`` and the
synchronizer. Repair on the placement, limited to the new cells and their nets, set their sizes and left the
cut with 121.0 ps of setup slack. No start cell moved or changed its size.

.. image:: a1.png
   :alt: Revision A1 with the five cells of the cut and the two hold buffers marked in red

The picture, drawn from A1's DEF by ``make a1-picture``, marks the seven added cells.

Nets Rerouted
-------------

The held route routed 13 nets after placement, the five new nets and eight nets that gained an input of a
new cell or lost one of a removed cell, and four more in the hold restore. It needed one round each, and no
held net had to be released. The stage's comparison of A1's DEF with revision A's
(``build/a1/pnr/changed_nets.txt``) and sign-off's ``nets_rerouted`` both count 23 nets: the 17 routed and the
6 output nets of the removed cells, which A1 no longer has. Every other net has the wires that revision A
gave it::

   Held route: 17 nets routed in 2 routes, 0 of them held nets near a failed place
   mask-layers: components changed 86, pins changed 0
   mask-layers: 23 nets with changed shapes
   mask-layers: 13 layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Of the 86 components that differ, 13 are the cells added and removed and the rest are fill, which the stage
takes out before it places and puts back after the route. The comparison of commit 6926ab2, which also
holds every changed net to the stage's list of routed nets, was run by hand on the two DEF files and passed::

   mask-layers: 6 nets lost their wires without a new route: _016375_ _038995_ _038996_ _039648_ _039703_ _039704_
   mask-layers: PASS, each of the 23 changed nets was routed by the stage or lost its wires

Timing
------

The hold tables of revision A read +4.866 ps at FF on ``g_lane[2].u_deskew_buffer.entry_flags[44][2]/SI``,
below the goal of +4.9 ps that every ECO configuration carries. After the route one more endpoint,
``u_snapshot.snap_data[206]/SI``, fell from 5.329 to 5.300 ps. The hold restore put a ``BUFx2`` in front of
each, and the tables then read +5.380 ps, which sign-off read as +5.379 ps::

   Hold restore round 1: 2 endpoints short of their targets
     g_lane[2].u_deskew_buffer.entry_flags[44][2]$_DFFE_PP_/SI: 4.866 ps, target 5.000 ps, hold_a1_1 (BUFx2_ASAP7_75t_L)
     u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI: 5.300 ps, target 5.427 ps, hold_a1_3 (BUFx2_ASAP7_75t_L)
   Hold table a1_round1: 24829 endpoints, worst hold 5.380 ps at g_lane[9].u_deskew_buffer.entry_flags[27][0]$_DFFE_PP_/SI (func FF)

The new enable reaches the snapshot's clock gates later than the old one did, and their worst setup slack at
SS fell from +203.1 to +129.0 ps in the hold tables. Many endpoints beyond the cut moved by a few
picoseconds. Three of the rerouted nets are branches of the buffer tree of the synchronized core reset, with
13 to 24 loads each, and that tree reaches the data logic of many registers. These paths were not traced one
by one, and neither was the 0.9 ps that the slot outputs lost.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - A1
   * - Setup WNS and TNS, sign-off, func SS
     - +50.2 ps, 0
     - +50.2 ps, 0
   * - Hold WNS, sign-off, func FF
     - +4.866 ps
     - +5.379 ps
   * - Slot outputs, setup at SS and hold at FF, sign-off
     - +147.2 ps, +46.8 ps
     - +146.3 ps, +45.9 ps
   * - Setup WNS and TNS, flow's extraction
     - +38.7 ps, 0
     - +38.7 ps, 0
   * - Hold WNS, flow's extraction
     - +5.6 ps
     - +5.8 ps
   * - Placed cells, sign-off's count
     - 61,608
     - 61,609
   * - Cell area, sign-off
     - 9,416.4 um²
     - 9,416.4 um²
   * - Cells added, removed, resized, moved
     -
     - 7, 6, 0, 0
   * - Nets rerouted, sign-off
     -
     - 23
   * - Routing violations, DRC markers of stock rules
     - 0, 29,670
     - 0, 29,670

Revision A's sign-off figures are those of the run record of release 1.1. The worst setup path of A1 is
``g_lane[3].u_lane_rx.recv_payload[36]`` to ``g_lane[3].u_lane_rx.crc_fail_q`` at +50.249 ps.

Register File Places
--------------------

``make macro-places MACRO_START=build/pnr/final.def MACRO_FINAL=build/a1/pnr/final.def`` found the place,
status and orientation of every register file unchanged::

   macro-places: PASS, 12 macros unchanged

Sign-off
--------

``signoff run signoff/scheat_ilx_a1.toml`` on this layout passed every check but ``record``, because
``runs/signoff.csv`` has no row for A1 yet. The frozen check found the pins, their order, the outline, the
clock tree and the M8 and M9 power grid unchanged, and both goals met (``cells_moved`` 0, ``hold_slack_ns``
0.005379)::

   SIGNOFF FAIL scheat_ilx_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's own checks ran on the routed A1: ``targets`` (3.9% SLVT, 55.6% utilization, chains of 914 to
915 flops), the scan shift through every chain and the four reset runs from all-unknown passed.

What Failed on the Way
----------------------

* The generator first tried every set of groups smallest first. With the ring's request still in the cut
  there were seven groups, and the first set that lacked one group (the ring's ``snap_req``) still had no
  answer from the proof after 8 minutes. The generator now tries only the cuts that give every changed
  register a new input, and the proofs of the cuts one group smaller moved to their own target, ``make
  a1-cut-smaller``.
* The first damaged start clocked ``u_snapshot.snap_ack`` from the ring clock. The proof had no answer after 9
  minutes, because a difference needs a whole snapshot request from reset. The damaged start now moves
  ``ring_tx_valid``, whose difference shows a few ring cycles after the reset.
* ECO 4 lost the ring's withdrawal of the request during this work (commit d0e692a). The generator found the
  smaller cut of five pins from the new synthesis without a change of its own.

Not Checked
-----------

* ``make a1-cut-smaller`` did not show that every cut one group smaller than the chosen one is refused. The
  proofs of the cuts without ``request_seen``'s and without ``snap_ack``'s new input each ended with no answer
  when their search budget ran out (exit 2 after 2,423 s and 2,376 s). A difference of such a cut needs a
  whole snapshot handshake around a core reset. The run was stopped before the three cuts without an input of
  the synchronizer or without the new enable, so that the chosen cut rests on its own proof and on the rule
  that every register whose next state changed takes a new input.
* The record row of A1 and a sign-off run with the release bars were not made.
* The snapshot reset sweep, the proof of the snapshot rule and the mutant proofs on A1's sources are not part
  of this record.
