Held Route of the Metal-Only Stage on B1
========================================

Revision B1 was built twice on 4 threads from the B0 of release 1.1 (routed DEF ``26e61991...``, unchanged),
once with the router's incremental route (``make eco3`` at commit c4d7326) and once with the held route
(``make eco3 ECO_ROUTING=held`` at 6926ab2). The incremental build gave B1's released DEF again, SHA-256
``54a617a6...``, so B1 as released keeps its route. The held build gave ``84654238...``, as did two earlier
held runs at c4d7326 and 0088087 without the stage's final comparison. Sign-off's frozen check ran on that
DEF.

Cause
-----

A metal-only revision pays for every mask layer that it changes, and the incremental route moves the wires of
nets that the stage never touched. On B1 the stage routed 146 nets again, and 729 nets came out with other
shapes than in B0. The held route writes the patched layout as DEF, routes the nets without wires in a second
session in which every other net is a special net with its shapes, and reads the new wires back. Where the
router finds no way in, the held nets near the failing places are routed as well, one round at a time.

Held Route on B1
----------------

The stage took the wires off 146 nets. The 12 old cut nets keep only their driver, so they lost their wires
and were not routed again. The first round routed the other 134 and found no access to one spare's output,
and two more rounds released 67 held nets near the places where the router failed::

   Held route: no access to pin spare_g48_and3_0/Y
   Held route route1: 6 held nets near 1 places where the route failed are routed as well: _000063_ _000132_ net535 net929 net2629 net5606
   Held route route1 round 2: 140 nets to route, all other wires held
   Held route route1: 61 held nets near 20 places where the route failed are routed as well: _000245_ _000334_ ...
   Held route route1 round 3: 201 nets to route, all other wires held
   Held route: 201 nets routed in 1 routes, 67 of them held nets near a failed place, list in .../held_routed_nets.txt
   mask-layers: 209 nets with changed shapes
   mask-layers: 12 nets lost their wires without a new route: eco2_n1028 eco2_n1031 ... eco2_n1068
   mask-layers: 4 of the stage's routed nets have the start's shapes: _016482_ _041198_ _041199_ _041256_
   mask-layers: PASS, each of the 209 changed nets was routed by the stage or lost its wires

The held route routed the 134 nets and the 67 released ones. Four of the released nets came back on the wires
that they had, so 197 routed nets changed, and with the 12 cut nets that makes 209. Sign-off's frozen check
counts the same 209. Against the stage's own figure of 146 nets routed again, the difference is the 67
released nets less the four named above, and the 12 cut nets are in both.

.. list-table:: Nets changed against B0
   :header-rows: 1

   * - Count
     - Incremental route
     - Held route
   * - Nets that the stage touched (``nets routed again``)
     - 146
     - 146
   * - Held nets released near a failed place and routed, of them with the start's shapes
     - none
     - 67, 4
   * - Nets with changed shapes, ``make mask-layers``
     - 729
     - 209
   * - ``nets_rerouted``, ``signoff run signoff/scheat_ilx_eco3.toml --only frozen``
     - 729 (``build/signoff-eco3-incremental``)
     - 209 (``build/signoff-eco3-held``)

After its last step the held stage compares its DEF with B0's and stops when a net that still has wires
changed without being routed, which only a held wire that moved can cause. The same comparison fails on the
incremental build, with B1's 146 nets as the routed list::

   mask-layers: ERROR 583 nets with wires changed that the stage did not route: _000063_ _000096_ ...

``make mask-layers-stage-damaged MASK_STAGE_NETS=build/eco3/pnr/held_routed_nets.txt`` gives it the held
build's routed nets less the first one that changed, where it must fail::

   mask-layers: ERROR 1 nets with wires changed that the stage did not route: _000063_
   mask-layers-stage-damaged: failed as expected on _000063_

Mask Layers
-----------

Both routes change the same 13 layers, M1 to M7 and V1 to V6, and leave M8, M9, V7 and V8 and every base layer
as B0 has them. A via counts on its cut layer and on both metal layers that it joins. M1 and V1 change
because every routed net reaches its cell pins on M1 through a ``VIA12``, whose landing pad is an M1
shape. Neither build draws an M1 wire.

.. list-table:: Nets changed on each layer against B0, ``make mask-layers``
   :header-rows: 1

   * - Layer
     - Incremental (B1 as released)
     - Held
   * - M1, V1
     - 253, 253
     - 201, 201
   * - M2, V2
     - 557, 527
     - 209, 209
   * - M3, V3
     - 587, 452
     - 209, 180
   * - M4, V4
     - 541, 382
     - 180, 140
   * - M5, V5
     - 420, 279
     - 140, 95
   * - M6, V6
     - 297, 149
     - 95, 53
   * - M7
     - 151
     - 53

Timing
------

.. list-table:: Flow figures of the two builds of B1
   :header-rows: 1

   * - Figure
     - Incremental
     - Held
   * - Setup WNS, flow's extraction
     - +38.1 ps
     - +33.9 ps
   * - Hold WNS, hold tables (func, FF)
     - +5.518 ps
     - +5.518 ps
   * - Setup WNS, hold tables
     - +47.484 ps
     - +44.443 ps
   * - Worst setup slack of the new compares
     - +138.8 ps
     - +146.5 ps
   * - Endpoints restored for hold
     - 0
     - 0
   * - Routing violations after the last route
     - 0
     - 0
   * - Routing step
     - 612.2 s
     - 326.6 to 494.7 s over three runs

With the held route the worst setup path of the flow ends on ``clockgate$_932/ENA`` from lane 1's
``st_count[5]``, the enable that the spare inputs on the count nets already slowed in the incremental build.
The count nets take longer ways around the held wires.

Not Checked
-----------

* Sign-off ran the frozen check alone on both builds. The other checks, the equivalence of the held build's
  routed netlist (its netlist equals the incremental build's, whose proof passed) and the GDS were not judged.
* The held route was not tried with a lower top routing layer, which could leave M6, M7, V5 and V6 unchanged.
