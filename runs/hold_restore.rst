Hold Restore of the ECO Stages
==============================

In release 1.0 the ECO stage repaired hold only on the logic that it changed. The incremental route then
moved the wires of nets that no change touched, and ECO 1 and ECO 2 spent 0.5 ps and 1.0 ps of revision A's
+4.9 ps hold margin at FF on the shift path ``u_reconfig.decoded_source[2]`` to ``u_reconfig.source_table[61]/SI``.
ECO 1 and ECO 2 were built again with the hold restore of every routing stage (Scheat-ILX Specification,
section Hold Margin of the ECO Revisions), on 8 threads, from revision A's released layout (routed DEF
``dcbd9b1b...``, unchanged).

Cause
-----

The path's data net kept its wires. In ECO 1 the route moved 1,584 nets whose pins did not change, 16 of them
clock nets, among them the path's capture clock leaf ``clknet_leaf_65_core_clk`` and its gated clock. The
capture clock then arrived later and the hold slack fell. The incremental global route reroutes neighbours
around the congestion it meets, and the detailed router moves loaded wires to make room. Neither keeps a net
that is marked as not to be touched.

.. list-table:: Trials on ECO 1, untouched nets moved and the spent path after the route
   :header-rows: 1

   * - Trial
     - Untouched nets moved
     - Spent path
   * - ECO stage of release 1.0
     - 1,584
     - 4.435 ps
   * - incremental global route allowed to end congested
     - 1,584, the same routes
     - 4.435 ps
   * - every untouched net marked not to be touched in both routes
     - 1,584
     - 4.435 ps
   * - no congestion iterations in the incremental global routes
     - 1,291
     - 4.728 ps

The last trial also changed the repair of ECO 1's own logic (326 cells resized against 354) and was not kept.
Since the wires of untouched nets cannot be held in place by the router's own settings, the stage times every
endpoint and restores those that fell.

Correlation
-----------

The restore is only as good as the figure that it repairs to. The layout tool's extraction and timer, compared
with sign-off's per-endpoint figures of release 1.0's run of revision A, differed by -2.1 to +2.3 ps over the
2,000 worst hold endpoints at FF, and by +0.78 ps on the worst. The layout tool's timer with sign-off's SPEF
came within 0.1 ps on register paths, so the extraction was the cause: it keeps 554,862 coupling capacitances,
where sign-off's has 916,403. The hold tables are therefore timed as sign-off times the layout, in OpenROAD
sessions of one mode and corner each, on an OpenROAD extraction with the kit's rules and via resistances. On
revision A every one of the 24,712 endpoints of each mode and corner then lies within 0.0006 ps of sign-off,
and the same holds on the rebuilt ECO 1 and ECO 2. The correlation margin is 0.1 ps.

Repaired Paths
--------------

Each stage took its start table on the start layout before any edit, and its routed table after the last
detailed route. These endpoints were below their targets and were each given a ``BUFx2`` next to the
endpoint (slack in ps, from the stage's report)::

   Endpoint                                                   Start   Routed  Repaired   Setup  Cell
   ECO 1
   u_reconfig.source_table[61]$_SDFFE_PP0P_/SI                6.851    4.435    17.822  792.6  hold_eco1_1
   g_lane[2].u_deskew_buffer.entry_flags[44][2]$_DFFE_PP_/SI  4.866    4.838    16.649  784.0  hold_eco1_3
   g_lane[9].u_deskew_buffer.entry_flags[27][0]$_DFFE_PP_/SI  5.380    5.375    16.258  786.1  hold_eco1_5
   g_lane[4].u_deskew_buffer.entry_flags[21][2]$_DFFE_PP_/SI  6.080    5.928    18.283  779.3  hold_eco1_7
   ECO 2
   u_reconfig.source_table[62]$_SDFFE_PP0P_/SI                6.928    5.546    17.621  775.7  hold_eco2_1

The second ECO 1 endpoint is revision A's own worst (+4.866 ps), which the goal of 4.9 ps lifts although the
change did not touch it. The restore's own reroute moved no untouched net (8 changed nets in ECO 1).

Before and After
----------------

.. list-table:: Sign-off figures, ``--only slack`` runs of the rebuilt layouts
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.0
     - ECO 1, rebuilt
     - ECO 2, release 1.0
     - ECO 2, rebuilt
   * - Hold WNS at FF
     - +4.4 ps
     - +5.500 ps
     - +3.9 ps
     - +5.518 ps
   * - Hold WNS at SS
     - not recorded
     - +16.67 ps
     - not recorded
     - +17.37 ps
   * - Setup WNS at SS
     - +48.4 ps
     - +48.42 ps
     - +48.4 ps
     - +48.37 ps
   * - Cells moved
     - 27
     - 27
     - 58
     - 77

The worst hold endpoint of both rebuilt revisions is now ``u_snapshot.snap_data[206]/SI`` (func, FF). The
ECO stage takes about 12 minutes where it took 2, because each hold table takes about 3.5 minutes in four
OpenROAD sessions.

Register File Places
--------------------

``tests/check_macros.py`` (``make macro-places``) compared the place, status and orientation of the twelve
register files in each rebuilt revision's routed DEF with those of the revision before. It ran on the layouts
of the release run of release 1.1 (commit 52671f9), ECO 1 ``f8cd37a3...`` against revision A and ECO 2
``99eb207e...`` against ECO 1, after that run ended. Every register file is unchanged in both. ECO 1 against
revision A::

   macro-places: 12 macros in build/pnr/final.def
   macro-places: 12 macros in build/eco1/pnr/final.def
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

ECO 2 against ECO 1::

   macro-places: 12 macros in build/eco1/pnr/final.def
   macro-places: 12 macros in build/eco2/pnr/final.def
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

Not Done
--------

The wires of untouched nets still move: 1,584 nets in ECO 1. Route options of the layout tool's own were not
tried. The spares-only variant of the restore was tried on a scratch copy of revision A with two
hand-placed spare buffers and was seen to fail when no free spare was left, but that input is not kept as a
test case.
