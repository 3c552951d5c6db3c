# spare cell groups on the repaired B0 layout
# Sourced by the B0 ECO after its routed repair and before fill, with its block, banned cells and place_only.

set spare_list [file dirname [info script]]/b0/spares.txt
set file [open $spare_list]
set spare_types {}
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} { error "spares: $spare_list: cannot read '$line'" }
    lappend spare_types $line
}
close $file

set units [$block getDbUnitsPerMicron]
set spare_reach 25.0
set spare_dense_reach [expr {$spare_reach / sqrt(2)}]
# The covering is planned this much short of each radius, because a group's cells land a micron or two
# from its planned centre.
set spare_slack 2.0
set sample_step [expr {2 * $units}]
set candidate_step [expr {2 * $units}]
set spare_clearance [expr {3.0 * $units}]

# types, flavour and bans
set register_masters [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { dict incr register_masters [regsub {_ASAP7_75t_.*$} $name {}] }
}
set register_type [lindex [lsort -stride 2 -index 1 -integer -decreasing $register_masters] 0]
set tie_type ""
foreach entry $spare_types {
    lassign $entry type master_name
    if {![string match *_ASAP7_75t_L $master_name]} { error "spares: $master_name is not a low-threshold cell" }
    if {[dict exists $banned_set $master_name]} { error "spares: $master_name is banned by the late kit" }
    if {[$db findMaster $master_name] eq "NULL"} { error "spares: no master $master_name" }
    if {[string match flop* $type] && [regsub {_ASAP7_75t_.*$} $master_name {}] ne $register_type} {
        error "spares: $type is a $master_name, but the registers are $register_type"
    }
    if {$type eq "tie"} { set tie_type $master_name }
}
if {$tie_type eq ""} { error "spares: $spare_list names no tie cell" }
puts "spares registers of the design are $register_type, spare flops the same in the low threshold flavour"

# macros with their halos, and the pin-edge keep-outs
set halo [expr {round($macro_halo * $units)}]
set keepouts {}
set south_top ""
set north_bottom ""
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        if {$south_top eq "" || [$box yMax] > $south_top} { set south_top [$box yMax] }
    } else {
        if {$north_bottom eq "" || [$box yMin] < $north_bottom} { set north_bottom [$box yMin] }
    }
}
set macro_count [llength $keepouts]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [format "spares keep-outs %d, horizontal gap y %.2f to %.2f um" [llength $keepouts] \
    [expr {double($south_top) / $units}] [expr {double($north_bottom) / $units}]]

# rows by number, each with its spans
set row_y0 ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_y0 eq "" || [$box yMin] < $row_y0} { set row_y0 [$box yMin] }
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $row_y0) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc row_number {y} {
    global row_y0 row_height
    expr {int(floor(double($y - $row_y0) / $row_height))}
}
proc on_row {x y} {
    global row_spans
    set number [row_number $y]
    if {![dict exists $row_spans $number]} { return 0 }
    foreach span [dict get $row_spans $number] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

# bus repeater bands
# Rows in the horizontal gap whose buffer count exceeds three times the gap's median carry the shared buses'
# repeaters. Runs of such rows up to three rows apart form one band, which takes one more row at each end.
set gap_first [expr {int(ceil(double($south_top - $row_y0) / $row_height))}]
set gap_last [expr {[row_number $north_bottom] - 1}]
set buffers [dict create]
for {set number $gap_first} {$number <= $gap_last} {incr number} { dict set buffers $number 0 }
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set number [row_number [lindex [$inst getLocation] 1]]
    if {[dict exists $buffers $number]} { dict incr buffers $number }
}
set counts [lsort -integer [dict values $buffers]]
set median [lindex $counts [expr {[llength $counts] / 2}]]
set band_rows {}
dict for {number count} $buffers {
    if {$count > 3 * $median} { lappend band_rows $number }
}
set bands {}
foreach number [lsort -integer $band_rows] {
    if {[llength $bands] && $number - [lindex $bands end 1] <= 3} {
        lset bands end 1 $number
    } else {
        lappend bands [list $number $number]
    }
}
foreach band $bands {
    lassign $band first last
    set first [expr {max($gap_first, $first - 1)}]
    set last [expr {min($gap_last, $last + 1)}]
    set repeaters 0
    for {set number $first} {$number <= $last} {incr number} { incr repeaters [dict get $buffers $number] }
    set y_min [expr {$row_y0 + $first * $row_height}]
    set y_max [expr {$row_y0 + ($last + 1) * $row_height}]
    set side [expr {$y_min + $y_max < $south_top + $north_bottom ? "south" : "north"}]
    lappend keepouts [list [$die xMin] $y_min [$die xMax] $y_max]
    puts [format "spares band %s rows %d to %d, y %.2f to %.2f um, %d buffers (gap median %d a row)" $side \
        $first $last [expr {double($y_min) / $units}] [expr {double($y_max) / $units}] $repeaters $median]
}
if {[llength $bands] == 0} { error "spares: no bus repeater band found in the horizontal gap" }

# regions of doubled density, from the placed cells of each unit
# Each region spans the 5th to 95th percentile of its cells' places in x and in y, so that a few cells far
# from their unit do not stretch it.
set regions {
    {counters_and_ring_node {u_counters.* u_ring_node.*} {}}
    {input_fifo_and_admission {u_req_in.*} {u_req_in.port_*}}
    {age_matrix_and_select {u_select.*} {}}
    {return_buffer_control {u_return_buffer.*} {u_return_buffer.u_rf* u_return_buffer.resp_data* u_return_buffer.t4_data*}}
}
proc quantile {values fraction} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set dense_boxes {}
foreach region $regions {
    lassign $region region_name patterns excluded
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set chosen 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set chosen 1 } }
        foreach pattern $excluded { if {[string match $pattern $name]} { set chosen 0 } }
        if {!$chosen || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 20} { error "spares: region $region_name has [llength $xs] cells" }
    set box [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95]]
    lappend dense_boxes $box
    lassign [lmap value $box { expr {double($value) / $units} }] x0 y0 x1 y1
    puts [format "spares region %s x %.1f to %.1f y %.1f to %.1f um from %d cells" $region_name $x0 $x1 $y0 $y1 [llength $xs]]
}
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    expr {hypot($dx, $dy)}
}

# sample points of the placed standard-cell area, each with the radius that it needs
set reach [expr {$spare_reach * $units}]
set dense_reach [expr {$spare_dense_reach * $units}]
set points {}
set bucket_size [expr {5 * $units}]
set buckets [dict create]
for {set y [expr {[$die yMin] + $sample_step / 2}]} {$y < [$die yMax]} {incr y $sample_step} {
    for {set x [expr {[$die xMin] + $sample_step / 2}]} {$x < [$die xMax]} {incr x $sample_step} {
        if {![on_row $x $y]} continue
        set radius $reach
        foreach box $dense_boxes {
            if {[in_box $x $y $box]} { set radius $dense_reach }
        }
        dict lappend buckets [list [expr {$x / $bucket_size}] [expr {$y / $bucket_size}]] [llength $points]
        lappend points [list $x $y $radius]
    }
}

# free area near each candidate, in bins of 5 um
set row_area [dict create]
dict for {number spans} $row_spans {
    foreach span $spans {
        lassign $span x0 x1
        set key_y [expr {($row_y0 + $number * $row_height + $row_height / 2) / $bucket_size}]
        for {set x $x0} {$x < $x1} {set x [expr {($x / $bucket_size + 1) * $bucket_size}]} {
            set end [expr {min($x1, ($x / $bucket_size + 1) * $bucket_size)}]
            dict incr row_area [list [expr {$x / $bucket_size}] $key_y] [expr {($end - $x) * $row_height}]
        }
    }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bucket_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bucket_size}]]
    dict incr cell_area $key [expr {[$box getDX] * [$box getDY]}]
}
set group_area 0
foreach entry $spare_types {
    set master [$db findMaster [lindex $entry 1]]
    incr group_area [expr {[$master getWidth] * [$master getHeight]}]
}
proc free_area {key} {
    global row_area cell_area
    set rows [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : 0}]
    set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
    expr {$rows - $cells}
}

# candidate centres: on a row, clear of keep-outs, with room for two groups in their bin
set candidates {}
set slack [expr {$spare_slack * $units}]
set search [expr {int(ceil($reach / $bucket_size))}]
for {set y [expr {[$die yMin] + $candidate_step / 2}]} {$y < [$die yMax]} {incr y $candidate_step} {
    for {set x [expr {[$die xMin] + $candidate_step / 2}]} {$x < [$die xMax]} {incr x $candidate_step} {
        if {![on_row $x $y]} continue
        if {[free_area [list [expr {$x / $bucket_size}] [expr {$y / $bucket_size}]]] < 2 * $group_area} continue
        set clear 1
        foreach box $keepouts {
            if {[box_distance $x $y $box] < $spare_clearance} { set clear 0; break }
        }
        if {!$clear} continue
        set covered {}
        set bx [expr {$x / $bucket_size}]
        set by [expr {$y / $bucket_size}]
        for {set i [expr {$bx - $search}]} {$i <= $bx + $search} {incr i} {
            for {set j [expr {$by - $search}]} {$j <= $by + $search} {incr j} {
                if {![dict exists $buckets [list $i $j]]} continue
                foreach index [dict get $buckets [list $i $j]] {
                    lassign [lindex $points $index] px py radius
                    if {hypot($px - $x, $py - $y) <= $radius - $slack} { lappend covered $index }
                }
            }
        }
        if {[llength $covered]} { lappend candidates [list $x $y $covered] }
    }
}
puts "spares sample points [llength $points] on a [expr {$sample_step / $units}] um grid, candidate centres [llength $candidates]"

# greedy covering
set holders [lrepeat [llength $points] {}]
set gains {}
set index 0
foreach candidate $candidates {
    foreach point [lindex $candidate 2] { lset holders $point end+1 $index }
    lappend gains [llength [lindex $candidate 2]]
    incr index
}
set uncovered [llength $points]
set open [lrepeat [llength $points] 1]
set unreachable 0
foreach holder $holders {
    if {[llength $holder] == 0} { incr unreachable }
}
if {$unreachable} { error "spares: $unreachable sample points have no candidate centre within their radius" }
set centres {}
proc take_centre {best} {
    global candidates centres open uncovered holders gains
    lassign [lindex $candidates $best] x y covered
    lappend centres [list $x $y]
    foreach point $covered {
        if {![lindex $open $point]} continue
        lset open $point 0
        incr uncovered -1
        foreach holder [lindex $holders $point] { lset gains $holder [expr {[lindex $gains $holder] - 1}] }
    }
}

# The first group stands beside the core reset synchronizer's select gate, which drives B0's reset tap with a
# wire that revision B1 buffers off the gate with a spare buffer.
set select [$block findInst u_core_reset_sync.u_select]
if {$select eq "NULL"} { error "spares: no core reset select gate" }
set select_box [$select getBBox]
set best -1
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set length [expr {abs($x - [$select_box xCenter]) + abs($y - [$select_box yCenter])}]
    if {$best < 0 || $length < $best_length} {
        set best $index
        set best_length $length
    }
    incr index
}
take_centre $best
puts [format "spares group beside the core reset select gate, %.1f um from it" [expr {double($best_length) / $units}]]

while {$uncovered > 0} {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
        if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
        }
        incr index
    }
    take_centre $best
}

# groups, numbered from the south-west row by row
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
set start_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { incr start_cells }
}
global_route -start_incremental
set site [expr {round($site_width * $units)}]
set spare_names {}
set groups {}
set group_number 0
foreach centre $centres {
    incr group_number
    lassign $centre x y
    set group "spare_g$group_number"
    set members {}
    foreach entry $spare_types {
        lassign $entry type master_name
        if {$type eq "tie"} {
            set name ${group}_tie
        } else {
            set name ${group}_$type
        }
        set inst [add_cell $master_name $name]
        lappend members $inst
        lappend spare_names $name
    }

    # first places in two rows about the centre, for the legaliser to settle
    set widths {0 0}
    foreach inst $members {
        set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
    }
    set cursor [list [expr {$x - [lindex $widths 0] / 2}] [expr {$x - [lindex $widths 1] / 2}]]
    set widths {0 0}
    foreach inst $members {
        set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        set width [[$inst getMaster] getWidth]
        lset widths $line [expr {[lindex $widths $line] + $width}]
        set left [lindex $cursor $line]
        lset cursor $line [expr {$left + $width}]
        set left [expr {[$die xMin] + round(double($left - [$die xMin]) / $site) * $site}]
        set bottom [expr {$row_y0 + ([row_number $y] + $line) * $row_height}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
    }

    # one tie cell holds every input of the group
    set tie [$block findInst ${group}_tie]
    set net [odb::dbNet_create $block ${group}_tie_net]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach inst $members {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }
    lappend groups [list $group $x $y $members]
}

# legal sites with every other cell locked
# The legaliser reads soft blockages as open rows, so the pin-edge strips and the bands are held by hard
# blockages while it runs.
set held_rows {}
foreach box [lrange $keepouts $macro_count end] { lappend held_rows [odb::dbBlockage_create $block {*}$box] }
place_only $spare_names
foreach blockage $held_rows { odb::dbBlockage_destroy $blockage }
check_placement -verbose

# group centres after legalisation, and every spare clear of halos, keep-outs and bands
set largest_move 0
set placed_groups {}
foreach entry $groups {
    lassign $entry group x y members
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        set box [$inst getBBox]
        foreach box_keepout $keepouts {
            lassign $box_keepout x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "spares: [$inst getName] was legalised into the keep-out [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($units)} }]"
            }
        }
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {double($sum_x) / [llength $members]}]
    set cy [expr {double($sum_y) / [llength $members]}]
    set largest_move [expr {max($largest_move, hypot($cx - $x, $cy - $y))}]
    lappend placed_groups [list $cx $cy]
}

# distances from the placed groups, on the sample points
set worst 0
set worst_dense 0
foreach point $points {
    lassign $point px py radius
    set nearest ""
    foreach centre $placed_groups {
        set distance [expr {hypot([lindex $centre 0] - $px, [lindex $centre 1] - $py)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$radius == $reach} {
        set worst [expr {max($worst, $nearest)}]
    } else {
        set worst_dense [expr {max($worst_dense, $nearest)}]
    }
}

# tie nets routed on the ECO's signal layers
global_route -end_incremental -congestion_report_file $build_dir/spares_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/spares_route_drc.rpt -verbose 1
write_db $build_dir/spares.odb

set type_counts [dict create]
foreach entry $spare_types {
    dict incr type_counts [regsub {_ASAP7_75t_L$} [lindex $entry 1] {}] [llength $groups]
}
set cells [llength $spare_names]
puts [format "spares groups %d cells %d (%.2f%% of %d placed cells)" [llength $groups] $cells \
    [expr {100.0 * $cells / $start_cells}] $start_cells]
puts "spares cells by type [join [lmap {type count} $type_counts { list $type $count }] {, }]"
puts [format "spares worst distance %.1f um (bound %.1f), in the doubled regions %.1f um (bound %.1f), largest move from a planned centre %.1f um" \
    [expr {$worst / $units}] $spare_reach [expr {$worst_dense / $units}] $spare_dense_reach [expr {$largest_move / $units}]]
if {$worst > $reach || $worst_dense > $dense_reach} { error "spares: a sample point lies beyond its distance bound" }
