# Route a few nets on a routed database with every other wire held.
#
# The detailed router keeps the wires that it finds, but it may also take
# up and route again the neighbours of a new net, and on revision D's top it
# left violations between the tie nets and those neighbours that no round of
# rerouting removed (R29). Here each other routed net becomes, for the
# route, a special net whose shapes are exactly its wires' shapes, and its
# own wire is detached from it. The router then sees those shapes as fixed
# and routes only the nets that have no wire. Afterwards the special shapes
# are removed and each wire is attached to its net again, unchanged.

# Hold every routed signal net that is not in the list of names to route.
# Returns the held nets, each with its detached wire.
proc hold_routed_nets {free_names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $free_names {
    dict set free $name 1
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    # The router reads guides only for the nets that it routes: keep the
    # held nets' guides aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "held route: [llength $held] nets held as $boxes fixed shapes"
  return $held
}

# Give each held net its wire back and remove the special shapes
proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
  puts "held route: [llength $held] nets released"
}

# Route the nets named, which have no wire, with every other wire held.
# Global routing must have given them guides. Fails on any violation left,
# after writing the router's report.
proc route_held {stage drc_report names {iterations 64} {repair_iterations 16} {near_um 0.2} {reroute_cells {}}} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$stage: no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
      fail "$stage: net $name has a wire already"
    }
  }
  set held [hold_routed_nets $names]

  # The router writes access points only for the pins that it routes, and
  # stops on a pin whose old access point it finds (a segmentation fault in
  # dbITerm::setAccessPoint). The old ones go, and pin_access computes them
  # all again once the wires are back.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  } message]
  set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
  release_held_nets $held
  pin_access
  if {$failed} {
    fail "$stage: detailed route stopped: $message"
  }
  set unrouted {}
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    fail "$stage: [llength $unrouted] nets have no wire after the route: [join $unrouted {, }]"
  }
  if {$violations > 0} {
    fail "$stage: $violations router violations, see $drc_report"
  }
  puts "$stage: [llength $names] nets routed with every other wire held, 0 violations"

  # The router holds new wires to the spacing of special shapes but not to
  # their corner spacing: on revision D's top, sign-off found 5 M3 corners
  # of tie nets within 20 nm of held wires (M3.S.6) after a clean held
  # route. A second route holds every net except the new ones and those
  # whose wires come within a margin of them, so that the router checks the
  # new wires against their neighbours' as regular wires and routes again
  # where they break a rule. A route of the whole design instead stopped on
  # a pin elsewhere without an access point (DRT-1231, as in R29).
  # Where the router finds no access to a pin (DRT-1231; on revision C's
  # top the scan enable pin of u_staging.g_entry[44].entry_q[25]_reg, even
  # with every net of that flop held), the nets of the cells within 2 um
  # of it lose their wires and are routed again in the repair route, as in
  # R29, where that let the route go on; and the route starts again. Cells
  # known to need it can be named at the start (reroute_cells).
  set near [nets_near $names $near_um]
  set rerouted {}
  foreach name $reroute_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$stage: no cell $name"
    }
    lappend rerouted {*}[unroute_nets_around $inst 2.0]
  }
  for {set attempt 1} {1} {incr attempt} {
    set held [hold_routed_nets [concat $names $near]]
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $repair_iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
    release_held_nets $held
    pin_access
    if {!$failed} break
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
    if {$attempt >= 3 || ![llength $pins]} {
      fail "$stage: the repair route stopped: $message"
    }
    set count [llength $rerouted]
    foreach line $pins {
      set pin [lindex [split $line] 1]
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        fail "$stage: no instance for $pin"
      }
      lappend rerouted {*}[unroute_nets_around $inst 2.0]
    }
    puts "$stage: the repair route stopped on [llength $pins] pins without access; [expr {[llength $rerouted] - $count}] nets of the cells within 2 um lose their wires"
  }
  set unrouted [lmap name $rerouted { expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]} }]
  if {[llength $unrouted]} {
    fail "$stage: [llength $unrouted] nets have no wire after the repair route: [join $unrouted {, }]"
  }
  if {$violations > 0} {
    fail "$stage: $violations router violations after the repair route, see $drc_report"
  }
  puts "$stage: the repair route with [llength $near] neighbouring nets and [llength $rerouted] nets routed again around cells without pin access left 0 violations"
}

# The routed nets, other than those named, with a wire shape within a
# margin of the named nets' wires, on the same layers
proc nets_near {names margin_um} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set named [dict create]
  set boxes {}
  foreach name $names {
    dict set named $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }
  # Bins of 2 um, so that each shape meets only the boxes around it
  set bin [ord::microns_to_dbu 2.0]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by $box
      }
    }
  }
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $named [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    $path_itr begin $wire
    while {!$found && [$path_itr getNextPath $path]} {
      while {!$found && [$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin}]} {!$found && $bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {!$found && $by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach box [dict get $bins $bx,$by] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
                set found 1
                break
              }
            }
          }
        }
      }
    }
    if {$found} {
      lappend near [$net getName]
    }
  }
  return $near
}


# Take the wires off the nets of every cell that overlaps a cell's box grown
# by a margin. Returns their names.
proc unroute_nets_around {inst margin_um} {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $margin_um]
  set names {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
      }
    }
  }
  return $names
}
