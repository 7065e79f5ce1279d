# ECO stage: repair of the routed database on its extracted parasitics, with incremental routing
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
read_parasitics $build_dir/6_final.spef
set before [concat [corner_timing $analysis_corners] [list [electrical_count]]]
write_summary $reports_dir/eco_before.txt $before
# Hold counts as failing below the repair margin, since sign-off times each corner in a session
# of its own and its port paths can read a few ps worse than this two-corner session.
set failing 0
foreach line $before {
    lassign $line name value
    if {[string match setup_wns* $name] && $value < 0
            || [string match hold_wns* $name] && $value < $hold_margin
            || [string match *violations $name] && $value > 0} {
        set failing 1
    }
}

# Repair and reroute
# Fill comes out first so that repair has room. Wires are destroyed only on nets whose pins
# changed or moved, and the router then joins them to the wiring that stayed.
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
    # routed again.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set end [net_pins $block]
    dict for {name terms} $end {
        if {![dict exists $start $name] || [dict get $start $name] ne $terms} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
    set_thread_count $::env(THREADS_ROUTE)
    file delete -force $reports_dir/eco_drc.rpt
    set failed [catch {detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1} message]
    if {$failed || [drc_markers $reports_dir/eco_drc.rpt] > 0} {
        # Full reroute on the same global routes
        # The incremental route can stop on a pin without an access point (DRT-1231) on a net
        # that the repair did not touch, or keep markers between rerouted clock nets and the
        # rails. Every net is then routed again from its guide.
        puts "eco: incremental detailed route [expr {$failed ? "stopped: $message" : "left markers"}]"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
        set rerouted [llength [$block getNets]]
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
puts $channel [format "%-22s %d" repaired $failing]
puts $channel [format "%-22s %d" hold_pin_buffers $index]
puts $channel [format "%-22s %d" nets_rerouted $rerouted]
puts $channel [format "%-22s %d" drc_markers $markers]
close $channel
if {$markers > 0} {
    error "the ECO route left $markers DRC markers (reports/eco_drc.rpt)"
}
