Timing Views Against Sign-off
=============================

Release 1.0's views timed the slot outputs of revision A 39 ps tighter for setup at SS and 12 ps tighter for
hold at FF than sign-off did. This run found the causes on the released layout (routed DEF ``dcbd9b1b...``,
the same file that sign-off read) and fixed those that lay in the flow. Each figure below comes from a session
on that DEF, in the layout tool or in OpenROAD's timer, with sign-off's SPEF or the views' own, reporting
``slot_data[115]`` (from ``u_crossbar.g_slot[1].slot_data_q[51]``) at SS and ``slot_valid[1]`` at FF with
``-format full_clock_expanded`` and the slew, cap, fanout and input pin fields. Sign-off's figures are those of
release 1.0's sign-off run (run record Release 1.0).

Causes
------

Four differences were found. Two of them offset each other on the worst slot path, which is why the first
comparison could not settle the cause.

* The reference register of the port delays. The views' sessions read the constraints before the parasitics,
  so the mean-arrival procedure of the sign-off installation chose the reference register on an unextracted clock tree. Its latency was 288.1 ps
  at SS and 165.8 ps at FF, against a mean of 293.7 and 174.6 ps on the extracted tree.
* The extraction. The layout tool's own extraction differed from sign-off's, which OpenROAD makes with the
  kit's via resistances. With the same timer and constraints, port times moved by -23.1 to +26.2 ps between
  the two SPEF files (``slot_data[49]``, 612.7 against 638.9 ps late, with 13.3 against 15.4 fF on one net).
  Given the same SPEF, the two timers agreed within 0.3 ps on every slot and ring output.
* The derates. The views carry nominal delays, 21 to 30 ps below the derated late time of each slot output at
  SS. A top that applies its 5% cell derate to the block restores them to within 0.9 ps.
* The reference register's side. Sign-off's timer takes the reference register's arrival on the data path's
  own side with no reconvergence credit, and the layout tool takes it as a capture clock with credit:

::

   sign-off       1258.96 ^ g_lane[4].u_lane_rx.in_word_q[0]$_DFF_P_/CLK     late, 317.8 ps of latency
                     0.00   clock reconvergence pessimism
                   147.19   slack (MET)
   layout tool    1209.71 ^ g_lane[8].u_deskew_buffer.entry_flags[27][0]$_DFFE_PP_/CLK   early, 268.5 ps
                     9.09   clock reconvergence pessimism
                   107.07   slack (MET)

The data arrival was 661.77 ps in sign-off and 661.74 ps in the layout tool. The gap of 40.1 ps is the
reference register's spread from early to late arrival (24.1 plus 25.2 ps) less the credit of 9.1 ps. At FF
the hold gap on ``slot_valid[1]`` is 12.8 plus 13.9 ps less 4.8 ps, 21.9 ps. This lies in the output delays,
which no timing view carries, and cannot be removed in the flow.

Fix
---

The views' parasitics are now extracted by OpenROAD with the platform's via resistances, and the SPEF body is
byte for byte sign-off's. The view and report sessions read it before and after the constraints, as sign-off
does, so both timers pick a reference register at the mean. Each corner's session also writes the flat
clock-to-output times of the slot and ring outputs, and the read-back compares every view arc with them within
2 ps, nominal and under a 5% derate.

.. list-table:: Revision A, before and after (ps)
   :header-rows: 1

   * - Figure
     - Sign-off
     - Views before
     - Views after
   * - Slot outputs, setup at SS
     - 147.2
     - 108.1
     - 107.1
   * - Slot outputs, hold at FF
     - 46.8
     - 34.7
     - 24.8
   * - Lane inputs, setup at SS and hold at FF
     - 313.0, 11.8
     - 315.6, 6.8
     - 312.0, 13.0
   * - Ring outputs, setup at SS and hold at FF
     - 3,594.8, 51.6
     - 3,572.4, 41.5
     - 3,574.8, 42.2
   * - Reference latency of ``core_clk``, SS and FF
     - 293.7, 174.6
     - 288.1, 165.8
     - 293.7, 174.6
   * - Largest port time against sign-off's flat timing, SS
     -
     - 26.2
     - 0.27
   * - Largest view arc against the flat time
     -
     - 30.1
     - 0.84

The output slack moved away from sign-off because the reference register now sits at the mean, and what is
left is the timers' own difference above. ``make views-A THREADS=4 -j3`` took 1 minute 28 seconds, 37 seconds of
it in the extraction. ``make check-views-A`` passed 29 of 29 in both tools::

   check_views: ok    nominal arcs of the slow view within 2.0 ps of the flat timing at 10 fF: 873 outputs, largest difference 0.80 ps at slot_data[751] late
   check_views: ok    derated arcs of the slow view within 2.0 ps of the flat timing at 10 fF: 873 outputs, largest difference 0.84 ps at slot_data[751] late
   check_views: 29 passed, 0 failed

``make check-views-shifted`` runs the check on ``tests/cases/views_arc_shifted``, a small block whose flat
time of ``slot_valid[1]`` lies 3 ps after its slow view. It failed in both tools, on that arc alone, and the
target failed with it::

   check_views: FAIL  nominal arcs of the slow view within 2.0 ps of the flat timing at 10 fF: 3 outputs, largest difference 3.00 ps at slot_valid[1] late
   check_views:       slot_valid[1] late: view 300.00, flat 303.00 ps
   check_views: 28 passed, 1 failed

A copy with the 3 ps taken out passed 29 of 29 in both tools.

The views of ECO 1 and ECO 2 were then built the same way (``make views-eco1 views-eco2 THREADS=4 -j3``), and
``make check-views-eco1 check-views-eco2`` passed 29 of 29 in both tools, with at most 0.84 ps between a view
arc and its flat time.

Not Checked
-----------

The setup and hold arcs of the inputs were not compared with flat timing, and their checks stay nominal under a
top's cell derate. Sign-off's own timing was not run again; its figures are those of release 1.0. The views of
B0 and B1 were not built, because their layouts do not exist yet.
