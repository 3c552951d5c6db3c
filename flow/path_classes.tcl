source [file dirname [info script]]/config.tcl

# setup slack by path class, at the slow corner, on one stage's database, or hold slack at the fast corner
set stage $::env(STAGE)
set delay max
if {[info exists ::env(CLASS_DELAY)] && $::env(CLASS_DELAY) eq "min"} {
    set delay min
    set liberty_files $fast_liberty_files
}
# a layout on the late kit is timed with its Liberty and layer RC
if {[info exists ::env(KIT_DIR)] && $::env(KIT_DIR) ne ""} {
    source [file dirname [info script]]/../eco/kit_liberty.tcl
    set liberty_files [kit_files $liberty_files $::env(KIT_DIR)]
    set rc_setup $::env(KIT_DIR)/setRC.tcl
}
foreach lef $lef_files { read_lef $lef }
foreach liberty $liberty_files { read_liberty $liberty }
read_db $build_dir/$stage.odb
source $rc_setup

# The constraints pick each port delay's reference register when they are read, so they are read on the parasitics.
if {$stage eq "placed"} {
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    # the layout's own extraction, or another one such as sign-off's
    set spef $build_dir/final.spef
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { set spef $::env(SPEF) }
    read_spef $spef
} else {
    estimate_parasitics -global_routing
}
if {$stage ne "placed"} { set ::clock_tree_built 1 }
read_sdc $func_sdc
if {$stage ne "placed"} { set_propagated_clock [all_clocks] }

proc registers {pattern} {
    get_cells -quiet -filter "is_sequential == true" $pattern
}
set macros [get_cells {u_bank*.u_*.u_macro u_*_buffer.u_rf*.u_macro}]
set bank_data [get_cells {u_bank*.u_data*.u_macro}]
set crossbar_inputs [get_ports {req_valid req_opcode[*] req_addr[*] req_tag[*] req_mask[*] req_data[*] resp_credit}]
set crossbar_outputs [get_ports {req_credit resp_valid resp_status[*] resp_tag[*] resp_data[*]}]
set memory_inputs [get_ports {mem_req_ready mem_fill_valid mem_fill_id[*] mem_fill_data[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_id[*] mem_req_data[*] mem_fill_ready}]
set select_state [registers {u_queue*.valid* u_queue*.in_flight* u_queue*.issued* u_queue*.dependency* u_queue*.wait_* u_select.*}]

# class, then the arguments of find_timing_paths
set classes [list \
    room_flag [list -to [registers u_mem_if.mem_room*]] \
    select_loop [list -from $select_state -to [registers {u_queue* u_select.* u_bank*.s2_*}]] \
    crossbar_inputs [list -from $crossbar_inputs] \
    crossbar_outputs [list -to $crossbar_outputs] \
    memory_inputs [list -from $memory_inputs] \
    memory_outputs [list -to $memory_outputs] \
    bank_data_to_return [list -from $bank_data -to [get_cells {u_return_buffer.*}]] \
    from_macros [list -from $macros] \
    to_macros [list -to $macros] \
    all [list] \
]

# revision B0's registers, bits low to high of each
proc register_bits {base low high} {
    set cells {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend cells {*}[registers "$base\\\[$bit\\\]*"] }
    if {[llength $cells] != $high - $low + 1} { error "path classes: [llength $cells] registers of $base, bits $low to $high" }
    return $cells
}
if {[info exists ::env(REVISION)] && $::env(REVISION) in {B0 B1}} {
    lappend classes \
        demand_counters [list -to [register_bits u_req_in.demand 0 19]] \
        marks [list -to [register_bits u_counters.mark 0 19]] \
        snapshot_marks [list -to [register_bits u_counters.snap_data 98 117]] \
        shadow_marks [list -to [register_bits u_ring_node.shadow 98 117]] \
        read_multiplexer [list -to [register_bits u_ring_node.ring_out_data 0 19]]
}
# revision B1's changed registers: the error bit and the spare flops that the ECO clocked
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B1"} {
    lappend classes \
        error_bit [list -to [registers u_counters.fill_error_seen*]] \
        spare_flops [list -to [registers spare_*]]
}
foreach {class arguments} $classes {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} { error "path classes: no path in class $class" }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    puts [format "classes %s%s %s slack %.1f levels %d from %s to %s" $stage [expr {$delay eq "min" ? " hold" : ""}] \
        $class [get_property $path slack] \
        [expr {[llength $points] / 2}] $start $end]

    # the whole worst path of the classes that CLASS_DETAIL names
    if {[info exists ::env(CLASS_DETAIL)] && $class in $::env(CLASS_DETAIL)} {
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1 {*}$arguments
    }

    # flavours of the cells on the worst path to each of the class's 200 worst endpoints
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack {*}$arguments] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_property $pin instance]
            if {![get_property $inst is_sequential] && ![get_property $inst is_macro]} { dict set cells [get_full_name $inst] [get_property [get_property $inst liberty_cell] name] }
        }
    }
    set counts [dict create L 0 R 0 SL 0]
    dict for {name master} $cells { regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour; dict incr counts $flavour }
    puts [format "flavours %s %s cells %d LVT %d RVT %d SLVT %d" $stage $class [dict size $cells] \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}
