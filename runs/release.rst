Release 1.0
===========

Release 1.0 is commit 269edd3. It holds revision A and the two revisions of the B stepping, ECO 1 and ECO 2,
each with its sign-off configuration. The release was judged in two steps, because the sign-off command
refuses to write the record in a run with the release bars::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A first ``make signoff SIGNOFF_FLAGS="--release --record"`` from a clean checkout of commit 6685a92 stopped
there for each revision, so the record was written first and the release run followed.

Record
------

Revision A's figures in ``runs/signoff.csv`` were recorded at commit 390347c, and a whole run of revision A with
the release bars at commit 58af446, whose layout files are the same, passed its record check against them.
ECO 1 and ECO 2 were each given one whole sign-off run with ``--record`` at commit 7a561c3, side by side on 7
cores each. Both gave ``SIGNOFF PASS``, 29 checks passed, and their figures went into ``runs/signoff.csv`` in
commit 269edd3::

   SIGNOFF PASS scheat_ilx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scheat_ilx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layouts of those runs and of the release run are the same files. The routed DEF of each revision, built
in three separate build folders (the working folder, a clean checkout of 6685a92 and the clean checkout of
269edd3), has the same SHA-256 in all of them, for revision A ``dcbd9b1b...``, for ECO 1 ``30dbcdd7...``
and for ECO 2 ``6d160df4...``. Each layout stage runs on a fixed count of 8 threads.

Release Run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of 269edd3 with an empty build folder on
15 cores, in 74 minutes 52 seconds. It built revision A from synthesis to GDS, both ECO stages and the hand-off
views of the three revisions, then ran the whole sign-off of each revision with the release bars and the
project's own checks on each routed revision. Every check passed, and the target ended with exit 0::

   SIGNOFF PASS scheat_ilx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS scheat_ilx_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sign-off and own checks: 0 failed

Each record check passed against ``runs/signoff.csv`` (19 of 19 items in each revision). The lock check had
nothing to compare in the clean checkout, which has no locked copy beside it, so it was not applicable there.
It passed in the working copy in the runs of revision A, ECO 1 and ECO 2 that are named above.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - Revision A
     - ECO 1
     - ECO 2
   * - Scan shift through all twelve chains
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
   * - Four-state reset, RTL and routed netlist, both reset orders
     - 4 of 4
     - 4 of 4
     - 4 of 4
   * - Targets (SLVT share, utilization, chain balance)
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - View read-back, in the timer and in the layout tool
     - 23 of 23, twice
     - 23 of 23, twice
     - 23 of 23, twice
   * - High-water flag proof
     -
     -
     - PASS

.. list-table:: Figures of each revision, sign-off's run
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO 1
     - ECO 2
   * - Setup WNS, func SS
     - +50.2 ps
     - +48.4 ps
     - +48.4 ps
   * - Hold WNS, func FF
     - +4.9 ps
     - +4.4 ps
     - +3.9 ps
   * - Slot outputs, setup at SS and hold at FF
     - +147.2 ps, +46.8 ps
     - +152.4 ps, +46.5 ps
     - +148.5 ps, +46.4 ps
   * - Port register skew, core clock
     - 19.0 ps
     - 22.9 ps
     - 21.9 ps
   * - Static IR drop, VDD and VSS
     - 1.74%, 1.57%
     - 1.74%, 1.57%
     - 1.74%, 1.57%
   * - Power in the workload, TT
     - 119.9 mW
     - 120.1 mW
     - 120.1 mW
   * - Placed cells
     - 61,608
     - 62,471
     - 63,311
   * - Flops
     - 10,972
     - 10,988
     - 11,000
   * - Cells added, removed, resized, moved
     -
     - 1,249, 386, 354, 27
     - 1,200, 360, 364, 58
   * - Nets routed again
     -
     - 4,910
     - 5,553
   * - Coverage, lines and branches
     - 98.9%, 97.8%
     - 98.9%, 97.9%
     - 98.9%, 97.9%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Not Run or Not Judged
---------------------

* The DRC deck ran on 55 of the die's 272 windows in each run, the windows that sign-off draws. Its markers
  (29,670 in revision A, 30,960 in ECO 1 and 32,292 in ECO 2) lie in 16 rules that stock blocks break too,
  and sign-off does not judge them.
* Sign-off's RTL check is not a full proof: about 400 compare points, the CRC registers of the lane receivers,
  rest on 20,000 random cycles in each revision. Equivalence and the RTL check compare with ``scan_en`` at 0.
* The register file has a typical timing view and no power view, so paths through it, power and IR drop are
  estimates. IR drop takes the M9 pins as ideal supplies.
* The kit has no antenna rules, so sign-off's antenna check does not apply. The layout stages run the
  router's antenna check, which found nothing.
* Only ``XBAR_STAGES`` = 1 is built.
