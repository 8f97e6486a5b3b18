First full pass to GDS
======================

The first run through every stage took the design from synthesis to the
merged GDS on the first-synthesis outline (core 340.2 x 68.04 um), and then ran
the whole sign-off command, in the ``func`` and ``shift`` modes at the slow,
typical and fast corners. The sources were those of commit f1c76b2 before the
flush of a joining lane was added, with the bench of that time (ten runs). The
layout took about six minutes on 8 threads (``make final``) and sign-off about
35 minutes.

Verdict
-------

``SIGNOFF FAIL``, with 26 check groups passed and two failed:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1351 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scheat_ilx: run once with --record, and commit it

Every layout class passed. By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Worst item
   * - Setup
     - pass
     - +53.5 ps at SS, ``g_lane[1].u_lane_rx.recv_payload[46]`` to ``crc_fail_q``
   * - Hold
     - pass
     - +5.2 ps at FF, between two entry flags of lane 6 on a shift path
   * - Port budgets
     - pass
     - slot outputs +146.6 ps setup and +47.9 ps hold (FF)
   * - Clocks
     - pass
     - port register skew 14.9 ps of 47.1 ps at SS on ``core_clk``, 3.0 ps on ``ring_clk``
   * - Electrical
     - pass
     - slew 0.220 ns of 0.32 ns, capacitance 10.4 fF of 23.0 fF
   * - Routing
     - pass
     - 0 opens of 64,981 signal nets, 0 shorts, 0 rule violations, nothing above M7
   * - DRC
     - pass
     - 258 rules of the kit's deck, no marker
   * - LVS
     - pass
     - metal traced to the cells' pins (the kit has no LVS deck), register files as black boxes
   * - IR drop
     - pass
     - VDD 1.75% (12.2 mV) and VSS 1.58% at macro 11, limit 3%
   * - Power
     - pass
     - 120.4 mW in the workload at TT
   * - Gate simulation
     - pass
     - all ten runs on the synthesized and routed netlists, from three random starts and all ones
   * - Equivalence
     - pass
     - routed netlist against the RTL, with ``scan_en`` at 0

The worst paths lie in the lane receivers (CRC check) and on short shift paths.
The clock tree put the register files on the register tree through a buffer of
their own, and their clock pins sit within 8.4 ps of the core mean at SS.

Congestion
----------

The estimated congestion map of the routed design shows one hot spot above
macros 6 to 8, where the crossbar's select logic gathered east of the strip
centre. Global routing left no overflow after its iterations, and the
detailed router finished with no violation, so the macros were not moved.

Follow-up
---------

The mutation bars failed because the bench tested several error paths on one
lane or port only, so the same fault in another lane's copy went unseen. Two
runs were added that check error counters, lock timing, overflow and map
checks on every lane and port, and the mutation check then caught 30 of 30
and 18 of 20 in control logic (commit d3742fd). The record row was written by
a later whole run with ``--record`` (run record RTL Freeze and the Frozen
Outline).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Commit 390347c
   * - Mutants caught, all
     - 24 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 10 of 20
     - 18 of 20
   * - Coverage, lines and branches
     - 97.6% and 95.9%
     - 98.9% and 97.8%
