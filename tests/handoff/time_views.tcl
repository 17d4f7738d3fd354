# Timing of one level from its hand-off views

set views $::env(VIEWS)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [string toupper $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the kit's cells, and at the top the SRAMs and the head, by their views at this corner. The SRAMs have a
# typical view only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set srams {}
if {$level eq "mvc_top"} {
  set srams {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64}
}
foreach cell $srams {
  read_lef $platform/lef/$cell.lef
}
if {$level eq "mvc_top"} {
  read_lef [file join $views mvc_head.lef]
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach cell $srams {
  read_liberty $platform/lib/NLDM/$cell.lib
}
if {$level eq "mvc_top"} {
  read_liberty [file join $views mvc_head_$corner.lib]
}

# Read the netlist, its parasitics and the mode's constraints, counting the names that match nothing
read_verilog [file join $views $level.v]
link_design $level
read_spef [file join $views ${level}_$corner.spef]
utl::teeStringBegin
read_sdc [file join $views ${level}_$mode.sdc]
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|nothing|empty)} $messages]
puts "views: $mode $corner unmatched $unmatched"

# Count the endpoints without a constraint. A head's input counts as unconstrained while one of its clock pins
# has no clock, as scan_clk in a functional mode, so such an input counts here where a timed path reaches it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set listed [utl::teeStringEnd]
set open_endpoints {}
set block_inputs {}
foreach line [split $listed \n] {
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
  foreach path [find_timing_paths -path_delay max -to $block_inputs -endpoint_path_count 1 \
                  -group_path_count [expr {10 * [llength $block_inputs]}]] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  foreach pin $block_inputs {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend open_endpoints [get_full_name $pin]
    }
  }
}

# Leave out inputs that drive nothing and pins that case analysis holds, and name them
set unloaded {}
set held {}
set unconstrained {}
foreach name $open_endpoints {
  set port [get_ports -quiet $name]
  set pin [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
  if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unloaded $name
  } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend held $name
  } else {
    lappend unconstrained $name
  }
}
puts "views: $mode $corner unloaded [llength $unloaded] $unloaded"
puts "views: $mode $corner held [llength $held] $held"
puts "views: $mode $corner unconstrained [llength $unconstrained] [lrange $unconstrained 0 9]"

# Report the worst slack of each check
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "views: %s %s setup %.2f hold %.2f" $mode $corner $setup $hold]
