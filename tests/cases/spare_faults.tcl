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

# Remove slice cluster c00, at the core's south-west corner, whose cells no
# other cluster reaches within 18 um. (Without c09, between the second and
# third bucket banks, its neighbours still reach every cell, and the check
# passes, as it should.) A spare is do-not-touch, which must be undone
# before odb destroys it., the one between the second and third bucket banks
faulty cluster_removed build/revd/lag_slice/6_final.odb {
  foreach inst [$block getInsts] {
    if {[string match spare_c00_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}

# Remove one gate of slice cluster c00
faulty gate_removed build/revd/lag_slice/6_final.odb {
  set inst [$block findInst spare_c00_aoi0]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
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
