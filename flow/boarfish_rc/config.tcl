# boarfish_rc settings

set top boarfish_rc
set clock_port clk
set sdc_file constraints/boarfish_rc.func.sdc

# Libraries
set corner SS
set flavours {L R SL}
set repair_flavours {L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*}

# Tile views
set tile_views $::env(BUILD_DIR)/rc_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set tile_lef $tile_views/rc_tile.lef
set tile_liberty $tile_views/rc_tile_$corner.lib

# Synthesis
set synth_flavour L
set clock_period 943
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQN* SDF* ICG*}

# Floorplan
# The tiles come from their own LEF, and the rest is set here:
# - Tiles in a row stand at least 4.32 um apart, rounded up to keep the pitch on the 0.432 um
#   grid of sites and M5 tracks. Their register-set pins line up across each gap, so the gap
#   carries only straight M4 and M6 wires.
# - The middle channel carries the configuration bus (about 60 forward and 33 return wires at
#   any cut), eight reset branches and the clock trunk, about 100 horizontal wires. At half the
#   M4 and M6 tracks (18 a micron) they need 5.6 um. The bus stages and reset flops placed at
#   540 um2, which at 50% along 600 um take 1.8 um of rows, 4.0 um with the two 1.08 um
#   keep-outs at the tile edges, and the wires run above them. 8.64 um (32 rows) leaves margin
#   on both, and moving the rows onto their tracks adds up to 0.4 um, under the 10 um limit.
# - The two final combiners placed at 3,400 um2 with their repair buffers. At 50%, which leaves
#   the multipliers room for repair, they need 6,800 um2: a 44.5 um strip over the 152.8 um
#   core height, 46.7 um with the 2.16 um keep-out at the tiles, and 48.4 um leaves a little
#   more. With 34.6 um they spilled into the middle channel, where their stages strung out over
#   300 um and missed by 460 ps.
# - The west strip takes the AXI4-Lite port's 112 south-edge pins, two M5 tracks (0.096 um)
#   apiece: 10.8 um between the die edge and the tile keep-out, 13.8 um with it. Pins under
#   the tiles had to leave through the 1.08 um margin below them and overflowed there. The
#   input port registers, the AXI4-Lite slave and the configuration controller placed at
#   464 um2 fill a quarter of the strip's rows, which leaves room for the 626 input wires.
set core_margin 1.08
set x_grid 0.432
set tile_gap 4.32
set tile_halo 1.08
set channel 8.64
set west_strip 13.824
set east_strip 48.384
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# Chains as clock, first chain and count. The tiles own chains 0 to 63 and the top's own
# chains follow them.
set scan_chains {clk 64 5 aclk 69 1}
set max_chain_length 1000

# Placement
# Inputs whose port buffer is a delay cell (flow/boarfish_rc/place.tcl)
set delay_cell_ports {in0_* in1_*}
set port_delay_cell HB4xp67_ASAP7_75t_L
set place_density 0.65
set max_fanout 32
set clock_wire_layer M5
set min_routing_layer M2
set max_routing_layer M7
