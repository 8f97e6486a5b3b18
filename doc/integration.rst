============================
Scheat-ILX Integration Notes
============================

Scheat-ILX is placed four times on the NPU, once for each twelve-lane SerDes group, between the group's PCS
to the south and the NPU ingress to the north. The four copies share one register ring and need no strap.
Lane pins sit on the south edge in the PHY's lane order with lane 0 at the west end, slot s sits on the north
edge above lane column s, and the ring and scan ports are on the west edge. Ports and registers are given in
Scheat-ILX Interface.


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

External delays are taken from the clock edge at the block's clock pin. The minimum delays are 0 ps.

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
     - 581 ps to the input registers
   * - ``slot_*``
     - core
     - output delay of 420 ps
     - 491 ps to the pins, clock insertion included
   * - ``ring_rx_*``
     - ring
     - input delay of 4 ns
     - 3.84 ns
   * - ``ring_tx_*``
     - ring
     - output delay of 4 ns
     - 3.84 ns

The slot outputs are the tightest budget, because they carry the clock insertion from the south centre to the
slot registers. You must balance the clocks of the PCS and of the NPU ingress against the insertion that the
block's timing views report. Between two copies on the ring, the wire and the ``ring_clk`` skew must fit in the
slack that both copies' timing views report at their ring ports.


Resets and Reload
=================

At power-up, hold ``core_rst_n`` and ``ring_rst_n`` low for at least three rising edges of their clocks, with
both clocks running. Release them in either order. The ring then reloads its defaults into the core, so all
ports are disabled. Program the lane configuration and commit it, then program and commit each port, and wait
for COMMIT bit 0 to clear between commits. Each lane locks within four metaframes (about 10.3 us at the default
length of 2048 words), and a port is released once all its members hold a sync word.

A core reset alone needs no software. The core asks for a reload, and the ring commits the lane configuration
and the four port maps again from its committed copies. The lanes then lock and the ports align as at
power-up.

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


Scan
====

There are twelve chains, from ``scan_in`` bit i to ``scan_out`` bit i, balanced within 10%. In shift mode
``scan_en`` is 1 and both clock ports run at 10 ns from one source. All clock gates are then open. Chains that
cross between the two clock domains do so through lockup latches. The chain lengths come from the stitched
netlist of each revision, and the macros are not scanned.


Power
=====

Power enters through the M8 and M9 mesh. The block is signed off for a static IR drop of 3% of each rail,
measured inside the block with each macro counted at 1.5 mW. The drop of the chip's grid to the block
adds to it, so you must share the chip's limit out between the levels.


Open Items
==========

* ``XBAR_STAGES`` is set after the first synthesis, so the latency is 8, 9 or 10 cycles.
* The outline is fixed at RTL freeze, and the block's LEF and timing views follow the first routed revision.
* ECO 1 (skip rows dropped, ``slot_valid`` low) is for the B stepping only, and the NPU filters skip words
  until then.
* ECO 2 (buffer high-water flag) waits for the board skew budget, which also decides how its flag is cleared.
* The IR-drop share between the chip and the block is still to be agreed.
