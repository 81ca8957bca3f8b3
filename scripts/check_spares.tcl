# Spare cell check

set db_file $::env(SPARE_DB)
set level $::env(SPARE_LEVEL)
set reach_um 18.0
set area_share 0.01

# Kinds and counts of a complete cluster
set kinds {
  inv  INVx2   2
  buf  BUFx2   2
  nand NAND2x1 2
  nor  NOR2x1  2
  aoi  AOI21x1 1
  oai  OAI21x1 1
  xor  XOR2x2  1
  tie  TIELOx1 1
}
set kind_cells {}
foreach {kind cell count} $kinds {
  dict set kind_cells $kind $cell
}

puts "spares: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set errors 0
proc miss {message} {
  global errors
  puts "spares: $message"
  incr errors
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sort the cells into spares, by cluster, and the rest
set clusters {}
set others {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {[string match FILLER* [$master getName]] || $type eq "CORE_WELLTAP"} continue
  if {[regexp {^spare_([a-z]+[0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> cluster kind index]} {
    dict lappend clusters $cluster [list $kind $index $inst]
    set spare_area [expr {$spare_area + [box_area $inst]}]
  } else {
    lappend others $inst
    set cell_area [expr {$cell_area + [box_area $inst]}]
  }
}
puts [format "spares: %d clusters, %.2f um2 of spares beside %.2f um2 of other cells" \
  [dict size $clusters] $spare_area $cell_area]
if {![dict size $clusters]} {
  miss "no spare cells"
}

# Each cluster holds every kind in its count, and nothing else
set complete {}
dict for {cluster members} $clusters {
  set found {}
  set faults {}
  foreach member $members {
    lassign $member kind index inst
    dict lappend found $kind $index
    set cell [lindex [split [[$inst getMaster] getName] _] 0]
    set flavour [lindex [split [[$inst getMaster] getName] _] end]
    if {![dict exists $kind_cells $kind]} {
      lappend faults "unknown kind $kind"
    } elseif {$cell ne [dict get $kind_cells $kind] || $flavour ni {L R}} {
      lappend faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is not fixed"
    }
  }
  foreach {kind cell count} $kinds {
    set have [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}]
    if {$have != $count} {
      lappend faults "$have of $count $kind"
    }
  }
  if {[llength $faults]} {
    miss "cluster $cluster is incomplete: [join $faults {, }]"
  } else {
    lappend complete $cluster
  }
}

# Every input is on its cluster's tie net, and every output is open
dict for {cluster members} $clusters {
  set tie [$block findInst spare_${cluster}_tie0]
  set low [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet]}]
  foreach member $members {
    set inst [lindex $member 2]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $low eq "NULL" || [$net getId] != [$low getId]} {
          miss "input $pin is not tied low by spare_${cluster}_tie0"
        }
      } elseif {$inst ne $tie && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        miss "output $pin drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
    }
  }
}

# No spare in a vertical channel or the row channel: at the top, spares
# stand only above the north row of slices or below the south row
if {$level eq "top"} {
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bottoms [[$inst getBBox] yMin]
      lappend tops [[$inst getBBox] yMax]
    }
  }
  set north_edge [tcl::mathfunc::max {*}$tops]
  set south_edge [tcl::mathfunc::min {*}$bottoms]
  set strays 0
  dict for {cluster members} $clusters {
    foreach member $members {
      set inst [lindex $member 2]
      set box [$inst getBBox]
      if {[$box yMin] < $north_edge && [$box yMax] > $south_edge} {
        miss "[$inst getName] stands in a channel at [format %.2f [microns [$box xMin]]], [format %.2f [microns [$box yMin]]] um"
        incr strays
      }
    }
  }
  puts "spares: $strays spare cells outside the north and south strips"
}

# Every other cell lies within reach of a complete cluster's centre. At the
# top this holds for the north strip.
set centres {}
foreach cluster $complete {
  set xs {}
  set ys {}
  foreach member [dict get $clusters $cluster] {
    set box [[lindex $member 2] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set reach [ord::microns_to_dbu $reach_um]
set judged 0
set beyond 0
set farthest 0.0
set farthest_name ""
foreach inst $others {
  set box [$inst getBBox]
  if {$level eq "top" && [$box yMin] < $north_edge} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  incr judged
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {$nearest > $reach} {
    incr beyond
    if {$beyond <= 10} {
      miss "[$inst getName] lies [expr {$nearest == Inf ? "beyond every" : [format "%.1f um from the nearest" [microns $nearest]]}] complete cluster"
    }
  }
}
if {$beyond > 10} {
  miss "[expr {$beyond - 10}] more cells lie beyond $reach_um um"
}
puts [format "spares: %d cells judged, the farthest %s at %.1f um from a complete cluster, %d beyond %.0f um" \
  $judged $farthest_name [expr {$farthest == Inf ? Inf : [microns $farthest]}] $beyond $reach_um]

# Area share of the level's other standard cells
set share [expr {$spare_area / $cell_area}]
puts [format "spares: area %.2f um2, %.2f%% of %.2f um2 of standard cells" $spare_area [expr {100 * $share}] $cell_area]
if {$share > $area_share} {
  miss [format "spares take %.2f%% of the standard-cell area, over %.0f%%" [expr {100 * $share}] [expr {100 * $area_share}]]
}

if {$errors} {
  puts "spares: FAIL, $errors faults in $db_file"
  exit 1
}
puts "spares: PASS, [llength $complete] complete clusters in $db_file"
