Release run
===========

The release figures come from one ``make -j2 signoff`` in a fresh clone of
commit baf0851, with ``build/`` linked to an empty folder and no commit
brought in while it ran, followed by ``make handoff top-image`` in the same
clone.
The Makefile is ``.NOTPARALLEL``, so ``-j2`` made no difference and every tool
ran alone, at ``THREADS=4`` (``THREADS_ROUTE=8`` for detailed route).
At baf0851 sign-off runs with the release bars (``signoff run
--release``), so this run is also the release check of both levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - ``rc_tile`` built to its ECO stage and streamed
     - 
     - 05:37, 56 min after the start at 04:41
   * - ``signoff run signoff/rc_tile.toml --release``
     - SIGNOFF PASS, 28 checks
     - 05:41
   * - ``boarfish_rc`` built to its ECO stage and streamed
     - 
     - 07:17
   * - ``signoff run signoff/boarfish_rc.toml --release``
     - SIGNOFF PASS, 30 checks
     - 07:31
   * - own checks
     - every one passes
     - 07:59
   * - ``make handoff top-image``
     - every view of both levels, its manifest and the layout picture
     - 08:04

The closing lines of the two sign-off runs::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=4 bench_latency_spread_cycles=0 bench_pixels_per_cycle=1
     synth_cells=19773 die_area_um2=5103.8 core_area_um2=4799.9 cell_area_um2=2943.7
     wire_length_um=1.1911e+05 power_mw=13.051 period_ns=0.943 setup_slack_ns=0.027864
     hold_slack_ns=0.003194 timed_endpoints=11216 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 780 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_latency_cycles=37 bench_latency_spread_cycles=0 bench_pixels_per_cycle=2
     synth_cells=33827 die_area_um2=1.0304e+05 core_area_um2=1.0127e+05 cell_area_um2=4759.3
     wire_length_um=2.8233e+05 power_mw=216.04 period_ns=0.943 setup_slack_ns=0.007443
     hold_slack_ns=0.007672 timed_endpoints=26584 exceptions=32 excepted_endpoints=600
     max_delays_ns=0.943 gpixels_per_s=2.1209
   SIGNOFF PASS boarfish_rc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``figures`` lines are wrapped here.
Both ``report.json`` files give ``"release": true`` and nothing not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-tile``
     - PASS: 4 chains, 2,601 flops, 667 shifts, 890,517 flop states compared
       with the description, none wrong
   * - ``check-scan-top``
     - PASS: 70 chains, 44,988 flops, 22 chains inverting, 671 shifts,
       15,601,767 flop states compared, none wrong
   * - ``check-four-state-tile``, ``-top``
     - PASS on RTL and netlist: no unknown output after reset (138 cycles
       at the tile, 411 ``clk`` and 208 ``aclk`` cycles at the top)
   * - ``check-cell-total``
     - 393,141 cells (plan 393,000, estimate 335,000), a figure with no bar
   * - ``check-clock-insertion-tile``
     - PASS: 236.7 ps SS, 176.5 ps TT, 143.7 ps FF (share 250 ps)
   * - ``check-clock-insertion``
     - PASS: 567.5 ps SS, 438.6 ps TT, 365.8 ps FF, flat (limit 595 ps)
   * - ``check-flat-timing``
     - PASS: func SS setup +7.4 ps, hold +21.1 ps; func FF hold +7.5 ps;
       shift SS setup +552.5 ps; shift FF hold +7.5 ps
   * - ``tile-checks``, ``top-checks``
     - PASS: SLVT 0% placed at both levels; register loads 15 and 17
       (limit 32)
   * - ``check-floorplan``
     - PASS, 11 of 11 targets
   * - ``check-slvt-final``
     - PASS: 0 of 22,163 in the tile, 461 of 38,532 in the top (1.2%)

The last line of the log is ``own checks passed``, and make exited 0 at
07:59, 3 h 17 min after the start.

Against the previous run
------------------------

The previous full run (runs, ``signoff_clean``) started at 6d1271f and was
brought forward while it ran, with the ECO stage at 50d9ea5 and the top's
sign-off at f49c8a4.
Between it and baf0851 no stage input changed: the commits since change the
limits (the outline goal), the top's bench and its cases, the scan and cell
count checks, the hand-off rules and the sign-off bars.
The layouts of this run equal the previous ones.
At both levels the synthesized netlist, the databases up to the clock tree,
the DEF and netlist of the final and ECO stages and the tile's LEF and
Liberty views are byte for byte the same.
The SPEF files differ only in their date line, and the routed databases
differ in bytes that their DEF does not show.

Every sign-off figure of both levels is the same, except these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - Release run
     - Why
   * - ``boarfish_rc`` ``mutants_percent``
     - 93.3 (28 of 30)
     - 96.7 (29 of 30)
     - the carry case catches top mutant 0 (runs, Mutants at both levels)
   * - ``rtl_simulation_s``, ``rc_tile`` and ``boarfish_rc``
     - 0.111 s, 9.58 s
     - 0.191 s, 9.69 s
     - the bench's time on the RTL, which moves with the machine's load;
       at the top the overlap runs also simulate 10 us instead of 6 us

The own checks read the same figures as in the previous run: clock
insertion, flat timing, SLVT share, register loads and cell total are
unchanged to the last digit printed.
The scan checks now compare every flop against the new descriptions, which
the previous run did not have.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - ``rc_tile``: synthesis to clock tree
     - 3 min
   * - ``rc_tile``: detailed route
     - 39 min
   * - ``rc_tile``: ECO and GDS
     - 14 min
   * - ``rc_tile``: sign-off and views
     - 5 min
   * - ``boarfish_rc``: synthesis to placement
     - 3 min
   * - ``boarfish_rc``: clock tree
     - 8 min
   * - ``boarfish_rc``: route and final
     - 40 min
   * - ``boarfish_rc``: ECO, with its full reroute, and GDS
     - 44 min
   * - ``boarfish_rc``: sign-off
     - 14 min
   * - own checks
     - 28 min
   * - ``make handoff top-image``
     - 5 min

Hand-off
--------

``make handoff`` read each hand-off SDC back against the project's SDC at SS
(worst slack in ps).

====================== ========== ========== ========== ==========
Level and mode         Setup      Hand-off   Hold       Hand-off
====================== ========== ========== ========== ==========
``rc_tile`` func       27.86      27.86      14.35      14.35
``rc_tile`` shift      3649.14    3649.14    32.84      32.84
``boarfish_rc`` func   7.44       7.44       21.05      21.05
``boarfish_rc`` shift  552.52     552.52     31.41      31.47
====================== ========== ========== ========== ==========

The top's manifest begins::

   boarfish_rc hand-off views
   database build/boarfish_rc/7_eco.odb, sha256 a5f6b81a..., built at commit baf08517b964...
   manifest written at commit baf08517b964...

and lists eleven files, each with that database and commit, ending with the
notes::

   Latency: 37 clk cycles from the inN pins to the outN pins, the same for every pixel.
   A pixel sampled at clk edge n is driven on outN after edge n + 36 and sampled by the ROP at edge n + 37.
   After rst_n rises, the first pixel is accepted at clk edge 12 (edge 1 samples rst_n high).
