# ECO stage: repair of the routed database on its extracted parasitics, by threshold voltage
# swaps that keep every wire and, where they are not enough, by new cells and incremental routing
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_corner_stage $build_dir/6_final.odb $analysis_corners
set block [ord::get_db_block]

proc read_parasitics {spef} {
    global analysis_corners
    foreach name $analysis_corners {
        read_spef -corner $name $spef
    }
}

# Each net's pins and their places, to find the nets that an edit touched
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Signal nets with wires
proc routed_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc drc_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Violations on extracted parasitics
# The final stage's extraction is read, because extracting here would drop the router's patches
# from the database that this stage writes.
# Hold counts as failing below the repair margin, since sign-off times each corner in a session
# of its own and its port paths can read a few ps worse than this two-corner session.
proc failing {lines} {
    global hold_margin
    set failing 0
    foreach line $lines {
        lassign $line name value
        if {[string match setup_wns* $name] && $value < 0
                || [string match hold_wns* $name] && $value < $hold_margin
                || [string match *violations $name] && $value > 0} {
            set failing 1
        }
    }
    return $failing
}

read_parasitics $build_dir/6_final.spef
set before [concat [corner_timing $analysis_corners] [list [electrical_count]]]
write_summary $reports_dir/eco_before.txt $before
set repaired [failing $before]
set failing $repaired

# Hold repair by threshold voltage
# An endpoint under the hold margin first gets the cell of its worst hold path nearest to it
# swapped from LVT to its RVT twin (flow/vt_hold.tcl), which keeps every wire, so the final
# stage's extraction stays valid. A swap that leaves a setup path through the cell under 10 ps
# is taken back.
# The incremental detailed route that buffers need left 99 markers (M1 and M2 spacing) that did
# not change over 60 iterations on the tile of 2056b71, so cells are added only where swaps
# leave the tile failing.
source flow/vt_hold.tcl
set vt_setup_floor 10

set vt_swaps 0
if {$failing} {
    set routed_before [routed_nets $block]
    set vt_swaps [dict size [vt_swap_hold $hold_margin $vt_setup_floor 6]]
    set swapped [concat [corner_timing $analysis_corners] [list [electrical_count]]]
    write_summary $reports_dir/eco_swapped.txt $swapped
    set failing [failing $swapped]
    set routed_after [routed_nets $block]
    if {$routed_after != $routed_before} {
        error "the threshold voltage swaps left [expr {$routed_before - $routed_after}] nets without wires"
    }
}

# Repair and reroute
# Fill comes out first so that repair has room. Wires are destroyed only on nets whose pins
# changed or moved and on the nets of the cells beside a changed cell, and the router then
# joins them to the wiring that stayed.
set rerouted 0
set index 0
if {$failing} {
    set start [net_pins $block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_hold -hold_margin $hold_margin -setup_margin 0

    # Leftover hold endpoints
    # Hold repair can leave single endpoints below the margin (RSZ-0064), such as a port path
    # whose driver also feeds other flops. Each such pin gets a buffer of its own in front of it.
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] < $hold_margin} {
            insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
                -buffer_name eco_hold_$index -net_name eco_hold_net
            incr index
        }
    }

    # Legalization of new and resized cells only
    # Every other cell is locked, so that no net of a cell that the repair left alone is
    # routed again. New and resized cells keep one site free on each side, so that their
    # pins stand clear of the access vias of the cells beside them.
    set locked {}
    set changed {}
    set changed_names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] in {PLACED UNPLACED}} {
            lappend changed $inst
            dict set changed_names $name 1
        }
    }
    set padded {}
    foreach cell [get_cells *] {
        if {[dict exists $changed_names [[sta::sta_to_db_inst $cell] getName]]} {
            lappend padded $cell
        }
    }
    if {[llength $padded] > 0} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement
    if {[llength $padded] > 0} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set end [net_pins $block]
    set dirty {}
    dict for {name terms} $end {
        if {![dict exists $start $name] || [dict get $start $name] ne $terms} {
            dict set dirty $name 1
        }
    }
    # Nets of the cells beside a new or resized cell
    # A cell placed against an existing one can leave that cell's pins with no access point
    # that is clear of the new pins, and the router then stops on a net that the repair did
    # not touch (DRT-1231). Every net of a cell in the same row within half a micron of a
    # changed cell is routed again.
    set reach [expr {int(0.5 * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach inst [$block getInsts] {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set neighbours 0
    foreach inst $changed {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach other [dict get $rows [$box yMin]] {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box xMax] < [$box xMin] - $reach
                    || [$other_box xMin] > [$box xMax] + $reach} {
                continue
            }
            incr neighbours
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set dirty [$net getName] 1
                }
            }
        }
    }
    puts "eco: [llength $changed] changed cells, $neighbours cells beside them"
    foreach name [dict keys $dirty] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rerouted [dict size $dirty]
    global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
    set_thread_count $::env(THREADS_ROUTE)

    # Incremental detailed route
    # Where the router still stops on a pin without an access point (DRT-1231), every net of
    # that pin's cell loses its wires and the route starts again, up to four times.
    set attempt 0
    while 1 {
        incr attempt
        file delete -force $reports_dir/eco_drc.rpt
        set log $reports_dir/eco_route_$attempt.log
        set failed [catch {tee -file $log [list detailed_route -output_drc $reports_dir/eco_drc.rpt \
            -verbose 1]} message]
        if {!$failed} {
            break
        }
        set channel [open $log]
        set found [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $channel] -> name]
        close $channel
        if {$attempt >= 4 || !$found} {
            error "eco: detailed route stopped: $message"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: detailed route stopped on a pin of $name, which is not a cell: $message"
        }
        puts "eco: detailed route attempt $attempt stopped at a pin of $name, whose nets are routed again"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                dict set dirty [$net getName] 1
            }
        }
        set rerouted [dict size $dirty]
    }
    set_thread_count $::env(THREADS)
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
set markers 0
if {$failing} {
    set markers [drc_markers $reports_dir/eco_drc.rpt]
}

# Views
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $build_dir/7_eco.v

# Extracted timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_parasitics $build_dir/7_eco.spef
extracted_timing_reports eco
set channel [open $reports_dir/eco_summary.txt a]
puts $channel [format "%-22s %d" repaired $repaired]
puts $channel [format "%-22s %d" rvt_swaps $vt_swaps]
puts $channel [format "%-22s %d" hold_pin_buffers $index]
puts $channel [format "%-22s %d" nets_rerouted $rerouted]
puts $channel [format "%-22s %d" drc_markers $markers]
close $channel
if {$markers > 0} {
    error "the ECO route left $markers DRC markers (reports/eco_drc.rpt)"
}
