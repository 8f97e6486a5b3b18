Mutant 95 and the State Word After a Lost Lock
==============================================

Mutant 95 holds the lock loss term of lane 9's state position at 0 (``rtl/lane_rx.sv``, the assignment of
``state_position``). In the cycle in which a damaged sync word drops the lock, the mutated receiver still takes
the next word as the state word at position 1 and reseeds its descrambler from it. The specification's Lane
Receiver section places that word at no state position, so it must be descrambled as data. Every revision of
release 1.0 left the mutant as a survivor. With the bench's transmitter, the state word after the next sync
word reseeds both designs while the lane hunts, long before the lane writes to its buffer again.

Case
----

The receiver run of ECO 1's bench (``eco/eco1_bench.patch``) now ends with a case at the bench's metaframe
length of 128. Lane 9 loses four sync words in a row, and the fourth drops the lock with a state word right
behind it. The two words must meet in the receiver, so they are sent in consecutive cycles, and the bench
picks a metaframe where they are. The transmitter steps its scrambler over that state word, as the receiver
must, and sends data words in place of the state words of the next four metaframes. Nothing can reseed the
descrambler until lane 9 has locked again on its fourth good sync word, where port 3 releases. Every row of
that metaframe must then show lane 9's words intact. Because lane 9 is port 3's first lane and now sends a
data word at position 1, the scoreboard resolves a held sync row from the state word of any member lane.

The case passes on the patched sources of ECO 1, ECO 2 and the metal-only revision B1 (``signoff run ...
--only lock,design,bench``, each ``PASS bench 16 of 16 items passed``)::

   [13399.6 ns] receiver: lane 9 loses lock at row 11648, with the state word after it
   [14971.7 ns] receiver: port 3 released at sync row 12160 under map 1
   [15623.2 ns] receiver: status as expected after lane 9 lost lock with a state word after the damaged sync word

A copy of ECO 1's patched sources was mutated with ``tests/cases/mutant_95.sed``. The sed script changes the
module's line, so all twelve receivers carry the mutation. Its bench run gave ``FAIL bench 15 of 16 items
passed``. Only the receiver run failed, at the first row after the release, where slot 9 shows a wrong
payload and then a row of skip words that is not dropped::

   ERROR at 14971.7 ns (core cycle 15894): row after a sync row matches no map: port 3 cycle 15893 slots e00: s9=3b700696fd914d47/0 s10=289a443c8621afa9/1 s11=2b129516e8f832cb/1
   ERROR at 14972.6 ns (core cycle 15895): row mismatch: port 3 cycle 15894 slots e00: s9=762166a4f696d175/1 s10=1e1e1e1e1e1e1e1e/1 s11=1e1e1e1e1e1e1e1e/1

The later errors of that run follow from the first one. The bench without the case passes its receiver and
lanes runs on the same mutated copy.

Mutants
-------

``signoff run signoff/scheat_ilx_eco1.toml --only mutants`` caught mutant 95 in the receiver run. ECO 2's
mutants run draws the same mutant as number 94 and caught it there too, with the same figures as ECO 1::

   PASS  mutants      2 of 2 items passed, 337 s
   95,control,caught,test=receiver,"...rtl/lane_rx.sv:221: g_lane[9].u_lane_rx.lock_loss stuck at 0 in '!lock_loss', ..."
   94,control,caught,test=receiver,"...rtl/lane_rx.sv:221: g_lane[9].u_lane_rx.lock_loss stuck at 0 in '!lock_loss', ..."

.. list-table::
   :header-rows: 1

   * - ECO 1
     - Before
     - With the case
   * - Mutants caught, all
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - Receiver run
     - 14,243 core cycles
     - 16,604 core cycles
   * - Simulation of the twelve runs
     - 4.0 s
     - 4.7 s

The mutant figures before the case are release 1.0's, and the run figures come from a bench run of commit
86e1da2. The one survivor left in each is the flush term of a buffer read (mutant 107 in ECO 1), which ``make
mutant-proofs`` proves unseen on revision A's sources.

Not Covered
-----------

Revision A's bench is frozen with its RTL, so mutant 95 still survives in revision A's mutants run. No whole
sign-off run was made, and coverage was not rerun. A bounded proof of the difference from reset was not added.
At a metaframe length of 1, below the specification's minimum, a difference shows after 20 cycles. At 128 the
lane must lock, miss four sync words and lock again, which takes about 1,400 cycles and is far out of reach of
a proof that should end in a few minutes.
