# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Return the clock port that a clock pin's net comes from, through clock
# gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Sort the scan flops by clock domain with their placed centres
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    fail "scan: [$inst getName] is clocked from '$source', not clk or axi_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {domain flops} $domains {
  puts "scan: [llength $flops] flops on $domain"
}

# Replace the driver of a scan output port by an AND gate with scan_en, so
# that the port stays low outside shift, and a port buffer after the gate,
# since every port has a buffer of its own (R13 had none there)
proc gate_scan_output {chain source_net location} {
  global block gate_master scan_enable port_buffer_master
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan: the top has no scan_out\[$chain\]"
  }
  set old_net [$port getNet]
  $port disconnect
  set leftovers [list $old_net]
  while {[llength $leftovers]} {
    set net [lindex $leftovers 0]
    set leftovers [lrange $leftovers 1 end]
    if {$net eq "NULL" || $net eq $source_net || [llength [$net getBTerms]]} continue
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq {}} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|TIE)} $master]} continue
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      lappend leftovers [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $net
  $port connect $net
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

# Return the location beside a port on the core's west edge
proc beside_port {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  return [list [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Levels of buffers to trace through. The repair buffers of scan_en's tree
# can stand more than eight deep.
set buffer_depth 32

# Return the port that a net reaches through buffers
proc driven_port {net} {
  for {set depth 0} {$depth < $::buffer_depth} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return {}
}

# Return the instance that drives a net, through buffers
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < $::buffer_depth} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Return the port that a net comes from, through buffers
proc source_port {net} {
  for {set depth 0} {$depth < $::buffer_depth} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Check that the RTL's scan gate of a slice chain is an AND gate with
# scan_en, whose other input comes from the given source: a port's name or a
# slice's scan output pin. Then move it beside its port, so that the long
# route to the slice stays low outside shift.
proc place_scan_gate {what driver source port} {
  global gate_master
  if {$driver eq {} || [[[$driver getInst] getMaster] getName] ne [$gate_master getName]} {
    fail "scan: $what is not driven by a scan gate ([$gate_master getName])"
  }
  set gate [$driver getInst]
  if {[source_port [[$gate findITerm B] getNet]] ne "scan_en"} {
    fail "scan: [$gate getName] is not gated with scan_en"
  }
  set input [[$gate findITerm A] getNet]
  if {[source_port $input] ne $source && [driver_through_buffers $input] ne $source} {
    fail "scan: [$gate getName] does not gate $what"
  }
  $gate setLocation {*}[beside_port $port]
  $gate setPlacementStatus PLACED
}

# Place the gates at both ends of the slices' chains beside their ports
set chain 0
foreach slice [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  set inst [$block findInst $slice]
  for {set pin 0} {$pin < $scan_chains} {incr pin} {
    set port "scan_out\[$chain\]"
    place_scan_gate $port [driver_through_buffers [[$block findBTerm $port] getNet]] \
      [$inst findITerm "scan_out\[$pin\]"] $port
    set input [$inst findITerm "scan_in\[$pin\]"]
    set port "scan_in\[$chain\]"
    place_scan_gate "$slice/scan_in\[$pin\]" [driver_through_buffers [$input getNet]] $port $port
    incr chain
  }
}
set slice_chains $chain

# Return the buffered net of a scan input port, adding the port buffer
proc input_net {port chain} {
  global block
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads]} {
    fail "scan: [$port getName] already has loads"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  $buffer setLocation {*}[beside_port [$port getName]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# A synchronizer's first stage may not end a chain
proc first_stage {inst} {
  return [string match {*sync*stage1*} [$inst getName]]
}

# Split each domain into bands from north to south, one chain a band. A
# chain runs east through the north half of its band and back west through
# the south half, so that it starts and ends near the west edge.
set report [open $report_dir/scan_chains.rpt w]
foreach {domain chains} {clk 2 axi_clk 1} {
  set flops [lsort -integer -decreasing -index 2 [dict get $domains $domain]]
  set count [llength $flops]
  for {set band 0} {$band < $chains} {incr band} {
    set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # Move a first stage away from the chain's end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0 || [first_stage [lindex $order $last]]} {
      fail "scan: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Drive the head from scan_in and link each flop to the next
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      fail "scan: the top has no scan_in\[$chain\]"
    }
    set input_net [input_net $scan_in $chain]
    set head [lindex $order 0]
    [$head findITerm SI] connect $input_net
    set previous $head
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [output_net $previous]
      set previous $inst
    }
    gate_scan_output $chain [output_net $previous] [beside_port "scan_out\[$chain\]"]
    puts $report "chain $chain ($domain): [llength $order] flops, [$head getName] to [$previous getName]"
    incr chain
  }
}
close $report

# Check that every scan flop has its scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    fail "scan: [$inst getName] has no scan input"
  }
}
puts "scan: placed the gates of $slice_chains slice chains and stitched [expr {$chain - $slice_chains}] top chains"
