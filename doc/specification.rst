========================
Scheat-ILX Specification
========================

Scheat-ILX is the receive side of one twelve-lane Interlaken SerDes group in a switch NPU. It takes
block-aligned 64b/67b words from the twelve PCS lanes, checks each lane, removes the skew between the
lanes of each bonded port and places up to four ports onto twelve output slots for the NPU ingress. The
NPU carries four copies, one per SerDes group. All data paths run on ``core_clk`` at 1.0625 GHz
(941.176 ps), which is the lane rate of 53.125 Gb/s over 50. A register ring on a separate asynchronous
``ring_clk`` (125 MHz) programs the port maps and reads the error counters. The block is one flat
hardened level in ASAP7, with 61,608 placed cells in revision A and twelve register-file macros in a strip five
times as long as it is tall.

The ports, the ring frame and the registers are given in Scheat-ILX Interface.


Function
========

Each lane brings at most 0.75 words per cycle. Its receiver undoes the inversion bit, descrambles, locks
to the metaframe and checks the CRC of each diagnostic word. The words of a locked lane are written to
the lane's deskew buffer. A port is an ordered list of lanes. Its aligner waits until every member lane is
locked and shows a sync word at the head of its buffer, and then reads all members together, one word from
each in a cycle. Such a set of words is a row. The crossbar places the k-th word of a row on slot first + k of
the port's map. You can move one port to a new map at its next metaframe boundary while the other ports run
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
     - Port state, release loop, deskew window, stale-row rule, row counter and port counters
   * - Reconfiguration controller
     - 1
     - ``reconfig_ctrl``
     - Map banks, commit check, swaps, commit guard, lane modes, slot selects, reload flag and the core side of
       the commit handshake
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

The top module ``scheat_ilx`` has one parameter, ``XBAR_STAGES`` (1 to 3, default 1), and the build uses the
default. Synchronizers, reset synchronizers, clock gates and the macro are used only through the wrappers
``sync_2ff``, ``reset_sync``, ``clock_gate`` and ``deskew_ram``.

Every accepted lane word leaves on a slot unless one of these rules drops it:

* the lane is not locked, which includes a disabled lane,
* the lane is in mode NONE,
* the lane is hunting and the word reaches the head of the buffer ahead of a sync word,
* the word is in a buffer that is flushed, or emptied because its lane is not locked,
* the word arrives while the buffer is full,
* the word is in a row that the stale-row rule drops (section Release Loop),
* the word is still in the core when a core reset takes hold,
* in the B stepping, the word is in a row of skip words (section ECO 1, Skip Rows).

The testbench counts a word that one of these rules drops as delivered, and any other accepted word that does
not reach a slot as lost.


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

A control word with the sync payload is a sync word at any position. It is not descrambled, does not advance
the descrambler, restarts the CRC and sets its buffer entry's sync flag.

A metaframe is ``mf_length`` words long (128 to 4095, default 2048). The sync word is at position 0, the
scrambler state word at position 1 and the diagnostic word at position ``mf_length`` − 1. The others are data
or skip words.

A word is taken as the scrambler state word only at position 1, and only when it is a control word whose
bits 63:58 are 6'b001010. While the lane is locked, position 1 is the valid word that follows the word at
which the metaframe position counter reaches the boundary, even when the sync word there was damaged, unless
that damaged word drops the lock. The receiver keeps whether the last valid word was at the boundary, so
cycles without ``lane_valid`` between the sync word and the state word, and a new ``mf_length`` committed in
them, do not move position 1. While the lane is not locked, position 1 is the valid word right after a sync
word. A word with the state type at any other position is descrambled like a data word, because a scrambled
skip or diagnostic word can show the state type in its top bits.

The diagnostic word is the word at position ``mf_length`` − 1 of a locked lane, whatever its framing and type
bits. The receiver marks it from the metaframe position counter. A
word with the diagnostic type at any other position is an ordinary word, which the CRC covers like a data word.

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
the scrambler state word and bits 31:0 of the diagnostic word are taken as zero. A locked lane compares bits
31:0 of the diagnostic word with the CRC so computed and counts a CRC error when they differ.

Each lane has three 16-bit counters, which wrap and are cleared by a core reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - CRC errors
     - diagnostic words with a wrong CRC while the lane is locked
   * - Lock losses
     - drops from locked to hunting after four misses. A disable clears the lock without counting.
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
     - the lane is disabled, is in no port's active map, or its port is disabled (a lane disabled while its
       port is released stays in RUN until the release ends)
     - every word is dropped and the buffer stays empty
   * - HUNT
     - the lane's port is hunting
     - the head is dropped, one word a cycle, until a sync word is at the head, which is then held
   * - RUN
     - the lane's port is released
     - the head is read only on the aligner's read command, at most once a cycle

A flush command sets the read pointer to the write pointer for one cycle. This empties the buffer and keeps
a word written in the same cycle. While the lane is not locked (the receiver's lock state), the buffer is
emptied in this way in every cycle, whatever its mode. The only word that it then keeps is one written in the
same cycle, the sync word that gains the lock, so the buffer never holds a word written before the lane's
current lock. A write into a full buffer is an overflow. The word is dropped and the lane reports the event
to its port's aligner.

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
     - the receiver's lock state, which the buffer does not register. The buffer, the aligner and the snapshot
       take it from the receiver's register of edge 3, one edge before the other flags.
   * - misaligned
     - a read in RUN found an entry whose sync flag differs from the expected sync bit sent with the read


Port Alignment
==============

A port is DISABLED while its active map is disabled, and otherwise in HUNT or RELEASED.

In HUNT the member lanes are in mode HUNT, and the aligner checks their status each cycle for a time-out
first. If any member shows over_window or overflow, the deskew window has run out. The aligner then flushes
all members, counts an alignment error and stays in HUNT. This holds even when all members show hold in
that same status cycle, so the time-out has priority over a release. Otherwise, when all members show hold
in the same status cycle and every member lane is locked and enabled in that cycle, the port is released and
its row counter starts at 0, the sync row. The lock and the enable are the receiver's lock state and the lane
enable register of that cycle, not the buffer's registered status. A port therefore never releases on a member
that has lost lock or whose enable has just been cleared. It hunts, with an alignment error each time its
window runs out, until that lane is enabled and locked again. A hunting port that has a map pending takes it
at once. The aligner of a hunting port ignores the status for three cycles after a flush or a map change,
because the status does not show the command before then.

In RELEASED the member lanes are in mode RUN and the aligner reads at most one row a cycle. The row counter
counts rows modulo ``mf_length``, and the expected sync bit sent with each read is 1 for row 0. The release
ends when a member reports misaligned, loses lock or overflows. When the aligner has decided no read at 256
edges in a row, it also ends the release at the next edge. The aligner then flushes all members, counts an
alignment error, takes a pending map at once if there is one, and returns to HUNT (or to DISABLED, if that map
is disabled). Because a flush on a time-out or at the end of a release empties all member buffers, a port that
hunts again starts with no backlog.

A read that finds the wrong sync flag shows as misaligned two edges after its read decision, so the rows decided
in the two cycles between are still read before the flush. They are delivered as usual, like the row that found
the wrong flag.


Release Loop
------------

The release loop is fixed at two cycles. In trip 1 (edge 4 to edge 5) each lane's status travels to the
strip centre, is masked by the port's map and is AND-reduced, and the read decision is registered. In trip 2
(edge 5 to edge 6) the read enable and address return to the member macros, which capture them, and the
read pointer advances. The status that the aligner sees therefore lacks the reads it issued in the two
previous cycles. The aligner counts these reads in flight and reads a row only when each member's count,
less the reads in flight, is at least 1. One row a cycle is more than the 0.75 words a cycle that each lane
brings, so the latest lane of a port does not build a backlog.

A backlog can still build while a released port waits on one member, for example when a swap at the sync row
drops the lane that held the port back. To keep the latency limit of 12 cycles, a row is read but not
delivered when every member's count, less the reads in flight, is 4 or more. Every member then holds at least
three newer words behind the row, so the row would reach the slots 12 or more cycles after its last word
arrived. Such a stale row advances the read pointers and the row counter as usual, but ``slot_valid`` stays
low for it, and its words are dropped by rule. The rule applies to every row, the sync row read at a release
from HUNT or at a swap included. Each port counts its stale rows in an 8-bit counter that wraps and is cleared
by a core reset (``PORTp_STATUS`` bits 15:8 in Scheat-ILX Interface).


Deskew Window
-------------

The skew S between two members of a port is the number of words that the early lane has written behind its
sync word up to and including the cycle in which the late lane's sync word is written. In the next status
cycle the late lane shows hold and the early lane shows a count of S + 1. Because over_window has priority
over a release, a port with S of 56 or less is released and a port with S of 57 or more times out.

The window also keeps a port from bonding lanes a whole metaframe apart. Suppose a hunt starts after the
early lane's sync word has passed but before the late lane's. The late lane then holds first, and the early
lane's next sync word arrives about ``mf_length`` − S words later. A wrong bond needs this to be within the
window, which needs ``mf_length`` of 112 words or less. The metaframe is therefore at least 128 words long, and
the testbench uses 128.

The lanes of a port must reach the block within 56 words of each other. A skew of 57 to ``mf_length`` − 57 words
keeps the port timing out, and one of ``mf_length`` − 56 words or more bonds sync words a metaframe apart. The
bounds that depend on ``mf_length`` are exact when both lanes carry words in the same cycles.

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
released port takes it at the first decision with its row counter at 0, and reads the sync row at that decision
if every member of the new map holds a word beyond the reads in flight. The sync row is the first row read under
the new map. There are two exceptions:

* If the new map names a lane that the old map does not, the port issues no read for the sync row. It takes
  the new map there and returns to HUNT without a flush of the old members, which then hold on their sync
  words at once.
* If the new map is disabled, the port becomes DISABLED at the sync row without reading it.

When a port takes a new map, in any state, each lane that the new map adds to the port is flushed in that
cycle and then hunts. This also holds for a lane that moves from one port to another. No word that a lane
took before it joined can then reach a row of its new port, and the deskew window applies to the joining lanes
as usual.

Lane modes follow from the active maps, the port states and the lane enables. A member of a hunting port is in
mode HUNT and a member of a released port in mode RUN. A lane in no enabled active map, or a disabled lane, is
in mode NONE, with one exception. A lane whose enable is cleared while its port is RELEASED stays in RUN and
follows its port. Its receiver drops the lock at once, so the port ends its release, and the lane goes to NONE
as the port leaves RELEASED. Rows already issued therefore read the lane whole, and no torn row is delivered.
A lane configuration commit (lane enables and ``mf_length``) is refused if ``mf_length`` is below 128. A new
``mf_length`` takes effect in the aligners' row counters at once, and in each lane receiver at its next expected
sync word, which still comes at the old spacing. A locked lane whose metaframes do not match it loses lock after
four misses and locks again on four sync words at the new spacing, and a released port whose rows do not match
it ends its release as misaligned. The port then hunts again.

A map-select bit travels with each row. The aligner sends a go bit (low for a stale row) and the active bank
index of each port with its read, and both are delayed alongside the row from the aligner register to the
slot register. Each stage applies the bank of the row it holds, so a swap does not tear a row and unmapped
slots carry no row of the old map. After a port changes its active bank, at a swap, by the added-lane rule or
at the end of a release, the bank it left is still used by the rows in flight. The controller holds the next
commit, for that port or any other, neither checking nor acknowledging it, until the last of those rows has
left the slot register. The bank that the port left is therefore written no sooner than ``XBAR_STAGES`` + 3
cycles after the bank change, and its lanes and slots are not handed on while rows still use them. While a
commit for a port is checked and applied, that port makes no swap. A released port that reaches its sync row
with a map pending in that time issues no read until the commit is done, and then swaps to the map that is
pending.

The ring raises the commit request at the second ring edge after the edge that samples the COMMIT write, or
later while it waits to see the acknowledge of the commit before low (for four ring cycles in a row after an
abort or a ring reset). The core checks the commit in the cycle before the sixth core edge after the request
rises (the seventh if the synchronizer's first flop misses the rise), or later while the controller holds it for
rows of a left bank. At that edge it applies a lane configuration, a flag clear (B stepping) or a refusal, and
it writes an accepted map at the next edge.

The outcomes seen from the ring are given in Scheat-ILX Interface, section Commits.


Reload
------

A core reset clears the maps, so the ring commits them again from its committed copies through the same
checked path. The core sets a reload flag at core reset and holds it high towards the ring, through a
``sync_2ff``, until it has applied a whole reload sequence in order since that reset. The sequence is the
lane configuration (target 4) and then ports 0, 1, 2 and 3 (targets 0 to 3). Only commits that carry the
reload bit count, and a refused step counts as applied. A step out of order restarts the count, and a lane
configuration step counts as the first step of a new sequence.

The ring starts a reload whenever it sees the flag high, no reload running, the core out of reset, its
acknowledge low and no commit busy. It never starts one from the sampled reset level alone, because a short
core reset can fall between two ring edges. A core reset during a running reload clears the core's count, so
the flag stays high and the ring runs a whole new reload once the current one ends or is aborted.


Core Pipeline
=============

Cycle 0 is the cycle in which a word is on the lane pins. At ``XBAR_STAGES`` = 1 the registers are:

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
     - undo inversion, descramble, detect sync and state words, mark the diagnostic word by its position
   * - 3
     - buffer write
     - macro write, entry flags, write pointer, lock and CRC state (the buffer, the aligner and the snapshot
       take the lock state from here)
   * - 4
     - lane status
     - count, hold, over_window, overflow and misaligned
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
     - slot
     - lengthwise traverse and 12:1 select at the slot column, then valid, port tag, control flag and output
       register

``XBAR_STAGES`` counts the registers between the read register and the slot pins, the slot register
included. At 2 a crossbar register follows the select at the slot column, and at 3 a register is also added
halfway along the traverse.

The latency of a row runs from the cycle in which its last member lane's word is on the pins to the first
cycle in which the row is on the slot pins. That word is written at edge 3 and seen in status at edge 4.
Because the reads in flight are counted exactly, the aligner reads the row at edge 5 when there is no
backlog, and the row reaches the slot register at edge 8. The latency is therefore 8 cycles at
``XBAR_STAGES`` = 1, 9 at 2 and 10 at 3, against the limit of 12. The early lanes of a port hold more words,
but they do not delay the row, and the stale-row rule of section Release Loop keeps a row read from a backlog
within the limit.


Floorplan and Clocking
======================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - Outline
     - core of 334.368 x 66.42 um (246 rows) inside a margin of 2.16 um, die 338.688 x 70.74 um, aspect 5.03:1,
       fixed at RTL freeze from a starting utilization of 45%
   * - Lane columns
     - twelve columns of 27.864 um (516 sites), lane 0 at the west end in the PHY's lane order
   * - Macros
     - macro i at the east side of column i with its 2.16 um keep-out inside the column, flush with the south
       core edge, upright (R0) with its pins on the west face on M4, 8.36 x 28 um
   * - Lane logic
     - west of its macro and above its south pins, facing the macro's write and read pins
   * - Crossbar and slots
     - the 36 um band above the macros and their keep-out, each slot's select and output registers above its column
   * - Aligners and controller
     - the strip centre, between columns 5 and 6
   * - Ring node and snapshot copies
     - the west end, beside the ring pins
   * - Signal layers
     - M2 to M7 for signals and M4 to M7 for clocks (M1 holds only cell pins and rails), with the lengthwise
       crossbar bus on M4 and M6
   * - Power grid
     - rails on M1 and M2 along every row, via stacks from the rails to M9 straps (a VDD and VSS pair every
       9.45 um, a third of a column), M8 straps joined to M9 (a VDD and VSS pair every ten rows), and M5
       straps over each macro from its M4 supply pins to M8

The plan had rails on M1 alone. Each rail is doubled on M2, as in the kit's own grid, because an 18 nm M1
rail alone drops over twice as much between straps. M8 and M9 carry only power.

Lane pins are on the south edge, each lane's pins in its column west of its macro. Slot s pins are on the
north edge above column s. The ring and scan ports are on the west edge. ``core_clk`` and ``core_rst_n``
enter at the west end of lane 6's pin span (x about 170 um), clear of macro 5, which blocks M1 to M4 on the
south edge between lanes 5 and 6.

The root buffer of ``core_clk`` sits just north of its pin and drives a balanced trunk east and west along
the strip. Each macro's ``rclk`` and ``wclk`` hang on a clock buffer of the macro's own beside its pins.
That buffer is a sink of the register tree, so the macros are clocked with the flops and not ahead of them.
``ring_clk`` enters on the west edge and stays local to the west end. Static IR drop is held to 3% of each
rail, with each macro counted at 1.5 mW.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells (LVT) behind the ``clock_gate`` wrapper, with ``scan_en`` as test
enable. Each enable is ORed with the domain's synchronized reset, so a synchronous reset reaches all flops
whatever the maps held at power-up. In the revisions with the snapshot fix the gate of the core's snapshot
register is the one exception, and it is shut in reset (section Snapshot Handshake).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Gated registers
     - Clock
     - Enable
   * - Receiver and buffer control of each lane
     - core
     - the lane's enable, held until the lane has drained its words and its last read
   * - Data and control registers of each slot
     - core
     - the slot is covered by the active map of some port, or by its pending map or a bank with rows still in
       flight
   * - Each group of ring registers (staging, held commit data, committed copies, read copies)
     - ring
     - a write or load of that group
   * - Registers with an enable
     - both
     - inferred by synthesis

``slot_valid`` and ``slot_port`` are on flops that are never gated. Synthesis uses LVT for flops and clock
buffers, and SLVT only where a path needs it, for at most 25% of the cells.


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
     - four-phase, requested by the ring all the time. The core loads all counters and status into a held
       register and acknowledges, and the ring copies that register into its read copies (section Snapshot
       Handshake).
   * - Reset status
     - both ways
     - the other domain's synchronized reset and its reset pin, each through a ``sync_2ff`` of its own. A
       domain takes the other as in reset while either shows it.
   * - Reload flag
     - core to ring
     - through ``sync_2ff``, see section Reload

The reset pin is watched besides the synchronized reset because, at power-up, the other domain's reset
synchronizer is unknown until its clock has run with the pin low. Only the pin then tells a domain that the
other's handshake signals are not yet valid.

The commit handshake is idle on both sides in reset, so a reset of one side does not look like a request to the
other. So is the snapshot handshake of revision A. In the revisions with the snapshot fix the core's side of
the snapshot handshake has no reset, and it keeps its state through a core reset until it sees the ring's
request low (section Snapshot Handshake). The core ignores a commit request while it sees the ring in reset.
The ring ends a commit at once with an aborted result if it sees the core in reset when the commit would start
or while it runs. An aborted commit may still be applied by the core, whose synchronized request can stay high
after a short reset, and the core may then raise its acknowledge. After an abort, and after a ring reset, the
ring therefore raises no new request until it has seen the acknowledge low for 4 ring cycles in a row. Software
reads the abort status and commits again, as Scheat-ILX Interface, section Commits, describes.

Snapshot Handshake
------------------

The ring answers each read of an RO (core) register from its read copies (``status_copy`` in ``ring_node``),
which the snapshot handshake refreshes all the time. A snapshot holds the counters and status of every lane and
port, 696 bits in revisions A, A1, A2 and A3 and 700 in the B and C steppings, whose bits 699:696 are the
high-water flags. This section describes the revisions that carry the snapshot fix (ECO 4): A1, B2, C0 and the
repair revisions A2, B3, C1, A3, B4 and C2. What differs in the revisions without it is given at its end.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 54

   * - Register
     - Clock
     - Reset
     - Next value
   * - ``snap_req``
     - ring
     - 0
     - 0 at the copy, 1 when it and ``snap_ack_sync`` are both 0, otherwise unchanged. The core's reset does
       not reach it.
   * - ``snap_req_sync``
     - core
     - none
     - ``snap_req`` through ``u_sync_snap_req``, a ``sync_2ff`` whose reset input is tied high
   * - ``request_seen``
     - core
     - none
     - ``snap_req_sync`` & (``request_seen`` | ``rst_n``)
   * - ``snap_data``
     - core
     - none
     - ``snap_status`` when ``request_rise`` = ``rst_n`` & ``snap_req_sync`` & ~``request_seen`` is 1,
       otherwise unchanged
   * - ``snap_ack``
     - core
     - none
     - ``snap_req_sync`` & ``request_seen``
   * - ``snap_ack_sync``
     - ring
     - 0
     - ``snap_ack`` through a ``sync_2ff``
   * - ``status_copy``
     - ring
     - 0
     - 0 at every ring edge before which the ring sees the core in reset, otherwise ``snap_data`` at the copy,
       a ring edge before which ``snap_req`` and ``snap_ack_sync`` are both 1

Here ``rst_n`` is the core's synchronized reset (``core_rst_sync_n``), and the ring sees the core in reset while
``core_in_reset_sync`` is 1, which CORE_STATE bit 0 shows.

A round starts when the ring raises ``snap_req``. The core sees the request two core edges later while
``request_seen`` is still 0, loads ``snap_data`` at the next edge and raises ``snap_ack`` one core cycle after
the load. The ring sees the acknowledge two ring edges after it rises and copies at the next ring edge, at
which it also lowers the request. The core drops the acknowledge once it sees the request low, and the ring
raises the request again at the edge after it sees the acknowledge low. A round takes six ring cycles (51 core
cycles), and the copy comes three ring edges after the request rises, about 21 ns after the load. The
constraints bound every path from the core to the ring to one core period, so the loaded value has settled
long before the copy. A load closer to the copy than that bound can let the copy take a mix of old and new
bits, which no timing check sees.

The Rule
~~~~~~~~

A core reset of any length from three core edges, at any phase of the ring clock, must leave ``snap_data``
unchanged, and the core must load it again only after it has seen the request low. The ring then copies only a
register that holds still, and every read answers as Scheat-ILX Interface, section Requests That Meet, states.
Three core edges is the shortest reset that Scheat-ILX Interface, section Resets, allows. ECO 4 changes only
the core's side of the handshake. It takes every flop there out of the core's reset and shuts the register's
clock gate in reset:

* ``snap_data`` has no reset. In revision A the core's reset cleared it at E3, while the ring could still copy
  it on its view of the acknowledge, which is two ring edges old. A register that no reset reaches still holds
  the snapshot that a copy already due expects. It needs no reset value, because the core loads it before its
  first acknowledge once the clock rule of section Ring Reset and Power-Up is met.
* ``request_rise`` contains ``rst_n``, so the clock gate that synthesis infers from this enable is shut at
  every core edge from E3 after ``core_rst_n`` falls to E2 after it rises.
* ``request_seen`` has no reset. While it is 0 its next state is ``request_rise``, so it rises only with a
  load, and never in reset. While it is 1 it follows ``snap_req_sync``, in reset too, so it falls once the
  core sees the request low. A request that the core has served stays marked through a reset, and the core
  does not load again for it. A request that rises during a reset stays unmarked until the core loads for it.
* ``snap_ack`` has no reset. It rises one core cycle after a load and falls once the core sees the request
  low, whatever the core's reset does. A short reset therefore cannot drop an acknowledge that the ring may
  still act on, nor raise one for a register that was not loaded for the request.
* The request's synchronizer (``u_sync_snap_req``) has no reset, so it carries the ring's request level through
  a core reset. With a reset value of 0 it would look like the request low, and after a reset of three or four
  core edges that begins just after the ring has seen the acknowledge, the core would load again on the
  ring's standing request at the edge at which the ring copies. At power-up it is unknown until it has
  sampled the ring's request, which the ring's reset holds low.
* The ring's side is revision A's. Its request is a plain four-phase handshake that the core's reset does not
  reach. While the ring sees the core in reset it only clears its copies, and a clear takes priority over a
  copy. A request that the ring withdrew at a core reset could leave an acknowledge on its way, which the ring
  would then pair with its next request (Scheat-ILX Design Review, row J10).

The gate of ``snap_data`` is the one exception to the rule that every clock gate is open while its domain's
reset is asserted (section Floorplan and Clocking). That rule lets a synchronous reset reach a flop whatever
its enable held at power-up, and this register has no reset to receive. A gate left open in reset would undo
the fix even with the register's reset removed, because the register would then load at every core edge of
the reset, at E3 with the counters as they stood before it and from E4 with the counters that the reset
cleared at E3. The enable is 0 in reset whatever the power-up state, since ``rst_n`` is 0.

The core loads only in the cycle after it sees a request rise that it has not served, and it acknowledges only
after that load. The ring raises a request only once it has seen the acknowledge of the one before fall, so
the acknowledge on which the ring copies rose after the request that the copy answers. The ring first samples
that acknowledge at least one core cycle after the load, sees it at the next ring edge and copies at the one
after, so each copy comes more than two ring cycles after the load that it takes. The next load waits until
the core has seen the request low, which the copy itself brings about. No load can therefore come between the
ring's first sample of an acknowledge and the copy that uses it, and no load can meet a copy.

The core's side works through a core reset, but it accepts no transfer while the core is in reset, as the
reset rule of Scheat-ILX Interface, section Resets, asks of every port. In reset the core neither loads nor
raises an acknowledge for a request that it has not served, because ``request_rise`` contains ``rst_n`` and
``request_seen`` cannot rise. What it keeps through the reset only ends a round that it took while it ran. An
acknowledge that is high stays high until the request falls, and the copy that the ring takes on it holds a
register that the core loaded before the reset and that the reset does not change. Such copies come before
CORE_STATE bit 0 rises, or during a reset that the ring misses. The ring's port is not in the core's reset. It
answers every read, from its copies or with status 1 while it sees the core in reset.

Core Reset
~~~~~~~~~~

The ring sees a core reset when a ring edge samples ``core_rst_n`` or ``core_rst_sync_n`` low. Each reaches
CORE_STATE bit 0 through a ``sync_2ff`` of its own on ``ring_clk``. The figures below are derived from the RTL
at the nominal clocks for pulses of three core edges or more. E1, E2 and E3 are core edges and rk is the k-th
ring edge, both counted from the change of ``core_rst_n``, with setup met at the first of them. A synchronizer
flop that samples its input as it changes can settle either way, and this moves a figure by one ring edge. The
reset sweep judges CORE_STATE bit 0 at every ring edge against a model of the two synchronizers, which covers
the first two rows, and it asks that every pulse longer than 7.2 ns be seen. No check compares the first copies
with this table (section Checks).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Ring edge or length
   * - CORE_STATE bit 0 rises, after ``core_rst_n`` falls
     - r2
   * - CORE_STATE bit 0 falls, after ``core_rst_n`` rises
     - r2 or r3
   * - First copy after a reset that the ring sees, after CORE_STATE bit 0 falls
     - first to sixth ring edge
   * - First copy of a snapshot taken after the reset, after ``core_rst_n`` rises, seen or missed
     - r3 to r9
   * - Longest ``core_rst_n`` pulse that the ring can miss
     - about 6.1 to 7.1 ns

The first ring edge after a change of ``core_rst_n`` (r1) samples the pin, and the pin's synchronizer passes it
on at r2. ``core_rst_sync_n`` changes at E2, 0.94 to 1.88 ns after the pin, and its synchronizer passes the
change on at the second ring edge after E2. After a fall the pin's synchronizer is never the later one, so
CORE_STATE bit 0 rises at r2. A pulse that has ended before r1 shows only on ``core_rst_sync_n``, which is low
from E2 after the fall to E2 after the rise. That span ends less than 1.88 ns after the pin rose, so the only
ring edge that it can hold is r1, and the bit then rises at r2 as well. After a rise the bit falls at r3 when r1
comes between the pin and E2, and at r2 otherwise.

A pulse of three core edges or more is longer than the delay to E2, so the two spans overlap, and together they
last the pulse's length plus 0.94 to 1.88 ns. The ring misses the reset only if no ring edge falls in that
span, which needs a pulse shorter than the 8 ns ring cycle less that delay. The delay depends on the core
clock's phase at the rise. Every pulse of about 7.1 ns or more is seen, and a shorter one may or may not be.

A read that the ring samples at a ring edge is answered from the values after that edge (Scheat-ILX Interface,
section Register Ring). A reset that the ring sees goes as follows. Let S be the ring edge at which CORE_STATE
bit 0 rises and F the edge at which it falls.

#. From E3 after ``core_rst_n`` falls the load enable is 0, and ``snap_data`` keeps its value.
   ``request_seen`` cannot rise. ``snap_ack`` rises at E3 only after a load at E2, where ``rst_n`` is still 1,
   and it cannot rise later in the reset. Both fall only once the core sees the request low.
#. A copy that falls due before S takes the unchanged register, so a read sampled before S returns the last
   snapshot with status 0.
#. While ``core_in_reset_sync`` is 1 the read path answers every RO (core) register with status 1 and data 0,
   whatever the copies hold, so reads sampled from S to F - 1 return status 1 and data 0. The copies are
   cleared at every edge from S + 1 to F, the edges before which the ring sees the reset. The handshake runs
   on meanwhile. A copy that falls due at those edges clears instead, and the ring lowers its request as after
   any copy.
#. A core in reset serves no new request. A request that it sees rise during the reset waits, with no
   acknowledge, until the core runs again.
#. The core runs again from E3 after ``core_rst_n`` rises. It loads for a waiting request at E3 and
   acknowledges at E4, and the ring copies that snapshot at r3 or r4, which is F + 1 or F + 2. If no request
   was waiting, the first copy comes in a later round, at F + 6 at the latest, because a round takes six ring
   cycles and a copy that falls due at F clears. Reads sampled from F until that copy return status 0 and data
   0 from the cleared copies. Every field of the snapshot is also 0 in the core's reset (the counters, lock,
   port state DISABLED, the pending swap and the high-water flag).

A reset that the ring misses leaves CORE_STATE bit 0 at 0 and the copies as they are. The core keeps
``snap_data``, ``request_seen`` and ``snap_ack`` through it and runs again from E3 after ``core_rst_n`` rises.
A copy that falls due takes the last snapshot. A request that the core served before the reset is not served
again, and one that it had not served is served once the core runs. The last load for a request served before
the reset comes at E2 of the fall at the latest, and its acknowledge by E3 of the fall, while the pin is still
low. The ring therefore copies that snapshot by r3, and the first snapshot taken after the reset one round
later, by r9. Reads return the last snapshot with status 0 until then. A pulse of one or two core edges, which
the interface does not allow, can rise before E3 of its fall and then delay that copy to r10.

The first copy after F can also be the last snapshot from before the reset. That happens when the core loaded
it before E3 of the fall of the reset that the ring sees, and the ring first samples its acknowledge at F - 1
and copies on it at F + 1. A single reset cannot do this. A running core loads two to three core cycles after
the ring raises a request, so a reset that takes hold after that load fell after the request rose, and the
ring samples it at the next ring edge at the earliest. F then comes no earlier than the edge at which the copy
of that load falls due, and that copy clears. The case needs a load that a first core reset held back from its
request, made once the core runs again and before E3 of the fall of a second core reset, which the ring sees
for one or two ring cycles. The second reset's pin can fall before or after that load. The copy is whole,
because it comes more than two ring cycles after the load, and it answers with status 0. The next copy, six
ring edges later and by r9 after the second reset rises, takes a snapshot from after the reset.

Ring Reset and Power-Up
~~~~~~~~~~~~~~~~~~~~~~~

In this section the edges are those of ``ring_clk``, counted from the change of ``ring_rst_n``. A ring reset
does not reach the core's side of the handshake. At the third ring edge after ``ring_rst_n`` falls the ring
clears its copies and its request, and the core drops its acknowledge at the third core edge after that. The
ring's reset also clears both synchronizers of the core's reset status. At the third ring edge after
``ring_rst_n`` rises the ring raises its request again, its synchronizer takes its first sample of the
acknowledge, and CORE_STATE bit 0 still reads 0. From the fourth ring edge the bit follows the core again. With
the core running, the first copy, at the sixth ring edge, is a new snapshot. Reads of RO (core) registers
sampled at the third ring edge return status 0 and data 0, and those sampled at the fourth and fifth return
data 0 with CORE_STATE bit 0 as their status. A core in reset leaves the request waiting until it runs, as in
section Core Reset.

After its reset the ring does not wait to see the acknowledge low, because its synchronizer reads 0 by reset.
It relies on the core having dropped the acknowledge before the third ring edge after ``ring_rst_n`` rises,
which is at least three ring cycles after the request fell, since the pin is held for three ring edges. The
core needs four edges in that span. The first two take the low request through its synchronizer, the third
drops ``request_seen`` and ``snap_ack``, and one more is needed when the first synchronizer flop samples the
request as it falls. The fourth must come at least one core period before the ring's sample, which is the
bound of the path from ``snap_ack`` to the ring. A running core clock gives about 25 edges in that span. A
stopped or much slower core clock would leave the old acknowledge high, and the ring would pair it with its new
request and copy an old register, as in Scheat-ILX Design Review, row J10.

At power-up ``snap_data``, the request's synchronizer, ``request_seen`` and ``snap_ack`` are unknown, and so is
the ring's request until the ring's reset takes hold at the third ring edge with ``ring_rst_n`` low. The same
four core edges are needed after that ring edge. Core edges before it do not count, because the request can
still be high. The core clock may start late at power-up, so ``ring_rst_n`` must stay low until ``core_clk``
has given at least four rising edges after the third rising edge of ``ring_clk`` (Scheat-ILX Integration
Notes, section Resets and Reload). The rule meets the bound above with room to spare, because the ring's
first sample comes at the third ring edge after the pin rises, at least two ring cycles later. Three core edges
are enough only when the first synchronizer flop samples the low request cleanly. After the four edges
``request_seen`` and ``snap_ack`` are 0, in reset or not, and the core's reset shuts the register's gate.

If ``core_rst_n`` rises first, the core runs with the request low and loads on the ring's first request once the
ring runs. If ``ring_rst_n`` rises first, the ring raises its request at the third ring edge after the rise. A
core in reset neither loads nor sets ``request_seen`` for that request, so the request waits without an
acknowledge until the core runs, and the core then loads for it. In either order the first copy follows the
first load, and reads return data 0 until then, with status 1 while CORE_STATE bit 0 is 1.

Without the rule the ring can run and raise its request before the core clock has cleared the handshake. A
``request_seen`` that powered up at 1 then follows the high request through a short core reset, the core
acknowledges without a load, and once CORE_STATE bit 0 has fallen the ring copies a register that was never
loaded, with status 0 (Scheat-ILX Design Review, row K1). A scan test can leave the same state, so after it the
ring must be reset as well as the core, with ``core_clk`` running.

Checks
~~~~~~

The checks below run on A1, B2, C0 or a repair revision, whose sources ``SNAPSHOT_REVISION`` names. Their
results are in run records Checks of the Snapshot Fix in A1 and B2 and Checks of the Snapshot Fix for Release
1.3. Scheat-ILX Design Review, rows H3 to K17, lists what each must show.

``make snapshot-proof`` proves these properties.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Property
     - Assertions
     - Statement
   * - the rule
     - ``hold_kept``, ``hold_no_load``
     - From the core's acknowledge until the core sees the ring's request low, ``snap_data`` keeps its value
       and no load happens. A low that only the core's reset puts on the request's synchronizer does not end
       this span.
   * - ring side
     - ``copy_kept``
     - ``snap_data`` does not change from the load that a copy takes until that copy, which includes the span
       from the ring's first sample of the acknowledge.
   * - pairing
     - ``copy_acknowledged``
     - The acknowledge on which the ring copies rose after the load for the request that the copy answers.
   * - first load
     - ``copy_loaded``
     - The ring copies only a register that the core has loaded since the request that the copy answers
       rose.

The proof starts from free values of ``snap_data``, the request's synchronizer, ``request_seen`` and
``snap_ack``, with the ring in reset. Both clocks are free at any phase, with 8 or 9 core edges in every ring
cycle from power-up, which is tighter than the clock rule of section Ring Reset and Power-Up. A synchronizer's
first flop may settle either way when its input changed in the step before the sampling edge. Core resets of
three core edges or more and ring resets of three ring edges or more come at any time, alone or overlapping.

The proof must fail with a counterexample on each damaged source below. ``make snapshot-proof-damaged`` runs
the first two, and ``make snapshot-proof-mechanisms`` the other four on a copy of the revision that
``SNAPSHOT_MECHANISM_REVISION`` names.

* revision A
* A1 with the ring's withdrawal of its request at a core reset, as the ring node had it before commit 869f246
* ``request_seen`` reset by the core
* ``snap_ack`` reset by the core
* ``u_sync_snap_req`` reset by the core
* the register's gate open in reset

Because the rule's span ends only when the ring's own request has been low, a request synchronizer that the
core's reset clears already fails the rule. No damaged source fails on ``copy_kept`` alone.

``make snapshot-proof-no-clock-rule`` lets the core clock start at any time after power-on and run at 8 or 9
edges a ring cycle from then on. The proof must then fail on a copy of a register that was never loaded, and
the target passes only when it does. It shows that the clock rule is needed and proves nothing about the
design. A core clock that stops or slows during a later ring reset is not covered by any proof.

``make snapshot-reset`` runs the bench's reset sweep, 1043 cases, each twice. It places core resets of three
core edges to 600 cycles over a whole snapshot round at eight ring phases 117.6 ps apart, and it adds ring
resets alone, overlapping core and ring resets in both orders, back-to-back core resets and power-up in either
order under the clock rule. The first run of a case reads LANE2_ERRORS, an RO (core) register, in every frame
slot around its resets, the first frame that the ring answers after a ring reset among them. It fails on an
answer that Scheat-ILX Interface, section Requests That Meet, does not allow there or in that order. The second
run reads CORE_STATE in the same slots. In both runs every read is judged by the ring edge before the one that
sampled it. The read must answer status 1, and CORE_STATE bit 0 must read 1, exactly when that edge sampled
``core_rst_n`` or ``core_rst_sync_n`` low, which the bench takes from a two-flop model of the core's reset
synchronizer. A read sampled at the third ring edge after ``ring_rst_n`` rises must answer status 0, and
CORE_STATE 0 there. A core reset longer than 7.2 ns must show in bit 0. CORE_STATE bit 1 must read 1 from the
core edge that takes a reset until one ring cycle after the core runs again and 0 before the first reset, and
it must not rise again without a reset. Outside those spans either value passes.

Every run of the sweep also watches the snapshot register. It fails on a load or a change of ``snap_data`` in
the core's reset, from the acknowledge until the core sees the request low, or from the ring's first sample of
an acknowledge until the copy, and on a copy of a register not loaded since its request rose. A run must end
with the bench's pass line.

The simulation has no metastability, so a ring edge within 2 ps of a change of ``core_rst_n`` or of the
model's ``core_rst_sync_n`` may take either value, and only the proof excludes a mixed copy. The watch and the
CORE_STATE judgment read the RTL's internal names and run on the RTL alone. The sweep does not compare the
first copies after a core reset with the ring edges of section Core Reset.

Each damaged sweep copies A1 with one line changed and must fail. The last two must fail in the part of the
sweep named here.

* ``make snapshot-reset-damaged``, with ``request_seen`` cleared in reset, over the resets of 3 and 4 cycles
* ``make snapshot-reset-gate-open``, with the register's gate open in reset, in the watch
* ``make snapshot-reset-state-pin-only``, with CORE_STATE bit 0 taken from ``core_rst_n`` alone, in the
  judgment of the ring's view of the core reset

``make sync-pairs`` reads a routed netlist and finds the two flops of every ``sync_2ff`` and ``reset_sync``
of the RTL by their synthesized names. The second flop's D must be the first flop's output, or the output of
one inverting cell on it, which the scan flops need because they have only ``QN``. Such a cell may take no
other input than the domain's reset. A buffer or delay cell there fails, and ``make sync-pairs-damaged`` puts
one before the second flop of ``u_sync_snap_req`` and must fail. The check sets no bound on the distance
between the flops. It is among the own checks of every revision that ``make signoff`` judges.

The layout keeps each pair together where its stages run with ``SYNC_PAIRS=together``, which B4 and C2 do from
release 1.6 on (``flow/sync_pairs.tcl``). The placement puts the first flop, the reset or inverting cell and
the second flop side by side, the clock tree stage clocks the second flop from its first flop's leaf, and the
repairs leave that cell and the net into the second flop's D as they are, so that the path between the flops
meets hold on one leaf with no cell added. The first flop's output net, which also carries the scan chain to
the next flop, stays open to repair. The layouts of the other revisions keep their releases' results.

Revisions Without the Fix
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A, ECO 1, ECO 2, B0 and B1 keep revision A's handshake, whose ring side A1 and B2 share. The core's
reset clears ``snap_data``, ``request_seen``, ``snap_ack`` and the request's synchronizer at E3, and the
register's gate is open in reset. When ``core_rst_n`` falls after the ring edge R at which
``snap_ack_sync`` rises with the request high, and E3 comes before R + 1, the ring copies the cleared register
at R + 1, before it sees the reset, and a read taken there returns status 0 and data 0. On silicon E3 can meet
R + 1, and the copy can then take the last snapshot with some of its set bits cleared. A reset that the ring
does not see can give the same copies while CORE_STATE bit 0 stays 0.

A reset too short for the ring to see gives a second case. The cleared synchronizer makes the core take the
ring's standing request for a new one, and it loads the register again at E5 after ``core_rst_n`` rises. That
load can come within one core period of the copy at R + 1, and on silicon the copy can then mix the cleared
register with the new snapshot, with status 0.

The fault stands as an erratum of these revisions (run record A Status Read as the Core Reset Takes Hold), and
Scheat-ILX Interface, section Requests That Meet, gives its workaround. The workaround covers both cases,
because the core's reload flag rises at E3 after ``core_rst_n`` falls, at the edge that clears the register and
before the second load.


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

The twelve macros take 12 x 8.36 x 28 = 2,809 um². The plan expected about 35,500 cells of logic and about
50,000 placed cells, and sized a first outline of 340.2 x 68.04 um from them. The first synthesis gave 44,074
cells at ``XBAR_STAGES`` = 1 and 45,676 at 2, and a trial placement of each gave 53,592 and 55,415 cells (run
record First synthesis and crossbar depth). ``XBAR_STAGES`` is set to 1, which comes nearest the planned size,
and the planned size is corrected to about 61,000 placed cells after scan, the clock tree and hold repair.
Nothing was added or removed to reach a size. The routed revision A holds 61,608 placed cells, sign-off's count
of standard cells without the macros, taps and fill (run record RTL Freeze and the Frozen Outline).

At RTL freeze the synthesized cells take 7,195 um² besides the macros. At a starting utilization of 45% the
core needs (7,195 + 2,809) / 0.45 = 22,231 um², which at an aspect of 5:1 is about 333 x 67 um. The core is
therefore twelve lane columns of 516 sites (27.864 um) by 246 rows of 0.27 um, which is 334.368 x 66.42 um
(22,209 um², 45.0%), and the die adds a margin of 2.16 um on each side, 338.688 x 70.74 um (23,959 um²).
The routed design fills 55.6% of the core (run record RTL freeze and the frozen outline).

Routing Tracks
--------------

Any lane can feed any slot, so all twelve 66-bit words (792 bits) cross each vertical cut of the strip. The
narrowest cut passes through a macro, which blocks M1 to M4 over its 28 um. The 38.4 um of M4 above the macro
gives 800 tracks at 48 nm and the 66.4 um of M6 gives 1,037 tracks at 64 nm, about 1,840 tracks in all. The bus
takes 43% of them before local wiring. Near the centre the release loop adds about 17 wires a lane and the
slot selects about 13 a slot, which brings a cut there to about 50%. The tightest cut is just east of
column 0, where most of the 696 snapshot bits and the 85 commit bits to and from the ring node join the bus.
That is up to about 1,570 wires, or 85% of the tracks, so you should check this cut first on the congestion map
at global route.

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
     - 68 pins (70 in lane 6) in the 14.2 um between the column's west edge and the macro's keep-out, 0.192 um
       or 4 tracks
   * - North
     - 816 (68 a slot), on M5
     - 68 pins in each 27.864 um column, 0.384 um or 8 tracks
   * - West
     - 141 (ring and scan ports), on M4
     - 0.432 um or 9 tracks over 66.4 um
   * - East
     - none
     -

Macro Read and Release Loop
---------------------------

The macro's only timing view is typical, and its read takes 218 ps there. With the 10% derate on macros that
is 240 ps, which leaves 671 ps of the 941 ps period, after the 30 ps setup uncertainty, for the flag select,
the short wire to the read register and its setup. Trip 2 ends at the macro's read enable and address, whose
setup is 50 ps typical (55 ps derated). Trip 1 and trip 2 each cross up to about 170 um between the centre and
the end lanes, and the crossbar traverse up to 334 um in one cycle. These long-wire delays, and the clock
insertion before the slot outputs, cannot be closed from the kit's data alone and are settled at placement
and global route. The macro figures are estimates, because they rest on a typical-only model.


B Stepping
==========

Revision A is the frozen design. The B stepping adds two functional changes to it, each made as a script on
the routed database of the revision before it, with the RTL change kept as a patch in ``eco/``. ECO 1 applies
to revision A and ECO 2 to the result of ECO 1, so the B stepping carries both. The clock tree, macros, pins,
power grid and outline are not changed. Each ECO moves at most 400 existing cells, and its new flops join
existing clock-gate leaves and scan chains.

ECO 1, Skip Rows
----------------

A row of port p is dropped when every word in it is a skip word. A word is a skip word when it is read from
the deskew buffer with framing 2'b10 and the payload 64'h1E1E_1E1E_1E1E_1E1E, which is the payload after the
receiver has undone the inversion and descrambled it. This is the same word that revision A delivers on the
slot with ``slot_ctrl`` at 1 and that payload on ``slot_data``.

For a dropped row, ``slot_valid`` stays 0 on every slot of the port in the cycle in which the row would have
been shown, and each of these slots keeps on ``slot_data``, ``slot_ctrl`` and ``slot_port`` the values of the last
row that it showed, which can be a row of another port or the zeros after a core reset. The words
of the row are dropped by rule. A row in which only some members show a skip word is not dropped and appears
whole, the skip words included.

The rule is applied after the buffers are read, so the release loop is unchanged:

* The aligner reads a row of skip words like any other row. The row advances the read pointers and the row
  counter, and the reads in flight are counted as before, so sync rows keep their place in the metaframe.
* A row of an aligned port at row counter 0 holds sync words, so it is never a skip row. A port whose members
  are misaligned can read skip words at row counter 0, or a row in which skip words and other words meet.
  The rule applies to the words as read: a row of skip words is dropped and any other row is shown, and the
  release ends on the misaligned status as in revision A.
* The stale-row rule applies first. A stale row is not shown and counts in ``PORTp_STATUS`` bits 15:8
  whether or not it holds skip words. A dropped skip row is not counted.
* The deskew window, the reads that decide a release and the buffer status are unchanged, since skip words
  stay in the buffers until they are read.
* The latency of a row that is shown is unchanged, 8 cycles at ``XBAR_STAGES`` = 1. A dropped row has no
  latency.

The members compared are those of the map under which the row was read, from the bank that travels with the
row. A row read under the old map just before a swap is therefore judged on the old map's lanes, and the sync
row under the new map on the new lanes.

Each buffer compares the word that its macro returns and registers a skip flag beside its read register at
edge 7. The row's bank is delayed to edge 7 as well. In the cycle before edge 8, the crossbar reduces the
skip flags of each port's members, masked by the lanes of the row's bank, and clears the valid bit and the load
enables of the port's slots for a row of skip words. The slots' data registers sit behind one clock gate a
slot, so the reduced bit reaches four loads a slot: the gate's enable, the valid flop and the two port tag
flops. Comparing before the read register keeps the 64-bit compare out of the traverse cycle. That cycle
already carries the lengthwise data traverse, and the new path adds a trip from the lane to the strip centre,
the reduction and a trip back to the slot. Revision A met the cycle with 50.2 ps of setup slack over all
paths, so the new path is timed at placement before it is routed. The change adds 16 flops (a skip flag per
lane and a bank bit per port).

The build uses ``XBAR_STAGES`` = 1, and only that depth is built and tested. At 2 the drop acts on the crossbar
register after the select and at 3 the flags and banks are registered with the halfway traverse, so the rule
is applied to the row at the stage where its lane words are selected.

A port can only lose rows to this rule, so the bench counts a dropped skip word as delivered for
``lane_words_per_kcycle`` and not as lost for ``words_lost``. A transmitter inserts skip words to fill gaps and
to adjust rates, so the workload carries them and still meets the figures of the specification.

ECO 2, High-Water Flag
----------------------

Each port has a sticky high-water flag, read as ``PORTp_STATUS`` bit 3. The flag is set at the core edge after a
cycle in which the lane status of any lane in the port's active map shows more than 48 entries (a count of 49
or more). A count of exactly 48 does not set it. Lanes of a pending map are not members until the port takes
the map, and a DISABLED port has no members. In terms of skew, the early lane holds about S + 3 entries while
the port waits, so the flag sets from a skew of about 46 words (section Deskew Window).

The flag records that a buffer of the port has been that full, whatever the cause. A released port with a
skew of 46 words or more sets it, and so does a hunting port that waits for a late member, for example a lane
that joins, relocks or hunts from the far side of its sync word, until the deskew window runs out.

The flag stays set until a flag commit clears it. This is a commit with target 5, whose held data carries a
mask of the ports to clear in its four lowest lane-list bits (Scheat-ILX Interface, section Commits). The core
checks it like any other commit: it is refused while the reload flag is high, and it waits while rows of a
left bank are in flight. An accepted flag commit clears the named flags in the check cycle and touches no map,
port state or lane. If a member of a named port shows more than 48 entries in that cycle, the set wins and the
flag stays 1. A buffer that passes 48 entries between the read of the flag and its clear is merged into the
event already read.

The flag is a core register on the ungated core clock. It reaches the ring as four more bits of the snapshot
(bits 699:696 of the snapshot word, one a port), so no new crossing is added. The snapshot takes about ten ring
cycles to go round, so a read in the first 16 ring cycles after the flag commit ends can still return the old
value. A core reset clears the flag, and the reload that follows leaves it clear. A commit aborted by a core
reset therefore leaves it clear too. A ring reset alone does not change it. The ring's copy reads 0 while the
ring is in reset and until the next snapshot arrives, and then shows the core's flag again. The change adds 12
flops (four flags, four snapshot bits and four ring copy bits) and a decode of target 5 on both sides of the
commit handshake.

Spare Cells, Revision B0
------------------------

The high-water threshold waits for the customer's board skew budget, which comes after the B stepping's base
layers are fixed. A change of the threshold, or any other small fix found later, must then be made in metal
and vias alone. The B stepping of releases 1.1 to 1.3 therefore carries a pool of spare cells, placed by a
stage of its own (``flow/spares.tcl``, ``make b0``) on the routed ECO 2. The B stepping with its spares is
revision B0, which release 1.1 judged and handed over as the B stepping. From release 1.2 on, B0 is the start
database of B2 (section Snapshot Fix, Revisions A1 and B2).

Groups
~~~~~~

The pool is built from groups of three kinds. Each group has one ``TIELOx1`` cell, which ties every input of
the group low. A plain site holds a gate group and a compound group side by side. A compare group holds what
one lane's high-water compare takes at any threshold.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 50

   * - Cell
     - Gate group
     - Compound group
     - Compare group
     - Used for
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     -
     - 1 each
     - masks, the ring node's register decode, the inverting last gate of a compare
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     -
     - 1 each
     - masks and decodes, one bit of a compare with a constant
   * - ``AND3x1``, ``OR3x1``
     - 1 each
     -
     - 2 each
     - runs of equal bits in a compare with a constant, wider masks
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     -
     - 1 each
     - three-input decodes, the inverting last gate of a compare
   * - ``INVx1``
     - 2
     -
     - 1
     - polarity, because every scan flop has only an inverted output
   * - ``AO21x1``, ``OA21x2``
     -
     - 1 each
     - 2 each
     - two different bits of a compare in one gate, the and-or terms of the aligners' reductions
   * - ``AOI21x1``, ``OAI21x1``
     -
     - 1 each
     - 1 each
     - the same with the inverting last gate
   * - ``AO22x1``, ``AOI22x1``
     -
     - 1 each
     -
     - a two-way select (mux) in the crossbar and the aligners
   * - ``XOR2x1``
     -
     - 1
     -
     - a compare of two registers
   * - ``BUFx2``, ``BUFx4``
     -
     - 2 and 1
     -
     - timing repair, and hold delay on a rerouted path
   * - ``SDFHx1``
     -
     - 1
     -
     - one new register bit near the group, such as a qualifier or a status bit in the core
   * - Cells with the tie cell
     - 13
     - 12
     - 18
     -

All spare cells are LVT (``_L``), like the flops and most of the logic around them. An instance is named
``spare_gNN_TYPE_K``: the group number, the cell's function in lower case (``nand2``, ``ao21``, ``sdfh``, and
``bufx4`` for the ``BUFx4``), and a count from 0 within the group. The tie cell of group NN is
``spare_gNN_tielo`` and its net ``spare_gNN_tie``. A spare is free while every input is on its group's tie net
and its output is open. Every sweep of the ECO stages skips cells whose names begin with ``spare_``, so that a
functional ECO never removes the pool.

A plain site is split into two groups so that each tie cell drives at most about three quarters of its load
limit (46.1 fF at SS). A single group with all 23 cells would load its tie to 46.7 fF. The heaviest tie is
that of a compare group, with 45 inputs and 35.6 fF.

Placement
~~~~~~~~~

Each lane column has two plain sites. The one in the lane logic stands 7.6 um east of the column's west edge at
y = 16.2 um, west of the macro. The one in the crossbar band stands at the middle of the column (14.0 um east
of its west edge) at y = 50.4 um, so that the band sites fall between the lane sites. In a site the gate group
is 2.5 um west of the site's point and the compound group 2.5 um east of it. Groups 0 to 47 are the plain
sites from west to east.

Groups 48 to 59 are the compare groups of lanes 0 to 11. Each is centred on its lane's high-water compare,
which the stage finds as the cells of ECO 2 that read the lane's status count (``st_count``). The compares do
not all lie in the hot spot east of the centre. Those of lanes 0 and 1 sit at x = 165 and 153 um in column 5,
near the aligners, those of lanes 2 to 4 at x = 237 to 245 um in the hot spot, and those of lanes 5 to 11 at x
= 262 to 276 um in column 9. A group at each compare keeps the new compare as short as the old one, so extra
groups on a grid at columns 6 to 9 would serve them worse.

The stage places each group's cells in short rows around its point, with every cell of the start locked, and
legalizes the spares alone into the nearest free sites. No start cell moves. The stage then routes only the
tie nets and keeps every other wire, restores hold (section Hold Margin of the ECO Revisions), fills the rows
again and checks placement, rules, antennas, supplies and macros. It stops if any start cell moved, was
resized or was removed.

Size and Reach
~~~~~~~~~~~~~~

The pool is sized from the worst case of the change that it is meant for. The metal-only stage's spare
assignment is run without routing for every threshold from 1 to 63, and its demand table gives the types that
each threshold takes. A threshold takes at most three gates a lane (36 in all), but the mix changes with
every threshold, and some thresholds take 24 cells of one type (``OA21`` at 10 and 42, ``AO21`` at 20 and 52,
``OR3`` at 30 and 62, ``AND3`` at 32). Over all thresholds a lane takes at most two each of ``AND3``, ``AO21``,
``OA21`` and ``OR3``, and one each of ``AND2``, ``OR2``, ``NAND2``, ``NAND3``, ``OAI21`` and ``INV``. The
compare group holds exactly that, and the other polarity of each inverting last gate (``NOR2``, ``NOR3``,
``AOI21``) for a cut of the other sense. Every threshold therefore finds a lane's whole change in that lane's
own group, whatever the other lanes take.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure of revision B0
     - Value
   * - Groups
     - 60 (24 plain sites, 12 compare groups)
   * - Spare cells, with the 60 tie cells
     - 816 (85.0 um²)
   * - Share of the 64,145 placed cells
     - 1.27%
   * - Core reach
     - 34.7 um
   * - Compare reach
     - 2.6 um

The core reach is the largest distance, over the standard-cell area on a 2 um grid, within which a point finds
a cell of every type of a plain site. It is measured along x and y, as wires run, and the farthest point lies
at the east end of the strip beside macro 11. The compare reach is the largest distance from a lane's compare
to the farthest cell of its compare group. The figures are from the spare stage's run (run record Revision
B0).

Spare Flops
~~~~~~~~~~~

A spare flop serves a change of a bit or two near its group. A new bit that the ring must read also needs a
snapshot bit and a ring copy bit at the west end, where the groups of column 0 hold two spare flops, and a
threshold that the ring can program would take about 150 gates and 12 flops. Neither fits the pool, and such
a change needs a new stepping.

A spare flop has its clock, data, scan input and scan enable tied low. It is outside the clock tree and the
scan chains until a change uses it. A change that uses one connects its clock pin to the nearest leaf of the
same clock-gate enable as the registers it works with (as ECO 1 and ECO 2 did for their new flops), connects
its scan enable to the nearest scan flop's, and stitches it into a chain between two neighbouring flops of
its own clock, as the ECO stage does. The leaf gains one sink and the chain one flop, and the chains, at 914
to 922 flops, stay balanced within 10%. Hold on the new scan path is restored with a spare buffer.

Sign-off of B0
~~~~~~~~~~~~~~

B0 is judged by ECO 2's configuration, with B0's DEF and GDS and ECO 2's synthesized netlist. A spare is a
register or gate whose inputs are constant and whose output is open, and sign-off treats it so. The spare
flops are registers on a constant clock, which the timer does not time and the clock check does not count as
sinks. Their open outputs are no nets, so no structural or equivalence check meets them. The frozen table
still lists every spare flop, because the clock tree comparison counts each cell with a clock pin. The tie
nets never switch and are left out of sign-off's capacitance check, so the stage reports their load itself.
The items and the run are in run record Revision B0.

Metal-Only Changes, Revision B1
-------------------------------

A metal-only change keeps every cell, its master, its place and its orientation, and the fill. It draws wires
on M2 to M7 only, because M1 carries only cell pins and rails, but each via from a cell pin (V1) also changes
the M1 mask through its landing pad. Revision B1 is made this way from B0's routed database and moves the high-water
threshold from 48 to 40 entries, so that the flag sets at a count of 41 or more. This is a rehearsal of the
change that the board skew budget will call for. B0 keeps 48. The threshold is the one parameter of the RTL
patch and of the stage (``ECO3_THRESHOLD``), so the budget's figure, when it comes, is a one-line change.
B1 has a sign-off configuration of its own with the same limits, a frozen table against B0 and a testbench
patch at its threshold, and release 1.1 judged it like the other revisions and handed it over as a rehearsal.
From release 1.2 on, B1 is not handed over, and the threshold change is rehearsed on B2. The testbench of B1 passes at every
threshold from 13 to 58 entries and refuses any other, because a lane cannot hold more than 59 entries inside
the deskew window and lower thresholds are met by ordinary traffic.

The stage works in these steps:

#. The patch generator finds the smallest cut that the change needs by proof. It walks forward from each
   lane's seven count registers and evaluates every net that it reaches over all 128 count values, for every
   value of the net's other inputs (at most ten). The cut is made of the first nets that depend on the count
   only through the old compare (a count above 48). Buffers, inverter pairs and gates that the compare shares
   with other logic are passed by proof and not by name. A net that mixes the compare with another input, such
   as a mask bit, stops the generator. It then checks that no path from the count registers reaches a flag
   register except through the cut. In B0 each lane's cut is the output of its last compare gate, so the mask
   and reduction logic behind it stays as synthesis and the ECO 2 repair sized it.
#. The generator maps the new compare onto spare types. A compare with a constant M (M = threshold + 1) needs
   the count bits from bit 6 down to the lowest one bit of M, so that a full buffer (a count of 64) is always
   above the threshold. The registers give the
   inverted count, and over the inverted bits "count not above the threshold" is a chain that takes an ``OR``
   where M has a one and an ``AND`` where it has a zero. Runs of equal operations become one ``AND3`` or
   ``OR3``, two different ones become one ``AO21`` or ``OA21``, and the chain takes the fewest gates. The cut
   carries "above", so the last gate is the inverting twin (``NAND3``, ``NOR3``, ``AOI21``, ``OAI21`` and so
   on), and only a threshold of 63 needs an ``INVx1``. No threshold from 1 to 63 needs more than three gates a
   lane. Each lane's mapping is evaluated over all 128 count values with the cells' own functions before it is
   written.
#. The stage assigns to each gate the nearest free spare of that type, measured from the compare gate that it
   replaces. Over all gates the shortest pair is taken first, so that no lane takes a spare that another lane
   needs more. The stage stops if a type has no free spare within 60 um.
#. It connects the spares: their inputs leave the tie net, their outputs drive new nets, and the loads of each
   cut net move to the last gate of its lane. The old compare gates stay in place with their inputs on the
   count registers, so they stay in a defined state with no load.
#. It writes the netlist, which the equivalence checker proves equal to the patched RTL before any wire is
   routed. The reference is the patched RTL as the synthesis front end reads it, without optimization, with
   ``scan_en`` held at 0 and the scan outputs left out, as for the other revisions. Sign-off's own ``rtl``
   check compares the routed netlist with the patched RTL once more. The routing step then applies the same assignment to B0 again and stops unless the
   netlist is identical to the one that was proved.
#. It routes the touched nets, that is the new nets and those whose pins changed, and keeps every other wire
   where the router allows. The router can still move a neighbouring wire to make room, and the sign-off
   figure ``nets_rerouted`` counts every net whose wires changed.
#. It times the new compares on the extracted routes and repairs a late one with a spare buffer in front of its
   loads. The pool holds one size of each gate, so a spare buffer is the only stronger driver. It then restores
   hold as below, with spare buffers only.
#. It compares every cell, its master, place, orientation and status, and the fill with its start, and stops if
   any differs.

The metal-only stage shares only the routing steps with the functional ECO stage. It never removes fill,
legalizes or resizes.

You build B1 with ``make eco3``. To build at another threshold up to the proof before routing, give the
threshold and a folder of its own, for example ``make eco3-proof ECO3_THRESHOLD=56 ECO3_BUILD=build/eco3-56``.
``make eco3-assign`` runs the spare assignment alone for every threshold from 1 to 63 on B0 and leaves the
database unchanged, and it fails if any threshold cannot be served within 60 um.

Held Route
~~~~~~~~~~

With ``ECO_ROUTING=held`` every detailed route of the stage (its own route, its repairs and the hold restore)
routes only the nets that have lost their wires, and every other net keeps its wires exactly. The patched
layout is written as DEF and routed in a second layout session in which every other net is a special net with
its shapes, which the router neither moves nor rips up. Where the router finds no access to a pin or leaves a
violation, the held nets near that place are released and routed too, in up to five rounds, each looking 0.2 um
farther. The new wires are then read back into the stage's database. After its last step the stage compares
its DEF with the start's and stops if a net that still has wires changed without being routed, which only a
held wire that moved can cause. The default is the router's incremental route, with which B1 was released. On B1 the
held route changes 209 nets against the incremental route's 729 (run record Held Route of the Metal-Only
Stage on B1), on the same layers.

You can also route a patched DEF or database with its own list of changed nets in this way, with ``make
held-route HELD_INPUT=FILE HELD_CHANGED=LIST``.

Hold Margin of the ECO Revisions
--------------------------------

Each stage that routes a database again can move the wires of nets that it did not touch, and with them the
hold slack of paths that no change reached. ECO 1 and ECO 2 in release 1.0 spent 0.5 ps and 1.0 ps of revision
A's +4.9 ps hold margin at FF in this way. Every routing stage after release 1.0 (ECO 1, ECO 2, the spare stage
and the metal-only stage) therefore times hold at every endpoint of both modes at the slow and fast corners on
its start database, before any edit, and again after its last route (``flow/hold_restore.tcl``).

The tables are timed as sign-off times the layout: the DEF is extracted by OpenROAD with the kit's rules and via
resistances, and each mode and corner has a session of its own with the committed constraints, propagated
clocks and 5% OCV. On revision A every endpoint's hold slack in these tables lies within 0.0006 ps of
sign-off's, where the layout tool's own extraction differed by up to 2.3 ps, because it keeps fewer coupling
capacitances. The correlation margin is therefore 0.1 ps.

An endpoint is restored when its slack after the route is more than 0.001 ps below the smaller of its start
slack and 6 ps, or below the goal of 4.9 ps. Its target is the larger of the two, plus the margin. Endpoints
that start above 6 ps are held at 6 ps, since a buffer on them gains nothing, and a 10 ps window would have
taken 227 buffers in ECO 1. A repair needs at least 35 ps of setup slack on the endpoint before it, and each
repaired endpoint must keep at least 10 ps of setup after it. The functional stages and the spare stage
restore with a buffer or delay cell placed next to the endpoint, with every other cell locked, and the
metal-only stage only rewires a free spare buffer. Each ECO configuration carries revision A's hold slack,
rounded up to 4.9 ps, as the goal ``hold_slack_ns``.

Physical Plan
-------------

The cells of both changes lie in three places. The skip compares sit beside each lane's read register, in the
lane columns. The skip reduction, the high-water compares and flags sit near the aligners at the strip centre,
and the slot gates above each slot column. The snapshot and ring copy bits sit at the west end. The centre east
of column 5, above macros 6 to 8, is the congestion hot spot of revision A, where global route finds up to 110%
of the adjusted capacity. Each ECO places its cells in the free sites nearest their logic, lets only the new and
resized cells move during legalization, and reroutes only the nets that it touches.

Snapshot Fix, Revisions A1 and B2
=================================

The snapshot fix, ECO 4, is an RTL patch in ``eco/`` that applies to revision A's sources and on top of ECO
2's. ECO 2's sources contain ECO 1, because ECO 2 patches a copy of ECO 1's sources, so B2 carries ECO 1, ECO
2 and ECO 4. ``make build/a1/src/design.json`` and ``make build/b2/src/design.json`` make the patched copies.
The fix is built twice, as revision A1 on revision A's routed database and as revision B2 on B0's. The
handshake that it gives is described in section Snapshot Handshake.

Releases 1.2 and 1.3 handed over A1 as the base revision and B2 as the ECO revision, the B stepping. From
release 1.4 on they are not handed over (section Receiver and Aligner Repair, Revisions A2, B3 and C1), and
they keep the sign-off of release 1.2. ECO 1 and ECO 2 keep the sign-off of the releases that judged them and
are not judged again, because B2 carries both. Revision A, ECO 1, ECO 2 and B0 are built as the start databases
of A1 and B2, with the thread count of release 1.1, and each routed DEF is compared with its SHA-256 in the
record of release 1.1. A DEF whose hash differs stops the release run before A1 or B2 is built on it, because it
is then not the database that release 1.1 signed off. Revision A, ECO 1, ECO 2, B0 and B1 carry the snapshot
fault as an erratum. B1 leaves the hand-off, and revision A, ECO 1, B0 and B1 stay buildable as released.

The Cut
-------

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Net
     - Revision A and B0
     - A1 and B2
   * - Enable root of the clock gates of ``snap_data``
     - ``request_rise`` or the core's reset
     - ``rst_n`` & ``snap_req_sync`` & ~``request_seen``
   * - Data input of ``request_seen``
     - 0 in the core's reset, else ``snap_req_sync``
     - ``snap_req_sync`` & (``request_seen`` | ``rst_n``)
   * - Data input of ``snap_ack``
     - 0 in the core's reset, else ``snap_req_sync`` & ``request_seen``
     - ``snap_req_sync`` & ``request_seen``, also in reset
   * - Data inputs of the two flops of ``u_sync_snap_req``
     - 0 in the core's reset, else ``snap_req`` and the first flop
     - ``snap_req`` and the first flop, also in reset

These five nets are the cut of the change. ECO 4 changes only a comment in the ring node, so nothing in the
ring is cut. The cut is complete because the patched netlist is proved equal to the patched sources, before
the route and again after it, and not because of any assumption about the loads of these nets. In the RTL
``request_seen`` and ``snap_req_sync`` are read only inside ``status_snapshot``, ``snap_ack`` only by its
synchronizer to the ring, and no counter or flag is cleared by a snapshot. In revision A the 696 flops of
``snap_data`` hang on 47 clock gates, whose enables come from one buffer tree, and the cut takes the root of
that tree (run record Revision A1). The gates' test enable is ``scan_en`` alone and the open-in-reset term is
part of the enable, so shutting the gates in reset needs no other net. B2's run record gives the same for B0.

The data inputs of ``snap_data`` keep their reset terms, one for each of the 696 bits (700 in the B stepping).
The gate is shut whenever ``rst_n`` is 0, so each term passes ``snap_status`` unchanged at every load, and the
register's next state is that of the patched RTL. Cutting those terms would change about 700 more nets, each
a change of the metal layers in B2, against the five of this cut. A term can be bypassed without a constant,
and one kept with its reset input tied to 1 would need a tie-high cell, which B0 does not have.

A1 removes the cells of the old logic that lose every load. B2 cannot remove a cell, so its old gates stay in
place with defined inputs and no load, as B1's old compare gates do. A cell that is left in a path instead
must keep its function there, for example a reset gate with both inputs on the same net.

The second flop of ``u_sync_snap_req`` takes the first flop's output through the cut. A metastable first flop
settles in what is left of the core period after that path, so no hold buffer or delay cell is placed between
the two flops, and the cell of the cut that drives the second flop sits beside them. In A1 that cell is one
``INVx1`` on the first flop's ``QN``, and the hold restore placed nothing there (run record Revision A1). No
bound on the distance between the two flops is set.

Revision A1
-----------

A1 is a functional ECO on revision A's routed database, under the frozen rules of every functional ECO. The
clock tree, macros, pins, power grid and outline stay as they are, and at most 400 existing cells move. The fix
adds no flop, so no clock-gate leaf gains a sink and the scan chains are unchanged. Revision A has no spare
cells, so the ECO stage places new cells beside the cut and reroutes only the nets that it touches. It
patches the five nets of the cut, where ECO 1 and ECO 2 copied the whole fan-in cone of each changed register.
It then restores hold as section Hold Margin of the ECO Revisions describes, and the routed netlist is proved
equivalent to revision A's sources with ECO 4.

A1's sign-off configuration has the specification's limits, a frozen table against revision A (pins, pin
order, outline, clock tree, M8 and M9), and as goals at most 400 cells moved and a hold slack of at least 4.9
ps. That goal is revision A's hold margin at FF, which every ECO configuration keeps (section Hold Margin of
the ECO Revisions), and it comes on top of the 10 ps hold uncertainty. Sign-off's frozen table compares every
wire of a layer that it names, so it can hold only M8 and M9, which carry nothing but the grid. The rails on
M1 and the via stacks down to them are held by the stage itself. It compares every net of its DEF with the
start's, supply nets included, and stops if a net outside its own list has changed. New cells sit in the rows
and meet the rails by abutment.

Sign-off's frozen table keeps the macros only as part of the whole placement, which A1 may change, so the
twelve SRAM macros of the deskew buffers are held by the project's own check instead. ``make macro-places``
compares the place and orientation of each macro in A1's routed DEF with revision A's (``MACRO_FINAL`` names
the DEF), and ``make signoff`` runs it among the own checks of every ECO revision that it judges.

Revision B2
-----------

B2 is made from B0's routed database by the metal-only stage, under the rules of B1 (section Metal-Only
Changes, Revision B1). No cell is added, removed, moved or resized, and the fill stays. The new logic of the
cut comes from the spares of the plain sites (groups 0 to 47). The twelve compare groups stay free for the
change of the high-water threshold, whose reach rests on them, and B2 keeps the threshold at 48.

A metal-only revision is paid for by the mask layers that it changes. B2 draws wires on M2 to M7 and vias on V1
to V6. M1 changes only at the V1 landing pads on the pins that the cut connects anew, which are the pins of the
spares that it uses and the input pins of existing cells whose nets it changes. V7, V8, M8, M9 and the base
layers stay as in B0. The stage keeps the wires of every net that it does not route, and ``make mask-layers``
lists each metal and via layer in which B2 differs from B0. B2's run record gives that list, with the reason
for each layer, and the same list for B1 against B0.

The cut and a spare assignment are run on B0 without routing before B2 is built. They report the constants
that the change needs, the load left on the tie cell of each spare's group for each cut net, the distance from
each spare to its cut net, and the spare buffers left near the snapshot, which also serve its hold endpoints.
The stage then proves the patched netlist equal to the sources of ECO 2 with ECO 4 before routing, routes only
the touched nets, restores hold with spare buffers, and compares every cell, its master, place and orientation,
and the fill with B0. The routed netlist, after the hold repair, is proved equal to the same sources again, and
that is the netlist that sign-off judges. B2's sign-off configuration has the specification's limits, a frozen
table against B0 (base layers, pins, pin order, outline, clock tree, M8 and M9), and as goals no cell added,
removed, resized or moved and a hold slack of at least 4.9 ps. The base layers hold the macros as well, since
they keep every cell in its place.

The threshold change is rehearsed on B2 at 40 entries up to its proof, and the spare assignment for every
threshold from 1 to 63 runs again on the pool that B2 leaves.


C Stepping, Revision C0
=======================

Revision C0 is the C stepping. It does exactly what B2 does (ECO 1, ECO 2 at 48 entries and ECO 4), but it is
built from one source tree, ``rtl_c0/``, on new base layers, to take less power. Revision A's die, core, pins
and pin order stay, so the NPU's abstract of the block does not change, and the register files keep their
places. ``rtl/`` and ``eco/`` stay as they are, so every released revision still builds. Release 1.3 offered
C0 as the C stepping beside A1 and B2. Release 1.4 offered C1, C0's sources with ECO 5 (section Receiver and
Aligner Repair, Revisions A2, B3 and C1), and from release 1.5 on the C stepping is C2, C1's sources with ECO 6
(section State Position Repair, Revisions A3, B4 and C2).

Power Target
------------

C0 must take at most 110.0 mW in the workload (the whole ``+test=workload`` run of 7,755 cycles, mode
``func``, corner TT, each register file at the specification's 1.5 mW). B2 takes 120.135 mW in the same run.
Sign-off adds the twelve register files' 18.0 mW to its per-instance table, whose total for B2 is 102.1 mW.
That total is not all logic. The register file's Liberty view charges 1.345 pJ on each edge of ``rclk`` and of
``wclk``, and in B2 both clocks run every core cycle, so the twelve register files take 70.5 mW of the 102.1
mW. The logic (clock tree, flops and gates) takes 31.6 mW. Because the register file has a typical view only,
every figure that rests on its clock energy is an estimate.

.. list-table:: Where B2's power goes (release 1.2 run, TT, workload)
   :header-rows: 1

   * - Part
     - Power
   * - Register files, the specification's 12 x 1.5 mW
     - 18.0 mW
   * - Register files, their Liberty view (clock pins, inputs, leakage)
     - 70.5 mW
   * - Clock tree buffers
     - 7.5 mW
   * - Flops, clock gates and logic, hold and repair buffers
     - 24.1 mW

Power Measures
--------------

Each measure names the figure that it lowers. It is judged at placement and clock tree with the flow's power
estimate, annotated with the workload's own activity and first correlated with sign-off's power on a baseline
C0 built from the merged sources with no measure, and it is kept only for a saving that the estimate shows. The
baseline must land within about 0.3 mW of B2. A measure whose saving rests on enable duties is judged by
sign-off's power on the routed C0 as well.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Measure
     - Figure it lowers
     - Expected saving
   * - 1. Gate each register file's read clock with its read enable and its write clock with its write enable
     - the register files' clock energy, 68.5 mW in B2, where the read and write enables are high in 54.2% and
       55.4% of the workload's cycles (means over the twelve lanes)
     - about 31 mW (estimate), for 24 clock gates
   * - 2. Load the lane receivers' input and receive registers only with a valid word
     - the lane receivers' flops, 6.8 mW in B2, which load in every cycle, also in the quarter of cycles with
       no valid word, and the descrambler and CRC logic behind them, since the testbench drives noise on the
       lane pins in those cycles
     - about 2 mW (estimate), less about 0.2 mW for the gates that synthesis adds

The register file does nothing on a clock edge whose enable is low, and holds its read data, so the two gates
of measure 1 change nothing at its pins that the logic can see. Each gate follows the rules of every other
gate: it is opened by ``scan_en`` and while the core's synchronized reset is asserted. The tree stage places the
two gates beside the register file's clock pins, where revision A's flow puts the register file's clock buffer,
and leaves each pin on its own gate's net, so the gates are sinks of the register tree like the other clock
gates. The enables reach the gates from the same registers as ``wen_in`` and ``ren_in``.

Measure 1 lowers the register files' own figure of their typical-only view, so its saving is an estimate. It
covers the 10.1 mW that the target asks for. The goal's own comment speaks of 10% off the power outside the
register files, which was taken as 102.1 mW of logic. That figure holds the register files' 70.5 mW, and the
logic (clock tree, flops, clock gates and gates) takes 31.6 mW, so 10.1 mW would be 32% of it. Measure 2 is the
logic's share of the plan. Every report gives the clock, sequential and combinational groups beside
``power_mw``, so that the logic's saving can be read apart from the register files'.

Function of C0
--------------

C0's function is shown equal to B2's patched sources in three ways. The equivalence checker proves C0's
sources equal to B2's register by register, with clock gates proved as enables. It compares a macro's clock
pin without its enable, so it takes the register file wrapper as a box of the same pins on both sides, and a
miter proves the two wrappers equal with the register file's model, holding the two memories equal as an
invariant. Where a power change alters a
register's next state in cycles whose value is unused, or a unit's clocking, that unit is proved at its outputs
by a miter of B2's and C0's unit under the real controllers, and an undecided proof is a miss. The miter is seen
to fail on a damaged C0 that holds a register in the cycle of a map swap. A lock-step run of both sources at the
ports, over every run of the testbench, adds to the proofs. B2's modules are renamed for it, because a
simulator keeps only one of two modules of the same name.

The testbench is not changed. ``make`` builds C0's copy from revision A's ``tb/`` and the bench patches of ECO 1
and ECO 2 alone, as B2's copy is built, and fails if the two copies differ. Coverage and mutants run on C0's
sources, and C0's own surviving mutants are killed by a new test in a new file or proved unseen on C0's text.

Layout of C0
------------

C0 is implemented from its sources by revision A's flow: the same synthesis settings, floorplan, register file
places, power grid, scan chains and clock structure. A spare pool is then placed as in B0, with plain-site groups
and twelve compare groups, so that the change of the high-water threshold stays metal-only on C0. C0's merged
synthesis has no cells named by the ECO 2 script, so each lane's compare is found as the fan-in of the
high-water flags that lies in the fan-out of that lane's entry count. The spare
assignment for every threshold from 1 to 63 runs on C0's pool, with its widest reach. C0's sign-off
configuration has the specification's limits, the power goal, and a frozen table against revision A's routed
DEF that keeps its pins, pin order and outline. Every mission target holds as for revision A, hold and the SLVT
share included.

Every own check of B2 runs on C0: scan shift through the twelve chains, four-state reset, targets, view
read-back, register file places, the flag proof at 48 entries, the snapshot proof and the reset sweep, with the
checks of the snapshot fix that were missing (CORE_STATE reads and load watching in the sweep, damaged proofs,
the proof without the clock rule) and a check that no buffer or delay cell sits between the two flops of any
synchronizer in the routed netlist. The check allows one inverter there, because the scan flops have an
inverted output only.

Receiver and Aligner Repair, Revisions A2, B3 and C1
====================================================

ECO 5 repairs three rules that every earlier revision breaks: the receiver takes the diagnostic word by its
position (section Lane Receiver), a buffer is emptied while its lane is not locked (section Deskew Buffer), and
a hunting port releases only while every member lane is locked and enabled (section Port Alignment). It is an
RTL patch in ``eco/`` for each stepping, on A1's sources, on B2's and on C0's (``rtl_c0/``), and it adds no
flop. ``make build/a2/src/design.json``, ``make build/b3/src/design.json`` and ``make build/c1/src/design.json``
make the patched copies. Their testbench checks the repair in a second part of three existing runs, after the
run's own part and a reset of both domains. The CRC position is checked in the ``receiver`` run, the hunt after
a lost lock in the ``lanefail`` run, and a lane disabled while its port hunts in the ``gating`` run. The
testbench still has twelve runs.

The repair revisions are A2, B3 and C1. Each is laid out afresh, from synthesis to GDS, in revision A's die,
core, pins and pin order, so the NPU's abstract of the block does not change.

* A2 is A1's sources with ECO 5 (``eco/eco5_a_rtl.patch``), laid out by revision A's stages (``make a2``). Its
  base layers, clock tree and power grid are new, built by the same scripts as revision A's.
* B3 is B2's sources with ECO 5 (``eco/eco5_b_rtl.patch``), laid out by revision A's stages in the same way
  (``make b3``). B0's spare stage is not run on it, so B3 has no spare pool. A later metal-only change, such as
  the change of the high-water threshold that the board skew budget calls for, therefore cannot be made on B3
  from spares and needs a new layout.
* C1 is C0's sources (``rtl_c0/``) with ECO 5 (``eco/eco5_c_rtl.patch``), laid out by C0's stages
  (``make c1``). They add C0's register file clock gates beside their pins and C0's spare pool of 816 cells in
  60 groups (section Layout of C0).

The routed netlist of each is proved equivalent to its patched sources. Each sign-off configuration has the
limits of the revision before it and a frozen table against revision A's routed DEF that keeps its pins, pin
order and outline.

Release 1.4 handed over A2, B3 and C1. A1, B2 and C0 stay buildable as released, and the release run rebuilds
them and compares their routed DEFs with the SHA-256 of releases 1.2 and 1.3. They and every older revision
keep the three faults as errata (Scheat-ILX Integration Notes, section Errata).

State Position Repair, Revisions A3, B4 and C2
==============================================

ECO 6 repairs the state position of a locked lane across a length commit (section Lane Receiver). Every
earlier revision finds position 1 after a cycle without ``lane_valid`` by comparing the position counter with
the current ``mf_length`` − 1, so a commit applied between a sync word and its state word moves it. ECO 6
gives each lane receiver one flop that keeps whether the last valid word was at the boundary, and takes
position 1 after a gap from it. It is an RTL patch in ``eco/``, one for the A and B steppings on A2's and B3's
sources (``eco/eco6_ab_rtl.patch``) and one for the C stepping on C1's (``eco/eco6_c_rtl.patch``), and it
adds 12 flops. ``make build/a3/src/design.json``, ``make build/b4/src/design.json`` and ``make
build/c2/src/design.json`` make the patched copies. Their testbench checks the repair in a second part of the
``commits`` run, after a reset of both domains (``eco/eco6_bench.patch``). It commits ``mf_length`` 248 to
lanes locked at 188 at each of nine core edges around the buffer-write edge of a sync word whose state word
follows a cycle without ``lane_valid``, and checks the state row on the slots, the lanes' error counters and
the lock at the new length. The testbench still has twelve runs.

The revisions are laid out afresh, from synthesis to GDS, in revision A's die, core, pins and pin order, as
the repair revisions of ECO 5 are:

* A3 is A2's sources with ECO 6, laid out by revision A's stages (``make a3``).
* B4 is B3's sources with ECO 6, laid out by revision A's stages (``make b4``). It has no spare pool, as B3 has
  none.
* C2 is C1's sources with ECO 6, laid out by C0's stages (``make c2``), with C0's register file clock gates and
  spare pool.

The routed netlist of each is proved equivalent to its patched sources, and each sign-off configuration has
the limits of the revision before it and the frozen table against revision A's routed DEF.

From release 1.5 on, A3, B4 and C2 are the revisions handed over, and the only ones that ``make signoff``
judges and builds views for. A2, B3 and C1 stay buildable as released, and the release run rebuilds them and
compares their routed DEFs with the SHA-256 of release 1.4. They and every older revision keep the state
position fault as an erratum (Scheat-ILX Integration Notes, section Errata).

Release 1.5's layouts of B4 and C2 had hold buffers between the two flops of one and two synchronizers, which
section Checks forbids, and so had A2's and B3's. Release 1.6 lays out B4 and C2
again from the same sources with their synchronizer pairs together (``SYNC_PAIRS=together``), and these are
the B4 and C2 handed over. A3 keeps release 1.5's layout, which passes the check. Release 1.5's B4 and C2 stay
buildable as ``make b4-1.5`` and ``make c2-1.5``, and the release run compares their routed DEFs and A3's with
the SHA-256 of release 1.5.


What the Protocol Models Found
==============================

Two Murphi models check the ordering rules at the smallest size at which requests collide. The first models
the commit, abort and reload messages between the ring and the core across both resets, and any message that
a state does not expect is an error. The second models the release loop cycle by cycle, with its two trips,
the reads in flight, the deskew window and a swap at a sync row. Both check ownership (one owner for each lane
and slot), data (no torn, lost or invented row or map), order (rows and commits in order, no commit applied
twice) and deadlock. You run them with ``make model``, outside CI. ``make -C model counterexamples`` turns off
each rule in the first table in a copy of its model and expects the checker to find a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Found
     - Decided
   * - A core reset inside a running reload left the ring believing the reload done while the core had
       lost the steps before the reset.
     - The core lowers its reload flag only after the lane configuration and ports 0 to 3 have been applied in
       that order since its reset (section Reload).
   * - A user commit that the core takes just after a reset that the ring did not see is checked against
       empty maps and accepted, and the reload then refuses the port that it displaced.
     - While its reload flag is high, the core refuses every commit that is not a reload step.
   * - The ring reads the refused flag without a synchronizer once its acknowledge has crossed, and a core
       reset just after the acknowledge cleared the flag under it.
     - The refused flag keeps its value through a core reset.
   * - A ring reset pulse shorter than one ring cycle is seen by the core through the pin watch but not by
       the ring, and the core applies one commit twice.
     - Each reset input must stay low for at least three cycles of its own clock (Scheat-ILX Interface,
       section Resets).
   * - A commit written in the last ring cycle in which the ring still sees the core in reset is started,
       not aborted.
     - The interface states it, and the refusal while reloading makes the outcome safe.
   * - At the edge of the deskew window a time-out and a release can fall in the same status cycle, and a
       release then bonds a torn row.
     - The time-out has priority (sections Port Alignment and Deskew Window).
   * - Member status read in the cycles right after a flush still shows the words that the flush removed,
       and the port reads an empty buffer.
     - A hunting port ignores the status for three cycles after a flush or a change of members.
   * - A port whose new map adds a lane read the sync row from a lane that was not yet aligned.
     - The port issues no read for that sync row and hunts again under the new map (section
       Reconfiguration).
   * - In the B stepping, a row judged on the port's current bank goes wrong when the port changes map. A row
       of skip words read just before the port takes a map that adds a lane is shown, because the added lane
       shows no skip flag. A port disabled at its sync row loses the data rows still in flight, because a
       disabled map has no members and the reduction over no members reads as a row of skip words.
     - The skip flags are reduced over the lanes of the bank that travels with the row (section ECO 1, Skip
       Rows).
   * - A row dropped when any member shows a skip word takes the data words of the other members with it.
     - A row is dropped only when every member of its map shows a skip word. Any other row is shown whole.
   * - An aligner that drops rows of skip words without counting them reads the next sync word at a row
       counter other than 0, and the release ends as misaligned.
     - The drop is made after the read, and a dropped row advances the read pointers and the row counter like
       any other row.

Some rules of the design were not needed by either model, and are kept as margin: the four acknowledge-low
cycles after an abort, the low acknowledge as a condition of the reload start, the commit guard for commits to
other ports, and the flush of a joining lane. A lane that moves between ports spends at least one cycle in
mode NONE, which already empties its buffer.

The models are cut down to finish within five minutes. The handshake model has two targets in place of five,
so its reload has two steps, one shared lane, one map for each port in the core, at most two core resets and
one ring reset, one synchronizer on each domain's watch of the other's reset, and at least four core edges
for each ring edge (eight or nine in the design). It leaves out invalid maps, the metaframe length check, the
snapshot handshake and the ring frames. The release loop model has three lanes, two ports, one crossbar
stage, a metaframe of four words, a window of one word, skew of up to two words and one commit from a fixed
set. It leaves out lock loss and lane enables (so the lock and enable terms of the release, the emptying of a
buffer whose lane is not locked and the rule for a disabled member lane), the stale-row rule, the wait at a
sync row while a commit is checked, and any proof that a hunting port always releases. The Python reference
model (``make -C model test``) covers the disabled member lane and the stale-row rule.

.. list-table:: Model runs at commit eaf7e15, 8 threads
   :header-rows: 1

   * - Model
     - States
     - Time
   * - commit_handshake
     - 1,945,367
     - 47 to 83 s
   * - release_loop
     - 2,411,434
     - 145 to 160 s

For the B stepping, each lane of the release loop model sends a fixed stream with skip words at set metaframe
positions: at position 1 on every lane and at positions 2 and 3 on two of the three lanes. Every map therefore
reads rows of skip words, rows in which only some members show one, and rows without any. The read register
takes a skip flag with each word. At the slot stage the model checks that a row is dropped exactly when every
word in it is a skip word, and that the shown and dropped rows of a port together follow the lanes' order. At
each read it checks that the sync word is met at row counter 0 and at no other row. The rows shown are
therefore the lanes' rows less the rows of skip words, with each sync row in its place. The drop changes no
state of the release loop, so the model has the same states as in revision A.

This model leaves out other placements of skip words and the stale-row rule together with the drop. Its lanes
cannot drift half a metaframe apart, so a misaligned port that reads skip words is not covered either. The
high-water flag of ECO 2 needs more than 48 entries, and the model's buffers hold six, so no protocol model
checks the flag. The handshake model leaves out the flag commit (target 5). The reference model, run as
revision B, covers a stale row that holds skip words, the flag's threshold, its clear by a flag commit, a set
and a clear in one cycle, a flag commit refused during a reload, and the flag across a core reset and a ring
reset.

.. list-table:: Model runs of the B stepping at commit 99bff83, 8 threads, on a machine shared with other jobs
   :header-rows: 1

   * - Model
     - States
     - Time
   * - commit_handshake
     - 1,945,367
     - 61 to 73 s
   * - release_loop
     - 2,411,434
     - 173 to 242 s

With the B stepping rules in the first table, ``make -C model counterexamples`` finds all nine
counterexamples in 2 min 24 s.
