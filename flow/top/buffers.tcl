# Buffers placed far from the nets that they join
#
# Timing-driven global placement buffers the nets between the slice rows
# too, while the hard blockage over the row channel keeps every cell in the
# strips, and legalization takes a repeater that repair put over a slice
# to whichever row it finds. R14's routed top had 126 buffers more than
# 20 um outside the box of the pins that they join, most by about 125 um:
# buffers of row-channel nets in the south strip, and the first repeater of
# u_slice3's cpy_last in the north strip, 124 um above the slice's pin and
# the next repeater. Each such wire crossed a vertical channel twice.

# Move each buffer that stands more than a margin outside the box of the
# other pins of its nets to the nearest point of that box. Legalization
# then finds it a site. Return the count moved and the distance in um.
proc return_displaced_buffers {margin_um} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set moved 0
  set distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pins [lmap other [$net getITerms] { expr {[$other getInst] eq $inst ? [continue] : $other} }]
      foreach pin [concat $pins [$net getBTerms]] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set to_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set to_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set away [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$away <= $margin} continue
    $inst setLocation [expr {$to_x - [$master getWidth] / 2}] [expr {$to_y - [$master getHeight] / 2}]
    incr moved
    incr distance $away
  }
  return [list $moved [ord::dbu_to_microns $distance]]
}

# Move the displaced buffers in passes, since one buffer's box may hold
# another displaced buffer, and report each pass
set displaced_margin 5.0
proc settle_buffers {stage} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [return_displaced_buffers $::displaced_margin] moved distance
    puts [format "%s: pass %d moved %d buffers %.1f um in all towards their nets" $stage $pass $moved $distance]
    if {!$moved} break
  }
}
