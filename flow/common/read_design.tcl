# Design read

set_thread_count 4

# Read libraries
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $LIB_FILES {
  read_liberty $lib
}

# Read the netlist or the last stage
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $::env(NETLIST)
  link_design $DESIGN_NAME
}

# Read constraints, failing where a name or query matches nothing
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|nothing|empty)} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 1 "constraints: $unmatched names or queries in $::env(SDC) match nothing"
}

# Set wire parasitics and cell choice
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
