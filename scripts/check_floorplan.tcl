# Slice floorplan and scan targets

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/lag_slice/4_place.odb"}]
set start_db [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$root/build/lag_slice/3_pdn.odb"}]
set limits_file $root/signoff/lag_slice.limits.toml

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

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Open a database of its own
proc open_block {path} {
  global dbu
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [[$db getChip] getBlock]
}

# Compare the flow's settings with the targets
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> locked_layer]} {
  verdict settings/top_layer 0 "no top_layer in $limits_file"
  set locked_layer none
}
verdict settings/top_layer [expr {$max_routing_layer eq $locked_layer}] "flow routes to $max_routing_layer, limit $locked_layer"
verdict settings/utilization [expr {abs($core_utilization - 0.52) < 1e-9}] "flow sizes the core for $core_utilization"
verdict settings/chains [expr {$scan_chains == 4}] "$scan_chains chains"

# Measure the starting utilization
set block [open_block $start_db]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.1f%% at the start of placement, target 52%%" $utilization]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict aspect [expr {$aspect <= 1.5}] [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]

# Load the placed slice
set block [open_block $placed_db]
set tech [[[$block getChip] getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_routing [[$tech findLayer $max_routing_layer] getRoutingLevel]

# Check the pin sides and layers
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne $max_routing_layer} {
      lappend misplaced "$name on [$layer getName]"
    }
    continue
  }
  incr pin_count
  if {[$layer getRoutingLevel] > $top_routing} {
    lappend misplaced "$name on [$layer getName]"
  }
  if {[regexp {^(egr_|cpy_)} $name]} {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  } else {
    set side north
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend misplaced "$name off the $side edge"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "$pin_count signal pins; [lrange $misplaced 0 4]"

# Check the macros: count, status, orientation, inside the core
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend bad_macros "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_macros "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend bad_macros "[$inst getName] outside the core"
    }
  }
}
verdict macros [expr {[llength $macros] == 9 && [llength $bad_macros] == 0}] "[llength $macros] macros; $bad_macros"

# Check the keep-outs: no standard cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# Find the scan inputs and the scan port that a net reaches through buffers
proc scan_loads {net chain depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {$depth < 4 && $pin eq "A" && [string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
set chain_notes {}
set chains_ok [expr {$plain_flops == 0}]
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net $chain 0]
    if {$loads eq "port"} {
      set reached 1
      break
    }
    if {[llength $loads] != 1} {
      set chains_ok 0
      lappend chain_notes "chain $chain reaches [llength $loads] scan loads from [$net getName]"
      break
    }
    set inst [lindex $loads 0]
    if {[dict get $scan_flops [$inst getName]]} {
      set chains_ok 0
      lappend chain_notes "chain $chain loops at [$inst getName]"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    set chains_ok 0
    lappend chain_notes "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend chain_notes "chain $chain $length flops"
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed > 0} {
  set chains_ok 0
}
verdict chains $chains_ok "$chain_notes; $missed scan flops on no chain; $plain_flops flops without scan"

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
