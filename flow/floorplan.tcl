source [file dirname [info script]]/config.tcl

foreach lef $lef_files { read_lef $lef }
foreach liberty $liberty_files { read_liberty $liberty }
read_verilog $netlist
link_design $top
read_sdc $func_sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# area, with each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline at the target utilization, taps included, unless the core size is given
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
    set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2)}]
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_width [expr {sqrt($core_area * $aspect_ratio)}]
        set core_height [expr {$core_width / $aspect_ratio}]
        set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2)}]
        set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    }
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, about %.0f taps, core %.3f x %.3f um" \
    $cell_area $macro_area $taps $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by name
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_bank([0-3])[./]u_(tag|data0|data1)[./]u_macro$} $name -> bank role]} {
        dict set banks $bank $role $inst
    } elseif {[regexp {^u_(write|return)_buffer[./]u_rf([0-3])[./]u_macro$} $name -> buffer slice]} {
        dict set buffers $buffer $slice $inst
    } else {
        error "floorplan: macro $name has no place in the floorplan"
    }
}
foreach bank {0 1 2 3} {
    foreach role {tag data0 data1} {
        if {![dict exists $banks $bank $role]} { error "floorplan: no macro u_bank$bank.u_$role.u_macro" }
    }
}
foreach buffer {write return} {
    foreach slice {0 1 2 3} {
        if {![dict exists $buffers $buffer $slice]} { error "floorplan: no macro u_${buffer}_buffer.u_rf$slice.u_macro" }
    }
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# The kit's macros have every pin on their left edge, so a macro whose pins face east is mirrored (MY).
# North banks are also flipped upside down (MX), so that address and control pins face the gap between the bank rows.
proc orientation {pins_east north} {
    if {$pins_east && $north} { return R180 }
    if {$pins_east} { return MY }
    if {$north} { return MX }
    return R0
}

# place_macro puts the pins on tracks, which can move a macro by part of a track pitch.
# Where that takes it out of the core or onto a placed macro, it is stepped back by a track at a time.
proc place {inst x y orient retreat} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [expr {$retreat * [[[[ord::get_db] getTech] findLayer M4] getPitch] / 1000.0}]
    set y [expr {$y + $step / 2}]
    for {set try 0} {$try < 4} {incr try} {
        if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient}]} {
            set box [$inst getBBox]
            set clear [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
            foreach other [$block getInsts] {
                if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
                set near [$other getBBox]
                if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                    set clear 0
                }
            }
            if {$clear} {
                $inst setPlacementStatus FIRM
                return
            }
        }
        $inst setPlacementStatus PLACED
        set y [expr {$y + $step}]
    }
    error "floorplan: no place for [$inst getName] near $x $y"
}

# The bank channels give way where the core is too narrow for the register-file groups in the centre.
lassign [size_of [dict get $banks 0 data1]] data_width data_height
set bank_channel [expr {min($bank_channel, ($core_width - 4 * $data_width - $centre_least) / 2)}]

# banks: 0 north-west, 1 north-east, 2 south-west, 3 south-east
# data0 stands at the die edge and data1 one bank channel further in, pins facing each other, with the tag macro between them
dict for {bank roles} $banks {
    set west [expr {$bank % 2 == 0}]
    set north [expr {$bank < 2}]
    lassign [size_of [dict get $roles data0]] data_width data_height
    lassign [size_of [dict get $roles tag]] tag_width tag_height
    if {$west} {
        set outer_x $core_left
        set inner_x [expr {$core_left + $data_width + $bank_channel}]
        set tag_x [expr {$core_left + $data_width + ($bank_channel - $tag_width) / 2}]
    } else {
        set outer_x [expr {$core_right - $data_width}]
        set inner_x [expr {$core_right - 2 * $data_width - $bank_channel}]
        set tag_x [expr {$core_right - $data_width - ($bank_channel + $tag_width) / 2}]
    }
    set data_y [expr {$north ? $core_top - $data_height : $core_bottom}]
    set tag_y [expr {$north ? $core_top - $tag_height : $core_bottom}]
    set retreat [expr {$north ? -1 : 1}]
    place [dict get $roles data0] $outer_x $data_y [orientation $west $north] $retreat
    place [dict get $roles data1] $inner_x $data_y [orientation [expr {!$west}] $north] $retreat
    place [dict get $roles tag] $tag_x $tag_y [orientation $west $north] $retreat
}

# register-file groups, two by two below the input FIFO
# The left column is mirrored so that both columns of a group face one shared pin channel.
# The write buffer fills the west half of the centre and the return buffer the east half.
set centre_left [expr {$core_left + 2 * $data_width + $bank_channel}]
set centre_right [expr {$core_right - 2 * $data_width - $bank_channel}]
lassign [size_of [dict get $buffers write 0]] file_width file_height
set file_channel [expr {($centre_right - $centre_left - 4 * $file_width) / 2}]
set file_top [expr {$core_top - $input_fifo_depth}]
puts [format "floorplan: bank channels %.2f um, centre %.2f um, register-file pin channels %.2f um" \
    $bank_channel [expr {$centre_right - $centre_left}] $file_channel]
if {$file_channel < 14} { error "floorplan: register-file pin channel under 14 um gets no taps" }
set group_x $centre_left
foreach buffer {write return} {
    set slices [dict get $buffers $buffer]
    set right_x [expr {$group_x + $file_width + $file_channel}]
    place [dict get $slices 1] $group_x [expr {$file_top - 2 * $file_height}] MY -1
    place [dict get $slices 0] $group_x [expr {[[[dict get $slices 1] getBBox] yMax] / 1000.0 + $file_stack_gap}] MY 1
    place [dict get $slices 3] $right_x [expr {$file_top - 2 * $file_height}] R0 -1
    place [dict get $slices 2] $right_x [expr {[[[dict get $slices 3] getBBox] yMax] / 1000.0 + $file_stack_gap}] R0 1
    set group_x [expr {$right_x + $file_width}]
}

# every macro inside the core and clear of the others
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { error "floorplan: [$inst getName] is turned [$inst getOrient]" }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "floorplan: [$first getName] overlaps [$second getName]"
        }
    }
}

# keep-outs
# A soft blockage along each pin edge keeps global placement out and leaves room for the hold buffers at the macro inputs.
foreach inst $macros {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / 1000.0}]
    set x_max [expr {[$box xMax] / 1000.0}]
    set y_min [expr {[$box yMin] / 1000.0}]
    set y_max [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] in {MY R180}} {
        set strip [list $x_max $y_min [expr {min($x_max + $pin_edge_keepout, $core_right)}] $y_max]
    } else {
        set strip [list [expr {max($x_min - $pin_edge_keepout, $core_left)}] $y_min $x_min $y_max]
    }
    create_blockage -region $strip -soft
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan_swap.tcl

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
