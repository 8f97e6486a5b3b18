First synthesis and crossbar depth
==================================

The RTL was synthesized at each crossbar depth to count cells before the
floorplan is sized. Each run used the slow corner (SS, 0.63 V, 100 C), the
functional constraints, LVT with SLVT where needed, clock gating on enabled
registers, and registers kept by name. The command was::

   make synth XBAR_STAGES=N

Results
-------

Logic cells exclude flops, clock gates, inverters, buffers, ties and the
twelve register files. The slack is the synthesis estimate of the layout
(wires, clock tree and port buffers) against 941 ps.

.. list-table::
   :header-rows: 1

   * - XBAR_STAGES
     - Cells
     - Logic
     - Inverters
     - Buffers
     - Flops
     - Clock gates
     - SLVT
     - Area (um2)
     - Estimated slack
   * - 1
     - 44,074
     - 24,947
     - 7,148
     - 50
     - 10,850
     - 1,065
     - 1.8%
     - 9,822
     - 1 ps
   * - 2
     - 45,676
     - 25,789
     - 7,099
     - 57
     - 11,666
     - 1,051
     - 1.8%
     - 10,155
     - 1 ps
   * - 3
     - 47,727
     - 25,836
     - 8,184
     - 86
     - 12,542
     - 1,065
     - 1.7%
     - 10,443
     - 5 ps

Each added stage costs about 800 flops (twelve slots of 66 bits plus the
valid, bank and tag bits), and the logic stays nearly the same.

Placed size
-----------

One layout was first run through placement at two stages
(``make placed``). It held 54,080 cells besides 3,891 tap cells and the
register files, against 45,676 after synthesis:

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis
     - Placed
   * - Flops
     - 11,666
     - 11,666 (all SDFH)
   * - Inverters
     - 7,099
     - 10,599
   * - Buffers
     - 57
     - 3,200
   * - Tie cells
     - 2
     - 1,765
   * - All but taps and register files
     - 45,664
     - 54,080

The scan swap added no cells, since every flop maps to a DFFHQN whose SDFH
twin has the same polarity. The clock tree should add 500 to 700 buffers for
about 12,700 sinks, and hold repair, at the kit's figure of 0.28 buffers a
flop, about 3,000 more. That puts the routed design near 58,000 cells at two
stages, 56,000 at one and 60,000 at three.

By count, XBAR_STAGES = 1 comes nearest the planned 50,000, but every depth
is over it, and the cells after synthesis are 25 to 35% above the planned
35,500. The planned size therefore needs correcting at any depth. One stage
saves about 1,600 cells (3%) and puts the lengthwise traverse and the 12:1
select in one cycle. At one stage, static timing of the netlist with zero
wire load put the select at 549 ps of the 902 ps available, which leaves
about 350 ps for a traverse of up to 340 um at SS.

Choice of depth
---------------

Both depths were then taken through placement on the same floorplan and
flow (``make placed``, with ``XBAR_STAGES=1`` in a build folder of its own).
Placed cells below exclude taps and the register files. Slack is the placed
slow-corner setup and fast-corner hold, ideal clocks, 5% OCV.

.. list-table::
   :header-rows: 1

   * - XBAR_STAGES
     - Placed cells
     - Flops
     - Clock gates
     - Setup WNS
     - Hold WNS
   * - 1
     - 53,592
     - 10,960
     - 1,061
     - +49.3 ps
     - -14.9 ps
   * - 2
     - 55,415
     - 11,776
     - 1,069
     - +46.3 ps
     - -13.9 ps

One stage comes nearest the planned 50,000 placed cells and places with
slightly more setup slack, because the one-cycle traverse is not the
critical path (the lane receivers are). XBAR_STAGES is therefore set to 1,
which gives a pipeline latency of 8 cycles against the limit of 12. The
planned size is corrected to about 55,000 placed cells after the clock tree
and hold repair. Nothing was padded or cut.

Longest paths at SS
-------------------

The longest paths lie in the lane receivers and deskew control at every
depth, not in the crossbar. They run from the receive register (sync word
flag and inversion bit, fan-out of 33 to 47) through the write decision to
the buffer count adder, a chain of full adders, and to the CRC check and the
scrambler reseed. The timing report of synthesis, by fan-out wires and before
repair, gave::

   XBAR_STAGES 1  g_lane[4].u_lane_rx.in_word_q[66] -> u_lane_rx.scrambler[0]    -177 ps
   XBAR_STAGES 2  g_lane[6].u_lane_rx.recv_sync -> u_deskew_buffer.count[5]      -99 ps
   XBAR_STAGES 3  g_lane[4].u_lane_rx.recv_sync -> u_lane_rx.crc_fail_q          -52 ps

The layout estimate meets the clock by 1 to 5 ps at every depth, which is no
margin. Static timing of the unplaced netlist with zero wire load put the
worst core endpoint at 97 ps of slack (deskew count) at two stages.

Not checked
-----------

Wire delay along the strip was not modelled (no floorplan was read), the
release loop's two trips were timed without wires, and the clock tree and
hold repair counts are estimates from another design.
