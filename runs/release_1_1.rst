Release 1.1 runs
================

Release 1.1 changes the flow at the clock tree stage, the top's placement and
the top's ECO, and nothing else (runs, Hold and repair buffers by cause): hold
repair with delay cells at both levels, scan chains ordered by clock arrival,
delay cells as the port buffers of the top's pixel inputs, and clock routes
kept through the top ECO's reroute.
The RTL, the testbenches, the constraints, the floorplans, the limits and
every margin are those of release 1.0.

This run is a trial of release 1.1, made to find its figures.
It is not the release run: sign-off's ``record`` check compares a run's main
figures with ``runs/signoff.csv`` (within 2%, a slack within 2% of the
period), and release 1.1 moves power by more than that, so a release run
can pass only once the new figures are committed.

How it ran
----------

``make signoff`` in a fresh clone of commit e473807, with ``build/`` linked
to an empty folder, from 12:42, with other runs beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - ``rc_tile`` built to its ECO stage and streamed
     -
     - 14:00 (detailed route 56 min)
   * - ``signoff run signoff/rc_tile.toml --release``
     - SIGNOFF FAIL, 27 passed and ``record`` failed alone: ``power_mw``
       12.67, recorded as 13.051 (within 0.261)
     - 14:11, which stopped make
   * - ``signoff run signoff/rc_tile.toml --record`` (a plain run, since the
       tool refuses ``--record`` with ``--release``)
     - SIGNOFF PASS, 27 passed, ``record`` not applicable: 15 figures
       written to ``runs/signoff.csv``
     - 14:15
   * - ``make tile-views build/boarfish_rc/7_eco.gds``
     - the top built to its ECO stage and streamed
     - 16:00
   * - ``signoff run signoff/boarfish_rc.toml`` (plain, own ``--out``)
     - SIGNOFF FAIL: ``slack`` and ``electrical`` (below), every other
       check passes
     - 16:15

The top's sign-off failed on these items::

   fail slew/func/SS: 4 pins over; worst hold10379/Y 0.3719 ns (at most 0.32)
   fail setup/func/SS: -0.005047 ns, u_fc1.f1[12]_reg/QN to u_fc1.ef2[10]_reg/D; 8 of 13053 endpoints miss
   fail hold/func/FF: -0.014251 ns, in0_fog[1] to pipe0_regs[241]_reg/D; 21 of 12935 endpoints miss
   fail hold/shift/FF: -0.038254 ns, scan_in[64] to u_cfg.u_req_sync.stage1/SI; 23 of 13005 endpoints miss

Top ECO
-------

Before its ECO the top stood at setup -23.9 ps at SS and hold -25.5 ps at
FF, and the ECO's repair, timed on the final stage's SPEF, cleared both.
The ECO then routes the whole top again from fresh global routes, clock nets
included (runs, Top level ECO), and the new clock routes were slower:
``clk_channel_west``, the BUFx16f over the west half of the channel tree,
took 82.2 ps at FF against 44.7 ps before, so the west strip's registers
and tiles 0 to 3 clock 38 ps later.
At ``pipe0_regs[241]_reg`` that turned a hold slack of +35.4 ps into -14.3
ps, the shift path from ``scan_in[64]`` into the chain's first flop (the
latest leaf net, which the scan order now puts first) missed by 38 ps, and
hold cells put on the paths from tile 3 to tile 4, across the two halves
of the channel tree, ended up driving 73 um of wire at 372 ps of slew.
In release 1.0 the same reroute moved that buffer from 71.2 to 74.4 ps.

``flow/boarfish_rc/eco.tcl`` now keeps the clock nets' routes through the
reroute, so the clock stays as the repair saw it (commit a7d08b8).
The ECO was run again with that change on the trial's final stage.

That rerun (``flow/boarfish_rc/eco.tcl`` at a7d08b8 on the trial's
``6_final.odb``, streamed by the same script as make's rule, and signed off
in a plain run with its own ``--out``) fixed hold: every hold item of the
top's sign-off passes, at every corner in both modes.
Two items still fail::

   fail slew/func/SS: 24 pins over; worst hold10379/Y 0.3719 ns (at most 0.32), u_fc1.f1[22]_reg/SI 0.3314 ns (at most 0.32)
   fail setup/func/SS: -0.001871 ns, u_fc0.ef2[19]_reg/QN to u_fc0.ab3[48]_reg/D; 2 of 13053 endpoints miss, by 0.003437 ns in all

The slew misses are the ECO's own: it put HB4xp67 delay cells, whose drive
is weak, in front of tile 4's ``rs_in_tag`` pins at the channel, 73 um from
the pins (hold10379 and four more), and it repairs electrical limits before
hold, not after.
Of the other 19 pins, 18 are on one net of ``u_fc0``, the QN of
``gen_source[2].u_source.component_reg`` with 17 loads, at 330 ps once
routed, and one is the SI pin of ``u_fc1.f1[22]_reg``.
The setup miss of 1.9 ps is in the final combiner: the ECO's setup repair
had reached +10.0 ps on its own parasitics (the final stage's SPEF, with
placement estimates for the nets that it changed), and the reroute took
12 ps of that.

Twins after the reroute
~~~~~~~~~~~~~~~~~~~~~~~

Both misses show only once the top is routed again, so the ECO now mends
them after its reroute, on the extraction of the rerouted top, with a
change that keeps every wire: a cell swapped for its SLVT twin has the
same footprint and the same pin shapes.

* Setup: ``repair_timing -setup -sequence vt_swap`` to 5 ps of slack at SS,
  up to three rounds; a swap that leaves a hold path through the cell under
  3 ps is taken back and the cell kept as it was.
* Slew: the driver of every pin over the slew or load limit takes its SLVT
  twin, under the same hold floor.

The first version of this step lost wires: the resizer and
``global_route -end_incremental`` destroy the detailed wires of every net
on a cell that they change, and sign-off of that layout failed
``routing``, ``parasitics`` and ``lvs`` on 166 open nets.
The step now sets every signal net's wire aside around the swaps, puts it
back after them, and stops with an error if any net has lost its wire.

Run as a session of its own on the ECO rerun's ``7_eco.odb`` and its
SPEF (the same code as the stage, commit 9c524c7, loaded from that
database rather than run after the reroute), it swapped 60 cells for setup
and the drivers of 7 nets for slew, 67 cells in all, took none back, and
took setup from -1.9 ps to +5.3 ps at SS with hold unchanged at +4.8 ps at
FF and no electrical miss; all 44,284 routed nets kept their wires.
Streamed by the same script as make's rule, that layout gave SIGNOFF PASS
boarfish_rc with 29 checks in a plain ``signoff run --record`` with its own
``--out`` (the tile's sign-off beside it), and its figures are the top's
rows in ``runs/signoff.csv`` at commit 23dd9c1: setup +5.3 ps at SS, hold
+4.8 ps at FF, cell area 4,675.5 um2, power 209.74 mW.

A different fix was tried beside it and not kept: design repair with a 10%
slew margin after hold repair, with the delay cells legalized first and
kept as they were.
On placement estimates it found only one net to repair (two buffers), and
the delay cells sat where they had been legalized, up to 70 um from their
loads; the stage's report after the reroute still showed 6 pins over the
limit.
That run is not a clean record of its script: OpenROAD reads a script as
it runs it, and the file was edited while the run was in detailed route.

Release run at 23dd9c1
----------------------

``make signoff`` in a fresh clone of commit 23dd9c1, whose
``runs/signoff.csv`` holds both levels' release 1.1 figures, with ``build/``
linked to an empty folder, from 19:06.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - ``rc_tile`` built to its ECO stage and streamed
     - every layout byte for byte the trial's (final and ECO DEF compared)
     - 20:12
   * - ``signoff run signoff/rc_tile.toml --release``
     - SIGNOFF PASS, 28 checks, ``record`` included
     - 20:15
   * - ``boarfish_rc`` to its final stage
     - ``6_final.def`` byte for byte the trial's
     - 21:03
   * - ``boarfish_rc`` ECO stage
     - stopped: the resizer's first SLVT swap after the detailed route gave
       ``EST-0104 inconsistent parasitics state``, and make stopped
     - 21:45

In the sessions that had tried the twins, they had run on a database read
from disk; in the stage they ran in the session that had just routed the
top, and the resizer refused its parasitics there.
The stage is now two sessions (commit 5ea3ef3): ``flow/boarfish_rc/eco.tcl``
repairs, reroutes, extracts and writes ``7_eco_route``, and
``flow/boarfish_rc/eco_twins.tcl`` reads that database and its SPEF and
swaps the twins, which is what passed sign-off above.
Run on the trial's rerouted top, the new twins stage wrote a DEF and a
netlist byte for byte those of the layout that passed sign-off.

So the release run did not finish in one piece.
The same clone was brought forward to 5ea3ef3 and ``make signoff`` run again
in its build folder from 21:52: make found every stage up to date up to the
top's final stage, signed off the tile again (SIGNOFF PASS, 28 checks), and built the top's two ECO
stages and everything after them.

In that build the tile gave SIGNOFF PASS again (28 checks, release bars).
The top's new stages made the same ECO (repaired, 1,856 nets changed, no
DRC marker) and the same twins (67 cells, 7 of them drivers for slew, none
taken back), and its sign-off with the release bars gave SIGNOFF FAIL:
27 checks passed, ``slack``, ``electrical`` and ``record`` among them, with
the recorded figures (setup +5.3 ps at SS, hold +4.8 ps at FF, 4,675.5 um2,
209.74 mW), and three failed::

   FAIL  lvs          6 of 7 items passed, 330 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 43.857 um, ...
   FAIL  routing      5 of 16 items passed, 338 s
           fail rules/Corner_Spacing/M3: 2217 in .../routing/violations.txt: VDD and _00348_ at 111.231 75.354 um, ...
           fail rules/Min_Area/M2: 11111 in .../routing/violations.txt: _00051_ at 12.177 78.993 um, ...
   FAIL  drc          2 of 7 items passed, 828 s
           fail rule/V1.M2.EN.2: 29627 of 'enclosure of V1 by M2 on one side : 5nm' at (633.61, 111.39) in boarfish_rc, ...

(lines shortened).
The new route stage wrote its database after the extraction, where the
stage before had written it before, as every stage does.
Read back from such a database, the wires come out in DEF as runs of vias
without the segments between them: the DEF of ``7_eco_route.odb`` differs
from the trial's rerouted DEF from the first routed net on, and the
twins stage, which reads that database, passed the damage on to
``7_eco``.
Commit cab9d19 writes the database before extraction again.
The twins stage's own trial had read a database written so (the trial's
rerouted top), and wrote a DEF and a netlist byte for byte those of the
layout that passed sign-off; the make flow at cab9d19 has not been run.

The make flow at 5db2942
------------------------

``make signoff`` in a fresh clone of commit 5db2942 (the flow of cab9d19),
with ``build/`` linked to an empty folder, from 23:27.
It built the tile as every run of release 1.1 before it and gave SIGNOFF
PASS rc_tile with the release bars (28 checks, ``record`` included) at
01:22, and it was stopped at 01:55 in the top's detailed route, once the
run below had shown that it would fail the own checks.

Beside it, the build of the resumed run was copied and brought to 5db2942
in a clone of its own (the resumed build's tile and top up to the final
stage are byte for byte those of every run of release 1.1), and ``make
signoff-top``, ``make own-checks-final`` and ``make handoff top-image`` run
there.
Make rebuilt only the top's two ECO stages and what follows them.

* The ECO stages wrote a ``7_eco.def`` and a ``7_eco.v`` byte for byte
  those of the layout that passed sign-off and gave the recorded figures
  (Twins after the reroute): 1,856 nets changed, no DRC marker, 67 SLVT
  twins, 7 of them drivers for slew, none taken back.
* ``signoff run signoff/boarfish_rc.toml --release``: SIGNOFF PASS
  boarfish_rc, 30 checks passed (``drc``, ``routing``, ``lvs`` and
  ``record`` among them), with setup +5.3 ps at SS, hold +4.8 ps at FF,
  37,507 placed cells, 4,675.5 um2 and 209.74 mW.
* Own checks: scan shift through all 70 chains of the top and the 4 of the
  tile, four-state reset at both levels, cell total and clock insertion
  passed; flat timing failed at FF in both modes (below).
* ``make handoff`` stopped on its read-back of the top's shift SDC (below).

The own checks' figures::

   cell total: 375,667 cells (tile 21,135, top 37,507); hold buffers 13,494
     (tile 720, top 1,974), repair buffers 23,891
   clock insertion, clk pin to any flop, flat: 582.7 ps SS, 457.0 ps TT,
     390.7 ps FF (limit 595 ps at SS); tile 238.2 ps SS (share 250 ps)
   flat timing   func SS  setup +5.3 ps    hold +27.5 ps  PASS
                 func FF  setup +232.4 ps  hold -1.7 ps   FAIL (TNS -8.1 ps)
                 shift SS setup +541.3 ps  hold +27.5 ps  PASS
                 shift FF setup +665.0 ps  hold -1.7 ps   FAIL (TNS -8.1 ps)

Flat timing at FF
~~~~~~~~~~~~~~~~~

Every failing endpoint is a flop of tile 4 fed by tile 3 of the same pipe,
first ``u_tile_p0_s4/line1_tag[13]_reg`` from
``u_tile_p0_s3/rs_out_tag[13]_reg`` at -1.7 ps, then the same bit of pipe 1
at -1.5 ps and ``rs_in[33]``, ``rs_in[35]`` and others down to -0.6 ps.
Sign-off, which times the tiles from their Liberty models, reads the same
path at +19.5 ps, and the top's ECO repairs hold on the same models, so it
saw nothing to repair there.
Two things make the 21 ps:

* The models carry no on-chip variation inside the tile.
  ``write_timing_model`` wrote the same ``rc_tile_FF.lib`` from a session
  that read the tile's SDC with its 5% derates and from one that dropped
  them, and at the top a derate set on the tile instances moved none of
  their arcs.
  The model gives 167.9 ps from tile 3's clock pin to ``rs_out_tag[13]``
  where flat timing, derated early, finds about 159 ps; on the capture side
  the model's hold requirement at ``rs_in_tag[13]`` is 75.6 ps where flat
  timing, with tile 4's own tree and input cell derated, needs about 87 ps.
* The two tiles sit either side of the split of the channel tree: at FF
  tile 3's clock pin is reached through ``clk_channel_west`` at 157.6 ps and
  tile 4's through ``clk_channel_east`` at 232.1 ps, 74.5 ps later. That
  leaves the pair with the least hold slack of any two tiles (of the 441
  tile inputs under 40 ps on the models, 433 are tile 4's), so the missing
  variation shows there first.

Release 1.0 passed flat timing at +7.5 ps; how its channel tree's nets
were routed and what the pair read on its models were not looked up.

Two fixes were tried and not kept:

* A buffer in front of every tile input that another tile drives and whose
  hold on the models was under 28 ps (commit 9463b69, reverted at 38d9aff).
  There were 361 such inputs, all of tile 4.
  The gaps between tile columns are 4.54 um wide with 2.16 um keep-outs
  from each tile, so they hold no site, and legalisation put the buffers up
  to 76 um away in the middle channel; the incremental global route of the
  ECO then took the non-default rule off ``clk`` to reduce congestion and
  had not finished after 20 minutes, and the run was stopped.
* The SLVT twin of ``clk_channel_east`` or the RVT twin of
  ``clk_channel_west``, which would keep every wire, measured in a session
  on the signed-off top: tile 3 to tile 4 gained 4.5 and 6.2 ps on the
  models, and the top's worst hold at FF fell from +4.8 ps to +2.5 ps and
  to -0.7 ps on other paths between the halves.

The 74.5 ps come from the route, not from the tree as built: after the
clock tree stage the tiles' clock pins lay within 27.5 ps of each other at
FF on placement estimates (``reports/cts_summary.txt``).
They arise on the root net of the channel tree, which ``clk_channel``
drives to the two half buffers 150 um either side of it: the router put
its west branch on M6 (1,782 ohm in the extraction) and its east branch on
M4 (2,748 ohm), and at FF the east half buffer's input sees 67.2 ps of wire
delay and a 203 ps slew, where the west one sees 19.9 ps and 72 ps.
The nets of the two halves themselves are alike (2.5 kohm each, 27 and
23 fF).
So the fix belongs to the route stage: the channel tree's root and branch
nets kept to the same low-resistance layer on both sides, so that tile 4
is not clocked later than the tree meant.
It has not been made or tried in a full route.
One global route of the top's clock tree stage with the clock nets held to
M6 and M7 (``set_routing_layers -clock M6-M7``), beside one with the stock
range, both in sessions of their own on the database of the runs above,
routed with no overflow and put the root net's guides on M6 and M7 on both
sides; on global-route estimates the hold of ``rs_in_tag[13]`` of tile 4
at FF came out at +69.7 ps against +54.6 ps with the stock range, and the
top's worst hold at FF at +2.1 ps against -10.9 ps, with setup at SS
-95.4 ps against -83.1 ps before repair.
Global-route estimates read the pair 35 ps kinder than the routed
extraction with the stock range, so this points a direction and proves
nothing.

The route stage was then run in full with that one line added to
``flow/boarfish_rc/route.tcl`` (not committed), on a copy of the same
build, and the final stage after it; both ran by make, and the detailed
route ended with no marker.
Timed on the final stage's extraction in a session of its own (tiles on
their models, scan inputs' hold in shift as the ECO times them), against
the same session on the committed flow's final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock clock layers
     - Clock nets on M6 and M7
   * - Clock pins of tile 3 and tile 4, FF
     - 153.7 and 235.3 ps (81.6 apart)
     - 154.7 and 175.1 ps (20.4 apart)
   * - ``clk_channel_east`` stage, FF
     - 98.4 ps
     - 44.3 ps (``clk_channel_west`` 38.8 ps)
   * - Hold at ``u_tile_p0_s4/rs_in_tag[13]``, FF, models
     - +12.4 ps
     - +73.9 ps
   * - Setup at SS, before the ECO
     - -23.9 ps
     - -21.6 ps
   * - Hold at FF, before the ECO
     - -25.5 ps
     - -69.7 ps, 10 endpoints under 0; the two worst are scan-input
       paths (``scan_in[64]`` into ``u_cfg.u_req_sync.stage1``, and
       ``access_rdata[25]_reg/SI``), the rest -7.8 ps and better
   * - Slew and load violations, final stage's report
     - 0
     - 18

The clock mean latency at SS fell from 529.6 to 479.4 ps, so the port
references and the strips moved against the tiles, which is where the
new hold misses lie; the ECO repairs hold at such endpoints, but that
layout has not been taken through the ECO, sign-off or flat timing.


Hand-off SDC read-back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` reads each resolved SDC back against the project's SDC
and stops when their worst slacks differ by more than 0.5 ps.
On this top the shift mode's worst hold, ``scan_in[64]`` into
``u_cfg.u_req_sync.stage1``, came out at 4.01 ps with the project's SDC and
6.90 ps with the hand-off SDC.
The port delays count from the register nearest the mean clock arrival,
and the SDC helper leaves hardened blocks out of that mean only where it
finds them in the database: the read-back ran in sta alone, where the
tiles' clock pins counted into the mean (503.6 ps against 528.8 ps), and
the project's SDC took ``bus_return_data[31]_reg`` as its reference where
the hand-off SDC, written in OpenROAD, names ``column_wdata[2]_reg``.
Since commit d73a63d the read-back runs in OpenROAD with the kit's LEF and
the tile's abstract, as the writer and sign-off do, and both modes of both
levels agree to 0.00 ps on this top.

The tile's ECO route
~~~~~~~~~~~~~~~~~~~~

A clean run at 9463b69 (started at 01:55 to carry the first fix above)
stopped in the tile's ECO stage: its detailed route ended on ``DRT-1231``,
a pin without an access point (``line1_regs[131]_reg/SE``, on a net that
the ECO had not touched).
Its clock tree stage had written another ``5_cts.odb`` than the run at
5db2942 and the resumed run from the same placement: the detailed placement
after the tree mirrored 4,289 cells where they mirrored 4,290, and no other
figure in the stage's log differs.
Other runs shared the machine with it, as with earlier runs, so the stages
repeat exactly at a fixed thread count only as far as the runs compared so
far have shown, and the same commit can give a different tile.
A trial of the tile's ECO stage that, on ``DRT-1231``, destroyed the wire
of the reported pin's net (``net105``, the scan enable), routed the tile
globally again and ran the detailed route once more (not committed) got
past the error, but its detailed route stood at 97 markers from its first
iterations to its 60th and last: 95 of them M1 and M2 spacing between
clock nets and the supply rails, one short and one cut spacing.
The route stage of that tile had ended with none.
The ECO stage of the other runs' tile, from its 4,290 mirrored cells,
routes with no marker.
So a tile that differs by one mirrored cell can leave the tile's ECO
unroutable as it is written; the ECO stage needs a fallback that routes
the tile's signal nets again from fresh global routes, as the top's ECO
does, and the clock tree stage's placement needs to repeat exactly. Neither
has been made.

Builds with the AXI slave's mend
--------------------------------

The mend of the AXI slave (runs, AXI reset during a handshake) changes the
top only, so the tile's stages have the same inputs as at 5db2942.
Two builds were started from an empty build folder on a new machine.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Build
     - Course
   * - first (tile at 98fb03b, top at 9ab3e41)
     - the tile's clock tree mirrored 4,289 cells; tile route clean after
       nine iterations, final stage setup +16.9 ps at SS and hold +5.1 ps
       at FF; the ECO's incremental route stopped on ``DRT-1231``
       (``line1_regs[131]_reg/SE``) in its second iteration, at 97
       markers, as at 9463b69
   * - second (``make signoff`` at f058a55)
     - the tile's clock tree mirrored 4,290 cells; stopped in the tile's
       route and resumed at 4d9d6ec, so it is no release run

Clock tree stages from the same ``4_place.odb`` (identical in every build):

.. list-table::
   :header-rows: 1

   * - Run
     - Mirrored cells
     - ``5_cts.odb``
   * - 5db2942 clean run, and the run resumed from its placement
     - 4,290
     - not kept
   * - 9463b69 clean run
     - 4,289
     - not kept
   * - first build
     - 4,289
     - md5 82d1fd80
   * - second build
     - 4,290
     - md5 e57a1525
   * - two more runs of the stage in build folders of their own
     - 4,289 each
     - md5 82d1fd80 each

Nothing else in the stage's log differs, and the HPWL before the mirroring
is the same in every run, so the step that differs is
``optimize_mirroring`` after the last detailed placement.

Commit 2056b71 leaves ``optimize_mirroring`` out of the tile's clock tree
stage.
Four runs of the stage from the same placement then wrote the same
``5_cts.odb`` (md5 8f9d7d41), two of them beside other runs.
The same commit makes the tile's ECO catch a detailed route that stops or
leaves markers, destroy every net's wire and route again on the guides of
its incremental global route.
On the first build's tile that fallback started after ``DRT-1231`` in the
second iteration, and every pin then had an access point
(``#stdCellPinNoAp = 0``).
It did not route that tile clean: from 7,996 markers after its first
iteration it fell to 113 by the sixth and stood at 102 after the twelfth,
about the 97 that the incremental route had kept, when it was stopped to
free the machine.
So the fallback gets past a pin without access but has not been seen to
finish a tile.

The tile without ``optimize_mirroring`` routed clean in nine iterations
with no global-route overflow, and its final stage read setup +18.3 ps at
SS and hold +5.4 ps at FF (2,910.5 um2).
Its ECO added 19 hold buffers, and the incremental route stopped in its
second iteration, at 85 markers, on another flop of the same delay line::

   [ERROR DRT-1231] Pin line1_regs\[226\]_reg/SE does not have access point

Detailed placement had shifted cells by 13.0 um in all (0.6 um at most).
With every cell that the repair left alone locked around the legalization
(commit baad509), only the new cells moved (10.8 um in all, 1.6 um at
most), and the route stopped on the same pin in the same iteration, at 83
markers.
So shifted flops are not the cause, and the tile of 5db2942 routed its
ECO clean for some other reason that is not yet known.
Both failures are on the scan enable pin of a ``line1_regs`` flop.

Commit 0265998 reroutes, besides the nets whose pins changed, every net
of the 44 cells in the same row within 0.5 um of a new cell, legalizes
the new cells with a site free on each side, and restarts the route with
the nets of the flop named by ``DRT-1231``.
The route stopped on the same pin in the same iteration; the restart ran
to the router's last iteration and kept 99 markers (26 M1 and 57 to 66
M2 spacing, with a few shorts) from the 8th to the 60th iteration.
The 26 M1 spacing markers stand in every incremental route of this tile
from its first iteration, with or without the extra nets, so the
incremental route on this database does not converge, whatever the
cause.

From commit 0610aab the ECO first repairs hold by threshold voltage:
the cell of each short hold path nearest to its endpoint takes its RVT
twin, which is slower and has the same outline and pin shapes, so no
wire changes and the final stage's extraction stays valid.
A swap that leaves a setup path through its cell under 10 ps is taken
back.
New cells and the incremental route run only where swaps leave the tile
failing.
On this tile 18 inverters between ``line2_regs`` and ``line3_regs`` and
2 flops (``configuration.rgb_bias_reg``, ``line2_regs[1]_reg``, each the
startpoint of a path with no gate between the flops) were swapped in two
rounds: hold at FF +5.4 to +8.0 ps, setup at SS +18.3 ps as before, no
net rerouted, 2,910.5 um2 (run tile_eco_rvt_0610aab).
``signoff run signoff/rc_tile.toml --release`` on that tile gave SIGNOFF
PASS rc_tile (28 checks, record included): setup +29.9 ps, hold +2.1 ps at
FF from ``rs_in_tag[18]`` into ``line1_tag[18]_reg``, which the ECO's
two-corner session reads at 8 ps or more, 2,887.9 um2 and 12.667 mW.
Its scan shift, four-state reset and clock insertion checks passed (latest
insertion 240.5 ps at SS, limit 250).
From commit e11a3f7 the tile's ECO reads the swap procedure from
``flow/vt_hold.tcl``, which the top's ECO reads too; run again in a
folder of its own on the same ``6_final.odb``, the stage wrote a
``7_eco.odb`` and a netlist byte for byte those of 0610aab.

The top was built from RTL on that tile's views in the same build folder,
with the clock nets on M6 and M7 (9ab3e41) and 14 threads in its detailed
routes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Course
   * - placement, clock tree
     - setup -8.7 ps at placement; after the tree +0.8 ps at SS and hold
       +5.9 ps at FF, insertion 525.4 ps at SS
   * - route
     - global route without overflow; setup -114.6 ps at SS on its
       estimates after repair; detailed route clean after its last
       iteration, 64 minutes for the stage; extracted, setup -19.9 ps
       and hold -6.6 ps at FF (run top_route_0610aab)
   * - ECO, first session
     - 293 cells to other threshold voltages and 158 hold buffers on the
       final stage's extraction, then every non-clock net routed again,
       clean
   * - ECO, second session at 0610aab
     - 2 SLVT twins for setup; setup +7.0 ps at SS, but hold -7.9 ps at FF
       from ``u_fc0.u_config.wdata_q[13]_reg`` into east final-combiner
       flops, which the reroute had moved (run top_eco_0610aab)
   * - the same at fdcc4a1
     - RVT twins on hold paths under 8 ps: 14 cells, hold +8.1 ps at FF;
       ``signoff run --record`` gave SIGNOFF PASS (29 checks, the record
       itself not applicable) and wrote the top's rows of
       ``runs/signoff.csv``; flat timing then failed at FF by 1.5 ps, tile
       7's ``rs_out_tag`` outputs into ``u_fc0.tag1`` and ``u_fc1.tag1``,
       where the tile's model read +8.1 ps: the model gives those outputs
       9.6 ps more clock to output at FF than flat timing does
   * - the same at 42db487
     - RVT twins up to 20 ps where the path starts in a tile: 82 cells,
       no wire changed; setup +7.0 ps at SS, hold +9.6 ps at FF in the
       ECO's session
   * - sign-off at 42db487
     - ``signoff run signoff/boarfish_rc.toml --release``: SIGNOFF PASS
       boarfish_rc, 30 checks, record included against the figures of the
       fdcc4a1 run; setup +7.0 ps at SS (``u_fc0.f1[5]_reg`` into
       ``u_fc0.ef2[0]_reg``), hold +9.6 ps at FF
       (``u_fc0.gen_gate[3].u_gate.enable_reg`` into ``out0_valid_reg``),
       4,643.6 um2, 209.71 mW for the block at TT, 34 exceptions
   * - flat timing at 42db487
     - ``make check-flat-timing``: func SS setup +7.0 ps and hold +28.1 ps,
       func FF hold +1.4 ps, shift SS hold +28.1 ps, shift FF hold
       +1.4 ps; all pass

Comparison with release 1.0
---------------------------

``scripts/compare_signoff.py`` lists every sign-off figure that moved by
more than 1% or 1 ps.

rc_tile, release run of release 1.0 against the tile's ``--record`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Why
   * - ``placed_cells``
     - 22,163
     - 21,135 (-4.6%)
     - 1,029 fewer hold cells: 720 where there were 1,749
   * - ``cell_area_um2``, ``utilisation_pct``
     - 2,943.7, 61.8
     - 2,889.7 (-1.8%), 60.7
     - 1,749 BUFx2 (127.5 um2) gave way to 715 HB4xp67 and 5 BUFx2
       (73.3 um2)
   * - ``power_mw``, ``workload_energy_nj``
     - 13.051, 37.33
     - 12.670 (-2.9%), 36.24
     - combinational power -7.6% (fewer buffers switching with the data),
       internal -4.1%, switching -1.1%, leakage -4.4%; sequential +1.4%,
       the flops' SI pins on other nets
   * - ``setup_slack_func_SS_ns``, ``_TT_ns``
     - +27.9, +84.3 ps
     - +29.3, +85.4 ps
     - other hold cells on the paths that the worst setup paths share
   * - ``hold_slack_func_SS_ns``, ``_TT_ns`` (and ``shift``)
     - +14.4, +10.5 ps
     - +11.7, +9.0 ps
     - the worst hold paths at SS and TT now end on one delay cell where
       two or three BUFx2 were; FF, the corner that hold repair aims at,
       stays at +3.1 ps against +3.2
   * - ``setup_slack_shift_*``
     - +3,396 to +3,668 ps
     - +3,338 to +3,637 ps
     - shift paths hop between leaf nets in the new scan order, so their
       longest wires are longer
   * - ``port_skew_ns``
     - 17.1 ps
     - 19.5 ps
     - the same tree, with its wires routed among other cells
   * - ``vias``, ``wire_length_M3`` to ``_M6``
     - 235,133
     - 229,823 (-2.3%); M3 +3.5%, M4 -1.3%, M5 +2.4%, M6 -8.2%
     - other routes; total wire length 119,969 um against 119,110 (+0.7%)
   * - ``drc_stock_markers``
     - 19,712
     - 19,222 (-2.5%)
     - markers of the kit's stock deck, which sign-off reads as a
       reference, not violations (``drc_violations`` is 0 in both)
   * - ``rtl_simulation_s``
     - 0.191 s
     - 0.139 s
     - time on the machine, not a design figure

boarfish_rc, release run of release 1.0 against the sign-off of the trial's
top with the twins (SIGNOFF PASS, above); the release run's top failed on
routing, drc and lvs alone, with the same figures otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 trial
     - Why
   * - ``placed_cells``, ``cell_area_um2``
     - 38,533, 4,759.3
     - 37,507 (-2.7%), 4,675.5 (-1.8%)
     - 624 fewer BUFx2 port buffers, their delay cells counting as hold
       cells; 1,974 hold cells against 2,359
   * - ``power_mw``, ``macro_power_mw``, ``workload_energy_nj``
     - 216.04, 208.82
     - 209.74 (-2.9%), 202.72 (-2.9%)
     - the sixteen tiles at 12.67 mW each; the top's own cells 7.02 mW
       against 7.23: combinational -14.7% (fewer delay and port cells
       switching with the pixels), internal -3.1%, switching -2.3%, clock
       +1.8%
   * - ``ir_drop_pct``, ``ir_drop_mv``
     - 0.74%, 5.18 mV
     - 0.67%, 4.66 mV (-10%)
     - the lower power over the same grid
   * - ``setup_slack_func_*``, ``setup_slack_shift_*``
     - +7.4 ps at SS
     - +5.3 ps at SS; FF -18.1 ps, TT -14.8 ps, shift -8.3 to -11.3 ps
     - at SS the worst paths, in the final combiners, are mended by the
       twins to the 5 ps margin after the reroute, where release 1.0's
       repair aimed at 10 ps before it and kept +7.4; the worst paths at
       the other corners were not traced one by one
   * - ``leakage_power_mw``
     - 0.0522
     - 0.0528 (+1.1%)
     - 67 cells are SLVT twins
   * - ``clock_arrival_aclk_*``
     - 143.0 ps at SS
     - 145.0 ps at SS (+2.0), +1.3 ps at TT
     - the ``aclk`` tree, routed again among other cells; not traced
       further
   * - ``hold_slack_func_FF_ns`` and shift
     - +7.7 ps
     - +4.8 ps; +9.0 and +5.6 ps better at SS and TT (shift +7.4 and +4.3 ps)
     - other endpoints are the worst; the ECO repairs to 12 ps on its own
       session's timing
   * - ``clock_latency_ns`` and ``clock_arrival_clk_*``, ``clock_skew_ns``,
       ``clock_slew_ps``, ``port_skew_ns``
     - 521.7, 97.7, 35.1, 48.9
     - 529.6 (+7.5 to +7.9 ps at every corner), 119.9, 28.9, 64.8
     - the top's tree, built again against the new tile's views (strip
       level 28.7 ps against 30.8 ps, east strip balanced to 10.7 ps
       against -5.0 ps), and routed again; the ``clocks`` check passes, and
       the causes of each figure were not traced further
   * - ``wire_length_um`` and by layer, ``vias``, ``wire_capacitance_*``
     - 282,329 um
     - 289,961 um (+2.7%; M3 +7.3%, M5 +7.4%), vias -2.8%, capacitance
       +2.3%
     - the scan chains in clock order hop between the top's leaf nets,
       which lie further apart than the tile's
   * - ``drc_stock_markers``
     - 233,448
     - 230,965 (-1.1%)
     - the stock deck's reference markers; ``drc_violations`` is 0

Pins against release 1.0
------------------------

``scripts/pin_list.tcl`` lists a database's die area and every pin shape.
Release 1.0's floorplan and power grid stages were run again from a clean
clone of eb9140a, and their pin lists were compared with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (eb9140a)
     - Compared with
     - Pin shapes
     - Result
   * - rc_tile
     - ``3_pdn.odb``
     - the tile's ``7_eco.odb`` of tile_eco_rvt_0610aab
     - 815 (789 signal, 26 supply)
     - identical
   * - boarfish_rc
     - ``2_floorplan.odb``, ``3_pdn.odb``
     - the same stages at 0610aab, and the top's ``7_eco.odb`` of
       top_make_fdcc4a1
     - 1,146 (1,014 signal, 132 supply)
     - identical

The die areas are equal too.
