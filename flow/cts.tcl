source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach liberty $liberty_files { read_liberty -corner slow $liberty }
foreach liberty $fast_liberty_files { read_liberty -corner fast $liberty }
read_db $build_dir/placed.odb
read_sdc $func_sdc
source $rc_setup
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops that launch into them.
# Their clock pins are taken off before the tree and joined to the register leaves after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins off the tree"

estimate_parasitics -placement
source $::env(CLOCK_TREE_TCL)

# a clock of a few registers gets no tree, so its port gets a buffer of its own
foreach port {clk_core clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $sinks] > 1} {
        insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port had no tree, root buffer added"
    }
}

# a leaf net is ungated when buffers and inverters alone lie between it and its port
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Each macro gets a buffer of its own at its clock pin, fed from a net above its nearest ungated register leaf.
# Hung on the leaf itself, a macro across the bank channel took the leaf's long wire and came 100 ps late.
set leaves {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[dict exists $gated $name]} continue
    if {![dict exists $leaves $name] && [clock_source $net] ne "clk_core"} {
        dict set gated $name 1
        continue
    }
    dict lappend leaves $name [list $inst {*}[$inst getLocation]]
}
puts "cts: [dict size $leaves] ungated leaf nets of clk_core"

set macro_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set by_macro {}
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net
    if {$old_net ne "clk_core"} { error "cts: [[$iterm getInst] getName] was clocked by $old_net" }
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
dict for {macro iterms} $by_macro {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    dict for {name sinks} $leaves {
        foreach sink $sinks {
            lassign $sink flop flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $name $flop_x $flop_y]
                set best_distance $distance
            }
        }
    }
    lassign $best leaf_name flop_x flop_y
    set parent [$block findNet $leaf_name]
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    set name [string map {. _ / _} $macro]_clock
    set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set box [[$block findInst $macro] getBBox]
    set step [expr {[$macro_buffer_master getWidth] + 1000}]
    set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + 1000}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s below %s, %.1f um" $macro $name [$parent getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
# scan_en is held by case analysis, so its tree is repaired only on request
source $::env(DESIGN_REPAIR_TCL)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# hold at both corners
unset_dont_use $hold_delay_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
