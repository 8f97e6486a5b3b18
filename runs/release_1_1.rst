Release 1.1
===========

Release 1.1 holds revision A as release 1.0 signed it off, ECO 1 and the B stepping rebuilt with the hold
restore of every routing stage, the B stepping as revision B0 with its spare cells, and the metal-only
rehearsal B1 built from B0. Each revision has its sign-off configuration, and ECO 2's configuration judges B0.
The release was built and judged at commit 52671f9. Its later commits change only documents, the text of the
pending row and the metal-only route's damaged cases, which the release run does not use.

Record
------

ECO 1, B0 and B1 were each given one whole sign-off run with ``--record`` in the working copy, on the layout
files that ``make`` had built there on 8 threads, and their figures went into ``runs/signoff.csv`` in commit
0e676a1 before the run with the release bars. Revision A's rows are those of release 1.0, whose routed DEF is
unchanged (SHA-256 ``dcbd9b1b...``). All three passed, and the lock check passed in each::

   SIGNOFF PASS scheat_ilx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scheat_ilx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scheat_ilx_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run of revision A with the release bars in the working copy at the same commit also passed, with the lock
check compared::

   SIGNOFF PASS scheat_ilx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release Run
-----------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit 52671f9 with an empty build
folder on 15 cores, from 08:51 to 11:04, in 2 hours 13 minutes. Its build phase made revision A from synthesis to GDS, ECO 1, ECO 2,
B0 and B1 and the hand-off views of the four revisions in 44 minutes, two make jobs at a time on 8 threads
each. It then ran the whole sign-off of each revision with the release bars, one revision at a time, and the
project's own checks on each routed revision. The commits after 52671f9 change documents and add the
metal-only route's damaged cases, which the run does not use.

Every sign-off run passed, and each record check passed against ``runs/signoff.csv`` (19 of 19 items)::

   SIGNOFF PASS scheat_ilx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The snapshot reset case failed in each revision, as it does since its first run, and the target ended with
exit 2 (``make``'s code for a failed rule)::

   snapshot-reset: FAIL on revision A, 3 of 51 reset placements answered status 0 and data 0 (core_rst_n fell in core cycle 4263 4264 4265)
   revision A: 1 failed
   revision eco1: 1 failed
   revision eco2: 1 failed
   revision eco3: 1 failed
   sign-off and own checks: 4 failed

The release is therefore not signed off. The miss stands in ``signoff/pending`` under ``snapshot-reset`` with
its figure, and the fault is described in the run record A Status Read as the Core Reset Takes Hold. It needs
an RTL change, which revision A's freeze and the metal-only rehearsal leave out.

The lock check had nothing to compare in the clean checkout, which has no locked copy beside it. It passed in
the working copy in the record runs named above. The routed DEF of each revision has the same SHA-256 in the
working build and in the clean checkout: revision A ``dcbd9b1b...``, ECO 1 ``f8cd37a3...``, ECO 2
``99eb207e...``, B0 ``26e61991...`` and B1 ``54a617a6...``.

A first release run from a clean checkout of commit 0e676a1 ran two sign-off runs side by side. The run of
ECO 1 was stopped when the machine ran out of memory, so ``make signoff`` now runs one revision at a time
(``SIGNOFF_JOBS``, default 1). Revision A and B0 passed there with the release bars, and the machine stopped
before the runs of ECO 1 and B1 ended, so that run is not counted.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - Revision A
     - ECO 1
     - B0
     - B1
   * - Scan shift through all twelve chains
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
   * - Four-state reset, RTL and routed netlist, both reset orders
     - 4 of 4
     - 4 of 4
     - 4 of 4
     - 4 of 4
   * - Targets (SLVT share, utilization, chain balance)
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - View read-back, in the timer and in the layout tool
     - 29 of 29, twice
     - 29 of 29, twice
     - 29 of 29, twice
     - 29 of 29, twice
   * - Mutant 107 proved unseen on the revision's own sources
     - PASS
     - PASS
     - PASS
     - PASS
   * - Register file places and orientations against the start
     -
     - 12 unchanged against revision A
     - 12 unchanged against ECO 1
     - 12 unchanged against B0
   * - High-water flag proof
     -
     -
     - PASS at 48 entries
     - PASS at 40 entries
   * - Snapshot reset case, 51 core reset placements
     - FAIL, 3 of 51
     - FAIL, 3 of 51
     - FAIL, 3 of 51
     - FAIL, 3 of 51

.. list-table:: Figures of each revision, sign-off's run with the release bars
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - B0
     - B1
   * - Setup WNS, func SS
     - +50.2 ps
     - +48.4 ps
     - +48.2 ps
     - +47.5 ps
   * - Hold WNS, func FF
     - +4.866 ps
     - +5.500 ps
     - +5.518 ps
     - +5.518 ps
   * - Slot outputs, setup at SS and hold at FF
     - +147.2 ps, +46.8 ps
     - +152.4 ps, +46.5 ps
     - +146.1 ps, +45.6 ps
     - +147.2 ps, +45.3 ps
   * - Port register skew, core clock
     - 19.0 ps
     - 22.9 ps
     - 22.5 ps
     - 22.5 ps
   * - Static IR drop, VDD and VSS
     - 1.74%, 1.57%
     - 1.74%, 1.57%
     - 1.74%, 1.57%
     - 1.74%, 1.57%
   * - Power in the workload, TT
     - 119.9 mW
     - 120.1 mW
     - 120.1 mW
     - 120.1 mW
   * - Placed cells
     - 61,608
     - 62,475
     - 64,145
     - 64,145
   * - SLVT share (targets check)
     - 3.9%
     - 4.3%
     - 4.9%
     - 4.9%
   * - Flops
     - 10,972
     - 10,988
     - 11,000
     - 11,000
   * - Cells added, removed, resized, moved
     -
     - 1,253, 386, 354, 27
     - 2,030, 360, 368, 77
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 4,918
     - 5,782
     - 729
   * - Coverage, lines and branches
     - 98.9%, 97.8%
     - 98.9%, 97.9%
     - 98.9%, 97.9%
     - 98.9%, 97.9%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The figures of B0 are those of ECO 2's configuration, which judges the B stepping with its spares, and its
changes count against ECO 1. B1's changes count against B0. Its 729 nets routed again are sign-off's count of
nets whose wires changed: the 146 that the metal-only stage routed and 583 neighbours whose wires the router
moved to make room.

Not Run or Not Judged
---------------------

* The DRC deck ran on the windows that sign-off draws in each run. Its markers (29,670 in revision A, 30,960
  in ECO 1, 32,363 in B0 and 32,545 in B1) lie in rules that stock blocks break too, and sign-off does not
  judge them.
* Sign-off's RTL check is not a full proof: the CRC registers of the lane receivers rest on random cycles.
  Equivalence and the RTL check compare with ``scan_en`` at 0.
* The register file has a typical timing view and no power view, so paths through it, power and IR drop are
  estimates. IR drop takes the M9 pins as ideal supplies.
* The kit has no antenna rules, so sign-off's antenna check does not apply.
* The 56-entry build of the metal-only stage was not part of the run. Only ``XBAR_STAGES`` = 1 is built.
