Runs
====

Each row is one run that decided something, with its record. Setup is the worst slack at the slow corner
and hold the worst at the fast corner. Where a run reached sign-off, the slack is sign-off's, from extracted
parasitics with 5% OCV. Overflow counts global-route edges above the capacity that the layer adjustments
leave; none of them was short of real tracks. DRC counts the detailed router's violations and markers of the
kit's deck that sign-off judges. Area is the standard-cell area without the register files, over the core
area.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um²)
   * - Crossbar depths 1, 2, 3 (First Synthesis and Crossbar Depth)
     - before d267982's depth was set
     - synthesis
     - +1, +1, +5 ps (layout estimate)
     - not recorded
     - not timed
     - not routed
     - not routed
     - 9,822, 10,155, 10,443 with macros
   * - Trial placement at depths 1 and 2 (First Synthesis and Crossbar Depth)
     - d267982
     - placement
     - +49.3, +46.3 ps (ideal clocks)
     - not recorded
     - -14.9, -13.9 ps (before hold repair)
     - not routed
     - not routed
     - not recorded
   * - First full pass (First Full Pass to GDS)
     - f1c76b2 without the joining-lane flush
     - GDS and whole sign-off, FAIL on mutants and record
     - +53.5 ps
     - 0
     - +5.2 ps
     - 1 edge
     - 0
     - 9,417 of 23,147
   * - Frozen outline (RTL Freeze and the Frozen Outline)
     - 12c57ed
     - GDS and whole sign-off, PASS; own reset check failed
     - +32.0 ps
     - 0
     - +5.8 ps
     - 33 edges
     - 0
     - 9,424 of 22,209
   * - Gated scan outputs (RTL Freeze and the Frozen Outline)
     - 390347c
     - GDS and whole sign-off, PASS; own checks pass
     - +50.2 ps
     - 0
     - +4.9 ps
     - 43 edges
     - 0
     - 9,416 of 22,209
   * - ECO 1 on revision A (ECO 1, Skip Rows on the Routed Revision A)
     - 59f6598
     - routed ECO and GDS; sign-off frozen, placement, routing, equiv, slack and electrical PASS
     - +48.5 ps
     - 0
     - +4.9 ps
     - 161 edges
     - 0
     - 9,491 of 22,209
   * - ECO 2 on ECO 1 (ECO 2, High-Water Flag on the Routed ECO 1)
     - 59f6598
     - routed ECO and GDS; sign-off frozen, placement, routing, equiv, slack and electrical PASS
     - +48.4 ps
     - 0
     - +4.9 ps
     - 135 edges
     - 0
     - 9,573 of 22,209
   * - ECO 1 with the dead-cell sweep, recorded (Release 1.0)
     - 7a561c3
     - whole sign-off with ``--record``, PASS
     - +48.4 ps
     - 0
     - +4.4 ps
     - 161 edges
     - 0
     - 9,490 of 22,209
   * - ECO 2 on that ECO 1, recorded (Release 1.0)
     - 7a561c3
     - whole sign-off with ``--record``, PASS
     - +48.4 ps
     - 0
     - +3.9 ps
     - 129 edges
     - 0
     - 9,572 of 22,209
   * - Release 1.0, all three revisions from a clean checkout (Release 1.0)
     - 269edd3
     - ``make signoff`` with ``--release``, PASS for all three; own checks pass
     - +50.2, +48.4, +48.4 ps
     - 0
     - +4.9, +4.4, +3.9 ps
     - 43, 161, 129 edges
     - 0
     - as above
   * - Receiver case for mutant 95 on ECO 1 (Mutant 95 and the State Word After a Lost Lock)
     - 0c3952d, and 2c5b718 for B1
     - bench of ECO 1, ECO 2 and B1 and mutants of ECO 1 and ECO 2, PASS; bench of a mutated copy FAIL as expected
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - Status read as the core reset takes hold (A Status Read as the Core Reset Takes Hold)
     - 443731a
     - bench of ECO 2 and B1, PASS; copies of revision A, ECO 2 and B1 with the reset moved answer status 0
       and data 0 in 6, 3 and 3 placements, a design fault
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - Spare cells on ECO 2, revision B0 (Revision B0, Spare Cells on the Routed ECO 2)
     - c87e949, spare stage of 7c1ef7c
     - GDS and equivalence (sign-off figures in the run record of release 1.1)
     - +38.1 ps (flow's)
     - 0
     - +5.9 ps (flow's), +5.518 ps (hold tables)
     - not counted, tie nets alone rerouted
     - 0
     - 9,621.9 of 22,209 (flow's)
   * - Metal-only B1 on B0 (ECO 3, Metal-Only Revision B1 on B0)
     - metal-only stage of 75b9519, on the B0 above
     - GDS and both proofs (sign-off figures in the run record of release 1.1)
     - +38.1 ps (flow's)
     - 0
     - +5.9 ps (flow's), +5.518 ps (hold tables)
     - not counted, 146 nets rerouted
     - 0
     - B0's cells, unchanged
   * - Metal-only B2 on B0, the snapshot fix (Revision B2, the Snapshot Fix in Metal Only on B0)
     - 507d5a4
     - GDS, both proofs and whole sign-off, 29 checks passed and the missing record row failed; with
       ``--record`` on the same DEF, SIGNOFF PASS
     - +48.2 ps
     - 0
     - +5.791 ps
     - not counted, 38 nets rerouted
     - 0
     - B0's cells, unchanged (9,658.2 of 22,209)
   * - ECO 1 and ECO 2 rebuilt with the hold restore (Hold Restore of the ECO Stages)
     - c87e949
     - GDS, equivalence and sign-off ``--only slack``, PASS
     - +48.4, +48.4 ps
     - 0
     - +5.500, +5.518 ps
     - not counted
     - 0
     - 9,456.9 and 9,539.5 of 22,209 (flow's)
   * - Timing views against sign-off (Timing Views Against Sign-off)
     - 1db1805
     - views of revision A, ECO 1 and ECO 2 and their read-back, 29 of 29 in both tools
     - revision A's, unchanged
     - 0
     - revision A's, unchanged
     - not routed again
     - not routed again
     - revision A's
   * - Records of ECO 1, B0 and B1 for release 1.1 (Release 1.1)
     - 0e676a1
     - whole sign-off with ``--record``, PASS for all three
     - +48.4, +48.2, +47.5 ps
     - 0
     - +5.5, +5.5, +5.5 ps
     - not counted
     - 0
     - 9,490.4, 9,658.2, 9,658.2 of 22,209
   * - Release run of release 1.1 from a clean checkout (Release 1.1)
     - 52671f9
     - GDS, views and whole sign-off of revision A, ECO 1, B0 and B1 with ``--release``, SIGNOFF PASS for all
       four; own checks pass except the snapshot reset case in each
     - +50.2, +48.4, +48.2, +47.5 ps
     - 0
     - +4.9, +5.5, +5.5, +5.5 ps
     - not counted
     - 0
     - 9,416.4, 9,490.4, 9,658.2, 9,658.2 of 22,209
   * - Revision A1, the snapshot fix on revision A (Revision A1, the Snapshot Fix on the Routed Revision A)
     - 6465dbf
     - GDS, routed proof and whole sign-off, every check passed but the missing record row
     - +50.2 ps
     - 0
     - +5.379 ps
     - not counted, 23 nets rerouted
     - 0
     - 9,416.4 of 22,209
   * - B1 with the incremental and the held route (Held Route of the Metal-Only Stage on B1)
     - c4d7326 and 0088087
     - GDS, sign-off ``--only frozen``, PASS for both; 729 and 209 nets rerouted
     - +38.1, +33.9 ps (flow's)
     - 0
     - +5.518, +5.518 ps (hold tables)
     - not counted
     - 0
     - B0's cells, unchanged
   * - Damaged inputs of the metal-only and spare stages (Damaged Inputs of the Metal-Only and Spare Stages)
     - 0088087
     - six metal-only routes and one spare stage, each stopped with its expected message
     - not timed
     - not timed
     - not timed
     - not counted
     - 6 in the routing case, by design
     - B0's and ECO 2's cells
   * - Timing views one corner a session (Timing Views One Corner a Session)
     - 96ce4a5
     - views of revision A, their read-back (29 of 29 in both tools) and sign-off ``--only parasitics``, PASS
     - revision A's, unchanged
     - 0
     - revision A's, unchanged
     - not routed again
     - not routed again
     - revision A's
   * - Checks of the snapshot fix on the sources of A1 and B2 (Checks of the Snapshot Fix in A1 and B2)
     - 5f2d7d3 to 9358633
     - snapshot proof, reset sweep, bench, mutants and coverage of A1 and B2, PASS; revision A and the damaged
       copies FAIL as expected
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - Records of A1 and B2 for release 1.2 (Release 1.2)
     - 10d937b and 60fb4ee
     - whole sign-off with ``--record``, PASS for both
     - +50.2, +48.2 ps
     - 0
     - +5.4, +5.8 ps
     - not counted, 23 and 38 nets rerouted
     - 0
     - 9,416.4, 9,658.2 of 22,209
   * - Release run of release 1.2 from a clean checkout (Release 1.2)
     - 60fb4ee
     - start databases checked, GDS, views and whole sign-off of A1 and B2 with ``--release``, SIGNOFF PASS
       for both; every own check passed
     - +50.2, +48.2 ps
     - 0
     - +5.4, +5.8 ps
     - not counted, 23 and 38 nets rerouted
     - 0
     - 9,416.4, 9,658.2 of 22,209
   * - Checks of the snapshot fix for release 1.3 (Checks of the Snapshot Fix for Release 1.3)
     - 90807c6 to 8abfb66
     - reset sweep with CORE_STATE reads and load watch on the sources of A1, B2 and C0, snapshot proof on C0's,
       synchronizer pairs, views' minimum periods and release 1.2's DEF hashes on the routed A1 and B2, all
       PASS. Revision A, every damaged copy and the proof without the clock rule FAIL as expected
     - not timed again
     - not timed again
     - not timed again
     - not routed again
     - not routed again
     - A1's and B2's, unchanged, and C0 not placed
   * - Power of B2 by unit, and of A1 and B2 at SS and FF (Power Analysis of B2 and the Recovery Plan)
     - 59be050 and 07df395
     - power split of the release run's TT reports, toggle monitor on B2's RTL, and sign-off ``--only power``
       at SS and FF, PASS for all four
     - release 1.2's, unchanged
     - 0
     - release 1.2's, unchanged
     - not routed again
     - not routed again
     - 9,416.4, 9,658.2 of 22,209
   * - C0 baseline, the merged sources without a measure (Revision C0, the C Stepping for Power)
     - 2d881b8 sources, cd61c86 flow
     - routed with spares, sign-off ``--only power`` at 120.762 mW, 0.627 mW above B2
     - +48.3 ps (flow)
     - not recorded
     - +4.4 ps (flow)
     - not recorded
     - not run
     - not recorded
   * - C0 with measure 1, register file clock gates (Revision C0, the C Stepping for Power)
     - 24759f2 sources, 032a501 flow
     - routed with spares, sign-off ``--only power,ir,slack,clocks,electrical``, all PASS, 90.054 mW
     - +41.1 ps
     - 0
     - +5.0 ps
     - 11 edges
     - not run
     - not recorded
   * - C0 with measures 1 and 2, the record of C0 (Revision C0, the C Stepping for Power)
     - 015c4a8
     - whole sign-off with ``--record``, SIGNOFF PASS, 87.823 mW
     - +43.9 ps
     - 0
     - +5.1 ps
     - 4 edges
     - 0
     - 9,772.5 of 22,209
   * - Release run of release 1.3 from a clean checkout (Release 1.3)
     - df746fc
     - databases of releases 1.1 and 1.2 checked, C0's GDS, views and whole sign-off with ``--release``,
       SIGNOFF PASS; every own check passed
     - +43.9 ps
     - 0
     - +5.1 ps
     - 4 edges
     - 0
     - 9,772.5 of 22,209
   * - ECO 5 on the routed A1 by the cone copy (Revisions A2, B3 and C1, the Receiver and Aligner Repair)
     - a4c14fc
     - detailed route stopped after 33 iterations, 3,427 cells copied
     - +29.3 ps (flow, global route)
     - 0
     - +6.2 ps (flow)
     - 1,110 tracks on 952 edges
     - 667 to 887
     - 9,639.4 of 22,209
   * - ECO 5 on the routed A1 and C0 at the whole cut (Revisions A2, B3 and C1, the Receiver and Aligner Repair)
     - e25d4f8
     - patch of 1,270 (A1) and 1,116 (C0) cells, its proof stopped after 15 minutes without an answer
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - A2 laid out afresh, whole sign-off with ``--release`` (Revisions A2, B3 and C1, the Receiver and Aligner
       Repair)
     - e6e081d
     - SIGNOFF FAIL on the record alone, which had no row for A2 yet; every other check passed
     - +31.2 ps
     - 0
     - +5.0 ps
     - 5 edges
     - 0
     - 9,378.3 of 22,209
   * - C1 laid out afresh, whole sign-off with ``--record`` (Revisions A2, B3 and C1, the Receiver and Aligner
       Repair)
     - 98bdbb6
     - SIGNOFF PASS, 87.392 mW
     - +29.9 ps
     - 0
     - +5.6 ps
     - 2 edges
     - 0
     - 9,726.6 of 22,209
   * - B3 laid out afresh, whole sign-off with ``--record`` (Revisions A2, B3 and C1, the Receiver and Aligner
       Repair)
     - 98bdbb6
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     - +47.4 ps
     - 0
     - +5.84 ps
     - 0
     - 0
     - 9,552.8 of 22,209
   * - A2, whole sign-off with ``--record`` (Revisions A2, B3 and C1, the Receiver and Aligner Repair)
     - 98bdbb6
     - SIGNOFF PASS, 29 checks passed
     - +31.2 ps
     - 0
     - +5.0 ps
     - 5 edges
     - 0
     - 9,378.3 of 22,209
   * - A3 laid out afresh, whole sign-off with ``--record`` (Revisions A3, B4 and C2, the State Position
       Repair)
     - f798869
     - SIGNOFF PASS, 29 checks passed, 121.066 mW
     - +50.1 ps
     - 0
     - +3.8 ps
     - 3 edges
     - 0
     - 9,501.4 of 22,209
   * - B4 laid out afresh, whole sign-off with ``--record``, after a first run killed for memory (Revisions A3,
       B4 and C2, the State Position Repair)
     - f3c72ed
     - SIGNOFF PASS, 29 checks passed, 120.578 mW
     - +46.6 ps
     - 0
     - +5.5 ps
     - 1 edge
     - 0
     - 9,536.1 of 22,209
   * - C2 laid out afresh, whole sign-off with ``--record`` (Revisions A3, B4 and C2, the State Position
       Repair)
     - 27bf27f
     - SIGNOFF PASS, 29 checks passed, 88.264 mW
     - +32.5 ps
     - 0
     - +5.5 ps
     - 21 edges
     - 0
     - 9,870.1 of 22,209
   * - Release run of release 1.5 from a clean checkout (Release 1.5)
     - 8589ac6
     - databases of releases 1.1 to 1.4 checked, A3, B4 and C2 with ``--release`` each SIGNOFF PASS; A3's and
       B4's own checks passed, C2 failed the synchronizer check (1 of 15)
     - +50.1, +46.6, +32.5 ps
     - 0
     - +3.8, +5.5, +5.5 ps
     - 3, 1, 21 edges
     - 0
     - 9,501.4, 9,536.1 and 9,870.1 of 22,209
   * - B4 laid out again with its synchronizer pairs together, whole sign-off with ``--record`` (Revisions B4
       and C2 Laid Out Again, Synchronizer Pairs Together)
     - 414cf0e
     - SIGNOFF PASS, 29 checks passed, 121.014 mW; 11 of 11 synchronizer pairs pass
     - +32.4 ps
     - 0
     - +5.3 ps
     - 2 edges
     - 0
     - 9,639.6 of 22,209
   * - C2 laid out again with its synchronizer pairs together, whole sign-off with ``--record`` (Revisions B4
       and C2 Laid Out Again, Synchronizer Pairs Together)
     - 414cf0e
     - SIGNOFF PASS, 29 checks passed, 87.747 mW; 11 of 11 synchronizer pairs pass
     - +40.0 ps
     - 0
     - +5.2 ps
     - 2 edges
     - 0
     - 9,781.2 of 22,209
   * - Release run of release 1.6 from a clean checkout (Release 1.6)
     - bdf84bc
     - databases of releases 1.1 to 1.5 checked, A3, B4 and C2 with ``--release`` each SIGNOFF PASS, every own
       check passed (9, 10 and 15)
     - +50.1, +32.4, +40.0 ps
     - 0
     - +3.8, +5.3, +5.2 ps
     - 3, 2, 2 edges
     - 0
     - 9,501.4, 9,639.6 and 9,781.2 of 22,209

``signoff.csv`` holds the figures of the whole runs that recorded each revision with ``--record``. A run with the
release bars compares its figures with them and cannot write them.
