Timing Views One Corner a Session
=================================

A block's timing view written while more than one corner is loaded can carry another corner's figures, and
a fast view with the slow clock-to-output hides hold misses at the top. The hand-off views are already
written that way round: ``make views-REV`` runs one layout-tool session for each corner, and that session
reads the Liberty of its own corner alone before it writes the view, the flat port times and (at typical)
the abstract. The report sessions do the same for each mode and corner. This run checked that the views of
revision A keep to it, on the start database of release 1.2 (routed DEF ``dcbd9b1b...``, built again bit for
bit), and found nothing to change in the flow. The views of A1 and B2 are written by the same rules.

Checks
------

``make views-A THREADS=4`` took 2 minutes. The fast corner's session read the 16 fast Liberty files of the
three Vt flavours and the register file's one view, and nothing else. The fast view's clock-to-output was
then compared with a second, independent session in OpenROAD's timer, which read the fast Liberty alone, the
same routed DEF and SPEF and the view's constraints without the port drivers, at 10 fF and without derates.

.. list-table:: Revision A, flat clock-to-output of the 873 slot and ring outputs (ps)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Latest slot output in the one-corner timer session
     - 617.2
     - 330.9
   * - Earliest slot output in the one-corner timer session
     - 391.8
     - 223.4
   * - Largest difference to the view session's flat times
     - 0.28
     - 0.15
   * - Largest difference of a view arc to the flat times (``make check-views-A``)
     - 0.80
     - 0.46

``make check-views-A`` passed 29 of 29 in both tools. Its corner order finding read::

   check_views: ok    clock to slot_*: slow 591.4, typical 418.8, fast 319.0 ps
   check_views: ok    clock to ring_tx_*: slow 384.1, typical 271.7, fast 208.2 ps

The three SPEF files of the views are links to one extraction, because the kit has one set of RC rules. To
check that per corner, sign-off's extraction was run on the same DEF (``signoff run signoff/scheat_ilx.toml
--only parasitics``, 5 minutes, PASS 3 of 3). Its SS, TT and FF files were identical to one another and to the
views' file, byte for byte below the date line.

The views of A1 were then built and checked the same way, from the layout of A1's stage at commit 6465dbf
(routed DEF ``d7b1b707...``). ``make check-views-a1`` passed 29 of 29 in both tools, with every fast view arc
within 0.46 ps of the flat times and the corner order slow 591.4, typical 418.8 and fast 319.0 ps to the slot
outputs. The one-corner timer session on A1's fast corner agreed with the view session's flat times within
0.15 ps, and sign-off's SS, TT and FF parasitics of A1 (``signoff run signoff/scheat_ilx_a1.toml --only
parasitics``, PASS 3 of 3) equalled the views' one extraction below the date line.

What Several Corners Do
-----------------------

For comparison, a session outside the flow loaded all three corners and wrote the fast view with the fast
corner named. Its arcs equalled those of the one-corner view, but its minimum period was the slow corner's:
894.6 ps for ``core_clk`` against 501.5 ps, and 1,897.3 ps for ``ring_clk`` against 984.0 ps. The layout tool
refused to write a view in that session without a corner named. The read-back does not compare minimum
periods, so the one-corner sessions are what keeps them right.

The corner order finding had never been seen to fail. ``make check-views-fast-slow`` now runs the read-back on
``tests/cases/views_fast_slow``, a small block whose fast view and flat times carry the slow delays, as a
session with several corners would write them. Both tools failed on the two corner order findings and nothing
else, and the target passed::

   check_views: FAIL  clock to slot_*: slow 300.0, typical 210.0, fast 300.0 ps
   check_views: FAIL  clock to ring_tx_*: slow 250.0, typical 180.0, fast 250.0 ps
   check_views: 27 passed, 2 failed

Pointed at ``tests/cases/views_arc_shifted`` instead, whose one fault is an arc, the target failed.

Not Checked
-----------

The views of B2 were not built in this run, because its layout did not exist yet. Those of A1 came from a
layout that the release run builds again. Both are built and read back by ``make signoff``. The released views of ECO 1, B0 and B1 were not built again, since their
rules are the ones checked here. The setup and hold arcs of the inputs were not compared with flat timing.
