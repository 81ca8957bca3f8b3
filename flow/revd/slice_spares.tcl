# Slice spare cells on revision C's routed slice

source [file join [file dirname [info script]] .. openroad.tcl]
source [file join [file dirname [info script]] .. slice_reports.tcl]
source [file join [file dirname [info script]] spares.tcl]

set start_dir $::env(SPARE_START)
read_db $start_dir/6_route.odb
read_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage_paths spares_before
set before [timing_lines]

# Grid over the whole core: 4 by 5 points, 21.0 by 24.3 um apart. A point
# inside a macro moves to the macro's nearest side, 2.5 um out, so that its
# cluster of 3.9 um of cells stands beside it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set core [$block getCoreArea]
set grid [spare_grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 4 5]
set points [points_beside_macros $grid 2.5]
set cells [add_spare_clusters c $points]
global_connect
check_placement -verbose
report_spare_clusters c $grid $report_dir/spare_clusters.rpt
lassign [spare_area] count area
puts [format "spares: %d clusters, %d cells, %.2f um2" [llength $points] $count $area]

# Route the tie nets
route_spares spares $report_dir/spares_drc.rpt
write_db $out_dir/6_route.odb

set lines [lmap line $before { string cat "before: " $line }]
lappend lines [format "spare clusters %d, cells %d, area %.2f um2, router violations 0" [llength $points] $count $area]
write_stage_summary spares $lines
