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
proc route_held {stage drc_report names {iterations 64}} {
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
}
