# Boarfish-RC

Boarfish-RC is the register combiner of one raster cluster of a desktop GPU.
It takes two pixels a cycle from the texture unit, runs each through eight
general combiner stages and a final combiner, and hands RGBA and the pixel tag
to the ROP exactly 37 cycles later.
It is built on ASAP7 for 1.06 GHz (943 ps) in two levels: the stage tile
`rc_tile`, hardened once and placed sixteen times, and the top level
`boarfish_rc` with the input port registers, the final combiners, the
configuration controller and an AXI4-Lite slave on its own clock.

![Routed top boarfish_rc after its ECO, M2 to M6, tiles included (make top-image, release 1.1 layout at 42db487)](doc/images/boarfish_rc.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the chip team's data sheet is `doc/integration.rst`, the
deliverables are listed in `doc/release.rst`, and the review findings with
their tests are in `doc/design_review.rst`.

## Releases

| | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Commit | eb9140a, built by the release run at baf0851 (runs/release_run.rst) | not released; the figures below are the layouts of the make flow with the AXI slave's mend, the tile at 0610aab and the top at 42db487, each with SIGNOFF PASS and the release bars (runs/release_1_1.rst, Builds with the AXI slave's mend) |
| Cells after routing, block | 393,141 | 375,188 |
| Hold buffers, block | 30,343 | 12,823 |
| Cell area, tile / top | 2,943.7 / 4,759.3 um2 | 2,887.9 / 4,643.6 um2 |
| Power at TT, workload, tile / block | 13.051 / 216.04 mW | 12.667 / 209.71 mW |
| Setup slack at SS, tile / top | +27.9 / +7.4 ps | +29.9 / +7.0 ps |
| Hold slack at FF, tile / top | +3.2 / +7.7 ps | +2.1 / +9.6 ps |

Release 1.0 stays buildable: check out eb9140a (tag `release-1.0`) and run
`make signoff`.
Release 1.1 mends the AXI slave's handling of an AXI reset (commit ceb5bd6,
runs/axi_reset.rst): an access is taken only where its handshake completes,
and `aresetn` holds `s_axi_bvalid` and `s_axi_rvalid` low.
It also changes the flow at the clock tree stage, the top's placement, the
top's route and both ECOs, not the outline or the pins:
hold repair with the kit's delay cells at both levels, scan chains ordered
by clock arrival after the tree, delay cells as the port buffers of the
top's pixel inputs (runs/hold_causes.rst), the top's clock nets routed on
M6 and M7 only, so that tile 3 and tile 4 are clocked alike
(flow/boarfish_rc/route.tcl), no `optimize_mirroring` in the tile's clock
tree stage, a tile ECO that repairs hold by swapping cells for their RVT
twins, and a top ECO that keeps the clock routes through its reroute, then
mends setup by SLVT twins and hold by RVT twins, all of which keep every
wire (runs/release_1_1.rst).

### Release 1.1 targets

The release 1.1 column gives the layouts of the make flow with the AXI
slave's mend (runs/release_1_1.rst, Builds with the AXI slave's mend).
Every target of this table is met there, and the figures are final only
once one unbroken release run has passed.

| Figure | Release 1.0 | Release 1.1 target | Release 1.1 |
| --- | --- | --- | --- |
| Hold buffers, block (`make check-cell-total`) | 30,343 | at most 15,000 | 12,823 (tile 702, top 1,591) |
| Cells after routing, block | 393,141 | fewer | 375,188 (tile 21,117, top 37,316) |
| Cell area (sign-off `cell_area_um2`) | tile 2,943.7 um2, top 4,759.3 um2 | smaller at each level | tile 2,887.9 um2, top 4,643.6 um2 |
| Power at TT, workload (sign-off `power_mw`) | tile 13.051 mW, block 216.04 mW | lower at both levels | tile 12.667 mW, block 209.71 mW |

## Targets and results

Every figure below is release 1.0's, from its release run at commit
baf0851 (runs/release_run.rst); release 1.1's are in the tables above.

| Target | Limit | Tile | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup +27.9 ps | setup +7.4 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +3.2 ps at FF | +7.7 ps at FF | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 | | func and shift at SS and FF: setup +7.4 ps, hold +7.5 ps at FF | `make check-flat-timing` |
| Latency per tile | <= 7 cycles | 4, spread 0 | | `rc_tile test=workload` |
| Latency, input pins to output pins | <= 66 cycles | | 37, spread 0 | `boarfish_rc test=workload` |
| Throughput | 2 pixels a cycle, 2.12 Gpixel/s | 1.0 per tile | 2.0 a cycle, 2.12 Gpixel/s at 943 ps | `boarfish_rc test=workload` |
| Clock insertion, `clk` pin to any flop | <= 595 ps | 236.7 ps at SS (share 250 ps) | 567.5 ps at SS, 438.6 ps at TT, 365.8 ps at FF, flat, tiles included | `make check-clock-insertion-tile`, `make check-clock-insertion` |
| Port register skew | <= 47.2 ps (5% of the period) | 17.1 ps at SS | 35.4 ps at SS, 34.3 ps at TT, 33.0 ps at FF | sign-off `clocks` |
| Slew | <= 320 ps | worst 262.2 ps at SS | worst 292.5 ps at SS | sign-off `electrical` |
| SLVT share | <= 35% of cells | 0% | 1.2% (461 of 38,532 cells, from the ECO) | `make check-slvt-final` |
| Register loads after placement | <= 32 | 15 | 17 | `make tile-checks`, `make top-checks` |
| Scan chains | <= 1,000 flops | 4 chains of 650 and 651 | 70 chains; the top's own hold 655 each and 97 on `aclk`; every flop of every chain checked after every shift | `make check-scan-tile`, `make check-scan-top` |
| Tile utilization | 58% | 57.9% placed, 61.8% after clock tree and hold repair | | `make check-floorplan`, sign-off `placement` |
| Outline | 5,104 um2 tile, 103,040 um2 top | 71.064 x 71.820 um, 5,103.8 um2 | 664.848 x 154.980 um, 103,038 um2 | sign-off `goals` |
| Channels | <= 10 um | | gaps 4.54 um, middle channel 9.05 um | `make check-floorplan` |
| Aspect ratio | about 4:1 | | 4.29:1 | `make check-floorplan` |
| Static IR drop | <= 3% per rail | 0.22% (share 1%) | 0.74% (5.2 mV, share 2%) | sign-off `ir` |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Power, workload at TT | | 13.05 mW | 216.0 mW, tiles included | sign-off `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | `make signoff` |

The requirements estimate the block at about 335,000 placed cells.
That figure was made with `SPARE_REGS` at 2 (a 393-bit register set); at 1,
the smallest accepted value, the register set is 353 bits, and the plan is
corrected to the placed tile and top (specification, Main sizes and
margins).

| Cells | Estimate | Corrected plan | Measured |
| --- | --- | --- | --- |
| Placed, taps and fill aside | 335,000 | 358,500 (16 x 20,209 + 35,166) | 358,510 |
| After routing, with clock trees and hold buffers | | 393,000 | 393,141 (tile 22,163, top 38,533) |

`make check-cell-total` gives the routed figure by kind: 289,853 logic,
44,988 flops, 309 clock gates, 3,131 clock tree cells, 30,343 hold buffers and
24,517 repair buffers.

## Release status

**Release 1.0** is commit eb9140a (tag `release-1.0`). Its figures come from
one `make signoff` run in a clean clone of commit baf0851, from an empty
build folder, with nothing changed while it ran: both levels were built from
RTL to GDS, ECOs included, and gave SIGNOFF PASS with the release bars
(`signoff run --release`), and every own check passed
(runs/release_run.rst).
The commits from baf0851 to eb9140a change only documents and comments.

**Release 1.1** mends the AXI slave's handling of an AXI reset and takes
area and power back from the hold and repair buffers (runs/hold_causes.rst).
It is not released: its layouts give SIGNOFF PASS at both levels, and its
release run is still to be made.
The mend is commit ceb5bd6: with it the locked top bench passes all 12
runs, including the `axi_reset` run that fails on the RTL before it, and
coverage and mutants pass (runs/axi_reset.rst); the slave's unit bench
(`make check-axi-slave`) is in CI.
The mend leaves the tile's RTL alone.
The top's route now holds its clock nets to M6 and M7, since the make
flow at 5db2942, whose layouts gave SIGNOFF PASS with the release bars at
both levels, failed flat timing at FF by 1.7 ps from tile 3 into tile 4
with the channel tree's root net on M4 to the east and M6 to the west
(runs/release_1_1.rst).
The first two builds with the mend on this machine showed that the tile's
clock tree stage wrote one of two databases from the same placement: its
`optimize_mirroring` mirrored 4,289 cells in four runs and 4,290 in three
(runs/release_1_1.rst, Builds with the AXI slave's mend).
From commit 2056b71 the stage leaves that step out, and four runs wrote
the same database byte for byte.
On that tile the incremental detailed route of the tile's ECO stopped on
`DRT-1231` and, restarted, kept 99 markers through 60 iterations; on the
4,289 tile it stopped on `DRT-1231` too.
From commit 0610aab the tile's ECO repairs hold by swapping cells for
their RVT twins, which have the same outline and pins, so no wire changes
and no route runs: 20 swaps took hold at FF from +5.4 to +8.0 ps with
setup unchanged (+18.3 ps at SS).
That tile gave SIGNOFF PASS rc_tile with the release bars (28 checks,
record included): setup +29.9 ps and hold +2.1 ps at FF
(`rs_in_tag[18]` into `line1_tag[18]_reg`).
The top was then laid out from RTL on that tile's views by the make flow
(runs/release_1_1.rst, Builds with the AXI slave's mend).
Its route, with the clock nets on M6 and M7, was clean at 14 threads, and
its ECO rerouted every non-clock net clean.
After that reroute hold at FF read -7.9 ps from `u_fc0.u_config` into
east final-combiner flops, and flat timing then found tile 7's tag outputs
into the final combiners 1.5 ps short at FF where the tile's model gave
+8.1 ps.
From commit 42db487 the ECO's second session gives cells on hold paths
under 8 ps, and under 20 ps where the path starts in a tile, their RVT
twins: 82 cells, no wire changed.
That top gave SIGNOFF PASS boarfish_rc with the release bars (30
checks): setup +7.0 ps at SS, hold +9.6 ps at FF, and every own
check passed: scan shift through every chain and four-state reset at both
levels, cell total, clock insertion at both levels (top 490.8 ps at SS,
limit 595), flat timing in both modes at SS and FF, register loads, the
floorplan targets and the SLVT share (top 0.8%).
Both levels keep release 1.0's die and every pin shape (runs/release_1_1.rst,
Pins against release 1.0).
`runs/signoff.csv` holds the top's figures from a `--record` run on the
layout before the 20 ps tile margin (14 RVT twins), and the release bars'
record check passed against it on the final layout, whose worst hold at FF
is +9.6 ps (`u_fc0.gen_gate[3].u_gate.enable_reg` into `out0_valid_reg`)
and worst setup at SS +7.0 ps (`u_fc0.f1[5]_reg` into `u_fc0.ef2[0]_reg`).
The build clone's only uncommitted file while the top's ECO and hand-off
ran was that `runs/signoff.csv`, which is why their manifests name commit
42db487 with `-dirty`.
The RTL changed at commit ceb5bd6 from the one frozen at a21cf7e, and the
testbenches and their cases are those of the lock (`signoff lock` passes).
`.ci/run` passed on clean clones at 44c803f, 5ea3ef3, 2b81517 and 0632779
(12 passed, 0 failed each), and at a52199e, 646744a, 7f50a31, b4bb532,
9b06a34 and 34b98f0 (13 passed, 0 failed each); the commits after 34b98f0
change only the README.

## What is signed off and what is open

Signed off, in the release run of release 1.0:

* Both levels: SIGNOFF PASS rc_tile and SIGNOFF PASS boarfish_rc with the
  release bars, the top with the tile's own sign-off run beside it (`levels`)
  and nothing in `signoff/pending`.
* Every own check: scan shift through every chain of both final netlists
  against their scan chain descriptions, four-state reset at both levels,
  clock insertion, flat timing, SLVT share, register loads, cell total and
  the floorplan targets.
* The hand-off views of both levels (`doc/release.rst`), each listed in its
  manifest with its database and the commit that database was built from.

Signed off for release 1.1, on the layouts of the make flow at 0610aab
(tile) and 42db487 (top), outside a release run:

* Both levels: SIGNOFF PASS rc_tile (28 checks) and SIGNOFF PASS
  boarfish_rc (30 checks) with the release bars, the top with
  the tile's sign-off run beside it, and nothing in `signoff/pending`.
* Every own check on those layouts: scan shift through every chain and
  four-state reset at both levels, cell total, clock insertion at both
  levels (top 490.8 ps at SS, limit 595), flat timing in both modes at SS
  and FF, register loads, the floorplan targets and the SLVT share (top
  0.8%).
* The hand-off views of both levels (`make handoff`), each listed in its
  manifest with its database and commit, and the top's picture above
  (`make top-image`).

Checked in CI and by make:

* Bit-exact model; testbenches at both levels pass every run (`design`,
  `bench`, `coverage`, `mutants`), with 100% line and branch coverage on the
  tile and 99% on the top; mutants tile 30 of 30 and 20 of 20, top 29 of 30
  and 19 of 20 (control mutant 106, below).
* `make check-axi-slave`: the AXI slave's unit bench, which checks every
  request that reaches the core against the accesses that the master
  transferred, across AXI resets, and fails on the slave before the mend
  and on control mutant 106 (runs/mutants.rst).
* The overlap window's edges, each side of both edges on both pipes, and a
  run that catches top mutant 0 (runs/mutants.rst).
* `make prove-mutant10`: top mutant 10 changes no output while `test_mode`
  is low (runs/mutant10_proof.rst).

Open for release 1.1:

* The release run: one unbroken `make signoff` from a clean clone and an
  empty build folder at one commit, then `make handoff top-image`.
  The layouts above were built by make in one build folder over two
  sessions, with the stages rerun as the flow changed, so they are no
  release run.
* Flat timing at FF holds only +1.4 ps of hold (`make check-flat-timing`),
  and the tile's sign-off hold at FF is +2.1 ps: both pass, with little to
  spare.
* The input ports of both levels keep one delay cell for each endpoint
  (375 in the tile, about 680 at the top besides the 626 port delay cells,
  as counted at 5db2942), and the tile's delay line one for each of 320
  endpoints: their clock branches stay 20 to 30 ps apart at FF
  (runs/hold_causes.rst).

Open for both releases, none of them against sign-off:

* Top mutant 10 stays a survivor of the mutant draw. It shows only after a
  `test_mode` pulse, which the specification follows with a reset, and no
  bench run checks that case.
* Control mutant 106 of the top's draw after the AXI slave's mend
  re-issues the previous access when a handshake is cut off; the top bench
  cannot see it, and the slave's unit bench catches it
  (runs/mutants.rst).
* The overlap window's edges are tested only for writes held by traffic; a
  write issued to idle pipes lands at an edge the bench cannot see from the
  pins.
* The limitations an integrator must know are in `doc/integration.rst`,
  section Known limitations.

## Running it

The project needs these tools on `PATH`: `signoff` (the project's sign-off
command), `yosys` with `read_slang`, `sby` with `yosys-abc`, `openroad`,
`sta`, `verilator`, `iverilog`, `klayout`, `python3` and GNU make, with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`build/` holds every generated file and may be a link to another disk.
A stage is rebuilt when the content of one of its inputs changes, never for
a file date.
The thread counts are fixed (`THREADS=4`, `THREADS_ROUTE=8` for the tile's
detailed route, `TILE_ECO_THREADS_ROUTE=14` for the tile's ECO route where
it runs, `TOP_THREADS_ROUTE=14` for the top's), and every stage that ran
more than once at the same counts repeated exactly, once the tile's clock
tree stage left out `optimize_mirroring` (Release status).

| Command | What it does |
| --- | --- |
| `.ci/run` | the landing checks (`make ci`): model self-test, bench, coverage and mutants at both levels, the mutant 10 proof, the AXI slave's unit bench, the tile flow through placement, early sign-off of both levels, floorplan and scan targets |
| `make tile-eco`, `make top-eco` | one level from RTL through routing and its ECO stage to GDS |
| `make signoff` | every level from RTL to GDS, then `signoff --release` at each level and the project's own checks (`SIGNOFF_FLAGS=` for a plain run) |
| `make own-checks` | scan shift, four-state reset, cell total, clock insertion, flat timing, SLVT share, register loads and the floorplan targets |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC per mode and scan chain description of both levels, with manifests, under `build/handoff/` |
| `make scan-chains` | the scan chain descriptions of both final netlists, under `build/checks/scan_chains/` |
| `make prove-mutant10` | the formal proof for top mutant 10 |
| `make check-axi-slave` | the AXI slave's unit bench, with `AXI_SLAVE_RTL=` for another copy of the slave |
| `make top-image` | the top's picture above, from its final GDS |

To rebuild release 1.0, check out eb9140a (tag `release-1.0`) in a clean
clone and run `make signoff`, then `make handoff top-image`.
At this commit `make signoff` builds the release 1.1 flow (Release status).
In release 1.0's release run `make -j2 signoff` took 3 h 17 min from an empty build
folder (the Makefile runs one tool at a time, so `-j2` changed nothing): the
tile and its sign-off 1 h, the top's stages 1 h 36 min, of which detailed
route and the ECO with its reroute took about 40 minutes each, the top's
sign-off 14 min and the own checks 28 min.
`make handoff top-image` took 5 min more.
The test command is `.ci/run`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file; `rtl/rc_params.vh` sets `SPARE_REGS` |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | testbenches, vector generators and generated vectors (`tests/cases/`), own check benches |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make rules |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration and locked limits; open items, while there are any, in `signoff/pending` |
| `designs/` | design files read by `signoff` |
| `runs/` | run table and run records |
| `formal/` | the formal proof for top mutant 10 |
| `doc/` | specification, interfaces, integration notes, release note and design review |
