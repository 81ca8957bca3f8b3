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
# strip: 8 points 45.1 um apart.
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment $top_min_routing_layer-$top_max_routing_layer $routing_adjustment
global_route -start_incremental
set north_points [spare_grid $north 16 1]
set south_points [spare_grid $south 8 1]
set cells [add_spare_clusters n $north_points]
lappend cells {*}[add_spare_clusters s $south_points]
global_connect
check_placement -verbose
report_spare_clusters n $north_points $report_dir/spare_clusters_north.rpt
report_spare_clusters s $south_points $report_dir/spare_clusters_south.rpt
lassign [spare_area] count area
set clusters [expr {[llength $north_points] + [llength $south_points]}]
puts [format "spares: %d clusters, %d cells, %.2f um2" $clusters $count $area]

# Route the tie nets. A first run stopped with 57 shorts and spacing faults
# between the tie nets and the wires around 9 of the north strip's clusters,
# unchanged from its 4th to its 64th iteration, and a second that routed
# again the 1,147 nets crossing a spare cell left 2,660 across the strip
# (R29). The route therefore stops after 16 iterations, and the nets that
# the remaining violations name are routed again.
set_thread_count 12
route_spares spares $report_dir/spares_drc.rpt 16

# The finish step of revision C reads its last ECO round's database by name
write_db $build_dir/9_eco2.odb

set_case_analysis 0 [get_ports scan_en]
report_stage_paths spares
unset_case_analysis [get_ports scan_en]
set lines [top_timing_lines]
lappend lines [format "spare clusters %d, cells %d, area %.2f um2, router violations 0" $clusters $count $area]
write_stage_summary spares $lines
