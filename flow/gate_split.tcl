# Clock gates split by place, before the tree
#
# A chain of gated registers whose stages feed each other flop to flop (the tile's delay line)
# needs the capture clock no later than the launch clock. With one gate a stage, neighbouring
# stages sit on different gated subtrees, and their leaves came 20 to 35 ps apart at FF (runs,
# Hold and repair buffers by cause). Here the chain's bit positions are cut into groups by place,
# and each stage's gate gets one copy a group, placed among that group's flops. The copies of
# one group stand side by side, so the tree builder puts them on one leaf net, and the stages of
# a bit differ only below their own copies. Every copy takes its gate's enable, test enable and
# clock, so the function is the gate's.

# Recursive halving of a list of {key x y} along its wider side, into groups of at most size
proc halve_by_place {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [halve_by_place [lrange $sorted $half end] $size]]
}

# gates: the gate instances of the chain's stages, in order. Each gate's flops are matched across
# stages by the name that they have with the stage's prefix taken off (prefixes: one a gate).
# Returns the number of groups.
proc split_chain_gates {gates prefixes group_size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The flops of each stage by bit name
    set bits {}
    foreach gate $gates prefix $prefixes {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} {
            error "no clock gate $gate"
        }
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set flop [$iterm getInst]
            set name [$flop getName]
            if {[string first $prefix $name] != 0} {
                error "$gate drives $name, which is not a $prefix flop"
            }
            dict lappend bits [string range $name [string length $prefix] end] [list $gate $iterm]
        }
    }
    # Bits at the centre of their flops
    set items {}
    dict for {bit pins} $bits {
        if {[llength $pins] != [llength $gates]} {
            error "bit $bit has [llength $pins] flops on [llength $gates] gates"
        }
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[[lindex $pin 1] getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        lappend items [list $bit [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    }
    set groups [halve_by_place $items $group_size]
    # A copy of each gate for each group but the first, which keeps the gate itself
    set index 0
    foreach group $groups {
        foreach gate $gates {
            set original [$block findInst $gate]
            if {$index == 0} {
                set copy $original
            } else {
                set copy [odb::dbInst_create $block [$original getMaster] ${gate}_$index]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${gate}_clk_$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
            }
            set output [[$copy findITerm GCLK] getNet]
            set x 0
            set y 0
            set count 0
            foreach item $group {
                foreach pin [dict get $bits [lindex $item 0]] {
                    lassign $pin owner iterm
                    if {$owner ne $gate} {
                        continue
                    }
                    if {$index != 0} {
                        $iterm disconnect
                        $iterm connect $output
                    }
                    lassign [[$iterm getInst] getLocation] px py
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr count
                }
            }
            $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
            $copy setPlacementStatus PLACED
        }
        incr index
    }
    return [llength $groups]
}
