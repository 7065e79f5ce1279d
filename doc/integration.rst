Boarfish-RC integration notes
=============================

``boarfish_rc`` is a hard block of 664.848 x 154.980 um that the chip places
once in each raster cluster, between the texture unit and the ROP.
It holds sixteen copies of the stage tile ``rc_tile`` and the top-level logic,
runs its pixel path on ``clk`` and its AXI4-Lite slave on ``aclk``, and has one
supply pair.
A pixel entering on ``in0_*`` or ``in1_*`` leaves on ``out0_*`` or
``out1_*`` exactly 37 ``clk`` cycles later, two pixels a cycle.

The ports are listed in Boarfish-RC interfaces, and the behaviour, floorplan,
clocking and power grid in the Boarfish-RC specification.
Every figure here comes from the release run of release 1.0, one ``make
signoff`` from a clean checkout that built both levels and signed them off
(runs, Release run), unless another run is named.
Both levels give SIGNOFF PASS with the release bars in that run.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 is not released, and a chip should not take its views until it
is: its layouts give SIGNOFF PASS at both levels with the release bars, and
its release run is still to be made.
It mends the AXI slave's handling of an AXI reset (section Resets): in
release 1.0 an access that ``aresetn`` cut off before its handshake can
still be applied, with the address and data that the master's lines carry
after it dropped its valids, and ``s_axi_bvalid`` and ``s_axi_rvalid`` stay
high for up to three ``aclk`` edges of ``aresetn``.
Its layouts also hold fewer hold and repair buffers: the tile's hold repair
uses the kit's HB delay cells, the top's pixel input port buffers are
HB4xp67, and each scan chain holds the same flops in the order of their
clock arrival.
It keeps release 1.0's ports, pins, outline, power straps, clocks and
latency.
The top's constraints gain one bound, from ``aresetn`` to ``s_axi_bvalid``
and ``s_axi_rvalid`` (Port timing).

A chip that used release 1.0 takes again the GDS, netlists, SPEF, Liberty
models, resolved SDC and scan chain descriptions of both levels.
The top's Liberty models gain the arcs from ``aresetn`` to the two response
valids.
Test patterns made on release 1.0's scan chain descriptions do not apply to
release 1.1, since the flops of each chain shift in another order.
The die and every pin shape of both levels are release 1.0's, so a
floorplan that holds release 1.0's LEF holds release 1.1's.


Views
-----

``make handoff`` writes every view that an integrator takes, for the tile
under ``build/handoff/rc_tile/`` and for the block under
``build/handoff/boarfish_rc/``.
Every view comes from the database that the level's sign-off judges, the ECO
stage at both levels.
Each folder holds a ``MANIFEST.txt`` that lists every file with its sha256,
the database and the commit that the database was built from, followed by
the latency notes below.
A view is written again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - File
     - Corner and mode
     - Contents
   * - ``boarfish_rc.gds``
     -
     - the layout, tiles included
   * - ``boarfish_rc.lef``
     -
     - abstract with the pins and every used layer blocked over the block
   * - ``boarfish_rc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT and FF, ``func``
     - timing model, one corner a session, with no driving cell on ``clk``
       and ``aclk``
   * - ``boarfish_rc.v``
     -
     - netlist without tap and fill cells, the tiles as instances
   * - ``boarfish_rc.spef``
     - the kit's single RC corner
     - extracted from the routed database with the kit's rules
   * - ``boarfish_rc.func.sdc``, ``.shift.sdc``
     - ``func`` and ``shift``
     - the block's constraints with every port reference resolved
   * - ``boarfish_rc.scan``
     - ``shift``
     - the scan chains (Scan, below)

The tile's folder holds the same views of ``rc_tile``, which the chip needs
only to read the block's netlist and SPEF flat.
The Liberty models are written one corner per session, because a session with
several corners gives every model the slow corner's clock to output and hides
hold misses.
Each hand-off SDC is read back in a fresh ``sta`` session on the hand-off
netlist, Liberty and SPEF at SS next to the project's SDC, and make stops
unless the worst setup and hold slack of the two agree within 0.5 ps.


Placement
---------

The block is drawn and timed in R0, with the pixel inputs on the west edge
toward the texture unit and the outputs on the east edge toward the ROP.
Flipped about x (MX) it keeps those sides, with the south-edge pins moved to
the north edge and the M9 straps at the same x positions.

=================================== ====== ====== ==============================================
Ports                               Edge   Layer  Position
=================================== ====== ====== ==============================================
``in0_*``, ``in1_*``                west   M4     beside the north and the south row
``out0_*``, ``out1_*``              east   M4     beside the north and the south row
``s_axi_*``                         south  M5     below the west strip
``clk``, ``rst_n``                  south  M5     at x = 315.2 um
``aclk``                            south  M5     within 4 um east of the west strip
``scan_in[63:0]``,                  south  M5     below the gap beside each tile
``scan_out[63:0]``
``aresetn``, ``scan_en``,           south  M5     east of the west strip
``test_mode``, ``scan_in[69:64]``,
``scan_out[69:64]``
``VDD``, ``VSS``                    top    M9     66 straps each, full height
=================================== ====== ====== ==============================================

The exact pin shapes are in the LEF.
The abstract blocks M1 to M9 over the block, so the chip routes no signal
across it.
The obstruction ends at y = 153.927 um, 1.05 um below the north edge and above
everything the block draws.
Only the pins are open, and the chip's wires reach them from outside the
outline.
The block keeps 1.08 um between its outline and its own cells on every
side, so it needs no halo beyond the kit's spacing.

The supply pins are the M9 straps of the block's grid, 1.6 um wide and 10 um
apart, from y = 1.071 um to 153.909 um.
VSS straps start at x = 5.28 um and VDD straps at x = 8.48 um, each then every
10 um (66 of each).
The chip grid must land on these straps and must feed all of them along
their length, because the block's drop budget assumes it.


Clocks
------

================ ================================== ===================================
Clock            Insertion, pin to latest flop      Relation
================ ================================== ===================================
``clk``          567.5 ps SS, 438.6 ps TT,          aligned with texture unit and ROP
                 365.8 ps FF (limit 595 ps at SS)
``aclk``         no limit                           asynchronous to ``clk``
================ ================================== ===================================

The insertion is measured flat, with every tile's own netlist and parasitics
(``make check-clock-insertion``).
Every port delay of the block counts from the mean clock arrival at the
block's own registers, not from the pin.
That mean is 481.7 ps after the ``clk`` pin at SS, 369.1 ps at TT and
305.2 ps at FF.
The chip's clock tree must deliver ``clk`` to the block's pin early by that
figure, so that the block's port registers and the registers of the texture
unit and the ROP see the same edge.
In a tree built by CTS this is the pin's insertion delay as a sink, and the
Liberty models carry it in their arcs for the chip's timing.
The split of the insertion between the top's tree and the tiles is given in
the specification, section Clocking.

``aclk`` needs no alignment with ``clk``.
It may have any period from 1886 ps, at which the block is timed, to 2121 ps,
the longest for which the reset rules of the specification (Core reset)
hold.
Every crossing between the two is synchronized inside the block and bounded
by a maximum delay that ignores clock latency.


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
   * - ``aresetn`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - asynchronous
     - at most 946 ps from pin to pin
   * - ``scan_in``, ``scan_out``
     - held still in functional mode
     - at most 943 ps from the pin or to the pin
   * - every port, scan shift
     - inputs driven 1000 ps after the rising edge of its clock, outputs
       strobed 1000 ps before the next rising edge
     - the rest of the 5 ns cycle

The block meets them with setup slack +7.4 ps at SS and hold slack +7.7 ps at
FF, and its port registers sit within 35.4 ps of the mean clock arrival at SS
(limit 47.2 ps).
Flat across the tiles, setup is +7.4 ps at SS and hold +7.5 ps at FF
(``make check-flat-timing``).
The reasons behind the budgets are given in the specification, section Timing
budget.

The SDC files in ``constraints/`` need the sign-off tool's ``sdc.tcl`` to find
the register nearest the mean clock arrival.
The hand-off SDC has that register written in, as the ``-reference_pin`` of
every port delay.
Note that a tool which ignores ``-reference_pin`` would count the delays from
the clock edge at the block's pin instead.


Latency
-------

A pixel sampled at ``clk`` edge ``n`` is driven on ``outN_*`` after edge
``n + 36`` and is sampled by the ROP at edge ``n + 37``, the same for every
pixel on both pipes (1 + 8 x 4 + 4 cycles).
While ``outN_valid`` is low, ``outN_tag`` and ``outN_rgba`` hold the last valid
pixel's values.
The ID register at 0xC04 gives the pipe latency (37) and the tile latency (4)
for a driver to check.


Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave.
Both are active low and asynchronous, and both clocks must run while either
reset is low.

================ ================================================ ========================
Reset            Minimum low time                                 Resets
================ ================================================ ========================
``rst_n``        8 ``clk`` periods and 4 ``aclk`` periods         core, and the slave's
                 (7544 ps at 1886 ps)                             view of the core
``aresetn``      4 ``aclk`` periods                               the slave
================ ================================================ ========================

Edges are counted from the first rising ``clk`` edge that samples ``rst_n``
high (edge 1).
The texture unit may present the first pixel at edge 12 after ``rst_n``
rises, and every pixel sampled at or before edge 11 is dropped.

A core reset alone clears the pixel pipes, the configuration of every tile
and final combiner, and STATUS.
After it every stage is disabled, so the driver must write the whole
configuration again.
The slave holds its ready signals low while the core is in reset, and an
access that was cut off by the reset completes with SLVERR.
An AXI reset alone drops every AXI handshake and leaves the pixel pipes and
the configuration alone.
While ``aresetn`` is low, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.
An access whose handshake the reset cuts off, with the master's valids
already low at the ready edge, is not taken.
``outN_tag`` and ``outN_rgba`` are unknown after a reset until the first
pixel leaves, so the ROP must take them only with ``outN_valid``.


Configuration
-------------

The slave has a 12-bit byte address and 32-bit data, and every access writes
or reads a whole word (``wstrb`` and the prot signals are ignored).
It takes one access at a time.
The address map and the register fields are in the specification, sections
Address map, Tile configuration and Final combiner.

A driver configures the block in this order:

#. After ``rst_n`` rises, read ID at 0xC04 and check it.
#. Pause the pixel stream on both pipes.
#. Write every tile and final combiner word that the shader needs.
   Each write waits inside the block until both pipes are empty, and its
   response comes once the write is issued, before its 16-cycle overlap
   window has passed, so the stream resumes only after step 4.
#. Read STATUS, check that bit 0 (overlap) is clear, and write 1 to it to
   clear it otherwise.
#. Resume the pixel stream.

A write to a tile or a final combiner is held while any pixel is in a pipe or
arriving, so under a continuous stream it waits until the stream pauses.
Once it is issued at edge ``E``, a pixel sampled on either pipe at edges
``E + 1`` to ``E + 16`` sees a mix of the old and the new configuration and
sets the sticky overlap bit in STATUS.
Reads, and writes to STATUS, do not wait.
A read or STATUS write presented after a held write waits for it.
An access completes with OKAY, or with SLVERR when a core reset cut it off.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V.

============================ ================ ===========================================
Figure                       Value            Conditions
============================ ================ ===========================================
Power, block                 216.0 mW         TT, the bench's workload run, tiles included
Power, one tile              13.05 mW         TT, the tile's own workload run
Static drop, block           0.74% (5.2 mV)   at that power, fed over every M9 strap
Static drop, budget          3% a rail        1% inside each tile, 2% in the top
============================ ================ ===========================================

The workload run streams 3,000 random pixels on each pipe back to back, two
a cycle, with every stage enabled, and its activity is taken on the final
netlist at the functional clock.
The chip's own drop up to the M9 pins comes on top of the block's.
The grid itself was sized for a tile at 36 mW (TT with a flat 20% input
activity), almost three times the workload's figure, as the specification
explains in section Power grid.


Scan
----

The block has 70 scan chains with their own ``scan_in`` and ``scan_out`` pins.

================ ============ ====================== ==========================
Chains           Clock        Flops                  Inverting
================ ============ ====================== ==========================
0 to 63          ``clk``      chain ``4 t + j`` is   chains ``4 t + 3``
                              chain ``j`` of tile
                              ``t``, 650 or 651
64 to 68         ``clk``      655 each, the top's    all
69               ``aclk``     97, the slave's        yes
================ ============ ====================== ==========================

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 5 ns.
``test_mode`` holds every clock gate open, so every flop on a chain shifts.
Drive each ``scan_in`` 1000 ps after the rising edge of that chain's clock
and strobe each ``scan_out`` 1000 ps before the next rising edge (chain 69
on ``aclk``, every other chain on ``clk``).
One load takes 655 shift cycles, about 3.3 us.
For a capture cycle ``scan_en`` goes low while ``test_mode`` stays high, and
the capture paths are the functional ones, timed at 943 ps.
After a test the block must be reset through both ``rst_n`` and ``aresetn``
before functional use.

``boarfish_rc.scan`` lists every chain with its pins, clock, length and
whether it inverts, and then its flops in shift order, the flop next to
``scan_in`` first, with the polarity at which each holds the shifted bit.
The scan flops have only a QN output, so the polarity alternates along a
chain and a chain of odd length inverts.
The file is written from the final netlist, and the scan shift simulation
reads it and checks every listed flop after every shift
(``make check-scan-top``, runs, Scan chain descriptions).
No test protocol file for an ATPG tool is written.


Known limitations
-----------------

* The Liberty models cover ``func`` only. Shift timing at the chip level must
  use the hand-off netlist, SPEF and ``shift`` SDC.
* The SDC files read ``-reference_pin``, which a tool must honour (Port
  timing).
* A configuration write to a tile or final combiner waits for both pipes to
  be empty, and a pixel within 16 cycles after it sets the overlap bit with
  an undefined result. The driver sequence above avoids both.
* The block holds 393,141 cells after routing, against the requirements'
  estimate of 335,000 placed cells, because the register set is 353 bits at
  ``SPARE_REGS`` = 1 and hold repair adds about 30,000 delay cells
  (specification, Main sizes and margins).
* The register set is 353 bits wide at this setting, not the 393 bits of the
  planned ``SPARE_REGS`` = 2. The ID register reports the setting.
* In release 1.0 an AXI reset that cuts off an access before its handshake
  can still apply it, with whatever address and data the master's lines
  carry after it dropped its valids, and ``s_axi_bvalid`` and
  ``s_axi_rvalid`` stay high for up to three ``aclk`` edges of ``aresetn``.
  A driver of release 1.0 should reset the block only with no access
  outstanding, or write the whole configuration again after an AXI reset.
  Release 1.1 mends both.
