Top level clock tree
====================

``flow/boarfish_rc/cts.tcl`` builds the top's clock from the placed top and the
views of the routed tile (``7_eco.odb``), then repairs setup and hold at SS
and FF on placement estimates.
Figures are at SS with 5% OCV unless a corner is named.
Arrivals count from the clock source and insertions from the end of the
trunk, where the ``clk`` port's net meets its first buffer.

Structure
---------

The ``clk`` trunk runs unbuffered from the pin up the gap between south tiles
3 and 4 to the channel.
There a BUFx16f root drives a binary tree along the channel: a BUFx16f over
each half of the row, one over each pair of columns, and a BUFx12f tap at each
column that drives the north and south tile pins.
Each tap also drives a BUFx16f for the channel flops nearest to that column
(bus stages, reset tree, column registers), which sit on BUFx8 group buffers
of up to 16 flops.
The two strips have a root buffer each at the centre of their flops, and the
tree builder grows the trees below them, gated branches included.
Every group is then balanced to the tile pins plus the tile's mean insertion
of 195.0 ps (its mean latency of 227.6 ps less the 32.6 ps that the tile SDC's
pin driver adds) by BUFx2 delay buffers between its source net and its root.

First run
---------

The first run gave the builder every top flop and clock gate from a root in
the channel.
The channel flops, about 760 of them in a line 600 um long, came out with
150 ps of spread and leaves up to 125 um from their clusters::

    top_flop_skew_ps_SS        188.4
    clock_pin_slew_ps          106.7    column_addr[24]_reg/CLK

Hold repair then needed 5,342 buffers.
We moved the channel flops onto the channel tree, one column each, and gave
each strip its own root, which brought the channel groups within 15 ps and
the worst clock-pin slew to 34 ps.

East strip
----------

With the strips on their own roots, the final combiners' tree alone took
about 300 ps from its root, against the 195 ps that a strip may take after
the tile pins.
Hung at the column 7 tap the east strip was 118 ps late, and 112 ps late at
the best point of the channel tree.
It now hangs on the trunk, and the whole channel tree is delayed to meet it,
up to the top tree's 300 ps share at the tile pins.
That share stops the delay 33 ps short, so the east strip runs 33 ps late.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Strip roots
     - East on the trunk
   * - Insertion to the tile pins (ps)
     - 223.4
     - 224.4
     - 290.6
   * - Insertion to any flop, tiles included (ps)
     - 497.4
     - 568.3
     - 550.0
   * - Top flops early / late / mean (ps)
     - 378.1 / 566.4 / 471.4
     - 424.1 / 632.6 / 524.8
     - 488.5 / 621.9 / 555.6
   * - Top flop skew, SS / FF (ps)
     - 188.4 / 143.7
     - 208.5 / 140.3
     - 133.3 / 116.5
   * - West / east strip against the tiles (ps)
     - n/a
     - -28.8 / -111.7
     - -29.4 / -32.9
   * - Worst clock-pin slew (ps)
     - 106.7
     - 33.6
     - 33.6
   * - Hold buffers
     - 5,342
     - 5,650
     - 6,394
   * - Setup WNS SS / FF (ps)
     - +4.6 / +256.0
     - +0.6 / +231.7
     - -2.8 / +236.7
   * - Hold WNS SS / FF (ps)
     - +14.6 / +2.2
     - +14.7 / +4.3
     - +5.9 / +4.3
   * - Cells, taps included
     - 43,997
     - 44,568
     - 45,315
   * - Cell area (um2)
     - 4,948
     - 5,006.7
     - 5,061.1

The hold buffers did not fall with the balance.
Most sit on paths from tile 7 into the final combiners, where the tile's
earliest flop launches 80 ps before its mean at FF, and on scan shift paths
between flops of different groups.
The hold repair also stops short of its 6 ps margin at FF (+4.3 ps).

Hold repair with delay cells
----------------------------

The first detailed route of the top from the database above stalled at 200
to 560 markers, mostly M3 shorts, for ten passes (Top level routing).
Counting the hold buffers by place and by the pin each chain ends on showed
where they went::

    hold buffers by x (um)   0-50: 4,008   550-600: 189   600-650: 2,164
    chains ending on         input port buffers: 666   pipe*_regs D: 560

The pixel inputs have a minimum input delay of 0 ps against the mean clock
arrival, and the input port registers sit at the mean, so every one of the
626 input bits needs the flop's hold time, the 8 ps uncertainty and the 6 ps
margin from its own path.
With BUFx2 alone that took chains of four to seven buffers in front of each
input buffer, packed into the west 10 um of the strip at 78 to 83% of the
rows' area.

The kit's settings bar every ``*xp*`` cell, the HBnxp67 delay cells with
them.
``repair_hold`` in ``flow/boarfish_rc/backend.tcl`` frees those four cells for
hold repair alone, at every stage of the top, so that no other repair picks a
delay cell as a driver.
The tree itself was unchanged, so its figures are the same as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - BUFx2 only
     - Delay cells freed
   * - Hold cells
     - 6,394 BUFx2
     - 2,552 HB4xp67
   * - Setup WNS SS / FF (ps)
     - -2.8 / +236.7
     - +0.6 / +245.8
   * - Hold WNS SS / FF (ps)
     - +5.9 / +4.3
     - +6.1 / +5.3
   * - Cells, taps included
     - 45,315
     - 41,474
   * - Cell area (um2)
     - 5,061.1
     - 4,855.5
   * - Densest 10 x 10 um bin of the west strip
     - 83.1%
     - 74.7%

Feed repeater and strip level
-----------------------------

The routed top's east feed, about 290 um of wire from the trunk to the east
root, reached 329 ps of slew at SS at the root's input once extracted, over
the kit's 320 ps (runs, Top level ECO).
A repeater that the ECO stage put on it sped the east strip up by about
39 ps, and the port register skew and input hold then failed, because the
east strip holds half of the top's flops and the port budgets count from
their mean arrival.
The tree stage now puts the repeater halfway along the feed of a strip that
hangs on the trunk, before the channel delay, and then takes the later of
the two strips as the level for both: the east strip, now level with the
tiles, gets delay buffers until it is level with the west strip, which is
31 ps late whatever point of the channel tree it hangs on.

The figures are the stage's own reports (``cts_before_repair.txt`` and
``cts_summary.txt``, placement estimates) and the clock arrival of the input
port registers (``pipe*``) and output registers (``out*``) against the mean
of the top's own flops, each register at the middle of its early and late
arrival, read on the stage's database in a session of our own.
The first column is the tree of ``top_cts_views``, the second the
same placement with the tile chains' scan pins under the gaps and both
changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Repeater and strip level
   * - Strip balance west / east (ps, + early)
     - -30.8 / -27.5
     - level -30.8; 0.0 / -5.0 from it
   * - Delay buffers
     - 59
     - 61
   * - Top flops early / late / mean at SS (ps)
     - 491.8 / 629.0 / 557.2
     - 483.6 / 628.5 / 551.6
   * - Top flops early / late / mean at FF (ps)
     - 290.9 / 409.1 / 345.5
     - 286.3 / 389.4 / 333.5
   * - Insertion at SS, ``clk`` pin to the latest flop (ps)
     - 557.1
     - 566.1
   * - Input port registers from the mean, SS / FF (ps)
     - -5.0 to +15.3 / -11.8 to +0.8
     - -9.3 to +11.1 / -5.1 to +7.4
   * - Output registers from the mean, SS / FF (ps)
     - +11.9 to +21.0 / +17.0 to +36.3
     - +16.3 to +25.3 / +10.0 to +29.3
   * - Setup WNS SS / hold WNS FF after repair (ps)
     - +2.3 / +5.6
     - +2.3 / +5.6

From this tree to the extracted ``6_final`` of the third route, the input
port registers moved about 23 ps later against the mean at SS (+38.3 ps at
most), part of it because the estimate read the unsplit east feed slow.

Open points
-----------

Both strips are about 31 ps late against the tile flops.
A shallower tree under the final combiners' clock gates and a west strip fed
from an earlier point would let both meet the tiles without passing the
300 ps share.
