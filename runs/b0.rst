Revision B0, Spare Cells on the Routed ECO 2
============================================

Revision B0 was built with the spare stage (``flow/spares.tcl``, ``make b0``) on the routed ECO 2 of release
1.0, on 4 threads. The stage placed 60 groups of spare cells in free sites with every start cell locked,
routed their 60 tie nets alone and filled the rows again. The routed netlist was proved equal to ECO 2's
patched RTL with the scan enable held low.

This build took hold from a stand-in that neither timed nor restored it, because the hold restore of the
routing stages (section Hold Margin of the ECO Revisions) was not yet in the repository. Its layout is
therefore B0 before the restore. The metal-only stage can start from it, and B0 must be built again once
the restore is merged.

Pool
----

The stage found each lane's high-water compare from the cells of ECO 2 that read the lane's status count and
centred a compare group on it::

   Lane 0 compare at (164.6, 40.3) um from 3 pins
   Lane 1 compare at (152.7, 42.8) um from 7 pins
   Lane 2 compare at (236.7, 37.9) um from 9 pins
   ...
   Lane 11 compare at (274.0, 39.5) um from 7 pins
   Created 60 groups, 816 cells with their ties
   Spares legalized, the farthest 2.92 um from its seed
   Reach of a full plain site 34.7 um (farthest at 335.2, 33.2 um), of each lane's compare group 2.6 um
   Spares 816 in 60 groups, 1.27% of 64127 placed cells; start cells moved 0, resized 0, removed 0; other cells added 0
   Heaviest tie net spare_g48_tie with 45 loads
    Total capacitance: 25.24-35.37

.. image:: b0.png
   :alt: Revision B0 with the spare cells marked in red

The picture is drawn by ``make b0-picture``. The plain sites form two rows, one in the lane logic west of each
macro and one in the crossbar band, and the twelve compare groups lie at x = 153 to 276 um in the band.

A first build put all 23 cells of a plain site on one tie cell, whose net then reached 46.7 fF against the
46.1 fF that ``TIELOx1`` allows at SS. Each plain site is now two groups, and the heaviest tie is a compare
group's at 35.4 fF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 (release 1.0)
     - B0
   * - Setup WNS, sign-off, func SS
     - +48.4 ps
     - +48.2 ps
   * - Hold WNS, sign-off, func FF
     - +3.9 ps
     - +3.9 ps
   * - Setup WNS and TNS, flow's extraction
     - +38.2 ps, 0
     - +38.1 ps, 0
   * - Hold WNS, flow's extraction
     - +4.2 ps
     - +4.2 ps
   * - Placed cells, sign-off's count
     - 63,311
     - 64,127
   * - Cell area, sign-off
     -
     - 9,656.9 um²
   * - Wire length, sign-off
     -
     - 596,192 um
   * - Start cells moved by the stage
     -
     - 0
   * - Routing violations, antennas
     - 0, 0
     - 0, 0

The worst hold path is still ECO 2's scan shift path into ``u_reconfig.source_table[61]``, at 3.899 ps against
3.892 ps in ECO 2. The tie routes changed no path by more than a fraction of a picosecond, but the path stays
below revision A's +4.9 ps until the hold restore runs.

Sign-off
--------

``signoff run signoff/scheat_ilx_eco2.toml --only
frozen,structure,electrical,constrained,clocks,crossings,placement,routing,slack`` passed all nine checks, and
``--only equiv,rtl`` passed both. Every item that a spare could meet passed, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Result and reason
   * - ``frozen`` clock_tree
     - 0 changes, with the note ``frozen.except allows 36 changes``: the 12 new flops of ECO 2 and the 24 spare
       flops. A spare flop has a clock pin, so the comparison counts it, though its clock pin is tied low and
       no clock reaches it. It is listed under ``except`` with that reason.
   * - ``frozen`` placement figures
     - ``cells_added`` 2,016 (ECO 2's 1,200 and the 816 spares), ``cells_moved`` 58, which is ECO 2's own
       count, so the stage moved none.
   * - ``structure`` constant_output, unread_input, undriven
     - 0 each. A spare's open output is no net, and its inputs are driven by the tie cell.
   * - ``crossings`` clocked/func
     - 0 registers whose clock pin can switch without a clock. A tied clock pin cannot switch.
   * - ``constrained`` clock, endpoints, registers
     - 0 each. The timer takes the spare flops as registers on a constant clock and times no path at them.
   * - ``clocks`` tree
     - The tree reaches 11,022 clock pins. The timer lists 11,046 registers, and the 24 that the tree does not
       reach are the spare flops.
   * - ``electrical`` capacitance
     - No pin over its limit. The worst that sign-off names is 11.4 fF at ``_053820_/Y``, so the tie nets, which
       never switch, are not judged there. The stage's own report gives their load.
   * - ``routing`` and ``placement``
     - No open, short or rule violation, check_placement clean. The tie wires are in these counts.
   * - ``equiv`` and ``rtl``
     - Equal. The spares drive nothing, so no compare point sees them.

A run of ``frozen`` alone on a copy of the configuration without the spare flops in ``except`` failed on
them, which shows that the entry is needed and names them as sign-off prints them::

   FAIL  frozen       6 of 7 items passed, 139 s
           fail clock_tree: 24 changes: spare_g01_sdfh_0 (added), spare_g03_sdfh_0 (added), spare_g05_sdfh_0 (added), spare_g07_sdfh_0 (added), spare_g09_sdfh_0 (added) and 19 more

The project's own target, scan shift and reset checks, run on B0's routed netlist, DEF and chains, passed.
The spare flops keep an unknown state after reset, since their clock never toggles, but they drive nothing::

   PASS slvt_share: 3161 SLVT of 64127 cells, 4.9% against 25%
   PASS utilization: 12577.9 um2 of cells and macros in a 334.37 x 66.42 um core, 56.6% against 60%
   PASS chain_spread: chains of 914 to 922 flops, 0.9% apart against 10%
   scan-sim: scan shift: checking 11000 listed flops
   scan-sim: SCAN PASS
   xcheck: 0 of 4 runs failed

Not Done
--------

* Hold was not restored in this build. A test build with a working copy of the hold restore started at
  3.892 ps, read 3.899 ps after the tie routes, and raised the worst endpoint to 5.39 ps in three rounds of
  repair (69, 36 and 24 endpoints short, each a fraction of a picosecond under its target). It then stopped
  with 19 endpoints short by about 0.1 ps each, because every reroute moves other wires again. That copy was
  not committed, and its result is not in this record's figures.
* The GDS was not checked against the deck (``drc`` and ``lvs``), and the antenna, power, IR drop and goal
  checks of sign-off were not run on B0.
* The stage's stop on a moved, resized or removed start cell has not been seen to fail.
