# Slice placement

source [file join [file dirname [info script]] openroad.tcl]

read_db $out_dir/3_pdn.odb
read_views
read_constraints

# Estimate wires with the kit's layer values
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# Take out the synthesis buffers and buffer every port
remove_buffers
buffer_ports -inputs -outputs

# Give every tied input its own tie cell, since one tie cell cannot drive
# the constant write masks of all the macros
foreach tie [list $tie_hi $tie_lo] {
  repair_tie_fanout [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

# Place for timing
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check the placed slice
global_connect
check_macros
check_supplies
check_constraints

# Report timing: setup at the slow corner, hold at the fast one with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report_dir/place_hold.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Count the cells of each flavour
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
set utilization [report_utilization $report_dir/place_area.rpt]

write_db $out_dir/4_place.odb

# Estimate the congestion by a global route that is not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/place_congestion.rpt
set log [utl::teeStringEnd]
set overflow [lindex [regexp -inline -line {^Total\s.*$} $log] 0]

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" $setup_wns $setup_tns]
puts $summary [format "hold WNS %.1f ps at the fast corner, ideal clocks" $hold_wns]
puts $summary [format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%)" $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $summary [format "utilization %.1f%%" [expr {100 * $utilization}]]
puts $summary "global route: $overflow"
close $summary
