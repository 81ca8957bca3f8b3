# Top floorplan targets

set root [file normalize [file join [file dirname [info script]] ..]]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/lag_top/6_place.odb"}]
set limits_file $root/signoff/lag_top.limits.toml
set settings_file $root/flow/top/settings.tcl

set failures 0

# Report one check
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: ok ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr failures
  }
}

# Compare the flow's top routing layer with the limit
set limits [read [open $limits_file]]
set settings [read [open $settings_file]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> locked_layer
regexp {set top_max_routing_layer (\w+)} $settings -> flow_layer
verdict settings/top_layer [expr {[info exists locked_layer] && [info exists flow_layer] && $flow_layer eq $locked_layer}] \
  "flow routes to [expr {[info exists flow_layer] ? $flow_layer : {nothing}}], limit [expr {[info exists locked_layer] ? $locked_layer : {none}}]"

# Open the placed top
set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the slices by name
set slices {}
set orientations {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    verdict slices 0 "u_slice$index is missing"
    continue
  }
  lappend slices $inst
  lappend orientations [$inst getOrient]
}
verdict orientation [expr {[llength [lsort -unique $orientations]] == 1}] "slices in [lsort -unique $orientations]"

# Check the two rows of four: slice n in column n mod 4, row n div 4 from the north
set order_ok 1
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  foreach other $slices {
    regexp {(\d+)$} [$other getName] -> other_index
    set other_box [$other getBBox]
    if {$other_index % 4 > $column && [$other_box xMin] < [$box xMax]} {
      set order_ok 0
    }
    if {$other_index / 4 > $row && [$other_box yMax] > [$box yMin]} {
      set order_ok 0
    }
  }
}
verdict arrangement $order_ok "slice n in column n mod 4, slices 0 to 3 in the north row"

# Measure the channels between neighbouring slices and the cells inside them
set widths {}
set channels {}
foreach a $slices {
  set box_a [$a getBBox]
  foreach b $slices {
    set box_b [$b getBBox]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    if {[$box_b xMin] >= [$box_a xMax] && $overlap_y > 0} {
      set gap [expr {[$box_b xMin] - [$box_a xMax]}]
      set nearest 1
      foreach c $slices {
        set box_c [$c getBBox]
        if {[$box_c xMin] >= [$box_a xMax] && [$box_c xMin] < [$box_b xMin] && min([$box_a yMax], [$box_c yMax]) > max([$box_a yMin], [$box_c yMin])} {
          set nearest 0
        }
      }
      if {$nearest} {
        lappend widths [expr {double($gap) / $dbu}]
        lappend channels [list vertical [$box_a xMax] [expr {max([$box_a yMin], [$box_b yMin])}] [$box_b xMin] [expr {min([$box_a yMax], [$box_b yMax])}]]
      }
    }
    if {[$box_a yMin] >= [$box_b yMax] && $overlap_x > 0} {
      set gap [expr {[$box_a yMin] - [$box_b yMax]}]
      lappend widths [expr {double($gap) / $dbu}]
      lappend channels [list row [expr {max([$box_a xMin], [$box_b xMin])}] [$box_b yMax] [expr {min([$box_a xMax], [$box_b xMax])}] [$box_a yMin]]
    }
  }
}
set widest [tcl::mathfunc::max {*}$widths 0]
verdict channels [expr {[llength $widths] == 10 && $widest <= 12.0}] "[llength $widths] channels, widest [format %.2f $widest] um, limit 12 um"

# Vertical channels hold no cells, the row channel only buffers and inverters
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel kind x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set name [$master getName]
      if {$kind eq "vertical" || ![regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} $name]} {
        lappend intruders "[$inst getName] ($name, $kind)"
      }
    }
  }
}
verdict plain_channels [expr {[llength $intruders] == 0}] "[llength $intruders] cells that a plain channel may not hold [lrange $intruders 0 2]"

# Where asked (revision F), the south strip below the south row holds only
# buffers and inverters: the south edge's port buffers and repeaters
if {[info exists ::env(CHECK_SOUTH_STRIP)] && $::env(CHECK_SOUTH_STRIP)} {
  set south_row_bottom [tcl::mathfunc::min {*}[lmap slice $slices { [$slice getBBox] yMin }]]
  set south_logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[[$inst getBBox] yMax] <= $south_row_bottom && ![regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend south_logic "[$inst getName] ([$master getName])"
    }
  }
  verdict south_strip [expr {[llength $south_logic] == 0}] "[llength $south_logic] logic cells or flops below the south row [lrange $south_logic 0 2]"
}

# Check the pin sides
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr pin_count
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[regexp {^(ing_|res_)} $name]} {
    set side north
    set ok [expr {[$box yMax] == [$die yMax]}]
  } elseif {[regexp {^(egr_|cpy_)} $name]} {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  } else {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name off the $side edge"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "$pin_count signal pins; [lrange $misplaced 0 4]"

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
