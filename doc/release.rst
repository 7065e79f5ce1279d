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

Release 1.1, from the same RTL, takes back area and power from the hold and
repair buffers of release 1.0 (runs, Hold and repair buffers by cause).
It is not released.
The make flow at commit 5db2942 builds both levels and gives SIGNOFF PASS
with the release bars at both, but the project's flat timing, one of
release 1.0's bars, misses hold at FF by 1.7 ps on paths from tile 3 into
tile 4, which sign-off reads at +19.5 ps from the tiles' Liberty models
(runs, Release 1.1 runs, Flat timing at FF).
The release waits for that fix and for one unbroken ``make signoff`` from a
clean checkout of one commit.

What an integrator takes again with release 1.1
-----------------------------------------------

Release 1.1 keeps release 1.0's ports, pin shapes and positions, outline,
power straps, constraints, clocks, latency and function.
Its views are written by the same ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1 against release 1.0
   * - LEF, both levels
     - unchanged: written by ``make handoff`` from the layouts of the make
       flow at 5db2942 (and before that from the trial's), both LEFs are
       byte for byte release 1.0's
       (``scripts/compare_lef.py``: same outline, 791 and 1,016 pins with
       the same shapes, the same obstructions)
   * - GDS, both levels
     - take again: other hold cells, other scan wiring
   * - Netlists, both levels
     - take again: the tile's hold cells are HB delay cells, the top's
       pixel input port buffers are HB4xp67, 67 of the top's cells are
       SLVT twins from its ECO, and every scan chain holds the same flops
       in another order
   * - SPEF, both levels
     - take again, from the new layouts
   * - Liberty at SS, TT and FF, both levels
     - take again: the arcs of the new layouts (runs, Release 1.1 runs)
   * - Scan chain descriptions
     - take again: the same chains, ports and lengths, with the flops in
       another order, so test patterns made for release 1.0 do not apply
   * - SDC, resolved, both modes
     - take again: the same constraints, with the port delays resolved
       against the new clock arrivals
   * - RTL, model, testbench, source SDC
     - unchanged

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
From an empty build folder this took 3 h 17 min on this machine for release
1.0, and the hand-off 5 min more (runs, Release run).
Every stage is rebuilt when the content of one of its inputs changes, and
the stages repeat exactly at a fixed thread count (``THREADS=4``,
``THREADS_ROUTE=8``) in every run compared but one, whose tile clock tree
stage mirrored one cell fewer (runs, Release 1.1 runs, The tile's ECO
route).

Open items
----------

Release 1.1 is held by flat timing at FF (hold -1.7 ps from tile 3 into
tile 4 of both pipes): the route stage puts the two branches of the
channel tree's root net on different layers, so tile 4 is clocked 74.5 ps
after tile 3 at FF, and the tiles' Liberty models leave out the on-chip
variation inside the tile, so sign-off and the top's repairs read those
paths 21 ps kinder than flat timing (runs, Release 1.1 runs).
Its release run, one unbroken ``make signoff`` from a clean checkout of one
commit, has not been made.
Nothing stands in ``signoff/pending``.
The limitations that an integrator must know are listed in the integration
notes, section Known limitations.
On the verification side, top mutant 10 stays a survivor of the mutant draw,
proved equivalent only with ``test_mode`` low (runs, Mutant 10 of the top),
and the overlap window's edges are tested only for writes held by traffic.
