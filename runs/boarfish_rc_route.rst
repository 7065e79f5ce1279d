Top level routing
=================

``flow/boarfish_rc/route.tcl`` routes the top from the clock-tree database
(``make top-route``): global route on M2 to M7 with a 0.25 layer adjustment,
electrical and hold repair on global-route parasitics, detailed route on
eight threads for at most 24 passes, and fill of every row with ``FILLER``
and ``FILLERxp5`` of each flavour, taps kept.
Over the tiles only M7 is free, between the M7 straps.
M8 and M9 carry power only.
The stage writes its database even when markers are left, so that the ECO
stage can take them up and sign-off can list what stays.

First run
---------

Global route found room everywhere, with M2 the busiest layer at a quarter of
its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              642587        160516           24.98%             0 /  0 /  0
    M3              681175        151241           22.20%             0 /  0 /  0
    M7              310245         11546            3.72%             0 /  0 /  0
    Total          3135065        523148           16.69%             0 /  0 /  0

On global-route parasitics setup at SS read -65 ps (TNS -6.0 ns), all of it
inside the final combiners, against -2.8 ps after the tree.
``repair_timing`` made no move in 16 minutes on its first endpoint, because
every trial reroutes the changed nets globally, so setup is left to the ECO
stage on extracted parasitics.
Hold repair at this stage added 987 buffers.

Detailed route left far more markers than the tile, nearly all of them M3
shorts and end-of-line keep-outs::

    [INFO DRT-0199]   Number of violations = 8760.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    353     10   3517      4    101      2     31      1     13      0      2
    eolKeepOut           0   1221      0    494      0    652      0    131      0     32      0      0

It passed 21,757, 8,760 and 8,873 markers in its first passes and then
hovered between 187 and 560 from pass 8 to pass 19, at 10 to 18 minutes a
pass, and was stopped there.

Second run
----------

Two changes came between the runs.
Hold repair uses the kit's delay cells (Top level clock tree), which took the
west strip's densest rows from 83% to 75% and the top from 45,315 cells to
40,692.
The tile's timing models now carry its wires (Tile timing views), so the top
was built again from synthesis.

The second run passed 17,033, 5,637, 5,830 and 950 markers in its first four
passes, then fell slowly to 85, jumped to 350 and ended its 24 passes at 49,
after 74 minutes of detailed route.
The marker list of pass 2, which the stage now writes every second pass,
showed where they were:

============================== =======
Place                          Markers
============================== =======
east strip, M3 shorts          2,396
east strip, other              2,059
west strip                     317
middle channel                 318
============================== =======

In the east strip they sat against the tiles of column 7 (x of 615 to
635 um) at mid-height of each row, where the 353 register-set wires of each
tile come out of its east edge into the final combiners' source selection.
Their x positions within the 5.4 um pitch of the M7 straps fell into two
bands of about 0.5 um, one under each strap, and half of the shorts had VDD
or VSS on one side::

    M3 shorts by x within the strap pitch (um, 0.2 um bins)
    0.8 ###############################
    1.0 ############################################################
    1.2 #####################################
    1.8 ###########
    2.0 ###############################################
    2.2 ########################################

The M2 rails join the M7 straps through stacks of V2 to V6 at every row,
and pdngen sized each via array to the strap's full 0.544 um.
Each stack's M3 pad was 0.486 um wide and blocked 13 of the 15 M3 tracks
under the strap, on every row of 0.27 um, so that a fifth of the vertical
M3 tracks in the strips were closed to signals.
The tile's own straps on M5 are 0.12 um wide, which is why it routed at a
higher density.

Third run
---------

``flow/boarfish_rc/pdn.tcl`` now limits the M2 to M7 stacks to two cuts
(``add_pdn_connect -max_columns 2``), which leaves a 0.096 um M3 pad under
each strap.
Nothing else changed, so placement and the clock tree came out as before.

.. list-table::
   :header-rows: 1

   * - Pass
     - Second run
     - Third run
   * - 0
     - 17,033
     - 11,989
   * - 1
     - 5,637
     - 2,472
   * - 2
     - 5,830
     - 2,146
   * - 3
     - 950
     - 128
   * - 4
     - 403
     - 15
   * - 5
     - 250
     - 2
   * - 6
     - 158
     - 2
   * - 7
     - 133
     - 0
   * - last
     - 49 after pass 23
     - 0 after pass 7

The third run's detailed route took 30 minutes on eight threads, against 74
for the second, and left no marker.
On global-route parasitics it read setup -52.7 ps (TNS -4.4 ns) and hold
-9.6 ps at FF after its hold repair (155 buffers).
Extracted, the final stage reads:

======================== ========== ==========
Figure                   SS         FF
======================== ========== ==========
Setup WNS                -19.0 ps   +253.8 ps
Setup TNS                -336.1 ps  0
Hold WNS                 +8.8 ps    +1.7 ps
======================== ========== ==========

The setup misses are all inside the final combiners, from ``ef2`` into the
product registers ``ab3`` and ``ac3``, and are left to the ECO stage with the
hold margin at FF.
A sign-off run of this database (without bench, coverage and mutants) passed
DRC in 800 s, static IR drop, power, equivalence, the RTL comparison, gate
simulation, structure, LVS and routing, and failed slack and slew, which the
ECO stage takes up (Top level ECO).
The static drop passed its 2% share with the two-cut stacks.
