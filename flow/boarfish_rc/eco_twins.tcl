# boarfish_rc ECO stage, second session: on the rerouted top (flow/boarfish_rc/eco.tcl), cells
# take their SLVT twins where the reroute alone left setup or slew short. A twin has the same
# footprint and pin shapes, so every wire stays and the ECO's extraction stays valid.
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_top_stage $build_dir/7_eco_route.odb 0
# Failing paths are mended up to 5 ps of setup slack at SS; a twin that leaves a hold path
# through its cell under 3 ps is taken back.
set eco_route_setup_margin 5
set eco_route_hold_floor 3
set block [ord::get_db_block]

source flow/boarfish_rc/eco_common.tcl

# Timing as in the ECO's first session: its extraction, then the SDC, then the scan inputs'
# hold in shift
read_parasitics $build_dir/7_eco_route.spef
read_top_sdc
scan_input_hold_delays

# SLVT twins of the cells that the flow uses
set twins {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $dont_use {
        if {![regexp {^\*_ASAP7_75t_[A-Z]+$} $pattern] && [string match $pattern $name]} {
            set barred 1
        }
    }
    if {!$barred} {
        lappend twins $cell
    }
}

# Setup after the reroute
# In the first trial of the ECO the reroute took two final-combiner paths from the repair's
# +10.0 ps to -1.9 ps at SS. Cells on paths under the margin take their SLVT twins, up to three
# rounds. A twin whose output then has a hold path under the floor is taken back and kept as it
# was.
set vt_swaps 0
set vt_taken_back 0
set slew_swaps 0

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_before [routed_nets $block]
for {set round 0} {$round < 3 && [worst_slack -max] < $eco_route_setup_margin} {incr round} {
    unset_dont_use $twins
    set wires [set_wires_aside $block]
    global_route -start_incremental
    eco_repair repair_timing -setup -sequence vt_swap -setup_margin $eco_route_setup_margin \
        -skip_last_gasp
    read_parasitics $build_dir/7_eco_route.spef
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "the SLVT swap added $name"
        }
        set before [dict get $masters $name]
        set after [[$inst getMaster] getName]
        if {$after eq $before} {
            continue
        }
        if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $after {}]} {
            error "the SLVT swap resized $name from $before to $after"
        }
        set short 0
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            if {[get_property $pin slack_min] < $eco_route_hold_floor} {
                set short 1
            }
        }
        if {$short} {
            replace_cell [get_cells $name] [lindex [get_lib_cells $before] 0]
            set_dont_touch [get_cells $name]
            incr vt_taken_back
        }
    }
    global_route -end_incremental
    put_wires_back $wires
    set_dont_use $twins
    read_parasitics $build_dir/7_eco_route.spef
}

# Slew after the reroute
# A driver that still leaves a pin over the slew or load limit once routed takes its SLVT
# twin, whose stronger drive keeps the wire: in the first trial these were delay cells
# legalized 73 um from their loads. A twin that leaves a hold path under the floor is taken
# back, and the miss stays for sign-off to report.
set wires [set_wires_aside $block]
global_route -start_incremental
set swapped {}
foreach name [limit_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
        if {$twin eq $master || [$inst isDoNotTouch] || [get_lib_cells -quiet $twin] eq ""} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells $twin] 0]
        dict set swapped [get_full_name $cell] $master
    }
}
read_parasitics $build_dir/7_eco_route.spef
dict for {name master} $swapped {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set short 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output slack_min] < $eco_route_hold_floor} {
            set short 1
        }
    }
    if {$short} {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
        set_dont_touch $cell
        incr vt_taken_back
    } else {
        incr slew_swaps
    }
}
global_route -end_incremental
put_wires_back $wires
read_parasitics $build_dir/7_eco_route.spef
if {[routed_nets $block] != $routed_before} {
    error "the SLVT swaps left [expr {$routed_before - [routed_nets $block]}] nets without wires"
}

# Hold after the reroute
# The first session repairs hold on the final stage's extraction, and the reroute that follows
# moves it: in the first build with the clock nets on M6 and M7 it left hold at FF at -7.9 ps,
# from u_fc0.u_config.wdata_q[13]_reg into east final-combiner flops. Cells on hold paths under
# the margin take their RVT twins (flow/vt_hold.tcl), which keep every wire; a twin that leaves
# a setup path through its cell under the SLVT stage's margin is taken back.
# A path from a tile is held to 20 ps: in that build flat timing read tile 7's tag outputs into
# the final combiners up to 9.6 ps worse at FF than the tile's model, and missed hold there by
# 1.5 ps where the model gave +8.1 ps.
source flow/vt_hold.tcl
set eco_twins_hold_margin 8
set eco_twins_tile_hold_margin 20
set rvt_swapped [vt_swap_hold $eco_twins_hold_margin $eco_route_setup_margin 6 \
    $eco_twins_tile_hold_margin]
read_parasitics $build_dir/7_eco_route.spef
if {[routed_nets $block] != $routed_before} {
    error "the RVT swaps left [expr {$routed_before - [routed_nets $block]}] nets without wires"
}

set rvt_swaps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $masters [$inst getName]]} {
        continue
    }
    if {[string match *_ASAP7_75t_R $master]} {
        incr rvt_swaps
    } else {
        incr vt_swaps
    }
}

# Views
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells $physical_cells $build_dir/7_eco.v
file copy -force $build_dir/7_eco_route.spef $build_dir/7_eco.spef

# Extracted timing after the ECO
extracted_timing_reports eco
write_summary $reports_dir/eco_top.txt [clock_tree_figures] [top_figures]
set channel [open $reports_dir/eco_route.txt]
set route_lines [read $channel]
close $channel
set channel [open $reports_dir/eco_summary.txt a]
puts -nonewline $channel $route_lines
puts $channel [format "%-22s %d" slvt_swaps $vt_swaps]
puts $channel [format "%-22s %d" slvt_taken_back $vt_taken_back]
puts $channel [format "%-22s %d" rvt_swaps $rvt_swaps]
puts $channel [format "%-22s %d" slvt_slew_drivers $slew_swaps]
close $channel
