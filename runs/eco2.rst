ECO 2, High-Water Flag on the Routed ECO 1
==========================================

ECO 2 was built with ``make eco2`` on the routed ECO 1, by the same stage as ECO 1. It adds the sticky
high-water flag of each port, its four snapshot bits and ring copy bits, bit 3 of the ring read mux, and the
flag commit (target 5) that clears the flags. The stage ran for 109 s on 8 threads, and the routed netlist
was proved equal to the patched RTL with the scan enable held low.

Patch
-----

::

   eco_patch: 12 new registers, 0 registers gone
   eco_patch: paired 1040 of 1058 clock gates, 18 gates clock registers that the start netlist gates otherwise
   eco_patch: 435 of 25593 points changed, 33 of them found by the proof
   eco_patch: 67 sinks changed their fan-in
   eco_patch:      1 clockgate
   eco_patch:     57 commit_data
   eco_patch:      1 commit_last_aborted
   eco_patch:      1 commit_last_refused
   eco_patch:      2 commit_phase
   eco_patch:      1 commit_refused
   eco_patch:      3 ring_tx_frame
   eco_patch:      1 u_icg
   eco_patch: 1112 cells copied, 12 new flops

Most of the changed sinks belong to the flag commit. The ring node's commit data takes the port mask of a
target 5 write, its commit handshake accepts the new target, the core's ``commit_refused`` no longer refuses
it, and the enables of the ring's commit data gate and of one inferred gate change with it. Three bits of
``ring_tx_frame`` change: data bit 3 takes the read mux's new bit, and the two reply status bits now accept
a commit write to target 5. The high-water flags, the snapshot
bits and the ring copy bits are new flops, so their cones are copied whole.

``commit_refused`` has the same inputs as before, and only a target 5 command with every bank guard clear
shows its new rule, which random values did not reach. The SAT sweep of both cones found it, with 32 other
points of the commit logic.

The new flops joined these leaves, each within 2.7 um of the sibling whose leaf it took:

.. list-table::
   :header-rows: 1

   * - Flops
     - Leaf net
     - Driver
   * - ``u_reconfig.g_aligner[0..3].u_aligner.high_water``
     - ``clknet_leaf_105_core_clk``, ``_108_`` and ``_109_``, ungated
     - ``BUFx4f`` leaf buffers of ``core_clk``, 7 to 12 sinks each after the ECO
   * - ``u_snapshot.snap_data[699:696]``
     - ``clknet_0__012714_``, behind the snapshot's inferred clock gate
     - ``clkbuf_0__012714_`` (``BUFx16f``), 18 sinks after the ECO
   * - ``u_ring_node.status_copy[699:696]``
     - ``clknet_leaf_19__011797_``, behind ``u_ring_node.u_gate_status_copy``
     - ``clkbuf_leaf_19__011797_`` (``BUFx12f``), 34 sinks after the ECO

The status copy bits are capture flops of the snapshot crossing, so they sit inside the chains and never at
an end. The chains hold 914 to 922 flops.

Timing
------

Placed and unrepaired, the changed logic missed by 176.7 ps. The placement repair gave +55.9 ps over its 79
endpoints, the design's worst slack on the global routes was -61.7 ps, and the second repair gave +26.0 ps
before detailed routing. At sign-off the worst setup and hold paths are those of ECO 1::

   setup/func/SS  0.048405 ns, g_lane[11].u_deskew_buffer.read_pointer[1]$_SDFF_PP0_/QN to
                  g_lane[11].u_deskew_buffer.count[6]$_SDFF_PP0_/D
   hold/func/FF   0.003892 ns, u_reconfig.decoded_source[2]$_DFFE_PP_/QN to
                  u_reconfig.source_table[61]$_SDFFE_PP0P_/SI
   output_setup/func/SS 0.14854 ns, output_hold/func/FF 0.04643 ns

The hold path is the scan shift path that ECO 1 already left at +4.4 ps. It touches no changed cell, and the
router moved its wires again beside ECO 2's cells near the reconfiguration registers, where the stage's hold
repair does not look. Revision A's hold margin at FF is therefore 1.0 ps smaller in ECO 2, and all hold paths
still meet.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Setup WNS, sign-off, func SS
     - +48.4 ps
     - +48.4 ps
   * - Hold WNS, sign-off, FF
     - +4.4 ps
     - +3.9 ps
   * - Setup WNS and TNS, flow's extraction
     - +38.2 ps, 0
     - +38.2 ps, 0
   * - Hold WNS, flow's extraction
     - +4.9 ps
     - +4.2 ps
   * - Cells, flow's count without taps, fill and tie cells
     - 61,703
     - 62,543
   * - Placed cells, sign-off's count
     - 62,471
     - 63,311
   * - Flops
     - 10,988
     - 11,000
   * - SLVT share
     - 4.4%
     - 5.1%
   * - Global route edges over adjusted capacity
     - 161
     - 129, none short of tracks
   * - Routing violations
     - 0
     - 0

.. list-table:: Changes to ECO 1's layout, as sign-off counts them
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets routed again
   * - 1,200
     - 360
     - 364
     - 58
     - 5,553

Congestion
----------

.. image:: eco2.png
   :alt: ECO 2 layout with the added cells marked in red

The added cells form two groups. The high-water compares, the flags and the core's commit logic lie east of
the centre beside the reconfiguration registers above macros 8 and 9, in the hot spot. The ring node's
commit logic lies near x = 105 um, and a trail of snapshot and ring copy logic runs to the ring node at the
west end. Global routing left 129 edges above the adjusted capacity. In the first build of this stage, which
left 135, 71 of them lay in the hot spot and the rest around the ring node's group, the worst at 1.8 times its
adjusted capacity. All had free tracks, and detailed routing finished with no violation.

What Failed on the Way
----------------------

* The first patch, which compared only the boundary points of each cone, missed the new refusal rule of
  ``commit_refused``. Its inputs are the same as before, so nothing looked changed, and the equivalence job
  on that netlist ran for 40 minutes without an answer before it was stopped. Random values did not reach the
  rule either. The generator now sweeps the cones that look unchanged with a SAT solver, and copies every
  cone that it cannot prove unchanged.
* A first SAT proof through Yosys's equivalence cells had not finished after 30 minutes. The miter of all
  points, written as plain assignments and swept by ABC, takes under three minutes.
* An early run seated the snapshot bits by their logic, 136 um from their siblings, and the global routes
  then read -0.6 ps of hold. Seating each flop beside a sibling cured it, as in ECO 1.

Sign-off
--------

The whole sign-off run of ECO 2 in the clean run of release 1.0 (run record Release 1.0) passed every check
with the release bars, and the project's scan shift, reset, target, view read-back and flag proof checks
passed on the routed netlist. Its figures are in ``runs/signoff.csv`` under ``scheat_ilx_eco2``.
