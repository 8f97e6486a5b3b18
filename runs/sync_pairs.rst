Revisions B4 and C2 Laid Out Again, Synchronizer Pairs Together
================================================================

No hold buffer or delay cell may stand between the two flops of a synchronizer (Scheat-ILX Design Review, row
K12; Scheat-ILX Specification, section Checks). ``make sync-pairs`` checks it on a
routed netlist, but it was among the own checks of C0, C1 and C2 alone, and the release run of release 1.5
found it failing on C2. Run by hand on the routed netlist of every revision in the development build, it
failed on four:

.. list-table:: ``make sync-pairs`` on the layouts before this repair
   :header-rows: 1

   * - Revision
     - Result
     - Cell between the flops
   * - A, ECO 1, ECO 2, B0
     - 11 of 11 pairs pass
     -
   * - A1, B2, C0, C1
     - 11 of 11 pairs pass
     -
   * - A2 (release 1.4)
     - FAIL, 1 of 11
     - hold15957 (``BUFx2_ASAP7_75t_R``) before the second flop of ``u_core_reset``
   * - B3 (release 1.4)
     - FAIL, 1 of 11
     - hold20484 (``BUFx2_ASAP7_75t_R``) before the second flop of ``u_core_reset``
   * - A3 (release 1.5)
     - 11 of 11 pairs pass
     -
   * - B4 (release 1.5)
     - FAIL, 1 of 11
     - hold12631 and hold12632 (``BUFx2_ASAP7_75t_R``) behind the reset gate of ``u_sync_commit_req``
   * - C2 (release 1.5)
     - FAIL, 2 of 11
     - hold21283 before the second flop of ``u_core_reset`` and hold23118 before that of
       ``u_sync_commit_req`` (``BUFx4_ASAP7_75t_R`` each)

B1's routed netlist was not in the development build and was not checked. Neither revision A's stages nor
C0's kept hold repair away from a synchronizer or placed a pair together. The placer left a pair's flops
wherever their other connections pulled them, and the clock tree then put them on different leaves in four
pairs of release 1.5's B4 and three of its C2, up to 49.6 um apart (B4's ``u_core_reset``). With the leaves'
skew, the path from the first flop through the reset gate to the second flop's D missed hold, and the hold
repair buffered it. A3 has three pairs on different leaves too (``u_core_reset``, ``u_sync_commit_req`` and
``u_sync_ring_reset_pin``, 10.5 to 14.3 um apart), where the repair happened to need no cell.

Mend
----

``flow/sync_pairs.tcl`` finds each pair by its register names (``metastable`` and ``q`` of ``sync_2ff``,
``metastable_n`` and ``reset_out_n`` of ``reset_sync``) and the cell between them, and acts only where the
stages run with ``SYNC_PAIRS=together``:

* The placement stage puts the first flop, the gate and the second flop of each pair in a row at the middle
  of the two flops before it buffers the ports and repairs the design, and the legalizer settles them.
* The clock tree stage moves the clock pin of a second flop whose leaf differs onto its first flop's leaf.
* The tree stage's and the global route's repairs find the reset gate and the net into the second flop's D
  marked dont-touch, and after them each pair is put on one leaf again if a repair moved a clock pin.
* The spare pool's hold restore (C0's stages) stops with an error rather than put a cell before a kept D.
* The tree and route stages print each pair's distance and leaf.

The first flop's output net also carries the scan chain to the next flop, whose shift hold may need a cell in
front of its scan input, so it stays open to the repairs. A repair could put a cell before the gate's input
only for a hold miss at the second flop, which the shared leaf is there to prevent; no layout has been seen to
do it, and ``make sync-pairs`` would fail on it.
Without ``SYNC_PAIRS`` the scripts do what they did. ``SYNC_PAIR_REVISIONS`` in the Makefile names B4 and C2,
so ``make b4`` and ``make c2`` lay them out so, and every other layout keeps its release's DEF.

``make sync-pairs`` now stands among the own checks of A3, B4 and C2, so that ``make signoff`` judges it on
every revision handed over. The check follows the reset gate's other input back to the reset synchronizer
through buffers and inverters; it knew inverters only as ``INV`` cells, and failed the new B4, whose repair
drives the core reset through a ``CKINVDCx20``. It now takes clock inverters there too, and judges the path
between the flops as before.

A3 was not laid out again: its check passes, and a new layout would change a signed-off revision that has
no fault. Its three pairs on different leaves have no cell between their flops, and sign-off's hold check
passes there.

Layout
------

``make b4`` and ``make c2`` at commit 7070583 built the new B4 and C2 on 8 threads (B4 in about 5 minutes to
GDS, C2 with its spare pool in about 25). Their routed netlists were proved equivalent to their patched
sources. The flow's own figures at the finishing stage:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup WNS
     - Hold WNS
     - Cells (the flow's count)
     - SLVT
     - Second flops moved to their first flop's leaf
   * - B4
     - +20.6 ps
     - +5.6 ps
     - 64,079
     - 5.0%
     - 2 after the tree, none after the repairs
   * - C2
     - +28.1 ps
     - +5.6 ps
     - 64,867
     - 3.2%
     - 1 after the tree, none after the repairs

Every pair of both layouts is on one leaf. In C2 the flops of each pair stand 1.35 to 2.38 um apart. In B4 ten
pairs stand 1.19 to 1.89 um apart, and the flops of ``u_core_reset`` 17.8 um apart, because a repair after the
placement moved one of them; they share a leaf. ``make sync-pairs`` passes on both, 11 flop pairs of 11
synchronizers with no cell between them, and fails on release 1.5's B4 and C2 as before.

``make b4-1.5`` and ``make c2-1.5`` build release 1.5's B4 and C2 again with ``SYNC_PAIRS`` empty. The
development build's B4 of release 1.5 had the SHA-256 of release 1.5's record, and ``make position-databases``
checks both, with A3, in the release run.

Record
------

Each new layout was given one whole sign-off run with ``--record`` at commit 414cf0e, one after the other, and
both gave SIGNOFF PASS with 29 checks passed (the record check is not applicable in a recording run):

.. list-table::
   :header-rows: 1

   * - Figure
     - B4
     - C2
   * - Setup WNS, func SS
     - +32.4 ps
     - +40.0 ps
   * - Hold WNS, FF
     - +5.27 ps
     - +5.23 ps
   * - Power in the workload at TT
     - 121.014 mW
     - 87.747 mW
   * - Static IR drop
     - 1.74%
     - 1.11%
   * - Placed cells
     - 64,848
     - 65,696

Against release 1.5's layouts, B4 lost 14.2 ps of setup slack and gained 0.4 mW, and C2 gained 7.5 ps and
lost 0.5 mW; both stay within every limit. The release run of release 1.6 (run record Release 1.6) judges them
again with the release bars.
