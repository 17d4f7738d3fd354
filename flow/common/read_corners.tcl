# Design read at the slow and fast corners

set_thread_count $::env(THREADS)

# Read the layout tool's own options, where the build names a file of them
proc tool_cts_options {max_skew} {
  return {}
}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

# Name the corners of the session
set corner_names [split [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]]
define_corners {*}$corner_names

# Read libraries
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}

# Map each slow-corner view to the view of every corner. The SRAMs have a typical view only.
proc corner_view {lib corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set short [dict get {slow ss fast ff typical tt} $corner]
  set lib [regsub {_SS_nldm} $lib "_${tag}_nldm"]
  return [regsub {_ss\.lib$} $lib "_${short}.lib"]
}
foreach corner $corner_names {
  foreach lib $LIB_FILES {
    read_liberty -corner $corner [corner_view $lib $corner]
  }
}

# Read the last stage
read_db $input_db

# Read constraints as the main mode, failing where a name or query matches nothing
set timing_mode [file rootname [file tail $::env(SDC)]]
utl::teeStringBegin
read_sdc -mode $timing_mode $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|nothing|empty)} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 11 "constraints: $unmatched names or queries in $::env(SDC) match nothing"
}

# Set wire parasitics, clock wires as routed on M5, and estimates that follow the extraction rules
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
set_dont_use $DONT_USE_CELLS

# Time scan shift at the fast corner beside the main mode, so that hold repair also covers the paths that
# meet on scan_clk, where the functional crossings and both trees take one clock. The scene comes first, so that
# the port budgets of the shift constraints find the registers' clock arrival.
proc add_shift_scene {} {
  global LIB_FILES timing_mode
  if {"shift_fast" in [lmap scene [sta::scenes] {$scene name}]} {
    return
  }
  set_mode shift
  define_scene shift_fast -mode shift -liberty [lmap lib $LIB_FILES {corner_view $lib fast}]
  read_sdc [file join [file dirname $::env(SDC)] shift.sdc]
  set_propagated_clock [all_clocks]
  set_mode $timing_mode
}
