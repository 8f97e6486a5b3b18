A Status Read as the Core Reset Takes Hold
==========================================

The core_reset run of every bench sends a LANE2_ERRORS read in the ring cycle in which it starts a core reset
of 600 cycles. The run accepts the last snapshot with status 0 (``0001_0000``, one framing error) or data 0
with status 1, the two answers that Scheat-ILX Interface, section Requests That Meet, allows for a read that
is answered before the ring has seen the reset. When the reset was placed at other core cycles, the read
answered status 0 and data 0. That answer is a fault of the design, and the check is right to refuse it.

Cause
-----

The core's snapshot register (``snap_data`` in ``status_snapshot``) and its acknowledge are cleared by the
core's synchronized reset at E3. The ring copies that register at the edge after the one at which its
synchronized acknowledge rises with the request high, and that acknowledge is two ring edges old. If E3 falls
between those two ring edges, and ``core_rst_n`` fell after the first of them, the ring copies the cleared
register while neither reset synchronizer shows the reset yet, so CORE_STATE bit 0 still reads 0. A read
sampled at that edge is answered with status 0 and data 0. One ring cycle later CORE_STATE bit 0 is 1, and
from then on the answers are those that the interface gives.

The cycles below come from a copy of B1's patched sources (threshold 40) in which the run waits 41 more core
cycles before the reset, so that ``core_rst_n`` falls at core cycle 4417.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Time (ns)
     - Edge
     - Event
   * - 4159.217
     - ring 520
     - The synchronized acknowledge rises with the request high, so the copy is taken at the next ring edge.
       The bench drives the read onto ``ring_rx_frame``.
   * - 4160.343
     - core 4417
     - ``core_rst_n`` falls.
   * - 4162.227
     - core 4419 (E2)
     - ``core_rst_sync_n`` falls.
   * - 4163.169
     - core 4420 (E3)
     - ``snap_data``, ``snap_ack`` and the lane counters are cleared.
   * - 4167.217
     - ring 521
     - The read is sampled. Both reset synchronizers hold the reset in their first flop only, so CORE_STATE
       bit 0 is 0. The copy takes ``snap_data``, which is now 0, and the request falls.
   * - 4175.217
     - ring 522
     - The reply ``a0005200000000`` (status 0, data 0) leaves. CORE_STATE bit 0 rises.
   * - 4183.217
     - ring 523
     - The copies are cleared while the ring sees the reset.

The reply is given before the ring sees the reset, and it is not the last snapshot, so the interface does
not allow it. The row for a core reset shorter than a ring cycle does not apply, because this reset lasts
600 core cycles and the ring sees it one edge after the copy. The crossing of ``snap_data`` is declared as
data held by the core while its acknowledge is high (the sign-off crossing table and the core-to-ring bound in
the constraints), and a core reset breaks that hold. The commit result is kept through a core reset for the
same reason, and the snapshot register is not.

On silicon, E3 can also meet the ring edge that takes the copy. Each copy bit then takes its old value or 0,
so a read in that one ring cycle can return the last snapshot with some of its set bits cleared. A simulation
of the RTL shows only the clean 0.

Placements
----------

Each copy of the sources waited 0 to 70 more core cycles (60 for B1) before the reset. Revision A's RTL and
bench give the same answer in two windows one snapshot round apart. The reset cycles of the committed benches
(4249 in revision A, 4377 in ECO 2 and B1) lie outside these windows, so every bench passes.

.. list-table::
   :header-rows: 1

   * - Sources
     - Falls swept (core cycle)
     - Status 1, data 0
     - Status 0, last snapshot
     - Status 0, data 0
   * - Revision A
     - 4249 to 4318
     - 46
     - 19
     - 6 (4263 to 4265, 4314 to 4316)
   * - ECO 2
     - 4377 to 4446
     - 46
     - 22
     - 3 (4416 to 4418)
   * - B1
     - 4377 to 4436
     - 39
     - 19
     - 3 (4416 to 4418)

Change
------

No RTL changed. The check is unchanged in every bench. B1's bench keeps its reset at the fixed cycle, and its
comment now gives the cause instead of pointing at the check. Sign-off's bench check (``signoff run ...
--only lock,design,bench``) passes on the patched sources of ECO 2 and B1::

   PASS  bench        16 of 16 items passed, 93 s    (ECO 2)
   PASS  bench        16 of 16 items passed, 86 s    (B1)

Check
-----

``make snapshot-reset`` copies a revision's sources, delays the core_reset run's reset by 1 to 51 core cycles
(one snapshot round) and fails on every answer of status 0 and data 0. It gives the same windows as the sweep
above::

   snapshot-reset: FAIL on revision A, 3 of 51 reset placements answered status 0 and data 0 (core_rst_n fell in core cycle 4263 4264 4265)
   snapshot-reset: FAIL on revision eco2, 3 of 51 reset placements answered status 0 and data 0 (core_rst_n fell in core cycle 4416 4417 4418)
   snapshot-reset: FAIL on revision eco3, 3 of 51 reset placements answered status 0 and data 0 (core_rst_n fell in core cycle 4416 4417 4418)

ECO 1 gives the same windows as revision A. Each sweep takes about a minute. The miss stands in
``signoff/pending`` under ``snapshot-reset``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Status 1, data 0
     - Status 0, last snapshot
     - Status 0, data 0
   * - Revision A, ECO 1, ECO 2, B1 (each)
     - 33
     - 15
     - 3
   * - Revision A with a snapshot register that the reset does not clear (build copy only)
     - 33
     - 18
     - 0

The second row was a trial of the check and is no proposed fix. A CORE_STATE read sent in the frame slot after
the status read returned 3 at all 51 placements of revision A, so every status-0 answer, the wrong ones
included, is followed by CORE_STATE bit 0 at 1.

Not Covered
-----------

The committed benches still place the reset outside the failing windows and pass. The mixed copy on silicon
was not simulated. The lock check had nothing to compare in this checkout and was not applicable.

A core reset too short for the ring to see gives a second case of the same fault, found later from the RTL
(Scheat-ILX Design Review, row K4). The reset also clears the core's synchronizer of the snapshot request, so
the core loads the register again on the standing request at E5 after ``core_rst_n`` rises, and that load can
come within one core period of the copy. The 600-cycle reset of this run cannot show the case, and no run here
placed a short one.
