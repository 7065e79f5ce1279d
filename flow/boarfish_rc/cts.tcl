# boarfish_rc clock tree stage: channel tree to the tiles, tree of the top's own flops balanced to
# the tile flops, repair at SS and FF, legalization
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
load_top_stage $build_dir/4_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_buffer {name master x y input} {
    global db block dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc centre_x {iterms} {
    set sum 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {$sum / [llength $iterms] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A delay buffer goes next to the driver of its input net, so that the long wire to the loads
# hangs on the delay chain and not on the channel tree.
proc add_delay {loads input} {
    global clock_delay_buffer delay_buffers dbu
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
        set driver [lindex $loads 0]
    }
    lassign [[$driver getInst] getLocation] x y
    foreach iterm $loads {
        $iterm disconnect
    }
    set name clk_delay_$delay_buffers
    set delayed [add_buffer $name $clock_delay_buffer [expr {$x / $dbu}] [expr {$y / $dbu}] $input]
    foreach iterm $loads {
        $iterm connect $delayed
    }
    incr delay_buffers
    return [list [[[ord::get_db_block] findInst $name] findITerm A]]
}

proc mean_arrival {pins} {
    return [lindex [clock_arrivals $pins SS] 2]
}

proc balance {loads input error_command} {
    set error [uplevel #0 $error_command]
    set added 0
    set step 15
    while {$error > $step / 2} {
        set count [expr {$added ? max(1, round($error / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            set loads [add_delay $loads $input]
        }
        incr added $count
        set previous $error
        set error [uplevel #0 $error_command]
        set step [expr {($previous - $error) / $count}]
        if {$added > 40 || $step < 1} {
            error "the clock balance does not converge ($added delay buffers, [format %.1f $error] ps off)"
        }
    }
    return $error
}

# Connect a strip's feed buffer to a point of the channel tree, or to the trunk, and put it there
proc hang {feed point} {
    global block clock_net trunk_x channel_y dbu
    [$feed findITerm A] disconnect
    if {$point eq "trunk"} {
        [$feed findITerm A] connect $clock_net
        $feed setLocation [expr {round(($trunk_x + 4) * $dbu)}] [expr {round($channel_y * $dbu)}]
    } else {
        set point_inst [$block findInst $point]
        [$feed findITerm A] connect [[$point_inst findITerm Y] getNet]
        $feed setLocation {*}[$point_inst getLocation]
    }
}

# A column's channel flops in groups along x, each group on a buffer at its centre
proc column_tree {stage input flops} {
    global column_group_size channel_group_buffer dbu
    set order {}
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] x y
        lappend order [list $iterm $x $y]
    }
    set order [lsort -integer -index 1 $order]
    set groups [expr {int(ceil([llength $order] / double($column_group_size)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $order [expr {$group * [llength $order] / $groups}] \
            [expr {($group + 1) * [llength $order] / $groups - 1}]]
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set net [add_buffer clk_column_${stage}_$group $channel_group_buffer \
            [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}] $input]
        foreach member $members {
            [lindex $member 0] connect $net
        }
    }
}

set delay_buffers 0

# Tile clock pins
# The tiles come off the clk net before the tree builder runs, because it would put them on a
# macro tree of their own and balance them to nothing but each other.
set clock_net [[$block findBTerm clk] getNet]
set columns {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {_s(\d)$} [$inst getName] -> stage
        dict lappend columns $stage $iterm
        $iterm disconnect
    }
}
if {[dict size $columns] != 8 || [llength [concat {*}[dict values $columns]]] != 16} {
    error "expected 16 tile clk pins in 8 columns on the clk net"
}

# Channel flops
# The configuration bus stages and the reset tree lie in a line along the channel, where the
# builder's tree had 150 ps of spread. They come off the clk net as well and hang on the channel
# tree, each on the column nearest to it.
set north [[[$block findInst u_tile_p0_s0] getBBox] yMin]
set south [[[$block findInst u_tile_p1_s0] getBBox] yMax]
set west [[[$block findInst u_tile_p0_s0] getBBox] xMin]
set east [[[$block findInst u_tile_p0_s7] getBBox] xMax]
set column_x {}
foreach stage [lsort -integer [dict keys $columns]] {
    set box [[lindex [dict get $columns $stage] 0] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set channel_flops {}
set column_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $y > $south && $y < $north && $x > $west && $x < $east} {
        set nearest 0
        foreach centre $column_x stage [lsort -integer [dict keys $columns]] {
            if {abs($x - $centre) < abs($x - [lindex $column_x $nearest])} {
                set nearest $stage
            }
        }
        dict lappend channel_flops $nearest $iterm
        dict set column_flops [$inst getName] $nearest
        $iterm disconnect
    }
}

# Strip roots
# The flops left on the clk net lie in the two strips, 600 um apart. Built as one tree, its
# leaves sat up to 125 um from their clusters, so each strip gets a root buffer of its own at
# the centre of its sinks, and the builder grows a tree below each.
set strip_sinks {west {} east {}}
foreach iterm [$clock_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend strip_sinks [expr {$x < ($west + $east) / 2 ? "west" : "east"}] $iterm
}
set strip_roots {}
dict for {strip sinks} $strip_sinks {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        $iterm disconnect
    }
    set strip_net [add_buffer clk_$strip $clock_root_buffer [expr {$x / [llength $sinks] / $dbu}] \
        [expr {$y / [llength $sinks] / $dbu}] $clock_net]
    foreach iterm $sinks {
        $iterm connect $strip_net
    }
}

# Tree of the top's own flops and the aclk tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets

# Trunk
# The clk pin lies under the gap between south tiles 3 and 4, which has no rows, so the trunk
# runs unbuffered up the gap to the channel, where the channel tree starts. The builder's own
# buffers above the strip roots are taken out: the strips hang on the channel tree instead, to
# share its path with the tiles.
set channel_y [expr {($north + $south) / 2.0 / $dbu}]
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set upper {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getName] ni {clk_west clk_east}} {
            lappend upper $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach inst $upper {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
foreach strip {west east} {
    [[$block findInst clk_$strip] findITerm A] disconnect
}

# Channel tree
# A balanced binary tree along the channel: the root at the trunk, one branch buffer over each
# half of the row, one over each pair of columns, and a tap at each column that drives the north
# and the south tile, whose clk pins face each other across the channel.
set channel_net [add_buffer clk_channel $channel_root_buffer [expr {$trunk_x - 2}] $channel_y $clock_net]
foreach half {west east} stages {{0 1 2 3} {4 5 6 7}} {
    set pins {}
    foreach stage $stages {
        lappend pins {*}[dict get $columns $stage]
    }
    set half_net [add_buffer clk_channel_$half $channel_branch_buffer [centre_x $pins] $channel_y $channel_net]
    foreach {first second} $stages {
        set pair [concat [dict get $columns $first] [dict get $columns $second]]
        set pair_net [add_buffer clk_channel_${first}_$second $channel_branch_buffer [centre_x $pair] \
            $channel_y $half_net]
        foreach stage [list $first $second] {
            set tap_net [add_buffer clk_tap_$stage $channel_tap_buffer [centre_x [dict get $columns $stage]] \
                $channel_y $pair_net]
            foreach iterm [dict get $columns $stage] {
                $iterm connect $tap_net
            }
            set column_net [add_buffer clk_column_$stage $channel_branch_buffer \
                [centre_x [dict get $columns $stage]] $channel_y $tap_net]
            column_tree $stage $column_net [dict get $channel_flops $stage]
        }
    }
}
# Strip hang points
# Each strip root is fed by a buffer that hangs on the channel tree at the outer column on its
# side: on the tap's net if the strip's own tree is short enough to be balanced by delay alone,
# else one level up. A strip that is late from every point of the channel tree hangs on the
# trunk instead.
proc strip_error {strip} {
    global tile_pins tile_mean strip_pins
    estimate_parasitics -placement
    return [expr {[mean_arrival $tile_pins] + $tile_mean - [mean_arrival [dict get $strip_pins $strip]]}]
}
set_propagated_clock [all_clocks]
lassign [tile_clock_figures] tile_mean tile_insertion
set tile_pins [tile_clock_pins]
foreach strip {west east} {
    [[$block findInst clk_$strip] findITerm A] connect $channel_net
}
set strip_pins {}
foreach pin [top_flop_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $column_flops $name]} {
        dict lappend column_flop_pins [dict get $column_flops $name] $pin
    } else {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        dict lappend strip_pins [expr {$x < ($west + $east) / 2 ? "west" : "east"}] $pin
    }
}
set hangs {}
foreach strip {west east} points {{clk_tap_0 clk_channel_0_1 clk_channel_west clk_channel trunk} \
        {clk_tap_7 clk_channel_6_7 clk_channel_east clk_channel trunk}} {
    set root [[$block findInst clk_$strip] findITerm A]
    $root disconnect
    $root connect [add_buffer clk_${strip}_feed $clock_root_buffer 0 0 $channel_net]
    set feed [$block findInst clk_${strip}_feed]
    set best {trunk 0}
    foreach point [lrange $points 0 end-1] {
        hang $feed $point
        set error [strip_error $strip]
        if {$error > 0} {
            set best [list $point $error]
            break
        }
    }
    hang $feed [lindex $best 0]
    dict set hangs $strip [lindex $best 0]
}

# Feed repeaters
# A strip on the trunk is fed over a wire of about 290 um. Once extracted, its slew at the
# strip root's input was 329 ps at SS, over the kit's 320 ps limit. A repeater halfway along it
# splits the wire, before the channel tree is delayed against the strip.
foreach strip [dict keys [dict filter $hangs value trunk]] {
    set root [[$block findInst clk_$strip] findITerm A]
    set feed_net [$root getNet]
    lassign [[$feed_net getFirstOutput] getAvgXY] found feed_x feed_y
    lassign [$root getAvgXY] found root_x root_y
    $root disconnect
    $root connect [add_buffer clk_${strip}_repeater $clock_root_buffer \
        [expr {($feed_x + $root_x) / 2.0 / $dbu}] [expr {($feed_y + $root_y) / 2.0 / $dbu}] $feed_net]
}

# Tile delay
# The whole channel tree is delayed until every strip on the trunk is level with the tiles, or
# until the tile pins reach the top tree's share of the insertion, whichever comes first.
set trunk_strips [dict keys [dict filter $hangs value trunk]]
if {[llength $trunk_strips]} {
    balance [list [[$block findInst clk_channel] findITerm A]] $clock_net [list apply {{strips} {
        global tile_pins top_tree_share
        set errors {}
        foreach strip $strips {
            lappend errors [strip_error $strip]
        }
        set share [expr {$top_tree_share - ([lindex [clock_arrivals $tile_pins SS] 1] - [trunk_arrival])}]
        expr {min(-[tcl::mathfunc::min {*}$errors], $share)}
    }} $trunk_strips]
}
global_connect
detailed_placement

# Balance
# The top's flops exchange data with tile flops, so their mean arrival is set to the tile pins'
# plus the tile's mean insertion: first for the strips' flops on the builder's tree against all
# tiles, then for each column's channel flops against its two tiles. An early branch gets
# buffers between its source net and its root until it is within half a buffer's delay.
# A strip that is late against the tiles however it hangs sets the level for the other, since
# the port budgets and the port skew limit count from the mean arrival of the top's own flops:
# with the west strip 31 ps late and the east strip level with the tiles, the input port
# registers sat 59 ps after that mean, against a limit of 47 ps.
set strip_level 0
foreach strip {west east} {
    set strip_level [expr {min($strip_level, [strip_error $strip])}]
}
set strip_errors {}
foreach strip {west east} {
    set feed [[$block findInst clk_${strip}_feed] findITerm A]
    lappend strip_errors [balance [list $feed] [$feed getNet] \
        [list apply {{strip level} {expr {[strip_error $strip] - $level}}} $strip $strip_level]]
}
set column_errors {}
foreach stage [lsort -integer [dict keys $columns]] {
    set tile_column {}
    foreach iterm [dict get $columns $stage] {
        lappend tile_column [get_pins [[$iterm getInst] getName]/clk]
    }
    set column [$block findInst clk_column_$stage]
    set tap_net [[[$block findInst clk_tap_$stage] findITerm Y] getNet]
    lappend column_errors [balance [list [$column findITerm A]] $tap_net [list apply {{tiles flops} {
        global tile_mean
        estimate_parasitics -placement
        expr {[mean_arrival $tiles] + $tile_mean - [mean_arrival $flops]}
    }} $tile_column [dict get $column_flop_pins $stage]]]
}
global_connect
detailed_placement

# Port budgets
# The SDC takes its port delays from the register nearest the mean clock arrival, which exists
# only now, so it is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_inputs
estimate_parasitics -placement

# Scan chains in the order of clock arrival at FF, where shift paths need their hold delay
source flow/scan.tcl
source flow/scan_order.tcl
set chain_lengths [order_scan_chains [scan_chain_list $scan_chains] scan_in scan_out FF]
estimate_parasitics -placement
write_summary $reports_dir/cts_before_repair.txt [corner_timing $analysis_corners] \
    [list [format "%-22s %s" scan_chains $chain_lengths]] \
    [list [format "%-22s %s" strip_hangs $hangs] \
        [format "%-22s %.1f" strip_level_ps $strip_level] \
        [format "%-22s %s" strip_balance_ps [lmap error $strip_errors {format %.1f $error}]] \
        [format "%-22s %s" column_balance_ps [lmap error $column_errors {format %.1f $error}]] \
        [format "%-22s %d" delay_buffers $delay_buffers]]

# Setup and hold repair
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $cts_setup_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
foreach name $analysis_corners {
    report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_setup_paths_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_hold_paths_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.txt
report_cell_usage -file $reports_dir/cts_cells.txt

set tree [clock_tree_figures]
lappend tree [format "%-26s %d" delay_buffers $delay_buffers]
write_summary $reports_dir/cts_summary.txt [corner_timing $analysis_corners] $tree \
    [list [clock_pin_slew]] [top_figures]

# Insertion limit
set insertion [flop_insertion]
if {$insertion > $max_insertion} {
    error "clock insertion of [format %.1f $insertion] ps is over the $max_insertion ps limit"
}

global_connect
write_db $build_dir/5_cts.odb
