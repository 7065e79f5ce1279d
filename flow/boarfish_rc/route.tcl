# boarfish_rc routing stage: global route, repair on its parasitics, detailed route and fill
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_top_stage $build_dir/5_cts.odb
set block [ord::get_db_block]

# Net names
# The clock tree stage named its nets after their drivers. In SPEF such a net's nodes then read
# as pins of the instance, and the reader dropped them (STA-1652), so each of those nets gets a
# name of its own.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# Global route
# Signals stay on M2 to M7. Over the tiles only M7 is free, between the M7 straps.
# Clocks go on M6 and M7 only, so that both branches of the channel tree's root net get the
# same low-resistance layers: on M4 one branch had 2,748 ohm against 1,782 on M6, and tile 4's
# clock came 74.5 ps after tile 3's at FF, which failed hold between them in flat timing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
write_summary $reports_dir/route_global.txt [corner_timing $analysis_corners]
# Setup is left to the ECO stage on extracted parasitics: here repair_timing made no move in
# 16 minutes on its first endpoint, because every trial reroutes globally.
repair_design
repair_hold -hold_margin $hold_margin -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_summary $reports_dir/route_global_repaired.txt [corner_timing $analysis_corners]

# Detailed route
set_thread_count $::env(THREADS_ROUTE)
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_passes \
    -drc_report_iter_step 2 -verbose 1
set_thread_count $::env(THREADS)
set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Fill
# Plain filler of every flavour, because each row segment takes the implant of its cells and
# decap placed after routing can break spacing to the M1 pin wiring.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
report_wire_length -summary -detailed_route > $reports_dir/route_wire_length.txt
write_summary $reports_dir/route_summary.txt [list [format "%-22s %d" drc_markers $markers]] \
    [top_figures]
# A database with markers left is written too: the ECO stage routes again, and sign-off lists
# whatever stays.
if {$markers > 0} {
    puts "detailed route left $markers DRC markers (reports/route_drc.rpt)"
}
write_db $build_dir/6_route.odb
