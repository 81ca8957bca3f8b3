# Top clock balance on a global route
#
# The clock branches are balanced again on global-routing estimates of the
# clock wires, which slow the long slice branch more than the register
# trees, in a session of its own: repair in the session that changed the
# trees stopped with EST-0104 (inconsistent parasitics state) after both a
# full and an incremental route.

source [file join [file dirname [info script]] .. openroad.tcl]
source [file join [file dirname [info script]] .. slice_reports.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] channels.tcl]
set_thread_count $openroad_threads

read_views
read_slice_views
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and the clock on M5 to M7
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $top_clock_wire_layers
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment $top_min_routing_layer-$top_max_routing_layer $routing_adjustment
set_dont_use $top_dont_use

# Keep the blocked layers out of the vertical channels before the first
# route; the obstructions stay in the database for the later stages
puts "grt_balance: [block_vertical_channels] routing obstructions in the vertical channels"
pin_access
global_route -congestion_report_file $report_dir/grt_balance_congestion.rpt
estimate_parasitics -global_routing
set slice_insertion [slice_clock_insertion]
if {[balance_clocks grt 1 {}]} {
  detailed_placement
  check_placement -verbose
}
write_db $build_dir/7_balance.odb
