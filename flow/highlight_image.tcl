set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# highlighting needs the gui, even offscreen
if {![gui::enabled]} { error "highlight image: run openroad with -gui" }
set count [select -type Inst -name $::env(HIGHLIGHT) -highlight 2]
if {$count == 0} { error "highlight image: no instance matches $::env(HIGHLIGHT)" }
puts "highlight image: $count instances match $::env(HIGHLIGHT)"
gui::clear_selections

# macros, keep-outs and the highlighted cells on empty rows
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} $::env(IMAGE)
