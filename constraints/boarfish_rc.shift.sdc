# boarfish_rc scan shift mode, in ps and fF

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name aclk -period 5000 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk aclk}]
}

# Mode
# Every scan flop takes SI in shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds every clock gate open so that whole chains shift.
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
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Ports
# The tester drives every input 1000 ps (20% of the period) after the rising edge of its
# domain's clock and strobes every output 1000 ps before the next rising edge. Chains 0 to 68
# shift on clk and chain 69 on aclk.
set core_ports {in0_* in1_* out0_* out1_*}
for {set chain 0} {$chain < 69} {incr chain} {
    lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set axi_ports {s_axi_* scan_in[69] scan_out[69]}
foreach {clock ports} [list $core_clock $core_ports $axi_clock $axi_ports] {
    set_input_delay {*}$clock -max 1000 [get_ports $ports -filter "direction == input"]
    set_input_delay {*}$clock -min 0 [get_ports $ports -filter "direction == input"]
    set_output_delay {*}$clock -max 1000 [get_ports $ports -filter "direction == output"]
    set_output_delay {*}$clock -min 0 [get_ports $ports -filter "direction == output"]
}

# Resets
# rst_n and aresetn are asynchronous in shift too. Each reaches the first stages of its
# synchronizers, and aresetn also the BVALID and RVALID gates. Every path keeps its functional
# bound.
# rst_n into the core and slave synchronizers
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins {u_rst.u_sync.stage1/D u_axi.u_rst_sync.stage1/D}]
# rst_n is asynchronous, so hold has no meaning for it
set_false_path -hold -from [get_ports rst_n]
# aresetn into the slave's synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_ports aresetn] -to [get_pins u_axi.u_aresetn_sync.stage1/D]
# aresetn is asynchronous, so hold has no meaning for it
set_false_path -hold -from [get_ports aresetn]
# aresetn holds BVALID and RVALID low through one gate each, as an AXI slave must while its
# reset is low. That path has no register, so it is bounded at one aclk cycle including the
# output budget, which leaves it the time that a registered output gets.
set_max_delay 1886 -ignore_clock_latency -from [get_ports aresetn] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# Configuration crossing
# No chain mixes clocks, so shift paths never cross between clk and aclk. The functional
# crossings of the request, acknowledge and their payloads are still present in the netlist
# and keep the functional bound of one clk cycle, with no hold check between unrelated clocks.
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
