Top level routing
=================

``flow/boarfish_rc/route.tcl`` routes the top from the clock-tree database
(``make top-route``): global route on M2 to M7 with a 0.25 layer adjustment,
electrical and hold repair on global-route parasitics, detailed route on
eight threads, and fill of every row with ``FILLER`` and ``FILLERxp5`` of each
flavour, taps kept.
Over the tiles only M7 is free, between the M7 straps.
M8 and M9 carry power only.

Global route
------------

Global route found room everywhere, with M2 the busiest layer at a quarter of
its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              642587        160516           24.98%             0 /  0 /  0
    M3              681175        151241           22.20%             0 /  0 /  0
    M7              310245         11546            3.72%             0 /  0 /  0
    Total          3135065        523148           16.69%             0 /  0 /  0

On global-route parasitics setup at SS read -65 ps (TNS -6.0 ns), all of it
inside the final combiners, against -2.8 ps after the tree.
The first run repaired setup here as the tile flow does, but
``repair_timing`` made no move in 16 minutes on its first endpoint, because
every trial reroutes the changed nets globally.
We stopped it and left setup to the ECO stage on extracted parasitics.
Hold repair at this stage added 987 buffers.
After the incremental reroute and legalization hold read -46.7 ps at SS and
-27.0 ps at FF, which is also left to the ECO stage.

The second run stopped before detailed route::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``detailed_route`` now takes its layers from ``set_routing_layers``.

Detailed route
--------------

The third run is the one below.
Its first passes left far more markers than the tile's 8,292, nearly all of
them M3 shorts and end-of-line keep-outs::

    [INFO DRT-0199]   Number of violations = 8760.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    353     10   3517      4    101      2     31      1     13      0      2
    eolKeepOut           0   1221      0    494      0    652      0    131      0     32      0      0

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 21,757
     - 12.6
   * - 1
     - 8,760
     - 18.4
   * - 2 to 7
     - 8,873, 2,285, 1,200, 795, 560, 483
     - 45.2
   * - 8 to 13
     - 390, 378, 353, 328, 282, 260
     - 29.3
   * - 14 to 16
     - 252, 212, 187
     - 9.7
   * - 17 to 19
     - 559, 487, 370
     - 30.3

After iteration 12, 215 of the 282 markers were M3 shorts.
The markers' places are written only when the router ends, so we have not
yet seen where the M3 shorts lie.
At the last count the run had not reached zero, and the stage writes
``6_route.odb`` only when it does.

What is open
------------

Detailed route had not finished when this record was written, so there is
no routed database, no fill, no extraction and no sign-off run of the top
yet.
Setup (-66.2 ps at SS) and hold (-46.7 ps at SS, -27.0 ps at FF) on
global-route parasitics are still to be repaired.
