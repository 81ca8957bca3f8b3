# Top layout picture with the spare clusters

set database $::env(IMAGE_DB)
set slice_database $::env(IMAGE_SLICE_DB)
set image $::env(IMAGE_OUT)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
read_db $database
set block [ord::get_db_block]

# Copy each slice's macros and spare cells over the slices, in this session
# alone, because the slice's abstract does not show them. The database is
# not written.
proc copy_slice_cells {slice_database} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $slice_database
  set cells {}
  foreach inst [[[$slice_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set block [ord::get_db_block]
  set spares {}
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    lassign [$slice getLocation] x y
    foreach cell $cells {
      lassign $cell name master_name left bottom orient
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} continue
      set copy [odb::dbInst_create $block $master "[$slice getName]/$name"]
      $copy setOrient $orient
      $copy setLocation [expr {$x + $left}] [expr {$y + $bottom}]
      $copy setPlacementStatus FIRM
      if {[string match spare_* $name]} {
        lappend spares [$copy getName]
      }
    }
  }
  return $spares
}

# Draw the cells and slices without wires, with every spare cell highlighted
proc draw {} {
  global block image width slice_database
  set spares [copy_slice_cells $slice_database]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [$inst getName]
    }
  }
  foreach name $spares {
    gui::highlight_inst $name 1
  }
  puts "image: [llength $spares] spare cells highlighted"
  set die [$block getDieArea]
  set area [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width $width $image
}

if {[gui::enabled]} {
  draw
} else {
  gui::show draw false
}
puts "image: wrote $image"
