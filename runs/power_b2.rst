Power Analysis of B2 and the Recovery Plan
==========================================

B2 takes 120.135 mW in the workload at TT in the release run of release 1.2 (commit 60fb4ee), and the C
stepping must bring it to 110.0 mW. This record splits that figure and sets out where the 10.1 mW can come
from. It reads B2's sign-off report of that run (``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl``) with ``make power-split`` at commit 07df395, with ``POWER_REPORT`` naming that
run's folder, on B2's routed netlist from the routed DEF ``93b6565b...``, the one that the report judged.
B2's patched sources, rebuilt by ``make build/b2/src/design.json``, have the hashes that the report records. ``make power-toggles`` ran the locked bench's
workload (``+test=workload``) on B2's patched RTL under a toggle monitor, and ``make power-corners`` ran
sign-off's power check of A1 and B2 at SS and FF. Every register file figure below rests on the register
file's typical-only Liberty view and is an estimate.

Split by Sign-off Group
-----------------------

The instance table adds up to 102.135 mW, and sign-off adds ``[power] macro_mw`` of 1.5 mW to each of the 12
register files, which gives 120.135 mW. The macro group holds both parts::

   power split: table 102.135 mW plus 12 macros at 1.5 mW gives power_mw 120.135

.. list-table:: B2 in the workload at TT, release run of release 1.2
   :header-rows: 1

   * - Group
     - mW
     - Group
     - mW
   * - Internal
     - 86.923
     - Clock network
     - 8.212
   * - Switching
     - 13.585
     - Sequential
     - 10.746
   * - Leakage
     - 1.627
     - Combinational
     - 12.660
   * -
     -
     - Macro (70.516 from Liberty, 18.000 added)
     - 88.516
   * - Total of the table
     - 102.135
     - power_mw
     - 120.135

Split by Unit
-------------

Named cells go to the unit of their hierarchy. Every clock gate cell counts as a clock gate, every clock
buffer as the clock tree, and the hold, rebuffer and slew buffers of the flow as hold and repair buffers.
Unnamed logic cells, port buffers, the ECO cells and the remap cells go to the unit of the nearest registers
that they drive, searched forward through logic only. The logic in front of a register file's data and
address pins counts as deskew control, and that in front of an inferred gate's enable goes to the unit of the
flops behind that gate. Of the cells attributed this way, 546 drive registers of more than one unit at the
same depth and were given to the unit with the most of them.

.. list-table:: B2 by unit, from the instance table
   :header-rows: 1

   * - Unit
     - Cells
     - Internal, mW
     - Switching, mW
     - Leakage, mW
     - Total, mW
     - Share
   * - Lane receivers
     - 19,830
     - 9.073
     - 4.593
     - 0.022
     - 13.689
     - 13.4%
   * - Deskew control
     - 8,641
     - 2.349
     - 0.998
     - 0.014
     - 3.362
     - 3.3%
   * - Register files (estimate)
     - 779
     - 68.656
     - 0.313
     - 1.547
     - 70.516
     - 69.0%
   * - Aligners
     - 1,592
     - 0.180
     - 0.043
     - 0.004
     - 0.228
     - 0.2%
   * - Reconfiguration
     - 3,367
     - 0.238
     - 0.018
     - 0.009
     - 0.265
     - 0.3%
   * - Crossbar and slots
     - 8,326
     - 1.093
     - 0.872
     - 0.007
     - 1.972
     - 1.9%
   * - Ring node, snapshot and synchronizers
     - 5,391
     - 0.106
     - 0.045
     - 0.007
     - 0.158
     - 0.2%
   * - Clock tree
     - 1,042
     - 2.769
     - 4.685
     - 0.004
     - 7.457
     - 7.3%
   * - Clock gates
     - 1,056
     - 0.593
     - 0.159
     - 0.004
     - 0.755
     - 0.7%
   * - Hold and repair buffers
     - 13,021
     - 1.865
     - 1.857
     - 0.009
     - 3.731
     - 3.7%
   * - Scan buffers and lockup latches
     - 291
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - Spares
     - 816
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0%
   * - Total
     - 64,157
     -
     -
     -
     - 102.135
     - 100%

The register files' row holds the 12 macros and the 767 tie cells of their mask pins. C0's limits take B2's
102.1 mW as the power outside the register files, as the plan for the C stepping did, and count that as
logic. It is in fact 70.5 mW of the register files' own Liberty power and 31.6 mW of logic, because the
instance table holds the register files at their Liberty view and sign-off adds the 18.0 mW on top. Of the
70.5 mW, 68.5 mW is clock energy. The view gives ``rclk`` and ``wclk`` 1.345 pJ on each rising and each
falling edge, and both pins toggle in every core cycle, which is 2.856 mW a pin. The clock tree (7.457 mW) and the
clock gates (0.755 mW) make up sign-off's clock network group of 8.212 mW, 6.8% of ``power_mw``. The leaf
buffers take 5.276 mW of the tree, and the branch that feeds the register files 0.532 mW.

Clock Gating in the Workload
----------------------------

Of the 11,034 flops and latches, 10,372 sit behind a clock gate (9.993 mW) and 662 on a free clock
(0.753 mW). Many of those gates never close in the workload, because every lane is enabled and every slot is
mapped after the first commit. The share of the run in which a flop's clock runs is the activity of its own
clock pin over that of its clock port.

.. list-table:: Flops and latches by the share of the workload in which their clock runs
   :header-rows: 1

   * - Clock
     - Flops
     - mW
   * - Free clock
     - 662
     - 0.753
   * - Gated, open 99% or more
     - 4,256
     - 8.435
   * - Gated, open 50% to 99%
     - 984
     - 1.084
   * - Gated, open 10% to 50%
     - 704
     - 0.021
   * - Gated, open under 10%
     - 4,428
     - 0.453

.. list-table:: Clock gates by the unit of their flops, with the duty of each gate's own enable weighted by the flops right behind it
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Duty
     - Lowest
     - Highest
   * - Lane receivers
     - 56
     - 3,564
     - 0.918
     - 0.003
     - 1.000
   * - Deskew control
     - 780
     - 3,396
     - 0.327
     - 0.008
     - 1.000
   * - Crossbar and slots
     - 72
     - 780
     - 0.536
     - 0.508
     - 0.775
   * - Aligners
     - 16
     - 144
     - 0.275
     - 0.003
     - 0.828
   * - Reconfiguration
     - 61
     - 485
     - 0.021
     - 0.001
     - 0.759
   * - Ring node and snapshot
     - 71
     - 2,003
     - 0.071
     - 0.009
     - 0.173

The lane gates of the receivers and deskew buffers (``u_gate``) are open in every cycle, and each slot's gate
is open 71% to 77% of the run, from the first map commit on. ``build/power/b2/gates.tsv`` lists every gate
with its flops and duty. The register files' enables come from the same activity (``ren_in``, ``wen_in``).
The monitor counts them on the RTL over the 7,730 cycles out of reset, and its figures equal sign-off's once
the 25 cycles of reset are counted as well:

.. list-table:: Register file enable duty in the workload, three lanes a row
   :header-rows: 1

   * - Lanes
     - Read, sign-off
     - Write, sign-off
     - Read, monitor
     - Write, monitor
   * - 0 to 2
     - 0.567
     - 0.578
     - 0.5688
     - 0.5803
   * - 3 to 5
     - 0.551
     - 0.563
     - 0.5525
     - 0.5648
   * - 6 to 8
     - 0.534
     - 0.546
     - 0.5360
     - 0.5475
   * - 9 to 11
     - 0.517
     - 0.529
     - 0.5191
     - 0.5310

Toggles in Rows with Valid Low
------------------------------

The monitor (``tests/power_toggle_monitor.sv``) sits above the locked bench, reads the registers by
hierarchical name on each falling core clock edge, and counts the bits that each rising edge changed against
the valid bit of the row that the edge loaded. The bench passed under it::

   power-toggles workload: TOGGLES 1 slot register (slot_valid_q, slot_port_q, slot_ctrl_q, slot_data_q) valid 0 rows 43524 toggles 16947 rate 0.0057
   power-toggles workload: TOGGLES 2 deskew read register (rd_word, rd_skip) valid 0 rows 42309 toggles 0 rate 0.0000
   power-toggles workload: TOGGLES 3 lane input register (in_word_q) valid 0 rows 23199 toggles 778441 rate 0.5008
   power-toggles: PASS on b2, +test=workload

.. list-table:: Toggle rate per bit and row, B2's RTL in the workload
   :header-rows: 1

   * - Registers
     - Bits
     - Rows with valid high
     - Rate
     - Rows with valid low
     - Rate
   * - Crossbar select (``select_valid``, ``select_source``, ``select_port``)
     - 7 a slot
     - 50,451
     - 0.048
     - 42,309
     - 0.057
   * - Slot register (``slot_valid_q``, ``slot_port_q``, ``slot_ctrl_q``, ``slot_data_q``)
     - 68 a slot
     - 49,236
     - 0.231
     - 43,524
     - 0.006
   * - Deskew read register (``rd_word``, ``rd_skip``), valid when a read was issued
     - 67 a lane
     - 50,451
     - 0.233
     - 42,309
     - 0.000
   * - Lane input register (``in_word_q``)
     - 67 a lane
     - 69,561
     - 0.491
     - 23,199
     - 0.501
   * - Lane receive register (``recv_*``)
     - 70 a lane
     - 69,552
     - 0.324
     - 23,208
     - 0.516

The crossbar and slot registers already hold their data while valid is low: the slot data loads only with
``cross_valid``, and the read register changes only after a read. The bench drives new random words on the
lane pins in the cycles in which ``lane_valid`` is low, and the lane input and receive registers take them, so
25.4% of the input register's toggles and 34.7% of the receive register's fall in rows that nothing uses.

Recovery Plan
-------------

The target asks for 10.1 mW off B2's 120.135 mW. Each saving below is estimated from the figures of this
record, and those of measure 1 rest on the register file's typical-only view.

.. list-table:: Measures, the figure each lowers and its estimated saving in the workload at TT
   :header-rows: 1

   * - No.
     - Measure
     - Figure lowered
     - Estimated saving
     - Basis
   * - 1
     - Gate each register file's read clock with its read enable and its write clock with its write
       enable (decided)
     - register files, 70.516 mW (macro group)
     - 30.9 mW (estimate)
     - each clock pin's 2.856 mW times the share of cycles with its enable low, 30.963 mW over the 24 pins,
       less 0.08 mW for 24 gates at the 3.5 uW of a lane gate
       (the register files' clock branch, 0.532 mW, is not counted)
   * - 2
     - Gate the lane input register with ``lane_valid`` and the receive register with ``in_valid_q``
     - lane receivers, 13.689 mW (sequential and combinational)
     - 1.8 mW, up to 3.8 mW
     - clock pins of 1,632 flops in the 25% of cycles with valid low (0.530 mW), their data toggles in those
       rows (0.475 mW) and the logic that they alone drive, scaled by their toggle share (0.923 mW), less
       0.08 mW for 24 gates. The upper figure takes all the logic that they reach (7.721 mW) at the same
       share.
   * - 3
     - Give the lane input registers a short clock branch, so that the 0 ns minimum input delay needs
       fewer hold buffers
     - hold and repair buffers, 3.731 mW (combinational)
     - 0.7 mW
     - 3,114 hold buffers between the lane pins and the input registers take 1.368 mW and toggle with the
       pins in every cycle; half of them removed
   * -
     - Hold data still in the crossbar and slot registers while valid is low
     - crossbar and slots, 1.972 mW
     - none
     - dropped: in those rows the slot registers change 0.6% of their bits and the select registers 5.7% of
       their 7, about 6 uW together at the fitted flop energy

Together the three measures are estimated at 33.4 mW, which would bring B2's function to about 86.7 mW, well
within the target. Measure 1 alone gives three times the 10.1 mW. The measures in the logic, 2 and
3, add up to about 2.5 mW (4.5 mW at their upper figures), so they do not reach the target without measure
1, and a C0 that loses measure 1 would miss 110.0 mW. The next largest figures in the logic are the lane
receivers' own logic (6.9 mW), the clock tree's leaf buffers (5.3 mW) and the other hold and
repair buffers (2.4 mW). Measure 2 changes the next state of the lane registers in cycles where their value
is unused, so it needs the miter of B2's and C0's lane receiver that the plan asks for.

The figures behind measure 2 come from the split's fit of ``SDFHx1_ASAP7_75t_L`` over the 4,725 such flops
with a running clock, which gives 1.299 uW with the output still and 1.374 uW more for each output transition
per cycle (internal power). The copied ECO cones are not a source: with the split of A1's report beside B2's,
B2 takes 0.246 mW more than A1, spread over every unit.

Power at Three Corners
----------------------

``make power-corners POWER_LOCK=...`` ran ``signoff run signoff/scheat_ilx_REV_corner.toml -D corner=CORNER
--only power`` for A1 and B2 at SS and then FF, one at a time under the machine's lock, each on the
revision's routed DEF of release 1.2 and with the same workload run (7,755 cycles, 7,305.7 ns). TT is the
release run's own figure. The register files keep their typical view and their 1.5 mW at every corner, so
88.5 mW of each figure does not move with the corner.

.. list-table:: Power in the workload by corner, with sign-off's groups, register files counted from their typical view (estimate)
   :header-rows: 1

   * - Revision and corner
     - power_mw
     - Clock network
     - Sequential
     - Combinational
     - Macro (estimate)
     - Of it, leakage
     - Run folder
   * - A1, SS
     - 114.405
     - 6.600
     - 9.020
     - 10.304
     - 88.481
     - 2.132
     - ``build/signoff-a1-power-ss``
   * - A1, TT
     - 119.889
     - 8.169
     - 10.720
     - 12.519
     - 88.482
     - 1.616
     - release run of release 1.2
   * - A1, FF
     - 129.588
     - 10.783
     - 13.888
     - 16.434
     - 88.483
     - 1.588
     - ``build/signoff-a1-power-ff``
   * - B2, SS
     - 114.683
     - 6.634
     - 9.044
     - 10.491
     - 88.514
     - 2.199
     - ``build/signoff-b2-power-ss``
   * - B2, TT
     - 120.135
     - 8.212
     - 10.746
     - 12.660
     - 88.516
     - 1.627
     - release run of release 1.2
   * - B2, FF
     - 129.881
     - 10.836
     - 13.922
     - 16.603
     - 88.520
     - 1.595
     - ``build/signoff-b2-power-ff``

All four runs passed their power check, and the target ended with no failure::

   PASS  power        4 of 4 items passed, 383 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   power-corners: b2 FF power_mw 129.881
   power-corners: 0 failed

B2 at SS was also run once by hand before the target, with the same 114.683 mW. Without the register files,
B2 takes 26.2 mW at SS, 31.6 mW at TT and 41.4 mW at FF. The register files keep their typical view at every
corner, so measure 1's estimate is the same at each.

Not Run or Not Checked
----------------------

* No measure was built. Every saving above is an estimate until C0's baseline and then each measure reach
  sign-off's power.
* The split attributes logic by the nearest registers that it drives. Logic shared by several units (546
  cells) is not divided, and the toggle share of measure 2 is applied to logic whose other inputs may keep
  toggling.
* Measure 3's figure assumes that a short branch halves the hold buffers at the lane inputs. The real count
  comes only from C0's clock tree and hold repair.
* Glitch power is not counted, because the activity comes from a simulation without cell delays, and the
  register file's typical view makes its share of every figure, at every corner, an estimate.
