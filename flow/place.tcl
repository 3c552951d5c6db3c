source [file dirname [info script]]/config.tcl

foreach lef $lef_files { read_lef $lef }
foreach liberty $liberty_files { read_liberty $liberty }
read_db $build_dir/floorplan.odb
read_sdc $func_sdc
source $rc_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl

# scan_en is held by case analysis, so its tree is built only on request
estimate_parasitics -placement
buffer_ports
source $::env(DESIGN_REPAIR_TCL)
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_wns
report_tns
foreach group {clk_core clk_ring} {
    set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    puts [format "setup slack %s %.1f" $group [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/place_setup.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 20 -format end > $build_dir/place_core_ends.rpt
report_cell_usage > $build_dir/place_cells.rpt

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
