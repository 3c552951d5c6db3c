source [file dirname [info script]]/config.tcl

# one corner a session, so that each timing view holds only its own corner's delays
set corner $::env(CORNER)
set out $build_dir/handoff
file mkdir $out

# the routed layout, or the ECO's with the late kit's Liberty
set layout final
if {[info exists ::env(LAYOUT_NAME)]} { set layout $::env(LAYOUT_NAME) }
set corner_liberty {}
foreach liberty $liberty_files { lappend corner_liberty [string map [list _SS_ _${corner}_] $liberty] }
if {[info exists ::env(KIT_DIR)]} {
    source [file dirname [info script]]/../eco/kit_liberty.tcl
    set corner_liberty [kit_files $corner_liberty $::env(KIT_DIR)]
}

# A slow-corner list that the name map cannot turn would give every corner the slow delays, so stop on it.
foreach liberty $corner_liberty {
    set name [file tail $liberty]
    if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_nldm_* $name]} {
        error "$name is not a library of the $corner corner"
    }
}

foreach lef $lef_files { read_lef $lef }
foreach liberty $corner_liberty { read_liberty $liberty }
read_db $build_dir/$layout.odb
set ::clock_tree_built 1

# the shift mode's constraints as resolved on the layout, in a session of their own
if {[info exists ::env(SHIFT_SDC)]} {
    read_sdc $::env(SHIFT_SDC)
    write_sdc $out/fennec_l2s_shift.sdc
    exit
}

# layout views and the functional constraints, in a session of their own
if {[info exists ::env(VIEWS)]} {
    read_sdc $func_sdc
    write_abstract_lef $out/fennec_l2s.lef
    write_sdc $out/fennec_l2s_func.sdc
    write_verilog $out/fennec_l2s.v
    exit
}

# timing view
# The port drivers are left out of the model's constraints, so that the integrator's own drivers are not
# counted twice.
set source [open $func_sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $out/model_[string tolower $corner].sdc
set target [open $model_sdc w]
puts $target $text
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$layout.spef
write_timing_model -library_name fennec_l2s_[string tolower $corner] $out/fennec_l2s_[string tolower $corner].lib
puts "handoff $corner written"
