# Placement stage

# Read the level's settings and design
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(BUILD_DIR)
source [file join $level_dir settings.tcl]
set input_db [file join $out_dir floorplan.odb]
source [file join $flow_dir common read_design.tcl]

# Place, stitch and repair
source [file join $level_dir place.tcl]

# Connect the supplies of cells added in placement, such as lockup latches
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_wns
report_tns
report_worst_slack -max
report_design_area

# Fail on endpoints without a constraint. The timer counts a block's input as unconstrained when one of the
# block's clock pins has no clock, as the heads' scan_clk pins in a functional mode; such an input still counts as
# constrained here where a timed path reaches it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
set open_endpoints {}
set block_inputs {}
foreach line [split $unconstrained "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property [get_cells -of_objects $pin] is_macro]} {
    lappend block_inputs $pin
  } else {
    lappend open_endpoints $name
  }
}
if {[llength $block_inputs] > 0} {
  set timed {}
  foreach path [find_timing_paths -path_delay max -to $block_inputs -group_path_count [expr {10 * [llength $block_inputs]}] \
                  -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  foreach pin $block_inputs {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend open_endpoints [get_full_name $pin]
    }
  }
  puts "placement: [dict size $timed] of [llength $block_inputs] block inputs that the timer lists are timed by a path"
}
if {[llength $open_endpoints] > 0} {
  puts "placement: [llength $open_endpoints] endpoints without a constraint: [lrange $open_endpoints 0 19]"
  utl::error FLW 2 "placement: unconstrained endpoints"
}

# Fail on a macro that is not fixed inside the core, or that overlaps another
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isFixed]} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults] > 0} {
    puts "placement: macro [$inst getName] [join $faults {, }]"
    incr illegal_macros
  }
}
puts "placement: [llength $macros] macros, $illegal_macros illegal"
if {$illegal_macros > 0} {
  utl::error FLW 3 "placement: $illegal_macros illegal macros"
}

# Fail on a supply pin left without its supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "placement: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 4 "placement: $open_supplies supply pins unconnected"
}

# Save
write_db [file join $out_dir place.odb]
write_def [file join $out_dir place.def]
write_verilog [file join $out_dir place.v]
write_sdc [file join $out_dir place.sdc]
