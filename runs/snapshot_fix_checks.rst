Checks of the Snapshot Fix in A1 and B2
=======================================

ECO 4 keeps the snapshot register, its acknowledge and the core's request synchronizer out of the core
reset, so a core reset of any length leaves the register as it is, and the core loads it again only after it
has seen the ring's request low. These runs check that rule on the patched sources of A1 and B2 (commit
``cb1020a`` with ``869f246``, the ring's request as revision A has it) with a proof, a reset sweep of the
bench, and the sign-off function checks. They ran at commits ``5f2d7d3`` to ``9358633``, and no layout
took part.

Proof
-----

``make snapshot-proof SNAPSHOT_REVISION=a1`` (or ``b2``) builds the snapshot path from the revision's own
sources: the two reset synchronizers, the request and acknowledge synchronizers, ``status_snapshot``, the
core-reset synchronizers of the ring and the ring's request logic, taken from ``scheat_ilx.sv`` and
``ring_node.sv`` by ``tests/snapshot_path.py``. Both clocks are free, with 8 or 9 core edges in each ring
cycle at any phase. Where a synchronizer's input changed in the step just before its clock's edge, the first
stage takes either value. Each reset pin is low from power-on, with every flop unknown, and later falls and
rises at any time, low for three edges of its clock or more. Every pair of register bits gets the same free
nonzero value, which shows each load and each clear and keeps the proof small.

The hold rule says that from the core's acknowledge until the core acts on the ring's request seen low, the
register keeps its value and no load happens. The copy rule says that every copy the ring takes follows a
load made after its request rose and an acknowledge after that load, and that the register has not changed
since the load, the copy's own edge included. A load or change at the copy's edge stands for the mixed copy on
silicon, so the proof excludes it. Three covers show that the proof is not empty: a copy, a core reset inside
the hold window, and a copy after such a reset.

.. list-table::
   :header-rows: 1

   * - Revision
     - Rules (abc pdr)
     - Covers (depth 180)
   * - A1
     - PASS, 620 s
     - all three reached, 39 s (copy at step 128)
   * - B2
     - PASS, 301 s
     - all three reached, 29 s (copy at step 128)
   * - Revision A (``snapshot-proof-damaged``)
     - FAIL at step 139, ``copy_acknowledged``, 24 s
     - not run
   * - A1 with the ring withdrawing its request while it sees the core in reset (``snapshot-proof-damaged``)
     - FAIL at step 153, ``copy_loaded``, ``copy_acknowledged`` and ``copy_kept``, 130 s
     - not run

The second damaged case is the ring logic of ECO 4 before commit ``869f246``. Its counterexample is finding
J10: a core reset that the ring sees at one edge makes it withdraw a request whose acknowledge is already on
its way, the ring raises the next request on the old acknowledge, and a later short core reset makes the core
load at the edge that takes the copy. An earlier sweep of 266 runs passed on that RTL, since a simulation
cannot show the mixed copy. An earlier form of the proof, with every register bit free, took 1,308 s on B2 with the machine
busy, too close to the time-out of 1,800 s.

Reset Sweep
-----------

``make snapshot-reset`` runs the core_reset run of a copy of the sources once for each line of
``tests/cases/snapshot_reset_cases.txt``, with ``SIM_THREADS=4``. Each run reads LANE2_ERRORS in every frame
slot around its resets and fails on any answer that Scheat-ILX Interface, section Requests That Meet, does
not allow there.

.. list-table::
   :header-rows: 1

   * - Cases
     - Ring phases
     - Runs
   * - core reset of 600 cycles, at each core cycle of a round and every sixth at the other phases
     - 8
     - 114
   * - core resets of 3 and 4 cycles, every third core cycle of a round
     - 8
     - 272
   * - core resets of 6, 9, 17, 26 and 60 cycles, every third core cycle
     - 4
     - 340
   * - ring resets of 3 and 20 ring cycles, each ring cycle of a round
     - 4 and 2
     - 42
   * - core resets of 6, 60 and 600 cycles falling before and after a ring reset of 3 or 6 ring cycles
     - 4, 4 and 2
     - 154
   * - two core resets of 3 to 30 cycles, 1 to 30 core cycles apart
     - 2
     - 90
   * - power-on with the core released at core cycles 10 to 200 and the ring at ring cycles 3 to 12
     - 1 to 4
     - 31

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Time
   * - A1
     - PASS, 0 of 1043 runs failed
     - 896 s, with a mutants run and a proof on the machine
   * - B2
     - PASS, 0 of 1043 runs failed
     - 594 s
   * - Revision A
     - FAIL, 100 of 1043 runs, 99 with status 0 and data 0 before the ring saw the reset
     - 702 s
   * - A1 with ``request_seen`` cleared in reset (``snapshot-reset-damaged``, resets of 3 and 4 cycles)
     - FAIL as expected, 12 of 272 runs
     - 195 s

Revision A fails in every group that has a core reset, at the placements in which the reset takes hold in the
ring cycle before the ring sees it. The one other failure is a power-on run (core released at cycle 130)
that goes on into the whole core_reset run, whose own read across the core reset answered
``a0005200000000``, the same fault. That result is the erratum of revision A, ECO 1, ECO 2, B0 and B1, and
it stands in ``signoff/pending`` with its figure. It is not a check to fix.

Workaround
----------

``make snapshot-workaround`` runs revision A with every status read followed by two CORE_STATE reads and
takes an answer only when both return bits 1:0 at 0, as the interface's erratum row gives. Each placement runs
three times, with the reads starting at each frame slot in turn, so that a status read meets the slot of the
fault.

::

   snapshot-workaround: PASS on revision A, 0 of 591 runs failed, 0 of them with status 0 and data 0 before the
   ring saw the reset, in 364 s, and 26 runs set such an answer aside

In 26 runs the workaround set aside an answer of status 0 and data 0 that the ring gave before it saw the
reset, and no run took one. ``make snapshot-workaround-damaged`` takes every status 0 answer in the long
resets and fails as expected, at 9 of 234 runs. A mixed copy cannot be simulated, so its discard rests on
timing, as the interface says.

Mutant 107
----------

``make mutant-proofs`` now runs the real controller (``reconfig_ctrl`` with its four ``port_aligner``) with
lane 10's original buffer in its loop and the mutated buffer beside it on the same inputs. The register file
is cut at its pins, the clock gate is the kit cell's latch model, and the other lanes, the receiver and the
ring are free. A k-induction of depth 24 (12 clock cycles) proves that both buffers' outputs and register file
pins match in every cycle from reset, with the disjoint port maps, the controller never reading and flushing
lane 10 together while it runs, and equal buffer states as supporting assertions, each proved as well.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
   * - Revision A
     - PASS by k-induction, 61 s
   * - A1
     - PASS by k-induction, 63 s
   * - B2
     - PASS by k-induction, 82 s
   * - Revision A with the aligner that releases in a time-out cycle (``mutant-proofs-damaged``)
     - FAIL as expected, the buffers part at step 21 from reset, 33 s

Sign-off's mutants run still counts the mutant as a survivor (107 in A1, 106 in B2), since its own analysis
does not take the controller into account.

Function Checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - A1
     - B2
   * - ``make a1-bench``, ``make b2-bench`` (lock, design, bench)
     - PASS, 16 of 16 items, 51 s
     - PASS, 16 of 16 items, 79 s
   * - ``make a1-mutants``, ``make b2-mutants``
     - PASS, 30 of 30 and 18 of 20 in control (survivors 95 and 107), 381 s
     - PASS, 30 of 30 and 19 of 20 in control (survivor 106), 269 s
   * - ``make a1-coverage``, ``make b2-coverage``
     - PASS, lines 98.842 %, branches 97.792 %, 78 s
     - PASS, lines 98.887 %, branches 97.853 %, 69 s
   * - ``make flag-proof-b2``
     - not applicable
     - PASS at 48 entries
   * - ``make scan-sim`` on the routed netlist
     - PASS, 12 chains, longest 915 flops
     - PASS, 12 chains, longest 922 flops
   * - ``make xcheck`` on the RTL and the routed netlist, both reset orders
     - PASS, 0 of 4 runs failed
     - PASS, 0 of 4 runs failed

The status snapshot's lines and branches are all covered in both. The scan shift and the four-state reset ran
on copies of the routed netlists and scan chain lists that the stages of A1 and B2 wrote
(``final.v`` SHA-256 ``df87681d...`` for A1 and ``27af0c79...`` for B2), with ``SCAN_NETLIST``,
``SCAN_CHAINS``, ``XCHECK_NETLIST`` and ``XCHECK_RTL`` set as ``make signoff`` sets them.

Not Checked
-----------

No whole sign-off run of A1 or B2 was made here. The proof takes the ring's copy from
two lines of ``ring_node.sv`` that the generator matches as text, so a change there stops the generator
instead of being proved. The miter of mutant 107 starts both buffers from zeros and reads an unknown
constant of the RTL as 0 on both sides.
