# Faulty revision D databases for the spare cell check

set root [file normalize [file join [file dirname [info script]] ../..]]
set out $root/build/checks/spare_faults
file mkdir $out

# Write a copy of one level's final database with one fault
proc faulty {name source body} {
  global root out
  set db [odb::dbDatabase_create]
  odb::read_db $db $root/$source
  set block [[$db getChip] getBlock]
  eval $body
  odb::write_db $db $out/$name.odb
  puts "faults: wrote $out/$name.odb"
}

# Remove slice cluster c09, the one between the second and third bucket banks
faulty cluster_removed build/revd/lag_slice/6_final.odb {
  foreach inst [$block getInsts] {
    if {[string match spare_c09_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Remove one gate of slice cluster c00
faulty gate_removed build/revd/lag_slice/6_final.odb {
  odb::dbInst_destroy [$block findInst spare_c00_aoi0]
}

# Take one input of slice cluster c05 off its tie
faulty input_untied build/revd/lag_slice/6_final.odb {
  set inst [$block findInst spare_c05_nand1]
  $inst setDoNotTouch 0
  [$inst findITerm B] disconnect
}

# Move one spare of the top into the row channel
faulty spare_in_channel build/revd/lag_top/final.odb {
  set inst [$block findInst spare_n07_xor0]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex [$inst getLocation] 0] [expr {135 * [$block getDefUnits]}]
  $inst setPlacementStatus FIRM
}
