Release 1.5
===========

Release 1.5 adds the state position repair, ECO 6, as revisions A3, B4 and C2, which are A2's, B3's and C1's
sources with the repair, each laid out afresh in revision A's die, pins and pin order (run record Revisions
A3, B4 and C2, the State Position Repair). They are the only revisions that ``make signoff`` judges in this
release. Revision A, ECO 1, ECO 2 and B0 are built again and must match release 1.1 bit for bit, A1 and B2
release 1.2, C0 release 1.3, and A2, B3 and C1 release 1.4. Each of those keeps the sign-off of the release
that judged it.

Record
------

A3, B4 and C2 were each given one whole sign-off run with ``--record`` on the layouts that ``make a3``, ``make
b4`` and ``make c2`` built at commit 6b73897, and their figures went into ``runs/signoff.csv`` at commits
27bf27f and 88b7129. Each gave SIGNOFF PASS with 29 checks passed. The sources and layout scripts that those
layouts read did not change after that, and the release run's routed DEFs of A3, B4 and C2 have the same
SHA-256 as those of the recording runs.

Release Run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit 8589ac6, with an empty build
folder and the locked limits beside the checkout, from 07:45 to 11:30, in 3 hours 45 minutes. Revision A's
routed DEF was built first. The databases of releases 1.1 to 1.4 were then built on 8 threads and checked
beside the layouts of A3, B4 and C2 and their views, and each sign-off run started once the three layouts were
built::

   start-databases: PASS, every DEF is the one of release 1.1
   fix-databases: PASS, every DEF is the one of release 1.2
   c0-database: PASS, every DEF is the one of release 1.3
   repair-databases: PASS, every DEF is the one of release 1.4

The whole sign-off runs with the release bars, one after the other, all passed, and each record check matched
its recording run::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_a3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_b4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_c2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks ran after the databases, the three revisions side by side. A3's 8 and B4's 9 passed, and C2
failed 1 of its 15, the synchronizer check::

   snapshot-reset: PASS on revision c2, 0 of 2086 runs failed, ... in 2664 s
   sync-pairs: FAIL u_core_reset: D driven by hold21283 (BUFx4_ASAP7_75t_R), whose inputs do not take the first flop's QN (_007357_)
   sync-pairs: FAIL u_sync_commit_req: D driven by hold23118 (BUFx4_ASAP7_75t_R), whose inputs do not take the first flop's QN (_007384_)
   sync-pairs: FAIL, 2 of 11 synchronizers with a cell between their flops or unread
   revision c2, own checks: 1 of 15 failed
   release run: 1 failed

C2's layout has a hold buffer between the two flops of the core reset synchronizer and of the commit request
synchronizer. Sign-off's crossings check does not judge cells between the flops, and the project's rule is
that none may stand there. C1's and C0's routed netlists pass the same check (11 of 11 pairs, run by hand on
the development build). The fault is in C2's layout run, not in the repair, and it was found too late in the
session for a new layout of C2, which stays open. Release 1.5 is therefore signed off for A3 and B4, while C2
has SIGNOFF PASS with the release bars but fails one own check.

.. list-table:: Sign-off figures in the release run
   :header-rows: 1

   * - Figure
     - A3
     - B4
     - C2
   * - Setup WNS, func SS
     - +50.1 ps
     - +46.6 ps
     - +32.5 ps
   * - Hold WNS, FF
     - +3.8 ps
     - +5.5 ps
     - +5.5 ps
   * - Power in the workload at TT
     - 121.066 mW
     - 120.578 mW
     - 88.264 mW
   * - Static IR drop
     - 1.74%
     - 1.74%
     - 1.11%
   * - Placed cells
     - 63,629
     - 63,916
     - 67,064, of them 816 spares

The figures equal the recording runs', which the record check compared item by item.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - A3
     - B4
     - C2
   * - Scan shift, four-state reset, targets, view read-back, register file places
     - pass
     - pass
     - pass
   * - Mutant 107 proved unseen
     - pass
     - pass
     - not among its checks, as for C1
   * - Flag proof at 48 entries
     - not among its checks
     - pass
     - pass
   * - Snapshot proof and reset sweep of 2086 runs
     - pass, 0 failed
     - pass, 0 failed
     - pass, 0 failed
   * - Damaged snapshot mechanisms, proof without the clock rule
     - not among its checks
     - not among its checks
     - pass
   * - No cell between the two flops of a synchronizer
     - not among its checks
     - not among its checks
     - FAIL, 2 of 11 pairs with a hold buffer
   * - C2 against B4: equivalence, miters, lock-step over 12 runs, lane miter
     - not applicable
     - not applicable
     - pass

What Failed on the Way
----------------------

A first release run from a clean checkout of commit 88b7129 was stopped after half an hour. Its make of A3's
layout and views in one call looked for the views' GDS before A3's own make had written it and counted A3 and
B4 as unbuilt, although both layouts were built and proved (their DEFs equalled the recording runs'). Commit
8589ac6 makes the views in a second make after the layout, and the run above started from it.
