# Flat timing of the top with its four heads

set mode $::env(MODE)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set work $::env(WORK_DIR)
set heads {u_head0 u_head1 u_head2 u_head3}
puts "flat timing: mode $mode, corner $corner, checks $checks"

# Read the cells of every threshold and the SRAMs at this corner
foreach lib [glob $work/liberty/*.lib] {
  read_liberty $lib
}

# Link the top's routed netlist over the head's
read_verilog $work/mvc_head.v
read_verilog $work/mvc_top.v
link_design mvc_top
puts "flat timing: [llength [get_cells -hierarchical *]] instances linked"

# Read the top's parasitics, then each head's under its instance
read_spef $work/mvc_top.spef
foreach head $heads {
  read_spef -path $head $work/mvc_head.spef
}
puts "flat timing: parasitics read"

# Constrain by the top's mode
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Add the heads' own crossing exceptions and leave out their clocks, which the top defines on the same ports.
# The top's SDC times each head through its timing view, so these exceptions are not in it.
if {$mode ne "shift"} {
  rename create_clock top_create_clock
  rename set_clock_uncertainty top_set_clock_uncertainty
  proc create_clock {args} {}
  proc set_clock_uncertainty {args} {}
  source $::env(HEAD_CLOCKS_SDC)
  rename create_clock {}
  rename set_clock_uncertainty {}
  rename top_create_clock create_clock
  rename top_set_clock_uncertainty set_clock_uncertainty
}

# Hold the unused leg of each head's video mux off, as the head's own mode does
set idle_leg [dict get {uhd u_gate_hd hd u_gate_uhd shift {}} $mode]
if {$idle_leg ne ""} {
  set enables [get_pins -hierarchical -filter "full_name =~ *$idle_leg*" */ENA]
  set_case_analysis 0 $enables
  puts "flat timing: [llength $enables] enables of $idle_leg held low"
}
set_propagated_clock [all_clocks]

# Boundary pins of the heads
set boundary [get_pins [lmap head $heads { string cat $head /* }]]

# Head that holds a path end, or top
proc owner {pin} {
  set name [get_full_name $pin]
  foreach head $::heads {
    if {[string match $head/* $name]} {
      return $head
    }
  }
  return top
}

# Worst slack inside a head and at the top, among the worst ends.
# An end whose worst path is of another kind hides its own paths of this kind.
proc kinds {delay count} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [owner [get_property $end startpoint]]
    set finish [owner [get_property $end endpoint]]
    if {$start eq $finish} {
      set kind [expr {$start eq "top" ? "top" : "inside a head"}]
      if {![dict exists $worst $kind]} {
        dict set worst $kind [get_property $end slack]
      }
    }
  }
  return $worst
}

# Report each check, its kinds of paths and the worst paths across a head's edge
set failed 0
set tsv [open $::env(RESULT) w]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set ok [expr {$wns >= 0}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $check $mode $corner $wns $tns]
  puts $tsv [join [list $check $mode $corner all [format %.1f $wns] [format %.1f $tns]] \t]
  set worst [kinds $delay 5000]
  set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $crossing]} {
    dict set worst "across a head's edge" [get_property [lindex $crossing 0] slack]
  }
  foreach kind {"inside a head" "across a head's edge" top} {
    if {![dict exists $worst $kind]} {
      puts "  $kind: no path among the 5000 worst ends"
      continue
    }
    set slack [dict get $worst $kind]
    puts [format "  %s: worst %.1f ps" $kind $slack]
    puts $tsv [join [list $check $mode $corner $kind [format %.1f $slack] {}] \t]
  }
  foreach end [lrange $crossing 0 4] {
    puts [format "  %.1f ps from %s to %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $tsv
puts "flat timing: $mode $corner, $failed of [llength $checks] checks failed"
