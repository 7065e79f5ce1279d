# Read-back of a hand-off SDC at SS, against the project's SDC in the same session
source flow/common.tcl
source flow/backend.tcl
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set tolerance 0.5

# Hand-off netlist, Liberty and parasitics
# The check runs in OpenROAD with the kit's LEF and the tile's abstract, as the hand-off SDC was
# written and as sign-off reads the project's SDC: the SDC helper leaves hardened blocks out of
# the mean clock arrival only where it finds them in the database. Read in sta alone, the
# project's SDC counted the tiles' clock pins into the mean (25 ps earlier at SS on release
# 1.1's top), took its port references from other registers than the hand-off SDC, and the
# shift mode's worst hold (scan_in[64]) came out 2.9 ps apart.
read_lef $tech_lef
foreach vt $flavours {
    read_lef [cell_lef $vt]
}
if {$level eq "boarfish_rc"} {
    read_lef $::env(TILE_LEF)
}
set libraries {}
foreach vt $flavours {
    lappend libraries {*}[corner_liberty_files $vt SS]
}
if {$level eq "boarfish_rc"} {
    lappend libraries $::env(TILE_LIBERTY)
}
foreach file $libraries {
    read_liberty $file
}
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/$top.spef

# Worst setup and hold slack in ps of the current mode
proc worst_slacks {label} {
    report_checks -path_delay max -format end
    report_checks -path_delay min -format end
    set slacks {}
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        if {abs($slack) > 1e6} {
            error "$label SDC leaves no constrained $side path"
        }
        lappend slacks $slack
    }
    return $slacks
}

# Project SDC
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set project [worst_slacks project]

# Hand-off SDC
# It goes into a mode of its own, so that nothing of the project's SDC carries over. A warning
# while it is read means that a name in it matches nothing.
read_spef -name handoff $handoff_dir/$top.spef
set_mode handoff
define_scene handoff -mode handoff -liberty $libraries -spef handoff
sta::redirect_string_begin
read_sdc $handoff_dir/$top.$mode.sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*} $messages line]} {
    error "reading $top.$mode.sdc: $line"
}
set handoff [worst_slacks hand-off]

set lines [list "$top $mode SDC read back at SS, worst slack in ps" \
    [format "%-8s %12s %12s %12s" check project hand-off difference]]
set failed 0
foreach check {setup hold} before $project after $handoff {
    set difference [expr {$after - $before}]
    lappend lines [format "%-8s %12.2f %12.2f %12.2f" $check $before $after $difference]
    if {abs($difference) > $tolerance} {
        set failed 1
    }
}
puts [join $lines "\n"]
if {$failed} {
    error "the hand-off SDC differs from the project's by more than $tolerance ps"
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
