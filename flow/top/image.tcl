# Top layout picture

# Take the database, the picture and the view from the environment. The
# flow's own rules name only the stage and the build folder.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_place"}]
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$::env(OUT_DIR)/$stage.odb"}]
set image [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$::env(OUT_DIR)/$stage.png"}]
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "cells"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
set slice_database [expr {[info exists ::env(IMAGE_SLICE_DB)] ? $::env(IMAGE_SLICE_DB) : ""}]
if {$view ni {cells kinds}} {
  puts "image: FAILED: IMAGE_VIEW must be cells or kinds, not $view"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Place copies of each slice's macros over the slices, in this session
# alone, because the slice's abstract does not show them. The database is
# not written.
proc mark_slice_macros {slice_database} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $slice_database
  set macros {}
  foreach inst [[[$slice_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    lassign [$slice getLocation] x y
    foreach macro $macros {
      lassign $macro name left bottom orient
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} continue
      set copy [odb::dbInst_create $block $master "[$slice getName]_macro_$count"]
      $copy setOrient $orient
      $copy setLocation [expr {$x + $left}] [expr {$y + $bottom}]
      $copy setPlacementStatus FIRM
      incr count
    }
  }
  return $count
}

# Return the nets from a clock pin back to its port
proc clock_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [concat $nets [list $net]]
}

# Colour the cells by the name that the flow step which added them gives:
# port buffers yellow, repeaters cyan, hold buffers magenta and clock
# buffers green. The slices' clock branch is red.
proc highlight_kinds {} {
  set block [ord::get_db_block]
  set groups {
    {^(input|output)[0-9]+$} 1
    {^(wire|place|max_length|load_slew|rebuffer|split|clone)[0-9]+$} 2
    {^hold[0-9]+$} 3
    {^(clkbuf_|delaybuf_|slice_clock_|.*_delay_)} 0
  }
  set clock_cells {}
  foreach slice [$block getInsts] {
    set clock_pin [$slice findITerm clk]
    if {![[$slice getMaster] isBlock] || $clock_pin eq "NULL"} continue
    foreach net [clock_path_nets $clock_pin] {
      gui::highlight_net [$net getName] 4
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set clock_cells [[$driver getInst] getName] 1
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
      gui::highlight_inst $name 0
      dict incr counts 0
      continue
    }
    foreach {pattern group} $groups {
      if {[regexp $pattern $name]} {
        gui::highlight_inst $name $group
        dict incr counts $group
        break
      }
    }
  }
  return $counts
}

# Draw the cells and the slices without the wires, over the whole die
proc draw {} {
  global block view image width slice_database
  set die [$block getDieArea]
  set area [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$view eq "kinds"} {
    if {$slice_database ne ""} {
      puts "image: [mark_slice_macros $slice_database] macros drawn in the slices"
    }
    puts "image: highlighted cells by group: [highlight_kinds]"
  }
  save_image -area $area -width $width $image
}

if {[gui::enabled]} {
  draw
} else {
  gui::show draw false
}
puts "image: wrote $image"
