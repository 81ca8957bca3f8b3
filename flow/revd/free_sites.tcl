# Free sites under existing wires
#
# A spare cell set on a free site that a routed wire crosses on M1, or on
# which a V1 via lands, shorts its pins with that wire. On revision C's top
# the north strip's free sites are few and many carry such wires (R29), so
# before the spares are legalized each free site within the region that a
# signal wire's M1 shape or V1 via covers, grown by a margin, takes a fixed
# one-site filler. The legalizer then puts the spares only on clear sites,
# and the fillers go again afterwards.

set site_blockers 0

# Return the set of row and site keys "row,site" covered by instances
proc occupied_sites {rows region} {
  lassign $region rx0 ry0 rx1 ry1
  set occupied [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $rx0 || [$box xMin] >= $rx1 || [$box yMax] <= $ry0 || [$box yMin] >= $ry1} continue
    foreach row $rows {
      lassign $row index y0 y1 origin step count
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set first [expr {max(0, ([$box xMin] - $origin) / $step)}]
      set last [expr {min($count - 1, ([$box xMax] - $origin - 1) / $step)}]
      for {set site $first} {$site <= $last} {incr site} {
        dict set occupied $index,$site 1
      }
    }
  }
  return $occupied
}

# Place a fixed one-site filler on every free site in the region that a
# signal wire's shape on one of the layers covers, or comes within the
# margin of. Returns the fillers, for remove_site_blockers.
proc block_wired_sites {region layer_names margin_um filler} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  lassign $region rx0 ry0 rx1 ry1
  set master [[ord::get_db] findMaster $filler]
  if {$master eq "NULL"} {
    fail "free sites: no cell $filler"
  }

  # The rows in the region, each as index, bottom, top, origin, site step
  # and site count
  set rows {}
  set orients {}
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ry0 && [$box yMin] < $ry1 && [$box xMax] > $rx0 && [$box xMin] < $rx1} {
      lappend rows [list $index [$box yMin] [$box yMax] [$box xMin] [$row getSpacing] [$row getSiteCount]]
      dict set orients $index [$row getOrient]
    }
    incr index
  }
  set occupied [occupied_sites $rows $region]

  # The signal wires' shapes on the layers, by their bounding boxes
  set layers [dict create]
  foreach name $layer_names {
    dict set layers $name 1
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set covered [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {![dict exists $layers [[$via getBottomLayer] getName]]} continue
        } elseif {![dict exists $layers [[$shape getTechLayer] getName]]} {
          continue
        }
        set x0 [expr {[$shape xMin] - $margin}]
        set x1 [expr {[$shape xMax] + $margin}]
        set y0 [expr {[$shape yMin] - $margin}]
        set y1 [expr {[$shape yMax] + $margin}]
        if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
        incr shapes
        foreach row $rows {
          lassign $row index row_y0 row_y1 origin step count
          if {$y1 <= $row_y0 || $y0 >= $row_y1} continue
          set first [expr {max(0, ($x0 - $origin) / $step)}]
          set last [expr {min($count - 1, ($x1 - $origin - 1) / $step)}]
          for {set site $first} {$site <= $last} {incr site} {
            dict set covered $index,$site [list $origin $step $row_y0]
          }
        }
      }
    }
  }

  # A filler on each covered site that no cell holds
  set fillers {}
  set free_covered 0
  dict for {key place} $covered {
    if {[dict exists $occupied $key]} continue
    lassign [split $key ,] index site
    lassign $place origin step y
    set inst [odb::dbInst_create $block $master spare_blocker_[incr ::site_blockers]]
    if {$inst eq "NULL"} {
      fail "free sites: spare_blocker_$::site_blockers exists already"
    }
    $inst setOrient [dict get $orients $index]
    $inst setLocation [expr {$origin + $site * $step}] $y
    $inst setPlacementStatus FIRM
    lappend fillers $inst
  }

  # Count the free sites left, for the report
  set free 0
  foreach row $rows {
    lassign $row index - - - - count
    for {set site 0} {$site < $count} {incr site} {
      if {![dict exists $occupied $index,$site] && ![dict exists $covered $index,$site]} {
        incr free
      }
    }
  }
  puts "free sites: $shapes wire shapes on [join $layer_names {, }]; [llength $fillers] free sites covered and blocked, $free free sites clear"
  return $fillers
}

proc remove_site_blockers {fillers} {
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
}
