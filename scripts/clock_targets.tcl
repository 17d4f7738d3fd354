# Clock tree targets of a routed level

# Read the kit at one corner, the level's blocks, the layout and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set short [dict get {slow ss fast ff} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
set srams {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64}
if {$level eq "mvc_top"} {
  read_lef $::env(HEAD_BUILD_DIR)/mvc_head.lef
  read_liberty $::env(HEAD_BUILD_DIR)/mvc_head_$short.lib
  foreach cell $srams {
    read_lef $platform/lef/$cell.lef
    read_liberty $platform/lib/NLDM/$cell.lib
  }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Mean of the early and late rising arrival at each pin
proc arrivals {clock pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Judge the sinks of a clock against a window of arrival and a skew limit
set failed 0
proc judge {label clock pins low high skew_limit} {
  global failed
  set times [dict values [arrivals $clock $pins]]
  if {[llength $times] == 0} {
    puts "FAIL $label: no arrival of $clock"
    incr failed
    return
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ok [expr {$least >= $low && $most <= $high && $most - $least <= $skew_limit}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s %s: %d sinks, %.1f to %.1f ps, mean %.1f, skew %.1f (window %g to %g, skew %g)" \
    [expr {$ok ? "PASS" : "FAIL"}] $label [llength $times] $least $most $mean [expr {$most - $least}] \
    $low $high $skew_limit]
}

# Register clock pins of a clock, flops and latches alike, without the SRAMs and the heads
proc sinks {clock} {
  global srams
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $srams mvc_head]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins behind the buffers that share the input net of the buffer that drives a pin
proc sibling_sinks {pin} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set parent [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  set found {}
  foreach load [get_pins -of_objects $parent -filter "direction == input"] {
    set buffer [get_cells -of_objects $load]
    if {$buffer eq $driver} {
      continue
    }
    foreach sink [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $buffer]/Y]] \
                    -filter "direction == input"] {
      if {[string match */CLK [get_full_name $sink]]} {
        lappend found $sink
      }
    }
  }
  return $found
}

puts "clock targets: $level, mode [file rootname [file tail $::env(SDC)]], corner $corner"
if {$level eq "mvc_head"} {
  judge "core_clk at the head's registers" core_clk [sinks core_clk] 250 310 60
  foreach clock {vclk_uhd vclk_hd} {
    set video [sinks $clock]
    if {[llength $video] > 20} {
      judge "$clock through both muxes" $clock $video 0 450 80
    }
  }
} else {
  judge "core_clk at the heads' pins" core_clk [get_pins u_head*/core_clk] 260 280 20
  judge "core_clk at the registers" core_clk [sinks core_clk] 510 590 80
  set sram_pins {}
  foreach cell $srams {
    foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
      foreach pin [get_pins -quiet [get_full_name $inst]/*clk] {
        lappend sram_pins $pin
      }
    }
  }
  set core_srams [arrivals core_clk $sram_pins]
  judge "core_clk at the SRAM clock pins" core_clk [get_pins [dict keys $core_srams]] 510 590 80
  judge "xbus_clk at the pass-through flops" xbus_clk [sinks xbus_clk] 325 375 50
  foreach clock {vclk_uhd vclk_hd} {
    judge "$clock at the heads' pins" $clock [get_pins u_head*/$clock] 0 200 200
  }

  # Compare each SRAM with the registers on the leaves beside its own clock buffer
  dict for {name time} $core_srams {
    set near [dict values [arrivals core_clk [sibling_sinks [get_pins $name]]]]
    if {[llength $near] == 0} {
      puts "FAIL $name: no register beside its clock buffer"
      incr failed
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set ok [expr {abs($time - $mean) <= 20}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s %s: %.1f ps, %d registers beside its clock buffer at %.1f ps (limit 20 ps apart)" \
      [expr {$ok ? "PASS" : "FAIL"}] $name $time [llength $near] $mean]
  }
}
puts "clock targets: $failed failed"
