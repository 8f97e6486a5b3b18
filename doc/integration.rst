============================
Scheat-ILX Integration Notes
============================

Scheat-ILX is placed four times on the NPU, once for each twelve-lane SerDes group, between the group's PCS to
the south and the NPU ingress to the north. The four copies share one register ring and its clock, and need no
strap. Revision A is the frozen design. ECO 1 drops rows of skip words, and ECO 2 adds a high-water flag on top
of ECO 1, which makes it the B stepping. A1 and B2 are revision A and the B stepping with the snapshot fix. C0
does what B2 does on new base layers and takes less power (section C Stepping). A2, B3 and C1 are A1's, B2's
and C0's sources with ECO 5, the repair of three faults of the lane receivers and the port aligners. From
release 1.5 on, the revisions handed over are A3, B4 and C2, which are A2's, B3's and C1's sources with ECO 6,
the repair of the lane receivers' state position across a length commit (section Errata). A3 is the A
stepping, B4 the B stepping and C2 the C stepping. Release 1.6 lays out B4 and C2 again, from the same sources,
with no cell between the two flops of any synchronizer, and those layouts are the B4 and C2 handed over. The outline, the pins and the pin order are the same in every
revision. The clock tree and the power grid are revision A's in every revision up to A1 and B2, and every later
revision has its own. Ports and registers are given in Scheat-ILX Interface.


Views
=====

Each revision's views are built from its routed layout into a folder of their own:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Revision
     - Routed layout
     - Views
     - Make targets
   * - A
     - ``build/pnr``
     - ``build/views/A``
     - ``make views-A``, ``make check-views-A``
   * - ECO 1
     - ``build/eco1/pnr``
     - ``build/views/eco1``
     - ``make views-eco1``, ``make check-views-eco1``
   * - B0, the B stepping (ECO 2 with its spare cells)
     - ``build/b0/pnr``
     - ``build/views/eco2``
     - ``make views-eco2``, ``make check-views-eco2``
   * - B1, the metal-only rehearsal
     - ``build/eco3/pnr``
     - ``build/views/eco3``
     - ``make views-eco3``, ``make check-views-eco3``
   * - A1, revision A with the snapshot fix
     - ``build/a1/pnr``
     - ``build/views/a1``
     - ``make views-a1``, ``make check-views-a1``
   * - B2, B0 with the snapshot fix
     - ``build/b2/pnr``
     - ``build/views/b2``
     - ``make views-b2``, ``make check-views-b2``
   * - C0, the C stepping of release 1.3
     - ``build/c0/pnr``
     - ``build/views/c0``
     - ``make views-c0``, ``make check-views-c0``
   * - A2, A1 with ECO 5
     - ``build/a2/pnr``
     - ``build/views/a2``
     - ``make views-a2``, ``make check-views-a2``
   * - B3, B2 with ECO 5
     - ``build/b3/pnr``
     - ``build/views/b3``
     - ``make views-b3``, ``make check-views-b3``
   * - C1, C0 with ECO 5
     - ``build/c1/pnr``
     - ``build/views/c1``
     - ``make views-c1``, ``make check-views-c1``
   * - A3, the A stepping (A2 with ECO 6)
     - ``build/a3/pnr``
     - ``build/views/a3``
     - ``make views-a3``, ``make check-views-a3``
   * - B4, the B stepping (B3 with ECO 6)
     - ``build/b4/pnr``
     - ``build/views/b4``
     - ``make views-b4``, ``make check-views-b4``
   * - C2, the C stepping (C1 with ECO 6)
     - ``build/c2/pnr``
     - ``build/views/c2``
     - ``make views-c2``, ``make check-views-c2``

``make views`` builds the views of A3, B4 and C2, which release 1.5 hands over. The other revisions keep their
own targets, and the views of release 1.1's B stepping are those of B0, which carries the spare cells. ECO 2
without them is not handed over. A view is written again only when the content that it comes from changes, so
you can run the target after every layout change. The views of an ECO revision need its routed layout, which
the ECO's own rules build. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``scheat_ilx.gds``
     - Routed layout merged with the cells' layouts. The register files are empty cells, because the kit has
       no layout for them.
   * - ``scheat_ilx.lef``
     - Abstract, written with the typical view. It blocks every layer from M1 to M9 over the whole outline.
   * - ``scheat_ilx_slow.lib``, ``scheat_ilx_typical.lib``, ``scheat_ilx_fast.lib``
     - Timing views of the functional mode at SS, TT and FF. Each corner is written in a layout session of its
       own, because with several corners loaded the fast view takes the slow delays and hides hold misses at
       the top. They are written from the functional constraints without their ``set_driving_cell`` lines,
       so your own driver is not counted twice. Their delays are nominal, without OCV derates.
   * - ``scheat_ilx.v``
     - Routed netlist with the scan chains, lockup latches, clock trees and repair buffers, without tap and
       filler cells
   * - ``scheat_ilx_slow.spef``, ``scheat_ilx_typical.spef``, ``scheat_ilx_fast.spef``
     - Parasitics of the routed layout, extracted by OpenROAD with the kit's rules and via resistances, as
       sign-off extracts them. The kit has one set of RC rules, so the three names are links to one file.
   * - ``scheat_ilx_func.sdc``, ``scheat_ilx_shift.sdc``
     - The block's constraints of each mode. Both source the sign-off installation's ``sdc.tcl`` for the
       reference of the port delays, so read them where it is installed.
   * - ``reports/timing_MODE_CORNER.rpt``
     - For each mode and corner, the worst setup and hold slack, the worst path of each port group, the clock
       latency at the port registers, the five worst setup and hold paths, and the worst paths of each port
       group in full
   * - ``reports/port_arcs_CORNER.txt``
     - The flat clock-to-output time of every slot and ring output at 10 fF, late and early, nominal and with
       the constraints' derates, which the read-back compares with the view

Because the views carry nominal delays, your top must apply its own OCV derate to the block's arcs, as it does
to its own cells. A global ``set_timing_derate -cell_delay`` of 5% early and late covers the block instance,
and with it every slot and ring output arc comes within 2 ps of the block's flat timing. Do not derate the block
a second time in any other way.

Only the functional mode has a timing view. The scan outputs are held low in it and have no arc, so time the
shift mode from its reports or from the netlist. The layout tool warns that a timing view leaves out
exceptions with ``-to``. In these constraints those are the bounds on the crossings between ``core_clk`` and
``ring_clk``, so a port path that ends across a crossing (``scan_in`` to a ring register) is timed tighter in
the view than in the block.

``make check-views-A`` reads the abstract and the three timing views back, once in the open timer and once in
the layout tool. It compares the abstract's size, blockages and pins (names, directions, use, layers, edges
and shapes) with the revision's routed DEF, and the pins of each timing view with the abstract. It then times
a wrapper around the block through each view, where the clock-to-output time must grow from the fast to the
slow view. Last, it times every slot and ring output of each view at 10 fF, nominal and with a 5% derate on the
block, and each late and early time must lie within 2 ps of the flat figure in ``reports/port_arcs_CORNER.txt``.
Any difference, a file that cannot be read, an unparsed line or a missing section fails the target. For
revision A all 29 comparisons passed in both tools, the clock-to-output time of the slot outputs at zero load
was 591.4, 418.8 and 319.0 ps at SS, TT and FF, and the largest arc difference was 0.84 ps (run record Timing
Views Against Sign-off).


Outline, Pins and Keep-outs
===========================

The outline is 338.688 x 70.74 um (23,959 um²), a core of 334.368 x 66.42 um inside a margin of 2.16 um. It
was fixed at RTL freeze. The core is twelve lane columns of 27.864 um, lane 0 at the west end.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Edge
     - Layer
     - Pins
     - Placement
   * - South
     - M5
     - 818: ``lane_word``, ``lane_valid``, ``core_clk``, ``core_rst_n``
     - Lane i's 67 word bits and its valid bit in column i, west of its register file, in bit order from the
       west. ``core_clk`` and ``core_rst_n`` lead lane 6's span, at x 169.932 and 170.124 um.
   * - North
     - M5
     - 816: ``slot_data``, ``slot_ctrl``, ``slot_valid``, ``slot_port``
     - Slot s in column s, data bits first, then control, valid and the two port tag bits
   * - West
     - M4
     - 141: ``ring_*`` and ``scan_*``
     - From south to north: ring clock and reset, receive frame, transmit frame, then the scan ports
   * - East
     -
     - none
     -
   * - Top
     - M9
     - ``VDD``, ``VSS``
     - 36 straps of each net, 0.24 um wide, a pair every 9.288 um (a third of a column)

Signal pins are 0.024 x 0.24 um on M5 and 0.24 x 0.024 um on M4, and your wires reach them from outside the
edge on the pin's layer. The abstract blocks every layer from M1 to M9 over the whole outline, so you place
nothing and route nothing over the block, and the M9 straps are its only supply connection. The register
files' halo of 2.16 um and the margin between die and core lie inside the outline, and the block needs no
keep-out outside it.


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
     - The NPU's ring clock, shared by the four copies and asynchronous to ``core_clk``
   * - shift
     - 10 ns
     - One tester source on both clock ports

The setup uncertainty is 30 ps on ``core_clk`` and 160 ps on ``ring_clk``. Hold uncertainty is 10 ps, and hold
is also checked at the fast corner. The PCS gives each lane 50/67 of a word a cycle on average, and never more
than 3 valid cycles in any 4.

The lanes of a port must reach the block within 56 words (70.6 ns) of each other. This is the skew budget of
the whole path from the transmitter to the lane pins, board, SerDes and PCS included. A larger skew keeps the
port from releasing, or bonds its lanes a metaframe apart (Scheat-ILX Specification, section Deskew Window).


Port Timing
===========

External delays count from the mean arrival of the clock at the block's registers, not from the clock pin.
The constraints take this reference from the sign-off installation's ``sdc.tcl``. Once the clock tree is
built, it takes the mean over the clock's rising-edge registers of each one's latency, midway between its
early and late arrival, with the register files and clock gates left out. It then names as ``-reference_pin``
the register whose latency is nearest that mean at every corner, and the port delays count from that
register's clock. The budgets inside the block therefore leave out the clock insertion. The slack and latency
below are sign-off's, from release 1.0's sign-off run of revision A (run record Release 1.0).

.. list-table:: Budgets and slack of revision A at sign-off, setup at SS and hold at FF
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Ports
     - Clock
     - External delay, max and min
     - Left inside the block
     - Setup slack
     - Hold slack
   * - ``lane_word``, ``lane_valid``
     - core
     - 330 ps, 0 ps
     - 581 ps
     - 313.0 ps
     - 11.8 ps
   * - ``slot_*``
     - core
     - 420 ps, 0 ps
     - 491 ps
     - 147.2 ps
     - 46.8 ps
   * - ``ring_rx_*``
     - ring
     - 4 ns, 0 ns
     - 3.84 ns
     - 3,650.0 ps
     - 8.2 ps
   * - ``ring_tx_*``
     - ring
     - 4 ns, 0 ns
     - 3.84 ns
     - 3,594.8 ps
     - 51.6 ps
   * - ``scan_in``
     - core
     - 330 ps (``func``), 2 ns (``shift``), 0 ps
     -
     - 227.1 ps (``func``)
     - 17.5 ps
   * - ``scan_out``
     - core
     - 2 ns (``shift``), 0 ps
     -
     - 7,755.7 ps (``shift``)
     - 44.2 ps (``shift``)

The reset pins are asynchronous and have no external delay. Each is bounded to one core period up to the
first flop of its own reset synchronizer and of the other domain's pin watch (``u_sync_core_reset_pin`` on
``ring_clk`` for ``core_rst_n``, ``u_sync_ring_reset_pin`` on ``core_clk`` for ``ring_rst_n``), with 764.9 ps of
slack at SS in the view reports. The minimum external delays
are 0 ps, and the lane and ring inputs keep less than 12 ps of hold slack at FF, so their data must not change
before the block's mean clock arrival.

.. list-table:: Clock latency at the port registers of revision A in the view reports (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean
     - Lane input registers
     - Slot output registers
     - ``ring_clk`` mean
     - Ring port registers
   * - SS
     - 293.7
     - 283.5 to 298.9
     - 284.9 to 312.7
     - 194.1
     - 191.3 to 197.7
   * - TT
     - 217.6
     - 209.0 to 224.8
     - 212.0 to 230.3
     - 146.1
     - 142.5 to 148.9
   * - FF
     - 174.6
     - 166.0 to 184.3
     - 169.6 to 183.9
     - 118.8
     - 114.5 to 120.7

The timing views carry this insertion in their clock tree arcs, so a top timer with propagated clocks counts
it. You must clock the PCS registers that launch the lanes and the NPU registers that capture the slots at the
block's mean arrival, or take the difference out of the external delays.

The views' own reports in ``reports/`` agree with the slack above within 1.3 ps on every input group, but read
the outputs tighter: the slot outputs by 40.1 ps for setup at SS and 22.0 ps for hold at FF (107.1 and 24.8 ps),
the ring outputs by 20.0 and 9.4 ps. The cause is the reference register of the output delays. Sign-off's timer
takes that register's clock arrival on the data path's own side, late for setup and early for hold, and gives no
reconvergence credit. The layout tool times it as a capture clock, early for setup and late for hold, and
credits the tree that it shares with the launching register. The gap is therefore the reference register's
spread between early and late arrival (49.3 ps at SS and 26.7 ps at FF) less that credit (9.1 and 4.8 ps).
It is a difference of the two timers and lies in the output delays alone, which no timing view carries.

Trust sign-off's figures for the block's budgets, because the specification's limits are judged on them. Trust
the timing views for your top. Their arcs, under your 5% derate, come within 0.3 ps of sign-off's own flat
clock-to-output times on every slot and ring output at SS (run record Timing Views Against Sign-off).


Resets and Reload
=================

At power-up, hold ``core_rst_n`` and ``ring_rst_n`` low for at least three rising edges of their clocks, with
both clocks running. Keep ``ring_rst_n`` low also until ``core_clk`` has given at least four rising edges after
the third rising edge of ``ring_clk``. Release the two pins in either order. Each domain watches the other's
reset pin as well as its synchronized reset, so neither side acts on a handshake that the other has not yet
reset.

The rule on ``ring_rst_n`` is needed because the core's side of the snapshot handshake has no reset in the
revisions with the snapshot fix. Its flops power up in any state and are cleared only when the core clock takes
the ring's request, which the ring's reset holds low, through its synchronizer. If the ring runs before that,
it can copy a snapshot register that the core never loaded, and a read of an RO (core) register then returns
that content with status 0. The four edges include one for a synchronizer flop that samples the request as it
falls. Scheat-ILX Specification, section Ring Reset and Power-Up, derives the figure. The same holds for every
ring reset, so ``core_clk`` must run whenever ``ring_rst_n`` is low. A scan test leaves these flops in any
state as well, so after a scan test reset the ring as well as the core, with ``core_clk`` running.

Let E1, E2 and E3 be the first three rising edges of the domain's clock after a reset pin rises. A transfer is
accepted from E3 on:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Reset pin
     - Port
     - Transfer at E3
     - Transfer at E2
   * - ``core_rst_n``
     - ``lane_word``, ``lane_valid``
     - captured and processed (a sync word there counts towards lock)
     - ignored
   * - ``ring_rst_n``
     - ``ring_rx_valid``, ``ring_rx_frame``
     - taken, then forwarded or answered
     - dropped, with nothing on ``ring_tx_valid``

After the resets the core's reload flag makes the ring commit its defaults, so all ports are disabled. Wait
until CORE_STATE reads 0 and COMMIT bit 0 is 0. Then program the lane configuration and commit it, then
program and commit each port, and wait for COMMIT bit 0 to clear between commits. Each lane locks within four
metaframes (about 10.3 us at the default length of 2048 words), and a port is released once all its members
hold a sync word.

A core reset alone needs no software. The core raises its reload flag, and the ring commits the lane
configuration and the four port maps again from its committed copies. This also happens after a core reset
too short for the ring to see, and a core reset during a reload leads to a whole new reload. A commit of yours
that ends with COMMIT bit 2 set (aborted) may or may not have been applied, and the committed copies do not
hold it, so commit it again once the reload is done.

In revision A, ECO 1, ECO 2, B0 and B1 a read of an RO (core) register around a core reset can be wrong
(section Errata). If the chip can reset the core while software reads these registers, follow each such read
with two reads of CORE_STATE from the same copy, in the next two frame slots. Take the answer only when both
show bits 1:0 at 0, and otherwise discard it and read the register again in the same way. Once the reload
after the reset has ended, the value read is the core's value after the reset, because a core reset clears
the counters. Scheat-ILX Interface, section Requests That Meet, gives the reason and what the workaround rests on.

The revisions with the snapshot fix (A1, B2, C0 and every later revision) need no workaround, because every answer there
is whole for core resets of three core edges or more. A read soon after a core reset can still return a value
from before it, as the same section says, so take a counter as the core's value after a reset only once the
reload after it has ended (CORE_STATE bit 1 back at 0).

A ring reset alone leaves the traffic running, but it returns the committed copies to their defaults. You
should write the staging registers and commit the lane configuration and all ports again, or a later core
reset will disable all ports. A node in reset drops all frames, those for other copies included, so the ring
master must time out and retry.


Register Ring
=============

A request carries in its hop count the number of nodes it passes before its target. The first node after the
ring master takes hop 0, so with the four copies next to each other after the master, copy k in ring order
takes hop k. The 4-bit field reaches up to 16 nodes. Replies pass the remaining nodes unchanged and return to
the master. Each node adds two ``ring_clk`` cycles between its own sample and the next node's sample, and the
ring has no backpressure.

The four copies share ``ring_clk``, and ``ring_tx_*`` of one copy drives ``ring_rx_*`` of the next. Each side
of such a link is budgeted at 4 ns from its own copy's mean ring clock arrival, so the wire and the skew
between the two copies' mean arrivals must fit in the slack that both sides keep. For setup that is about
7.2 ns at SS. For hold it is 51.6 ps at the transmitting side and 8.2 ps at the receiving side at FF at
sign-off, so you must balance ``ring_clk`` between neighbouring copies to within about 59 ps plus the link's own
wire delay.


Power and IR Drop
=================

A1 and B2 each take about 120 mW in the sustained workload at TT, with every lane at 3 words in 4 cycles,
and about 130 mW at FF. Each figure below is sign-off's power check on the revision's routed layout of
release 1.2, with the activity of the bench's workload run (7,755 core cycles). The twelve register files
are counted from their typical Liberty view plus the specification's 1.5 mW each, at every corner. About
88.5 mW of each figure is therefore the register files', does not follow the corner, and is an estimate.

.. list-table:: Power in the workload (mW), each register file from its typical view (estimate)
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
   * - A1
     - 114.405
     - 119.889
     - 129.588
   * - B2
     - 114.683
     - 120.135
     - 129.881

The TT figures are those of the release run of release 1.2, and the SS and FF figures come from power runs of
their own on the same layouts (run record Power Analysis of B2 and the Recovery Plan). The block draws the
most at FF, so take that figure for your supply and thermal budget.

The split below comes from the TT reports with ``make power-split``, which gives the logic that no unit
names to the unit of the registers that it drives (run record Power Analysis of B2 and the Recovery Plan).

.. list-table:: Power by unit in the workload at TT, from the release run of release 1.2
   :header-rows: 1

   * - Unit
     - A1, mW
     - B2, mW
   * - Register files, Liberty view (estimate)
     - 70.482
     - 70.516
   * - Register files, 1.5 mW each (estimate)
     - 18.000
     - 18.000
   * - Lane receivers
     - 13.669
     - 13.689
   * - Clock tree
     - 7.415
     - 7.457
   * - Hold and repair buffers
     - 3.712
     - 3.731
   * - Deskew control
     - 3.305
     - 3.362
   * - Crossbar and slots
     - 1.933
     - 1.972
   * - Clock gates
     - 0.754
     - 0.755
   * - Aligners, reconfiguration, ring node and snapshot
     - 0.620
     - 0.651
   * - Scan and spare cells
     - 0.001
     - 0.002
   * - Total, ``power_mw``
     - 119.889
     - 120.135

The register files' share is almost all clock energy, because their view charges 1.345 pJ on every edge of
``rclk`` and ``wclk`` and both run in every core cycle. In sign-off's own groups B2 takes 8.212 mW in the
clock network, 10.746 mW in flops, 12.660 mW in logic and 88.516 mW in the register files.

At the TT power, the release run of release 1.2 measured a static drop of 1.74% (12.2 mV) in both A1 and B2.
Revision A's sign-off run at commit 390347c gave 1.74% on VDD and 1.57% on VSS, with the worst drop at
register file 11 (run record RTL Freeze and the Frozen Outline). The drop is measured inside the block from
ideal supplies at the M9 straps, and the block's share of the IR-drop budget is the specification's 3% of each
rail. The NPU's own drop from its bumps to the block's M9 straps adds to it, so the NPU's grid must keep its
drop within what the chip's limit leaves after those 3%.


Scan
====

There are twelve chains, from ``scan_in`` bit i to ``scan_out`` bit i, balanced within 10%. In shift mode
``scan_en`` is 1 and both clock ports run at 10 ns from one source. All clock gates are then open. Chains that
cross between the two clock domains do so through lockup latches. The chain lengths come from the stitched
netlist of each revision, and the register files are not scanned.


B Stepping
==========

The B stepping carries both ECOs. Its outline, pins and pin order are those of revision A, so its abstract and
pin placement do not change, and its timing views can differ only in their delays.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Behaviour
     - Revision A
     - B stepping
   * - A row in which every word is a skip word
     - shown on the slots with ``slot_ctrl`` at 1
     - dropped, ``slot_valid`` stays 0 on the port's slots for that cycle, and no counter counts it
   * - PORTp_STATUS (address 0x013 + 4p) bit 3
     - reads 0
     - sticky high-water flag, set once any lane of the port's active map holds more than 48 entries in its
       deskew buffer
   * - COMMIT (address 0x003) write with target 5
     - ignored, status 2
     - flag commit, which clears the flags of the ports set in bits 11:8
   * - ID register
     - 32'h5C1A_0C12
     - 32'h5C1A_0C12

To clear the flag of port p, write COMMIT with target 5 and bit 8 + p set, and wait for COMMIT bit 0 to fall
as for any commit. Bit 1 then tells whether the core refused it, which it does while its reload flag is high.
A flag commit changes no map, lane or port state. A read of PORTp_STATUS in the first 16 ring cycles after
COMMIT bit 0 falls can still show the old flag. A core reset clears the flag, and it reads 0 during a ring
reset until the next snapshot. The flag sets from a skew of about 46 words between the port's lanes, and also
while a hunting port waits for a late member.

The NPU filters skip words today. Keep that filter for revisions A, A1, A2 and A3, because ECO 1 is approved for the
B stepping only.

Spare Cells and Revisions B1 and B2
-----------------------------------

B0, the B stepping of release 1.1, is ECO 2 with 816 spare cells in 60 groups (1.27% of the placed cells) in
free sites of the base layers. Spare inputs are tied low to a tie cell of each group, their outputs are open, and the 24 spare flops are outside the clock tree and the scan chains. They change no port,
pin, timing arc or function, so B0's views differ from ECO 2's only in their delays. Later changes of the
high-water threshold, and small fixes near the groups, can be made from the spares in metal and vias alone
(Scheat-ILX Specification, sections Spare Cells Revision B0 and Metal-Only Changes Revision B1).

Revision B1 is a rehearsal of such a change. It sets the high-water flag at more than 40 entries instead of 48,
built from B0 by metal and vias only, and release 1.1 judged it like the other revisions. Do not take B1 for
production. B2 is made from B0 in the same way, with the snapshot fix built from spares of the plain sites, and
it keeps the compare groups free. B3 is B2's sources with ECO 5 and B4 is B3's with ECO 6, each laid out
afresh without spare cells. The change to the threshold that your board skew budget calls for therefore cannot
be made on B4 in metal and vias and needs a new layout. Until then the B stepping is B4 with the flag at 48.


C Stepping
==========

Revision C2, which is C1 with ECO 6, is the C stepping from release 1.5 on, and C1, which is C0 with ECO 5, was
that of release 1.4. C0, C1 and C2 behave exactly as B2, B3 and B4 do at every port and register, so
everything that section B Stepping says of B2, B3 and B4 holds for C0, C1 and C2, the skip-word drop of ECO 1 and the high-water flag at 48 entries included. C0 is built from its own sources
on new base layers, in revision A's die and with revision A's pins and pin order, so its abstract has the same
size and pins as that of every other revision, and only its timing views differ in their delays. Its clock
tree and power grid are new, and its register files stand where revision A has them. C1 is C0's sources with
ECO 5, and C2 is C1's sources with ECO 6, each laid out afresh by C0's stages, so each has C0's register file
places, clock gates and spare pool, and a clock tree and power grid of its own.

C0, C1 and C2 carry ECO 1 as the B stepping's successor. The NPU team has approved the skip-word drop for the B
stepping only, so the use of C2 needs the NPU team's acceptance of ECO 1 for the C stepping. Until that
acceptance is given, keep your skip-word filter and take C2 only where the B stepping's behaviour is accepted.

C0 takes less power than B2 in the same workload, at TT, because it gates each register file's read and write
clocks with their enables and holds the lane receivers' input and receive registers still in cycles without a
valid word:

.. list-table:: Power in the workload at TT (mW), each register file from its typical view (estimate)
   :header-rows: 1

   * - Group
     - B2, release 1.2
     - C0, release 1.3
   * - Clock network
     - 8.212
     - 9.228
   * - Flops
     - 10.746
     - 9.410
   * - Logic
     - 12.660
     - 11.381
   * - Register files, with 1.5 mW each
     - 88.516
     - 57.804
   * - Total, ``power_mw``
     - 120.135
     - 87.823

The register files' share rests on their typical-only view, which charges energy on every clock edge, so the
saving of the gated register file clocks is an estimate. The static IR drop of C0 at this power is 1.11% (7.8
mV) of the 3% budget. The C0 figures are those of the release run of release 1.3 at commit df746fc, which
equal those of C0's recording run (run records Release 1.3 and Revision C0, the C Stepping for Power).

C0 carries a spare pool planned as B0's, 816 cells in 60 groups with twelve compare groups, so that the change
of the high-water threshold that your board skew budget calls for can be made on C0 in metal and vias alone.
The assignment of that change finds its spares on C0 at every threshold from 1 to 63, within 2.7 um. It has
not been run on C1 or C2.


Errata
======

The release run of release 1.1 found a fault in revision A's RTL that every revision up to B1 carries. A core
reset clears the core's snapshot register while the ring can still copy it into the read copies of the RO
(core) registers, before the ring sees the reset. A read can then answer status 0 with data 0, or on silicon
with the last snapshot partly cleared, which is a wrong counter value with status OK (run record A Status Read
as the Core Reset Takes Hold). A core reset too short for the ring to see can also make the core load the
register again on the ring's standing request just before the ring copies it, and on silicon that copy can mix
the cleared register with the new snapshot. The snapshot fix, ECO 4, keeps the register and the core's side of
the snapshot handshake through a core reset, and the core loads the register again only for a new request
(Scheat-ILX Specification, section Snapshot Handshake). Scheat-ILX Interface, section Requests That Meet,
gives the answers of each revision and the workaround.

A1, B2, C0 and every older revision also carry three faults of the lane receivers and the port aligners, each
reached by legal inputs. ECO 5 repairs them in A2, B3 and C1 (Scheat-ILX Specification, sections Lane
Receiver, Deskew Buffer and Port Alignment). In the revisions without it the NPU sees the following:

* The receiver takes the diagnostic word by its descrambled type bits, not by its position. A bit error in the
  diagnostic word's type bits, or in the scrambler state word so that the lane misses its reseed or reseeds
  wrongly, hides the metaframe from the CRC check, and LANEl_ERRORS[15:0] does not count it. After a wrong
  reseed the rest of the metaframe reaches the slots descrambled wrongly. A damaged control word at another
  position that descrambles to the diagnostic type counts a CRC error of its own, so one damaged metaframe can
  count two.
* A member lane that loses lock while its port hunts keeps the words in its buffer. When a sync word from
  before the loss is at its head, the port can release on it as soon as the other members hold, and show a row
  that pairs it with another member's sync word of a later metaframe. The release ends at the next status on
  the lost lock, with an alignment error. A metaframe length commit under traffic can lead to this.
* A lane configuration that clears a member's enable, applied in the cycle in which every member's status
  shows hold, releases the hunting port on that status. The disabled lane's slot then shows a word that was not
  read in order from that lane (an old output of its register file, which can be a word that the hunt had
  dropped), and the release ends on the lost lock with an alignment error.

Every revision up to A2, B3 and C1 also carries a fault of the lane receivers' state position, reached by legal
inputs. ECO 6 repairs it in A3, B4 and C2 (Scheat-ILX Specification, section Lane Receiver). In the revisions
without it the NPU sees the following:

* A lane configuration commit that changes ``mf_length``, applied by the core between a lane's sync word and
  its scrambler state word while one or more cycles without ``lane_valid`` lie between them, makes the lane miss
  the state word. The state word reaches its slot descrambled as a data word, every later word of that
  metaframe reaches the slots descrambled with the wrong state, and LANEl_ERRORS[15:0] counts a CRC error at its
  diagnostic word.

In those revisions, change ``mf_length`` while the lanes are disabled, so that no lane is locked when the
commit is applied.

The layouts of A2 and B3, and release 1.5's layouts of B4 and C2, have hold buffers between the two flops of
one or two synchronizers (the core reset, the commit request), which shortens the time in which a metastable
first flop settles. Their function is unchanged. The B4 and C2 of release 1.6 have no cell there, and neither
have A3, C1, C0, A1, B2 and the revisions of release 1.1 (B1 was not checked).

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 52

   * - Revision
     - Snapshot fault
     - Receiver and aligner faults
     - State position fault
     - From release 1.6
   * - A
     - present
     - present
     - present
     - Buildable as released, and the start database of A1. Not handed over.
   * - ECO 1
     - present
     - present
     - present
     - Buildable as released, and the start database of ECO 2. Not handed over.
   * - ECO 2
     - present
     - present
     - present
     - The start database of B0, built as in release 1.1 and checked against its recorded SHA-256. Not
       handed over.
   * - B0
     - present
     - present
     - present
     - The B stepping of release 1.1. Buildable as released from ECO 2, and the start database of B2. Not
       handed over.
   * - B1
     - present
     - present
     - present
     - The metal-only rehearsal of release 1.1 at 40 entries. Buildable as released, and no longer handed
       over. The threshold change is rehearsed on B2 instead.
   * - A1
     - fixed
     - present
     - present
     - The base revision of releases 1.2 and 1.3, revision A with the snapshot fix as a functional ECO.
       Buildable as released. Not handed over.
   * - B2
     - fixed
     - present
     - present
     - The B stepping of releases 1.2 and 1.3, B0 with the snapshot fix in metal and vias alone. Buildable as
       released. Not handed over.
   * - C0
     - fixed
     - present
     - present
     - The C stepping of release 1.3. Buildable as released. Not handed over.
   * - A2
     - fixed
     - fixed
     - present
     - The A stepping of release 1.4, A1's sources with ECO 5, laid out afresh, with a hold buffer between
       the flops of the core reset synchronizer. Buildable as released. Not handed over.
   * - B3
     - fixed
     - fixed
     - present
     - The B stepping of release 1.4, B2's sources with ECO 5, laid out afresh without spare cells, with a
       hold buffer between the flops of the core reset synchronizer. Buildable as released. Not handed over.
   * - C1
     - fixed
     - fixed
     - present
     - The C stepping of release 1.4, C0's sources with ECO 5, laid out afresh. Buildable as released. Not
       handed over.
   * - A3
     - fixed
     - fixed
     - fixed
     - The A stepping, A2's sources with ECO 6, laid out afresh in release 1.5
   * - B4 of release 1.5
     - fixed
     - fixed
     - fixed
     - Laid out with two hold buffers between the flops of the commit request synchronizer. Buildable as
       released (``make b4-1.5``). Not handed over.
   * - C2 of release 1.5
     - fixed
     - fixed
     - fixed
     - Laid out with a hold buffer between the flops of the core reset synchronizer and one between those of
       the commit request synchronizer. Buildable as released (``make c2-1.5``). Not handed over.
   * - B4
     - fixed
     - fixed
     - fixed
     - The B stepping, B3's sources with ECO 6, laid out in release 1.6 with its synchronizer pairs together
       and without spare cells, with the high-water threshold at 48
   * - C2
     - fixed
     - fixed
     - fixed
     - The C stepping, C1's sources with ECO 6, laid out in release 1.6 with its synchronizer pairs together

Take A3 for the A stepping, B4 for the B stepping and C2 for the C stepping. All three are signed off by the
release run of release 1.6, with every own check passed, the synchronizer check among them. Each is laid out
afresh in revision A's die, core, pins and pin order, so all three fit the same place on the NPU (Scheat-ILX
Specification, section State Position Repair, Revisions A3, B4 and C2). In them, as in A1, B2 and C0, a
core reset of three core edges or more leaves the snapshot register unchanged, one too short for the ring to see
included, and no workaround is needed, as long as the reset rule of section Resets and Reload is kept. If your
NPU still carries revision A, ECO 1, ECO 2, B0 or B1, apply the workaround of section Resets and Reload.


Estimates
=========

The register file has a typical view only, for its timing and its power. These figures therefore rest on it
and are estimates:

* the block's own timing of every path into and out of a register file, which is taken from the typical view
  at every corner with a 10% derate
* the power of the workload, which takes the register files' share from the typical view
* the IR drop, in which each register file is counted at 1.5 mW

No port path of the timing views passes through a register file, so the port arcs do not rest on its view.


Open Items
==========

* The views' reports time the slot and ring outputs tighter than sign-off, by up to 40.1 ps, because the two
  timers count the output delays' reference register differently (Port Timing). This cannot be removed in the
  flow, and sign-off's figure is the one to trust for the budgets.
* The read-back compares the output arcs alone. The setup and hold arcs of the lane, ring and scan inputs are
  not compared with flat timing, and they carry nominal checks, which a top's ``-cell_delay`` derate does
  not reach.
* The IR-drop share between the chip and the block is still to be agreed.
* C0, C1 and C2 carry ECO 1's skip-word drop, which the NPU team has approved for the B stepping only. Its use
  in the C stepping needs the NPU team's acceptance (section C Stepping).
* Revision A, ECO 1, ECO 2, B0 and B1 carry the snapshot fault (section Errata). In those revisions, check
  reads of RO (core) registers as section Resets and Reload describes.
