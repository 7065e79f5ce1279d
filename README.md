# Boarfish-RC

Boarfish-RC is the register combiner of one raster cluster of a desktop GPU.
It takes two pixels a cycle from the texture unit, runs each through eight
general combiner stages and a final combiner, and hands RGBA and the pixel tag
to the ROP exactly 37 cycles later.
It is built on ASAP7 for 1.06 GHz (943 ps) in two levels: the stage tile
`rc_tile`, hardened once and placed sixteen times, and the top level
`boarfish_rc` with the input port registers, the final combiners, the
configuration controller and an AXI4-Lite slave on its own clock.

![Routed top boarfish_rc after its ECO, M2 to M6, tiles included (make top-image)](doc/images/boarfish_rc.png)

The RTL is frozen at commit a21cf7e; a later RTL change names the report,
review finding or failing test that calls for it.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Targets and results

The figures are from the frozen RTL (a21cf7e).
The tile's are from its sign-off run on the flow at 498f40a.
The top was built by make in a clean clone, each stage at the commit current
when it ran (synthesis to route at d0c7bfe and f4733b3, final at f4733b3,
ECO at 7640c78, see runs/boarfish_rc_eco), and its figures are from
`signoff run signoff/boarfish_rc.toml` and `make own-checks` on that
`7_eco`.
At 55a7821 make finds every stage of both levels up to date.
"Open" means not met; each open item stands in `signoff/pending` and in the
section below.

| Target | Limit | Tile | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup +27.9 ps | open: setup -9.0 ps (16 endpoints in the final combiners) | runs/rc_tile_signoff, runs/boarfish_rc_eco |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +3.2 ps | open: -9.9 ps at FF (73 input port registers) | runs/rc_tile_signoff, runs/boarfish_rc_eco |
| Latency per tile | <= 7 cycles | 4, spread 0 | | `rc_tile test=workload` |
| Latency, input pins to output pins | <= 66 cycles | | 37, spread 0 | `boarfish_rc test=workload` |
| Throughput | 2 pixels a cycle, 2.12 Gpixel/s | 1.0 per tile | 2.0 a cycle, 2.12 Gpixel/s at 943 ps | `boarfish_rc test=workload` |
| Clock insertion, `clk` pin to any flop | <= 595 ps | 236.7 ps at SS (share 250 ps) | 542.3 ps at SS, 419.6 ps at TT, 349.9 ps at FF, flat, tiles included | `make check-clock-insertion-tile`, `make check-clock-insertion` |
| Port register skew | <= 47.2 ps (5% of the period) | passes | open: 58.7 ps at SS | sign-off `clocks` |
| Slew | <= 320 ps | passes | open: 20 input buffer pins up to 353 ps at SS | sign-off `electrical` |
| SLVT share | <= 35% of cells | 0% | 0.5% (202 of 38,440 cells, from the ECO) | `make check-slvt-final` |
| Register loads after placement | <= 32 | 15 | 17 | `make tile-checks`, `make top-checks` |
| Scan chains | <= 1,000 flops | 4 chains of 650 and 651 | top chains up to 656, 97 on `aclk`; every chain shifts in the final netlists | `make check-scan-tile`, `make check-scan-top` |
| Tile utilization | 58% | 57.9% placed, 61.8% after clock tree and hold repair | | `make check-floorplan` |
| Channels | <= 10 um | | gaps 4.54 um, middle channel 9.05 um | `make check-floorplan` |
| Aspect ratio | about 4:1 | | 4.29:1 (664.8 x 155.0 um) | `make check-floorplan` |
| Static IR drop | <= 3% per rail | sign-off `ir` passes its 1% share | sign-off `ir` passes its 2% share | runs/rc_tile_signoff, build/signoff/boarfish_rc |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Cells | about 335,000 placed | 22,163 per tile after routing | 38,441 after routing; 393,049 in all (20,209 and 35,208 placed, 358,552) | `make check-cell-total`, runs/sizing |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF OPEN: 27 checks pass, record included; slack, clocks and electrical open (signoff/pending) | runs/rc_tile_signoff, runs/boarfish_rc_eco |

## What is closed and what is open

Closed:

* Specification, interfaces, integration notes and the design review table,
  with a bench run for every serious finding.
* Bit-exact model; testbenches at both levels pass every run under
  `signoff` (`design`, `bench`, `coverage`, `mutants`), with 100% line and
  branch coverage on the tile and 99% on the top.
* The tile is routed, streamed to GDS, passed through its ECO stage and
  signed off: `signoff run signoff/rc_tile.toml` gives SIGNOFF PASS.
* The top is routed with no DRC marker, streamed to GDS with the tiles'
  layouts, passed through its ECO stage and run through the whole of
  `signoff`: DRC, LVS, routing, grid, IR drop, power, equivalence, the RTL
  comparison, gate simulation, crossings and structure pass at the top.
* `make handoff` writes GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and
  an SDC with resolved numbers for each mode, for both levels.
* RTL freeze at a21cf7e, with coverage and mutants in CI.

Open (each in `signoff/pending`):

* Top timing after the ECO: setup -9.0 ps at SS inside the final combiners,
  hold -9.9 ps at FF on input port registers, port register skew 58.7 ps and
  slew on 20 input buffer pins behind delay cells.
  The repeater that the ECO put on the east strip's clock feed brought the
  earliest top flops 37 ps and the mean clock arrival of the top's flops
  21 ps earlier at SS, and the port budgets and the skew check refer to that
  mean, so the west strip's input registers now sit late against it
  (runs/boarfish_rc_eco).
  The next step is a second ECO round that holds the east strip's arrival.
* Flat timing across the hierarchy (`make check-flat-timing`, both final
  netlists with each tile's parasitics) fails in func at SS (setup
  -29.8 ps) and in shift at FF (hold -14.4 ps), and passes func at FF (hold
  +0.3 ps) and shift at SS.
  The ten worst paths of each report we read are input port paths and the
  final combiners' -9.0 ps paths above.
  Flat, the mean clock arrival that the port delays refer to takes in the
  tiles' flops, so the reference register is a tile flop and the input
  paths read tighter than in sign-off.
  The remaining endpoints of the totals (about 6 ps of the setup TNS) were
  not read one by one.
* `make signoff` from a clean checkout has not been run in one piece.
  Every stage of both levels has been built by make from committed files, the
  top's in a clean clone of this repository with the tile taken from the
  cached build.
  On that build `make signoff` runs both sign-offs (SIGNOFF PASS rc_tile,
  SIGNOFF OPEN boarfish_rc with 27 checks passed) and every own check, and
  fails on `check-flat-timing` alone.
* Two top-level mutants survive (runs/mutants.rst).

## Running it

The project needs these tools on `PATH`: `signoff` (the project's sign-off
command), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`,
`iverilog`, `klayout`, `python3` and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`build/` holds every generated file and may be a link to another disk.

| Command | What it does |
| --- | --- |
| `.ci/run` | the landing checks (`make ci`): model self-test, bench, coverage and mutants at both levels, the tile flow through placement, early sign-off of both levels, floorplan and scan targets |
| `make tile-eco`, `make top-eco` | one level from RTL through routing and its ECO stage to GDS |
| `make signoff` | every level from RTL to GDS, then `signoff` at each level and the project's own checks |
| `make own-checks` | scan shift, four-state reset, cell total, clock insertion, flat timing, SLVT share, register loads and the floorplan targets |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and resolved SDC per mode of both levels, under `build/handoff/` |
| `make top-image` | the top's picture above, from its final GDS |

A tile stage takes up to an hour on four threads (eight for detailed
route), and the top's route and ECO about 40 minutes each.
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
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `designs/` | design files read by `signoff` |
| `runs/` | run table and run records |
| `doc/` | specification, interfaces, integration notes and design review |
