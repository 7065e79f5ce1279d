# boarfish_rc ECO stage: repair of the routed database on its extracted parasitics, with incremental
# routing
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_top_stage $build_dir/6_final.odb 0
set hold_buffer BUFx2_ASAP7_75t_L
# Setup is repaired 10 ps beyond the SDC's uncertainty, because the reroute from fresh global
# routes took the final combiners' worst path from +0.1 ps on the repair's parasitics to -9.0 ps
# once extracted.
set eco_setup_margin 10
# Hold is repaired 12 ps beyond the uncertainty, 6 ps more than in the stages before, because
# flat timing with the tiles' own netlists and parasitics read eight paths from tile 7 into the
# final combiners at -2.1 ps at FF where this stage, on the tiles' timing views, had repaired
# hold to +4.7 ps.
set eco_hold_margin 12
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/boarfish_rc/eco_common.tcl

# Violations on extracted parasitics
# The final stage's extraction is read, because extracting here would drop the router's patches
# from the database that this stage writes.
read_parasitics $build_dir/6_final.spef
read_top_sdc

# Scan inputs in shift
scan_input_hold_delays
set before [concat [corner_timing $analysis_corners] [list [electrical_count]]]
write_summary $reports_dir/eco_before.txt $before
# Hold counts as failing below the repair margin, since sign-off times each corner in a session
# of its own and its port paths can read a few ps worse than this two-corner session. Markers
# that the route stage left count too, because the ECO's detailed route takes them up again.
set failing 0
set route_markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set route_markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
if {$route_markers > 0} {
    set failing 1
}
foreach line $before {
    lassign $line name value
    if {[string match setup_wns* $name] && $value < 0
            || [string match hold_wns* $name] && $value < $eco_hold_margin
            || [string match *violations $name] && $value > 0} {
        set failing 1
    }
}

# Repair and reroute
# Fill comes out first so that repair has room.
set rerouted 0
set index 0
if {$failing} {
    set start [net_pins $block]
    remove_fillers

    # The incremental global route must be open before any edit, because the router's callbacks
    # crash on a connection change otherwise.
    global_route -start_incremental

    # The repairs estimate the nets that they change from placement, and every other net keeps
    # its extraction.
    estimate_parasitics -placement
    read_parasitics $build_dir/6_final.spef
    repair_design
    # Setup may also take SLVT twins of the cells that the flow uses, which sizing alone left
    # 5.9 ps short in the final combiners.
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
    unset_dont_use $twins
    eco_repair repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal
    set_dont_use $twins
    eco_repair repair_hold -hold_margin $eco_hold_margin -setup_margin 0

    # Leftover hold endpoints
    # Hold repair can leave single endpoints below the margin (RSZ-0064), such as a port path
    # whose driver also feeds other flops. Each such pin gets a buffer of its own in front of it.
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < $eco_hold_margin} {
            insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
                -buffer_name eco_hold_$index -net_name eco_hold_net
            incr index
        }
    }

    # Reroute
    # Routing only the changed nets stopped in its third pass on a pin of an untouched net that
    # had no access point left (DRT-1231). The whole top is routed again from fresh global
    # routes instead, as in the route stage.
    detailed_placement
    set end [net_pins $block]
    dict for {name terms} $end {
        if {![dict exists $start $name] || [dict get $start $name] ne $terms} {
            incr rerouted
        }
    }
    global_route -end_incremental
    # Clock nets keep their routes, which the repair was timed against. Routed again, the west
    # half of the channel tree came out 38 ps slower at FF (clk_channel_west, 44.7 to 82.2 ps),
    # and hold at the west strip's input registers fell from +35 to -14 ps.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    pin_access
    global_route -congestion_report_file $reports_dir/eco_congestion.rpt
    set_thread_count $::env(THREADS_ROUTE)
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_passes -verbose 1
    set_thread_count $::env(THREADS)
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
set markers 0
if {[file exists $reports_dir/eco_drc.rpt] && $failing} {
    set channel [open $reports_dir/eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Extraction of the rerouted top
# The SLVT twins that mend what the reroute alone brings are swapped in a session of its own
# (flow/boarfish_rc/eco_twins.tcl): in this session, after the detailed route, the resizer
# stopped on an inconsistent parasitics state (EST-0104).
# The database is written before extraction, as in every stage: written after it, its wires
# came out in DEF and GDS as vias without their segments (the release run at 5ea3ef3 failed
# routing, drc and lvs so).
write_db $build_dir/7_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
set channel [open $reports_dir/eco_route.txt w]
puts $channel [format "%-22s %d" repaired $failing]
puts $channel [format "%-22s %d" route_markers $route_markers]
puts $channel [format "%-22s %d" hold_pin_buffers $index]
puts $channel [format "%-22s %d" nets_changed $rerouted]
puts $channel [format "%-22s %d" drc_markers $markers]
close $channel
if {$markers > 0} {
    puts "the ECO route left $markers DRC markers (reports/eco_drc.rpt)"
}
