# Routing obstructions in the vertical channels beside the slices
#
# The vertical gaps beside the slices hold no rows, so a wire there runs a
# slice's height, about 127 um, without a repeater. On M3, which extracted
# at about 37 ohm/um on R14 against 20 on M5 and 14 on M7, every one of
# R14's 8 pins over the slew limit sat on such a wire, and 253 nets ran 100
# to 160 um on M3 there. Routing obstructions keep these layers out of the
# gaps, so that the routers take M5 or M7 across. The slice's abstract
# leaves its outer 1.08 um on the west and 0.79 um on the east free on M1
# to M5, and R16's router ran the same wires on M3 there once the gaps were
# blocked, so each obstruction reaches this far into the slices beside it.
set channel_blocked_layers {M3}
set channel_block_overlap 1.5

# Put a routing obstruction on each blocked layer over every vertical gap
# beside a slice and over the slices' edges beside it: between neighbours
# and between a slice and the die's edge, over the slice's height. Return
# the count.
proc block_vertical_channels {} {
  global slice_design channel_blocked_layers channel_block_overlap
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_design} continue
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  if {![dict size $rows]} {
    fail "channels: no $slice_design instance"
  }
  set count 0
  dict for {span columns} $rows {
    lassign $span bottom top
    set edges [list [$die xMin]]
    foreach column [lsort -integer -index 0 $columns] {
      lappend edges {*}$column
    }
    lappend edges [$die xMax]
    set overlap [ord::microns_to_dbu $channel_block_overlap]
    set last [expr {[llength $edges] - 2}]
    set index -2
    foreach {left right} $edges {
      incr index 2
      if {$right <= $left} continue
      if {$index > 0} {
        set left [expr {$left - $overlap}]
      }
      if {$index < $last} {
        set right [expr {$right + $overlap}]
      }
      foreach name $channel_blocked_layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          fail "channels: no layer $name to block"
        }
        odb::dbObstruction_create $block $layer $left $bottom $right $top
        incr count
      }
    }
  }
  return $count
}
