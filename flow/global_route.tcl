source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_setup
set_dont_use $dont_use_cells

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# repair on the global routes, which are then brought up to date
global_route -start_incremental
source $::env(DESIGN_REPAIR_TCL)

# scan_en's tree, timed without its case analysis
# The later repairs do not see the net while it is held constant, and its routed slews came out up to 11% over
# the limit at SS once the chains followed the clock gates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

repair_antennas
check_antennas -report_file $build_dir/antennas.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_stage groute

write_db $build_dir/grouted.odb
write_def $build_dir/grouted.def
