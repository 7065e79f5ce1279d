# Routing stage: global route, repair on its parasitics, detailed route and fill
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_corner_stage $build_dir/5_cts.odb $analysis_corners
set block [ord::get_db_block]

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
write_summary $reports_dir/route_global.txt [corner_timing $analysis_corners]
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_summary $reports_dir/route_global_repaired.txt [corner_timing $analysis_corners]

# Detailed route
set_thread_count $::env(THREADS_ROUTE)
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

# Fill
# Plain filler only, because decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
write_summary $reports_dir/route_summary.txt [list [format "%-22s %d" drc_markers $markers]] \
    [wire_figures $reports_dir/route_wire_length.txt] [design_figures]
if {$markers > 0} {
    write_db $build_dir/6_route_failed.odb
    error "detailed route left $markers DRC markers (reports/route_drc.rpt)"
}

write_db $build_dir/6_route.odb
