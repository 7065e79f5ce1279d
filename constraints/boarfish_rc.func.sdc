# boarfish_rc functional mode, in ps and fF

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk aclk}]
}

# Mode
# Scan shift is off and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode only holds the clock gates open for scan.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Pixel ports
# The texture unit and the ROP use 380 ps of each cycle outside the block. The input port
# registers and the final combiners' last registers sit at the pins.
set_input_delay {*}$core_clock -max 380 [get_ports {in0_* in1_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {in0_* in1_*}]
set_output_delay {*}$core_clock -max 380 [get_ports {out0_* out1_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {out0_* out1_*}]

# AXI4-Lite port
# The interconnect takes 940 ps of the 1886 ps aclk cycle in each direction.
set_input_delay {*}$axi_clock -max 940 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_clock -max 940 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_clock -min 0 [get_ports s_axi_* -filter "direction == output"]

# Scan ports
# The tester holds the chains still in functional mode, so their ports have no budget here.
# They are bounded like asynchronous ports instead, at one clk cycle.
# Scan inputs, still in this mode
set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan inputs: no hold check on a still input
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan outputs, still in this mode
set_max_delay 943 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Scan outputs: no hold check on a still output
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# rst_n and aresetn are asynchronous. Each reaches the first stages of its synchronizers, whose
# outputs reset the flops synchronously, and aresetn also the BVALID and RVALID gates. One clk
# cycle bounds each path into a synchronizer, so that a reset edge is seen within the one edge
# of uncertainty that the reset counts allow.
# rst_n into the core and slave synchronizers, bounded at one clk cycle
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_rst.u_sync.stage1/D u_axi.u_rst_sync.stage1/D}]
# rst_n is asynchronous, so hold has no meaning for it
set_false_path -hold -from [get_ports rst_n]
# aresetn into the slave's synchronizer, bounded at one clk cycle
set_max_delay 943 -ignore_clock_latency -from [get_ports aresetn] -to [get_pins u_axi.u_aresetn_sync.stage1/D]
# aresetn is asynchronous, so hold has no meaning for it
set_false_path -hold -from [get_ports aresetn]
# aresetn holds BVALID and RVALID low through one gate each, as an AXI slave must while its
# reset is low. That path has no register, so it is bounded at one aclk cycle including the
# output budget, which leaves it the time that a registered output gets.
set_max_delay 1886 -ignore_clock_latency -from [get_ports aresetn] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# Configuration crossing
# The slave raises access_req after loading access_addr, access_wdata and access_write, and
# holds all four until the acknowledge comes back through u_ack_sync. The core copies the
# payload on the first clk edge at which u_req_sync shows the request, at least one clk cycle
# after the request reaches the synchronizer, and loads access_rdata before it raises
# access_ack. Each crossing is bounded at one clk cycle, whatever the clock tree latencies, so
# that the payload always settles before the request or acknowledge that qualifies it.
# aclk and clk are unrelated, so none of these paths has a hold check.
set access_payload [get_cells {access_addr[*]_reg access_wdata[*]_reg access_write_reg}]
# Request into u_req_sync
set_max_delay 943 -ignore_clock_latency -from [get_cells access_req_reg] -to [get_pins u_cfg.u_req_sync.stage1/D]
# Request crossing: no hold check between unrelated clocks
set_false_path -hold -from [get_cells access_req_reg] -to [get_pins u_cfg.u_req_sync.stage1/D]
# Access payload, qualified in the core by the synchronized request
set_max_delay 943 -ignore_clock_latency -from $access_payload -to [get_clocks clk]
# Payload crossing: no hold check between unrelated clocks
set_false_path -hold -from $access_payload -to [get_clocks clk]
# Acknowledge into u_ack_sync
set_max_delay 943 -ignore_clock_latency -from [get_cells access_ack_reg] -to [get_pins u_axi.u_ack_sync.stage1/D]
# Acknowledge crossing: no hold check between unrelated clocks
set_false_path -hold -from [get_cells access_ack_reg] -to [get_pins u_axi.u_ack_sync.stage1/D]
# Read data, qualified in the slave by the synchronized acknowledge
set_max_delay 943 -ignore_clock_latency -from [get_cells {access_rdata[*]_reg}] -to [get_clocks aclk]
# Read data crossing: no hold check between unrelated clocks
set_false_path -hold -from [get_cells {access_rdata[*]_reg}] -to [get_clocks aclk]
