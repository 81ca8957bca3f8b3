# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "scan: the netlist has no scan_en net"
}

# Replace each flop by its scan twin under the same name. SE goes to scan_en
# and SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    fail "scan: [$inst getName] ($master_name) has no scan twin"
  }
}

# Tie the clock gates' test enable to scan_en, so that every register
# shifts, and remove the tie cells that drove them
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan: swapped $swapped flops, tied $gates clock gates to scan_en"
