Boarfish-RC releases
====================

Release 1.0 delivers ``boarfish_rc``, the register combiner of one raster
cluster, as a hard block on ASAP7 at 943 ps, with its stage tile
``rc_tile``.
It is commit eb9140a (tag ``release-1.0``), built by the release run at
baf0851, in which both levels give SIGNOFF PASS with the release bars and
every own check passes (runs, Release run), and it stays buildable from
there.
The RTL is the one frozen at commit a21cf7e.

Release 1.1 mends the AXI slave's handling of an AXI reset, which in
release 1.0 can apply an access that the reset cut off before its handshake
and keeps ``s_axi_bvalid`` and ``s_axi_rvalid`` high for up to three
``aclk`` edges of ``aresetn`` (integration notes, Known limitations).
It also takes back area and power from the hold and repair buffers of
release 1.0 (runs, Hold and repair buffers by cause).
It is not released: both levels are laid out with the mended RTL and give
SIGNOFF PASS with the release bars, and every own check passes, but no
release run, one unbroken ``make signoff`` from a clean checkout, has been
made (runs, Release 1.1 runs, Builds with the AXI slave's mend).

What an integrator takes again with release 1.1
-----------------------------------------------

Release 1.1 keeps release 1.0's ports, pin shapes and positions, outline,
power straps, clocks, latency and function outside the AXI reset.
Its views are written by the same ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1 against release 1.0
   * - LEF, both levels
     - the same die and pins: the tile after its ECO and the top's
       floorplan and power grid list every pin shape as release 1.0's
       databases do (``scripts/pin_list.tcl``, runs, Release 1.1 runs,
       Pins against release 1.0); the obstructions follow the routed
       layers and are not compared, since no release 1.0 LEF is kept
   * - GDS, both levels
     - take again: other hold cells, other scan wiring, the mended slave
   * - Netlists, both levels
     - take again: the mended slave, the tile's hold cells are HB delay
       cells and 20 of its cells are RVT twins from its ECO, the top's
       pixel input port buffers are HB4xp67, and every scan chain holds
       the same flops in another order
   * - SPEF, both levels
     - take again, from the new layouts
   * - Liberty at SS, TT and FF, both levels
     - take again: the arcs of the new layouts, and at the top the arcs
       from ``aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid``
   * - Scan chain descriptions
     - take again: the same chains, ports and lengths, with the flops in
       another order, so test patterns made for release 1.0 do not apply
   * - SDC, resolved, both modes
     - take again: the top's bound from ``aresetn`` to the two response
       valids, and the port delays resolved against the new clock arrivals
   * - RTL, testbench, source SDC
     - take again: ``rtl/rc_axi_slave.v``, the top testbench, and the
       top's SDC of both modes; the model is unchanged

Deliverables
------------

Every view below is written by make from the signed-off build.
``make handoff`` puts each level's views in ``build/handoff/<level>/``, with a
``MANIFEST.txt`` that gives each file's sha256, its database and the commit
that database was built from, and the latency notes.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Deliverable
     - Files
     - Written by
   * - Layout
     - ``boarfish_rc.gds``, ``rc_tile.gds``
     - ``make handoff``, from each level's ECO stage
   * - Abstract
     - ``boarfish_rc.lef``, ``rc_tile.lef``
     - ``make handoff``
   * - Timing models
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make handoff``, one corner a session
   * - Netlists
     - ``boarfish_rc.v``, ``rc_tile.v``
     - ``make handoff``
   * - Parasitics
     - ``boarfish_rc.spef``, ``rc_tile.spef``
     - ``make handoff``
   * - Constraints, resolved
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``make handoff``, read back against the project's SDC
   * - Scan chain description
     - ``boarfish_rc.scan``, ``rc_tile.scan``
     - ``make scan-chains`` (``build/checks/scan_chains/``), copied by
       ``make handoff``
   * - Latency
     - 37 ``clk`` cycles for every pixel, first pixel at edge 12 after
       ``rst_n`` rises
     - ``MANIFEST.txt`` notes; integration notes, section Latency
   * - Constraints, source
     - ``constraints/<level>.<mode>.sdc``
     - committed
   * - RTL, model and testbench
     - ``rtl/``, ``model/``, ``tb/``, ``tests/``
     - committed; ``tests/cases/`` written by ``tests/gen_*_cases.py``
   * - Sign-off reports
     - ``build/signoff/<level>/report.json`` and logs
     - ``make signoff``
   * - Own check reports
     - ``build/checks/``
     - ``make signoff``

The integration notes are the block's data sheet: placement, pins, power
straps, clocks and their insertion, port timing, resets, the configuration
sequence, power, the scan procedure and the known limitations.

Rebuilding
----------

With the tools named in the README on the path, ``make signoff`` builds
both levels from RTL to GDS, runs ``signoff`` with the release bars at each
level and the own checks, and ``make handoff top-image`` then writes the views
and the layout picture.
From an empty build folder this took 3 h 17 min for release 1.0 on the
machine of that run, and the hand-off 5 min more (runs, Release run).
Every stage is rebuilt when the content of one of its inputs changes.
The thread counts are fixed: ``THREADS=4``, ``THREADS_ROUTE=8`` for the
tile's detailed route, ``TILE_ECO_THREADS_ROUTE=14`` for the tile's ECO
route where it runs, and ``TOP_THREADS_ROUTE=14`` for the top's.
Every stage that ran more than once at the same counts repeated exactly,
once the tile's clock tree stage left out ``optimize_mirroring`` (Open
items).

Open items
----------

Release 1.1 waits for its release run, one unbroken ``make signoff`` from
a clean checkout of one commit.
Its layouts were built by make in one build folder while the flow changed
(runs, Release 1.1 runs, Builds with the AXI slave's mend): the tile's
clock tree stage no longer runs ``optimize_mirroring``, which wrote one of
two databases from the same placement; the tile's ECO repairs hold by RVT
twins, since its incremental detailed route stopped on ``DRT-1231`` or kept
99 markers; and the top's ECO gives RVT twins to hold paths under 8 ps, and
under 20 ps from a tile, since flat timing read tile 7's tag outputs 9.6 ps
worse at FF than the tile's model.
Flat timing at FF passes with +1.4 ps of hold, and the tile's sign-off hold
at FF is +2.1 ps.
Nothing stands in ``signoff/pending``.
The limitations that an integrator must know are listed in the integration
notes, section Known limitations.
On the verification side, top mutant 10 stays a survivor of the mutant draw,
proved equivalent only with ``test_mode`` low (runs, Mutant 10 of the top),
control mutant 106 survives the top bench and is caught by the slave's unit
bench (runs, Mutants at both levels), and the overlap window's edges are
tested only for writes held by traffic.
