# Top level settings

source [file join [file dirname [info script]] .. settings.tcl]

set top_design lag_top
set slice_design lag_slice
set build_dir $::env(OUT_DIR)
set abstract_dir $::env(SLICE_ABSTRACT_DIR)
set openroad_threads 4

# Synthesis
# Map the top logic without SLVT, which timing repair may still use
set top_dont_use [concat $dont_use {*_ASAP7_75t_SL}]

# Floorplan
# Slices stand in two rows of four in one orientation. Slice n sits in
# column n mod 4, and slices 0 to 3 form the north row.
set slice_columns 4
set slice_rows 2
set slice_orientation R0
set vertical_channel 5.4
set row_channel 10.8
set north_strip 21.6
set south_strip 5.4
set core_margin 1.08

# Keep rows this far from a slice, so that its pins stay clear of cells
set slice_row_halo 0.54

# Drop rows too short for a tap of their own
set min_row_length 14.0

# Pins
set edge_layers_vertical {M5 M7}
set edge_layers_horizontal {M4 M6}
set pin_min_distance 0.096

# Power grid
set rail_width 0.018
set strip_strap_width 0.12
set strip_strap_spacing 0.072
set strip_strap_pitch 5.4
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 10.8

# Straps on M6 and M7 between the M5 straps and pins and the mesh, so that
# no via stack passes through them: a stack's M6 and M7 pads break their
# width and enclosure rules. 0.544 um stays under the 0.64 um width limit of
# both and off their forbidden widths, multiples of 64 nm. The nets
# alternate every half pitch.
set strap_width 0.544
set strap_pitch 10.8


# Placement
set top_place_density 0.55

# The south strip may hold logic during global placement
set south_strip_logic 1

# Repeat long wires, such as those from the west edge to the far slices
set top_max_wire_length 100

# The ECO on the routed top repairs slew and capacitance this many percent
# inside the limits
set eco_slew_margin 10

# ECO rounds on the routed top, each on the extracted wires of the one
# before, with its setup and hold margins in ps. The repairs estimate the
# nets that they change without wires (EST-0027), and extraction found those
# slower: after R13's one round, at margins of 40 and 15 ps, setup missed by
# 27.3 ps and hold by 2.6 ps. A second round at 60 and 20 ps on a copy of
# R13's database ended at +6.1 ps setup and +17.3 ps hold on its own
# extraction.
set eco_rounds {
  eco  {input 9_route output 9_eco round_setup_margin 40 round_hold_margin 15}
  eco2 {input 9_eco output 9_eco2 round_setup_margin 60 round_hold_margin 20}
}

# The shift paths between neighbouring flops of a chain take most of the
# hold buffers, more than the repair's default share of the cells allows
set top_hold_buffer_percent 50

# Clock buffer sites reserved in the strips and the row channel
set clock_site_width 4.32
set clock_site_height 1.62

set top_min_routing_layer M2
set top_max_routing_layer M7

# Read the slice abstract: its layout view and one timing view a corner
proc read_slice_views {} {
  global abstract_dir slice_design corners
  read_lef $abstract_dir/$slice_design.lef
  dict for {corner process} $corners {
    read_liberty -corner $corner $abstract_dir/${slice_design}_$process.lib
  }
}

# Return the grid in um that a slice's x origin keeps, so that its M5 pins
# stay on the top's M5 tracks and its edge on the site grid: the least common
# multiple of the M5 pitch and the site width
proc slice_grid {} {
  global site_width
  set pitch [[[ord::get_db_tech] findLayer $::pin_layer] getPitch]
  set site [ord::microns_to_dbu $site_width]
  set a $pitch
  set b $site
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [ord::dbu_to_microns [expr {$pitch / $a * $site}]]
}

# Return a length rounded up to a multiple of a pitch
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Return the x distance from one slice column to the next: the slice and a
# vertical channel of at least the set width, on the slice grid
proc column_pitch {slice_width} {
  return [snap_up [expr {$slice_width + $::vertical_channel}] [slice_grid]]
}

# Measure the gaps between neighbouring slices: {vertical {widths} row {widths}}
proc slice_channels {} {
  global slice_design
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_design} continue
    set box [$inst getBBox]
    lappend boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
  }
  set vertical {}
  set row {}
  foreach a $boxes {
    lassign $a left bottom right top
    set east {}
    set south {}
    foreach b $boxes {
      lassign $b other_left other_bottom other_right other_top
      if {$other_bottom < $top && $bottom < $other_top && $other_left >= $right} {
        lappend east [expr {$other_left - $right}]
      }
      if {$other_left < $right && $left < $other_right && $other_top <= $bottom} {
        lappend south [expr {$bottom - $other_top}]
      }
    }
    if {[llength $east]} { lappend vertical [tcl::mathfunc::min {*}$east] }
    if {[llength $south]} { lappend row [tcl::mathfunc::min {*}$south] }
  }
  return [list vertical $vertical row $row]
}

# Clock tree
# The top's clock wires run on M5 to M7, over the slices where needed
set top_min_clock_layer M5
set top_clock_wire_layers {M6 M7}
set delay_buffer BUFx4_ASAP7_75t_L
# Every buffer of the slices' branch, from the root to the leaves
set slice_branch_buffer BUFx12f_ASAP7_75t_L
set slice_branch_wire_length 80
set slice_branch_script branch.tcl
set delay_buffer_estimate 28.0

# The slices' flops arrive this much ahead of the top's flops that launch
# into them
set slice_clock_lead 10.0

# Return the slice's mean flop arrival from its clock pin at the slow
# corner, as its timing view has it (written beside the view)
proc slice_clock_insertion {} {
  set file [file join $::abstract_dir "${::slice_design}_[dict get $::corners slow]_clock.rpt"]
  if {[catch {open $file} channel]} {
    fail "cts: no slice clock report at $file"
  }
  set text [read $channel]
  close $channel
  if {![regexp {mean flop arrival ([0-9.]+) ps} $text -> arrival]} {
    fail "cts: $file gives no mean flop arrival"
  }
  return $arrival
}

# Return the stage's timing lines in the functional mode, with scan_en held
# low, and hold with scan_en free, which adds the shift paths
proc top_timing_lines {} {
  set_case_analysis 0 [get_ports scan_en]
  set lines [lmap line [timing_lines] { string cat "func: " $line }]
  unset_case_analysis [get_ports scan_en]
  lappend lines [format "shift and func: hold WNS %.1f ps at the fast corner" [lindex [stage_slack] 2]]
  return $lines
}

# Revision C's top settings
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "C"} {
  source [file join [file dirname [info script]] .. revc top_settings.tcl]
}
# Revision F's top settings, on top of revision C's
if {[info exists ::env(TOP_REVISION)] && $::env(TOP_REVISION) eq "F"} {
  source [file join [file dirname [info script]] .. revf top_settings.tcl]
}
