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

# Fail on endpoints without a constraint
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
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
