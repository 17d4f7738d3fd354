# Clock nets without a tree

# Nets that reach register clock pins straight from a port, a gate or a mux, with their load counts
proc bare_clock_nets {} {
  set nets {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set nets [$net getName] [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  }
  return $nets
}

# Put one buffer behind the driver of each bare clock net
proc buffer_bare_clock_nets {buffer} {
  set index 0
  dict for {name loads} [bare_clock_nets] {
    puts "clock: net $name has $loads loads and no tree, buffered"
    insert_buffer -net $name -buffer_cell $buffer -buffer_name clock_leaf_$index -net_name clock_leaf_${index}_net
    incr index
  }
  puts "clock: $index bare clock nets buffered"
}
