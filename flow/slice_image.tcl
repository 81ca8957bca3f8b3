# Slice picture

# Take the database, the picture and the view from the environment. The
# flow's own rule names only the build folder.
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$::env(OUT_DIR)/4_place.odb"}]
set image [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$::env(OUT_DIR)/lag_slice_place.png"}]
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "cells"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 340}]
if {$view ni {cells kinds}} {
  puts "image: FAILED: IMAGE_VIEW must be cells or kinds, not $view"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]

# Show the cells, macros and pins without wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Draw only the cells added for a purpose, each kind in its colour: port
# buffers yellow, repeaters cyan, hold buffers magenta, and the clock
# buffers and gates green. The first two levels of the clock tree and the
# macros' clock buffers are red. Drawn whole, the logic cells would hide
# the rest at this scale. Kinds follow the masters and the names that the
# flow steps give.
if {$view eq "kinds"} {
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  set counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set group {}
    if {[string match ICG* $master]} {
      set group 0
    } elseif {[regexp {^(clkbuf_|delaybuf_|macro_clock_buffer_)} $name]} {
      set group 0
    } elseif {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)_buffer_} $name]} {
      set group 1
    } elseif {[regexp {^(wire|place|max_length|load_slew|rebuffer|split|clone)[0-9]+$} $name]} {
      set group 2
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set group 3
    }
    if {$group ne {}} {
      gui::highlight_inst $name $group
      dict incr counts $group
    }
  }
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK"} continue
    if {$driver eq "NULL" || [regexp {^(clkbuf_[0-1]_|clkbuf_regs|delaybuf_|macro_clock_buffer_)} [[$driver getInst] getName]]} {
      gui::highlight_net [$net getName] 4
      dict incr counts nets
    }
  }
  puts "image: highlighted by group: $counts"
}

save_image -area $area -width $width $image
puts "image: wrote $image"
