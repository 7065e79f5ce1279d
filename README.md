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

The figures are from the frozen RTL (a21cf7e), built and judged by one
`make signoff` in a clean clone of this repository, from an empty build
folder, which started at 6d1271f.
The clone was brought forward while it ran, so that each stage ran the
committed files current when it started: the top's ECO stage at 50d9ea5,
the top's sign-off at f49c8a4 (with `runs/signoff.csv` of a37d7c7), the own
checks at a37d7c7.
No later commit changes a stage's inputs, and at the landing commit make
finds every stage of both levels up to date.
`make handoff` then wrote the hand-off views from that build, and `.ci/run`
passed on a clean clone at 4d95e2e (11 passed, 0 failed).
The runs are recorded in runs/boarfish_rc_eco (Second run) and
runs/runs.rst.

| Target | Limit | Tile | Top | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup +27.9 ps | setup +7.4 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +3.2 ps | +7.7 ps at FF | sign-off `slack` |
| Latency per tile | <= 7 cycles | 4, spread 0 | | `rc_tile test=workload` |
| Latency, input pins to output pins | <= 66 cycles | | 37, spread 0 | `boarfish_rc test=workload` |
| Throughput | 2 pixels a cycle, 2.12 Gpixel/s | 1.0 per tile | 2.0 a cycle, 2.12 Gpixel/s at 943 ps | `boarfish_rc test=workload` |
| Clock insertion, `clk` pin to any flop | <= 595 ps | 236.7 ps at SS (share 250 ps) | 567.5 ps at SS, 438.6 ps at TT, 365.8 ps at FF, flat, tiles included | `make check-clock-insertion-tile`, `make check-clock-insertion` |
| Port register skew | <= 47.2 ps (5% of the period) | passes | 35.4 ps at SS, 34.3 ps at TT, 33.0 ps at FF | sign-off `clocks` |
| Slew | <= 320 ps | passes | worst 292.5 ps at SS | sign-off `electrical` |
| SLVT share | <= 35% of cells | 0% | 1.2% (461 of 38,532 cells, from the ECO) | `make check-slvt-final` |
| Register loads after placement | <= 32 | 15 | 17 | `make tile-checks`, `make top-checks` |
| Scan chains | <= 1,000 flops | 4 chains of 650 and 651 | top chains of 655, 97 on `aclk`; all 70 chains shift in the final netlists | `make check-scan-tile`, `make check-scan-top` |
| Tile utilization | 58% | 57.9% placed, 61.8% after clock tree and hold repair | | `make check-floorplan` |
| Channels | <= 10 um | | gaps 4.54 um, middle channel 9.05 um | `make check-floorplan` |
| Aspect ratio | about 4:1 | | 4.29:1 (664.8 x 155.0 um) | `make check-floorplan` |
| Static IR drop | <= 3% per rail | sign-off `ir` passes its 1% share | 0.74% (5.2 mV), within its 2% share | sign-off `ir` |
| DRC and LVS | clean | pass | pass | sign-off `drc`, `lvs` |
| Cells | about 335,000 placed | 22,163 per tile after routing | 38,533 after routing; 393,141 in all (20,209 and 35,166 placed, taps left out: 358,510) | `make check-cell-total`, runs/sizing |
| Power, workload at TT | | 13.05 mW | 216.0 mW, tiles included | sign-off `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | `make signoff` |

## What is closed and what is open

Closed:

* Specification, interfaces, integration notes and the design review table,
  with a bench run for every serious finding.
* Bit-exact model; testbenches at both levels pass every run under
  `signoff` (`design`, `bench`, `coverage`, `mutants`), with 100% line and
  branch coverage on the tile and 99% on the top.
* Both levels are routed with no DRC marker, streamed to GDS, passed through
  their ECO stages and signed off by one `make signoff` from a clean
  checkout: SIGNOFF PASS rc_tile and SIGNOFF PASS boarfish_rc, the top with
  the tiles' own sign-off run beside it (`levels`).
* The first full pass's top misses (setup, input hold, port register skew,
  slew) were traced to their stages and fixed there: the tile chains' scan
  pins under the gaps (plan, Pins), the east strip's feed repeater and the
  strip level in the clock tree stage (runs, Top level clock tree), and the
  ECO's margins (runs, Top level ECO).
* Every own check passes in that run, and `make signoff` exits 0: scan
  shift through every chain of both final netlists (4 in the tile, 70 at
  the top with the tiles in it), four-state reset at both levels, clock
  insertion, flat timing across the hierarchy (func and shift at SS and FF,
  the tiles timed from their own netlist and parasitics: setup +7.4 ps,
  hold +7.5 ps at FF), SLVT share, register loads, cell total and the
  floorplan targets.
* `make handoff` writes GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and
  an SDC with resolved numbers for each mode, for both levels.
* RTL freeze at a21cf7e, with coverage and mutants in CI.

Open:

* The cell total after routing, 393,141, is 17% over the planned 335,000
  (358,510 placed, 7% over), with `SPARE_REGS` at its smallest value
  (runs/sizing).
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

`make signoff` from an empty build folder took 3 h 22 min here on four
threads (eight for detailed route), with another top build running beside
it: the tile and its sign-off about an hour, the top's stages 1 h 40 min, of
which detailed route and the ECO's reroute took about 40 minutes each, the
top's sign-off 20 minutes and the own checks 20 minutes.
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
| `doc/` | specification, interfaces, integration notes and design review |
