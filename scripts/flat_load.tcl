# One corner and one mode of a level, flat: every tile instance is linked to the tile's own netlist
# and parasitics. With ODB set (openroad only) a placed database is read instead, with estimated wires.

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file constraints/$level.$mode.sdc

# The kit's files carry timing groups on output pins, which the reader reports by the thousand.
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}

# Liberty of the corner, every threshold flavour
# Releases are those of the platform's config.mk, because the FF corner also holds a later SIMPLE
# RVT file.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach {group release extension} {AO 211120 lib.gz INVBUF 220122 lib.gz OA 211120 lib.gz
                                       SIMPLE 211120 lib.gz SEQ 220123 lib} {
        set file $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.$extension
        if {![file exists $file]} {
            error "$file does not exist"
        }
        read_liberty $file
    }
}

# Design and parasitics
set ::clock_tree_built 1
if {[info exists ::env(ODB)]} {
    if {$level ne "rc_tile"} {
        error "a database holds the tiles as blocks, so only the tile is read from one"
    }
    read_db $::env(ODB)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    foreach name {TILE_NETLIST TILE_SPEF} {
        if {![file exists $::env($name)]} {
            error "$name $::env($name) does not exist"
        }
    }
    set netlists [list $::env(TILE_NETLIST)]
    if {$level eq "boarfish_rc"} {
        foreach name {TOP_NETLIST TOP_SPEF} {
            if {![file exists $::env($name)]} {
                error "$name $::env($name) does not exist"
            }
        }
        lappend netlists $::env(TOP_NETLIST)
    }

    # Taps and fill have no Liberty but may stand in a netlist. They get empty modules, so that
    # the link still refuses every other unknown cell.
    set physical {}
    foreach netlist $netlists {
        set channel [open $netlist]
        foreach {line name} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} [read $channel]] {
            dict set physical $name 1
        }
        close $channel
    }
    set channel [file tempfile stubs .v]
    foreach name [dict keys $physical] {
        puts $channel "module $name ();\nendmodule"
    }
    close $channel
    read_verilog $stubs
    file delete $stubs
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design -no_black_boxes $level

    # A tile's SPEF names its nets from the tile's top, so it is read once for each instance.
    set tiles {}
    if {$level eq "boarfish_rc"} {
        read_spef $::env(TOP_SPEF)
        foreach cell [get_cells *] {
            if {[get_property $cell ref_name] eq "rc_tile"} {
                lappend tiles [get_full_name $cell]
                read_spef -path [get_full_name $cell] $::env(TILE_SPEF)
            }
        }
        if {[llength $tiles] != 16} {
            error "found [llength $tiles] rc_tile instances, not 16"
        }
    } else {
        read_spef $::env(TILE_SPEF)
    }

    # Unannotated nets would time as ideal wires. Drivers of nothing (the clock tree's dummy loads,
    # unused inputs) have nothing to annotate.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        error "cannot read the parasitic annotation report:\n$annotation"
    }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set driver [get_pins -quiet $name]
            if {$driver ne ""} {
                set net [get_nets -quiet -of_objects $driver]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "cannot find the unannotated driver $name"
            }
            if {$net in {"" NULL}} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                           [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} {
                lappend unannotated $name
            }
        }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] driver pins have no parasitics, first [lindex $unannotated 0]"
    }
    set parasitics "SPEF, [llength $tiles] tile instances"
}

# Constraints
# The SDC's port delays count from the register nearest the mean clock arrival, which it picks
# while it is read, so it is read after the parasitics, as sign-off reads it. Sign-off of the top
# times the tiles from their models and picks among the top's own registers. Flat, the tiles'
# flops would join the mean and a tile flop would become the reference, later than the top's,
# so that every input path read tighter than the block's budget. The port delays therefore keep
# the top's reference: the top's own register nearest the mean arrival of the top's own
# registers at this corner.
proc top_reference {clock} {
    global top_references mode
    if {[dict exists $top_references $clock]} {
        return [dict get $top_references $clock]
    }
    # In shift, test_mode holds the clock gates open, and OpenSTA passes no edge through a gate
    # whose SE is held at 1, so the gated registers would have no arrival; sign-off times them.
    # test_mode is freed while the reference is picked, as flat_timing.tcl frees it afterwards.
    set freed [expr {$mode eq "shift"}]
    if {$freed} {
        unset_case_analysis [get_ports test_mode]
    }
    set pins {}
    set arrivals {}
    # A register that the clock does not reach is left out, as sign-off leaves it out.
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![regexp {^u_tile_p\d_s\d/} [get_full_name $pin]]} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late]
                    && abs($early) < 1e6 && abs($late) < 1e6} {
                lappend pins $pin
                lappend arrivals [expr {($early + $late) / 2.0}]
            }
        }
    }
    if {$freed} {
        set_case_analysis 1 [get_ports test_mode]
    }
    if {![llength $pins]} {
        error "no register of the top's own has a $clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set best {}
    foreach pin $pins arrival $arrivals {
        set distance [expr {abs($arrival - $mean)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [get_full_name $pin] $distance]
        }
    }
    puts [format "port reference for %s: %s, %.1f ps from the mean of %d registers (%.1f ps)" \
        $clock [lindex $best 0] [lindex $best 1] [llength $pins] $mean]
    dict set top_references $clock [lindex $best 0]
    return [lindex $best 0]
}
proc keep_top_reference {command args} {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        lset args [expr {$index + 1}] [get_pins [top_reference $clock]]
    }
    sdc_$command {*}$args
}
set top_references {}
if {$level eq "boarfish_rc"} {
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        interp alias {} $command {} keep_top_reference $command
    }
}
read_sdc $sdc_file
if {$level eq "boarfish_rc"} {
    foreach command {set_input_delay set_output_delay} {
        interp alias {} $command {}
        rename sdc_$command $command
    }
    if {![dict size $top_references]} {
        error "the SDC set no port delay from a reference register"
    }
}
puts "$level $mode $corner: $sdc_file, parasitics $parasitics"
