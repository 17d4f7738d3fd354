# Scan insertion by database edits

# Replace each plain flop by its scan twin, keeping name, place and nets
proc scan_swap_flops {flop_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $flop_map $plain]} {
      continue
    }
    set scan_master [$db findMaster [dict get $flop_map $plain]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Net of a port, made if the port has none
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Clock root of a register: its clock net traced back through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return [$net getName]
}

# Remove cells left driving nothing after a port was moved off their net
proc scan_remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|TIE|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input_net "NULL"
    set input_term [$inst findITerm A]
    if {$input_term ne "NULL"} {
      set input_net [$input_term getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Order flops by clock root, each root in bands from south to north, snaking east and west.
# The largest root opens and closes the order and the others sit inside the second chain, so that
# every chain starts and ends on the main clock, which the ports are timed against.
proc scan_order {flops band chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [scan_clock_root $inst] $row $along $inst]
  }
  set roots {}
  foreach item $keyed {
    dict incr roots [lindex $item 0]
  }
  set by_size [lsort -integer -decreasing -stride 2 -index 1 $roots]
  set main_root [lindex $by_size 0]
  foreach {root count} $by_size {
    puts "scan: $count flops clocked from $root"
    set members [lsearch -all -inline -index 0 -exact $keyed $root]
    set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
    set sorted($root) {}
    foreach item $members {
      lappend sorted($root) [list $root [lindex $item 3]]
    }
  }
  set split [expr {min([llength $flops] / $chain_count + 1, [llength $sorted($main_root)])}]
  set ordered [lrange $sorted($main_root) 0 [expr {$split - 1}]]
  foreach {root count} [lrange $by_size 2 end] {
    lappend ordered {*}$sorted($root)
  }
  lappend ordered {*}[lrange $sorted($main_root) $split end]
  return $ordered
}

# Cut an ordered list of flops into count chains of even length
proc scan_split {ordered count} {
  set total [llength $ordered]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chains [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  return $chains
}

# Keep a synchroniser's first stage off the end of the chain and off the last place before a change of clock root,
# where its output would also feed a lockup latch. Such a flop trades places with the nearest earlier flop of its root.
proc scan_keep_syncs_inside {chain sync_pattern} {
  set end [expr {[llength $chain] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    lassign [lindex $chain $i] root inst
    set last_of_root [expr {$i == $end || [lindex $chain [expr {$i + 1}] 0] ne $root}]
    if {!$last_of_root || ![regexp $sync_pattern [$inst getName]]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $chain $j] other_root other
      if {$other_root eq $root && [lindex $chain [expr {$j + 1}] 0] eq $root && ![regexp $sync_pattern [$other getName]]} {
        set item [lindex $chain $i]
        set chain [lreplace $chain $i $i [lindex $chain $j]]
        set chain [lreplace $chain $j $j $item]
        break
      }
    }
  }
  return $chain
}

# Stitch the scan flops into chains from port in[k] to port out[k], with lockup latches between clock roots.
# Flops of a root that matches own_roots take the last chains, so that no chain joins them to another clock.
proc scan_stitch_chains {chain_count in_port out_port scan_masters lockup_master sync_pattern band {own_roots ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  set own_flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {$own_roots ne "" && [regexp $own_roots [scan_clock_root $inst]]} {
      lappend own_flops $inst
    } else {
      lappend flops $inst
    }
  }
  set own_count 0
  if {[llength $own_flops] > 0} {
    set share [expr {round(double($chain_count) * [llength $own_flops] / ([llength $flops] + [llength $own_flops]))}]
    set own_count [expr {max(1, min($chain_count - 1, $share))}]
  }
  set main_count [expr {$chain_count - $own_count}]
  set chains [scan_split [scan_order $flops $band $main_count] $main_count]
  if {$own_count > 0} {
    lappend chains {*}[scan_split [scan_order $own_flops $band $own_count] $own_count]
  }
  set total [expr {[llength $flops] + [llength $own_flops]}]
  set lockup [$db findMaster $lockup_master]
  set lockups 0

  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    set chain [scan_keep_syncs_inside $chain $sync_pattern]

    # Link scan_in, each flop and scan_out
    set previous_net [scan_port_net "$in_port\[$k\]"]
    set previous_root ""
    set previous_inst ""
    foreach item $chain {
      lassign $item root inst
      if {$previous_inst ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${k}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_root $root
      set previous_inst $inst
    }
    set out_bterm [$block findBTerm "$out_port\[$k\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      scan_remove_dangling $old_net
    }
    $out_bterm connect $previous_net
    puts "scan: chain $k has [llength $chain] flops, ends on [[lindex $chain end 1] getName]"
  }
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
}
