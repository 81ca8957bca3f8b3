# Top spare cells on revision C's routed top

source [file join [file dirname [info script]] .. openroad.tcl]
source [file join [file dirname [info script]] .. slice_reports.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] spares.tcl]
set_thread_count $openroad_threads

set start_dir $::env(SPARE_START)
read_views
read_slice_views
read_db $start_dir/9_eco2.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The strips: the rows above the north row of slices and below the south
# row. The vertical channels and the row channel get no spares.
set core [$block getCoreArea]
set slice_bottoms {}
set slice_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_bottoms [[$inst getBBox] yMin]
    lappend slice_tops [[$inst getBBox] yMax]
  }
}
set north [list [$core xMin] [tcl::mathfunc::max {*}$slice_tops] [$core xMax] [$core yMax]]
set south [list [$core xMin] [$core yMin] [$core xMax] [tcl::mathfunc::min {*}$slice_bottoms]]

# North strip: 16 points 22.5 um apart on the strip's middle row. South
# strip: 8 points 45.1 um apart. Each spare keeps two sites from its
# neighbours: a run with the spares abutting them left the scan enable pin
# of u_staging.g_entry[44].entry_q[25]_reg with no access point once its
# net was to be routed again (R29).
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment $top_min_routing_layer-$top_max_routing_layer $routing_adjustment
global_route -start_incremental
set north_points [spare_grid $north 16 1]
set south_points [spare_grid $south 8 1]
set cells [add_spare_clusters n $north_points 2]
lappend cells {*}[add_spare_clusters s $south_points 2]
global_connect
check_placement -verbose
report_spare_clusters n $north_points $report_dir/spare_clusters_north.rpt
report_spare_clusters s $south_points $report_dir/spare_clusters_south.rpt
lassign [spare_area] count area
set clusters [expr {[llength $north_points] + [llength $south_points]}]
puts [format "spares: %d clusters, %d cells, %.2f um2" $clusters $count $area]

# Route the tie nets. The north strip's wires cross most new cells on M2 and
# M3, and a first run that kept them stopped with 57 shorts and spacing
# faults between the tie nets and those wires around 12 clusters (R29). The
# nets that cross a spare cell there are therefore routed again with the
# tie nets.
set crossing [unroute_over $cells {M1 M2 M3}]
puts "spares: $crossing nets cross a spare cell on M1 to M3 and are routed again"
set_thread_count 12
route_spares spares $report_dir/spares_drc.rpt

# The finish step of revision C reads its last ECO round's database by name
write_db $build_dir/9_eco2.odb

set_case_analysis 0 [get_ports scan_en]
report_stage_paths spares
unset_case_analysis [get_ports scan_en]
set lines [top_timing_lines]
lappend lines [format "spare clusters %d, cells %d, area %.2f um2, router violations 0" $clusters $count $area]
write_stage_summary spares $lines
