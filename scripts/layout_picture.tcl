# Layout picture

# Read the kit, the blocks and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Hide the signal layers, so that rows, macros and the top straps stand out
set hidden {M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)] && $::env(PICTURE_HIDDEN) ne ""} {
  set hidden $::env(PICTURE_HIDDEN)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

set width 600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
