source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $build_dir/grouted.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_setup
set_dont_use $dont_use_cells
set_thread_count $route_threads

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route_drc.rpt -verbose 1

# Fast-corner hold moves by a few ps from global routes to extraction, so the routed design is repaired again on its own parasitics.
# Only the ends under the margin get cells. Unasked, the repair also padded the ends near it: 1,411 cells for one end 0.1 ps short.
# The port delays count from the register nearest the mean clock arrival, which the constraints pick when they are read.
# Where routed_reference is set, they are read again on the routed layout's extraction, so that the repair counts from
# the register that sign-off picks.
if {$routed_reference} {
    write_def $build_dir/routed_unrepaired.def
    read_extraction $build_dir/routed_unrepaired.def $build_dir/routed_unrepaired.spef $rc_setup $rc_rules
}
source $::env(ROUTED_REPAIR_TCL)
check_antennas -report_file $build_dir/route_antennas.rpt
set drc_report $build_dir/route_drc.rpt
source $::env(DRC_CHECK_TCL)
set report [open $build_dir/route_drc.rpt]
puts "route markers [regexp -all -line {^violation type} [read $report]]"
close $report

report_stage route

write_db $build_dir/routed.odb
write_def $build_dir/routed.def
