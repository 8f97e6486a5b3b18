Revision C0, the C Stepping for Power
=====================================

Revision C0 is B2's function built from ``rtl_c0/`` on new base layers, in revision A's die, pins and pin
order. You build it with ``make c0``, which synthesizes the sources with revision A's script, runs every layout
stage of revision A on 8 threads in ``build/c0/layout``, adds a spare pool planned as B0's in
``build/c0/pnr``, merges the GDS and proves the placed and routed netlists against the sources. C0 has its
own scripts for two stages only: ``flow/c0_clock_gates.tcl`` and ``flow/c0_clock_tree.tcl`` keep the register
files on their own clock gates, and ``flow/c0_spares.tcl`` finds each lane's high-water compare by proof
instead of by the cell names of ECO 2.

This record covers two builds. The baseline is the merged source tree without any power measure (``rtl_c0``
of commit 2d881b8, B2's patched RTL), laid out by the flow of commit cd61c86. Measure 1 gates each register
file's read clock with its read enable and its write clock with its write enable (sources of commit 24759f2),
laid out by the flow of commit 032a501.

Baseline
--------

Sign-off's power of the routed baseline (``build/signoff-c0-baseline-power``) is 120.762 mW, 0.627 mW above
B2's 120.135 mW. That is outside the 0.3 mW that the plan allows, so the per-instance tables of both runs were
compared unit by unit::

   unit                          cells B2     mW B2  cells C0     mW C0    diff
   hold buffers                     8368     2.169     9715     2.446  +0.278
   synthesis logic                 31664     8.060    32789     8.244  +0.185
   clock tree                       1042     7.457     1047     7.634  +0.177
   eco cells                        2242     0.110        0     0.000  -0.110
   port buffers                     1759     0.690     1759     0.743  +0.054
   g_lane[].u_deskew_buffer         4319    72.977     4319    72.970  -0.006
   g_lane[].u_lane_rx               3576     6.839     3576     6.833  -0.006
   total                                   102.135             102.762  +0.627

Every unit of the source keeps its power within 0.01 mW, and the register files are unchanged. The excess
lies in what layout adds. C0 is placed, stitched and repaired afresh, while B2 keeps revision A's placement
with the ECO cones added, and C0 takes 1,347 more hold buffers (+0.278 mW), most of them in front of the
snapshot register's data pins and the lane receivers' scan inputs. Its clock tree has five more buffers and
takes 0.177 mW more. The merged logic, counted with B2's copied ECO cells, takes 0.075 mW more. The baseline
miss is listed under What Failed on the Way. It does not change the judgement of measure 1, whose saving is
50 times larger and lies in the register files alone.

The flow's last report of the baseline gave setup WNS +48.3 ps and hold WNS +4.4 ps, with 62,486 cells and
6.0% SLVT before the spare stage.

Flow Power Estimate
-------------------

``make c0-power-estimate`` runs ``flow/power_estimate.tcl`` on the placed, clock tree and routed databases. The
activity comes from the workload run of C0's sources in the simulator, written as a SAIF file. Each register
output, each clock gate of a ``clock_gate`` wrapper and each register file pin takes the activity of its source
net, and the timer propagates the rest. The estimate adds the register files' 12 x 1.5 mW as sign-off does.

.. list-table:: Correlation on the baseline, mW at TT over the whole workload
   :header-rows: 1

   * - Group
     - Placed
     - Clock tree
     - Routed
     - Sign-off
   * - Clock
     - 2.880
     - 8.833
     - 8.652
     - 8.374
   * - Sequential
     - 12.683
     - 12.536
     - 12.562
     - 10.768
   * - Combinational
     - 41.938
     - 41.446
     - 43.874
     - 13.101
   * - Macro, with 18.0 mW of register files
     - 88.584
     - 88.584
     - 88.587
     - 88.518
   * - Total
     - 146.085
     - 151.399
     - 153.675
     - 120.762

The macro group, where measure 1 acts, agrees with sign-off to 0.07 mW, because the register file pins carry
the simulated activity. The clock group after the tree is 3 to 5% high and the sequential group 16% high. The
combinational group is 3.3 times sign-off's. On B2's routed database the same estimate put 37.5 mW into the
unnamed gates of synthesis, where sign-off's table has 8.1 mW, while every named unit came within 1.7 mW. A likely
cause, not checked further, is that the timer's propagation adds up the input densities of the CRC and
descrambler XOR trees, while a net in a zero-delay simulation toggles at most once a cycle. The estimate is therefore used for the
register files and the clock tree, and a change in combinational power must be judged by sign-off.

Measure 1
---------

The RTL places two clock gates in each register file wrapper. ``flow/c0_clock_gates.tcl`` puts each of the 24
gates 0.5 um outside the macro halo, level with its clock pin, and holds it there. ``flow/c0_clock_tree.tcl``
adds the revision A buffer only for a register file clock pin that no gate drives, so every gate is a sink of
the register tree like the other clock gates. These lines are from the stage logs::

   Placed 1090 clock gates, 24 of them beside register file clock pins
   Buffered the clocks of 0 register files, 24 register file clock pins are on their gates

The tree builder gave each gated net its own root buffer (``BUFx16f``), so each register file clock pin is
driven through one buffer by its own gate. A script run once on the routed netlist traced all 24 pins to
their own ``u_gate_read`` or ``u_gate_write``. The register file clocks arrive at 164.1 to 169.4 ps at FF,
against a mean of 170.0 ps for the core flops, so the macros are not clocked ahead of their data.

.. list-table:: Saving of measure 1, mW at TT
   :header-rows: 1

   * - Stage
     - Baseline
     - Measure 1
     - Saving
   * - Placed, estimate
     - 146.085
     - 115.017
     - 31.068
   * - Clock tree, estimate
     - 151.399
     - 121.305
     - 30.094
   * - Routed, estimate
     - 153.675
     - 123.247
     - 30.428
   * - Sign-off
     - 120.762
     - 90.054
     - 30.708

The saving at the clock tree was within 2% of sign-off's. In the workload the gated read and write clocks of
the twelve register files toggle on 54.5% and 55.7% of the core clock's edges, counted from the simulated
activity, so the register files' Liberty power falls from 70.5 to 39.8 mW. The register file has a typical view only, so the saving is an estimate.

.. list-table:: Sign-off power by group, mW at TT over the whole workload
   :header-rows: 1

   * - Group
     - B2 (release 1.2)
     - C0 baseline
     - C0 measure 1
     - Measure 1 against B2
   * - Clock
     - 8.212
     - 8.374
     - 8.165
     - -0.047
   * - Sequential
     - 10.746
     - 10.768
     - 10.661
     - -0.085
   * - Combinational
     - 12.660
     - 13.101
     - 13.428
     - +0.768
   * - Macro, with 18.0 mW of register files
     - 88.516
     - 88.518
     - 57.800
     - -30.716
   * - Total (``power_mw``)
     - 120.135
     - 120.762
     - 90.054
     - -30.081

C0 meets the 110.0 mW goal with 19.9 mW to spare. Note that the whole saving is register file clock energy.
Clock, sequential and combinational power together are 32.25 mW, against B2's 31.62 mW, so the logic itself
was not made cheaper by this measure.

Layout of Measure 1
-------------------

The layout run is ``make c0`` at commit 032a501 (build/c0). Sign-off's run of power, IR drop, slack, clocks and
electrical checks is ``build/signoff-c0-measure``, and every one of them passed.

.. list-table:: Figures of C0 with measure 1
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, SS, func
     - +41.1 ps
     - sign-off
   * - Hold WNS, FF, func and shift
     - +5.0 ps
     - sign-off
   * - Setup WNS after the spare stage
     - +33.9 ps
     - flow's extraction
   * - Setup WNS at placement, ideal clocks
     - +44.3 ps
     - flow
   * - Static IR drop
     - 1.11% (7.8 mV)
     - sign-off
   * - Clock skew, port skew
     - 35.0 ps, 14.2 ps
     - sign-off
   * - Placed cells without spares, with spares
     - 65,236, 66,052
     - spare stage
   * - SLVT share
     - 6.4% (4,255 of 66,052 cells)
     - ``make targets``
   * - Utilization
     - 57.0% of the core
     - ``make targets``
   * - Scan chains
     - 12 chains of 916 to 917 flops
     - ``make targets``
   * - Global route
     - 25.7% of the resources, 11 overflowing edges (revision A 47)
     - route stage
   * - Detailed route
     - 0 violations
     - route and spare stages

The worst setup paths at SS are those of revision A: ``g_lane[11].u_deskew_buffer.read_pointer[1]`` to
``count[6]`` at +41.1 ps, and the CRC check of ``g_lane[6].u_lane_rx`` at +47.0 ps. The worst hold endpoints at
FF are ``g_lane[5].u_deskew_buffer.read_pointer[5]`` and ``u_ring_node.committed_lane_enable[3]``, both at
+5.0 ps, the repair margin. The gates' enables have 231.8 ps of setup slack at SS in the flow, and the register
file input pins have 12.3 ps (``raddr_in``), 13.5 ps (``wdata_in``), 16.9 ps (``ren_in``), 17.2 ps
(``waddr_in``) and 25.8 ps (``wen_in``) of hold at FF.

The layout of measure 1 has 1,978 more cells than the baseline before the spare stage: 163 hold buffers, 652
setup repair buffers, the 24 gates, and about 1,040 gates more in the logic that the layout's repair remapped.
The sources of measure 1 also carry the rewritten text of commit 0aee138, so their synthesis is not the
baseline's netlist with the gates added (45,436 cells against 45,451). The setup WNS after the tree fell from
+11.3 to +8.9 ps, and the combinational power rose by 0.33 mW.

.. image:: c0.png
   :alt: Revision C0 with the 816 spare cells marked in red

The picture is drawn from this build's DEF by ``make c0-picture``. The plain-site groups form a row in the lane
logic west of each macro and a row in the crossbar band. The twelve compare groups lie at x = 130 to 267 um in
the band, on the drivers of the compare nets.

Spare Pool
----------

The spare stage places 816 cells in 60 groups, as in B0. Each lane's compare group is centred on the driver of
the net that carries that lane's compare with 48 alone, which the threshold change's generator finds by proof
in the routed netlist. A search by the readers of ``st_count`` would also find the ``ready`` and ``backlog``
compares of the aligners. The stage log gives::

   Reach of a full plain site 34.5 um (farthest at 335.2, 33.2 um), of each lane's compare group 2.6 um
   Hold restore: 3 endpoints repaired
   Spares 816 in 60 groups, 1.24% of 66052 placed cells; start cells moved 0, resized 0, removed 0; other cells added 3
   Heaviest tie net spare_g48_tie with 45 loads

``make c0-eco3-assign`` assigned the threshold change for every threshold from 1 to 63 on C0's free spares, and
all of them were met. The widest reach is 16.4 um, at threshold 42, against 35.2 um on B2. The table is
``build/c0-eco3/assign/assignment_sweep.txt``.

What Failed on the Way
----------------------

* The baseline missed the 0.3 mW window by 0.33 mW. The cause is the fresh layout (hold buffers and clock tree),
  as the Baseline section shows, and it was not repaired, because no power measure is judged against it.
* ``make c0-eco3-assign`` and ``make c0-power-estimate`` were started together once the C0 tree scripts existed,
  and both began to rebuild C0's clock tree stage in the same folder. Both were stopped. The stage was rebuilt
  with the same figures, but the baseline's clock tree and route logs were lost.
* A trial build of measure 1 in another folder shared the stamps of ``build/c0``, so the next make in
  ``build/c0`` rebuilt it with the new sources. The baseline's power run had already read its files. Stamps are
  now named after the build folder (commit 825c025).
* Synthesis reported the clock missed by 14 ps by its own estimate (FLOW-040). Layout met it.

Not Checked
-----------

* The trace of the register file clocks through their gates was a one-off script on the routed netlist and is
  not part of the flow.
* The own checks of B2 on C0 (scan shift, four-state reset, flag and snapshot proofs, the reset sweep,
  synchronizer structure) were not run for this record.
