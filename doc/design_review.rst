========================
Scheat-ILX Design Review
========================

Before design work, the plan of Scheat-ILX went to reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported the faults that they could
show (rows R1 to R12). A second review of the revised plan found five more (rows S1 to S5). The plan of the B
stepping (Scheat-ILX Specification, section B Stepping) went to a reviewer in the same way, with the
requirements and the two documents alone, and rows E1 to E11 are the faults found there. The plan for
release 1.1, spare cells in the B stepping and a metal-only revision (Scheat-ILX Specification, sections
Spare Cells Revision B0, Metal-Only Changes Revision B1 and Hold Margin of the ECO Revisions), was reviewed
in its first form as rows F1 to F6, and in its detailed form by one more reviewer with the requirements and
the specification alone, as rows G1 onward. The plan for release 1.2, the snapshot fix in revisions A1 and B2
(Scheat-ILX Specification, sections Snapshot Handshake and Snapshot Fix Revisions A1 and B2), was read by one
reviewer against the requirements and the design as built at release 1.1, as rows H1 to H4. That reviewer had
no netlist or routed database, so the count of reset pins behind each reset buffer was not read. The table keeps
every row with the run that covers it. Bench runs are named as the testbench names them. At commit d3742fd the
bench passes all twelve runs, both protocol models pass with ``make model`` (commit eaf7e15), and the floorplan
check passes on the frozen outline (``make check-floorplan``, commit 01fce47). The layout picture is in the run
records.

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
     - release 1.2 run record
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
     - the assignment report and the B2 run record
   * - H3
     - ``snap_data`` has no reset, and the handshake flops still reset. ``core_rst_n`` falls 1.4 ns after ring
       edge R, at which the acknowledge is seen and a copy falls due at R + 1, and stays low for three core
       edges. The core runs again about 4.7 ns after the fall, takes the old request for a new rise and loads
       again about 6.6 ns after the fall, at R + 1. No ring edge sees the reset, so the ring copies a mixed
       register and answers with status 0 until the next copy. The sweep with a 600-cycle reset passes.
     - serious
     - The rule requires that a core reset leaves the register unchanged and that the core loads again only
       after it has seen the request low. Its proof covers resets from three core edges to beyond two ring
       cycles, at every phase of the ring clock. The request's synchronizer keeps the ring's level through a
       core reset, so that the core does not take its reset value for the request low.
     - formal proof of the rule (``make snapshot-proof``), and bench cases with short core resets at several
       ring phases (``make snapshot-reset``)
   * - H4
     - If the snapshot's clock gate stays open in reset, as row R2 asks of every gate, and only the reset terms
       of the data inputs are cut, the register loads at E3 and takes the cleared counters at E4.
     - minor
     - The snapshot register's gate is an exception to R2's rule, written in the specification with its
       reason, and the gate's enable is part of the cut.
     - the reset sweep (``make snapshot-reset``), and the equivalence proofs of A1 and B2
