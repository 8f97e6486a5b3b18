Revisions A2, B3 and C1, the Receiver and Aligner Repair
========================================================

ECO 5 repairs three faults of function that every revision up to C0 carries: the CRC check found the
diagnostic word by its type bits, a hunting port released on a sync word that a member kept after it lost
lock, and a hunting port released on a member whose enable had just been cleared and showed a word from its
emptied buffer (Scheat-ILX Design Review, rows N1 to N3). Each fault is mended at its cause in all three
steppings, by ``eco/eco5_a_rtl.patch`` on A1's sources, ``eco5_b_rtl.patch`` on B2's and ``eco5_c_rtl.patch``
on C0's (``rtl_c0/``), and the bench gains a check of each, ``eco/eco5_bench.patch``. The repaired revisions
are laid out afresh in revision A's die, core, pins and pin order: A2 and B3 by revision A's stages, C1 by
C0's stages with its register file clock gates and spare pool.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Mend
   * - Diagnostic word by type
     - ``recv_diag`` is loaded from the position counter: the word entering the receive register is at
       position ``mf_length`` − 1 when the counter reads 2 behind a live word, or 1 with none. The flag stays
       a register, so the CRC logic is untouched. The type compare and ``DIAG_TYPE`` are gone.
   * - Release on a sync word kept after a lost lock
     - ``discard`` of the deskew buffer also takes ``!locked``, so a buffer is emptied in every cycle while its
       lane is not locked and keeps only the sync word that gains the lock.
   * - Release on a member just disabled
     - The aligner's release term takes ``st_hold & st_locked & lane_enable`` of each member, the lock and the
       enable of the decision's own cycle, not only the registered hold.

The lock alone in the release term leaves one case: the decision in the cycle after the enable falls still
sees the lane locked, because ``locked_q`` falls one edge later, and it releases on a legal sync row that the
next decision ends. The enable term removes that release as well.

Tests
-----

Each check is the second part of an existing bench run, after that run's own part and a reset of both
domains, so the bench keeps the twelve runs that sign-off allows. The CRC check damages every even metaframe
from the sixth on, as the fault's input describes, and reads LANEl_ERRORS. The lost-lock check sweeps word
losses of 1 to 4 on lane 0 and then on lane 1, 1 to 3 metaframes later, and judges every row of port 0 against
a model of each lane's lock. The disable check sweeps the commit that clears a member's enable over ten
cycles around lane 1's sync word at the head of its buffer, for each member.

``make repair-errata`` runs the three parts on the sources of A1, B2 and C0 (commit b84beae), where each must
fail with the check of its fault, and each did::

   repair-errata: receiver fails on a1 with: ... after the damaged metaframes: LANE0_ERRORS 00000000 status 0,
     expected framing 0 crc 10 to 10
   repair-errata: lanefail fails on a1 with: ... port 0 shows in cycle 12697 a row that is not one index read in
     lane order within the latency rule
   repair-errata: gating fails on a1 with: ... port 0 shows in cycle 27399 a row that is not one index read in
     lane order within the latency rule
   repair-errata: PASS, every run fails with its fault on a1 b2 c0

On A1, B2 and C0 the receiver part reads 0, 0, 0 (1 on B2 and C0) and 22 CRC errors on lanes 0, 3, 4 and
5, where 10, 10, 10 and 11 are expected. ``make repair-errata REPAIR_ERRATA_ON=a2`` fails, because the three
parts pass on A2. The twelve runs with the repair's parts pass on A2, B3 and C1 in the four-state simulator,
and their first parts give the same output as without the patch.

ECO on the Routed Databases, Not Closed
---------------------------------------

The repair was first made as an ECO stage on the routed A1, B2 and C0, and neither patch generator closed.

* The cone copy of ECO 1 and ECO 2 re-drives 324 register and gate inputs and copies their whole fan-in cones,
  3,427 cells on A1 (1,749 old cells swept), because the aligner's decision reaches the row counters and lane
  controls through the member status compares. Global routing left 1,110 tracks of overflow on 952 gcell
  edges, and the detailed route stood at 667 to 887 violations after 33 iterations in 37 minutes. It was
  stopped.
* The cut generator of A1, run on the whole cut of 312 registers, built the new logic from start nets of the
  same value on 512 random words and copied 807 cells. A release needs every member to hold at once, which the
  random words almost never give, so 132 start nets matched new nets that differ. With a SAT sweep of every
  start net taken, the cut grew over four rounds to 1,270 cells, but its proof did not end in 15 minutes, and a
  register-by-register sweep of the patched netlist still found 174 points not shown equal, the deskew
  counters among them.

Revision A's stages lay the block out in a few minutes, so the repair
revisions are laid out afresh. The ECO stage, the patch generators and the stages of the released revisions
stayed as release 1.3 has them and still build A1, B2 and C0.

Layout
------

The layouts were built with ``make a2``, ``make b3`` and ``make c1`` with the flow of commit e6e081d, on 8 threads
each. The flow's own figures at the finishing stage, before sign-off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup WNS
     - Hold WNS
     - Cells
     - SLVT
     - Routed netlist against the RTL
   * - A2
     - +25.2 ps
     - +4.1 ps
     - 61,237
     - 4.2%
     - equivalent
   * - B3
     - +28.8 ps
     - +5.4 ps
     - 63,152
     - 4.4%
     - equivalent
   * - C1
     - +17.9 ps
     - +4.6 ps
     - 63,914 before the spare pool
     - 3.7%
     - equivalent

Sign-off
--------

Each revision was judged by a whole sign-off run of its own in the development build folder, which also
rebuilt revision A, ECO 1, ECO 2, B0, A1, B2 and C0 with DEFs equal to their releases' SHA-256. The clean
release run of release 1.4 was not made. Two runs side by side beside the test command ran the machine out of
memory once, which stopped the first recording runs of B3 and C1, so the runs below were made again with fewer
cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - A2 with ``--release``
     - e6e081d
     - SIGNOFF FAIL on the record alone, which had no row for A2 yet; the other 29 checks passed
   * - A2 with ``--record``
     - 98bdbb6
     - SIGNOFF PASS, 29 checks passed
   * - B3 with ``--record``
     - 98bdbb6
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - C1 with ``--record``
     - 98bdbb6
     - SIGNOFF PASS, 29 checks passed

Lines of C1's run::

   PASS  slack        36 of 36 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1115 s
   PASS  power        4 of 4 items passed, 1175 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scheat_ilx_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

C1's power of 87.392 mW splits into 9.314 mW of clock network, 9.390 of flops, 10.897 of logic and 57.792 of
register files with their 1.5 mW each, against C0's 9.228, 9.410, 11.381 and 57.804.

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - A2
     - B3
     - C1
     - C0, release 1.3
   * - Setup slack at SS
     - +31.2 ps
     - +47.4 ps
     - +29.9 ps
     - +43.9 ps
   * - Hold slack at FF
     - +5.04 ps
     - +5.84 ps
     - +5.61 ps
     - +5.15 ps
   * - Power in the workload at TT
     - 120.494 mW
     - 120.286 mW
     - 87.392 mW
     - 87.823 mW
   * - Static IR drop
     - 1.74%
     - 1.74%
     - 1.11%
     - 1.11%
   * - Placed cells
     - 62,006
     - 63,921
     - 65,499
     - 65,867

The own checks (``make own-checks-a2`` and the like) passed on A2 (8 of 8, the reset sweep's 2,086 runs among
them) and B3 (9 of 9). On C1, scan shift, the four-state reset, the targets, the view read-back, the register
file places, the flag proof and the snapshot proof passed; the reset sweep, the damaged mechanisms, the run
without the clock rule, the synchronizer check and the proofs against B3 had not ended when these records
were written.
