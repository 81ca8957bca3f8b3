# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  fail "scan: only $flop_count scan flops"
}

# Add a buffer between a port and its net
proc port_buffer {name location} {
  global block port_buffer
  set inst [odb::dbInst_create $block $port_buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the net on a flop's output, adding one where the output is open
proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# Split the flops into equal vertical strips, one chain each. A chain runs
# south through the west half of its strip and back north through the east
# half, so that it starts and ends near the north edge with the scan pins.
set flops [lsort -integer -index 1 $flops]
set report [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 [lrange $strip $half end]]]

  # Drive the first flop from scan_in through a port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: the slice has no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set head [lindex $order 0 0]
  set buffer [port_buffer scan_in_buffer_$chain [$head getLocation]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net
  [$head findITerm SI] connect $net

  # Link each flop's output to the next flop's scan input
  set previous $head
  foreach entry [lrange $order 1 end] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect [output_net $previous]
    set previous $inst
  }

  # Drive scan_out from the last flop through a port buffer. The port leaves
  # the constant net that held it at 0 before stitching, and a tie cell left
  # without loads goes.
  set constant [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
  set net [odb::dbNet_create $block scan_out_$chain]
  $scan_out connect $net
  set buffer [port_buffer scan_out_buffer_$chain [$previous getLocation]]
  [$buffer findITerm A] connect [output_net $previous]
  [$buffer findITerm Y] connect $net

  puts $report "chain $chain: [llength $order] flops, [$head getName] to [$previous getName]"
}
close $report
puts "scan: stitched $flop_count flops into $scan_chains chains"
