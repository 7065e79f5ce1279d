# Hold repair by threshold voltage
# An endpoint under the margin gets the cell of its worst hold path nearest to it swapped from
# LVT to its RVT twin, which is slower. A twin has the same outline and pin shapes, so every
# wire stays and the extraction stays valid. A swap that leaves a setup path through the cell
# under the floor is taken back, and the next cell up the path is tried in the next round. The
# walk stops at the path's startpoint flop, which is the last cell tried, and at a hardened
# block or a clock net, whose cells are never swapped.
# A path that starts in a hardened block and ends outside it is held to block_margin, which
# allows for the block's Liberty model reading its clock to output later than flat timing does.
# Returns the swapped cells' names with their masters before the swaps.
# The database instance of a pin's cell, or NULL for a port of the design
proc pin_db_inst {pin} {
    if {[$pin is_top_level_port]} {
        return NULL
    }
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc vt_swap_hold {margin setup_floor rounds {block_margin {}}} {
    if {$block_margin eq ""} {
        set block_margin $margin
    }
    set swapped {}
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {max($margin, $block_margin)}]]
        set short_ends 0
        set round_swaps {}
        foreach end $ends {
            # From the endpoint back to the startpoint
            set pins [[$end path] pins]
            if {[get_full_name [lindex $pins 0]] ne [get_full_name [[$end vertex] pin]]} {
                set pins [lreverse $pins]
            }
            set limit $margin
            set end_inst [pin_db_inst [lindex $pins 0]]
            if {$end_inst eq "NULL" || ![[$end_inst getMaster] isBlock]} {
                foreach pin [lrange $pins 1 end] {
                    set inst [pin_db_inst $pin]
                    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                        set limit $block_margin
                    }
                }
            }
            if {[get_property $end slack] >= $limit} {
                continue
            }
            incr short_ends
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [pin_db_inst $pin]
                if {$inst eq "NULL"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    break
                }
                set sequential [[$inst getMaster] isSequential]
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]
                if {$twin eq $master || [dict exists $tried $name]
                        || [set lib_cell [lindex [get_lib_cells -quiet $twin] 0]] eq ""} {
                    if {$sequential} {
                        break
                    }
                    continue
                }
                dict set tried $name 1
                replace_cell $cell $lib_cell
                dict set round_swaps $name $master
                break
            }
        }
        if {$short_ends == 0 || [dict size $round_swaps] == 0} {
            break
        }
        dict for {name master} $round_swaps {
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set short 0
            foreach pin [get_pins -of_objects $cell] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $setup_floor} {
                    set short 1
                }
            }
            if {$short} {
                replace_cell $cell [lindex [get_lib_cells $master] 0]
            } else {
                dict set swapped $name $master
            }
        }
        # The worst slack that the timer keeps across replace_cell read -336 ps of setup on the
        # tile where no path failed, so every delay is computed again.
        sta::delays_invalid
        puts "vt_swap_hold: round $round, $short_ends endpoints under the margin,\
            [dict size $round_swaps] swaps, [dict size $swapped] kept"
    }
    return $swapped
}
