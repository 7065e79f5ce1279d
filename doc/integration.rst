Boarfish-RC integration notes
=============================

``boarfish_rc`` is a hard block of about 665 x 155 um that the chip places once
in each raster cluster, between the texture unit and the ROP.
It holds sixteen copies of the stage tile ``rc_tile`` and the top-level logic,
runs its pixel path on ``clk`` and its AXI4-Lite slave on ``aclk``, and has one
supply pair.
The ports are listed in Boarfish-RC interfaces, and the behaviour, floorplan,
clocking and power grid in the Boarfish-RC specification.
Figures named after a run (for example the top placement) come from the
runs listed in the specification, section Main sizes and margins.
The block is not signed off yet (Open items).


Views
-----

Every view that an integrator takes is written by ``make handoff`` (Hand-off
views below).
The flow's own stage outputs stay under ``build/<level>/``, and the top's
flow reads the tile through ``build/rc_tile/views``, which ``make tile-views``
writes from the tile's ECO stage (``TILE_VIEW_SOURCE``).
The Liberty models are written one corner per session, because a session with
several corners gives every model the slow corner's clock to output and hides
hold misses at the top.
Each session reads the tile's extraction back as SPEF before it writes the
model, because the timer sees no wires otherwise (runs, Tile timing views).


Hand-off views
--------------

``make handoff`` writes everything a chip integrator takes for both levels,
``build/handoff/rc_tile/`` for the tile and ``build/handoff/boarfish_rc/`` for
the top (``make handoff-tile`` and ``make handoff-top`` write one level each).
Every view comes from the database that the level's sign-off judges, the
stage named in its sign-off configuration, which is the ECO stage at both
levels.
Each folder holds a ``MANIFEST.txt`` that lists every file with its sha256
and that database.
A view is written again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - File
     - Corner and mode
     - How it is made
   * - ``rc_tile.gds``, ``boarfish_rc.gds``
     -
     - the stage's own GDS, copied. The top's contains the tile's layout.
   * - ``rc_tile.lef``, ``boarfish_rc.lef``
     -
     - abstract of the database with every used layer blocked over the block
       (``write_abstract_lef -bloat_occupied_layers``)
   * - ``rc_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``,
       and the same for ``boarfish_rc``
     - SS, TT and FF, ``func``
     - timing model of the block, one corner a session, with no driving cell
       on the clock ports (``clk``, and ``aclk`` at the top)
   * - ``rc_tile.v``, ``boarfish_rc.v``
     -
     - netlist of the database without tap and fill cells
   * - ``rc_tile.spef``, ``boarfish_rc.spef``
     - the kit's single RC corner
     - extracted from the routed database with the kit's rules
   * - ``rc_tile.func.sdc``, ``.shift.sdc``, and the same for
       ``boarfish_rc``
     - ``func`` and ``shift``
     - the project's SDC of that mode, read on the database with the clock
       tree propagated and the SPEF read back, then written out again

The tile's LEF and Liberty are copied from its views target, and make refuses
the copy if they were written from another database.
The top's models are written with the kit's Liberty and the tile's model of
the same corner, on the hand-off SPEF.

The SDC files in ``constraints/`` need the sign-off tool's ``sdc.tcl`` to find
the register nearest the mean clock arrival.
The hand-off SDC has that register written in, as the ``-reference_pin`` of
every port delay (``rs_out_regs[42]_reg/CLK`` in the tile's ``func`` SDC).
The register is picked at SS, and a port delay counts from its clock arrival
at every corner.
Note that a tool which ignores ``-reference_pin`` would count the delays from
the clock edge at the block's pin instead.
Before a manifest is written, each hand-off SDC is read back in a fresh
``sta`` session on the hand-off netlist, Liberty and SPEF at SS, next to the
project's SDC in a mode of its own.
The worst setup and hold slack of the two must agree within 0.5 ps, or make
stops.
Both figures are kept in ``build/handoff/reports/``, and the session logs in
``build/handoff/logs/``.

We can try the top's scripts on an earlier stage by naming it and a folder of
our own, for example::

    make handoff-top HANDOFF_TOP_STAGE=5_cts HANDOFF_DIR=build/handoff_trial

Such a stage has no wires, so its SPEF is the placement estimate, and it has no
GDS, so make stops before the manifest.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V.
Its pins are the M9 straps of the top's grid, 1.6 um wide, one ``VDD`` and one
``VSS`` strap every 10 um along the block, each running its full height.
The chip grid must land on these straps, and must feed all of them, since the
block's own drop budget assumes that every M9 strap is fed along its length.

The block's static drop is held to 3% of the supply on each rail, counted from
the M9 pins: 1% inside each tile and 2% in the top.
The chip's own drop up to the M9 pins comes on top of that.
At TT, with every tile drawing 36 mW and the top's own logic at 10% input
activity, the block draws about 0.6 W (top drop analysis).

The tiles are joined to the top's M7 straps through their M6 supply pins, and
no connection is needed from the chip to the tiles.


Clocks
------

================ ================================ ===================================
Clock            Insertion, pin to any flop (SS)  Relation
================ ================================ ===================================
``clk``          at most 595 ps, tiles included   aligned with texture unit and ROP
``aclk``         no limit                         asynchronous to ``clk``
================ ================================ ===================================

The periods of both modes are given in the specification, section Clocks,
resets and modes.
Every port delay of the block is taken from the mean arrival of its clock at
the block's own registers, not from the pin.
The chip's clock tree must therefore deliver ``clk`` to the block pin early
by the block's insertion, so that the block's registers and those of the
texture unit and the ROP see the same edge.
The split of the insertion between the top's tree and the tiles is given in
the specification, section Clocking.
Only the tile's tree has been built so far, so the block's actual insertion is
not known yet.

``aclk`` needs no alignment with ``clk``.
Every crossing between the two is synchronized inside the block and bounded
by a maximum delay that ignores clock latency.


Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave.
Both are active low and asynchronous, and both clocks must run while either
reset is low.
Their minimum lengths, counted in periods of both clocks, are given in the
specification, sections Core reset and AXI reset.

A core reset alone clears the pixel pipes, the configuration of every tile
and final combiner, and STATUS.
After it every stage is disabled, so the driver must write the whole
configuration again.
The slave holds its ready signals low while the core is in reset, and an access
that was cut off by the reset completes with SLVERR.
An AXI reset alone drops every AXI handshake and leaves the pixel pipes and the
configuration alone.
``outN_tag`` and ``outN_rgba`` are unknown after a reset until the first pixel
leaves, so the ROP must take them only with ``outN_valid``.

Pixels sampled in the first edges after ``rst_n`` rises are dropped.
The first edge at which the texture unit may present a pixel is given in the
specification, section Core reset.


AXI4-Lite port
--------------

The slave has a 12-bit byte address and 32-bit data, and every access writes
or reads a whole word (``wstrb`` and the prot signals are ignored).
It takes one access at a time.
The address map and the register fields are in the specification, sections
Address map, Tile configuration and Final combiner.
The ID register at 0xC04 lets a driver check the block's build parameters.

A write to a tile or a final combiner waits until both pipes are empty, so the
texture unit must pause the pixel stream for a configuration write to finish.
A pixel that arrives too soon after such a write sees a mix of the old and new
configuration and sets the sticky overlap bit in STATUS.
The exact window is given in the specification, section Configuration writes
and reads.
Reads, and writes to STATUS, do not wait.


Port timing
-----------

The block was timed with every input driven by a BUFx2_ASAP7_75t_R and every
output loaded with 4 fF.
Every minimum delay is 0, and every maximum delay below is taken from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Ports
     - Outside the block
     - Inside the block
   * - ``in0_*``, ``in1_*``
     - 380 ps of the ``clk`` cycle
     - the rest, to the input port registers at the pins
   * - ``out0_*``, ``out1_*``
     - 380 ps of the ``clk`` cycle
     - the rest, from the last final combiner registers at the pins
   * - ``s_axi_*``
     - 940 ps of the ``aclk`` cycle, each way
     - the rest
   * - ``rst_n``, ``aresetn``
     - asynchronous
     - at most 943 ps from the pin to the first synchronizer stage
   * - ``scan_in``, ``scan_out``
     - held still in functional mode
     - at most 943 ps from the pin or to the pin
   * - every port, scan shift
     - driven and strobed 1000 ps after the rising edge of its clock
     - the rest of the 5 ns cycle

The reasons behind these figures are given in the specification, section
Timing budget.


Scan
----

The block has 70 scan chains with their own ``scan_in`` and ``scan_out`` pins.

================ ============ =============================================
Chains           Clock        Flops
================ ============ =============================================
0 to 63          ``clk``      chain ``4 t + j`` is chain ``j`` of tile ``t``
64 to 68         ``clk``      the top's own flops
69               ``aclk``     the slave's flops
================ ============ =============================================

No chain mixes clocks.
The pins of chains 0 to 63 sit on the south edge below the gaps between the
tiles, a north tile's below the gap to its west and a south tile's below the
gap to its east; chains 64 to 69 have theirs east of the west strip.
In the current layouts the longest chain holds 655 flops (top
placement), so one load takes 655 shift cycles, about 3.3 us at 5 ns.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 5 ns.
``test_mode`` holds every clock gate open, so every flop on a chain shifts.
Drive each ``scan_in`` and strobe each ``scan_out`` 1000 ps after the rising
edge of that chain's clock (chain 69 on ``aclk``, every other chain on
``clk``).
Only shift is constrained.
For a capture cycle ``scan_en`` goes low while ``test_mode`` stays high, and
the capture paths are the functional ones, timed at 943 ps.
After a test the block must be reset through both ``rst_n`` and ``aresetn``
before functional use.

The scan flops are SDFH cells, which have only a QN output, so each one
passes the inverse of its value to the next.
Whether a chain inverts from ``scan_in`` to ``scan_out`` depends on its length
and on any inverters that repair put in it, and the chains are stitched by
location, so the order and polarity of every chain must be read from the final
netlist.
No scan DEF or test protocol file is written yet.


Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Top timing
     - After its ECO the top meets setup at SS by 7.4 ps and hold at FF by
       7.7 ps in sign-off, and its port registers sit within 35.4 ps of the
       mean clock arrival that the port budgets count from (limit 47.2 ps).
       Flat timing across the hierarchy, with the tiles timed from their own
       netlist and parasitics, passes in both modes at SS and FF (setup
       +7.4 ps, hold +7.5 ps at FF).
   * - Sign-off
     - Both levels give SIGNOFF PASS in one ``make signoff`` from a clean
       checkout.
   * - Constraints
     - The SDC files in ``constraints/`` source the installed sign-off tool's
       ``/opt/signoff/sdc.tcl``; the hand-off SDC files do not.
   * - Test views
     - No scan DEF or test protocol file is written.
