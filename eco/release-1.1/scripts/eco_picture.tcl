# Layout picture of an ECO, its added cells highlighted

# Read the kit and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Highlight every added cell
set stream [open $::env(PICTURE_CELLS)]
set count 0
while {[gets $stream line] >= 0} {
  set name [lindex $line 0]
  incr count [select -type Inst -name $name -highlight 0]
}
close $stream
puts "picture: $count added cells highlighted"

# Hide the wires, so that the cells and the highlight stand out, and frame the die
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
exit
