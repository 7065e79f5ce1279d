# rc_tile scan shift mode, in ps and fF

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Mode
# scan_en is high throughout shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open so that the whole chain shifts.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports
# The tester drives every input 1000 ps (20% of the period) after the rising clock edge and
# strobes every output 1000 ps before the next rising edge.
set inputs [get_ports {rs_in_* cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] rst_n scan_in[*]}]
set outputs [get_ports {rs_out_* cfg_rdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
