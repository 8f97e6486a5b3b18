========================
Scheat-ILX Design Review
========================

Before design work, the plan of Scheat-ILX went to reviewers who had no part in it and had only the requirements
and the plan. They worked concrete cases through it and reported the faults that they could show (rows R1 to
R12). A second review of the revised plan found five more (rows S1 to S5). The plan of the B stepping (Scheat-ILX
Specification, section B Stepping) went to a reviewer in the same way, with the requirements and the two
documents alone, and rows E1 to E11 are the faults found there. The plan for release 1.1, spare cells in the B
stepping and a metal-only revision (Scheat-ILX Specification, sections Spare Cells Revision B0, Metal-Only
Changes Revision B1 and Hold Margin of the ECO Revisions), was reviewed in its first form as rows F1 to F6, and
in its detailed form by one more reviewer with the requirements and the specification alone, as rows G1 onward.
The plan for release 1.2, the snapshot fix in revisions A1 and B2 (Scheat-ILX Specification, sections Snapshot
Handshake and Snapshot Fix Revisions A1 and B2), was read by one reviewer against the requirements and the design
as built at release 1.1, as rows H1 to H4. That reviewer had no netlist or routed database, so the count of reset
pins behind each reset buffer was not read. The detailed text of that fix in the same two sections was then read
by one more reviewer with the requirements and that text alone, as rows J1 to J9. Row J10 was found afterwards,
while the Core Reset figures of the specification were derived from the RTL of the fix, and a sweep of the
handshake's RTL alone, which is not one of the project's checks, showed it. Rows K1 to K17 come from a second
independent review of the fix's text as it stood at commit d662ae4, by a reviewer who had no part in the fix and
read the requirements and that text alone. They keep the reviewer's order and severities, and each finding was
checked against the RTL before it was acted on. The table keeps every row with the run that covers it. A row
whose check has not yet run on the sources of release 1.2 says so, and so does a row that no check covers yet.
A1's whole sign-off run with ``--record``, on A1 as ``make a1`` builds it, gave SIGNOFF PASS with 29 checks, and
B2's has not yet given a verdict. The reset sweep (``make snapshot-reset``) judges each LANE2_ERRORS answer by
the classes and order that Scheat-ILX Interface, section Requests That Meet, allows. From commit 90807c6 it runs
every case a second time with CORE_STATE reads, judges the status of every read by the ring edge before its
sample, and watches the core's loads in every run. It does not yet compare the first copies after a core reset
with the ring edges that Scheat-ILX Specification, section Core Reset, gives for them, and it runs on the RTL
alone. Bench runs are named as the testbench names them. At commit d3742fd the bench passes all twelve runs,
both protocol models pass with ``make model`` (commit eaf7e15), and the floorplan check passes on the frozen
outline (``make check-floorplan``, commit 01fce47). The layout picture is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 64-word metaframe and lane B 40 words behind lane A, a hunt that starts between their sync
       words lets B hold on its sync word and A on its next one. The port is released a metaframe apart, the
       sync rows still line up and nothing is flagged.
     - serious
     - A deskew window of 56 words after the first member holds. On a time-out all members are flushed and an
       alignment error is counted. The metaframe is at least 128 words.
     - bench skew (128-word metaframe, hunt started between the sync words), model of the release loop
   * - R2
     - At power-up a slot whose map happens to read unmapped is gated, misses the reset and keeps
       ``slot_valid`` at 1. A disabled lane keeps stale pointers and lock through a core reset.
     - serious
     - Every clock gate is open while its domain's synchronized reset is asserted.
     - four-state reset simulation (``make xcheck``), bench gating
   * - R3
     - Port 1 moves from slots 3 to 5 to slots 9 to 11, and slots 3 to 5 are gated right after a row with
       valid at 1, so the NPU takes that row in each cycle.
     - serious
     - ``slot_valid`` and ``slot_port`` are on flops that are never gated.
     - bench reconfig, gating
   * - R4
     - Port 1 on slots 3 to 5 has a move to slots 9 to 11 pending. A commit of port 2 onto slots 3 to 5 passes
       the check and swaps first, so two ports drive the same slots. A lane handed between ports fails the
       same way.
     - serious
     - One pending map per port. Each commit is checked against the active and pending maps of every other
       port, and the reload after a core reset takes the same path.
     - bench commits (overlapping commits on two ports in both orders)
   * - R5
     - A member of port 0 loses lock, the reads stop and no sync row comes, so the commit that drops the dead
       lane never applies. A first commit to a disabled port has no boundary either.
     - serious
     - A disabled or hunting port takes a commit at once and a released port at its next sync row. The port
       status shows a pending swap.
     - bench lanefail, commits
   * - R6
     - With a toggle handshake, a ring reset returns the toggle to 0, so the core sees a request and commits
       the default map. Lane enables and metaframe length kept only on the ring side fall to their defaults
       under the running core.
     - serious
     - The core holds all values it uses, and each reaches it only through a four-phase handshake that is
       idle on both sides in reset. Each domain's reset is passed to the other, and a ring access that waits
       on a core in reset ends with an error status.
     - bench ring_reset, core_reset (with a ring read outstanding), model of the commit handshake
   * - R7
     - The map is read at the aligner, the crossbar select and the slot stage. When it changes, the row before
       the swap gets the new map at the slot stage and is lost, and the new slots send stale data.
     - minor
     - A map-select bit travels with each row from the aligner to the slot register.
     - bench reconfig (every row around each swap)
   * - R8
     - A reply forwarded with hop 0 is taken again by the next node, and a read handshake to the core cannot
       answer at a fixed delay on a ring without backpressure.
     - minor
     - Replies are marked and passed unchanged. Reads are answered at a fixed delay from ring-side copies that
       the snapshot handshake refreshes.
     - bench ring (back-to-back reads, frames for other nodes)
   * - R9
     - The early lane holds S + 3 entries, so the ECO 2 flag sets from S = 46 and overflow starts near
       S = 61, not just above 48.
     - minor
     - The specification states the window, the entries held and the flag threshold in those terms.
     - bench skew (45, 46, 56 and 57 words), and in the B stepping the flag at 48 and 49 entries (skews of 45
       and 46 words)
   * - R10
     - The clock root pin sat between lanes 5 and 6, where macro 5 covers the south edge and blocks M1 to M4.
     - minor
     - ``core_clk`` and ``core_rst_n`` are at the west end of lane 6's pin span, with the root buffer just
       north of them.
     - floorplan check, layout picture
   * - R11
     - The reset synchronizer keeps the ring node in reset for two ring cycles after ``ring_rst_n`` rises, and
       the ring has no backpressure, so the first frame is lost.
     - minor
     - The interface states the first cycle after each reset in which each port accepts a transfer, and a
       transfer one cycle earlier is refused cleanly.
     - bench core_reset, ring_reset (transfers at E2 and E3)
   * - R12
     - Skip detection at the buffer head for ECO 1 needs a skip flag on each of the 768 entries, where
       detection on the read register needs far fewer cells.
     - minor
     - ECO 1 detects skip words on the read registers, estimated at about 400 new cells, and whitespace is
       kept near the read registers and entry flags.
     - ECO 1 run record (16 new flops, cells added and moved)
   * - S1
     - A member lane of a released port stops. The reads stop, no sync row comes and nothing ends the release,
       so the port can never take the map that leaves the lane out.
     - serious
     - The release ends on a lost lock, an overflow, a misaligned read or 256 cycles without a read. The port
       then flushes its members, counts an alignment error and takes its pending map at once.
     - bench reconfig, lanefail
   * - S2
     - A swap at the sync row to a map with an added lane reads the added lane out of step, because its
       buffer holds words from before the swap and no sync word at its head.
     - serious
     - A port whose new map adds a lane reads no sync row, takes the map there and hunts again. A lane that
       joins a port is flushed, so it hunts from words taken after the join.
     - bench reconfig
   * - S3
     - A core reset too short for the ring's synchronizer is never seen by the ring, so no reload follows and
       the core runs with all ports disabled. A short reset inside a reload leaves the ring taking the reload
       as done.
     - serious
     - The core holds its reload flag until it has applied a whole reload in order since the reset, and the
       ring starts a reload from that flag. Each domain also watches the other's reset pin.
     - bench core_reset, model of the commit handshake
   * - S4
     - A commit just after a swap is written into the bank that the port has just left, while rows read under
       that bank are still in the pipeline, so they reach the wrong slots.
     - serious
     - After a port changes its active bank, every commit is held until the last row read under the old bank
       has left the slot register, so the old bank is written no sooner than ``XBAR_STAGES`` + 3 cycles after
       the change.
     - bench reconfig
   * - S5
     - After a deskew time-out the members kept the words behind their heads. A lane that then became the
       latest member was released with a backlog, and its words left more than 12 cycles after arriving.
     - serious
     - A time-out and the end of a release flush all member buffers. A row behind which every member holds
       three newer words is read but not delivered, and the port counts it as stale.
     - bench skew
   * - E1
     - The ECO 1 drop signal goes from a lane's read register to the strip centre and back to the slot in the
       traverse cycle, on top of the lengthwise data traverse, and fans out to every load enable of the slot.
       The plan gave this path no budget.
     - serious
     - The skip compare runs on the macro output and is registered beside the read register, so the traverse
       cycle carries only the flags and the four reduced bits. The slot data sits behind one clock gate a slot,
       so each reduced bit reaches four loads a slot. The path is timed at placement before routing.
     - ECO 1 run record (placed timing of the drop path), sign-off slack of ECO 1
   * - E2
     - Clearing the flag by committing the port's map again replaces a pending map, disables the port after a
       ring reset has cleared the staging registers, and makes a hunting port ignore its status for three
       cycles, which turns a skew of 54 words or more into a time-out.
     - serious
     - The flag is cleared by a flag commit (target 5) with a mask of ports, which touches no map, port state
       or lane, and is refused while the reload flag is high.
     - bench commits, ring_reset and core_reset of the B stepping (flag commits naming other ports, a flag
       commit after a ring reset with no gap in the rows, a flag commit refused while reloading). A flag commit
       during a hunt at a skew of 54 words is not tested.
   * - E3
     - Every deskew time-out sets the flag, whatever the skew, so "sets from a skew of 46 words" does not tell
       what a set flag means.
     - minor
     - The plan states that the flag records a buffer above 48 entries whatever the cause, a waiting hunt
       included.
     - bench skew of the B stepping (skews of 45 and 46 words, a joining lane)
   * - E4
     - "An event is never lost" is false for a buffer that passes 48 entries between the read of the flag and
       its clear.
     - minor
     - The plan says that such an event merges into the one already read, and that a set wins in the cycle of
       the clear.
     - flag proof (``make flag-proof``), because the ring's snapshot cannot show the one cycle in which a set
       and a clear meet, and bench commits of the B stepping
   * - E5
     - After a clearing commit a read can still return 1 for a snapshot round trip, with no bound given.
     - minor
     - The interface gives the bound, 16 ring cycles after COMMIT bit 0 falls.
     - bench ring of the B stepping (a read in every ring cycle after a flag commit)
   * - E6
     - With the map commit as the clear, it is not defined which map's members count in the cycle of the clear.
     - minor
     - The clear no longer takes a map, and the set always uses the active map of its cycle.
     - bench commits of the B stepping
   * - E7
     - "An aborted commit leaves the bit as it is" cannot hold, because only a core reset aborts a commit and it
       clears the flag.
     - minor
     - Reworded: a commit aborted by a core reset leaves the flag clear.
     - bench core_reset of the B stepping (a flag commit aborted by a core reset)
   * - E8
     - The list of rules that drop words does not gain the skip rule, so a bench written from it counts a
       dropped skip row as lost.
     - minor
     - The list gains the skip rule, and the specification says how the bench counts dropped and lost words.
     - bench workload of the B stepping (skip words at a transmitter's rate)
   * - E9
     - ECO 1 was described for ``XBAR_STAGES`` = 1 only.
     - minor
     - The plan says where the drop acts at 2 and 3, and that only 1 is built and tested.
     - not covered, because the bench cannot change a parameter and only ``XBAR_STAGES`` = 1 is built
   * - E10
     - A misaligned port can read a row of skip words at row counter 0, and a slot that last showed another
       port's row does not hold port p's values in a dropped cycle.
     - minor
     - Reworded: the rule applies to the words as read, and each slot keeps the last row that it showed.
     - bench reconfig of the B stepping (lane 8 into and out of port 2 with rows in flight, port 2 onto port 1's
       old slots at a sync row of skip words), bench receiver (skip words in place of sync words)
   * - E11
     - The clock-gate leaf of the four new flags was not named, and they must be clocked in every cycle in
       which a set or a clear can happen.
     - minor
     - The flags are on the ungated core clock, so they take every edge, and the ECO 2 run record names the
       leaves.
     - ECO 2 run record, equivalence of the ECO 2 netlist, flag proof
   * - F1
     - The flow's extraction reads 0.5 ps above sign-off's on the spent shift path. An endpoint pulled to
       +5.2 ps in the flow is above a 5 ps repair margin, is left alone and lands near +4.8 ps at sign-off. The
       repair's own reroute moves untouched wires again, and the spare ties of B0 are routed after ECO 2's
       repair.
     - serious
     - Every routing stage times hold at every endpoint before its first edit and after its last route, and
       restores each endpoint that fell to its own start slack, with a margin measured against sign-off.
       Each ECO configuration carries ``hold_slack_ns`` of at least 0.0049 as a goal.
     - sign-off of ECO 1, B0 and B1 with the goal, and the repaired paths in their run records
   * - F2
     - Copying the whole cone cannot be built from spares. ECO 2 copied 1,112 cells for 12 flops, missed setup
       by 176.7 ps when placed and closed only by resizing 364 cells, which B1 may not do. At 40 entries only
       each lane's compare changes (a count of at least 41, three gates a lane, 36 in all).
     - serious
     - The metal-only stage patches at the smallest cut that a proof finds and keeps the sized mask and
       reduction logic. The patch is proved before routing.
     - equivalence of B1's netlist with the patched RTL before and after routing, and the cut and cells in the
       B1 run record
   * - F3
     - A pool sized to the builds at 40 and 56 is short. Both take three gates a lane, while 44 takes four of
       another mix, and a reach given per group hides up to 48 cells needed beside the aligners.
     - serious
     - The stage's spare assignment runs without routing for every threshold from 1 to 63, the pool is sized
       from the worst case, and reach is given as the distance within which a whole change finds its cells.
     - the assignment table over all thresholds in the B0 run record
   * - F4
     - The ECO stage removes every cell whose outputs nothing reads, with its tie cells, and its fill removal,
       legalization and timing repair add, move or resize cells. Run on B0 it deletes the pool and fails
       ``base_layers``.
     - serious
     - The metal-only stage shares only the routing steps with the functional ECO stage. Spare names begin
       with ``spare_``, which every sweep skips. The stage compares cells, places and fill with its start before
       sign-off.
     - the stage's own comparison with B0, and sign-off's frozen check of B1 (``base_layers``)
   * - F5
     - Sign-off's clock-tree comparison lists every cell with a clock pin, tied or not, and ECO 2's
       configuration excepts only its 12 new flops, so the spare flops fail it.
     - minor
     - The spare flops are named in the except list of ECO 2's frozen table, with the reason.
     - sign-off of B0 (``frozen``)
   * - F6
     - Spares change B0's recorded cell area and wire length, and B1 has no row in the record, so the record
       check blocks the release run.
     - minor
     - ECO 1, B0 and B1 are recorded at the release candidate, and the rows are committed before the run with
       the release bars.
     - release 1.1 run record
   * - G1
     - The plan's groups hold one cell of most types, so the twelve lanes of a threshold of 40 (three gates a
       lane, such as ``AND3``, ``OA21`` and ``OAI21``) need twelve groups, while only five or six groups of the
       planned grid lie within its reach of the compares.
     - serious
     - Each lane has a compare group of its own, centred on its compare, that holds the worst case of one lane
       over every threshold (two each of ``AND3``, ``AO21``, ``OA21`` and ``OR3``, one of each other type). The
       plan gives the count of groups (60) and the reach.
     - the spare assignment of every threshold from 1 to 63 (``make eco3-assign``) in the B1 run record, and the
       B0 run record
   * - G2
     - A compare built from spares far from the aligners adds up to 160 um of wire and a 14 fF branch on each
       count net of the release loop's first trip, and the plan did not time it before the metal was committed.
     - serious
     - The compare groups sit on the compares, so the new compare is as long as the old one. The stage times the
       new compares on the extracted routes and repairs a late one with a spare buffer, and sign-off times
       every path of B1.
     - setup of the new compares in the B1 run record, and sign-off's ``slack`` of B1
   * - G3
     - Restoring every endpoint that lost any slack, with no floor and no setup check, spends a spare buffer on
       an endpoint at +120 ps that lost 0.2 ps, and a buffer on a setup-critical path can break setup.
     - serious
     - Endpoints are held at the smaller of their start slack and 6 ps, or at the goal of 4.9 ps. A repair needs
       35 ps of setup slack before it and leaves at least 10 ps after it. The margin comes from the largest
       endpoint difference between the flow's tables and sign-off on revision A.
     - the repaired paths in the run records of ECO 1, ECO 2, B0 and B1, and sign-off's ``slack`` of each
   * - G4
     - "From the most significant one bit of M" leaves out count bit 6 at a threshold of 40, so a full buffer
       (64 entries) would read as not above it. Runs of four equal bits need a four-input gate that the pool
       lacks, and a threshold of 63 needs no gate at all.
     - minor
     - The mapping starts at bit 6, splits runs over the three-input types, and uses an inverter at 63. Each
       mapping is evaluated over all 128 count values before it is written.
     - the patch generator's proof of every threshold from 1 to 63, and equivalence of B1 and of the build at 56
   * - G5
     - The spare flops are unclocked and in no scan chain, so they could show as endpoints without a clock and
       as flops outside full scan.
     - minor
     - The plan says that a spare flop is a register on a constant clock, outside the chains until a change
       uses it, and how it then joins a leaf and a chain. The frozen table names them with the reason.
     - sign-off of B0 (``constrained``, ``crossings``, ``clocks``, ``frozen``), and the scan shift and target
       checks of B0
   * - G6
     - A spare flop cannot carry a second flag or a threshold that the ring can program: one flag took 12 flops,
       8 of them at the west end, and a programmable threshold about 150 gates.
     - minor
     - The plan limits a spare flop to a bit or two near its group and says that larger changes need a new
       stepping.
     - not covered by a run, a statement of the plan
   * - G7
     - The plan did not say whether B1 is signed off or handed over, while its flag sets at 41 and the
       requirements name 48.
     - minor
     - B1 has its own configuration, frozen table and testbench patch at its threshold, is signed off, and is
       handed over as a rehearsal. B0 stays the B stepping.
     - sign-off of B1 with the release bars
   * - G8
     - Proving B1 against a synthesis of the patched RTL trusts synthesis for the change under test, and the
       scan enable was not held.
     - minor
     - The reference is the patched RTL as the synthesis front end reads it, without optimization, with
       ``scan_en`` at 0, and sign-off's ``rtl`` check compares the routed netlist with the RTL too.
     - equivalence of B1 before and after routing, and sign-off's ``equiv`` and ``rtl`` of B1
   * - G9
     - The stage was allowed wires on M1, which the floorplan keeps for cell pins and rails.
     - minor
     - The stage routes on M2 to M7 only.
     - sign-off's ``routing`` and ``frozen`` of B1
   * - G10
     - A table over every threshold is a parameter sweep, and 816 spare cells serve no function.
     - minor
     - None for the table: it is the sizing run that row F3 calls for, kept in the run record and not a
       deliverable. The plan gives the reason for the pool and counts it apart from the logic.
     - the B0 run record
   * - H1
     - ``make signoff`` judges revision A, ECO 1, B0 and B1 and runs the snapshot reset check on each. They keep
       the fault, so the four failures of release 1.1 come back whatever A1 and B2 do, and the release cannot
       pass.
     - serious
     - A1 and B2 are the base and ECO revisions handed over, and the only ones that ``make signoff`` judges and
       builds views for. Revision A, ECO 1, ECO 2 and B0 are built as start databases and compared by SHA-256
       with release 1.1, and B1 leaves the hand-off.
     - release 1.2 run record: ``make signoff`` judged only A1 and B2, both SIGNOFF PASS with the release bars and
       every own check passed, after the four start databases matched release 1.1
   * - H2
     - A fix on the data inputs of ``snap_data`` does not fit the spare pool. Without a flop with an
       asynchronous reset, the register's reset is one input a bit, about 700 pins. B0's only constants are its
       60 ``TIELOx1`` cells, each loaded to between a half and three quarters of 46.1 fF and none of them a
       tie-high, so together they take about 200 more loads. The spare buffers near the snapshot are few and
       also serve its hold endpoint, and cells taken from a compare group break the reach of the threshold
       change.
     - serious
     - The fix is chosen so that its cut is the register's load enable (its clock gate) and the handshake flops.
       The cut and a spare assignment run on B0 before B2 is built (constants, tie loads, reach, buffers for
       hold). B2 uses spares of the plain sites only, and the assignment for every threshold from 1 to 63 runs
       again on B2. If the cut does not fit, B2 becomes a functional ECO on new base layers, and its record
       gives the reason.
     - the cut and spare assignment on B0, the assignment of every threshold on B2, and the B2 run record, not
       yet run
   * - H3
     - ``snap_data`` has no reset, and the handshake flops still reset. ``core_rst_n`` falls 1.4 ns after ring
       edge R, at which the acknowledge is seen and a copy falls due at R + 1, and stays low for three core
       edges. The core runs again about 4.7 ns after the fall, takes the old request for a new rise and loads
       again about 6.6 ns after the fall, at R + 1. No ring edge sees the reset, so the ring copies a mixed
       register and answers with status 0 until the next copy. The sweep with a 600-cycle reset passes.
     - serious
     - The rule requires that a core reset leaves the register unchanged and that the core loads again only
       after it has seen the request low. Its proof covers resets from three core edges to beyond two ring
       cycles, at every phase of the ring clock. The request's synchronizer, ``request_seen`` and ``snap_ack``
       have no reset, so the core neither takes its reset for the request low nor loads again for a request
       that it has served.
     - ``make snapshot-proof`` passed on A1 and B2, and ``make snapshot-proof-damaged`` failed on revision A at
       step 139. ``make snapshot-reset`` passed on A1 and B2 with 0 of 1043 runs failed on each, 272 of them core
       resets of 3 and 4 cycles at eight ring phases, and ``make snapshot-reset-damaged`` failed as expected on
       A1 with ``request_seen`` reset again, in 12 of 272 runs (run record Checks of the Snapshot Fix in A1 and
       B2).
   * - H4
     - If the snapshot's clock gate stays open in reset, as row R2 asks of every gate, and only the reset terms
       of the data inputs are cut, the register loads at E3 and takes the cleared counters at E4.
     - minor
     - The snapshot register's gate is an exception to R2's rule, written in the specification with its
       reason, and the gate's enable is part of the cut.
     - ``make snapshot-reset`` and ``make snapshot-proof`` passed on A1 and B2 (run record Checks of the Snapshot
       Fix in A1 and B2). A1's routed netlist was proved equal to its patched RTL (run record Revision A1), and
       ``equiv`` and ``rtl`` passed in A1's whole sign-off run. B2's equivalence proofs, not yet run.
   * - J1
     - With ``snap_ack`` cleared and ``request_seen`` set by the core's reset, a reset of a few core edges that
       the ring misses, taken while the request is high and acknowledged, drops the acknowledge and raises it
       again without a load once the core runs. The ring can take the copy that was due, lower its request and
       raise the next one while the re-raised acknowledge of the old request is still in its synchronizer. It
       then copies on that stale acknowledge without waiting for the load of its own request.
     - serious
     - ``snap_ack`` and ``request_seen`` have no reset and keep their levels through a core reset.
       ``request_seen`` rises only with a load, and ``snap_ack`` is ``snap_req_sync`` & ``request_seen``, so
       no acknowledge rises without a load for the request.
     - ``make snapshot-proof`` passed on A1 and B2, and so did the core resets of 3 and 4 cycles in ``make
       snapshot-reset`` (run record Checks of the Snapshot Fix in A1 and B2).
   * - J2
     - With ``request_seen`` set by the core's reset, the ring raises its first request at power-up while the
       core is still in a short reset. The core leaves the reset with ``request_seen`` at 1 and the request
       high, acknowledges without loading, and the ring copies a register that was never loaded.
     - serious
     - ``request_seen`` has no reset and rises only with a load, and a core in reset does not set it. The first
       acknowledge therefore follows the first load.
     - the first-load property passed on A1 and B2 as ``copy_loaded`` of ``make snapshot-proof``, which asks that
       every copy follow a load made after its request rose, from power-on with every flop unknown. The 31
       power-up runs of ``make snapshot-reset`` passed on both (run record Checks of the Snapshot Fix in A1 and
       B2). Row K1 adds the clock rule that this fix needs at power-up.
   * - J3
     - The specification's Core Reset figures were wrong. It had CORE_STATE bit 0 falling about two ring
       edges after ``core_rst_n`` rises, the first copy four or five ring edges after that, and every reset of
       a whole ring cycle seen. The synchronizer of ``core_rst_sync_n`` clears one ring edge later when a ring
       edge falls between the pin's rise and E2, the first copy waited for the acknowledge of the request that
       the ring then withdrew at a core reset to fall, and the bound on a missed reset is set by the delay to
       E2.
     - minor
     - The figures are derived from the two synchronizers and the handshake of the RTL in Scheat-ILX
       Specification, section Core Reset. They were derived again when the withdrawal was removed (row J10).
       The figures of the sweeps of the handshake's RTL were later dropped (row K8).
     - ``make snapshot-reset`` passed on A1 and B2, with resets from 3 to 600 core cycles at four or eight ring
       phases (run record Checks of the Snapshot Fix in A1 and B2). From release 1.3 the sweep judges the status
       of every RO (core) read and every CORE_STATE read by the ring edge before it, and passes on A1, B2 and
       C0 (run record Checks of the Snapshot Fix for Release 1.3). The first copies after a reset are not yet
       compared with the figures of section Core Reset.
   * - J4
     - The checks placed one core reset over a snapshot round and short resets at a few ring phases. A fault
       that needs a ring reset alone, a ring and a core reset that overlap in either order, power-up from an
       unknown state, two resets back to back, or a synchronizer that samples a change one edge late passes
       them, and no check asks that each copy follow an acknowledge of the same request.
     - serious
     - The sweep gains ring resets alone, overlapping resets in both orders, power-up, back-to-back resets and
       late synchronizer samples, and the proof checks that every copy follows an acknowledge of the request
       that it answers. Row K3 gives that property in its strict form and adds one on the ring's side.
     - ``make snapshot-reset`` and ``make snapshot-proof`` passed on A1 and B2 (run record Checks of the Snapshot
       Fix in A1 and B2). The sweep holds ring resets alone, overlapping resets in both orders, back-to-back core
       resets and power-up. Late synchronizer samples are covered by the proof alone, in which a first stage that
       samples a change may settle either way.
   * - J5
     - 17 core periods of 941.176 ps are exactly 16 ns, two ring cycles, so at the nominal clocks the core's
       edges fall at only two phases of the ring clock. A bench that starts both clocks at fixed times, or a
       proof with fixed clocks, sees those two phases alone, and the failing case of row H3 needs others.
     - serious
     - The proof takes both clocks as free inputs at any phase and lets each synchronizer resolve a change at
       its sampling edge either way. The bench steps the ring clock's start over a core period, for example in
       eight steps of 118 ps.
     - ``make snapshot-proof``, with both clocks free at any phase, and ``make snapshot-reset``, which steps the
       first ring edge by 117.6 ps over a core period, passed on A1 and B2 (run record Checks of the Snapshot Fix
       in A1 and B2).
   * - J6
     - A1's frozen table cannot hold the macros. Sign-off keeps them only as part of the whole placement, and
       A1 may move up to 400 cells, so a moved register file would pass sign-off.
     - minor
     - The register files of A1 are held by the project's own check, which compares the place and orientation
       of each with revision A's routed DEF.
     - ``make macro-places`` on A1 passed with 12 macros unchanged (run record Revision A1). ``make
       macro-places-damaged`` was seen to fail on a moved register file in run record Revision B0, Spare Cells on
       the Routed ECO 2, and was not run on A1's start.
   * - J7
     - The plan said only that a metal-only revision changes as few mask layers as it can. It named no layer,
       so the mask cost of B2 could not be checked against anything.
     - minor
     - B2 may change wires on M2 to M7 and vias on V1 to V6, and M1 and V1 only at the pins of the spares that
       it uses. The record lists each layer that B2 changes against B0, and the same for B1.
     - ``make mask-layers`` on B1 found M1 to M7 and V1 to V6 changed by both routes, and M8, M9, V7, V8 and the
       base layers as in B0 (run record Held Route of the Metal-Only Stage on B1). On B2, not yet run.
   * - J8
     - Row H2 gives the tie cells' loads only as a range over the pool, so the text could not show, for the cut
       that was chosen, that no tie cell passes its 46.1 fF limit.
     - minor
     - The B2 stage reports the constants that the cut needs and, for each cut net, the load left on the tie
       cell of its spare's group.
     - the tie-load report of B2's stage, not yet run
   * - J9
     - The text named a proof of B2's patched netlist before routing only. The netlist that goes to the masks is
       the one after the route and the hold repair with spare buffers, and nothing said that it is proved.
     - minor
     - B2's routed netlist, after the hold repair, is proved equal to ECO 2's sources with ECO 4, and sign-off
       judges that netlist.
     - the equivalence proof of B2's routed netlist (part of ``make b2``), not yet run
   * - J10
     - In the fix's RTL before commit 869f246 the ring withdrew its request while it saw the core in reset. A
       core reset of three core edges ends so that no ring edge samples ``core_rst_n`` low and one ring edge
       samples ``core_rst_sync_n`` low, so CORE_STATE bit 0 is 1 from ring edge S to S + 1 only. The ring
       raised its request at S, and the core, running again, loads and acknowledges it before S + 1. At S + 1
       the ring withdraws the request with the acknowledge in the first flop of its synchronizer, at S + 2 it
       raises a new request because ``snap_ack_sync`` still reads 0, and at S + 3 it copies on the old
       acknowledge. From then on each request is paired with the acknowledge of the one before. A later core
       reset that the ring misses, which holds the core in reset when a request rises and ends just before the
       next ring edge, makes the core load in the last core cycle before the ring copies, and a read can return
       a mixed copy with status 0. The core keeps the rule of row H3 throughout, so a proof of that rule alone
       does not see the case. A sweep of the handshake's RTL alone, which was not committed, showed the
       state and such copies.
     - serious
     - Fixed in commit 869f246. The ring's request is revision A's four-phase handshake again, which the
       core's reset does not reach. While the ring sees the core in reset it only clears its copies, and the
       clear takes priority over a copy. The ring raises a request only after it has seen the acknowledge of
       the one before fall, so every copy follows the acknowledge of its own request. The first copy after a
       reset that the ring sees can then be the last snapshot from before it, which Scheat-ILX Interface,
       section Requests That Meet, now allows.
     - ``make snapshot-reset`` with the ring phases stepped passed on A1 and B2. The pairing property
       (``copy_acknowledged`` of ``make snapshot-proof``) holds on both, and ``make snapshot-proof-damaged``
       failed on the ring node before 869f246 at step 153, on ``copy_loaded``, ``copy_acknowledged`` and
       ``copy_kept`` (run record Checks of the Snapshot Fix in A1 and B2).
   * - K1
     - Nothing required the core clock to run while the ring's reset holds the request low. Ring edges at 0,
       8 and 16 ns, ``ring_rst_n`` rises at 30.5 ns, and the ring raises its request at 48 ns. ``core_clk``
       starts at 48.30 ns with the request's synchronizer at 1, ``request_seen`` at 1 and ``snap_ack`` at 0,
       and ``core_rst_n`` rises after three core edges. At the first core edge ``snap_ack`` rises without a
       load, and ``request_seen`` stays 1 through the reset because it follows the high request. The ring
       samples the acknowledge at 56 ns, CORE_STATE bit 0 falls at 64 ns, and at 72 ns the ring copies a
       ``snap_data`` that was never loaded. Reads return it with status 0 until the copy of the first load at
       120 ns. A scan test can leave the same state.
     - serious
     - No RTL change. ``ring_rst_n`` must stay low until ``core_clk`` has given at least four rising edges
       after the third rising edge of ``ring_clk`` (Scheat-ILX Integration Notes, section Resets and Reload).
       Scheat-ILX Specification, section Ring Reset and Power-Up, derives the figure from the RTL. Core edges
       count only after the ring's reset has taken hold. Two take the low request through the synchronizer,
       the third clears ``request_seen`` and ``snap_ack``, and a fourth covers a first sample taken as the
       request falls. After a scan test the ring is reset as well, with ``core_clk`` running. The proof and
       the bench assume the rule. The proof starts from free values of the unreset flops under it, and the
       power-up cases of the sweep meet it.
     - the first-load property (``copy_loaded`` of ``make snapshot-proof``) and the power-up cases of ``make
       snapshot-reset`` passed on A1 and B2 (run record Checks of the Snapshot Fix in A1 and B2), and again on
       A1, B2 and C0's sources with CORE_STATE reads and the load watch. The proof's core clock gives 8 or 9
       edges in every ring cycle from power-on, so the rule always holds there. ``make
       snapshot-proof-no-clock-rule`` lets the core clock start at any time, and the proof then fails, as it
       must, on ``copy_loaded``, ``copy_acknowledged`` and ``copy_kept``, at step 56 on A1 and step 58 on C0's
       sources. A1's trace is this row's case, so the rule is needed (run record Checks of the Snapshot Fix
       for Release 1.3). No check covers the state that a scan test can leave.
   * - K2
     - The text had the copies cleared from S + 1 and reads returning status 1 and data 0 from S, which
       reads as one ring cycle in which a read returns status 1 with the last snapshot. A bench written from
       the text would expect the wrong answer there.
     - serious as given, though only the text was wrong, because the RTL has no such window
     - No design change. While ``core_in_reset_sync`` is 1 the ring's read path answers every RO (core)
       register with status 1 and data 0, whatever the copies hold. A read sampled at a ring edge is answered
       from the values after it, so reads sampled from S to F - 1 return status 1 and data 0, and the copies
       are cleared at S + 1 to F. Scheat-ILX Specification, section Core Reset, and the interface's row for a
       read around a core reset now say so.
     - ``make snapshot-reset`` passed on A1 and B2, and it fails any status 1 answer whose data is not 0 (run
       record Checks of the Snapshot Fix in A1 and B2). From release 1.3 it judges the status of each answer
       by what the ring edge before the read sampled of the core's reset (run record Checks of the Snapshot Fix
       for Release 1.3). The data of each answer is not yet compared with the edge that section Core Reset
       gives for it.
   * - K3
     - With ``u_sync_snap_req`` still reset by the core, the fault that ECO 4 removes, the ring raises its
       request at R0, the core loads at C3 and acknowledges at C4, and the ring samples the acknowledge at
       R0 + 1 and sees it at R0 + 2. A core reset of three core edges that falls 0.5 to 1.4 ns after R0 + 2,
       and that the ring misses, clears ``snap_req_sync`` at E3. The core has then seen the request low and
       drops ``request_seen`` and ``snap_ack``. Once it runs it takes the standing request for a new one and
       loads at E8, less than one core period before the copy at R0 + 3. The rule holds, and so does the
       pairing property if it only asks for some acknowledge of the request.
     - serious
     - The proof gains a property on the ring's side, that ``snap_data`` does not change between the ring's
       first sample of the acknowledge that a copy uses and that copy. The pairing property of row J4 is
       stated in its strict form, that the acknowledge rose after the request that the copy answers rose
       (Scheat-ILX Specification, section Checks). The proof's rule ends its span only once the ring's own
       request has been low, and not when the reset alone clears the synchronizer, so in the proof the rule
       does not hold in this case.
     - ``make snapshot-proof`` passed on A1 and B2 (run record Checks of the Snapshot Fix in A1 and B2) and on
       C0's sources. Its ``copy_kept`` holds ``snap_data`` from the load to the copy, which covers the
       ring-side property because the load comes before the acknowledge, and ``copy_acknowledged`` is the
       strict pairing property. With ``u_sync_snap_req`` alone reset by the core (``make
       snapshot-proof-mechanisms``) the proof fails on the rule (``hold_no_load``) at step 123 on A1, and on
       ``hold_kept`` and ``hold_no_load`` at step 97 on C0's sources (run record Checks of the Snapshot Fix for
       Release 1.3). No damaged source fails on ``copy_kept`` alone yet.
   * - K4
     - In revision A the core's reset also clears the request's synchronizer. With ring edges at multiples of
       8 ns and core edges at 0.47 ns plus whole core periods, the request rises at 152 ns, the core loads at
       154.82 ns and acknowledges at 155.76 ns, and ``snap_ack_sync`` rises at 168 ns. ``core_rst_n`` is low
       from 168.85 to 170.85 ns, and the ring misses it. The register is cleared at 170.82 ns, the core loads
       again on the standing request at 175.53 ns, and the ring copies at 176 ns with status 0, 0.47 ns after
       that load. On silicon the copy can mix the cleared register with the new snapshot. The erratum named
       only the copy of the cleared register, and one list of the revisions with the fault left out ECO 2.
     - minor, and serious for users of those revisions if the workaround missed the case
     - The erratum in Scheat-ILX Specification, section Revisions Without the Fix, the interface's row for a
       read around a core reset, the integration notes and the run record A Status Read as the Core Reset
       Takes Hold give the second case. The workaround covers it, because the core's reload flag rises at E3
       of the fall, before the second load, and CORE_STATE bit 1 shows it by the second frame slot after the
       read. ECO 2 is now listed in section Snapshot Fix, Revisions A1 and B2.
     - ``make snapshot-workaround`` passed on revision A with 0 of 591 runs failed, among them core resets of 3
       and 4 cycles that the ring can miss, and 26 runs set aside an answer of status 0 and data 0. ``make
       snapshot-workaround-damaged`` failed as expected in 9 of 234 runs (run record Checks of the Snapshot Fix
       in A1 and B2). A mixed copy cannot be simulated, and its discard rests on the timing given in the
       interface.
   * - K5
     - The text had CORE_STATE bit 0 rise at the third ring edge for a pulse that only ``core_rst_sync_n``
       shows. Such a pulse has ended before r1, and ``core_rst_sync_n`` is low from E2 of the fall to E2 of
       the rise, less than 1.88 ns after the pin rose. Only r1 can fall in that span, so the bit rises at r2,
       or the ring misses the pulse.
     - minor
     - The row gives r2. Scheat-ILX Specification, section Core Reset, also says that a synchronizer flop that
       samples a change can settle either way and move any of its figures by one ring edge.
     - the CORE_STATE reads of ``make snapshot-reset`` passed on A1, B2 and C0's sources. Bit 0 is judged at
       every ring edge against ``core_rst_n`` and a model of ``core_rst_sync_n``, among them 272 cases of core
       resets of 3 and 4 cycles. A1 with bit 0 taken from the pin alone (``make
       snapshot-reset-state-pin-only``) fails 40 of 154 runs, 20 on CORE_STATE and 20 on the status of a
       LANE2_ERRORS read (run record Checks of the Snapshot Fix for Release 1.3).
   * - K6
     - When the last of two core resets covers only one or two core edges and the first held back a load, the
       first copy of a snapshot taken after the reset comes at r10, not by r9. With ring edges at multiples of
       8 ns, a reset from 184.75 to 188.75 ns and one from 191.05 to 191.65 ns, both missed, give a load at
       191.53 ns, a copy of it at 216 ns, and the copy of the next request at 264 ns.
     - minor
     - The figures of section Core Reset are given for pulses of three core edges or more, the shortest that
       Scheat-ILX Interface, section Resets, allows. For those the bound of r9 holds, because the last load for
       a request served before the reset comes by E2 of the fall and its acknowledge by E3, while the pin is
       still low. The section says that a pulse of one or two core edges can delay that copy to r10.
     - ``make snapshot-reset`` passed on A1 and B2, with core resets from 3 core cycles up (run record Checks of
       the Snapshot Fix in A1 and B2). No check covers pulses shorter than the interface allows.
   * - K7
     - The text defined the stale first copy after F by a load before E3 of the reset's fall, but limited it
       to pairs of resets 2.3 or 2.8 ns apart, a figure of the uncommitted sweep. Under the text's own
       definition the case also arises at the other gaps, with the load after the second reset's pin fell and
       before its E3.
     - minor
     - The gap figure is dropped with the other sweep figures (row K8). The text defines the case by the load,
       which comes once the core runs after a first reset and before E3 of the fall of a second one that the
       ring sees. The second reset's pin can fall before or after that load.
     - the 90 back-to-back core resets of ``make snapshot-reset`` passed on A1 and B2 (run record Checks of the
       Snapshot Fix in A1 and B2). The sweep allows the last snapshot once, in the first copy after the second
       reset. From release 1.3 each answer's status is judged by the ring edge before the read, but the first
       copy after the second reset is not yet compared with the ring edges of section Core Reset.
   * - K8
     - The figures of the two sweeps in Scheat-ILX Specification, section Core Reset, could not all hold at
       one clock phase. A shortest load-to-copy time of 16.94 ns needs core edges almost on ring edges, while
       2,189 of 10,926 seen resets with CORE_STATE bit 0 falling at r3 needs them about 0.35 ns apart. The
       grid and the ordering of coincident edges were not given.
     - minor
     - The sweeps were never committed tests. Their core clock was 941.176 ps, so 17 of its periods came
       8 fs short of two ring cycles, and over a run of several milliseconds its edges drifted by nanoseconds
       against the ring's, through every phase and through coincident edges, where the simulator's event
       order decided. Their figures cannot be tied to a phase, so the specification no longer gives them, and
       every figure of section Core Reset is derived from the RTL alone.
     - ``make snapshot-reset``, which steps the ring clock's start over a core period (row J5), passed on A1 and
       B2 (run record Checks of the Snapshot Fix in A1 and B2)
   * - K9
     - Four statements were wrong. ``snap_ack`` can rise at E3, after a load at E2 where ``rst_n`` is still 1.
       An open gate would load at E3 and again from E4, and the counters are cleared at E3, not E4. E3 meant a
       ring edge in section Ring Reset and Power-Up and a core edge elsewhere. "status 0 and data 0, which are
       the core's values after a reset" holds only if every snapshot bit resets to 0.
     - minor
     - All four are corrected in Scheat-ILX Specification, section Snapshot Handshake. Section Ring Reset and
       Power-Up names ``ring_clk`` for its edges, and section Core Reset lists the snapshot's fields, each of
       which is 0 in the core's reset.
     - the rule of ``make snapshot-proof`` for the first two, passed on A1 and B2 (run record Checks of the
       Snapshot Fix in A1 and B2). The others are text only.
   * - K10
     - Reads from E3 to E5 of a ring reset return status 0 and data 0 only while the core runs, and the text
       did not say that the ring's reset clears both synchronizers of the core's reset status. After its
       reset the ring raises its request at once, because ``snap_ack_sync`` reads 0 by reset. With a core
       clock that is stopped, or too slow to drop its acknowledge during the ring's reset, the old acknowledge
       is still high, and the ring pairs it with the new request and copies an old snapshot, the case of row
       J10. A proof with free clocks would find this unless it bounds them.
     - minor
     - The ring's reset clears both synchronizers, so CORE_STATE bit 0 reads 0 at E3 of ``ring_clk`` and
       follows the core from E4, and reads at E4 and E5 take that bit as their status (Scheat-ILX
       Specification, section Ring Reset and Power-Up, and Scheat-ILX Interface, section Resets). The ring
       gets no wait. The handshake relies on the core giving four edges between the ring's reset taking hold
       and its first sample, at least three ring cycles later, which a running core clock meets with about
       25. This is the rule of row K1, and the proof bounds the clocks by it alone.
     - ``make snapshot-proof`` passed on A1 and B2, and so did the 196 cases of ``make snapshot-reset`` with ring
       resets, 42 alone and 154 overlapping a core reset (run record Checks of the Snapshot Fix in A1 and B2).
       Both passed on C0's sources too, and the sweep now judges CORE_STATE and the status of each read after
       a ring reset as well (run record Checks of the Snapshot Fix for Release 1.3). The proof bounds the clocks
       more tightly than the rule, at 8 or 9 core edges in every ring cycle. Its run without the clock rule lets
       the core clock start late but not stop, so no check covers a stopped or slow core clock during a later
       ring reset yet.
   * - K11
     - The checks did not cover what they claimed. The proof began at three core edges while the rule claimed
       any length, and neither the proof nor the sweep stated its initial values, clock ratio, metastability
       or ring resets. The only damaged case of the proof, revision A, breaks every property at once.
       ``make snapshot-first-load`` had no damaged case, the sweep's pass criteria were not given, the read
       answers were derived only, and no check made an access in the first cycle after each reset.
     - minor
     - The rule is stated from three core edges. Scheat-ILX Specification, section Checks, gives the proof's
       environment (free initial values under the clock rule, free clocks at any phase otherwise, either
       settling of each synchronizer flop, and core and ring resets of their shortest allowed length or more
       at any time, alone or overlapping). It asks for one damaged case per mechanism: revision A, the gate
       open in reset, ``request_seen``, ``snap_ack`` or ``u_sync_snap_req`` reset by the core, the ring's
       withdrawal of its request before commit 869f246, and the first-load property without the clock rule.
       It gives the sweep's pass criteria, among them that no load comes between the ring's first sample of
       an acknowledge and the copy, and a read in the first accepted cycle after each reset.
     - ``make snapshot-proof`` and ``make snapshot-reset`` passed on A1 and B2 (run record Checks of the
       Snapshot Fix in A1 and B2), and again with the checks below on A1, B2 and C0's sources (run record
       Checks of the Snapshot Fix for Release 1.3). Every damaged case of the fix column fails as it must.
       ``make snapshot-proof-damaged`` fails on revision A and on the ring's withdrawal, ``make
       snapshot-proof-mechanisms`` on each of the four mechanisms on A1 and on C0's sources, and ``make
       snapshot-proof-no-clock-rule`` on the first-load property. The sweep runs each case twice and reads
       LANE2_ERRORS, then CORE_STATE, in every frame slot around each core reset and from E3 of each ring reset,
       the first frame that the ring node answers. It judges the status of every read by the ring edge before
       its sample and watches every load in every run. Its damaged cases of A1 fail as they must. With
       ``request_seen`` cleared in reset 224 of 544 runs fail, each reported by the watch. With the gate open
       in reset all 154 runs fail through the watch, and with CORE_STATE bit 0 from the pin alone 40 of 154
       fail through the state judgment. The watch and the state judgment run on the RTL alone, and the reload
       flag is judged only in broad windows.
   * - K12
     - The cut connects the second flop of ``u_sync_snap_req`` to the first flop's output without the reset
       gate. A hold repair could then put a buffer between the two flops and shorten the time in which a
       metastable first flop settles. In B2 the old gate stays and loads the first flop's output. No placement
       or delay rule was given for the pair.
     - minor
     - No hold buffer or delay cell is placed between the two flops of a synchronizer, and the cut's cell that
       drives the second flop sits beside them. In A1 that cell is one ``INVx1`` on the first flop's ``QN``,
       placed beside the second flop, and the hold restore placed nothing there. B2 could have kept its old
       gate in the path with both inputs on the first flop's output, but it drives the second flop from the
       spare ``spare_g18_inv_0`` (``INVx1``) on the first flop's ``QN``, 20.6 um from the pin that it drives
       (run record Revision B2). In B2 the cell therefore does not sit beside the flops, and the settling time
       that the longer wire costs has not been worked out. No bound on the distance is set.
     - ``make sync-pairs`` passed on A1's and B2's routed netlists, 11 flop pairs of 11 synchronizers, and ``make
       sync-pairs-damaged`` failed on both, naming the buffer put before the second flop of
       ``u_sync_snap_req`` (run record Checks of the Snapshot Fix for Release 1.3). The check finds the flops by
       their synthesized names, accepts only the one inverting cell that the scan flops' ``QN`` needs, and
       bounds no distance. C0 has no routed netlist yet. The hold restore itself still does not refuse a cell
       there, so only the check after routing does.
   * - K13
     - The five nets are a complete cut only if the handshake nets have no other loads, if the 696 flops sit
       behind one enable net, and if the open-in-reset term is not on the gates' test enable. Nothing said
       what A1 does with cells that lose their loads. The argument about tie cells did not hold, because a
       bypass of each reset term needs no constant.
     - minor
     - The cut's completeness rests on the proof of the patched netlist against the patched sources, before
       the route and after it. Scheat-ILX Specification, section The Cut, gives the loads in the RTL, the 47
       clock gates of ``snap_data`` in revision A with the root of their one enable tree cut, the test enable
       on ``scan_en`` alone, and what becomes of the cells that lose their loads (A1 removes them, and B2
       keeps them with defined inputs). The reason for keeping the reset terms is the 700 more nets that
       cutting them would change.
     - the patch generator's groups and the equivalence proof of A1's routed netlist (run record Revision A1),
       and ``equiv`` and ``rtl`` in A1's whole sign-off run, passed. B2's proofs, not yet run.
   * - K14
     - The rule that B2 touches M1 and V1 only at the pins of the spares that it uses cannot hold. The cut
       reconnects pins of existing cells (the D pins of ``request_seen``, ``snap_ack`` and the two
       synchronizer flops, and the enable root of the gates), which are on M1 and reached through V1. V7 and
       V8 were not named.
     - minor
     - B2 draws wires on M2 to M7 and vias on V1 to V6. M1 changes only at the V1 landing pads on the pins
       that the cut connects anew, those of the spares and those of existing cells. V7, V8, M8, M9 and the
       base layers stay as in B0.
     - ``make mask-layers`` on B2 against B0, not yet run
   * - K15
     - The frozen tables of A1 and B2 hold only M8 and M9, not the rails and via stacks of the grid. The text
       did not say that ``make signoff`` runs ``make macro-places`` or which check holds B2's macros, called
       the macros register files, gave no source for the 4.9 ps hold goal, and did not say what happens when
       a start database's SHA-256 differs.
     - minor
     - Sign-off's frozen table compares every wire of a layer that it names, so it can hold only the two
       layers that carry nothing but the grid. The held stage compares every net of its DEF with the start's,
       supply nets included, and stops if one outside its own list changed. ``make signoff`` runs ``make
       macro-places`` on A1 and B2, and B2's base layers hold its macros too. The macros are the twelve SRAM
       macros of the deskew buffers. The 4.9 ps goal is revision A's hold margin at FF (row F1). A start DEF
       whose hash differs stops the release run before A1 or B2 is built on it.
     - A1's held stage (23 nets changed, the 17 that it routed and the 6 outputs of removed cells, so no
       supply net, run record Revision A1). ``make macro-places`` and the start databases' check in the
       release run, and B2's held stage, not yet run.
   * - K16
     - The requirements ask for the base and ECO revisions and for each ECO to be signed off again, but only
       A1 and B2 are signed off. It was not said that ECO 2's sources contain ECO 1, nor how the core's side,
       which works through a core reset, meets the rule that no port accepts a transfer while the logic
       behind it is in reset. No test made an access in the first cycle after each reset.
     - serious for the hand-off and sign-off, minor for the rest
     - As row H1 decides. A1 is the base revision and B2 the ECO revision, and they are the only
       ones that ``make signoff`` judges. ECO 2 patches a copy of ECO 1's sources, so B2 carries ECO 1, ECO 2
       and ECO 4, and ECO 1 and ECO 2 keep the sign-off of the releases that judged them. Revision A, ECO 1,
       ECO 2 and B0 are start databases compared by SHA-256 with release 1.1. Scheat-ILX Specification,
       section The Rule, explains the reset rule. In reset the core neither loads nor acknowledges a request
       that it has not served, and what it keeps only ends a round taken while it ran, with a register that
       the reset does not change. The bench makes the first accepted transfer after each reset on the ports
       (the lane word at E3 in the core_reset run and the ring frame at E3 in the ring_reset run), but no case
       reads an RO (core) register in the first cycle after either reset.
     - release 1.2 run record, SIGNOFF PASS for A1 and B2 with the release bars. The read in the first
       accepted cycle after each reset passed in ``make snapshot-reset`` on A1 and B2 (row K11).
   * - K17
     - The reviewer found these correct: the round of six ring cycles and the load two to three core cycles
       after the request, the shortest load-to-copy time of two ring cycles and one core cycle, the delay of
       ``core_rst_sync_n``, the longest missed pulse, the first copies after a seen or a single reset, revision
       A's copy at R + 1, the ring reset figures with a running core, the kept reset terms of ``snap_data``
       under a shut gate, and the counts of five cut nets and 60 tie cells.
     - no fault
     - None
     - the figures stand, derived, in Scheat-ILX Specification, sections Snapshot Handshake and Core Reset.
       ``make snapshot-reset`` passed on A1 and B2 (run record Checks of the Snapshot Fix in A1 and B2), and on
       A1, B2 and C0's sources with its CORE_STATE reads, which judge bit 0 at every ring edge against a model of
       the delay of ``core_rst_sync_n``, ask that every core reset longer than 7.2 ns be seen, and judge the
       reads at E3 of a ring reset (run record Checks of the Snapshot Fix for Release 1.3). No check compares
       the other figures, among them the round, the load-to-copy time and the first copies after a reset.

Review of the C Stepping
========================

The plan for release 1.3, the C stepping (revision C0, for power), was first read against the requirements, the
locked limits and the run records of release 1.2 for its budgets and checks, as rows P1 to P6. The detailed plan
of C0 (Scheat-ILX Specification, section C Stepping, Revision C0, at commit 6067bca) was then read by one more
reviewer who had no part in it, with the requirements, the plan, the project's sources and B2's sign-off report
of release 1.2, as rows L1 to L8. That reviewer ran small timing reports on B2's routed database, one proof of a
gated copy of the register file wrapper and one compile of two source trees, and no layout or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - B2's 120.135 mW holds 18.0 mW of register files that no measure changes, so 108 mW asked 11.9% of
       the rest. The copied ECO cones cost only about 0.24 mW (revision A 119.895 mW, B2 120.135 mW), and in
       the workload every lane is mapped, so the existing gates never close.
     - serious
     - The goal is 110.0 mW. The cones are dropped as a power source, the power analysis names the figure that
       each measure lowers, and a baseline C0 without measures goes to sign-off's power first and correlates
       the flow's estimate.
     - run record Power Analysis of B2 and the Recovery Plan. Baseline C0 at 120.762 mW, 0.627 mW above B2 and
       outside the 0.3 mW asked, because of the fresh layout's hold buffers and clock tree, not repaired (run
       record Revision C0, the C Stepping for Power)
   * - P2
     - C0's own configuration could add a late ``from_ns`` and leave out the start-up cycles, and the lock
       compares ``tb/`` but not C0's bench copy.
     - serious
     - The locked limits pin ``from_ns`` at 0, ``bench_cycles`` at 7755 and ``workload_ns`` at 7000 or
       more. C0's configuration sets no other power key. ``make`` builds C0's bench copy from the locked files
       alone and fails if it differs from B2's.
     - ``make build/c0/src/design.json`` (equal to B2's copy) and ``make c0-bench-copy-damaged`` (fails).
       C0's recording run gave ``bench_cycles`` 7755 and ``workload_ns`` 7305.7
   * - P3
     - A pending row ``*`` was read as a project key.
     - minor (not a fault)
     - A locked ``*`` row accepts C0's goal keys and the project's own rows. It stays.
     - lock check in every sign-off run of C0
   * - P4
     - The NPU team approves ECO 1's skip-word drop for the B stepping only, and C0 carries it.
     - serious
     - C0 carries ECO 1 as the B stepping's successor. Scheat-ILX Integration Notes, section C Stepping, says
       that its use in the C stepping needs the NPU team's acceptance, and the README lists it as open.
     - integration notes and README (open until the NPU team accepts it)
   * - P5
     - Data held still changes a register's next state in unused cycles, where a register-by-register proof
       against B2 gives up, and a lock-step comparison sees only the states that the runs reach.
     - serious
     - Such registers are proved at their unit's outputs by a miter of B2's and C0's unit under the real
       controllers. An undecided proof is a miss, and the lock-step run only adds.
     - ``make c0-lane-miter`` (measure 2) and ``make c0-miter`` (measure 1 and the slot stage), PASS, and
       their damaged cases, which fail, among them a C0 that holds the slot select registers in the cycle after
       a map swap. ``make c0-lockstep``, 0 differences over 231,624 cycles
   * - P6
     - Mutant 107's proof edits a line of revision A's deskew buffer, the guard against a cell between the two
       flops of a synchronizer would live in the ECO hold restore, which C0's flow does not run, and release
       1.2's DEF hashes are given only in short form.
     - minor
     - C0's own surviving mutants are killed or proved on C0's text. C0's routed netlist is checked for a cell
       between the two flops of every synchronizer, seen failing on a damaged netlist. The full SHA-256 of A1's
       and B2's routed DEFs is committed and checked in the release run.
     - C0's mutants run (29 of 30, survivors 10 and 106 proved unseen by ``make c0-mutant-proofs``), ``make
       sync-pairs`` and ``make fix-databases`` with their damaged cases
   * - L1
     - Measure 1 removes clock edges of the register files alone. In B2 the clock, sequential and
       combinational groups are 31.62 mW and the register files 88.52 mW (70.52 mW from their Liberty view and
       18.0 mW from the specification's figure). The gates save about 31.0 mW, all of it on the register files'
       clock pins, so C0 would meet 110.0 mW with the logic unchanged, while the locked goal's comment speaks of
       10% off the power outside the register files.
     - serious
     - The plan states that measure 1 lowers the register files' clock energy of their typical-only view, so
       its saving is an estimate, and every report gives the logic's groups beside ``power_mw``. A logic
       measure (data held still in the lane receivers) is applied as well. Read as the goal's comment reads,
       the target asks 10.1 mW of the logic's 31.6 mW (32%), which no measure of the plan reaches. This is
       given in the README as open.
     - run records Power Analysis of B2 and the Recovery Plan and Revision C0, the C Stepping for Power. C0's
       clock, sequential and combinational groups take 30.02 mW against B2's 31.62 mW (-5.1%), so the cut of
       10% of the logic is not reached, and the README lists it as open
   * - L2
     - The tree stage moves every register file's ``rclk`` and ``wclk`` onto one buffer from ``core_clk``, so
       in C0 the 24 gates would drive nothing and the power would return to about 120 mW. With the gate behind
       that buffer, one more stage reaches the register file's pins, whose hold slack at FF in B2 is only 12.6
       to 24.1 ps.
     - serious
     - C0's tree stage places each register file's two gates beside its clock pins, where revision A's flow
       puts the buffer, and leaves each pin on its own gate's net.
     - ``make c0`` traces all 24 register file clock pins to their own gates (``c0-clock-check``, which fails
       on revision A's layout). Hold at FF +5.1 ps, register file inputs 11.9 ps or more in the flow, and
       sign-off's power of C0 at 87.823 mW
   * - L3
     - The equivalence checker compares a macro's clock pin and knows nothing of its enable. On B2's wrapper
       against a gated copy it reports a difference at ``u_ram.rclk``, and the same for a copy whose read gate is
       tied closed.
     - serious
     - The design-wide proof takes the register file wrapper as a box with the same pins on both sides, and the
       two wrappers are proved equal by a miter with the register file's model.
     - ``make c0-equivalence``, two jobs, both EQUIVALENT, and ``make c0-equivalence-damaged``, which fails.
       The paired mode ends with no answer, because C0's gate latches have no partner in B2
   * - L4
     - A miter of the two wrappers with the register file's model fails induction for every depth, because the
       two memories can differ at an address that is not read for k cycles. The planned damaged case never
       reaches the gates.
     - serious
     - The miter asserts that the two memories and read registers are equal as invariants, and it must fail on
       a wrapper whose read gate is enabled by the write enable and on one whose enable comes a cycle late.
     - ``make c0-miter``, PASS by k-induction in 509 s for lane 0's buffer, and ``make c0-miter-damaged``,
       which fails
   * - L5
     - The spare stage finds each lane's compare group from cells that the ECO 2 script named, which C0's
       merged synthesis does not have, so it stops on C0. In C0 each lane's compare sits in the aligners, where
       its count also feeds the ready and backlog compares.
     - serious
     - C0's spare stage finds each lane's compare as the fan-in of the high-water flags that lies in the fan-out
       of that lane's count, and reports each group's reach.
     - C0's spare stage, each compare group within 2.6 um of its compare, found by proof of the nets that carry
       each lane's compare alone. ``make c0-eco3-assign`` met every threshold from 1 to 63 within 2.7 um
   * - L6
     - B2's copy and ``rtl_c0/`` define the same module names, and both simulators keep only one of two
       definitions, so a lock-step run in one simulation compares one tree with itself.
     - minor
     - The lock-step run renames B2's modules in a make step and fails on any duplicate module.
     - ``make c0-lockstep`` with B2's modules renamed, 0 differences, and ``make c0-lockstep-damaged``, which
       fails
   * - L7
     - The enable duties were quoted from lanes 0 to 2. Over all twelve lanes they are 54.2% (read) and 55.4%
       (write), so the expected saving is 31.0 mW.
     - minor
     - The plan quotes the twelve-lane means.
     - run record Power Analysis of B2 and the Recovery Plan
   * - L8
     - The flow's power estimate takes a gate's output activity from its enable. In the baseline every register
       file clock pin toggles every cycle, so the correlation says nothing about the enables' duty, and an error
       of 0.1 in it moves the estimated saving by 6.9 mW.
     - minor
     - The flow's estimate is annotated with the workload's own activity, and measure 1 is judged by sign-off's
       power on the routed C0 as well.
     - run record Revision C0, the C Stepping for Power: measure 1 estimated at 30.1 mW at the clock tree
       and 30.7 mW by sign-off. Measure 2 was judged by sign-off alone, because the estimate puts the logic at
       3.3 times sign-off's

Faults Found After Release 1.3
==============================

Rows N1 to N3 are faults of function in the RTL of every revision up to C0, found after release 1.3. Each is
reached by legal inputs. ECO 5 repairs them in the repair revisions A2, B3 and C1
(Scheat-ILX Specification, section Receiver and Aligner Repair, Revisions A2, B3 and C1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - MF_LENGTH 128, every lane locked at the lane rate. In ten metaframes of each lane one change on the wire
       inverts a type bit of the diagnostic word (lane 0), a bit of the scrambler state word's state field
       (lane 3) or a type bit of the state word (lane 4), or damages the sync word so that it descrambles to
       the diagnostic type (lane 5, eleven metaframes). LANEl_ERRORS[15:0] reads 0, 2, 0 and 22 where 10, 10,
       10 and 11 are due. The receiver took the diagnostic word by its type bits, so a damaged type or a wrong
       reseed hid the metaframe from the CRC, and a damaged word that showed the type counted an error of its
       own.
     - serious
     - ECO 5 in A2, B3 and C1: the word at position ``mf_length`` − 1 of a locked lane is the diagnostic word,
       marked from the position counter, whatever its framing and type bits. None in A1, B2, C0 and the older
       revisions, whose signed-off layouts stay as released. They keep the fault as an erratum (Scheat-ILX
       Integration Notes, section Errata).
     - bench receiver, its second part after a reset of both domains, on A2, B3 and C1, which passes there and
       fails on the sources of A1, B2 and C0
   * - N2
     - Port 0 maps lanes 0 and 1. While the port hunts, lane 0 loses lock with one of its sync words at the
       head of its buffer and writes nothing more, and nothing empties that buffer. When lane 1 next holds a
       sync word, the port releases and shows a row that pairs lane 0's sync word of metaframe k with lane 1's
       of metaframe k + 1. A metaframe length commit under traffic gives the same. Hold took no account of the
       lane's lock.
     - serious
     - ECO 5 in A2, B3 and C1: a buffer is emptied in every cycle while its lane is not locked, keeping only the
       sync word that gains the lock, and a hunting port releases only when every member lane is locked and
       enabled in that status cycle. None in A1, B2, C0 and the older revisions, whose signed-off layouts stay
       as released. They keep the fault as an erratum (Scheat-ILX Integration Notes, section Errata).
     - bench lanefail, its second part after a reset of both domains, on A2, B3 and C1, which passes there and
       fails on the sources of A1, B2 and C0
   * - N3
     - Port 0 maps lanes 0 and 1 and hunts. A lane configuration that clears one member's enable is applied in
       the cycle in which lane 1's sync word reaches the head of its buffer, while every member's status shows
       hold. The port releases in the next cycle on that status, although the disabled lane has lost lock and
       its buffer is empty, and the lane's slot shows an old output of its register file, a word that the hunt
       had dropped. No status ignore follows a change of lane enables.
     - serious
     - ECO 5 in A2, B3 and C1: the release takes the receiver's lock state and the lane enable register of the
       status cycle, not the buffer's registered status, so the port hunts until the lane is enabled and locked
       again. None in A1, B2, C0 and the older revisions, whose signed-off layouts stay as released. They keep
       the fault as an erratum (Scheat-ILX Integration Notes, section Errata).
     - bench gating, its second part after a reset of both domains, on A2, B3 and C1, which passes there and
       fails on the sources of A1, B2 and C0

Faults Found After Release 1.4
==============================

Row N4 is a fault of function in the RTL of every revision up to A2, B3 and C1, found after release 1.4. It is
reached by legal inputs. ECO 6 repairs it in A3, B4 and C2 (Scheat-ILX Specification, section State Position
Repair, Revisions A3, B4 and C2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N4
     - Every lane locked at MF_LENGTH 188, port 2 released on lanes 11, 1, 8 and 6 on slots 3 to 6. A lane
       configuration commit of MF_LENGTH 248 is applied at the buffer-write edge of a sync word whose state
       word follows after a cycle without lane_valid. The slots show the state word descrambled as a data
       word, the rest of the metaframe is descrambled with the wrong state, and LANEl_ERRORS[15:0] counts a CRC
       error. With no valid word in the receive register, the receiver compared the position counter, which
       the sync word loaded from the old length, with the new ``mf_length`` − 1.
     - serious
     - ECO 6 in A3, B4 and C2: one flop a lane keeps whether the last valid word was at the boundary, and
       position 1 after a gap is taken from it. None in A2, B3, C1 and the older revisions, whose signed-off
       layouts stay as released. They keep the fault as an erratum (Scheat-ILX Integration Notes, section
       Errata).
     - bench commits, its second part after a reset of both domains, on A3, B4 and C2, which passes there
       and fails on the sources of A2, B3 and C1 at the buffer-write edge, the one point of its nine where the
       fault occurs

Faults Found After Release 1.5
==============================

Row N5 is a fault of the layout of release 1.5's B4 and C2, and of release 1.4's A2 and B3, found after
release 1.5 by running ``make sync-pairs`` on every routed netlist. It breaks the rule of row K12. Release 1.6
lays out B4 and C2 again (Scheat-ILX Specification, section State Position Repair, Revisions A3, B4 and C2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N5
     - The placement left a synchronizer's two flops apart, and the clock tree put them on different leaves.
       The path from the first flop through the reset gate to the second flop's D then missed hold, and the
       hold repair put buffers there: two ``BUFx2`` in release 1.5's B4 (``u_sync_commit_req``), one
       ``BUFx4`` each before the second flops of ``u_core_reset`` and ``u_sync_commit_req`` in its C2, and one
       ``BUFx2`` before that of ``u_core_reset`` in A2 and in B3. The check was among the own checks of the C
       stepping alone, so it judged only C2 of these.
     - serious
     - B4 and C2 are laid out again with each pair side by side on one clock leaf, and with the reset gate and
       the net into the second flop's D left out of every repair (``SYNC_PAIRS=together``). ``make
       sync-pairs`` is among the own checks of A3, B4 and C2. None in A2, B3 and release 1.5's B4 and C2,
       whose layouts stay as released and are not handed over.
     - ``make sync-pairs`` on A3, B4 and C2 in the release run, which passes there and fails on release 1.5's
       B4 and C2 and on A2 and B3; ``make sync-pairs-damaged``
