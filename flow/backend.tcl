# Procedures shared by the stages from the clock tree on, after flow/common.tcl

source flow/$level/backend.tcl

# Liberty files of one flavour at one corner, each group once. The kit's SIMPLE RVT FF library
# is there under two dates, one a link to the other, and would otherwise be loaded twice.
proc corner_liberty_files {vt corner} {
    set files {}
    foreach file [lsort [liberty_files $vt $corner]] {
        regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> group
        if {![info exists seen($group)]} {
            set seen($group) 1
            lappend files $file
        }
    }
    return $files
}

# Every flavour's Liberty at each analysis corner, one STA corner each
proc read_corner_libraries {corners} {
    global tech_lef flavours
    read_lef $tech_lef
    foreach vt $flavours {
        read_lef [cell_lef $vt]
    }
    define_corners {*}$corners
    foreach name $corners {
        foreach vt $flavours {
            foreach file [corner_liberty_files $vt $name] {
                read_liberty -corner $name $file
            }
        }
    }
}

proc load_corner_stage {odb corners} {
    global sdc_file
    read_corner_libraries $corners
    read_db $odb
    read_sdc $sdc_file
    restrict_cells
    set_parasitic_estimates
    free_test_inputs
}

# Hold repair with the kit's HBnxp67 delay cells (the level's hold_cells) freed for it alone,
# so that no other repair picks them as drivers. Where the delay cells leave an endpoint short
# (on the tile, reset sampling behind an inverter of fanout 4 stayed at -10.9 ps at FF), a
# second pass with the plain buffers takes the rest.
proc repair_hold {args} {
    global hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold {*}$args
    set_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold {*}$args
}

# Scan enable and test mode are left free in the flow, so that shift paths are timed and get hold
# repair. Sign-off holds them by case analysis in each mode.
proc free_test_inputs {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# Worst and total slack of each corner in ps
proc corner_timing {corners} {
    set lines {}
    foreach name $corners {
        set scene [sta::find_scene $name]
        foreach side {max min} label {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%-22s %.1f" ${label}_wns_ps_$name $worst]
            lappend lines [format "%-22s %.1f" ${label}_tns_ps_$name $total]
        }
    }
    return $lines
}

# Clock latency in ps: early minimum, late maximum and mean at each corner from the clock source,
# and the late insertion from the clock pin at the first corner, which must be the slow one. The SDC's driving cell on the
# clock pin stands in for the parent's tree, so the pin-to-register figure is the one that the
# parent budgets. The clock is taken to have its port's name.
proc clock_latency_figures {clock_port corners} {
    set lines {}
    foreach name $corners {
        sta::redirect_string_begin
        report_clock_latency -scenes $name -digits 3
        set text [sta::redirect_string_end]
        regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late
        dict set latest $name $late
        lappend lines [format "%-22s %.1f" latency_min_ps_$name $early]
        lappend lines [format "%-22s %.1f" latency_max_ps_$name $late]
        lappend lines [format "%-22s %.1f" latency_mean_ps_$name [mean_clock_arrival $clock_port $name]]
        lappend lines [format "%-22s %.1f" skew_ps_$name [expr {$late - $early}]]
    }
    set pin_arrival 0
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set pin_arrival [expr {max($pin_arrival, [get_property $pin arrival_max_rise])}]
    }
    lappend lines [format "%-22s %.1f" insertion_ps [expr {[dict get $latest [lindex $corners 0]] - $pin_arrival}]]
    return $lines
}

# Slowest clock-pin slew of any register, in ps, over all corners
proc clock_pin_slew {} {
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return [format "%-22s %.1f" clock_pin_slew_ps $worst]
}

# Cell counts, areas and utilization; fill is counted apart and left out of the area
proc design_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 taps 0 fillers 0 flops 0]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            dict incr counts fillers
            continue
        }
        dict incr counts cells
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } elseif {[string match SDF* [$master getName]]} {
            dict incr counts flops
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set area [expr {$area / double($dbu * $dbu)}]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set lines {}
    dict for {name count} $counts {
        lappend lines [format "%-22s %d" $name $count]
    }
    lappend lines [format "%-22s %.1f" cell_area_um2 $area]
    lappend lines [format "%-22s %.1f" core_area_um2 $core_area]
    lappend lines [format "%-22s %.1f" utilization_pct [expr {100 * $area / $core_area}]]
    return $lines
}

# Timing, clock and size reports of a routed stage, once the parasitics are read
proc extracted_timing_reports {stage} {
    global reports_dir analysis_corners clock_port
    foreach name $analysis_corners {
        report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $reports_dir/${stage}_setup_paths_$name.txt
        report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $reports_dir/${stage}_hold_paths_$name.txt
    }
    report_check_types -max_slew -max_capacitance -violators > $reports_dir/${stage}_electrical.txt
    report_clock_latency -digits 1 > $reports_dir/${stage}_latency.txt
    report_cell_usage -file $reports_dir/${stage}_cells.txt
    write_summary $reports_dir/${stage}_summary.txt [corner_timing $analysis_corners] \
        [clock_latency_figures $clock_port $analysis_corners] [list [clock_pin_slew] [electrical_count]] \
        [wire_figures $reports_dir/${stage}_wire_length.txt] [design_figures]
}

# Slew and capacitance violations at any corner. Neither Liberty nor the SDC limits fanout, and
# counting it on parasitics read from SPEF crashes this release (CheckFanouts::check).
proc electrical_count {} {
    set count 0
    foreach kind {max_slew max_capacitance} {
        incr count [sta::${kind}_violation_count]
    }
    return [format "%-22s %d" electrical_violations $count]
}

# Routed length of the signal nets, from the router's report by layer
proc wire_figures {report} {
    utl::redirectFileBegin $report
    report_wire_length -summary -detailed_route
    utl::redirectFileEnd
    set channel [open $report]
    set length 0
    foreach {match layer microns} [regexp -all -inline -line {^(M\d+)\s+([\d.]+)um} [read $channel]] {
        set length [expr {$length + $microns}]
    }
    close $channel
    return [list [format "%-22s %.0f" wire_length_um $length]]
}

proc write_summary {file args} {
    set channel [open $file w]
    foreach lines $args {
        puts $channel [join $lines "\n"]
    }
    close $channel
}
