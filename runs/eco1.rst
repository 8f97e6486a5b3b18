ECO 1, Skip Rows on the Routed Revision A
=========================================

ECO 1 was built with ``make eco1`` on the routed revision A. The patched sources were synthesized with
revision A's settings, ``flow/eco_patch.py`` compared that netlist with revision A's routed netlist, and
``flow/eco.tcl`` applied the patch to ``build/pnr/final.odb`` in one layout session of about 95 s on 8
threads. The routed netlist was proved equal to the patched RTL with the scan enable held low.

Patch
-----

The patch generator pairs registers by their source names and clock gates by the registers that they clock.
A register has changed when the next state that its D and the enables on its clock path give together
differs between the two netlists, so that an enable that synthesis moved between a gate and a D mux is not a
change. Points are compared by the boundary points of their cones, by random values, and by a SAT sweep of
the cones that still look alike. It found 108 changed sinks and 16 new registers, and copied their fan-in
cones back to registers, ports and macro pins::

   eco_patch: 16 new registers, 0 registers gone
   eco_patch: paired 1036 of 1062 clock gates, 26 gates clock registers that the start netlist gates otherwise
   eco_patch: 1292 of 25557 points changed, 0 of them found by the proof
   eco_patch: 108 sinks changed their fan-in
   eco_patch:     60 clockgate
   eco_patch:     12 slot_ctrl_q
   eco_patch:     24 slot_port_q
   eco_patch:     12 slot_valid_q
   eco_patch: 1186 cells copied, 16 new flops

The 60 clock gates are those of ``slot_data_q``, five a slot, whose enables now hold the row's skip result.
``slot_ctrl_q`` and ``slot_port_q`` take their load enable in a D mux, so their D changed. The 26 unpaired
gates clock registers that revision A's synthesis fed through a D mux instead, and none of those registers
changed.

The stage sweeps 384 cells: 371 of the old cones, and the 13 that revision A's scan stitching had left
without a load, the twelve ``BUFx2`` that drove ``scan_out`` from a tie cell and that tie cell (run record RTL
Freeze and the Frozen Outline). It then seats each new flop beside its nearest sibling, places the
copied cells in the free sites nearest their logic with every other cell locked, and stitches each flop
between two neighbouring flops of its own clock. The skip flags hang on their lanes' gated leaves and the
read banks on a leaf of the ungated core clock beside slot 5:

.. list-table::
   :header-rows: 1

   * - Flops
     - Leaf net
     - Driver
   * - ``g_lane[0..11].u_deskew_buffer.rd_skip``
     - the lane's own leaf behind ``g_lane[l].u_deskew_buffer.u_gate``, for example ``clknet_leaf_11__011753_``
       for lane 0
     - ``BUFx4f`` leaf buffers, 6 to 17 sinks each after the ECO
   * - ``u_crossbar.read_bank[0..3]``
     - ``clknet_leaf_82_core_clk``
     - ``clkbuf_leaf_82_core_clk`` (``BUFx4f``), 11 sinks after the ECO

Each flop lies 0.3 to 1.6 um from the sibling whose leaf it joined. The chains grew from 914 to 915 flops to
914 to 922, well within the 10% balance.

Timing
------

The release loop is unchanged, and the new path runs from a lane's skip flag to the port reduction and on to
the slot registers and gate enables. Placed and unrepaired, the changed logic missed by 149.3 ps. Repair on
the placement, limited to the changed cells and nets, gave +36.5 ps over its 124 endpoints, so the run went
on to routing. The skip path itself had +60.8 ps::

   Startpoint: g_lane[8].u_deskew_buffer.rd_skip$_DFF_P_
   Endpoint: u_crossbar.g_slot[1].slot_valid_q$_SDFF_PP0_
                                    60.84   slack (MET)

On the global routes the changed logic read -95.6 ps, because the copied select cones of the slots take
detours in the crowded band above the macros. A second repair on the global routes gave +21.7 ps before
detailed routing. Sign-off's worst setup path is now a lane 11 buffer count, 1.8 ps short of revision A's
worst. The worst hold path is a scan shift path between two registers of the reconfiguration controller, 0.4
ps short of revision A's worst::

   setup/func/SS  0.048439 ns, g_lane[11].u_deskew_buffer.read_pointer[1]$_SDFF_PP0_/QN to
                  g_lane[11].u_deskew_buffer.count[6]$_SDFF_PP0_/D
   hold/func/FF   0.004435 ns, u_reconfig.decoded_source[2]$_DFFE_PP_/QN to
                  u_reconfig.source_table[61]$_SDFFE_PP0P_/SI
   output_setup/func/SS 0.15243 ns, output_hold/func/FF 0.046518 ns

That hold path touches no changed cell. The router moved its wires beside the copied cones, and the stage
repairs hold only on the endpoints of the changed logic, so it was left at +4.4 ps. The margin that revision A
kept at FF is therefore 0.5 ps smaller in ECO 1, and all hold paths still meet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
   * - Setup WNS, sign-off, func SS
     - +50.2 ps
     - +48.4 ps
   * - Hold WNS, sign-off, FF
     - +4.9 ps
     - +4.4 ps
   * - Setup WNS and TNS, flow's extraction
     - +38.7 ps, 0
     - +38.2 ps, 0
   * - Hold WNS, flow's extraction
     - +5.6 ps
     - +4.9 ps
   * - Cells, flow's count without taps, fill and tie cells
     - 60,839
     - 61,703
   * - Placed cells, sign-off's count
     - 61,608
     - 62,471
   * - Flops
     - 10,972
     - 10,988
   * - SLVT share
     - 3.9%
     - 4.4%
   * - Global route edges over adjusted capacity
     - 43
     - 161, none short of tracks
   * - Routing violations
     - 0
     - 0

The stage took the wires off 3,018 nets. Sign-off counts 4,910 nets whose wiring changed, because the
router also moves wires of neighbouring nets.

.. list-table:: Changes to revision A's layout, as sign-off counts them
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets routed again
   * - 1,249
     - 386
     - 354
     - 27
     - 4,910

Congestion
----------

.. image:: eco1.png
   :alt: ECO 1 layout with the added cells marked in red

The skip compares sit in the lane columns beside the top of each macro. The skip reduction and the copied
select cones of the slots form one dense group near the north edge above macros 6 to 8, where the
reconfiguration registers that feed them pull them, inside revision A's hot spot. Every edge that global
routing left above the adjusted capacity lies in the hot spot between x = 170 and 260 um, 161 edges against
revision A's 43, the worst at twice its adjusted capacity. All of them had free tracks, and detailed routing
finished with no violation.

What Failed on the Way
----------------------

* The first patch paired clock gates by their most common registers and stopped, because the new synthesis
  gates 26 small groups of lane receiver registers that revision A feeds through a D mux. Comparing each
  register's D and clock enables together, and pairing inferred gates only when each is the other's best
  match, cured it.
* The first layout run resized 10,091 cells and rerouted 16,529 nets, because the set of cells that repair
  may change was grown over every net of the new cells, the supply nets included. Leaving the supply nets
  out brought it to the changed cones and their neighbours.
* The second run repaired only on the placement and ended at -45.2 ps after extraction, with the copied
  select cone of slot 4's ``slot_ctrl_q`` worst, although the placement had read +31.3 ps. The repair on
  the global routes followed.
* Placed by their logic alone, some new flops joined leaves over 100 um away. They are now seated beside a
  sibling first.
* The layout viewer drew no highlight in an off-screen picture, so the picture is drawn with KLayout.

Sign-off
--------

The whole sign-off run of ECO 1 in the clean run of release 1.0 (commit 269edd3, run record Release 1.0)
passed every check with the release bars, and the project's scan shift, reset, target and view read-back
checks passed on the routed netlist. Its figures are in ``runs/signoff.csv`` under ``scheat_ilx_eco1``.
