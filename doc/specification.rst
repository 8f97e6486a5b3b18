========================
Scheat-ILX Specification
========================

Scheat-ILX is the receive side of one twelve-lane Interlaken SerDes group in a switch NPU. It takes
block-aligned 64b/67b words from the twelve PCS lanes, checks each lane, removes the skew between the
lanes of each bonded port and places up to four ports onto twelve output slots for the NPU ingress. The
NPU carries four copies, one per SerDes group. All data paths run on ``core_clk`` at 1.0625 GHz
(941.176 ps), which is the lane rate of 53.125 Gb/s over 50. A register ring on a separate asynchronous
``ring_clk`` (125 MHz) programs the port maps and reads the error counters. The block is one flat
hardened level in ASAP7, with about 50,000 placed cells and twelve register-file macros in a strip five
times as long as it is tall.

The ports, the ring frame and the registers are given in Scheat-ILX Interface.


Function
========

Each lane brings at most 0.75 words per cycle. Its receiver undoes the inversion bit, descrambles, locks
to the metaframe and checks the CRC of each diagnostic word. The words of a locked lane are written to
the lane's deskew buffer. A port is an ordered list of lanes. Its aligner waits until all member lanes
show a sync word at the head of its buffer, and then reads all members together, one word from each in a
cycle. Such a set of words is a row. The crossbar places the k-th word of a row on slot first + k of the
port's map. You can move one port to a new map at its next metaframe boundary while the other ports run
without a gap.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 48

   * - Unit
     - Copies
     - Module
     - Function
   * - Lane receiver
     - 12
     - ``lane_rx``
     - Input register, inversion, descrambler, lock, CRC check and lane counters
   * - Deskew buffer
     - 12
     - ``deskew_buffer``, ``deskew_ram``
     - 64 entries on one ``fakeregfile_64x64`` macro, entry flags, pointers, lane mode and status
   * - Port aligner
     - 4
     - ``port_aligner``
     - Port state, release loop, deskew window and row counter
   * - Reconfiguration controller
     - 1
     - ``reconfig_ctrl``
     - Map banks, commit check, swaps, lane modes, slot selects and the core side of the commit handshake
   * - Crossbar
     - 1
     - ``crossbar``
     - Any lane to any slot for 66-bit words, ``XBAR_STAGES`` register stages including the slot register
   * - Status snapshot
     - 1
     - ``status_snapshot``
     - Core side of the snapshot handshake
   * - Ring node
     - 1
     - ``ring_node``
     - Ring frames, registers, commit master and reload sequence

The top module ``scheat_ilx`` has one parameter, ``XBAR_STAGES`` (1 to 3, default 2). Synchronizers, reset
synchronizers, clock gates and the macro are used only through the wrappers ``sync_2ff``, ``reset_sync``,
``clock_gate`` and ``deskew_ram``.

Every accepted lane word leaves on a slot unless one of these rules drops it:

* the lane is not locked, which includes a disabled lane,
* the lane is in mode NONE,
* the lane is hunting and the word reaches the head of the buffer ahead of a sync word,
* the word is in a buffer that is flushed,
* the word arrives while the buffer is full,
* the word is still in the core when a core reset takes hold.


Lane Receiver
=============

Lane i occupies bits 67i+66 to 67i of ``lane_word``. Bit 66 is the inversion bit, bits 65:64 are the framing
bits and bits 63:0 are the payload. If the inversion bit is 1, the payload is inverted back first. Framing
2'b01 marks a data word and 2'b10 a control word. The values 2'b00 and 2'b11 are framing errors, and such a
word is counted but still stored and passed on.

The metaframe framing layer uses four control words, identified after the inversion is undone:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Word
     - Payload (framing 2'b10)
     - Scrambled
   * - Synchronization
     - 64'h78F6_78F6_78F6_78F6
     - no
   * - Scrambler state
     - [63:58] = 6'b001010, [57:0] the scrambler state
     - no
   * - Skip
     - 64'h1E1E_1E1E_1E1E_1E1E after descrambling
     - yes
   * - Diagnostic
     - [63:58] = 6'b011001, [57:34] zero, [33:32] status, [31:0] CRC32, after descrambling
     - yes

All words other than sync and scrambler state words are descrambled, including a word with a framing
error. The descrambler is additive with the polynomial x^58 + x^39 + 1 and a 58-bit state ``s``. It produces
the 64 keystream bits of a word from payload bit 63 down to bit 0:

.. code-block:: text

   for k = 63 down to 0
       ks = s[57] ^ s[38]
       s = {s[56:0], ks}
       payload[k] = payload[k] ^ ks

The state after a word is the state for the next scrambled word, so sync and scrambler state words do not
advance it. A scrambler state word reseeds the descrambler, and the next scrambled word starts from its bits
57:0.

A metaframe is ``mf_length`` words long (128 to 4095, default 2048). The sync word is at position 0, the
scrambler state word at position 1 and the diagnostic word at position ``mf_length`` − 1. The others are data
or skip words.

Lock is counted in valid words (cycles with the lane's ``lane_valid`` bit set). A hunting lane takes each
sync word as a candidate and locks on the fourth of four sync words that each follow the previous one by
exactly ``mf_length`` words. A candidate that finds another word at the expected position is dropped and
the search starts again. In a locked lane, a word other than a sync word at the expected position is a
miss. Four misses in a row drop the lock and count a lock loss, and a sync word at the expected position
clears the miss count. Words are written to the deskew buffer only while the lane is locked, starting with
the fourth sync word itself. A disabled lane has its lock cleared, its receiver clock gated off and its words
ignored.

The CRC is CRC32 with the Castagnoli polynomial 0x1EDC6F41, not reflected, with the initial value
32'hFFFF_FFFF and no final XOR. It is computed most significant bit first over payload bits 63 to 0, after
inversion and descrambling, of the words from the sync word to the diagnostic word inclusive. Bits 57:0 of
the scrambler state word and bits 31:0 of the diagnostic word are taken as zero. If bits 31:0 of the
diagnostic word differ from the CRC so computed, a locked lane counts a CRC error.

Each lane has three 16-bit counters, which wrap and are cleared by a core reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - CRC errors
     - diagnostic words with a wrong CRC while the lane is locked
   * - Lock losses
     - drops from locked to hunting
   * - Framing errors
     - words with framing 2'b00 or 2'b11


Deskew Buffer
=============

Each lane's buffer holds 64 entries. The 64-bit payloads sit in one ``fakeregfile_64x64`` macro (1R1W, both
clocks on ``core_clk``). The framing bits and a sync flag of each entry are flops beside it. A 6-bit write
pointer, a 6-bit read pointer and a 7-bit count track the buffer. The controller at the strip centre sets
each lane's mode and sends it with the read command.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Used when
     - Buffer behaviour
   * - NONE
     - the lane is disabled, is in no port's active map, or its port is disabled
     - every word is dropped and the buffer stays empty
   * - HUNT
     - the lane's port is hunting
     - the head is dropped, one word a cycle, until a sync word is at the head, which is then held
   * - RUN
     - the lane's port is released
     - the head is read only on the aligner's read command, at most once a cycle

A flush command sets the read pointer to the write pointer for one cycle. This empties the buffer and keeps
a word written in the same cycle. A write into a full buffer is an overflow. The word is dropped and the lane
reports the event to its port's aligner.

Each buffer registers its status at edge 4 of the pipeline:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Meaning
   * - count
     - entries held
   * - hold
     - the lane is in HUNT and a sync word is at its head
   * - over_window
     - hold, with more than 56 entries behind the head (count of 58 or more)
   * - overflow
     - a write found the buffer full
   * - locked
     - the receiver is locked
   * - misaligned
     - a read in RUN found an entry whose sync flag differs from the expected sync bit sent with the read


Port Alignment
==============

A port is DISABLED while its active map is disabled, and otherwise in HUNT or RELEASED.

In HUNT the member lanes are in mode HUNT. When all members show hold in the same status cycle, the port is
released and its row counter starts at 0, the sync row. If a member shows over_window while some member does
not hold, the deskew window has run out. The aligner then flushes all members, counts an alignment error and
stays in HUNT. An overflow of a member while hunting has the same effect.

In RELEASED the member lanes are in mode RUN and the aligner reads at most one row a cycle. The row counter
counts rows modulo ``mf_length``, and the expected sync bit sent with each read is 1 for row 0. The release
ends when a member reports misaligned, loses lock or overflows, or when no row has been read for 256 cycles
in a row. The aligner then flushes all members, counts an alignment error, takes a pending map at once if
there is one, and returns to HUNT. Because a flush on a time-out or at the end of a release empties all
member buffers, a port that hunts again starts with no backlog.


Release Loop
------------

The release loop is fixed at two cycles. In trip 1 (edge 4 to edge 5) each lane's status travels to the
strip centre, is masked by the port's map and is AND-reduced, and the read decision is registered. In trip 2
(edge 5 to edge 6) the read enable and address return to the member macros, which captures them, and the
read pointer advances. The status that the aligner sees therefore lacks the reads it issued in the two
previous cycles. The aligner counts these reads in flight and reads a row only when each member's count,
less the reads in flight, is at least 1. One row a cycle is more than the 0.75 words a cycle that each lane
brings, so the latest lane of a port does not build a backlog.


Deskew Window
-------------

The skew S between two members of a port is the number of words that the early lane has written behind its
sync word before the cycle in which the late lane's sync word is written. With the over_window rule a skew
of up to 56 words is absorbed and a skew of 57 words or more times out.

The window also keeps a port from bonding lanes a whole metaframe apart. Suppose a hunt starts after the
early lane's sync word has passed but before the late lane's. The late lane then holds first, and the early
lane's next sync word arrives ``mf_length`` − S words later. A wrong bond needs this to be within the window,
which for any S up to 56 needs ``mf_length`` of 112 words or less. The metaframe is therefore at least 128
words long, and the testbench uses 128.

While it waits for the late lane and for the first reads, the early lane keeps writing, so it holds about
S + 3 entries (59 at S = 56). That leaves 5 of the 64 entries spare at the edge of the window. Overflow would
start near S = 61, beyond the window. The buffer flag of ECO 2 (more than 48 entries) sets from a skew of
about 46 words.


Reconfiguration
===============

A port map has an enable, a first slot (0 to 11), a lane count n (1 to 12) and an ordered lane list lane[0]
to lane[n-1]. Slot first + k carries lane[k]. A map is valid when first + n is at most 12 and the lanes are
distinct and below 12. A disabled map is always valid and its other fields are ignored.

Each port holds two map banks, one active and the other free for a pending map. The ring sends one commit at
a time through the commit handshake. The controller refuses a commit for port p, flags it and keeps the old
state, if the map is invalid or shares a lane or a slot with an enabled map, active or pending, of any other
port. An accepted commit replaces p's pending map. A port that is DISABLED or in HUNT takes it at once. A
released port takes it at its next sync row (row counter 0), and the sync row is the first row read under the
new map. There are two exceptions:

* If the new map names a lane that the old map does not, the port issues no read for the sync row. It takes
  the new map there and returns to HUNT without a flush. The old members then hold on their sync words at
  once, the added lanes hunt, and the deskew window applies as usual.
* If the new map is disabled, the port becomes DISABLED at the sync row without reading it.

Lane modes follow from the active maps and the lane enables. A lane in no enabled active map, or a disabled
lane, is in mode NONE. A lane configuration commit (lane enables and ``mf_length``) is refused if
``mf_length`` is below 128.

A map-select bit travels with each row. The aligner sends a go bit and the active bank index of each port
with its read, and both are delayed alongside the row from the aligner register to the slot register. Each
stage applies the bank of the row it holds, so a swap does not tear a row and unmapped slots carry no row
of the old map. After a port changes its active bank, at a swap, by the added-lane rule or at the end of a
release, the bank it left is still used by the rows in flight. The controller holds the next commit, for
that port or any other, neither checking nor acknowledging it, until the last of those rows has left the slot
register, about ``XBAR_STAGES`` + 3 cycles later. This keeps the old bank from being overwritten and its lanes
and slots from being handed on while rows still use them. While a commit for a port is checked and applied,
that port makes no swap. A released port that reaches its sync row in that time issues no read until the
commit is done, and then swaps to the map that is pending.

The reload after a core reset uses the same checked commit path. The outcomes seen from the ring are given in
Scheat-ILX Interface, section Commits.


Core Pipeline
=============

Cycle 0 is the cycle in which a word is on the lane pins. At ``XBAR_STAGES`` = 2 the registers are:

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 1
     - input
     - capture ``lane_word`` and ``lane_valid``
   * - 2
     - receive
     - undo inversion, descramble, detect sync, state and diagnostic words
   * - 3
     - buffer write
     - macro write, entry flags, write pointer, lock and CRC state
   * - 4
     - lane status
     - count, hold, over_window and the other status flags
   * - 5
     - aligner
     - trip 1, masked AND of member status at the strip centre and read decision
   * - 6
     - read issue
     - trip 2, read enable and address captured by the macro, read pointer advances
   * - 7
     - read
     - macro data and entry flags into the read register
   * - 8
     - crossbar
     - lengthwise traverse and 12:1 select at the slot column
   * - 9
     - slot
     - valid, port tag, control flag and output register

``XBAR_STAGES`` counts the registers from the read register to the slot pins, the slot register included. At
1 the crossbar register is left out, and at 3 a register is added in the traverse.

The latency of a row runs from the cycle in which its last member lane's word is on the pins to the first
cycle in which the row is on the slot pins. That word is written at edge 3 and seen in status at edge 4.
Because the reads in flight are counted exactly, the aligner reads the row at edge 5 when there is no
backlog, and the row reaches the slot register at edge 9. The latency is therefore 9 cycles at
``XBAR_STAGES`` = 2, 8 at 1 and 10 at 3, against the limit of 12. The early lanes of a port hold more words,
but they do not delay the row.


Floorplan and Clocking
======================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - Outline
     - 340 x 68 um at first synthesis, aspect 5:1, fixed at RTL freeze from a utilization of 45%
   * - Lane columns
     - twelve columns of 28.3 um, lane 0 at the west end in the PHY's lane order
   * - Macros
     - macro i at the east side of column i, flush with the south core edge, upright (R0) with its pins on
       the west face on M4, 8.36 x 28 um
   * - Lane logic
     - west of its macro and above its south pins, facing the macro's write and read pins
   * - Crossbar and slots
     - the 40 um band above the macros, each slot's select and output registers above its column
   * - Aligners and controller
     - the strip centre, between columns 5 and 6
   * - Ring node and snapshot copies
     - the west end, beside the ring pins
   * - Signal layers
     - M1 to M7, the lengthwise crossbar bus on M4 and M6
   * - Power grid
     - M1 rails with via stacks to an M8 and M9 mesh, M5 straps over each macro to its M4 supply pins

Lane pins are on the south edge, each lane's pins in its column west of its macro. Slot s pins are on the
north edge above column s. The ring and scan ports are on the west edge. ``core_clk`` and ``core_rst_n``
enter at the west end of lane 6's pin span (x about 170 um), clear of macro 5, which blocks M1 to M4 on the
south edge between lanes 5 and 6.

The root buffer of ``core_clk`` sits just north of its pin and drives a balanced trunk east and west along
the strip. The macros' ``rclk`` and ``wclk`` are leaves of the register tree. ``ring_clk`` enters on the west
edge and stays local to the west end. Static IR drop is held to 3% of each rail (19 mV at 0.63 V), with each
macro counted at 1.5 mW.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells (LVT) behind the ``clock_gate`` wrapper, with ``scan_en`` as test
enable. Each enable is ORed with the domain's synchronized reset, so a synchronous reset reaches all flops
whatever the maps held at power-up.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Gated registers
     - Clock
     - Enable
   * - Receiver and buffer control of each lane
     - core
     - the lane's enable
   * - Data, control and port registers of each slot
     - core
     - an enabled map of some port, in either bank, covers the slot
   * - Each ring register bank
     - ring
     - a write to the bank
   * - Registers with an enable
     - both
     - inferred by synthesis

``slot_valid`` is on flops that are never gated. Synthesis uses LVT for flops and clock buffers, and SLVT only
where a path needs it, for at most 25% of the cells.


Resets and Crossings
====================

Each reset pin is asynchronous and active low. It enters a ``reset_sync`` of two plain flops, without a reset
of their own, in its domain, and the domain is then reset synchronously. All other flops have a plain D
input and become SDFH scan flops. The synchronizer changes its output two edges after the pin changes, in
either direction. What each reset does and when the ports accept transfers again is given in Scheat-ILX
Interface, section Resets.

The core uses only values held in core registers. They reach it through the commit handshake alone, so a ring
reset does not change the core's configuration.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Crossing
     - Direction
     - Method
   * - Commit handshake
     - ring to core
     - four-phase request and acknowledge with 85 bits of held data (reload bit, target, lane configuration,
       map). The core samples the data when its synchronized request rises, checks and applies it, and
       returns the acknowledge with a held result bit (accepted or refused).
   * - Snapshot handshake
     - core to ring
     - four-phase, requested by the ring all the time. The core captures all counters and status into a
       held register and acknowledges, and the ring copies that register into its read copies.
   * - Reset status
     - both ways
     - each domain's synchronized reset through ``sync_2ff``
   * - Reload flag
     - core to ring
     - through ``sync_2ff``

Both handshakes are idle on both sides in reset, so a reset of one side does not look like a request to the
other. The core ignores a commit request while it sees the ring in reset. The ring ends a commit at once with
an aborted result if it sees the core in reset when the commit would start or while it runs. During and after
a core reset the core holds its reload flag high until the ring starts a reload, so the reload happens after a
core reset of any length, even one that the ring never samples.


Scan and Test Modes
===================

The block has two modes. In ``func`` the clocks run at their functional periods and ``scan_en`` is 0. In
``shift`` both clock ports run at 10 ns from one tester source and ``scan_en`` is 1, which also opens all
clock gates.

There are twelve scan chains from ``scan_in`` to ``scan_out``, balanced within 10%. The flops are swapped to
scan flops after the floorplan and stitched by location after global placement, so the RTL leaves
``scan_in`` unconnected and ties ``scan_out`` low. A chain that passes from one clock domain to the other
does so through a lockup latch, and no chain ends on the first stage of a synchronizer. The macros are not in
the chains.


Sizes and Margins
=================

Area
----

The twelve macros take 12 x 8.36 x 28 = 2,809 um². Synthesis is expected to give about 35,500 cells of logic,
which grow to about 50,000 with scan, the clock tree, buffers and hold repair. About one cell in four or five
is a scan flop of 0.36 um² (``SDFHx1``), and the rest average about 0.085 um², so the cells take about
7,500 um². At 45% utilization the core needs (7,500 + 2,809) / 0.45 = 22,900 um², which at an aspect of 5:1
is 338 x 68 um. The outline is therefore 340 x 68 um, or 251 rows of 0.27 um. The first synthesis counts the
cells, ``XBAR_STAGES`` is set within 1 to 3 to come nearest this size, and the outline is fixed at RTL freeze
from the count.

Routing Tracks
--------------

Any lane can feed any slot, so all twelve 66-bit words (792 bits) cross each vertical cut of the strip. The
narrowest cut passes through a macro, which blocks M1 to M4 over its 28 um. The 40 um of M4 above the macro
gives 833 tracks at 48 nm and the 68 um of M6 gives 1,062 tracks at 64 nm, about 1,900 tracks in all. The bus
takes 42% of them before local wiring. Near the centre the release loop adds about 17 wires a lane and the
slot selects about 13 a slot, which brings a cut there to about 50%. The tightest cut is just east of
column 0, where most of the 664 snapshot bits and the 85 commit bits to and from the ring node join the bus. That is
about 1,520 wires, or 80% of the tracks, so you should check this cut first on the congestion map at global
route.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Pins
     - Pitch
   * - South
     - 818 (68 a lane, ``core_clk``, ``core_rst_n``), on M5
     - 68 pins in the 20 um west of each macro, 0.29 um or 6 tracks
   * - North
     - 816 (68 a slot), on M5
     - 68 pins in each 28.3 um column, 0.42 um or 8 tracks
   * - West
     - 141 (ring and scan ports), on M4
     - 0.48 um or 10 tracks over 68 um
   * - East
     - none
     -

Macro Read and Release Loop
---------------------------

The macro's only timing view is typical, and its read takes 218 ps there. With the 10% derate on macros that
is 240 ps, which leaves 671 ps of the 941 ps period, after the 30 ps setup uncertainty, for the flag select,
the short wire to the read register and its setup. Trip 2 ends at the macro's read enable and address, whose
setup is 50 ps typical (55 ps derated). Trip 1 and trip 2 each cross up to about 170 um between the centre and
the end lanes, and the crossbar traverse up to 340 um in one cycle. These long-wire delays, and the clock
insertion before the slot outputs, cannot be closed from the kit's data alone and are settled at placement
and global route. The macro figures are estimates, because they rest on a typical-only model.


ECO Provisions
==============

Two functional ECOs follow the netlist freeze. Each is a script on the routed database, with the RTL change
as a patch in eco/. Each moves at most 400 existing cells, and its new flops join existing clock-gate leaves
and scan chains.

ECO 1 drops a row of skip words when all member lanes of the port show one at their heads, with ``slot_valid``
low for that cycle. Its words are then dropped by rule. Detection at the buffer head would need a skip flag on
each of the 768 entries, so the skip word is detected on each lane's read register instead. This gives the
same result at the slot pins, since the row is read and not shown. It needs a skip compare on each read register (about 25 cells), a flag
flop a lane at edge 8, a masked AND over each port's members under the row's bank, and a gate on the valid and
load enables of each slot, about 400 new cells and 12 flops in all. At ``XBAR_STAGES`` = 1 the compare shares
a cycle with the traverse and must be timed again.

ECO 2 adds a sticky flag for each port, set when any member lane's buffer holds more than 48 entries. It needs
a compare on each lane's status count, a masked OR for each port, four sticky flops in the core, four more bits
through the snapshot and a ring register bit, about 150 cells. ``PORTp_STATUS`` bit 3 is kept free for it.
How the flag is cleared is settled with the ECO, once the board skew budget is known.

Spread whitespace and headroom on the clock-gate leaves are kept near the read registers, the entry flags,
the aligners and the ring node.


Protocol Model Results
======================

This section lists what the protocol models found and what had to be decided in writing them.
