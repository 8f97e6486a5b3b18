Hand-off Views of Revision A
============================

The hand-off views of revision A were built from its routed layout in ``build/pnr`` with the new make include
for the views of each revision, and read back with the new check. At commit 293de43 the Makefile did not yet
include it, so both ran as ``make -f Makefile -f tools/views.mk views-A check-views-A THREADS=4 -j3``, while a
whole sign-off of revision A ran beside them. From commit b3fad79 on, ``make views`` builds the views of every
revision and ``make signoff`` reads each revision's views back. Each layout session took at most 1.1 GB, and
three ran at once.

What was built
--------------

The first build of ``views-A`` took 41 s: three corner sessions, each extracting its SPEF and writing its
timing view (the typical one also the abstract), six report sessions, and the copies of the GDS, netlist and
constraints. A second call redid nothing in 1.2 s. A comment added to the report script then redid the six
reports alone, in 21 s, while the timing views and the abstract stayed as they were.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (``make views``, one folder)
     - After (``make views-A``)
   * - SPEF
     - one copy of the finishing stage's extraction
     - one extraction a corner, each used for that corner's timing view
   * - Timing reports
     - none
     - six, for ``func`` and ``shift`` at SS, TT and FF
   * - Read-back check
     - none
     - 23 of 23 in the timer and in the layout tool
   * - Abstract, netlist, GDS
     - as after
     - the same files, byte for byte
   * - Clock to slot outputs in the timing views, SS, TT, FF
     - 590.8, 417.7, 317.5 ps
     - 590.8, 417.7, 317.5 ps

The three SPEF files hold the same total capacitance on all 63,336 nets, and differ only in the numbering of
coupling nodes. The layout tool reports, for every corner, that a timing view leaves out path exceptions with
``-through`` or ``-to``, and it warns on reading a view that the twelve ``scan_out`` pins have no timing group.
Both are expected, since the only ``-to`` exceptions bound the crossings between the clocks, and the scan
outputs are held low in the functional mode.

.. list-table:: Reports of the layout tool (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - TNS
     - Hold WNS
     - Slot outputs, setup and hold slack
   * - ``func``, SS
     - 38.7
     - 0
     - 16.9
     - 108.1, 72.5
   * - ``func``, TT
     - 232.0
     - 0
     - 9.9
     - 232.0, 42.8
   * - ``func``, FF
     - 298.3
     - 0
     - 5.6
     - 298.3, 34.7
   * - ``shift``, SS
     - 758.9
     - 0
     - 16.9
     - 9,166.9, 72.5
   * - ``shift``, FF
     - 845.6
     - 0
     - 5.6
     - 9,357.1, 34.7

The clock latency at the port registers agrees with the clock report of the finishing stage at SS (lane input
registers 281.4 to 294.8 ps with a mean of 288.8 ps, slot output registers 280.5 to 308.5 ps with a mean of
297.5 ps, against a ``core_clk`` mean of 291.0 ps).

Read-back
---------

``check-views-A`` passed in both tools::

   check_views: ok    abstract size 338.688 x 70.740 um, routed die 338.688 x 70.740 um
   check_views: 1777 pins in the abstract, 1777 in the routed DEF
   check_views: abstract pins by edge: S 818 W 141 N 816 inside 2
   check_views: ok    clock to slot_*: slow 590.8, typical 417.7, fast 317.5 ps
   check_views: ok    clock to ring_tx_*: slow 384.2, typical 270.9, fast 207.0 ps
   check_views: 23 passed, 0 failed

The first try compared the pins' use after the timing views had been read, and failed in the layout tool
alone, on ``core_clk`` and ``ring_clk``. That tool marks a pin of the abstract as a clock once a timing view
names it so, which the LEF does not say. The check now compares the abstract with the DEF before it reads
any timing view.

Check seen to fail
------------------

``make check-views-damaged`` runs the check on a small hand-made block in ``tests/cases/views_pin_removed``,
whose abstract lacks ``slot_valid[1]`` and is one row (0.27 um) lower than its DEF, and whose fast view carries
the slow delays. It failed in both tools, as it must, and the make target failed with it. The layout tool's
session printed::

   check_views: FAIL  abstract size 20.160 x 9.450 um, routed die 20.160 x 9.720 um
   check_views: FAIL  pins of the routed DEF missing from the abstract: 1 {slot_valid[1]}
   check_views: FAIL  pins that differ in shapes between the abstract and the routed DEF: 1
   check_views:       slot_valid[0] {{M5 4008 9210 4032 9450}} against {{M5 4008 9480 4032 9720}}
   check_views: FAIL  pins of scheat_ilx_fast that differ from the abstract: 1 {slot_valid[1] not in the abstract}
   check_views: FAIL  clock to slot_*: slow 300.0, typical 210.0, fast 300.0 ps
   check_views: 15 passed, 8 failed

Run by hand, the check stopped at the file and exited 1 on a views folder that does not exist (``cannot read
.../scheat_ilx.lef: no such file``, in the layout tool) and on a slow view cut after 40 lines (``cannot read
.../scheat_ilx_slow.lib: STA-0164``, in both tools).

Against sign-off
----------------

The layout tool times the routed layout tighter than the sign-off run at commit 390347c did:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off at 390347c
     - Layout tool, this run
   * - Setup WNS, SS
     - +50.2 ps
     - +38.7 ps
   * - Hold WNS, FF
     - +4.9 ps
     - +5.6 ps
   * - Slot outputs, setup at SS and hold at FF
     - +147.2 and +46.8 ps
     - +108.1 and +34.7 ps

On the slot path the layout tool derates the capture clock early and credits the common tree, as the
constraints ask. OpenROAD's timer, given the same DEF, SPEF and constraints in a session by hand, reported
140.1 ps on that path with no derate on either clock path, so the cause of the gap to sign-off is not settled.
The timing views carry the layout tool's delays.

Not run
-------

The ECO revisions have no routed layout yet, so ``views-eco1``, ``views-eco2`` and their checks were not run.
The timing views were not used in a top-level timing run, so the clock-to-output check inside the read-back is
the only timing made with them.
