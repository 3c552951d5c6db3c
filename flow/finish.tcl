source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_setup
set_thread_count $route_threads

# fill every row
# The router draws no M1, so the decap cells' M1 shapes can go in after routing. The check below would show a clash.
filler_placement $fill_cells
global_connect

# checks on the routed layout
check_placement -verbose
source $::env(WIRING_CHECK_TCL)
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
set drc_report $build_dir/final_drc.rpt
source $::env(DRC_CHECK_TCL)
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "final wiring faults $opens antenna violations $antennas router markers $markers"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

read_extraction $build_dir/final.def $build_dir/final.spef $rc_setup $rc_rules
report_stage final
