Boarfish-RC release 1.0
=======================

Release 1.0 delivers ``boarfish_rc``, the register combiner of one raster
cluster, as a hard block on ASAP7 at 943 ps, with its stage tile ``rc_tile``.
Both levels give SIGNOFF PASS with the release bars in one ``make signoff``
from a clean checkout of commit baf0851, and every own check of the project
passes in that run (runs, Release run).
The RTL is the one frozen at commit a21cf7e.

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
From an empty build folder this took 3 h 17 min on this machine, and the
hand-off 5 min more (runs, Release run).
Every stage is rebuilt when the content of one of its inputs changes, and
the stages are repeatable at a fixed thread count (``THREADS=4``,
``THREADS_ROUTE=8``).

Open items
----------

Nothing stands in ``signoff/pending``.
The limitations that an integrator must know are listed in the integration
notes, section Known limitations.
On the verification side, top mutant 10 stays a survivor of the mutant draw,
proved equivalent only with ``test_mode`` low (runs, Mutant 10 of the top),
and the overlap window's edges are tested only for writes held by traffic.
