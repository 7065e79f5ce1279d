Run log
=======

Each row is one deciding run of a stage.
Slack is the worst of SS and FF in ps (setup WNS and TNS, hold WNS), from
placement estimates up to the clock tree, from global-route estimates at
global route, and from extracted parasitics after detailed route.
Area is the standard-cell area in um2, taps included and fill left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Label
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - tile_place_sr2
     - tile, first RTL, SPARE_REGS 2 (runs, Sizing)
     - 4_place
     - +13.8
     - 0.0
     - +8.6
     - n/a
     - n/a
     - 3,423.2
   * - tile_place_sr1
     - tile, first RTL, SPARE_REGS 1 (runs, Sizing)
     - 4_place
     - +49.2
     - 0.0
     - +11.2
     - n/a
     - n/a
     - 3,234.8
   * - tile_place
     - tile, carry-save RTL, SPARE_REGS 1
     - 4_place
     - +43.2
     - 0.0
     - +8.4
     - n/a
     - n/a
     - 2,777.1
   * - top_place_first
     - top, first full placement
     - 4_place
     - -276.3
     - -12,404.2
     - +12.0
     - n/a
     - n/a
     - 4,867.4
   * - top_place_occupancy
     - top, before the occupancy copy (out0_valid to u_cfg)
     - 4_place
     - -99.1
     - -330.8
     - +12.4
     - n/a
     - n/a
     - n/a
   * - top_place
     - top, occupancy copy and output registers at their pins
     - 4_place
     - -7.9
     - -134.0
     - +11.8
     - n/a
     - n/a
     - 4,408
   * - rc_tile_cts
     - tile clock tree, 40-sink clusters, LVT BUFx8 to x16f
     - 5_cts
     - +14.2
     - 0.0
     - +6.6
     - n/a
     - n/a
     - 2,953.9
   * - rc_tile_route
     - tile route, first attempt, fill with R fillers only
     - stopped at fill (DPL-0050)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - rc_tile_route
     - tile route, fillers of every flavour
     - 6_route
     - +6.7
     - 0.0
     - +5.8
     - 0
     - 0
     - 2,963.4
   * - rc_tile_final
     - tile final views, extracted timing
     - 6_final
     - +17.3
     - 0.0
     - +5.0
     - 0
     - 0
     - 2,963.4
   * - rc_tile_eco
     - tile ECO, hold under the 8 ps margin repaired
     - 7_eco
     - +17.0
     - 0.0
     - +7.5
     - n/a
     - 0
     - 2,966.3
   * - top_cts
     - top clock tree, channel tree to the tiles and channel flops, strips on their own roots, east strip on the trunk
     - 5_cts
     - -2.8
     - -2.8
     - +4.3
     - n/a
     - n/a
     - 5,061.1
   * - rc_tile_signoff
     - tile sign-off on the ECO database
     - SIGNOFF PASS
     - +27.9
     - 0.0
     - +3.2
     - n/a
     - 0
     - 2,966.3
   * - top_route_global
     - top global route, hold repair on its parasitics, setup left to the ECO
     - global route
     - -66.2
     - -6,194.1
     - -46.7
     - 0
     - n/a
     - n/a
   * - top_route_detail
     - top detailed route from top_route_global, stopped after 20 passes
     - detailed route, pass 19
     - n/a
     - n/a
     - n/a
     - 0
     - 370
     - n/a
   * - top_cts_hold_cells
     - top clock tree as top_cts, hold repair with HBnxp67 delay cells
     - 5_cts
     - +0.6
     - 0.0
     - +5.3
     - n/a
     - n/a
     - 4,855.5
   * - top_cts_views
     - top rebuilt from synthesis on tile views with wires (runs, Tile timing views), clock tree
     - 5_cts
     - +2.3
     - 0.0
     - +5.6
     - n/a
     - n/a
     - 4,772.7
   * - top_route2
     - top route on those views, global route then 24 passes of detailed route
     - 6_route
     - -68.8 (GR)
     - -5,418.9 (GR)
     - -19.7 (GR)
     - 0
     - 49
     - 4,809.9
   * - top_route3
     - as top_route2 with two cuts per rail in the M2-M7 stacks (runs, Top level routing)
     - 6_route
     - -52.7 (GR)
     - -4,405.2 (GR)
     - -9.6 (GR)
     - 0
     - 0
     - 4,789.4
   * - top_final3
     - top_route3 extracted
     - 6_final
     - -19.0
     - -336.1
     - +1.7
     - n/a
     - 0
     - 4,789.4
   * - top_eco
     - top ECO on top_final3: sizing with SLVT twins, hold repair, east feed repeater, whole top routed again
     - 7_eco
     - -9.0
     - -42.1
     - -20.6
     - n/a
     - 0
     - 4,832.2
   * - boarfish_rc_signoff
     - top sign-off on the ECO database
     - SIGNOFF FAIL (slack, clocks, electrical, record)
     - -9.0
     - -42.2
     - -9.9
     - n/a
     - 0
     - 4,749.8
   * - top_cts4
     - top rebuilt with the tile chains' scan pins under the gaps (plan, Pins), the east feed repeated and both strips levelled (runs, Top level clock tree)
     - 5_cts
     - +2.3
     - 0.0
     - +5.6
     - n/a
     - n/a
     - 4,764.1
   * - top_route4
     - top_cts4 routed, 8 passes of detailed route
     - 6_route
     - -52.1 (GR)
     - -4,220.7 (GR)
     - -0.7 (GR)
     - 0
     - 0
     - 4,811.9
   * - top_final4
     - top_route4 extracted; no slew miss left
     - 6_final
     - -18.2
     - -487.6
     - +0.5
     - n/a
     - 0
     - 4,811.9
   * - top_eco4
     - top ECO on top_final4 in a trial clone, setup margin 10 ps, hold margin 6 ps (runs, Top level ECO)
     - 7_eco
     - +7.9
     - 0.0
     - +4.7
     - n/a
     - 0
     - 4,814.5
   * - top_eco_clean
     - top ECO inside ``make signoff`` from a clean checkout, on the same top_final4, hold margin 12 ps (runs, Top level ECO, Second run)
     - 7_eco
     - +7.4
     - 0.0
     - +7.7
     - n/a
     - 0
     - 4,841.7
   * - signoff_clean
     - ``make signoff`` from a clean checkout: SIGNOFF PASS rc_tile (28 checks) and boarfish_rc (30 checks), every own check passes; top figures
     - SIGNOFF PASS
     - +7.4
     - 0.0
     - +7.7
     - n/a
     - 0
     - 4,759.3
   * - tile_release
     - tile ECO inside the release run, ``make -j2 signoff`` from a clean clone of baf0851 (runs, Release run); layout the same as the previous run's
     - 7_eco
     - +27.9
     - 0.0
     - +3.2
     - n/a
     - 0
     - 2,943.7
   * - top_release
     - top ECO inside the release run; layout the same as top_eco_clean
     - 7_eco
     - +7.4
     - 0.0
     - +7.7
     - n/a
     - 0
     - 4,759.3
   * - signoff_release
     - the release run: SIGNOFF PASS with the release bars, rc_tile (28 checks) and boarfish_rc (30 checks), every own check passes; top figures
     - SIGNOFF PASS
     - +7.4
     - 0.0
     - +7.7
     - n/a
     - 0
     - 4,759.3
   * - tile_cts_hb_scan
     - tile tree stage on release 1.0's placement: delay cells in hold repair, scan by clock (runs, Hold and repair buffers by cause)
     - 5_cts
     - +19.8
     - 0.0
     - +6.0
     - n/a
     - n/a
     - 2,908.1
   * - tile_cts_gate_split
     - the same with the delay line's gates split eight ways, left out
     - 5_cts
     - +19.1
     - 0.0
     - +7.5
     - n/a
     - n/a
     - 2,937.2
   * - top_cts_scan_ports
     - top tree stage on release 1.0's placed netlist placed again: scan by clock, delay-cell pixel port buffers, release 1.0's tile views
     - 5_cts
     - +1.0
     - 0.0
     - +5.9
     - n/a
     - n/a
     - 4,699.3
   * - tile_trial_1_1
     - release 1.1 trial at e473807: tile sign-off PASS but for record, then recorded (runs, Release 1.1 runs)
     - SIGNOFF PASS (plain)
     - +29.3
     - 0.0
     - +3.1
     - n/a
     - 0
     - 2,889.7
   * - top_trial_1_1
     - release 1.1 trial at e473807: the ECO routed the clock again; SIGNOFF FAIL on slack and electrical
     - 7_eco
     - -5.0
     - -33.2
     - -38.3
     - n/a
     - 0
     - 4,675.5
   * - top_ecofix_1_1
     - the trial's top ECO rerun with the clock routes kept (a7d08b8): SIGNOFF FAIL on slack (setup) and electrical (slew), hold passes
     - 7_eco
     - -1.9
     - -3.4
     - +4.8
     - n/a
     - 0
     - 4,675.5
   * - top_twins_1_1
     - SLVT twins after the reroute on top_ecofix_1_1's layout, first version: 166 nets lost their wires; SIGNOFF FAIL on routing, parasitics and lvs, slack and electrical pass
     - 7_eco
     - +5.3
     - 0.0
     - +4.8
     - n/a
     - 0
     - 4,675.5
   * - top_twins2_1_1
     - the same with every wire set aside around the swaps (9c524c7): 67 cells swapped, SIGNOFF PASS (29 checks), figures recorded at 23dd9c1
     - 7_eco
     - +5.3
     - 0.0
     - +4.8
     - n/a
     - 0
     - 4,675.5
   * - release_1_1_run
     - make signoff in a clean clone of 23dd9c1: tile SIGNOFF PASS with the release bars; top stopped in its ECO (EST-0104 in the twins, run in the session of the detailed route)
     - 7_eco (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - release_1_1_resumed
     - the same build resumed at 5ea3ef3 (ECO in two sessions): top SIGNOFF FAIL on routing, drc and lvs, the route database written after extraction; slack, electrical and record pass
     - 7_eco
     - +5.3
     - 0.0
     - +4.8
     - n/a
     - 29,627 (V1.M2.EN.2)
     - 4,675.5
   * - release_1_1_clean_5db2942
     - make signoff in a clean clone of 5db2942: tile SIGNOFF PASS with the release bars (28 checks); stopped in the top's detailed route once top_make_5db2942 had failed flat timing
     - 6_route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_make_5db2942
     - the top's ECO stages by make at 5db2942 on a copy of release_1_1_resumed's build: layout byte for byte top_twins2_1_1's, SIGNOFF PASS with the release bars (30 checks); flat timing FAIL, hold -1.7 ps at FF from tile 3 into tile 4
     - 7_eco
     - +5.3
     - 0.0
     - +4.8 (flat -1.7)
     - n/a
     - 0
     - 4,675.5
   * - top_tilebuf_9463b69
     - the same with a buffer in front of each tile input under 28 ps of hold on the tiles' models (361 buffers, legalized up to 76 um away): stopped in the ECO's incremental global route after 20 minutes; reverted
     - 7_eco_route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release_1_1_clean_9463b69
     - make signoff in a clean clone of 9463b69: the tile's clock tree stage mirrored one cell fewer, and its ECO route stopped on DRT-1231
     - 7_eco (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top_route_m67
     - the top's route and final stages with ``set_routing_layers -clock M6-M7`` (not committed) on the build of top_make_5db2942: tile 3 and tile 4 clocked 20.4 ps apart at FF (81.6 before), hold into tile 4 +73.9 ps on the models; not taken through the ECO
     - 6_final
     - -21.6
     - -432.0
     - -69.7 (scan inputs)
     - 0
     - 0
     - n/a
   * - tile_mend_98fb03b
     - first build after the AXI slave's mend, tile stages as at 5db2942: clock tree mirrored 4,289 cells; route clean; the ECO's incremental route stopped on DRT-1231 (line1_regs[131]_reg/SE) at 97 markers
     - 7_eco (stopped)
     - +16.9
     - 0.0
     - +5.1
     - 0
     - 0 (route)
     - 2,910.3
   * - release_clean_f058a55
     - make signoff in a clean clone of f058a55: clock tree mirrored 4,290 cells; stopped in the tile's route, resumed at 4d9d6ec and stopped again once 2056b71 changed the stage
     - 6_route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile_eco_fallback_4289
     - tile ECO of tile_mend_98fb03b with the full-reroute fallback of 2056b71: past DRT-1231, then 7,996 markers falling to 102 after 12 iterations; stopped
     - 7_eco (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 102
     - n/a
   * - tile_nomirror_2056b71
     - tile without optimize_mirroring after the clock tree: route clean after nine iterations; the ECO's incremental route (19 hold buffers) stopped on DRT-1231 (line1_regs[226]_reg/SE) at 85 markers, and its fallback was stopped
     - 7_eco (stopped)
     - +18.3
     - 0.0
     - +5.4
     - 0
     - 0 (route)
     - 2,910.5
   * - tile_eco_locked_baad509
     - the same tile's ECO with every unchanged cell locked around the legalization: the same DRT-1231 on the same pin in the same iteration, at 83 markers
     - 7_eco (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 83
     - n/a
   * - tile_eco_neighbours_0265998
     - the same tile's ECO with the nets of the 44 cells beside the 19 new hold buffers rerouted too, the new cells legalized with a site free on each side, and a restart on DRT-1231: stopped on the same pin in the same iteration; the restart with that flop's nets rerouted kept 99 markers (26 M1, the rest M2 spacing) unchanged from the 8th to the 60th iteration
     - 7_eco (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - 99
     - n/a
   * - tile_eco_rvt_0610aab
     - the same tile's ECO by threshold voltage: 18 inverters and 2 flops on the hold paths under 8 ps take their RVT twins (same outline and pins), so no wire changes and no route runs; setup unchanged
     - 7_eco
     - +18.3
     - 0.0
     - +8.0
     - 0
     - 0
     - 2,910.5
   * - top_route_0610aab
     - the top's route and final stages on the views of tile_eco_rvt_0610aab, with the clock nets on M6 and M7 (9ab3e41) and 14 threads in detailed route: global route without overflow (setup -114.6 ps at SS after repair on its estimates), detailed route clean in 64 minutes from the clock tree stage's end
     - 6_final
     - -19.9
     - -628.8
     - -6.6
     - 0
     - 0
     - 4,709.7
   * - top_eco_0610aab
     - the top's ECO at 0610aab: repair on the final stage's extraction (293 cells to other Vt, 158 hold buffers), every non-clock net routed again (clean), 2 SLVT twins; hold at FF -7.9 ps from ``u_fc0.u_config.wdata_q[13]_reg`` into east final-combiner flops after the reroute
     - 7_eco
     - +7.0
     - 0.0
     - -7.9
     - 0
     - 0
     - 4,726.0
   * - top_make_fdcc4a1
     - the twins session again at fdcc4a1 on the same reroute, with RVT twins on hold paths under 8 ps: 14 cells in two rounds, no wire changed
     - 7_eco
     - +7.0
     - 0.0
     - +8.1
     - 0
     - 0
     - 4,726.0
   * - top_signoff_42db487
     - the twins session at 42db487 (RVT twins up to 20 ps on paths from a tile, 82 cells) and ``signoff run --release``: SIGNOFF PASS boarfish_rc (30 checks); flat timing passes at SS and FF in both modes, hold +1.4 ps at FF
     - 7_eco
     - +7.0
     - 0.0
     - +9.6 (flat +1.4)
     - 0
     - 0
     - 4,643.6
