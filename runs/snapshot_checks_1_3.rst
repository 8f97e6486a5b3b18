Checks of the Snapshot Fix for Release 1.3
==========================================

The checks of the snapshot fix (ECO 4) for release 1.2 left several of its mechanisms unseen. The reset sweep
read neither CORE_STATE nor the core's loads, no damaged proof took back one mechanism at a time, the proof
never ran without the clock rule, and no check looked for a cell between the two flops of a synchronizer in a
routed netlist (Scheat-ILX Design Review, rows K1, K3, K5, K11 and K12). The checks below close those gaps. They ran
at commits ``90807c6`` to ``8abfb66`` on the sources of A1 and B2, on C0's sources (``rtl_c0`` with B2's bench
copy in place of C0's, which must be the same), and on A1's and B2's routed netlists and views. C0 has no
layout yet.

New Checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make snapshot-reset``
     - Runs every case of the sweep twice, first with LANE2_ERRORS read in every frame slot as before and then
       with CORE_STATE. The status of every RO (core) read and CORE_STATE bit 0 are judged by the ring edge
       before the sampling edge, which must have sampled ``core_rst_n`` or a two-flop model of
       ``core_rst_sync_n`` low exactly when they read 1. A load watch in every run fails a load or a change of
       ``snap_data`` in the core's reset, in the hold window after the acknowledge, or between the ring's first
       sample of an acknowledge and its copy, and a copy of a register not loaded since its request rose.
   * - ``make snapshot-proof-mechanisms``
     - Proves the rules on four copies of a revision, each with one mechanism of the fix taken back. The proof
       must fail on each with a counterexample.
   * - ``make snapshot-proof-no-clock-rule``
     - Proves the rules with the core clock free to start at any time after power-on. The target passes only
       when the proof fails.
   * - ``make sync-pairs``
     - Finds the two flops of every ``sync_2ff`` and ``reset_sync`` of the RTL in a routed netlist by their
       synthesized names. The second flop's D must be the first flop's output, or come through the one
       inverting cell that the scan flops' ``QN`` needs, whose other input can only be the domain's reset.
   * - View read-back
     - Also compares each view's minimum period on its clock pins with the layout's, within 0.5 ps.
   * - ``make fix-databases``
     - Compares A1's and B2's routed DEFs with the full SHA-256 in ``signoff/release_1_2.sha256``.

Reset Sweep
-----------

.. list-table::
   :header-rows: 1

   * - Sources
     - Release 1.2 (LANE2_ERRORS only)
     - Now
   * - A1
     - PASS, 0 of 1043 runs failed, 896 s
     - PASS, 0 of 2086 runs failed, 1399 s
   * - B2
     - PASS, 0 of 1043 runs failed, 594 s
     - PASS, 0 of 2086 runs failed, 1441 s
   * - C0's sources
     - not run
     - PASS, 0 of 2086 runs failed, 1094 s
   * - Revision A
     - FAIL, 100 of 1043 runs, 99 with status 0 and data 0 before the ring saw the reset
     - FAIL, 2086 of 2086 runs, 101 with status 0 and data 0 before the ring saw the reset

Every run on revision A now fails because its core reset clears the register, and the watch sees that at the
power-on reset::

   ERROR at 3.3 ns (core cycle 4): snapshot watch: snap_data changed in the core's reset

The 101 runs with status 0 and data 0 are the 99 of release 1.2 and both runs of the power-on case whose own
read across the core reset answers ``a0005200000000``. This is the erratum of the revisions without the fix,
not a fault of the check.

Each damaged sweep copies A1 with one line changed and passes only when the sweep fails. The last two also ask
that the part named below reports the fault.

.. list-table::
   :header-rows: 1

   * - Damaged copy of A1
     - Runs failed
     - Reported by
   * - ``request_seen`` cleared in reset (``snapshot-reset-damaged``, resets of 3 and 4 cycles)
     - 224 of 544 (12 of 272 in release 1.2), 12 with status 0 and data 0
     - the load watch, in all 224
   * - the register's gate open in reset (``snapshot-reset-gate-open``)
     - 154 of 154
     - the load watch, in all 154
   * - CORE_STATE bit 0 from ``core_rst_n`` alone (``snapshot-reset-state-pin-only``)
     - 40 of 154
     - the state judgment, in 20 CORE_STATE runs and 20 LANE2_ERRORS runs

The pin-only copy misses the short resets that only ``core_rst_sync_n`` shows, for example::

   snapshot state: CORE_STATE bit 0 sampled at 4039.217 ns read 0, the ring edge at 4031.217 ns sampled the core in reset
   snapshot state: read of 052 sampled at 4039.217 ns answered status 0, the ring edge before sampled the core in reset

Proofs
------

``make snapshot-proof`` on C0's sources passed in 676 s, and its three covers were reached in 28 s (copy at
step 128). ``make flag-proof-c0`` passed at 48 entries, and ``make mutant-proofs MUTANT_REVISION=c0`` proved
mutant 107 unseen on C0's deskew buffer by k-induction in 27 s.

The proof failed, as it must, on every damaged copy of A1 and of C0's sources, so ``make
snapshot-proof-mechanisms`` passed on both.

.. list-table::
   :header-rows: 1

   * - Taken back
     - A1
     - C0's sources
   * - ``request_seen`` reset by the core
     - ``hold_no_load``, step 38, 59 s
     - ``hold_no_load``, step 39, 25 s
   * - ``snap_ack`` reset by the core
     - ``copy_loaded``, ``copy_acknowledged``, ``copy_kept``, step 169, 138 s
     - the same three, step 188, 160 s
   * - ``u_sync_snap_req`` reset by the core
     - ``hold_no_load``, step 123, 56 s
     - ``hold_kept``, ``hold_no_load``, step 97, 75 s
   * - the register's gate open in reset
     - ``hold_kept``, ``copy_kept``, step 132, 69 s
     - the same two, step 132, 41 s

Row K3 expected the synchronizer reset by the core to keep the hold rule and to show only on the ring's side.
It fails on the hold rule itself, because the proof's hold window closes only once the ring's own request has
been low, and a low that the reset puts on the synchronizer does not count. No damaged copy fails on
``copy_kept`` alone yet.

Without the Clock Rule
----------------------

``make snapshot-proof-no-clock-rule`` lets the core clock start at any time after power-on and keeps 8 or 9
core edges a ring cycle once it runs. The proof fails in 18 s on A1 at step 56 and in 47 s on C0's sources at
step 58::

   failed assertion snapshot_props.u_rules.copy_acknowledged at snapshot_rules.v:224.13-224.53 step 56
   failed assertion snapshot_props.u_rules.copy_kept at snapshot_rules.v:225.13-225.50 step 56
   failed assertion snapshot_props.u_rules.copy_loaded at snapshot_rules.v:223.13-223.41 step 56

A1's trace is the case of row K1. ``ring_rst_n`` rises before ``core_clk`` has run, and the ring raises its
request. ``request_seen`` and the request's synchronizer powered up at 1, so at the core clock's first edge,
with the core still in its power-on reset, ``snap_ack`` rises with no load. The ring samples it and copies at
step 56, while CORE_STATE bit 0 reads 0, a ``snap_data`` that was never loaded. The integration rule that
``ring_rst_n`` stays low until ``core_clk`` has given four rising edges after the third rising edge of
``ring_clk`` is therefore needed. This run is evidence for the rule and proves nothing about the design. C0's
trace was not read.

Synchronizers, Views and Release Hashes
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - A1
     - B2
   * - ``make sync-pairs``
     - PASS, 11 pairs of 11 synchronizers
     - PASS, 11 pairs of 11 synchronizers
   * - ``make sync-pairs-damaged`` (a buffer before the D pin of ``u_sync_snap_req``'s second flop)
     - FAIL as expected, naming the buffer
     - FAIL as expected, naming the buffer
   * - View read-back, both timing tools
     - 32 of 32 items passed
     - 32 of 32 items passed
   * - ``make fix-databases``
     - PASS
     - PASS

The second flop of ``u_sync_snap_req`` takes the first flop's ``QN`` through one ``INVx1``, the cut's
``a1_c3`` in A1 and the spare ``spare_g18_inv_0`` in B2. The first line below comes from the same script run
again on B2's netlist for this record, and the second from the damaged case::

   sync-pairs: ok   u_sync_snap_req: D through spare_g18_inv_0 (INVx1_ASAP7_75t_L) on the first flop's QN
   sync-pairs: FAIL u_sync_snap_req: D driven by sync_hold_buffer (BUFx2_ASAP7_75t_R), whose inputs do not take the first flop's QN (_009025_)

Every view's minimum period is within 0.02 ps of the layout's (slow ``core_clk`` 894.58 ps in A1 and 896.82 ps
in B2). ``make check-views-period`` changes only the slow view's minimum periods in a copy of A1's views and
fails in both tools on that item alone (31 passed, 1 failed). ``make fix-databases-damaged`` moves one
component in a copy of A1's DEF and fails. ``make -n signoff`` now writes no file. Before commits ``93049f2``
and ``efc7efa`` the recipe lines that call make ran under ``-n`` and wrote the failure counts and the list of
unbuilt revisions, and make created the build folder.

Not Checked
-----------

* The load watch and the CORE_STATE expectations read the RTL's internal names, so they run on the RTL
  alone and not on a netlist.
* The simulation has no metastability. A ring edge within 2 ps of a change of ``core_rst_n`` or of the model's
  ``core_rst_sync_n`` accepts either value, and a mixed copy cannot be seen, so only the proof excludes one.
* CORE_STATE bit 1 (the reload flag) is judged only in broad windows. It must read 1 from the core edge that
  takes a reset until one ring cycle after the core runs again and 0 before the first reset, and it must not
  rise again without a reset.
* No check compares the first copies after a core reset with the ring edges of Scheat-ILX Specification,
  section Core Reset.
* The proof without the clock rule lets the core clock start late but never stop. A stopped or slow core clock
  during a later ring reset (row K10) is not proved.
* No damaged copy fails on ``copy_kept`` alone.
* ``make sync-pairs`` bounds no distance between the two flops, and it has not run on C0, which has no routed
  netlist yet.
* The case list of the sweep gives the power-on cases with the core released at cycle 56 and the ring at ring
  cycle 5 twice, at 3.217 and 3.688 ns. The 1043 cases are therefore 1041 distinct, and each duplicate writes
  its log over the other.
* The release rule runs these checks on C0 alone. A1 and B2 keep release 1.2's verdict, and their results here
  come from runs made by hand.
