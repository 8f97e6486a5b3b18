========================
Scheat-ILX Design Review
========================

Before design work, the plan of Scheat-ILX went to reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported the faults that they could
show. The bench runs named below are those of the testbench, and a run marked planned has not been made yet.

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
     - skew at 128 words with the hunt started between the sync words, release-loop model (planned)
   * - R2
     - At power-up a slot whose map happens to read unmapped is gated, misses the reset and keeps
       ``slot_valid`` at 1. A disabled lane keeps stale pointers and lock through a core reset.
     - serious
     - Every clock gate is open while its domain's synchronized reset is asserted.
     - four-state reset simulation, gating (planned)
   * - R3
     - Port 1 moves from slots 3 to 5 to slots 9 to 11, and slots 3 to 5 are gated right after a row with
       valid at 1, so the NPU takes that row in each cycle.
     - serious
     - ``slot_valid`` is on flops that are never gated.
     - reconfig, gating (planned)
   * - R4
     - Port 1 on slots 3 to 5 has a move to slots 9 to 11 pending. A commit of port 2 onto slots 3 to 5 passes
       the check and swaps first, so two ports drive the same slots. A lane handed between ports fails the
       same way.
     - serious
     - One pending map per port. Each commit is checked against the active and pending maps of every other
       port, and the reload after a core reset takes the same path.
     - commits, with overlapping commits on two ports in both swap orders (planned)
   * - R5
     - A member of port 0 loses lock, the reads stop and no sync row comes, so the commit that drops the dead
       lane never applies. A first commit to a disabled port has no boundary either.
     - serious
     - A disabled or hunting port takes a commit at once and a released port at its next sync row. The port
       status shows a pending swap.
     - lanefail, commits (planned)
   * - R6
     - With a toggle handshake, a ring reset returns the toggle to 0, so the core sees a request and commits
       the default map. Lane enables and metaframe length kept only on the ring side fall to their defaults
       under the running core.
     - serious
     - The core holds all values it uses, and each reaches it only through a four-phase handshake that is
       idle on both sides in reset. Each domain's reset is passed to the other, and a ring access that waits
       on a core in reset ends with an error status.
     - ring_reset, core_reset with a ring read outstanding (planned)
   * - R7
     - The map is read at the aligner, the crossbar select and the slot stage. When it changes, the row before
       the swap gets the new map at the slot stage and is lost, and the new slots send stale data.
     - minor
     - A map-select bit travels with each row from the aligner to the slot register.
     - reconfig (planned)
   * - R8
     - A reply forwarded with hop 0 is taken again by the next node, and a read handshake to the core cannot
       answer at a fixed delay on a ring without backpressure.
     - minor
     - Replies are marked and passed unchanged. Reads are answered at a fixed delay from ring-side copies that
       the snapshot handshake refreshes.
     - ring, with back-to-back reads and frames for other nodes (planned)
   * - R9
     - The early lane holds S + 3 entries, so the ECO 2 flag sets from S = 46 and overflow starts near
       S = 61, not just above 48.
     - minor
     - The specification states the window, the entries held and the flag threshold in those terms.
     - skew at 45, 46, 56 and 57 words (planned)
   * - R10
     - The clock root pin sat between lanes 5 and 6, where macro 5 covers the south edge and blocks M1 to M4.
     - minor
     - ``core_clk`` and ``core_rst_n`` are at the west end of lane 6's pin span, with the root buffer just
       north of them.
     - floorplan check script and layout picture (planned)
   * - R11
     - The reset synchronizer keeps the ring node in reset for two ring cycles after ``ring_rst_n`` rises, and
       the ring has no backpressure, so the first frame is lost.
     - minor
     - The interface states the first cycle after each reset in which each port accepts a transfer, and a
       transfer one cycle earlier is refused cleanly.
     - core_reset, ring_reset, with transfers at E2 and E3 (planned)
   * - R12
     - Skip detection at the buffer head for ECO 1 needs a skip flag on each of the 768 entries, where
       detection on the read register needs far fewer cells.
     - minor
     - ECO 1 detects skip words on the read registers, estimated at about 400 new cells, and whitespace is
       kept near the read registers and entry flags.
     - ECO 1 run record (planned)

A second review of the revised plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A member lane of a released port dies. The reads stop, no sync row comes and nothing ends the release,
       so the port can never take the map that drops the lane.
     - serious
     - A member's lock loss or overflow, a misaligned read, or 256 cycles without a read ends the release. The
       port flushes its members, counts an alignment error and takes its pending map at once.
     - lanefail (planned)
   * - S2
     - A swap to a map with an added lane is made at the sync row, but the added lane's buffer has no sync
       word at its head, so the port reads it out of step.
     - serious
     - A port whose new map adds a lane stops before the sync row, takes the map and hunts again without a
       flush, so the old members hold at once and the added lanes hunt.
     - reconfig (planned)
   * - S3
     - A core reset too short for the ring's synchronizer is never seen by the ring, so no reload follows and
       the core runs with all ports disabled.
     - serious
     - The core holds its reload flag high during and after a reset until the ring starts a reload.
     - core_reset (planned)
   * - S4
     - A commit just after a swap is written into the bank that the port has just left, while rows read under
       that bank are still in the pipeline, so they reach the wrong slots.
     - serious
     - After a port changes its active bank, commits are held until the last row read under the old bank has
       left the slot register.
     - commits (planned)
   * - S5
     - After a deskew time-out the members kept the words behind their heads. A lane that then became the
       latest member was released with a backlog, and its words left more than 12 cycles after arriving.
     - serious
     - A time-out and the end of a release flush all member buffers, so a port that hunts again starts with
       no backlog.
     - skew (planned)
