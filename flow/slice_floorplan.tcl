# Slice floorplan

source [file join [file dirname [info script]] openroad.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# Swap in the scan flops before the core is sized
source [file join [file dirname [info script]] scan_swap.tcl]

# Sum the areas that the core must hold
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization. The taps are estimated at two
# end caps and one tap per tap distance in every row.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * [ord::dbu_to_microns [$tap_master getHeight]]}]
set row_height [ord::dbu_to_microns [$tap_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach pass {1 2} {
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set taps [expr {$core_width * $core_aspect / $row_height * (2 + $core_width / $tap_distance)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# Keep the core wide enough for four banks and three channels
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set min_width [expr {4 * [ord::dbu_to_microns [$bank_master getWidth]] + 3 * $min_channel}]
set core_width [expr {ceil(max(sqrt($core_area / $core_aspect), $min_width) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks on the cell grid. M2 has seven tracks in each row.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Find the macros by master and name
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set group_tables [macros_of fakeregfile_32x46]
set group_lists [macros_of fakeregfile_128x64 *list*]
set members [macros_of fakeregfile_64x64]
set banks {}
foreach inst [macros_of fakeregfile_128x64] {
  if {$inst ni $group_lists} {
    lappend banks $inst
  }
}
if {[llength $group_tables] != 2 || [llength $banks] != 4 || [llength $group_lists] != 2
    || [llength $members] != 1} {
  fail "floorplan: expected 2 group tables, 4 bucket banks, 2 group lists and 1 member table"
}

# Place a macro at a core position, snapped down to the site grid
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
# The macros' M4 pins must land on the M4 tracks (48 nm pitch), which meet
# the row grid every eight rows, so the row nearest the asked one that keeps
# the pins on track is taken. Off-track pins stop the detailed router.
proc place_at {inst x y orientation} {
  global core_left core_bottom core_top site_width row_height
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set row [expr {floor(($y - $core_bottom) / $row_height + 1e-6)}]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y ""
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set candidate [expr {$core_bottom + ($row + $step) * $row_height}]
    if {$candidate < $core_bottom - 1e-6 || $candidate + $height > $core_top + 1e-6} continue
    if {[ord::microns_to_dbu $candidate] % 48 == 0} {
      set y $candidate
      break
    }
  }
  if {$y eq ""} {
    fail "floorplan: no row puts the pins of [$inst getName] on the M4 tracks"
  }
  puts "floorplan: [$inst getName] placed at y = $y um"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set table_width [ord::dbu_to_microns [[[lindex $group_tables 0] getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[[lindex $group_tables 0] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set member_width [ord::dbu_to_microns [[[lindex $members 0] getMaster] getWidth]]

# Macro pins are on the west edge (M4), so MY faces them east. Macros at the
# side edges sit flush with the core, which leaves no row too short for taps.

# Group tables in the north corners, pins facing the CRC and multiply between them
place_at [lindex $group_tables 0] $core_left [expr {$core_top - $table_height}] MY
place_at [lindex $group_tables 1] [expr {$core_right - $table_width}] [expr {$core_top - $table_height}] R0

# Bucket banks side by side in the ingress half, just north of the middle,
# with three equal channels. Every bank faces the centre: the outer banks
# face the outer channels and the inner banks share the middle one, where
# the bank select, bypass and SEC-DED decode gather the read data.
set bank_channel [expr {($core_right - $core_left - 4 * $bank_width) / 3}]
if {$bank_channel < $min_channel} {
  fail "floorplan: bank channels of $bank_channel um are narrower than $min_channel um"
}
set bank_bottom [expr {$core_bottom + 0.56 * ($core_top - $core_bottom) - $bank_height / 2}]
place_at [lindex $banks 0] $core_left $bank_bottom MY
place_at [lindex $banks 1] [expr {$core_left + $bank_width + $bank_channel}] $bank_bottom MY
place_at [lindex $banks 2] [expr {$core_right - 2 * $bank_width - $bank_channel}] $bank_bottom R0
place_at [lindex $banks 3] [expr {$core_right - $bank_width}] $bank_bottom R0

# Group lists in the south-west, pins facing a shared channel, then the
# expander, then the member table in the south-east corner facing it
place_at [lindex $group_lists 0] $core_left $core_bottom MY
place_at [lindex $group_lists 1] [expr {$core_left + $bank_width + $bank_channel}] $core_bottom R0
place_at [lindex $members 0] [expr {$core_right - $member_width}] $core_bottom R0

check_macros

# Return the ports whose names match a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Interleave two buses bit by bit
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# Place pins evenly along the north or south edge on M5 tracks that are
# clear of the power straps
proc place_edge_pins {edge names} {
  global die_width die_height core_left core_right strap_pitch strap_offset strap_width
  global strap_spacing pin_layer pin_size
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set margin 0.1
  set tracks {}
  for {set x [expr {0.012 + ceil(($core_left + 1.0) / 0.048) * 0.048}]} {$x < $core_right - 1.0} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $core_left - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase < $pair + $margin || $phase > $strap_pitch - $margin} continue
    lappend tracks $x
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    fail "floorplan: $count pins do not fit the $edge edge"
  }
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary -placed_status
  }
}

# North edge, west to east: scan control, ingress descriptor, hash beside
# the key that it comes from, clock, result, tag in and out side by side,
# replies, broadcast, scan outputs
set north [concat \
  [ports scan_in*] [ports scan_en] [ports rst] \
  [ports ing_valid] [ports ing_ready] [ports ing_group*] [ports ing_key*] \
  [ports res_hash*] [ports clk] [ports res_valid] [ports res_error] [ports res_dest*] \
  [interleave [ports ing_tag*] [ports res_tag*]] \
  [ports rp_*] [ports bc_valid] [ports bc_op*] [ports bc_inject*] [ports bc_addr*] [ports bc_data*] \
  [ports scan_out*]]

# South edge, west to east: egress descriptor, metadata in and out side by
# side, copy
set south [concat \
  [ports egr_valid] [ports egr_ready] [ports egr_group*] [ports egr_hash*] \
  [interleave [ports egr_meta*] [ports cpy_meta*]] \
  [ports cpy_valid] [ports cpy_last] [ports cpy_dest*] [ports cpy_port*]]

# Check that every signal port has exactly one place
set placed [lsort -dictionary [concat $north $south]]
set all_ports [ports *]
if {$placed ne $all_ports} {
  foreach name $all_ports {
    if {[llength [lsearch -all -exact $placed $name]] != 1} {
      puts "floorplan: port $name is placed [llength [lsearch -all -exact $placed $name]] times"
    }
  }
  fail "floorplan: the pin order does not cover the ports exactly"
}
place_edge_pins north $north
place_edge_pins south $south

# Insert the taps and cut the rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set utilization [report_utilization $report_dir/floorplan_area.rpt]
puts [format "floorplan: utilization %.1f%%" [expr {100 * $utilization}]]
write_db $out_dir/2_floorplan.odb
