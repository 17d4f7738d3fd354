# Hand-off views of a finished level

# Read the level's settings
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $::env(LEVEL)]
set out_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
source [file join $level_dir settings.tcl]
set_thread_count $::env(THREADS)

# Name the corners of the session
set corners [split $::env(CORNERS)]
define_corners {*}$corners

# Read the kit and the blocks, each view at every corner of the session. The SRAMs have a typical view only.
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach lib $LIB_FILES {
    set lib [regsub {_SS_nldm} $lib "_${tag}_nldm"]
    read_liberty -corner $corner [regsub {_ss\.lib$} $lib "_${corner}.lib"]
  }
}

# Read the finished layout
read_db [file join $::env(BUILD_DIR) final.odb]

# Write the netlist without taps and fill, and the top's outline with its pins, blockages and supply pins
if {$step eq "netlist"} {
  write_verilog -remove_cells {TAPCELL* FILLER*} [file join $out_dir $DESIGN_NAME.v]
  if {$DESIGN_NAME eq "mvc_top"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir $DESIGN_NAME.lef]
  }
  puts "handoff: wrote the netlist of $DESIGN_NAME"
  exit
}

# Extract the routed layout at this corner
if {$step eq "parasitics"} {
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef [file join $out_dir ${DESIGN_NAME}_$corners.spef]
  puts "handoff: wrote the parasitics of $DESIGN_NAME at $corners"
  exit
}

# Read the extracted parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner [file join $out_dir ${DESIGN_NAME}_$corner.spef]
}
set ::clock_tree_built 1

# Write a mode's constraints as the timer holds them, with every port budget a number from a named register.
# The session reads the slow corner alone, since with several corners loaded the timer ties every driving
# cell to the slow library.
if {$step eq "constraints"} {
  set mode $::env(MODE)
  utl::teeStringBegin
  read_sdc [file join $::env(SDC_DIR) $mode.sdc]
  set sdc_messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|nothing|empty)} $sdc_messages]
  if {$unmatched > 0} {
    utl::error FLW 24 "handoff: $unmatched names or queries in the $mode constraints match nothing"
  }
  set sdc_file [file join $out_dir ${DESIGN_NAME}_$mode.sdc]
  write_sdc -no_timestamp $sdc_file

  # Fail where the file still calls a helper or leaves a port budget unresolved
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set calls [regexp -all -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]
  set delays [regexp -all -line {^set_(input|output)_delay } $text]
  set numbers [regexp -all -line {^set_(input|output)_delay -?[0-9.]+ } $text]
  if {$calls > 0 || $delays != $numbers || $delays == 0} {
    utl::error FLW 21 "handoff: $sdc_file holds $calls helper calls and [expr {$delays - $numbers}] of $delays port delays without a number"
  }
  puts "handoff: wrote $mode constraints of $DESIGN_NAME, $delays port delays"
  exit
}

# Write the timing model of a mode, the main one or shift, without the driving cells of the clock ports, which
# the model would otherwise count into every arc. The main mode's model keeps the level's name at each corner,
# and the shift model is named after its mode.
if {$step eq "model"} {
  set mode $::env(MODE)
  set channel [open [file join $out_dir ${DESIGN_NAME}_$mode.sdc]]
  set text [read $channel]
  close $channel
  set clock_ports {}
  foreach {line port} [regexp -all -line -inline {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text] {
    lappend clock_ports $port
  }
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    utl::error FLW 22 "handoff: no driving cell of a clock port found in the $mode constraints"
  }
  set model_sdc [file join $::env(WORK_DIR) ${DESIGN_NAME}_model_${mode}_$corners.sdc]
  set channel [open $model_sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $model_sdc
  puts "handoff: left out the driving cells of $dropped clock ports"
  set library [expr {$mode eq "uhd" ? "${DESIGN_NAME}_$corners" : "${DESIGN_NAME}_${mode}_$corners"}]
  write_timing_model -library_name $library -cell_name $DESIGN_NAME [file join $out_dir $library.lib]
  puts "handoff: wrote the $mode timing model of $DESIGN_NAME at $corners"
  exit
}

utl::error FLW 23 "handoff: no step $step"
