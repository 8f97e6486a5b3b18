============================
Scheat-ILX Integration Notes
============================

Scheat-ILX is placed four times on the NPU, once for each twelve-lane SerDes group, between the group's PCS
to the south and the NPU ingress to the north. The four copies share one register ring and need no strap.
The outline is 338.688 x 70.74 um (23,959 um²), a core of 334.368 x 66.42 um inside a margin of 2.16 um, fixed at RTL freeze. Lane pins sit on
the south edge in the PHY's lane order with lane 0 at the west end, slot s sits on the north edge above lane
column s, and the ring and scan ports are on the west edge. Ports and registers are given in Scheat-ILX
Interface.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 941.176 ps
     - The clock that launches the group's PCS words, at the lane rate over 50. The lane inputs are sampled as
       synchronous inputs, so no other clock may be used.
   * - ``ring_clk``
     - 8 ns
     - The NPU's ring clock, shared by the four copies and asynchronous to ``core_clk``.
   * - shift
     - 10 ns
     - One tester source on both clock ports.

The setup uncertainty is 30 ps on ``core_clk`` and 160 ps on ``ring_clk``. Hold uncertainty is 10 ps, and hold
is also checked at the fast corner. The PCS gives each lane 50/67 of a word a cycle on average, and never more
than 3 valid cycles in any 4.


Port Timing
===========

External delays count from the mean arrival of the clock at the block's registers, not from the clock pin.
The constraints take a port register near that mean as the reference, and sign-off holds the clock arrivals
at the port registers close to it. The budgets inside the block therefore leave out the clock insertion. The
timing views carry that insertion in their arcs from the clock pins, so you must balance the clocks of the
PCS and of the NPU ingress against the insertion that the views report. The minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Ports
     - Clock
     - Outside the block
     - Left inside the block
   * - ``lane_*``
     - core
     - input delay of 330 ps
     - 581 ps from the pins to the input registers
   * - ``slot_*``
     - core
     - output delay of 420 ps
     - 491 ps from the slot registers to the pins
   * - ``ring_rx_*``
     - ring
     - input delay of 4 ns
     - 3.84 ns
   * - ``ring_tx_*``
     - ring
     - output delay of 4 ns
     - 3.84 ns

Between two copies on the ring, the wire and the ``ring_clk`` skew must fit in the slack that both copies'
timing views report at their ring ports. The reset pins are asynchronous and have no external delay. Each is
bounded to one core period to the first flop of its synchronizer.


Resets and Reload
=================

At power-up, hold ``core_rst_n`` and ``ring_rst_n`` low for at least three rising edges of their clocks, with
both clocks running. Release them in either order. Each domain watches the other's reset pin as well as its
synchronized reset, so neither side acts on a handshake that the other has not yet reset. The first cycle in
which each port accepts a transfer after its reset is given in Scheat-ILX Interface, section Resets.

After the resets the core's reload flag makes the ring commit its defaults, so all ports are disabled. Wait
until CORE_STATE reads 0 and COMMIT bit 0 is 0. Then program the lane configuration and commit it, then
program and commit each port, and wait for COMMIT bit 0 to clear between commits. Each lane locks within four
metaframes (about 10.3 us at the default length of 2048 words), and a port is released once all its members
hold a sync word.

A core reset alone needs no software. The core raises its reload flag, and the ring commits the lane
configuration and the four port maps again from its committed copies. This also happens after a core reset
too short for the ring to see, and a core reset during a reload leads to a whole new reload. The lanes then
lock and the ports align as at power-up. A commit of yours that ends with COMMIT bit 2 set (aborted) may or
may not have been applied, and the committed copies do not hold it, so commit it again once the reload is done.

A ring reset alone leaves the traffic running, but it returns the committed copies to their defaults. You
should write the staging registers and commit the lane configuration and all ports again, or a later core
reset will disable all ports. A node in reset drops all frames, those for other copies included, so the
ring master must time out and retry.


Register Ring
=============

A request carries in its hop count the number of nodes it passes before its target. The first node after
the ring master takes hop 0, so with the four copies next to each other after the master, copy k in ring order
takes hop k. The 4-bit field reaches up to 16 nodes. Replies pass the remaining nodes unchanged and return to
the master. Each node adds two ``ring_clk`` cycles between its own sample and the next node's sample, and the
ring has no backpressure.


Hand-off Views
==============

``make views`` writes the views of the routed layout into build/views:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - LEF
     - ``scheat_ilx.lef``
     - Abstract with the signal pins on M4 (west) and M5 (north and south) and the supplies on the M9 straps.
       Every layer that the block uses is blocked over the whole outline, so no chip wire crosses the block.
   * - Liberty
     - ``scheat_ilx_slow.lib``, ``scheat_ilx_typical.lib``, ``scheat_ilx_fast.lib``
     - Timing views of the functional mode at SS, TT and FF, each written in a layout session of its own
       with the extracted parasitics. They are written from the functional constraints without their
       ``set_driving_cell`` lines, so your own driver is not counted twice. The register files have a typical
       view only, so paths through them are estimates at every corner.
   * - Netlist
     - ``scheat_ilx.v``
     - Routed netlist with the scan chains, lockup latches, clock trees and repair buffers, without tap and
       filler cells
   * - SPEF
     - ``scheat_ilx.spef``
     - Parasitics of the routed layout. The kit has one set of RC rules, so every corner reads this one file.
   * - SDC
     - ``scheat_ilx_func.sdc``, ``scheat_ilx_shift.sdc``
     - The block's constraints for the functional and shift modes. Both read the sign-off installation's
       ``sdc.tcl`` for the reference of the port delays, so read them where it is installed.
   * - GDS
     - ``scheat_ilx.gds``
     - Routed layout merged with the cells' layouts. The register files are empty cells, because the kit has
       no layout for them.


Scan
====

There are twelve chains, from ``scan_in`` bit i to ``scan_out`` bit i, balanced within 10%. In shift mode
``scan_en`` is 1 and both clock ports run at 10 ns from one source. All clock gates are then open. Chains that
cross between the two clock domains do so through lockup latches. The chain lengths come from the stitched
netlist of each revision, and the macros are not scanned.


Power
=====

Power enters through the M9 straps, a VDD and VSS pair every 9.45 um along the strip, which are the supply
pins of the abstract. The block is signed off for a static IR drop of 3% of each rail, measured inside the
block with each macro counted at 1.5 mW. The drop of the chip's grid to the block adds to it, so you must
share the chip's limit out between the levels.


Open Items
==========

* The block is not signed off yet, so the views can still change with the next routed revision.
* ECO 1 (skip rows dropped, ``slot_valid`` low) is for the B stepping only, and the NPU filters skip words
  until then.
* ECO 2 (buffer high-water flag) waits for the board skew budget, which also decides how its flag is cleared.
* The IR-drop share between the chip and the block is still to be agreed.
