# boarfish_rc placement stage: global placement around the fixed tiles, scan chains, repair and
# legalization
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
read_libraries
read_liberty $tile_liberty
read_db $build_dir/3_pdn.odb
read_sdc $sdc_file
restrict_cells
set_parasitic_estimates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_en and test_mode stay free in the flow so that shift paths are timed as well; each
# sign-off mode fixes them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Global placement
# Not routability driven: its congestion estimate spreads every net over the tiles, where only
# M7 is free, reads more than half the die as overflowed, inflates the cells and diverged.
global_placement -timing_driven -density $place_density

# Output registers
# The registers that drive the pixel outputs are moved next to their pins, to be legalized with
# everything else, so that the 380 ps output budget never pays for a long wire. The placer
# weighs a register's other loads as much as its pin: while outN_valid also fed the occupancy
# counters, its register drifted 600 um west and missed the budget by 55 ps.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[regexp {^out[01]_} [$bterm getName]]} {
        set register [port_register $bterm]
        if {$register eq "NULL"} {
            error "[$bterm getName] is not driven by a register"
        }
        set width [[$register getMaster] getWidth]
        $register setLocation [expr {[$core xMax] - $width}] [[$bterm getBBox] yMin]
    }
}

# Scan chains
# Each clock's flops are cut into vertical strips, west to east, one chain a strip. A
# synchronizer's second stage always follows its first, so that no chain ends on a first stage
# and a first stage drives nothing but its own second stage.
source flow/scan.tcl
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    return $flops
}

proc follow_first_stages {order} {
    set block [ord::get_db_block]
    set result {}
    foreach inst $order {
        set name [$inst getName]
        if {[regexp {^(.*)\.stage2$} $name -> sync] && [$block findInst $sync.stage1] ne "NULL"} {
            continue
        }
        lappend result $inst
        if {[regexp {^(.*)\.stage1$} $name -> sync]} {
            lappend result [$block findInst $sync.stage2]
        }
    }
    return $result
}

proc stitch_chain {order index} {
    global max_chain_length
    set block [ord::get_db_block]
    if {[llength $order] > $max_chain_length} {
        error "scan chain $index would hold [llength $order] flops"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    remove_idle_tie $tied
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_lengths {}
foreach {clock first count} $scan_chains {
    set flops [lsort -integer -index 1 [scan_flops $clock]]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake_order [lrange $members 0 [expr {$half - 1}]] $band] \
                       [lreverse [snake_order [lrange $members $half end] $band]]]
        set order [follow_first_stages $order]
        stitch_chain $order [expr {$first + $strip}]
        lappend chain_lengths [llength $order]
    }
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[tcl::mathop::+ {*}$chain_lengths] != $scan_total} {
    error "the chains hold [tcl::mathop::+ {*}$chain_lengths] of $scan_total scan flops"
}

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The pixel inputs go straight to the input port registers, which hold repair then needed two
# HB4xp67 each (runs, Hold and repair buffers by cause), so their port buffers are delay cells
# themselves: one cell less an input.
set port_delay_cells 0
foreach port [get_ports $delay_cell_ports] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "[get_full_name $port] is not on one port buffer"
    }
    [[lindex $loads 0] getInst] swapMaster [[ord::get_db] findMaster $port_delay_cell]
    incr port_delay_cells
}
set_max_fanout $max_fanout [current_design]
repair_design

# Setup repair
estimate_parasitics -placement
repair_timing -setup -verbose

# Legalization
# Repair buffers that land over a tile move up to 75 um when legalized, so the electrical repair
# runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.txt
report_cell_usage -file $reports_dir/place_cells.txt
report_design_area > $reports_dir/place_area.txt

# Cell area in the west strip, the middle channel and the east strip
set west [[[$block findInst u_tile_p0_s0] getBBox] xMin]
set east [[[$block findInst u_tile_p0_s7] getBBox] xMax]
set cells 0
set taps 0
set flops 0
set area 0
set strips {west 0 channel 0 east 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
    if {[string match SDF* [$master getName]]} {
        incr flops
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    lassign [$inst getLocation] x y
    set strip [expr {$x < $west ? "west" : ($x > $east ? "east" : "channel")}]
    dict set strips $strip [expr {[dict get $strips $strip] + $cell_area}]
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy])}]
}
set rows [expr {$rows / ($dbu * $dbu)}]
set channel [open $reports_dir/place_summary.txt w]
puts $channel [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "cells            %d (%d taps)" $cells $taps]
puts $channel [format "flops            %d" $flops]
puts $channel [format "cell_area_um2    %.1f (west strip %.0f, channel %.0f, east strip %.0f)" $area \
    [dict get $strips west] [dict get $strips channel] [dict get $strips east]]
puts $channel [format "row_area_um2     %.1f" $rows]
puts $channel [format "utilization_pct  %.1f (standard cells in the rows)" [expr {100 * $area / $rows}]]
puts $channel [format "scan_chains      %s" $chain_lengths]
puts $channel [format "port_delay_cells %d" $port_delay_cells]
close $channel

write_db $build_dir/4_place.odb
