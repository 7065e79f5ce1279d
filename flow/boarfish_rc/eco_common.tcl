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
