# boarfish_rc floorplan stage: netlist, scan flops, tiles, strips, pins and taps
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
read_libraries
read_lef $tile_lef
read_liberty $tile_liberty
read_verilog $build_dir/1_synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Synthesis buffers
set synth_area [cell_area $block]
remove_buffers

# Scan flops
source flow/scan.tcl
set scan_flops [swap_scan_flops scan_en]
set netlist_area [cell_area $block]

# Outline
# Two rows of eight tiles with the middle channel between them, the west strip for the input
# ports and the configuration path, and the east strip for the final combiners.
set tile_master [[ord::get_db] findMaster rc_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set tile_pitch [expr {ceil(($tile_width + $tile_gap) / $x_grid) * $x_grid}]
set row_length [expr {7 * $tile_pitch + $tile_width}]
set row_x [expr {ceil(($core_margin + $west_strip) / $x_grid) * $x_grid}]
set core_width [expr {$row_x - $core_margin + $row_length + $east_strip}]
# The core leaves 0.4 um more than the two rows and the channel, so that both rows can move onto
# their tracks without leaving it.
set core_height [expr {ceil((2 * $tile_height + $channel + 0.4) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Tile rows and M6 tracks
# The north row stands on the standard M4 and M6 tracks, as the tile's pins do. Mirrored about
# x, a tile pin that is 12 nm (M4) or 16 nm (M6) above a track lands as far below one, so the
# south row can bring its M4 pins onto the M4 tracks but not its M6 pins onto the M6 tracks as
# well: no tile height and position satisfy both. The south half of the die therefore gets M6
# tracks of its own, shifted to where the mirrored M6 pins fall.
proc track_origin {layer_name} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternY 0] origin count step
    return [list $origin $step]
}
lassign [track_origin M4] m4_origin m4_step
lassign [track_origin M6] m6_origin m6_step
set height [$tile_master getHeight]
set core [$block getCoreArea]
set grid $m4_step
while {$grid % $m6_step} {
    incr grid $m4_step
}
set north_dbu [expr {(([$core yMax] - $height) / $grid) * $grid}]
set south_dbu [$core yMin]
while {($south_dbu + $height - 2 * $m4_origin) % $m4_step != 0} {
    incr south_dbu
}
set split [expr {($south_dbu + $height + $north_dbu) / 2}]
set south_origin [expr {($south_dbu + $height - $m6_origin) % $m6_step}]
set south_tracks [expr {($split - $south_origin) / $m6_step + 1}]
set north_origin [expr {$south_origin + $south_tracks * $m6_step}]
set north_origin [expr {$north_origin + ($m6_origin - $north_origin) % $m6_step}]
set m6 [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6 getGridPatternX 0] x_origin x_count x_step
odb::dbTrackGrid_destroy $m6
set m6 [odb::dbTrackGrid_create $block [[ord::get_db_tech] findLayer M6]]
$m6 addGridPatternX $x_origin $x_count $x_step
$m6 addGridPatternY $south_origin $south_tracks $m6_step
$m6 addGridPatternY $north_origin [expr {([[$block getDieArea] yMax] - $north_origin) / $m6_step + 1}] $m6_step
set north_y [expr {$north_dbu / double($dbu)}]
set south_y [expr {$south_dbu / double($dbu)}]

# Tiles
# Pipe 0 runs west to east along the north row and pipe 1 along the south row. The south row is
# mirrored about x so that both rows turn their control edge to the middle channel.
for {set stage 0} {$stage < 8} {incr stage} {
    set x [expr {$row_x + $stage * $tile_pitch}]
    place_macro -macro_name u_tile_p0_s$stage -location [list $x $north_y] -orientation R0
    place_macro -macro_name u_tile_p1_s$stage -location [list $x $south_y] -orientation MX
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
# Each pipe's pixel ports face its own row: inputs on the west edge, outputs on the east edge.
# The AXI4-Lite port sits at the west end of the south edge, under the west strip and the
# slave, and clk and rst_n at the middle of the south edge under the gap that leads the clock
# trunk to the channel.
set north_rows [list $north_y [expr {$north_y + $tile_height}]]
set south_rows [list $south_y [expr {$south_y + $tile_height}]]
set_io_pin_constraint -pin_names {in0_*} -region left:[join $north_rows -]
set_io_pin_constraint -pin_names {in1_*} -region left:[join $south_rows -]
set_io_pin_constraint -pin_names {out0_*} -region right:[join $north_rows -]
set_io_pin_constraint -pin_names {out1_*} -region right:[join $south_rows -]
set axi_end [expr {$row_x - $tile_gap / 2}]
set_io_pin_constraint -pin_names {s_axi_*} -region bottom:0-$axi_end
# A tile's scan pins sit in the middle of its channel edge. Left to the pin placer, the top's
# pins for them landed under the tiles, so that each wire ran 34 um along the die edge, up a gap
# and back along the channel, and the scan inputs' slew reached 353 ps at SS against the kit's
# 320 ps. Each tile's scan ports are held under a gap beside it instead, where the wire can run
# straight up the gap on M5 to the channel: a north tile's under the gap to its west and a south
# tile's under the gap to its east, so that each gap takes two tiles' ports and the end gaps
# three. Pins keep 0.3 um from the tiles.
set gap_ports {}
for {set stage 0} {$stage < 8} {incr stage} {
    foreach {pipe gap} [list 0 [expr {max($stage - 1, 0)}] 1 [expr {min($stage, 6)}]] {
        foreach iterm [[$block findInst u_tile_p${pipe}_s$stage] getITerms] {
            if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
                foreach bterm [[$iterm getNet] getBTerms] {
                    dict lappend gap_ports $gap [$bterm getName]
                }
            }
        }
    }
}
# The rest of the scan ports, the top's own chains', go east of the west strip with the other
# test ports.
set tile_scan_ports [concat {*}[dict values $gap_ports]]
set test_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(aresetn|test_mode|scan_)} $name] && $name ni $tile_scan_ports} {
        lappend test_ports $name
    }
}
set_io_pin_constraint -pin_names $test_ports -region bottom:$axi_end-$die_width
dict for {gap ports} $gap_ports {
    set gap_start [expr {$row_x + $gap * $tile_pitch + $tile_width + 0.3}]
    set gap_end [expr {$row_x + ($gap + 1) * $tile_pitch - 0.3}]
    set_io_pin_constraint -pin_names $ports -region bottom:$gap_start-$gap_end
}
# aclk is held to the first 4 um east of the west strip. Left to the pin placer it landed 320 um
# east of its slave, under the south tiles, where its tree can place no buffer before the strip.
set_io_pin_constraint -pin_names {aclk} -region bottom:$axi_end-[expr {$axi_end + 4}]

set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set centre [expr {round($row_x * $dbu) + 3 * round($tile_pitch * $dbu) + ([$tile_master getWidth] + round($tile_pitch * $dbu)) / 2}]
set centre [expr {$m5_origin + ($centre - $m5_origin) / $m5_step * $m5_step}]
set pin_width [expr {[$m5 getWidth] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre / double($dbu)}] 0.1] -pin_size [list $pin_width 0.2]
place_pin -pin_name rst_n -layer M5 -location [list [expr {($centre + 10 * $m5_step) / double($dbu)}] 0.1] \
    -pin_size [list $pin_width 0.2]
# Edge pins stay off M6: the pin placer takes the first M6 track pattern for the whole edge,
# which would put the north row's pins 8 nm off their tracks.
place_pins -hor_layers M4 -ver_layers M5

# Keep-outs and taps
# Rows stop short of every tile so that its edge pins stay reachable. At the east and west
# edges the cut is half the gap, so the gaps between tiles keep no rows at all: they carry only
# the straight register-set wires, and no cell can be placed or legalized there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$tile_gap / 2}] -halo_width_y $tile_halo

# Figures
set placeable 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set placeable [expr {$placeable + [$box dx] * double([$box dy])}]
}
set placeable [expr {$placeable / ($dbu * $dbu)}]
set channel_now [expr {$north_y - ($south_y + $tile_height)}]
set channel [open $reports_dir/floorplan.txt w]
puts $channel [format "synthesized area     %9.1f um2 (standard cells)" $synth_area]
puts $channel [format "after scan swap      %9.1f um2 (%d flops, synthesis buffers removed)" $netlist_area $scan_flops]
puts $channel [format "tile                 %9.3f x %.3f um" $tile_width $tile_height]
puts $channel [format "tile pitch           %9.3f um (gap %.3f um)" $tile_pitch [expr {$tile_pitch - $tile_width}]]
puts $channel [format "middle channel       %9.3f um" $channel_now]
puts $channel [format "west strip           %9.3f um" $west_strip]
puts $channel [format "east strip           %9.3f um" $east_strip]
puts $channel [format "core                 %9.3f x %.3f um" $core_width $core_height]
puts $channel [format "die                  %9.3f x %.3f um (%.2f : 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $channel [format "rows                 %9.1f um2" $placeable]
puts $channel [format "utilization of rows  %9.1f %% (cells and taps)" [expr {100 * [cell_area $block] / $placeable}]]
close $channel

write_db $build_dir/2_floorplan.odb
