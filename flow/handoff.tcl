# Hand-off view of one level from its sign-off database, one view a session
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set spef_file $handoff_dir/$top.spef

# The kit's Liberty at one corner, and at the top the tile's model of the same corner
proc load_corner {corner} {
    global level tile_views
    read_corner_libraries $corner
    if {$level eq "boarfish_rc"} {
        read_liberty -corner $corner $tile_views/rc_tile_$corner.lib
    }
    read_db $::env(ODB)
}

if {$view eq "lef"} {
    read_lef $tech_lef
    foreach vt $flavours {
        read_lef [cell_lef $vt]
    }
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

} elseif {$view eq "verilog"} {
    # The physical cells are named by master, because the kit has no Liberty for taps and fill
    # and get_lib_cells finds none of them.
    load_corner SS
    set netlist $handoff_dir/$top.v
    write_verilog -remove_cells $physical_cells $netlist
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach pattern $physical_cells {
        if {[regexp -line "^\\s*[string map {* \\S*} $pattern]\\s" $text]} {
            error "$netlist still has $pattern cells"
        }
    }

} elseif {$view eq "spef"} {
    load_corner SS
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
    } else {
        # A database without wires, from a trial on an earlier stage, gets the placement estimate.
        set_parasitic_estimates
        estimate_parasitics -placement -spef_file $spef_file
    }

} elseif {$view eq "sdc"} {
    # The parasitics are read before the SDC, because its port delays count from the register
    # nearest the mean clock arrival, and that register is picked while the SDC is read.
    # extract_parasitics alone leaves the timer without wires, so the SPEF is read back instead.
    set mode $::env(MODE)
    load_corner SS
    read_spef -corner SS $spef_file
    set ::clock_tree_built 1
    read_sdc constraints/$level.$mode.sdc
    write_sdc -no_timestamp $handoff_dir/$top.$mode.sdc

} elseif {$view eq "liberty"} {
    # With several corners loaded, every model gets the slow corner's clock to output, which
    # hides hold misses in the parent, so a session reads one corner only.
    set corner $::env(CORNER)
    load_corner $corner
    read_spef -corner $corner $spef_file
    set ::clock_tree_built 1

    # write_timing_model counts a clock port's driver into every arc, so the SDC is read with
    # the clock ports left out of set_driving_cell.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] {
                lappend clock_ports [get_full_name $pin]
            }
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $clock_ports} {
                lappend ports $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib

} else {
    error "unknown hand-off view $view"
}
