Release 1.6
===========

Release 1.6 lays out B4 and C2 again from release 1.5's sources, with each synchronizer's two flops side by side
on one clock leaf and no cell between them (run record Revisions B4 and C2 Laid Out Again, Synchronizer Pairs
Together), and puts ``make sync-pairs`` among the own checks of A3, B4 and C2. A3 keeps release 1.5's layout.
``make signoff`` judges A3, B4 and C2. Revision A, ECO 1, ECO 2 and B0 are built again and must match release
1.1 bit for bit, A1 and B2 release 1.2, C0 release 1.3, A2, B3 and C1 release 1.4, and A3 and release 1.5's B4
and C2 release 1.5.

Record
------

The new B4 and C2 were each given one whole sign-off run with ``--record`` at commit 414cf0e, on the layouts
that ``make b4`` and ``make c2`` built at commit 7070583, and their figures went into ``runs/signoff.csv`` at
commit bdf84bc. Both gave SIGNOFF PASS with 29 checks passed. A3's rows are those of release 1.5. The release
run's routed DEFs of B4 and C2 have the same SHA-256 as those of the recording runs, and A3's that of release
1.5.

Release Run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit bdf84bc, with an empty build
folder and the locked limits beside the checkout, from 17:27 to 20:55. Revision A's routed DEF was built
first. The databases of releases 1.1 to 1.5 were then built on 8 threads and checked beside the layouts of A3,
B4 and C2 and their views, and the sign-off runs, one after the other, started once the three layouts were
built::

   start-databases: PASS, every DEF is the one of release 1.1
   fix-databases: PASS, every DEF is the one of release 1.2
   c0-database: PASS, every DEF is the one of release 1.3
   repair-databases: PASS, every DEF is the one of release 1.4
   position-databases: PASS, every DEF is the one of release 1.5

The whole sign-off runs with the release bars all passed, and each record check matched its recording run::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_a3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_b4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_c2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks ran after the databases, the three revisions side by side, and all passed::

   sync-pairs: PASS, 11 flop pairs of 11 synchronizers with no cell between them   (A3, B4 and C2 each)
   snapshot-reset: PASS on revision a3, 0 of 2086 runs failed, ... in 2080 s
   snapshot-reset: PASS on revision b4, 0 of 2086 runs failed, ... in 2017 s
   snapshot-reset: PASS on revision c2, 0 of 2086 runs failed, ... in 1999 s
   revision a3, own checks: 0 of 9 failed
   revision b4, own checks: 0 of 10 failed
   revision c2, own checks: 0 of 15 failed
   release run: 0 failed

The checks are those of release 1.5 with the synchronizer check added to A3's and B4's: scan shift, the
four-state reset, targets, view read-back and register file places on all three, mutant 107 proved unseen on A3
and B4, the flag proof on B4 and C2, the snapshot proof and reset sweep on all three, and on C2 the damaged
snapshot mechanisms, the proof without the clock rule and its proofs against B4 (equivalence, miters,
lock-step over 12 runs, lane miter).

.. list-table:: Sign-off figures in the release run
   :header-rows: 1

   * - Figure
     - A3
     - B4
     - C2
   * - Setup WNS, func SS
     - +50.1 ps
     - +32.4 ps
     - +40.0 ps
   * - Hold WNS, FF
     - +3.8 ps
     - +5.3 ps
     - +5.2 ps
   * - Power in the workload at TT
     - 121.066 mW
     - 121.014 mW
     - 87.747 mW
   * - Static IR drop
     - 1.74%
     - 1.74%
     - 1.11%
   * - Placed cells
     - 63,629
     - 64,848
     - 65,696, of them 816 spares

The figures equal the recording runs'. No ECO or metal-only script was written for this release: B4 and C2
are new layout runs, so nothing is left outside the build.
