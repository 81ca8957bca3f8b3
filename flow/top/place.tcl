# Top placement

source [file join [file dirname [info script]] .. openroad.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] buffers.tcl]
set_thread_count $openroad_threads

read_views
read_slice_views
read_db $build_dir/5_pdn.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer

# Leave SLVT to timing repair, which needs it on few paths
set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use_cells

# Buffer every port that switches
buffer_ports -inputs -outputs
puts "place: [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output buffers"

# Reserve the clock buffer sites: the root beside the clock pins, a junction
# in the north strip and one in the row channel above the middle vertical
# channel, and a leaf beside each slice clock pin. Soft blockages keep the
# logic out during global placement and take buffers later.
set block [ord::get_db_block]
proc reserve_clock_site {x y} {
  global clock_site_width clock_site_height
  set left [expr {$x - $clock_site_width / 2}]
  set bottom [expr {$y - $clock_site_height / 2}]
  create_blockage -soft -region [list $left $bottom \
    [expr {$left + $clock_site_width}] [expr {$bottom + $clock_site_height}]]
  puts [format "place: clock buffer site at (%.1f, %.1f)" $x $y]
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set site_offset [expr {$slice_row_halo + $clock_site_height / 2}]
set clock_pin [[$block findBTerm clk] getBBox]
reserve_clock_site [expr {[microns [$core xMin]] + $clock_site_width / 2}] \
  [microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_design} { lappend slices $inst }
}
set middle [expr {[microns [expr {([$core xMin] + [$core xMax]) / 2}]]}]
set row_tops [lsort -unique -real [lmap slice $slices { microns [[$slice getBBox] yMax] }]]
foreach top $row_tops {
  reserve_clock_site $middle [expr {$top + $site_offset}]
}
foreach slice $slices {
  set pin [[$slice findITerm clk] getBBox]
  reserve_clock_site [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
    [expr {[microns [[$slice getBBox] yMax]] + $site_offset}]
}

# Keep the logic out of the row channel, which may hold only repeaters and
# clock buffers. The hard blockage stands through global placement and
# legalization, and is removed before repair so that buffers can use it.
set north_row_bottom [tcl::mathfunc::max {*}[lmap slice $slices { microns [[$slice getBBox] yMin] }]]
set south_row_top [tcl::mathfunc::min {*}[lmap slice $slices { microns [[$slice getBBox] yMax] }]]
create_blockage -region [list [microns [$core xMin]] $south_row_top \
  [microns [$core xMax]] $north_row_bottom]
puts [format "place: row channel from %.2f to %.2f um kept free of logic" $south_row_top $north_row_bottom]

# Where the south strip holds only the south edge's port buffers, keep the
# logic out of it as well until legalization
set south_row_bottom [tcl::mathfunc::min {*}[lmap slice $slices { microns [[$slice getBBox] yMin] }]]
if {!$south_strip_logic} {
  create_blockage -region [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] $south_row_bottom]
  puts [format "place: south strip below %.2f um kept free of logic" $south_row_bottom]
}
set hard_blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : $blockage} }]

# Place the cells in the strips
global_placement -density $top_place_density -timing_driven
detailed_placement
foreach blockage $hard_blockages {
  odb::dbBlockage_destroy $blockage
}

# Return the cells on a pin's net other than the slices: its port buffers
proc port_buffers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isBlock] ? [continue] : $inst}
  }]
}

# Bring the port buffers of west-edge pins at the row channel's height back
# beside their pins, since the blockage pushed them into the strips
set moved 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {[$pin xMin] != [[$block getDieArea] xMin] || $y < $south_row_top || $y > $north_row_bottom} {
    continue
  }
  foreach inst [port_buffers $bterm] {
    $inst setLocation [$core xMin] [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    incr moved
  }
}
puts "place: $moved port buffers moved beside their row channel pins"

# Bring the port buffers of the south edge's pins back beside their pins,
# where the south strip was kept free of logic
if {!$south_strip_logic} {
  set moved 0
  foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMin] != [[$block getDieArea] yMin]} {
      continue
    }
    foreach inst [port_buffers $bterm] {
      set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
      $inst setLocation [expr {max($x, [$core xMin])}] [$core yMin]
      incr moved
    }
  }
  detailed_placement
  puts "place: $moved port buffers moved beside their south edge pins"
}

# Bring back the buffers that the blockage pushed away from their nets
settle_buffers place

# Stitch the chains by location and gate the scan outputs
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repeat_slice_outputs
limit_fanout place before
repair_design -max_wire_length $top_max_wire_length
limit_fanout place after

# Legalize, and bring back the repeaters that legalization took far from
# their nets
detailed_placement
settle_buffers place
detailed_placement
estimate_parasitics -placement

# Repair setup in the functional view with scan_en held low, because the
# slices' early views still carry the setup of its unbuffered fanout
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement
settle_buffers place
detailed_placement
check_placement
estimate_parasitics -placement

# Check the constraints, the slices and the supplies
global_connect
check_constraints
check_macros
check_supplies

# Report
set utilization [report_utilization $report_dir/place_utilization.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $report_dir/place_hold.rpt
set die [$block getDieArea]
set channel [open $report_dir/place_summary.rpt w]
puts $channel [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
dict for {kind widths} [slice_channels] {
  puts $channel [format "%s channels %.3f to %.3f um" $kind \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
}
puts $channel [format "utilization %.1f%%" [expr {100 * $utilization}]]
# Report the cell area of each band of rows: south strip, row channel and
# north strip
set bands {}
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[llength $bands] && [$box yMin] <= [lindex $bands end 1]} {
    lset bands end 1 [$box yMax]
    lset bands end 2 [expr {[lindex $bands end 2] + [$box dx] * [$box dy]}]
  } else {
    lappend bands [list [$box yMin] [$box yMax] [expr {[$box dx] * [$box dy]}] 0]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set y [lindex [$inst getLocation] 1]
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] bottom top row_area cell_area
    if {$y >= $bottom && $y < $top} {
      lset bands $index 3 [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
      break
    }
  }
}
foreach band $bands {
  lassign $band bottom top row_area cell_area
  puts $channel [format "rows %.2f to %.2f um: %.0f um2 of cells, %.1f%% of the rows" \
    [microns $bottom] [microns $top] [expr {$cell_area / 1e6}] [expr {100.0 * $cell_area / $row_area}]]
}

proc report_slack {channel label} {
  foreach {check side} {setup max hold min} {
    puts $channel [format "%s %s WNS %.1f ps, TNS %.1f ps" $label $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}
report_slack $channel "flow (scan_en free)"

# Report the functional mode as sign-off sees it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_slack $channel "func (scan_en 0)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_func.rpt
unset_case_analysis [get_ports scan_en]
close $channel

write_db $build_dir/6_place.odb
