# Worst paths of a routed level

# Read the level's settings and its views at one corner. The SRAMs have a typical view only.
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set check $::env(CHECK)
source [file join flow $level settings.tcl]
set_thread_count 4
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
set tag [string toupper $corner]
foreach lib $LIB_FILES {
  set lib [regsub {_SS_nldm} $lib "_${tag}_nldm"]
  read_liberty [regsub {_ss\.lib$} $lib "_${corner}.lib"]
}

# Read the routed layout, the sign-off parasitics and the mode's constraints
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [file join $::env(SDC_DIR) $mode.sdc]
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|nothing|empty)} $sdc_messages]
if {$unmatched > 0} {
  error "records: $unmatched names or queries in the $mode constraints match nothing"
}

# Name the unit of a pin or port: the innermost module instance in its name
proc unit {name} {
  if {![string match */* $name] && [llength [get_ports -quiet $name]] > 0} {
    return port
  }
  set units [lsearch -all -inline -regexp [split [file dirname $name] ./] {^u_[A-Za-z0-9_]+$}]
  if {[llength $units] == 0} {
    return top
  }
  return [lindex $units end]
}

# Write the ten worst endpoints of the check
set delay [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set rank 0
set channel [open $::env(OUT) w]
foreach path [lrange $paths 0 9] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  incr rank
  puts $channel [join [list $level $check $mode $corner $rank [format %.1f $slack] $start [unit $start] $end [unit $end]] \t]
}
close $channel
if {$rank == 0} {
  error "records: no $check path in $level, $mode at $corner"
}
puts "records: $level $check $mode $corner, worst [format %.1f [get_property [lindex $paths 0] slack]] ps, $rank paths"
