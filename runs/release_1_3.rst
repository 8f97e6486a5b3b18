Release 1.3
===========

Release 1.3 adds revision C0, the C stepping. C0 is B2's function built from its own source tree on new base
layers in revision A's die, pins and pin order, and takes less power. It is the only revision that ``make
signoff`` judges in this release. Revision A, ECO 1, ECO 2 and B0 are built again as start databases and must
match release 1.1 bit for bit, and A1 and B2 are built again on them and must match release 1.2. A1 and B2 keep
the sign-off of release 1.2, and A, ECO 1, B0 and B1 that of release 1.1.

Record
------

C0 was given one whole sign-off run with ``--record`` on the layout that ``make c0`` built on 8 threads at
commit 57d7a79, and its 17 figures went into ``runs/signoff.csv`` at commit 015c4a8 (run record Revision C0, the
C Stepping for Power)::

   SIGNOFF PASS scheat_ilx_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sources and layout scripts that C0's layout stages read did not change after that commit, so ``make c0``
on the release candidate found every stage of C0 up to date by the content of its inputs. A whole run of C0 with
the release bars on that layout in the working copy, beside the release run's first stages, passed, and its
record check matched the recording run::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release Run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit df746fc, with an empty build
folder and the locked limits beside the checkout, from 00:05 to 01:53, in 1 hour 48 minutes. It built revision
A, ECO 1, ECO 2 and B0 on 8 threads and checked their routed DEFs against release 1.1's SHA-256, then built A1
and B2 on them and checked theirs against release 1.2's::

   start-databases: PASS, every DEF is the one of release 1.1
   build/a1/pnr/final.def: OK
   build/b2/pnr/final.def: OK
   fix-databases: PASS, every DEF is the one of release 1.2

It then built C0 from ``rtl_c0/`` with its views. C0's routed DEF is the one of the working copy's build
(SHA-256 ``fa35152a...``). The whole sign-off of C0 with the release bars ran beside its own checks. The lock
check compared the project with the locked limits, and the record check compared C0's figures with
``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scheat_ilx_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   snapshot-reset: PASS on revision c0, 0 of 2086 runs failed, 0 of them with status 0 and data 0 before the ring saw the reset, in 1263 s, 0 with a load that the rule forbids, 0 with an answer against the ring's view of the core reset
   revision c0, own checks: 0 of 16 failed
   release run: 0 failed

Release 1.3 is therefore signed off: C0 gives SIGNOFF PASS with the release bars, every own check passes, and
nothing is open for C0 in ``signoff/pending``. Its one row keeps the snapshot fault of the released revisions,
which this run does not judge.

.. list-table:: Sign-off figures of C0 in the release run
   :header-rows: 1

   * - Figure
     - C0
     - B2, release 1.2
   * - Power in the workload at TT (``power_mw``)
     - 87.823 mW
     - 120.135 mW
   * - Clock, sequential and combinational groups
     - 9.228, 9.410, 11.381 mW
     - 8.212, 10.746, 12.660 mW
   * - Register files (macro group, with 12 x 1.5 mW)
     - 57.804 mW
     - 88.516 mW
   * - Setup WNS, func SS
     - +43.9 ps
     - +48.2 ps
   * - Hold WNS, func FF and SS
     - +5.1 ps, +18.5 ps
     - +5.8 ps
   * - Static IR drop
     - 1.11% (7.8 mV)
     - 1.74%
   * - Placed cells, of them spares
     - 65,867, 816
     - 64,145, 816
   * - Clock skew, port skew
     - 37.7, 21.1 ps
     - not read
   * - Lines and branches covered, mutants caught (all, control)
     - 98.9%, 97.9%, 96.7%, 95%
     - 98.9%, 97.9%, 100%, 95%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

.. list-table:: The project's own checks of C0 in the release run
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all twelve chains
     - SCAN PASS
   * - Four-state reset, RTL and netlist, both reset orders
     - 4 of 4 XCHECK PASS
   * - Targets (SLVT share, utilization, chain spread)
     - 4.5%, 57.2%, 916 to 917 flops
   * - View read-back, minimum periods included
     - 32 of 32
   * - Register file places against revision A
     - 12 unchanged
   * - High-water flag proof at 48 entries
     - PASS
   * - Snapshot proof, rules and covers
     - PASS
   * - Snapshot reset sweep, CORE_STATE reads and load watch
     - 0 of 2086 runs failed
   * - Damaged snapshot proofs (request_seen, snap_ack, u_sync_snap_req reset by the core, gate open in reset)
     - each fails with a counterexample, as it must
   * - Snapshot proof without the power-up clock rule
     - fails with row K1's counterexample, as it must
   * - No cell between the two flops of a synchronizer
     - 11 of 11 pairs
   * - Equivalence with B2's sources, top with buffers and lane receivers boxed, buffer with its register file
     - EQUIVALENT, both jobs
   * - Miters of the register file wrapper and the slot stage, and of the lane receiver and the buffer's words
     - PASS, PASS
   * - Lock-step run against B2 over the twelve bench runs
     - every output equal in every core cycle
   * - C0's surviving mutants 10 and 106
     - proved unseen

What Failed on the Way
----------------------

Two release runs were stopped before this one, and both are kept in the record.

* The first, from a clean checkout of commit c4ac467, was stopped after its start databases had matched
  release 1.1. The test command, run beside it, failed ``make c0-equivalence``, and so did the same check in the
  working copy: the top's proof found ``g_lane[0].u_deskew_buffer.buf_word[65]`` different from B2's. Measure 2
  holds the lane receiver's input register in cycles without a valid word, so its buffer word differs from B2's
  where no write uses it, which the proof of the top cannot know. Commit 6b1e5bb boxes the lane receivers in
  the top's job as well, and ``make c0-lane-miter`` proves them at their outputs. The top's job then passed.
* The second, from commit 6b1e5bb, checked the databases of releases 1.1 and 1.2 and built C0, and C0's whole
  sign-off then failed every check but the lock check with "there is no file build/c0/src/design.json". C0's
  own checks, which run beside its sign-off, had made C0's design description for the first time at that
  moment, and its rule empties the folder first. Commit df746fc makes the description part of ``make c0``, so
  that it stands before the two start.
* The own checks of C0 in the working copy, before these fixes, failed ``make mutant-proofs`` on C0, whose
  miter holds revision A's register file wrapper and so cannot read C0's. C0's own surviving mutants are proved
  on C0's text by ``make c0-mutant-proofs`` instead (commit c4ac467).

Not Checked
-----------

* The released revisions A, ECO 1, B0 and B1 were not judged again and keep the snapshot fault as an erratum.
  A, ECO 1, ECO 2 and B0 were rebuilt and compared by SHA-256, and A1 and B2 were rebuilt on them and compared
  with release 1.2's SHA-256 (``signoff/release_1_2.sha256``). B1 was not rebuilt.
* The K-row checks ran on A1's and B2's sources and routed netlists at commits 90807c6 to 8abfb66 (run record
  Checks of the Snapshot Fix for Release 1.3), and in this run on C0 only.
