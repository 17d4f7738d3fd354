# Stage figures

# Print slack, limits, clocks at each corner, area and threshold shares
proc report_stage {stage} {
  puts "figures: $stage"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_delay -min_delay
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      report_clock_latency -clocks $name -scenes $corner
      puts [format "figures: %s mean latency at %s %.1f" $name $corner [mean_clock_arrival $name $corner]]
    }
    report_clock_skew -clocks $name -scenes slow
  }
  report_design_area
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    puts [format "figures: %s cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
  }
}
