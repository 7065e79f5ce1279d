# Scan chains reordered by clock arrival once the clock tree is built
# (snake_order comes from flow/scan.tcl)

# Chain order by clock arrival, after the clock tree
# Each chain keeps its flops, but takes them leaf clock net by leaf clock net, from the latest
# arrival at the given corner to the earliest, and within a leaf net in snake order. Leaf nets
# within scan_order_tolerance (ps) of each other count as level, and of those the nearest comes
# next, so that the chain does not cross the block for a picosecond. A shift path
# then runs between flops of one leaf net, or from a later clock to an earlier one, and needs no
# hold delay. The chain's SI connections are made again from the new order; buffers that design
# repair put on the old ones go once they drive nothing.

# The next scan input or scan_out port down a chain from a net, through buffers: a list of the
# kind (si or port), the load, the net that it sits on and the first load on the given net
proc scan_load {net} {
    # Breadth first through every buffer on the way, each net with the load on the first net
    # that leads to it
    set queue [list [list $net ""]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net hook
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 200} {
            break
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list si $iterm $net [expr {$hook eq "" ? $iterm : $hook}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm $net [expr {$hook eq "" ? $bterm : $hook}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$hook eq "" ? $iterm : $hook}]]
            }
        }
    }
    error "no scan load down from net [$net getName]"
}

proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Clock and chain number of each chain of a level's scan_chains setting (clock, first chain and
# count, for each clock)
proc scan_chain_list {setting} {
    set chains {}
    foreach {clock first count} $setting {
        for {set chain $first} {$chain < $first + $count} {incr chain} {
            lappend chains $clock $chain
        }
    }
    return $chains
}

# chains: a list of clock and chain number pairs
proc order_scan_chains {chains in_port out_port corner} {
    global scan_order_tolerance
    set block [ord::get_db_block]
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    sta::worst_slack_cmd max
    set lengths {}
    foreach {clock chain} $chains {
        # Members in their present order, and the load that ends the chain
        lassign [scan_load [[$block findBTerm "$in_port\[$chain\]"] getNet]] kind load head_net
        set members {}
        while {$kind eq "si"} {
            set inst [$load getInst]
            lappend members $inst
            if {[llength $members] > 100000} {
                error "scan chain $chain does not end"
            }
            set qn_net [[$inst findITerm QN] getNet]
            lassign [scan_load $qn_net] kind load net hook
        }
        if {[$load getName] ne "$out_port\[$chain\]" || [llength $members] == 0} {
            error "scan chain $chain ends on [$load getName]"
        }
        # The chain's end moves to the new last flop from the top of the buffers that serve the
        # scan_out port alone
        set tail_load $load
        set tail_net [$load getNet]
        while {[set driver [$tail_net getFirstOutput]] ne "NULL"
               && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
               && [llength [$tail_net getITerms]] - 1 + [llength [$tail_net getBTerms]] == 1} {
            set tail_load [[$driver getInst] findITerm A]
            set tail_net [$tail_load getNet]
        }
        # Leaf nets by their latest arrival
        set groups {}
        foreach inst $members {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {net insts} $groups {
            set latest 0
            set flops {}
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
                set arrival [dict get [::clock_arrival::edges $vertex rise max] [list $clock $corner rise]]
                set latest [expr {max($latest, $arrival)}]
                lassign [$inst getLocation] x y
                lappend flops [list $inst $x $y]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend keyed [list [snake_order $flops $band] $latest \
                [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
        }
        # Latest group first; of the groups within the tolerance of the latest that is left, the
        # nearest to the chain's end so far
        set tolerance [sta::time_ui_sta $scan_order_tolerance]
        set left [lsort -real -decreasing -index 1 $keyed]
        lassign [[lindex $members 0] getLocation] at_x at_y
        set order {}
        while {[llength $left]} {
            set limit [expr {[lindex $left 0 1] - $tolerance}]
            set best 0
            set best_distance Inf
            for {set index 0} {$index < [llength $left] && [lindex $left $index 1] >= $limit} {incr index} {
                lassign [lindex $left $index] flops latest x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flops [lindex $left $best 0]
            lappend order {*}$flops
            lassign [[lindex $flops end] getLocation] at_x at_y
            set left [lreplace $left $best $best]
        }
        # A synchronizer's second stage stays right behind its first, so that a first stage
        # drives nothing but its own second stage (as at stitching)
        set result {}
        set names {}
        foreach inst $order {
            dict set names [$inst getName] 1
        }
        foreach inst $order {
            set name [$inst getName]
            if {[regexp {^(.*)\.stage2$} $name -> sync] && [dict exists $names $sync.stage1]} {
                continue
            }
            lappend result $inst
            if {[regexp {^(.*)\.stage1$} $name -> sync] && [dict exists $names $sync.stage2]} {
                lappend result [$block findInst $sync.stage2]
            }
        }
        set order $result
        if {[llength $order] != [llength $members]} {
            error "scan chain $chain lost flops in ordering"
        }
        # Connections: the head net to the first flop, each QN to the next SI, the last QN to the
        # load that ended the chain
        set old_nets {}
        foreach inst $members {
            set iterm [$inst findITerm SI]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
        [[lindex $order 0] findITerm SI] connect $head_net
        set previous [lindex $order 0]
        foreach inst [lrange $order 1 end] {
            [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
            set previous $inst
        }
        lappend old_nets $tail_net
        $tail_load disconnect
        $tail_load connect [[$previous findITerm QN] getNet]
        foreach net $old_nets {
            remove_idle_buffers $net
        }
        lappend lengths [llength $order]
    }
    return $lengths
}
