# Faulty slice databases for the floorplan check

set root [file normalize [file join [file dirname [info script]] ../..]]
set out $root/build/ci/faults
file mkdir $out

# Write a copy of the placed slice with one fault
proc faulty {name body} {
  global root out
  set db [odb::dbDatabase_create]
  odb::read_db $db $root/build/lag_slice/4_place.odb
  set block [[$db getChip] getBlock]
  eval $body
  odb::write_db $db $out/$name.odb
  puts "faults: wrote $out/$name.odb"
}

# Move an egress pin to the north edge
faulty pin_side {
  set box [lindex [[lindex [[$block findBTerm egr_valid] getBPins] 0] getBoxes] 0]
  set die [$block getDieArea]
  set pin [lindex [[$block findBTerm egr_valid] getBPins] 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 96}] [expr {$x + 24}] [$die yMax]
}

# Turn a bucket bank by 180 degrees
faulty macro_orientation {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      break
    }
  }
}

# Cut one link of chain 2
faulty chain_cut {
  set net [[$block findBTerm {scan_in[2]}] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      set buffer [$iterm getInst]
    }
  }
  [$buffer findITerm Y] disconnect
}
