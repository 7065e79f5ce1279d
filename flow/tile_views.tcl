# rc_tile hand-off views: the abstract LEF (VIEW=lef) or the Liberty model of one corner
# (VIEW=SS, TT or FF), each in a session of its own
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_lef $tech_lef
    foreach vt $flavours {
        read_lef [cell_lef $vt]
    }
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $views_dir/rc_tile.lef
} else {
    # With several corners loaded, every model gets the slow corner's clock to output, which
    # hides hold misses at the top, so a session reads one corner only.
    set corner $view
    read_libraries
    read_db $::env(ODB)
    set block [ord::get_db_block]

    # Clock tree and parasitics
    # Once the clock port drives only tree buffers the tile's SDC propagates the clock, and a
    # routed tile is extracted rather than estimated.
    set ::clock_tree_built 1
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            set ::clock_tree_built 0
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    # write_timing_model counts the clock port's driver into every arc (50 ps at SS on the
    # tile with its tree), so the tile's SDC is read with its clock port left out of
    # set_driving_cell.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        global clock_port
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ne $clock_port} {
                lappend ports $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    set_parasitic_estimates
    if {$routed} {
        # The timer sees extracted parasitics only once they are read back as SPEF. Without
        # that, the models had no wires at all: clock to rs_out 87 to 90 ps and rs_in setup up
        # to 117 ps better than the routed tile.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef $views_dir/rc_tile_$corner.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name rc_tile_$corner -cell_name rc_tile $views_dir/rc_tile_$corner.lib
}
