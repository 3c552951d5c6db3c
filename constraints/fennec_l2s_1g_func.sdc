# times in ps, loads in fF

# clocks
set core_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# scan shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets outside the block, as shares of the core period
set crossbar_budget [expr {0.65 * $core_period}]
set memory_budget [expr {0.40 * $core_period}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# crossbar request and response ports
set crossbar_inputs [get_ports {req_valid req_opcode[*] req_addr[*] req_tag[*] req_mask[*] req_data[*] resp_credit}]
set crossbar_outputs [get_ports {req_credit resp_valid resp_status[*] resp_tag[*] resp_data[*]}]
set_input_delay {*}$core_outside -max $crossbar_budget $crossbar_inputs
set_input_delay {*}$core_outside -min 0 $crossbar_inputs
set_output_delay {*}$core_outside -max $crossbar_budget $crossbar_outputs
set_output_delay {*}$core_outside -min 0 $crossbar_outputs

# memory-side ports
set memory_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_id[*] mem_fill_data[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_id[*] mem_req_data[*] mem_fill_ready}]
set_input_delay {*}$core_outside -max $memory_budget $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max $memory_budget $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_node[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_node[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains, 0 to 14 on clk_core and 15 on clk_ring
# scan_en is 0 here, so these ports carry no function; they are still timed so that no endpoint is left open
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $memory_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $memory_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $memory_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $memory_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# crossings between clk_core and clk_ring
# Every crossing goes through a two-flop synchronizer or is data held stable by a toggle handshake, so only the wire and logic delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same crossings. The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Every crossing goes through a two-flop synchronizer or is data held stable by a toggle handshake, so only the wire and logic delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same crossings. The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# asynchronous resets
# Both resets are asserted asynchronously and released through two-flop synchronizers, so they have no clock and only their delay is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Same resets. Without a clock at the pin a hold check has no meaning.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
