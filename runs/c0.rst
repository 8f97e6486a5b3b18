Revision C0, the C Stepping for Power
=====================================

Revision C0 is B2's function built from ``rtl_c0/`` on new base layers, in revision A's die, pins and pin
order. You build it with ``make c0``, which synthesizes the sources with revision A's script, runs every layout
stage of revision A on 8 threads in ``build/c0/layout``, adds a spare pool planned as B0's in
``build/c0/pnr``, merges the GDS and proves the placed and routed netlists against the sources. C0 has its
own scripts for two stages only: ``flow/c0_clock_gates.tcl`` and ``flow/c0_clock_tree.tcl`` keep the register
files on their own clock gates, and ``flow/c0_spares.tcl`` finds each lane's high-water compare by proof
instead of by the cell names of ECO 2. Each is a copy of revision A's or B0's script with C0's changes,
because those scripts must stay as they are for the released databases to rebuild bit for bit.

This record covers three builds, each laid out on 8 threads. The baseline is the merged source tree without
any power measure (``rtl_c0`` of commit 2d881b8, B2's patched RTL), laid out by the flow of commit cd61c86.
Measure 1 gates each register file's read clock with its read enable and its write clock with its write enable
(sources of commit 24759f2, flow of commit 032a501). Measure 2 adds the lane receivers' input and receive
registers, which now load only with a valid word (sources of commit 207762d, flow of commit 57d7a79). The
build with both measures is C0 as it stands, and its whole sign-off run (``build/signoff-c0-full``) gave
SIGNOFF PASS at 87.823 mW.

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

Every unit of the source keeps its power within 0.01 mW, and the register files are unchanged. The excess lies
in what layout adds. C0 is placed, stitched and repaired afresh, while B2 keeps revision A's placement with
the ECO cones added, and C0 takes 1,347 more hold buffers (+0.278 mW). Counted by the cell that each chain of
them drives, the largest increases are at the snapshot register's data and scan pins (267) and at the lane
receivers' scan inputs (160). Its clock tree has five more buffers and takes 0.177 mW more. The merged logic,
counted with B2's copied ECO cells, takes 0.075 mW more. The baseline miss is listed under What Failed on the
Way. It does not change the judgement of measure 1, whose saving is 50 times larger and lies in the register
files alone.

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
unnamed gates of synthesis, where sign-off's table has 8.1 mW, while every named unit came within 1.7 mW. A
likely cause, not checked further, is that the timer's propagation adds up the input densities of the CRC and
descrambler XOR trees, while a net in a zero-delay simulation toggles at most once a cycle. The estimate is
therefore used for the register files and the clock tree, and a change in combinational power must be judged
by sign-off.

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
activity, so the register files' Liberty power falls from 70.5 to 39.8 mW. The register file has a typical
view only, so the saving is an estimate.

Measure 1 alone meets the 110.0 mW goal with 19.9 mW to spare, and every check of its run of power, IR drop,
slack, clocks and electrical checks passed (``build/signoff-c0-measure``, setup +41.1 ps at SS, hold +5.0 ps
at FF, IR drop 1.11%). Note that its whole saving is register file clock energy. Its clock, sequential and
combinational power together are 32.25 mW, against B2's 31.62 mW, so the logic itself was not made cheaper.

Measure 2
---------

Measure 2 holds the lane receivers' input and receive registers still in cycles without a valid word, which
is a quarter of the cycles in the workload. Synthesis gives these registers 110 more inferred clock gates.

.. list-table:: Saving of measure 2, mW at TT
   :header-rows: 1

   * - Stage
     - Measure 1
     - Measures 1 and 2
     - Saving
   * - Placed, estimate
     - 115.017
     - 98.248
     - 16.769
   * - Clock tree, estimate
     - 121.305
     - 107.221
     - 14.084
   * - Routed, estimate
     - 123.247
     - 108.083
     - 15.164
   * - Sign-off
     - 90.054
     - 87.823
     - 2.231

The estimate's saving is wrong by a factor of six, and the correlation shows where. At the clock tree the
estimate gives clock +1.345, sequential -1.499 and combinational -13.933 mW, and sign-off gives +1.063, -1.251
and -2.047 mW. The clock and sequential groups follow sign-off, while the overestimated combinational group
falls with the activity of the receivers' registers. Measure 2 was therefore judged by sign-off, as the
correlation section asks for combinational power.

Sign-off's per-instance tables show where the 2.231 mW come from::

   unit                          cells M1     mW M1  cells M2     mW M2    diff
   g_lane[].u_lane_rx               3576     6.723     3576     5.803  -0.920
   synthesis logic and remapped    34194     8.555    33068     7.030  -1.525
   clock tree                       1111     7.360     1308     8.127  +0.766
   g_lane[].u_deskew_buffer         4343    42.331     4343    41.995  -0.336
   hold buffers                     9879     2.513    10106     2.190  -0.323
   inferred clock gates             1009     0.646     1119     0.940  +0.294

The clock tree builder gives each gated net a root buffer of its own, so the 110 gates brought 197 tree
buffers and cost 1.06 mW of the 3.3 mW that the held registers save.

.. list-table:: Sign-off power by group, mW at TT over the whole workload
   :header-rows: 1

   * - Group
     - B2 (release 1.2)
     - C0 baseline
     - Measure 1
     - Measures 1 and 2
     - C0 against B2
   * - Clock
     - 8.212
     - 8.374
     - 8.165
     - 9.228
     - +1.016
   * - Sequential
     - 10.746
     - 10.768
     - 10.661
     - 9.410
     - -1.336
   * - Combinational
     - 12.660
     - 13.101
     - 13.428
     - 11.381
     - -1.279
   * - Macro, with 18.0 mW of register files
     - 88.516
     - 88.518
     - 57.800
     - 57.804
     - -30.712
   * - Total (``power_mw``)
     - 120.135
     - 120.762
     - 90.054
     - 87.823
     - -32.312

C0 takes 87.823 mW against the goal of 110.0 mW. Its clock, sequential and combinational power together are
30.02 mW, 1.60 mW below B2's. The register file figures rest on a typical-only Liberty view and are estimates.

Layout of C0
------------

C0 is ``make c0`` at commit 57d7a79. The placed and routed netlists were proved equal to the sources. The
figures below are sign-off's where the source says so, from ``build/signoff-c0-full`` for C0 and
``build/signoff-c0-measure`` for measure 1.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Measure 1
     - C0 (measures 1 and 2)
     - Source
   * - Setup WNS, SS
     - +41.1 ps
     - +43.9 ps
     - sign-off
   * - Hold WNS, FF and SS, func and shift
     - +5.0 ps
     - +5.1 ps
     - sign-off
   * - Setup WNS after the spare stage
     - +33.9 ps
     - +26.4 ps
     - flow's extraction
   * - Static IR drop
     - 1.11% (7.8 mV)
     - 1.11% (7.8 mV)
     - sign-off
   * - Clock skew, port skew
     - 35.0, 14.2 ps
     - 37.7, 21.1 ps
     - sign-off
   * - Placed cells with spares, without spares
     - 66,052, 65,236
     - 65,867, 65,051
     - spare stage
   * - Clock gates, 24 of them on the register files
     - 1,090
     - 1,200
     - clock gate stage
   * - SLVT share
     - 6.4% (4,255 cells)
     - 4.5% (2,958 of 65,867 cells)
     - ``make targets``
   * - Utilization
     - 57.0%
     - 57.2%
     - ``make targets``
   * - Scan chains
     - 12 of 916 to 917 flops
     - 12 of 916 to 917 flops
     - ``make targets``
   * - Global route
     - 25.7% of the resources, 11 overflowing edges
     - 26.0% of the resources, 4 overflowing edges
     - route stage (revision A: 47 edges)
   * - Detailed route, DRC
     - 0 violations
     - 0 router violations, 0 DRC violations
     - sign-off

The die, core, pins and pin order are revision A's (sign-off's ``frozen`` check), the die is 23,959 um2, and
the port budgets passed in the ``sdc`` and ``clocks`` checks. The early check (``make c0-early``) passed on the
placed DEF of measure 1 and on C0's (``build/signoff-c0-early``). The register files stand where revision A has
them, because the floorplan stage places them by lane as before.

The worst setup paths at SS now run from the receivers' held registers into the CRC check, for example
``g_lane[8].u_lane_rx.recv_sync`` to ``crc_fail_q`` at +43.9 ps and ``g_lane[0].u_lane_rx.recv_state`` to
``crc_fail_q`` at +50.5 ps. Their launch clock passes the new gates. In measure 1 the worst path was revision
A's, ``g_lane[11].u_deskew_buffer.read_pointer[1]`` to ``count[6]``. The worst hold endpoints at FF are the
entry flags of lane 8 (``entry_flags[2][2]`` at +5.1 ps) and the snapshot register, at the repair margin.

The register file gates stand 0.5 um outside the macro halo, and each clock pin is driven through one root
buffer by its own gate. ``make c0`` now traces all 24 pins on the routed layout (``c0-clock-check``), and the
trace was seen to fail on revision A's layout, whose pins hang on ``core_clk`` (``c0-clock-check-damaged``).
In C0 the register file clocks arrive at 174.2 to 182.4 ps at FF, against a mean of 175.2 ps for the core
flops. The register file inputs have 11.9 ps (``wdata_in``), 12.0 ps (``waddr_in``), 16.6 ps (``raddr_in``),
22.2 ps (``wen_in``) and 32.8 ps (``ren_in``) of hold at FF in the flow, and the gates' enables 178.8 ps of
setup at SS.

.. image:: c0.png
   :alt: Revision C0 with the 816 spare cells marked in red

The picture is drawn from C0's DEF by ``make c0-picture``. The plain-site groups form a row in the lane logic
west of each macro and a row in the crossbar band. The twelve compare groups lie at x = 137 to 276 um in the
band, on the drivers of the compare nets.

Sign-off
--------

The whole run, ``signoff run signoff/scheat_ilx_c0.toml --record --out build/signoff-c0-full`` under the heavy
lock, ended with::

   SIGNOFF PASS scheat_ilx_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--out`` works on a whole run. The run wrote C0's 17 figures to ``runs/signoff.csv``. Mutants caught 96.7% (95%
in control logic), coverage reached 98.9% of lines and 97.9% of branches, and gatesim passed all 24 items.

Spare Pool
----------

The spare stage places 816 cells in 60 groups, as in B0. Each lane's compare group is centred on the driver of
the net that carries that lane's compare with 48 alone, which the threshold change's generator finds by proof
in the routed netlist. A search by the readers of ``st_count`` would also find the ``ready`` and ``backlog``
compares of the aligners. The stage log of C0 gives::

   Reach of a full plain site 34.8 um (farthest at 335.2, 33.2 um), of each lane's compare group 2.6 um
   Hold restore: 1 endpoints repaired
   Spares 816 in 60 groups, 1.24% of 65867 placed cells; start cells moved 0, resized 0, removed 0; other cells added 1
   Heaviest tie net spare_g48_tie with 45 loads

``make c0-eco3-assign`` assigned the threshold change for every threshold from 1 to 63 on C0's free spares,
and all of them were met with a widest reach of 2.7 um (35.2 um on B2). On measure 1's layout the same sweep
had a widest reach of 16.4 um, at threshold 42. The table is ``build/c0-eco3/assign/assignment_sweep.txt``.

What Failed on the Way
----------------------

* The baseline missed the 0.3 mW window by 0.33 mW. The cause is the fresh layout (hold buffers and clock tree),
  as the Baseline section shows, and it was not repaired, because the measures were judged against the
  baseline's own figures and not against B2's.
* The flow's estimate of measure 2 gave a saving of 14.1 mW at the clock tree, where sign-off found 2.2 mW,
  because the estimate's combinational group follows the propagated activity (Flow Power Estimate).
* ``make c0-eco3-assign`` and ``make c0-power-estimate`` were started together once the C0 tree scripts existed,
  and both began to rebuild C0's clock tree stage in the same folder. Both were stopped. The stage was rebuilt
  with the same figures, but the baseline's clock tree and route logs were lost.
* A trial build of measure 1 in another folder shared the stamps of ``build/c0``, so the next make in
  ``build/c0`` rebuilt it with the new sources. The baseline's power run had already read its files. Stamps are
  now named after the build folder (commit 825c025).
* Synthesis reported the clock missed by 13 to 14 ps by its own estimate (FLOW-040). Layout met it.

Not Checked
-----------

* The C0 tree scripts were not run on a damaged input. The spare stage's stop on changed start cells was seen
  on ``flow/c0_spares.tcl`` after this run, at commit 81066de (``make c0-spares-damaged``: "the stage changed
  1 placed, 1 sized and 1 removed start cells"). The estimate's stop on an empty activity file (``make
  c0-power-estimate-damaged``) and the clock trace's failure on revision A were seen.
* The own checks of B2 (scan shift, four-state reset, flag and snapshot proofs, the reset sweep, the check for a
  cell between synchronizer flops) were not run on C0 for this record. ``make targets`` and
  ``make check-views-c0`` (29 passed, 0 failed) were.
* The tree builder's root buffer on each gated net (a ``BUFx16f`` that drives one register file pin, or a
  handful of flops) was not questioned. It is where the clock power of measure 2 went, and the next measure on
  the clock tree's structure should start there.
