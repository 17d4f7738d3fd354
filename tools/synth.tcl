# Synthesis of one level

set separator [lsearch -exact $argv --]
set sources [lrange $argv [expr {$separator + 1}] end]
set words [lrange $argv 0 [expr {$separator - 1}]]
set words [lassign $words top out_dir]
file mkdir $out_dir

set threads 4
set sdc constraints/$top/uhd.sdc
set parameters {}
set blackboxes {}
set macro_libs {}
foreach word $words {
    lassign [split $word =] name value
    switch -- $name {
        blackbox { lappend blackboxes $value }
        lib { lappend macro_libs $value }
        threads { set threads $value }
        sdc { set sdc $value }
        default { lappend parameters $name=$value }
    }
}

# Read the slow corner in three thresholds, regular first for the units
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last, since their Liberty counts in ns
foreach lib $macro_libs {
    read_liberty $lib
}

# Keep to flops that have a scan twin, and to the platform's cells.
# DFFHQx4 and DFFLQx4 have no scan version, scan flops come in after the floorplan, and clock gates stay only where the RTL places them.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the design
set read_options {}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources

# Keep every register of the RTL until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules for the unit counts, and optimise across them
set_keep_hierarchy -all -across

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages, which guide the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist by modules for the counts, and flat last
write_netlist $out_dir/synth_modules.v

# Report size and timing
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_checks -path_count 20 -format end -digits 1 > $out_dir/endpoints.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -format end -path_count 1 -digits 1 > $out_dir/slack_$name.txt
}

# Count cells by module, each with the cells of the modules below it
proc count_module {module} {
    global own children total
    if {[info exists total($module)]} {
        return $total($module)
    }
    set sum $own($module)
    foreach child $children($module) {
        incr sum [count_module [lindex $child 1]]
    }
    set total($module) $sum
    return $sum
}

set stream [open $out_dir/synth_modules.v r]
set module ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
        set module [string trimleft $name \\]
        set own($module) 0
        set children($module) {}
    } elseif {$module ne "" && [regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type instance]} {
        lappend instances($module) [list [string trimleft $type \\] [string trimleft $instance \\]]
    }
}
close $stream

foreach module [array names own] {
    if {![info exists instances($module)]} continue
    foreach pair $instances($module) {
        lassign $pair type instance
        if {[info exists own($type)]} {
            lappend children($module) [list $instance $type]
        } else {
            incr own($module)
        }
    }
}

# Count cells by threshold
set flavours [dict create R 0 L 0 SL 0]
foreach pairs [array names instances] {
    foreach pair $instances($pairs) {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [lindex $pair 0] -> flavour]} {
            dict incr flavours $flavour
        }
    }
}

set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-40s %-32s %8s" instance module cells]
puts $report [format "%-40s %-32s %8d" $top $top [count_module $top]]
foreach first $children($top) {
    lassign $first instance module
    puts $report [format "%-40s %-32s %8d" $instance $module [count_module $module]]
    foreach second $children($module) {
        lassign $second inner inner_module
        puts $report [format "%-40s %-32s %8d" $instance/$inner $inner_module [count_module $inner_module]]
    }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
puts $report ""
puts $report [format "threshold cells: RVT %d, LVT %d, SLVT %d (SLVT %.1f%%)" \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
    [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]]
close $report

report_results
write_netlist -flat -paths $out_dir/synth.v
