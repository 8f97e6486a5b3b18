RTL Freeze and the Frozen Outline
=================================

The RTL was frozen at commit 1bb8bb5, after the last changes that the protocol models asked for (refusal
of user commits while the maps reload, and the commit result kept through a core reset). The outline was
then sized from the synthesized netlist at a starting utilization of 45%, and the design was rebuilt from a
clean checkout with ``make signoff SIGNOFF_FLAGS=--record`` (synthesis, every layout stage, GDS, hand-off
views, the whole sign-off run in ``func`` and ``shift`` at the slow, typical and fast corners, and the
project's own scan shift, reset and target checks on the routed netlist). Each such run took about 28
minutes on 8 threads.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First synthesis
     - Frozen
   * - Core
     - 340.2 x 68.04 um (23,147 um²)
     - 334.368 x 66.42 um (22,209 um²)
   * - Die
     - 344.52 x 72.36 um (24,929 um²)
     - 338.688 x 70.74 um (23,959 um²)
   * - Lane column
     - 525 sites, 28.35 um
     - 516 sites, 27.864 um
   * - Starting utilization
     - 43.1%
     - 45.0% (7,195 um² of cells and 2,809 um² of macros)
   * - Routed utilization
     - 53.3%
     - 55.6%

Runs
----

The first clean run (commit 12c57ed) gave ``SIGNOFF PASS`` from the sign-off command, but the project's
four-state reset check failed on the routed netlist::

   xcheck-netlist: scan_out: unknown in 400 samples from 23.550 to 399.408 ns
   xcheck-netlist: XCHECK FAIL: 400 unknown samples or read errors
   xcheck: 2 of 4 runs failed

Eight of the twelve chains ended on a data flop without a reset, so ``scan_out`` showed its unknown state in
the functional mode. The scan stitching now ends each chain in an AND gate with the scan enable, which holds
``scan_out`` low outside shift as the RTL does, followed by a port buffer. The first try without the buffer
failed sign-off's port buffer and parasitics checks, because placement's port buffering skips an output that
is constant under case analysis and the gate's net shared its instance's name. Commit 390347c fixed both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12c57ed
     - 390347c
   * - Sign-off verdict
     - PASS
     - PASS
   * - Own checks (scan shift, reset, targets)
     - reset check failed
     - all pass
   * - Setup WNS, SS
     - +32.0 ps
     - +50.2 ps
   * - Hold WNS, FF
     - +5.8 ps
     - +4.9 ps
   * - Cells, flow's count without taps, fill and tie cells
     - 60,877
     - 60,839
   * - SLVT share
     - 3.1%
     - 3.9%
   * - Global route edges over adjusted capacity
     - 33
     - 43, none short of tracks
   * - Power in the workload, TT
     - 119.7 mW
     - 119.9 mW

Sign-off at 390347c
-------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS scheat_ilx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off and own checks: 0 failed

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup/func/SS
     - +50.2 ps, ``g_lane[3].u_lane_rx.recv_payload[36]`` to ``crc_fail_q``
   * - hold/func/FF
     - +4.9 ps, between two entry flags of lane 2 on a shift path
   * - output_setup/func/SS, output_hold/func/FF
     - +147.2 ps and +46.8 ps at the slot outputs
   * - port_skew/func/SS/core_clk
     - 19.0 ps of 47.1 ps over 1,633 port registers
   * - slew, capacitance at SS
     - 0.267 ns of 0.32 ns, 10.7 fF of 23.0 fF
   * - drop/VDD, drop/VSS
     - 1.74% (12.2 mV) and 1.57% at macro 11, limit 3%
   * - coverage
     - 98.9% of lines, 97.8% of branches
   * - mutants
     - 30 of 30, and 18 of 20 in control logic
   * - gate simulation
     - all twelve runs on the synthesized and routed netlists, from three random starts and all ones

The worst setup path is the CRC check of a lane receiver, and the worst hold paths are short shift paths
between neighbouring flops. The router's antenna check found no net or pin violation, and the kit has no
antenna rules for sign-off to judge.

The project's clock report (``flow/clock_report.tcl``, in the finishing stage) gave these latencies at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean
     - Skew
     - Furthest from the clock's mean
   * - ``core_clk``, all
     - 9,545
     - 291.0 ps
     - 34.5 ps
     - 17.5 ps
   * - lane input registers
     - 816
     - 288.8 ps
     - 13.4 ps
     - 9.6 ps
   * - slot output registers
     - 816
     - 297.5 ps
     - 28.1 ps
     - 17.5 ps
   * - register file clock pins
     - 12
     - 285.3 ps
     - 22.7 ps
     - 15.7 ps
   * - ``ring_clk``, all
     - 1,427
     - 190.6 ps
     - 8.9 ps
     - 4.9 ps
   * - ring port registers
     - 114
     - 191.4 ps
     - 8.3 ps
     - 4.9 ps

The DRC deck ran on 55 of the die's 272 windows, which sign-off draws, and its markers lie in rules that stock
blocks break too.

Congestion
----------

.. image:: congestion.png
   :alt: Estimated congestion of the routed design

The map shows the 792-bit bus spread over the band above the macros at 40 to 60%, and one hot spot east of
the strip centre above macros 6 to 8, where the crossbar's select logic and the aligners gathered. Global
routing ended with 43 edges above the adjusted capacity there, the tightest at (171, 42) um at 110% of
what detailed routing can fill, with free tracks on every edge. Detailed routing finished with no violation,
so the macros stay flush with the south edge.

Cell Count and Tie Cells
------------------------

The routed netlist of 390347c (``build/pnr/final.v``, written without taps and fill) holds 61,620 instances:
the twelve register files and 61,608 standard cells. The documents quote 61,608 as the placed cell count of
revision A. The flow's stage report prints 60,839, because it leaves out the 769 tie cells as well.

A count of the tie cells in that netlist, and of the pins that their nets reach, gave:

.. list-table::
   :header-rows: 1

   * - Cells
     - Drive
     - Function
   * - 768 ``TIEHIx1``
     - the 64 ``wmask_in`` pins of each register file
     - every write stores the whole 64-bit word, so the write mask is held high, one tie cell a pin
   * - 1 ``TIELOx1``
     - the inputs of 12 ``BUFx2`` whose outputs are unconnected
     - none

Synthesis drove each ``scan_out`` bit, which the RTL ties low, through a ``BUFx2`` from that tie cell, and the
same net held the test enables of the inferred clock gates. The scan stitching reconnected the gates' test
enables to ``scan_en`` and the ``scan_out`` ports to the chain ends, and left the tie cell and the twelve
buffers with no load. These 13 cells serve no function in revision A. They take 0.92 um² (LEF sizes) and no timing, and
sign-off's structure check does not judge an undriven-output cell, so they were found only by this count.
Revision A is frozen, so they stay there. The ECO stages remove cells without loads, and the ECO run records
say whether these went with them.

Checks seen to fail
-------------------

The floorplan check was run once on a copy of the placed DEF with macro 0 turned to FS, and failed::

   FAIL macro g_lane[0].u_deskew_buffer.u_memory.u_ram orientation FS, expected N (R0)
   check_floorplan: 172 passed, 1 failed

Not run
-------

The ECO sign-off configurations do not exist yet, and ``signoff run --release`` was not run. Sign-off's RTL
check is not a full proof: 396 of its 35,519 compare points, the CRC registers of the lane receivers, rest
on 20,000 random cycles. Its equivalence and RTL checks compare with ``scan_en`` at 0 and leave the scan
outputs out. The register
file's power and timing come from a typical-only view, so IR drop and paths through it are estimates. IR
drop takes the M9 pins as ideal supplies, and the NPU's own drop adds to it.

``runs/signoff.csv`` was written by that run with ``--record``, and the pictures here were made by
``make picture`` and scaled down with ImageMagick.
