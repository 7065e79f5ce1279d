# Procedures of the top's two ECO stages (flow/boarfish_rc/eco.tcl, flow/boarfish_rc/eco_twins.tcl)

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

# A repair on the routed top stops (RSZ-0074) where it finds a net's global route to reach only
# some of its pins. The net seen so had four pins within 1 um. Such a net is kept as it is with
# its cells, and the repair runs again.
proc eco_repair {args} {
    for {set attempt 0} {$attempt < 50} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074\].*? net '([^']+)'} $log -> name]} {
            error $message
        }
        puts "eco_repair: $name and its cells kept as they are"
        set net [get_nets $name]
        set_dont_touch $net
        foreach pin [get_pins -of_objects $net] {
            set_dont_touch [get_cells -of_objects $pin]
        }
    }
    error "eco_repair: $args stopped on RSZ-0074 $attempt times"
}

# Scan inputs in shift
# The functional SDC holds the scan inputs still, so nothing timed their hold, and sign-off's
# shift mode found the chain heads up to 93 ps short at SS. This session alone gives them the
# shift SDC's minimum delay of 0 after the clock of the register that the port budgets refer to.
proc scan_input_hold_delays {} {
    global scan_chains
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    set scan_ports {}
    foreach port [get_ports {scan_in[*]}] {
        regexp {\[(\d+)\]} [get_full_name $port] -> chain
        set clock clk
        foreach {chain_clock first count} $scan_chains {
            if {$chain >= $first && $chain < $first + $count} {
                set clock $chain_clock
            }
        }
        dict lappend scan_ports $clock $port
    }
    dict for {clock ports} $scan_ports {
        set_input_delay -min 0 {*}[at_mean_arrival $clock] $ports
    }
}

# The resizer and global_route -end_incremental destroy the detailed wires of every net on a
# cell that they change, which a swap between twins with the same pins does not call for: a
# trial of this step lost 166 nets so. Every signal net's wire is set aside around the swaps
# and put back after them.
proc set_wires_aside {block} {
    set saved {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set wire [$net getWire]
            odb::dbWire_detach $wire
            lappend saved $net $wire
        }
    }
    return $saved
}

proc put_wires_back {saved} {
    foreach {net wire} $saved {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbWire_attach $wire $net
    }
}

# Signal nets with wires, counted before and after the swaps
proc routed_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Pins over a slew or load limit at any corner, by name
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}

# Tile to tile hold
# The tiles' Liberty models carry no on-chip variation inside the tile: write_timing_model wrote
# the same rc_tile_FF.lib with the SDC's 5% derates as without them, and at the top no derate
# reaches a model's arcs. The launch tile's clock to output and the capture tile's hold
# requirement therefore read 21 ps kinder at FF on the models than in flat timing with the
# tiles' own netlists and parasitics. In the first run of release 1.1's make flow the paths from
# tile 3 into tile 4 of both pipes, whose clocks come from the two halves of the channel tree
# 74 ps apart, read +19.5 ps on the models and -1.7 ps flat (u_tile_p0_s4/rs_in_tag[13],
# make check-flat-timing). Each tile input that another tile drives and that stands under the
# floor on the models gets a buffer in front of it, placed at the pin. Returns the pins with
# their slack before the buffer.
proc tile_input_delay_cells {floor cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set targets {}
    foreach pin [get_pins u_tile_*/*] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set from_tile 0
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"
                    && [string match u_tile_* [get_full_name [get_cells -of_objects $other]]]} {
                set from_tile 1
            }
        }
        if {!$from_tile} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $floor} {
            lappend targets [get_full_name $pin] $slack
        }
    }
    set index 0
    foreach {name slack} $targets {
        set slash [string first / $name]
        set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
            findITerm [string range $name [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "tile_input_delay_cells: $name has no shape"
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name tile_hold_$index -net_name tile_hold_net
        incr index
    }
    return $targets
}
