Release 1.2
===========

Release 1.2 holds the snapshot fix, ECO 4, in both steppings. Revision A1 is revision A with the fix, made by
a functional ECO on revision A's routed database, and B2 is B0 with the fix, made in metal and vias alone
from B0's spare cells. A1 and B2 are the revisions handed over and the only ones that ``make signoff``
judges. Revision A, ECO 1, ECO 2 and B0 are built again as their start databases and must match release 1.1
bit for bit. The released revisions A, ECO 1, B0 and B1 keep the sign-off of release 1.1 and the snapshot
fault as an erratum.

Record
------

A1 and B2 were each given one whole sign-off run with ``--record`` in the working copy, on the layout files
that ``make a1`` and ``make b2`` had built there on 8 threads, and their figures went into
``runs/signoff.csv`` in commits 10d937b (A1) and 60fb4ee (B2) before the run with the release bars. The lock
check compared the project with the locked limits in each::

   SIGNOFF PASS scheat_ilx_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scheat_ilx_b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A1's layout files were built at commit 76684ea and again after every later merge, and its routed DEF stayed
the same (SHA-256 ``d7b1b707...``). B2's DEF was built on the working copy's merge of the metal-only stage
at 9f426bc (SHA-256 ``93b6565b...``), the same DEF as the stage's own build on 4 threads.

.. list-table:: Figures of the recording runs
   :header-rows: 1

   * - Figure
     - A1
     - B2
   * - Setup WNS and TNS, func SS
     - +50.2 ps, 0
     - +48.2 ps, 0
   * - Hold WNS, func FF
     - +5.379 ps
     - +5.791 ps
   * - Cells added, removed, resized, moved
     - 7, 6, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted, sign-off and the stage's comparison
     - 23, 23
     - 38, 38
   * - Placed cells
     - 61,609
     - 64,145
   * - Static IR drop
     - 1.74%
     - 1.74%
   * - Lines and branches covered, mutants caught (all, control)
     - 98.8%, 97.8%, 100%, 90%
     - 98.9%, 97.9%, 100%, 95%

Release Run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit 60fb4ee, with an empty build
folder and the locked limits beside the checkout, as CI has them, from 17:22. It built revision A, ECO 1, ECO 2
and B0 on 8 threads and checked their routed DEFs against release 1.1's SHA-256, which all four matched::

   build/pnr/final.def: OK
   build/eco1/pnr/final.def: OK
   build/eco2/pnr/final.def: OK
   build/b0/pnr/final.def: OK
   start-databases: PASS, every DEF is the one of release 1.1

It then built A1 and B2 side by side with their views, each stage's comparison with its start passing::

   mask-layers: PASS, each of the 23 changed nets was routed by the stage or lost its wires
   mask-layers: PASS, each of the 38 changed nets was routed by the stage or lost its wires

A1's and B2's routed DEFs are the same as in the working copy (``d7b1b707...`` and ``93b6565b...``). The
whole sign-off runs of A1 and then B2 ran with the release bars, with the own checks of A1 and then B2 beside
them. The lock check compared the project with the locked limits, and the record check compared A1's figures
with ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   snapshot-reset: PASS on revision a1, 0 of 1043 runs failed, 0 of them with status 0 and data 0 before the ring saw the reset, in 762 s
   revision a1, own checks: 0 failed

B2's sign-off with the release bars and own checks passed as well, and the run ended at 19:21, in 1 hour 59
minutes, with no failure::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_b2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   snapshot-reset: PASS on revision b2, 0 of 1043 runs failed, 0 of them with status 0 and data 0 before the ring saw the reset, in 682 s
   revision b2, own checks: 0 failed
   release run: 0 failed

Release 1.2 is therefore signed off: A1 and B2 give SIGNOFF PASS with the release bars, every own check
passes on each, and nothing is open for either in ``signoff/pending``. Its one row keeps the snapshot fault of
the released revisions, which this run does not judge.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - A1
     - B2
   * - Scan shift through all twelve chains
     - SCAN PASS
     - SCAN PASS
   * - Four-state reset
     - XCHECK PASS
     - XCHECK PASS
   * - Targets (SLVT share, utilization, chain spread)
     - 3.9%, 55.6%, 914 to 915 flops
     - 4.9%, 56.6%, 914 to 922 flops
   * - View read-back
     - 29 of 29
     - 29 of 29
   * - Register file places against the start
     - 12 unchanged
     - 12 unchanged
   * - High-water flag proof at 48 entries
     -
     - PASS
   * - Mutant 107, miter of the buffer and its mutation
     - PASS
     - PASS
   * - Snapshot proof, rule, ring side, pairing and first load, with covers
     - PASS
     - PASS
   * - Snapshot reset sweep
     - 0 of 1043 runs failed
     - 0 of 1043 runs failed

Not Checked
-----------

* The released revisions A, ECO 1, B0 and B1 were not judged again, and their snapshot fault stands as an
  erratum with its workaround. A, ECO 1, ECO 2 and B0 were only rebuilt and compared by SHA-256, and B1 was
  rebuilt in the working copy to the same DEF (``54a617a6...``), not in the release run.
* The checks that rows K3, K5, K11 and K12 of Scheat-ILX Design Review name as not yet made are not part of
  the run.
* The test command ran on a clean clone of 60fb4ee beside the release run and passed 23 of 23 steps in 49
  minutes 7 seconds.
