====================
Scheat-ILX Interface
====================

Scheat-ILX takes twelve lanes from the PCS on its south edge and drives twelve slots to the NPU ingress on its
north edge, both on ``core_clk``. The register ring and the scan ports are on the west edge, and the ring runs
on ``ring_clk``, asynchronous to ``core_clk``. Inputs are sampled and outputs change at the rising edge of
their clock.

The interface is common to every revision, and a sentence that holds only for some of them names them. The B
stepping (B0, B1, B2, B3 and B4) carries ECO 1 and ECO 2, and the revision ECO 1 carries only the first, the
drop of skip rows. Revision A1 is revision A with the snapshot fix, and B2 is B0 with it. C0, C1 and C2, the C
stepping, behave as B2, B3 and B4 do. The repair revisions A2, B3 and C1 are A1's, B2's and C0's sources with
ECO 5, A3, B4 and C2 are A2's, B3's and C1's with ECO 6, and what this document says of A1, B2 and C0 holds
for them too. The revisions without ECO 5 break three rules of this document, on the CRC check and on the
release of a hunting port, and those without ECO 6 one more, on the state word after a length commit, which
Scheat-ILX Integration Notes, section Errata, describes.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941.176 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``lane_word``
     - in
     - 804
     - core
     - lane i in bits [67i+66:67i], format in Scheat-ILX Specification, section Lane Receiver
   * - ``lane_valid``
     - in
     - 12
     - core
     - bit i marks a word on lane i, at most 3 cycles in any 4
   * - ``slot_data``
     - out
     - 768
     - core
     - slot s in bits [64s+63:64s], the payload after inversion and descrambling
   * - ``slot_ctrl``
     - out
     - 12
     - core
     - 1 when the slot's word is a control word (framing 2'b10)
   * - ``slot_valid``
     - out
     - 12
     - core
     - 1 when the slot carries a word of a row
   * - ``slot_port``
     - out
     - 24
     - core
     - port of slot s in bits [2s+1:2s]
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 8 ns
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asynchronous, active low
   * - ``ring_rx_valid``
     - in
     - 1
     - ring
     - a frame is on ``ring_rx_frame``
   * - ``ring_rx_frame``
     - in
     - 56
     - ring
     - frame into this node
   * - ``ring_tx_valid``
     - out
     - 1
     - ring
     - a frame is on ``ring_tx_frame``
   * - ``ring_tx_frame``
     - out
     - 56
     - ring
     - frame to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode and test enable of the clock gates, 0 in function
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs, unconnected in the RTL
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs, tied low in the RTL


Slots
=====

A row of port p, read under a map with first slot f and n lanes, appears on slots f to f + n − 1 in one cycle,
and slot f + k carries the word of lane[k]. In that cycle ``slot_valid`` is 1 on exactly those slots,
``slot_port`` is p, and ``slot_ctrl`` is 1 for a word with framing 2'b10. Every row read appears, the
framing-layer words of the metaframe included, except a row that the stale-row rule drops (Scheat-ILX
Specification, section Release Loop). For a dropped row ``slot_valid`` stays low, and PORTp_STATUS bits 15:8
count it. The first row read after a release is the sync row, but that row can be dropped as stale, so the
first row on the slots can be a later row of the same metaframe. A slot whose map is moved to another port, or
to no port, shows no row of the old map after the last row read under it.

In the B stepping a row in which every word is a skip word is also dropped (Scheat-ILX Specification, section
ECO 1, Skip Rows). ``slot_valid`` stays low on the port's slots for such a row, and no counter counts it. A row
in which only some words are skip words appears whole.

``slot_data``, ``slot_ctrl`` and ``slot_port`` change only with a valid row and keep the last row's values
while ``slot_valid`` is low. All four are 0 after a core reset. The latency of a row is given in Scheat-ILX
Specification, section Core Pipeline.


Register Ring
=============

Each node on the ring takes the requests whose hop count is 0 and passes the rest on. The ring has no
backpressure. A frame sampled at rising edge k of ``ring_clk`` leaves on ``ring_tx_valid`` and
``ring_tx_frame`` right after edge k + 1, so each read is answered in the same frame slot at a fixed delay.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Values
   * - 55:53
     - op
     - 3'b000 none, 3'b001 read request, 3'b010 write request, 3'b101 read reply, 3'b110 write reply (bit 55
       marks a reply)
   * - 52:49
     - hop
     - nodes still to pass before the target
   * - 48:47
     - status
     - 0 OK, 1 core in reset, 2 bad address, 3 busy
   * - 46:32
     - address
     - 15-bit register word address
   * - 31:0
     - data
     - write data, or read data in a reply

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame sampled (``ring_rx_valid`` = 1)
     - Frame sent
   * - request with hop 0
     - the reply, with op bit 55 set, hop 0, the status, and the read data or the written data echoed
   * - request with hop above 0
     - the same frame with hop decreased by 1
   * - reply, op 3'b000 or any other op
     - the same frame unchanged

A cycle with ``ring_rx_valid`` at 0 gives a cycle with ``ring_tx_valid`` at 0.


Registers
=========

Registers are 32 bits wide at word addresses. RW registers read back what was written. RO (ring) registers
hold values of the ring node. RO (core) registers are ring-side copies of core values, refreshed all the time
by the snapshot handshake, so a read is answered at the fixed delay and its value can be a few hundred
nanoseconds old. Bits not listed read as 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 10 19 11 48 12

   * - Address
     - Name
     - Access
     - Fields
     - Default
   * - 0x000
     - ID
     - RO (ring)
     - [31:0] 32'h5C1A_0C12
     - 32'h5C1A_0C12
   * - 0x001
     - LANE_ENABLE
     - RW
     - [11:0] lane enables, staging
     - 0xFFF
   * - 0x002
     - MF_LENGTH
     - RW
     - [11:0] metaframe length in words, staging
     - 2048
   * - 0x003
     - COMMIT
     - RW
     - On a write, [2:0] target (0 to 3 port map, 4 lane configuration, 5 flag clear in the B stepping) and,
       for target 5, [11:8] the ports whose high-water flags are cleared. On a read, [0] busy, [1] last
       commit refused by the core, [2] last commit aborted because the core was in reset, [6:4] last target,
       [8] reload in progress
     - 0
   * - 0x004
     - CORE_STATE
     - RO (ring)
     - [0] core in reset as seen by the ring, [1] reload flag of the core (reload still needed)
     -
   * - 0x010 + 4p
     - PORTp_MAP
     - RW
     - [0] enable, [7:4] first slot, [11:8] lane count, staging
     - 0
   * - 0x011 + 4p
     - PORTp_LANES_LO
     - RW
     - lane[k] in [4k+3:4k] for k = 0 to 7, staging
     - 0
   * - 0x012 + 4p
     - PORTp_LANES_HI
     - RW
     - lane[8+k] in [4k+3:4k] for k = 0 to 3, staging
     - 0
   * - 0x013 + 4p
     - PORTp_STATUS
     - RO (core)
     - [1:0] state (0 disabled, 1 hunt, 2 released), [2] pending swap, [3] high-water flag (B stepping,
       reads 0 in revision A), [15:8] stale rows dropped, [31:16] alignment errors
     - 0
   * - 0x040 + l
     - LANEl_STATUS
     - RO (core)
     - [0] locked, [31:16] lock losses. Bit 0 can show a lost lock one core cycle before bits 31:16 count it.
     - 0
   * - 0x050 + l
     - LANEl_ERRORS
     - RO (core)
     - [15:0] CRC errors, [31:16] framing errors
     - 0
   * - 0x060
     - COMMITTED_ENABLE
     - RO (ring)
     - [11:0] committed lane enables, [27:16] committed metaframe length
     - 0xFFF, 2048

Port p is 0 to 3 and lane l is 0 to 11. Addresses not in the table are unknown. An RO (core) copy reads 0
after a ring reset until the first snapshot arrives, a few ring cycles later.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - Access
     - Status
     - Result
   * - read of a listed register
     - 0
     - its value
   * - read of an RO (core) register while CORE_STATE bit 0 is 1
     - 1
     - data 0
   * - write to an RW register
     - 0
     - written
   * - write to an RO or unknown register
     - 2
     - nothing written
   * - read of an unknown register
     - 2
     - data 0
   * - COMMIT write with target 5 to 7 (6 to 7 in the B stepping)
     - 2
     - ignored
   * - COMMIT write while busy
     - 3
     - ignored


Commits
=======

To program port p, write PORTp_MAP, PORTp_LANES_LO and PORTp_LANES_HI, then write p to COMMIT. To change the
lane enables or the metaframe length, write LANE_ENABLE and MF_LENGTH, then write 4 to COMMIT. The staging
registers reach the core only through a commit. A commit keeps COMMIT bit 0 at 1 until the core answers. Read
COMMIT until bit 0 is 0, then check bits 1 and 2. Bits 1, 2 and 6:4 describe the last commit started, a
reload step included, and bits 1 and 2 are cleared when the next one starts. PORTp_STATUS bit 2 shows an
accepted map that still waits for the port's sync row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Commit
     - Outcome
   * - accepted by the core
     - The ring copies the data it sent into its committed copy, and the core applies the map as Scheat-ILX
       Specification, section Reconfiguration states.
   * - invalid map, a lane or slot shared with an enabled active or pending map of another port, or a
       metaframe length below 128
     - Bit 1 is set. The core and the committed copy keep their values.
   * - any commit other than a reload step while the core's reload flag is high (CORE_STATE bit 1)
     - Bit 1 is set, because the maps that the commit would be checked against are not all loaded. Commit
       it again once CORE_STATE bit 1 reads 0.
   * - core in reset when the commit would start, or entering reset during it
     - The commit ends at once with bit 2 set, and the committed copy keeps its value. The core may still
       have applied the commit. Once CORE_STATE reads 0 and COMMIT bit 0 is 0, commit it again.

After an aborted commit, and after a ring reset, the next commit raises its request only once the ring has
seen the acknowledge low for some cycles (Scheat-ILX Specification, section Resets and Crossings), so COMMIT
bit 0 then stays at 1 a few ring cycles longer.

In the B stepping, PORTp_STATUS bit 3 is set once any lane of port p's active map has held more than 48 entries
in its deskew buffer, and stays set until a flag commit clears it. In revision B1, the metal-only rehearsal,
the threshold is 40 entries (a count of 41 or more), and every other rule of the flag is the same. To clear it, write COMMIT with target 5 and
bit 8 + p set, and wait for COMMIT bit 0 to fall as for any commit. Bit 1 then tells whether the core refused
it, which it does while its reload flag is high. A flag commit changes no map, lane or port state, and the
committed copies keep their values. A read of PORTp_STATUS in the first 16 ring cycles after COMMIT bit 0
falls can still show the old value of bit 3.

After a core reset the core raises its reload flag, which CORE_STATE bit 1 shows. The ring then commits the
lane configuration and ports 0 to 3 from its committed copies, each through the normal checked path, with
COMMIT bit 8 set while the reload runs. The flag falls only once the core has applied all five steps in order
since its reset, so a core reset during a reload, seen by the ring or not, leads to a whole new reload. The
rules are given in Scheat-ILX Specification, section Reload.


Requests That Meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two commits for different ports that share a lane or a slot
     - The ring sends them one at a time in the order of the COMMIT writes. The second is refused if the first
       was accepted, because the first map is then active or pending.
   * - two commits for the same port
     - The later replaces the pending map. A port's current maps do not refuse its commit.
   * - a COMMIT write while a commit or a reload is busy
     - Status 3, and the write is ignored.
   * - a COMMIT write in the ring cycle in which a commit ends
     - The order is free. The reply's status tells whether it was refused (3) or started (0).
   * - a staging write while a commit is busy
     - The commit carries the data held when it started, and the committed copy takes that data. The write
       counts for the next commit.
   * - a commit for a released port
     - It is accepted as the pending map and taken at the port's next sync row. If the release ends first, it
       is taken at once. If it adds a lane, the port reads no sync row, takes the map and hunts again, and
       the added lane is flushed as it joins.
   * - a commit for port p that meets p's sync row with a map pending
     - The commit goes first. The port issues no read at the sync row until the commit has been checked and
       applied, and then swaps to the map that is pending, the new one if it was accepted.
   * - a commit for any port just after p's swap
     - It is held, neither checked nor acknowledged, until the rows read under p's old map have left the slot
       registers (Scheat-ILX Specification, section Reconfiguration), and is then checked against p's maps as
       they stand after the swap. The same holds after p takes a map by the added-lane rule or at the end of
       a release.
   * - a commit checked in the cycle of p's swap
     - It is checked against p's maps as they stood before the swap, so it can be refused for lanes or slots
       that p is leaving.
   * - a lane configuration that disables a member lane of a port
     - The lane loses lock at once. If the port is released, the lane stays in it until the port ends its
       release on the lost lock, so rows already read carry the lane's words whole. The port then hunts
       without releasing, with an alignment error each time its deskew window runs out, until the lane is
       enabled and locked again. This holds also when the disable is applied in the cycle in which every
       member's status shows hold. A map that names a disabled lane is accepted with the same result. The
       revisions without ECO 5 differ here (Scheat-ILX Integration Notes, section Errata).
   * - a member lane that loses lock while its port hunts, for example after a metaframe length commit under
       traffic
     - The lane's buffer is emptied. The port does not release until the lane has locked again and holds a
       sync word written since that lock, and it hunts meanwhile, with an alignment error each time its
       deskew window runs out. The revisions without ECO 5 differ here (Scheat-ILX Integration Notes, section
       Errata).
   * - an accepted flag commit for port p and a member buffer of p above 48 entries in the same cycle (B
       stepping)
     - The set wins, and PORTp_STATUS bit 3 stays 1.
   * - a flag commit and a map commit (B stepping)
     - They are sent one at a time like any two commits. The flag commit touches no map, so neither changes
       the other's outcome.
   * - a write to PORTp_STATUS to clear bit 3 (B stepping)
     - Status 2 and nothing is written, as for any RO register. Only a flag commit clears the bit.
   * - a write to an RO (core) register and a snapshot refresh
     - They cannot meet, because the write is answered with status 2 and writes nothing.
   * - a read of an RO (core) register and a refresh of the same copy
     - The order is free. The read returns the whole old value or the whole new value.
   * - a read of an RO (core) register around a core reset
     - In A1 and B2 a core reset of any length from three core edges, long or short, seen by the ring or not,
       leaves the snapshot as it is. Every answer is a whole snapshot that the core took while it ran with
       status 0, status 1 with data 0, or the cleared copy with status 0 and data 0.

       A read sampled before the ring sees the reset returns the last snapshot with status 0. A read sampled
       while CORE_STATE bit 0 is 1 returns status 1 and data 0 whatever the copies hold, because the ring
       answers every RO (core) register so while it sees the core in reset. The copies are cleared while the
       ring sees the reset, so after CORE_STATE bit 0 falls, reads return status 0 and data 0 until the first
       copy arrives.
       That copy is normally the first snapshot taken after the reset. It can instead be the last snapshot
       from before the reset, with status 0, when two core resets follow each other within a few nanoseconds
       and the ring sees the second for one or two ring cycles. The next copy then brings the first snapshot
       taken after the reset. A core reset that the ring misses leaves CORE_STATE bit 0 at 0, and reads return
       the last snapshot with status 0 until the first snapshot taken after the reset arrives. Scheat-ILX
       Specification, section Core Reset, gives the ring edges of each case.

       Revision A, ECO 1, ECO 2, B0 and B1 carry a fault, which stands as an erratum. Their core reset clears
       the snapshot register at E3 after ``core_rst_n`` falls. When ``core_rst_n`` falls after the ring edge
       at which the synchronized snapshot acknowledge rises, and E3 comes before the next ring edge, the ring
       copies the cleared register at that next edge, before it sees the reset. A read sampled at that edge,
       the last before CORE_STATE bit 0 rises, then returns status 0 and data 0 for any RO (core) register.
       On silicon E3 can also meet that edge, and the read can then return the last snapshot with some of its
       set bits cleared, a wrong value with status 0. A short core reset that the ring misses can give the same
       answers while CORE_STATE bit 0 stays 0. Such a reset also clears the core's synchronizer of the
       snapshot request, so the core loads the register again on the standing request, and the load can come
       within one core period of that copy. On silicon the copy can then mix the cleared register with the new
       snapshot. Otherwise these revisions answer as A1 and B2 do.

       The workaround in revision A, ECO 1, ECO 2, B0 and B1 is to read CORE_STATE at the same copy in each of
       the two frame slots after every read of an RO (core) register. Take the answer only if both CORE_STATE
       reads return bits 1:0 at 0. Otherwise discard it and read the register again in the same way. A core
       reset that the ring sees sets bit 0 by the first of the two slots. Every core reset, seen or missed,
       raises the core's reload flag at the edge that clears the register, and bit 1 shows the flag in the
       second slot and until the reload after the reset has ended. The bench case ``make
       snapshot-workaround`` shows on revision A that every answer of status 0 and data 0 taken before the
       ring saw the reset is discarded, for long and short core resets. A mixed copy cannot be simulated, so
       its discard rests on timing. The flag and the register change at the same core edge, and both cross to
       the ring within one core period, so the ring samples the flag at the edge that takes the copy or at
       the next one. A load on the standing request after a short reset comes later than the flag, so its
       copy is discarded as well.
   * - frames that arrive while the ring node is in reset
     - They are dropped, frames for other nodes and replies included, and ``ring_tx_valid`` stays 0. The ring
       master must time out on them.
   * - a commit in flight when the ring node resets
     - The order is free. The core may or may not apply it, and the ring's committed copy returns to its
       default either way.
   * - a core reset too short for the ring to see (Scheat-ILX Specification, section Core Reset)
     - CORE_STATE bit 0 stays 0, and reads return status 0 throughout, as the row on reads around a core
       reset gives. The core's reload flag still starts a reload, so the committed maps return.
   * - a core reset while a reload runs
     - If the ring sees it, the running step is aborted and the reload ends. Either way the core's flag stays
       high, and the ring runs a whole new reload once the core is out of reset.


Resets
======

A reset pin is counted in rising edges of its domain's clock. Let E1, E2 and E3 be the first three rising
edges after the pin changes, with setup met. The domain's logic is reset at E3 after the pin falls and runs
from E3 after the pin rises. Hold a reset pin low for at least three rising edges with its clock running.
Scheat-ILX Integration Notes, section Resets and Reload, gives a further rule for ``ring_rst_n`` at power-up and
after a scan test.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - core
     - Lock, buffers, active and pending maps (all ports DISABLED), counters and the high-water flags (B
       stepping) are cleared, the lanes are
       all enabled and the metaframe length is 2048. ``slot_valid`` is 0 and lane words are ignored. Words in
       the core when the reset takes hold are dropped. The core raises its reload flag, and the ring restores
       the committed maps, lane enables and metaframe length (section Commits).
   * - ring
     - All ring registers return to their defaults, staging and committed copies included (all ports
       disabled, all lanes enabled, metaframe length 2048), and frames are refused. The core keeps running on
       its registers, since a ring reset commits nothing, and keeps its high-water flags (B stepping), which
       read 0 until the first snapshot after the reset and then read as the core holds them. Frames sampled
       from E2 after the pin falls are dropped. In the first accepted cycle (E3) CORE_STATE bit 0 reads 0
       whatever the core's state, and reads of RO (core) registers return status 0 and data 0. From E4 the bit
       follows the core again. The committed copies no longer match the core, so you should write the staging
       registers and commit all ports and the lane configuration again, or a later core reset reloads the
       defaults.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Reset pin
     - Port
     - Transfer at E3 after the rise
     - Transfer at E2
   * - ``core_rst_n``
     - ``lane_word``, ``lane_valid``
     - captured and processed (a sync word there counts towards lock)
     - ignored
   * - ``ring_rst_n``
     - ``ring_rx_valid``, ``ring_rx_frame``
     - taken, then forwarded or answered
     - dropped, with nothing on ``ring_tx_valid``

Ring accesses to the core follow the ring's view of a core reset, which is CORE_STATE bit 0. The ring takes
the core as in reset while it sees either ``core_rst_n`` low or the core's synchronized reset, each through a
two-flop synchronizer on ``ring_clk``. The bit therefore follows ``core_rst_n`` two or three ring edges late,
and a short pulse may not show at all. Scheat-ILX Specification, section Core Reset,
derives the edges and the longest pulse that the ring can miss. Reads of RO (core) registers return status 1
while the bit is 1. A commit started while the bit is 1 ends at once as aborted, and a COMMIT write during the
reload that follows is answered with status 3. A commit written in the last ring cycle in which the bit is 1
can still start, and the core then refuses it with bit 1 because its reload flag is high. The core watches
``ring_rst_n`` in the same way, and ignores commit requests while it sees the ring in reset.
