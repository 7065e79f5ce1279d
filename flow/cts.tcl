# Clock tree stage: tree, port budgets against it, repair at every analysis corner, legalization
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
load_corner_stage $build_dir/4_place.odb $analysis_corners

# Clock gates split by place
if {[llength $gate_split]} {
    source flow/gate_split.tcl
    lassign $gate_split gates prefixes group_size
    set gate_groups [split_chain_gates $gates $prefixes $group_size]
    detailed_placement
}

# Clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
detailed_placement

# Port budgets
# The SDC takes its port delays from the register nearest the mean clock arrival, which exists
# only now, so it is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_inputs
estimate_parasitics -placement

# Scan chains in the order of clock arrival at FF, where shift paths need their hold delay
source flow/scan.tcl
source flow/scan_order.tcl
set chain_lengths [order_scan_chains [scan_chain_list $scan_chains] scan_in scan_out FF]
estimate_parasitics -placement
write_summary $reports_dir/cts_before_repair.txt [corner_timing $analysis_corners] \
    [list [format "%-22s %s" scan_chains $chain_lengths]] \
    [list [format "%-22s %s" gate_groups [expr {[info exists gate_groups] ? $gate_groups : 0}]]]

# Setup and hold repair
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $cts_setup_margin

# Legalization
# No optimize_mirroring: from one placement it mirrored 4,289 cells in some runs and 4,290 in
# others, and the two tiles route differently.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_latency -digits 1 > $reports_dir/cts_latency.txt
foreach name $analysis_corners {
    report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_setup_paths_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/cts_hold_paths_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.txt
report_cell_usage -file $reports_dir/cts_cells.txt
set latency [clock_latency_figures $clock_port $analysis_corners]
write_summary $reports_dir/cts_summary.txt [corner_timing $analysis_corners] $latency \
    [list [clock_pin_slew] [format "%-22s %d" clock_buffers [llength [get_cells {clkbuf* delaybuf*}]]]] \
    [design_figures]

# Insertion limit
set insertion [lindex [lsearch -inline $latency insertion_ps*] 1]
if {$insertion > $max_insertion} {
    error "clock insertion of $insertion ps is over the $max_insertion ps limit"
}

write_db $build_dir/5_cts.odb
