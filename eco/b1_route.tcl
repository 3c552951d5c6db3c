source [file dirname [info script]]/../flow/config.tcl

# a session of its own on the patched DEF: the touched nets are routed, every other net holds its wiring
# The hold round names its own files; the first round takes these.
set route_def $::env(BUILD_DIR)/patched.def
set route_touched $::env(BUILD_DIR)/touched.txt
set route_out $::env(BUILD_DIR)/routed_touched.def
set route_drc $::env(BUILD_DIR)/b1_route_drc.rpt
foreach {variable name} {route_def ROUTE_DEF route_touched ROUTE_TOUCHED route_out ROUTE_OUT route_drc ROUTE_DRC} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
foreach lef $lef_files { read_lef $lef }
read_def $route_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
set_thread_count $route_threads

set file [open $route_touched]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
close $file

# every other net becomes special, with its shapes as special wires, so that the router can neither move nor
# rip it up
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "b1 route: a block via on [$net getName]" }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                # A special wire is written as a centre line and a width, so a patch odd in both directions (a
                # router's patch on a net that an earlier round rerouted) grows by one unit to the right. Only the
                # router sees it, as an obstacle one unit wider; the splice keeps the net's own wiring.
                set x_max [$shape xMax]
                if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} { incr x_max }
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "b1 route held nets $held, nets to route [dict size $touched]"

# the change is wired on M2 to M4, under the straps and the upper routing
set_routing_layers -signal $::env(B1_LAYERS) -clock $::env(B1_LAYERS)
lassign [split $::env(B1_LAYERS) -] bottom_layer top_layer
global_route -congestion_report_file $::env(BUILD_DIR)/b1_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $route_drc -verbose 1
write_def $route_out
