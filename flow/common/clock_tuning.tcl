# Clock latency tuning and macro clock pins

# Register clock pins of a clock, without those of macros and blocks
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean of the early and late rising arrival of a clock at a pin, at one corner
proc clock_pin_arrival {clock pin corner} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival of a clock over pins, at one corner
proc clock_mean_arrival {clock pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $clock $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean arrival of a clock over pins, less that over reference pins where these are given
proc clock_gap {clock pins reference corner} {
  set arrival [clock_mean_arrival $clock $pins $corner]
  if {[llength $reference] > 0} {
    set arrival [expr {$arrival - [clock_mean_arrival $clock $reference $corner]}]
  }
  return $arrival
}

# Add a buffer after the driver of each clock net, step by step, until the pins' mean arrival
# (or its lead over the reference pins) reaches the target
proc pad_clock_nets {nets clock pins target cell corner {reference {}}} {
  set step 0
  set arrival [clock_gap $clock $pins $reference $corner]
  while {$arrival < $target} {
    set before $arrival
    set added {}
    set index 0
    foreach net $nets {
      set name ${clock}_pad_${step}_$index
      lappend added [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
      incr index
    }
    estimate_parasitics -placement
    set arrival [clock_gap $clock $pins $reference $corner]
    incr step
    if {$arrival - $before <= 0 || $step > 40} {
      error "clock: padding [join $nets] does not move $clock towards $target ps"
    }

    # Take the last step back where it overshoots by more than it gained
    if {$arrival > $target && $arrival - $target > $target - $before} {
      remove_buffers $added
      estimate_parasitics -placement
      set arrival [clock_gap $clock $pins $reference $corner]
      incr step -1
      break
    }
  }
  puts [format "clock: %s padded with %d buffers each, %.1f ps at %s" [join $nets] $step $arrival $corner]
  return $arrival
}

# Add a buffer ahead of the given load pins, step by step, until the mean arrival at the measured pins reaches the target
proc pad_clock_pins {loads clock pins target cell corner} {
  set step 0
  set arrival [clock_mean_arrival $clock $pins $corner]
  while {$arrival < $target} {
    set before $arrival
    set name ${clock}_pad_[lindex [split [get_full_name [lindex $loads 0]] /] 0]_$step
    set added [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    set arrival [clock_mean_arrival $clock $pins $corner]
    incr step
    if {$arrival - $before <= 0 || $step > 40} {
      error "clock: padding ahead of [get_full_name [lindex $loads 0]] does not move $clock towards $target ps"
    }

    # Take the last step back where it overshoots by more than it gained
    if {$arrival > $target && $arrival - $target > $target - $before} {
      remove_buffers $added
      estimate_parasitics -placement
      set arrival [clock_mean_arrival $clock $pins $corner]
      incr step -1
      break
    }
  }
  puts [format "clock: %d buffers ahead of %s, %.1f ps at %s" $step [get_full_name [lindex $loads 0]] $arrival $corner]
  return $arrival
}

# Last net of a buffer chain, walking back from a net through buffers and inverters
proc clock_net_behind_buffers {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Root of a clock net: its port, or the first gate behind the buffers named by the roots of its inputs.
# Copies and new sizes of a gate that the tree builder makes, and buffers it adds ahead of the gate, keep the same root.
proc clock_net_root {net} {
  set net [clock_net_behind_buffers $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[clock_net_behind_buffers [$iterm getNet]] getName]
    }
  }
  return "gate([join [lsort $inputs] ,])"
}

# Take macro clock pins off their nets, and return each as {instance pin root}
proc detach_clock_pins {masters pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin_name [clock_net_root [$iterm getNet]]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

# Give each detached pin a buffer of its own, driven from the input of the nearest leaf buffer of the tree with the
# same root and placed halfway between that leaf and the pin. The pin then sees about the leaf's delay without loading
# the leaf's registers with its long wire and large pin.
proc hang_clock_pins {detached cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [clock_net_root $net] $x $y]
  }
  set copies 0
  foreach item $detached {
    lassign $item inst_name pin_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    set candidates {}
    dict for {name leaf} $leaves {
      lassign $leaf leaf_root x y
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      lappend candidates [list $name $distance]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set ::macro_clock_candidates(clock_macro_$copies) [lrange [lsort -integer -index 1 $candidates] 0 3]
    if {$best eq ""} {
      error "clock: no leaf of $root for $inst_name/$pin_name"
    }
    set leaf [[[$block findNet $best] getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_macro_$copies"]
    set copy_net [odb::dbNet_create $block "clock_macro_${copies}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $iterm connect $copy_net
    lassign [$leaf getLocation] lx ly
    $copy setLocation [expr {($lx + $px) / 2}] [expr {($ly + $py) / 2}]
    $copy setPlacementStatus PLACED
    incr copies
    puts [format "clock: %s/%s driven from the input of %s, %.1f um away" $inst_name $pin_name [$leaf getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# Nets of a port's clock up to its first gates: the port's net and every net behind buffers and inverters on it
proc port_clock_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $found
}

# Register clock pins behind the other buffers on the net that drives a hung macro clock buffer
proc hung_sibling_pins {copy} {
  set found {}
  foreach iterm [[[$copy findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $copy || ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    foreach sink [$out getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        lappend found [get_pins [[$sink getInst] getName]/CLK]
      }
    }
  }
  return $found
}

# Lead of a hung macro clock pin over the registers beside it
proc hung_gap {copy clock corner} {
  set pin [lindex [[[$copy findITerm Y] getNet] getITerms] 0]
  foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $copy} {
      set pin $iterm
    }
  }
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set siblings [hung_sibling_pins $copy]
  if {[llength $siblings] == 0} {
    return [list $name ""]
  }
  # The first of the clocks that reaches the pin
  foreach candidate $clock {
    if {![catch {clock_pin_arrival $candidate [get_pins $name] $corner} arrival]} {
      return [list $name [expr {$arrival - [clock_mean_arrival $candidate $siblings $corner]}]]
    }
  }
  error "clock: none of $clock reaches $name"
}

# Move each hung macro clock buffer (clock: the clocks to try, in order) whose pin lies more than the limit from the registers beside it to the
# nearer leaf of the few nearest that gives the smallest gap
proc retune_hung_clock_pins {clock corner limit} {
  set block [ord::get_db_block]
  foreach copy_name [lsort -dictionary [array names ::macro_clock_candidates]] {
    set copy [$block findInst $copy_name]
    estimate_parasitics -placement
    lassign [hung_gap $copy $clock $corner] pin gap
    if {$gap ne "" && abs($gap) <= $limit} {
      puts [format "clock: %s %.1f ps from the registers beside it" $pin $gap]
      continue
    }
    set best_net [[$copy findITerm A] getNet]
    set best_location [$copy getLocation]
    set best_gap $gap
    foreach candidate $::macro_clock_candidates($copy_name) {
      set leaf [[[$block findNet [lindex $candidate 0]] getFirstOutput] getInst]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      lassign [$leaf getLocation] lx ly
      set iterm [[[$copy findITerm Y] getNet] getITerms]
      foreach it $iterm {
        if {[$it getInst] ne $copy} {
          set pbox [$it getBBox]
          set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
          set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        }
      }
      $copy setLocation [expr {($lx + $px) / 2}] [expr {($ly + $py) / 2}]
      estimate_parasitics -placement
      set trial [lindex [hung_gap $copy $clock $corner] 1]
      if {$trial ne "" && ($best_gap eq "" || abs($trial) < abs($best_gap))} {
        set best_net [[$leaf findITerm A] getNet]
        set best_location [$copy getLocation]
        set best_gap $trial
      }
    }
    if {$best_gap eq ""} {
      error "clock: no leaf gives $pin registers beside its buffer"
    }
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $best_net
    $copy setLocation {*}$best_location
    puts [format "clock: %s driven from %s, %.1f ps from the registers beside it" $pin [$best_net getName] $best_gap]
  }
  estimate_parasitics -placement
}
