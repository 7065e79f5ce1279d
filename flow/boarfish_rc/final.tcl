# boarfish_rc final stage: database, DEF and netlist, then timing on extracted parasitics
source flow/common.tcl
source flow/backend.tcl
source $platform_dir/liberty_suppressions.tcl
set ::clock_tree_built 1
load_top_stage $build_dir/6_route.odb 0

# Views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach name $analysis_corners {
    read_spef -corner $name $build_dir/6_final.spef
}
read_top_sdc
extracted_timing_reports final
write_summary $reports_dir/final_top.txt [clock_tree_figures] [top_figures]
