Revision B0, Spare Cells on the Routed ECO 2
============================================

Revision B0 was built with ``make b0`` on 8 threads, from commit c87e949. Its spare stage
(``flow/spares.tcl``) is that of commit 7c1ef7c and its hold restore (``flow/hold_restore.tcl``) that of
commit 0161ab5. The start is ECO 2 as rebuilt with the hold restore (run record Hold Restore of the ECO
Stages). The stage placed 60 groups of spare cells in free sites with every start cell locked, routed their 60
tie nets alone, timed hold on the start and after the route, and filled the rows again. It took 573.6 s. The
routed netlist was proved equal to ECO 2's RTL with the scan enable held low.

Pool
----

The stage found each lane's high-water compare from the cells of ECO 2 that read the lane's status count and
centred a compare group on it. These lines are from the stage's log::

   Lane 0 compare at (164.6, 40.3) um from 3 pins
   Lane 1 compare at (152.7, 42.8) um from 7 pins
   Lane 2 compare at (236.7, 37.9) um from 9 pins
   ...
   Lane 11 compare at (274.0, 39.5) um from 7 pins
   Created 60 groups, 816 cells with their ties
   Spares legalized, the farthest 2.92 um from its seed
   Reach of a full plain site 34.7 um (farthest at 335.2, 33.2 um), of each lane's compare group 2.6 um
   Spares 816 in 60 groups, 1.27% of 64145 placed cells; start cells moved 0, resized 0, removed 0; other cells added 0
   Heaviest tie net spare_g48_tie with 45 loads
    Total capacitance: 25.50-35.62

.. image:: b0.png
   :alt: Revision B0 with the 816 spare cells marked in red

The picture is drawn from this build's DEF by ``make b0-picture``. The plain sites form two rows, one in the
lane logic west of each macro and one in the crossbar band, and the twelve compare groups lie at x = 153 to
276 um in the band. The heaviest tie is lane 0's compare group, at 35.6 fF against the 46.1 fF that
``TIELOx1`` allows at SS.

Hold
----

The hold tables of the start and of the routed layout each time 24,885 endpoints. The worst endpoint did not
move, and no endpoint fell below its target, so the restore placed no buffer::

   Hold table start: 24885 endpoints, worst hold 5.518 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 48.370 ps
   Hold table routed: 24885 endpoints, worst hold 5.518 ps at u_snapshot.snap_data[206]$_SDFFE_PP0P_/SI (func FF), worst setup 48.248 ps
   Hold restore round 1: 0 endpoints short of their targets
   Hold restore: 0 endpoints repaired

This endpoint is the worst of the rebuilt ECO 2 as well, and the tie routes left its slack as it was.

Results
-------

.. list-table:: Flow figures of the start and of B0
   :header-rows: 1

   * - Figure
     - ECO 2, rebuilt
     - B0
   * - Setup WNS and TNS, flow's extraction
     - +38.2 ps, 0
     - +38.1 ps, 0
   * - Hold WNS, flow's extraction
     - +5.9 ps
     - +5.9 ps
   * - Hold WNS, hold tables (func, FF)
     - +5.518 ps
     - +5.518 ps
   * - Setup WNS, hold tables
     - +48.370 ps
     - +48.248 ps
   * - Cells and cell area, flow's count
     - 62,561, 9,539.5 um²
     - 63,317, 9,621.9 um²
   * - SLVT share
     - 5.1%
     - 5.0%
   * - Placed cells, spare stage's count
     -
     - 64,145
   * - Start cells moved, resized, removed
     -
     - 0, 0, 0
   * - Routing violations, antennas
     -
     - 0, 0

In the flow's report the worst setup path runs from ``g_lane[11].u_deskew_buffer.read_pointer[1]`` to
``g_lane[11].u_deskew_buffer.count[6]`` at +38.11 ps, and the worst hold path ends at
``u_snapshot.snap_data[206]`` at +5.92 ps. The placement, power grid and macro checks at the end of the stage
found no fault, and the GDS was merged from the final DEF.

Sign-off figures of this build, and those of the project's own target, scan shift and reset checks, are in the
run record of release 1.1. How sign-off judges a spare is given in the Scheat-ILX Specification, section
Spare Cells, Revision B0.

What Failed on the Way
----------------------

* A first build put all 23 cells of a plain site on one tie cell, whose net then reached 46.7 fF against the
  46.1 fF limit. Each plain site has been two groups since.
* A scratch B0 built on release 1.0's ECO 2 took a working copy of the hold restore from 3.892 ps to 5.39 ps
  in three rounds and then stopped with 19 endpoints short by about 0.1 ps each, because every reroute moved
  other wires again. The committed restore counts an endpoint as fallen only when it is more than 0.001 ps
  below its start. ECO 2 is now rebuilt with it, and on this build no endpoint fell below its target.
* On that scratch build, a run of sign-off's ``frozen`` check on a copy of the configuration without the
  spare flops in ``except`` failed on them, which shows that the entry is needed::

     FAIL  frozen       6 of 7 items passed, 139 s
             fail clock_tree: 24 changes: spare_g01_sdfh_0 (added), spare_g03_sdfh_0 (added), spare_g05_sdfh_0 (added), spare_g07_sdfh_0 (added), spare_g09_sdfh_0 (added) and 19 more

Register File Places
--------------------

``tests/check_macros.py`` (``make macro-places``) compared the place, status and orientation of the twelve
register files in B0's routed DEF (``26e61991...``, the layout of the release run of release 1.1 at commit
52671f9) with those of ECO 2, after that run ended. The release run's own check compares B0 with ECO 1, with
the same result. Every register file is unchanged::

   macro-places: 12 macros in build/eco2/pnr/final.def
   macro-places: 12 macros in build/b0/pnr/final.def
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

* The tie route stored no congestion markers of its own, and its congestion report holds the 111 markers of an
  earlier global route, so overflow was not counted.
* The stage's stop on a moved, resized or removed start cell was not seen to fail in this record's runs. Run
  record Damaged Inputs of the Metal-Only and Spare Stages shows it stopping on such a case.
* Sign-off, the DRC and LVS of the GDS and the project's own checks were not run for this record.
