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
  if {$check eq "clocks"} {
    continue
  }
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

# Insertion and skew of each clock at every register clock pin of both levels, SRAM clock pins included, against
# the requirements' bars: core_clk 600 ps and 100 ps; each head's muxed video clock 700 ps and 80 ps; the
# pass-through flops' xbus_clk 350 within 25 ps at the slow corner. Other clocks are reported only.
proc clock_arrivals {clock pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2}]
    }
  }
  return $found
}
proc judge_clock {label clock pins low high skew_limit} {
  global failed
  set times [clock_arrivals $clock $pins]
  if {[llength $times] == 0} {
    puts "FAIL clock $label: no arrival of $clock"
    incr failed
    return
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set judged [expr {$high ne ""}]
  set ok [expr {!$judged || ($least >= $low && $most <= $high && $most - $least <= $skew_limit)}]
  if {!$ok} {
    incr failed
  }
  set verdict [expr {!$judged ? "INFO" : ($ok ? "PASS" : "FAIL")}]
  set bar [expr {$judged ? [format " (insertion %g to %g, skew %g)" $low $high $skew_limit] : ""}]
  puts [format "%s clock %s %s %s: %d sinks, %.1f to %.1f ps, mean %.1f, skew %.1f%s" $verdict $label $::mode \
    $::corner [llength $times] $least $most $mean [expr {$most - $least}] $bar]
}
if {"clocks" in $checks} {
  set clocks_failed_before $failed
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      continue
    }
    if {$name eq "core_clk"} {
      judge_clock "core_clk, every sink" core_clk $pins 0 600 100
    } elseif {$name in {vclk_uhd vclk_hd}} {
      foreach head $heads {
        set own [get_pins -quiet [lmap pin $pins { expr {[string match $head/* [get_full_name $pin]] ? [get_full_name $pin] : [continue]} }]]
        if {[llength $own] > 0} {
          judge_clock "$name in $head" $name $own 0 700 80
        }
      }
    } elseif {$name eq "xbus_clk" && $corner eq "slow"} {
      judge_clock "xbus_clk, pass-through flops" xbus_clk $pins 325 375 50
    } else {
      judge_clock "$name, every sink" $name $pins 0 "" ""
    }
  }
  puts "flat timing: clocks $mode $corner, [expr {$failed - $clocks_failed_before}] failed"
}
puts "flat timing: $mode $corner, $failed of [llength $checks] checks failed"
