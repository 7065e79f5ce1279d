# boarfish_rc settings from the clock tree on

# Analysis corners
set analysis_corners {SS FF}

# Clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 30
set channel_root_buffer BUFx16f_ASAP7_75t_L
set channel_branch_buffer BUFx16f_ASAP7_75t_L
set channel_tap_buffer BUFx12f_ASAP7_75t_L
set channel_group_buffer BUFx8_ASAP7_75t_L
set column_group_size 16
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Insertion at SS from the clk pin to any flop, tile flops included, and the top tree's share of
# it up to the tile pins
set max_insertion 595
set top_tree_share 300

# The tile's own clock tree, from the report of the tile database that the views were written
# from. Its figures count from the clock source, through the BUFx2 that the tile's SDC puts on
# its clk pin, so that driver's share is taken off to count from the pin.
set tile_clock_report $::env(BUILD_DIR)/rc_tile/reports/eco_summary.txt
if {[info exists ::env(TILE_CLOCK_REPORT)]} {
    set tile_clock_report $::env(TILE_CLOCK_REPORT)
}

# Repair
# Hold is repaired to 6 ps beyond the SDC's uncertainty, because sign-off read the tile's worst
# fast-corner hold about 5 ps below the flow's on the same parasitics.
set hold_margin 6
set cts_setup_margin 5
# The kit's HBnxp67 delay cells give the most hold delay for their area. The kit's settings bar
# every *xp* cell, and with plain buffers alone hold repair after the tree took 6,394 BUFx2, two
# thirds of them in chains in front of the input ports, where they packed the west strip's rows
# to 80% and the detailed router could not clear its M3 shorts. They are freed for hold repair
# alone, so that no other repair picks them as drivers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Scan order
# After the tree, each chain runs from its latest leaf clock net to its earliest at FF
# (flow/scan_order.tcl). A shift path from QN to SI between equal clocks has about 13 ps of hold
# slack at FF (27 ps clock to QN, less the SI hold time of 6 ps and the 8 ps uncertainty), and
# hold repair asks for 8 or 6 ps of it, so leaf nets within 3 ps of each other count as level.
set scan_order_tolerance 3

# Routing
set route_adjustment 0.25
set route_setup_margin 5
# Detailed route stops after this many passes, so that a run that does not converge still ends
# with a database and a marker list for sign-off to judge.
set route_passes 24
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final views
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Every stage from here reads the tile's Liberty at each analysis corner beside the kit's.
proc load_top_stage {odb {constraints 1}} {
    global analysis_corners tile_views sdc_file
    read_corner_libraries $analysis_corners
    foreach name $analysis_corners {
        read_liberty -corner $name $tile_views/rc_tile_$name.lib
    }
    read_db $odb
    if {$constraints} {
        read_top_sdc
    }
    restrict_cells
    set_parasitic_estimates
}

# The SDC's port delays count from the register nearest the mean clock arrival, picked while it
# is read, so on a routed database it is read after the SPEF, as sign-off does.
proc read_top_sdc {} {
    global sdc_file
    read_sdc $sdc_file
    free_test_inputs
}

# Tile clock figures in ps: mean and latest insertion from the tile's clk pin at SS
proc tile_clock_figures {} {
    global tile_clock_report
    set channel [open $tile_clock_report]
    set figures [dict create {*}[regsub -all {\n} [read $channel] " "]]
    close $channel
    set driver [expr {[dict get $figures latency_max_ps_SS] - [dict get $figures insertion_ps]}]
    return [list [expr {[dict get $figures latency_mean_ps_SS] - $driver}] [dict get $figures insertion_ps]]
}

# Arrivals in ps of the clock's rising edge at a set of pins and one corner: early minimum, late
# maximum and the mean of each pin's midpoint
proc clock_arrivals {pins corner} {
    sta::worst_slack_cmd max
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set minimum [dict get [::clock_arrival::edges $vertex rise min] [list clk $corner rise]]
        set maximum [dict get [::clock_arrival::edges $vertex rise max] [list clk $corner rise]]
        lappend early $minimum
        lappend late $maximum
        lappend middle [expr {($minimum + $maximum) / 2}]
    }
    return [list [sta::time_sta_ui [tcl::mathfunc::min {*}$early]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$late]] \
        [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]]
}

proc top_flop_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc tile_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Latest arrival at the loads of the clk port's net, where the trunk ends
proc trunk_arrival {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set arrival 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    return $arrival
}

# Latest insertion at SS from the end of the trunk to any flop, tile flops included
proc flop_insertion {} {
    lassign [tile_clock_figures] tile_mean tile_insertion
    set tile_late [lindex [clock_arrivals [tile_clock_pins] SS] 1]
    set flop_late [lindex [clock_arrivals [top_flop_pins] SS] 1]
    return [expr {max($flop_late, $tile_late + $tile_insertion) - [trunk_arrival]}]
}

# Clock arrivals at the tile pins and the top's flops (early, late and mean at each corner), and
# the insertion at SS
proc clock_tree_figures {} {
    global analysis_corners
    set trunk [trunk_arrival]
    set lines {}
    foreach name $analysis_corners {
        lassign [clock_arrivals [tile_clock_pins] $name] early late mean
        lappend lines [format "%-26s %.1f / %.1f / %.1f" tile_pins_ps_$name $early $late $mean]
        lassign [clock_arrivals [top_flop_pins] $name] early late mean
        lappend lines [format "%-26s %.1f / %.1f / %.1f" top_flops_ps_$name $early $late $mean]
        lappend lines [format "%-26s %.1f" top_flop_skew_ps_$name [expr {$late - $early}]]
    }
    lassign [tile_clock_figures] tile_mean tile_insertion
    set tile_late [lindex [clock_arrivals [tile_clock_pins] SS] 1]
    set flop_late [lindex [clock_arrivals [top_flop_pins] SS] 1]
    lappend lines [format "%-26s %.1f" trunk_arrival_ps_SS $trunk]
    lappend lines [format "%-26s %.1f" tile_pin_insertion_ps_SS [expr {$tile_late - $trunk}]]
    lappend lines [format "%-26s %.1f" top_flop_insertion_ps_SS [expr {$flop_late - $trunk}]]
    lappend lines [format "%-26s %.1f (tile mean %.1f, latest %.1f)" flop_insertion_ps_SS [flop_insertion] \
        $tile_mean $tile_insertion]
    return $lines
}

# Standard-cell figures of the top, tiles and fill left out, against the rows outside the tiles
proc top_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 taps 0 fillers 0 flops 0 clock_buffers 0]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            dict incr counts fillers
            continue
        }
        dict incr counts cells
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } elseif {[string match SDF* [$master getName]]} {
            dict incr counts flops
        } elseif {[regexp {^(clkbuf|clk_|delaybuf)} [$inst getName]]} {
            dict incr counts clock_buffers
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] * double([$box dy])}]
    }
    set lines {}
    dict for {name count} $counts {
        lappend lines [format "%-26s %d" $name $count]
    }
    lappend lines [format "%-26s %.1f" cell_area_um2 [expr {$area / ($dbu * $dbu)}]]
    lappend lines [format "%-26s %.1f" row_area_um2 [expr {$rows / ($dbu * $dbu)}]]
    lappend lines [format "%-26s %.1f" row_utilization_pct [expr {100 * $area / $rows}]]
    return $lines
}
