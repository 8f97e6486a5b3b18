Revisions A3, B4 and C2, the State Position Repair
==================================================

Every revision up to A2, B3 and C1 missed a lane's scrambler state word when a lane configuration commit that
changes MF_LENGTH was applied between the lane's sync word and its state word, with a cycle without
``lane_valid`` between them (Scheat-ILX Design Review, row N4). ``lane_rx`` marked position 1 with no live word
in the receive register by ``remaining == mf_length - 1``. The sync word's buffer-write edge loads
``remaining`` from the old length, and the core applies the commit at the same edge, so from then on the
compare used the new length and the state word was descrambled as a data word. ECO 6 mends it in every
stepping, ``eco/eco6_ab_rtl.patch`` on A2's and B3's sources and ``eco/eco6_c_rtl.patch`` on C1's, and the
bench gains a check of it, ``eco/eco6_bench.patch``. The repaired revisions are laid out afresh, A3 and B4 by
revision A's stages and C2 by C0's stages.

Mend
----

Each lane receiver gets one flop, ``boundary_last``, loaded with ``at_boundary`` on every live word and cleared
with the lock by a reset or a cleared enable. Position 1 is ``live ? at_boundary : boundary_last``, so the
word after a gap is the state position exactly when the last live word was at the boundary, whatever length
was committed since. The position counter is no longer compared with ``mf_length`` anywhere in the receiver:
the diagnostic position compares it with constants, and the counter is loaded with the new length only at the
next boundary, as the Reconfiguration section of the specification states. The aligners' row counters take
the new length at once by that rule and were left as they are. The patch adds 12 flops and removes a 12-bit
compare with ``mf_length - 1`` from each lane's state position. The reference model finds position 1 from
the word position of its transmitter's metaframe and does not carry the fault, so it was not changed.

Test
----

The check is the second part of the ``commits`` run, after that run's own part and a reset of both domains, so
the bench keeps its twelve runs. Every lane is locked at 188 words and sends 3 words in every 4 cycles, in step
and without skew, and port 2 is released on lanes 11, 1, 8 and 6 on slots 3 to 6. A commit of MF_LENGTH 248
with the enables unchanged is placed by the ring write's edge and a short pause of the lanes, at each of nine
core edges from 4 before to 4 after the buffer-write edge of a sync word whose state word follows a cycle
without ``lane_valid``, each point after a reset. The transmitters change to 248 words at the lanes' next
expected sync word. The part checks the state row on the slots against the words sent, the rest of the
metaframe where the port stays released, the lanes' CRC, framing and lock loss counts and their lock one
metaframe after the change, and the port's one misaligned end and its release again at the new spacing.

``make position-errata`` runs the part on the sources of A2, B3 and C1 (commit 6b73897), where it must fail
with the check of the state word, and it did, only at the point on the buffer-write edge::

   position-errata: commits fails on a2 with: ERROR at 26995.8 ns (core cycle 28658): state word across a
     length commit: port 2 shows 851c598dce2e7869/1 on slot 3 in cycle 28658, the row after sync row ...
   position-errata: commits fails on b3 with: ERROR at 32795.7 ns (core cycle 34815): state word across a
     length commit: port 2 shows 9e975594f86eb352/1 on slot 3 in cycle 34815, the row after sync row ...
   position-errata: PASS, every run fails with its fault on a2 b3 c1

``make position-errata POSITION_ERRATA_ON=a3`` fails, because the run passes on A3. On A2 each of slots 3 to 6
shows its state word wrong at that point, and every lane counts one CRC error. The other eight points pass on
A2, B3 and C1, and the eleven other runs give the same output with and without the patch.

The part has gaps. At the fault point the port ends its release at the sync row, as the aligner's rule
requires, so only the sync and state rows reach the slots there, and the rest of that metaframe is judged by
the CRC count alone. The lanes run in step without skew at 3 words in 4, not 50 in 67, so gaps of two or more
cycles, skewed lanes and a shorter new length are not run. The point of each commit is placed from the commit
timing of the specification, and only the fault's point and the mended runs confirm it. Only port 2 is
enabled in the part.

Layout
------

An ECO stage on the routed A2, B3 and C1 was not tried. ECO 5's trials showed that the ECO stage's patch
generators copy whole fan-in cones and did not close on these databases, while a new layout by the release's
own stages takes about ten minutes, so ECO 6 was laid out afresh. A3, B4 and C2 were built with
``make a3``, ``make b4`` and ``make c2`` at commit 6b73897, on 8 threads each, and no ECO script was written
for them. The flow's own figures at the finishing stage, before sign-off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup WNS
     - Hold WNS
     - Cells
     - SLVT
     - Routed netlist against the RTL
   * - A3
     - +39.2 ps
     - +4.2 ps
     - 62,860
     - 6.0%
     - equivalent
   * - B4
     - +35.0 ps
     - +5.4 ps
     - 63,147
     - 4.8%
     - equivalent
   * - C2
     - +25.9 ps
     - +5.1 ps
     - 65,477 before the spare pool, 66,235 with it
     - 5.4%
     - equivalent

A clean checkout of commit 33342c1 rebuilt A2, B3 and C1 with ``make a2 b3 c1`` on 8 threads, and their
routed DEFs had the SHA-256 of the layouts that release 1.4's sign-off runs judged. Those hashes are
``signoff/release_1_4.sha256``, and ``make repair-databases`` checks them in the release run.

Sign-off
--------

Each revision was given one whole sign-off run with ``--record`` in the development build folder. The sources,
bench, layouts and configurations did not change between the three commits the runs started from. A first
recording run of B4, started beside A3's, was killed by the kernel for memory about 15 minutes in, while its
timing corners ran beside A3's run and a layout, so B4 and C2 were recorded after A3, with C2's run started
once B4's timing corners had ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - A3 with ``--record``
     - f798869
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   * - B4 with ``--record``
     - f3c72ed
     - SIGNOFF PASS, 29 passed
   * - C2 with ``--record``
     - 27bf27f
     - SIGNOFF PASS, 29 passed

Lines of C2's run::

   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed, 2279 s
   PASS  ir           2 of 2 items passed, 2472 s
   SIGNOFF PASS scheat_ilx_c2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off's figures against the revisions before
   :header-rows: 1

   * - Figure
     - A3
     - A2
     - B4
     - B3
     - C2
     - C1
   * - Setup slack at SS
     - +50.1 ps
     - +31.2 ps
     - +46.6 ps
     - +47.4 ps
     - +32.5 ps
     - +29.9 ps
   * - Hold slack at FF
     - +3.82 ps
     - +5.04 ps
     - +5.52 ps
     - +5.84 ps
     - +5.48 ps
     - +5.61 ps
   * - Power in the workload at TT
     - 121.066 mW
     - 120.494 mW
     - 120.578 mW
     - 120.286 mW
     - 88.264 mW
     - 87.392 mW
   * - Clock, flops, logic
     - 8.417, 10.713, 13.328 mW
     - not listed
     - 8.363, 10.689, 12.968 mW
     - not listed
     - 9.380, 9.284, 11.796 mW
     - 9.314, 9.390, 10.897 mW
   * - Static IR drop
     - 1.74%
     - 1.74%
     - 1.74%
     - 1.74%
     - 1.11%
     - 1.11%
   * - Placed cells
     - 63,629
     - 62,006
     - 63,916
     - 63,921
     - 67,064
     - 65,499

A3's hold slack of 3.82 ps at FF is the lowest of the handed-over revisions. The bar of revision A's hold
margin (4.9 ps) is the ECO revisions' and does not apply to a new layout, and sign-off's limit is 0. C2 takes
0.872 mW more than C1, of it 0.899 mW in the logic group. C2's routed layout has 1,565 more placed cells than
C1's, while the change adds 12 flops and a mux a lane, so most of the difference comes from the layout run,
and the power follows it.

Release Run
-----------

The release run of release 1.5 (run record Release 1.5) gave SIGNOFF PASS with the release bars for A3, B4 and
C2 and passed every own check of A3 and B4. C2 failed the synchronizer check, because hold repair in its layout
run put a buffer between the two flops of the core reset synchronizer and of the commit request synchronizer.
C1's layout, built by the same stages, passes that check, so the buffers come from this layout run and not from
ECO 6. A new layout of C2 was not made in this session.
