# Slice ECO: the revision B COMMIT window

source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] slice_reports.tcl]

set start_dir $::env(ECO_START)
set block_name lag_slice

read_db $start_dir/6_final.odb
read_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fill out, and read the routed wires as extracted
remove_fillers
global_route -start_incremental
utl::teeStringBegin
foreach corner [dict keys $corners] {
  read_spef -corner $corner $start_dir/6_final.spef
}
set spef_log [utl::teeStringEnd]
set unmatched [regexp -all -line {\[WARNING STA-} $spef_log]
if {$unmatched} {
  fail "eco: $unmatched SPEF nodes name no pin or net of the database"
}
report_stage_paths eco_before
set before [timing_lines]
puts "eco: before: [join $before {; }]"

# Record every instance's master and place, and every net's pins
proc snapshot {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return [list $insts $nets]
}
lassign [snapshot] old_insts old_nets

# Netlist queries

# The database keeps the brackets of a flattened name escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# A buffer or an inverter that the flow added or mapped: one input, one output
proc single_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# Follow a net back through buffers to its source. Returns {net inverted},
# where inverted says whether the source carries the complement.
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set kind [single_input $inst]
    if {$kind eq ""} break
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set input [pin_net $inst A]
    set net $input
  }
  return [list $net $inverted]
}

# A register's true value: its QN net, inverted
proc register_literal {name} {
  return [list [pin_net [find_inst $name] QN] 1]
}

# The register that takes a port through the input buffers
proc port_register_literal {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    fail "eco: no port $port"
  }
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[single_input $inst] eq "buffer"} {
          lappend next [pin_net $inst Y]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    fail "eco: port $port reaches [llength $found] registers through buffers"
  }
  return [list [pin_net [lindex $found 0] QN] 1]
}

# The value at a register's D pin, traced to its source
proc d_literal {name} {
  return [source_of [pin_net [find_inst $name] D]]
}

# Netlist edits. Every new cell and net takes this prefix.
set eco_prefix eco_window_
set eco_flavour R
set new_insts {}

# Nets take the cell's name with _y, since a netlist cannot give a net and
# a cell one name
proc new_net {name} {
  global eco_prefix
  return [odb::dbNet_create [ord::get_db_block] $eco_prefix${name}_y]
}

# Add a cell: pins is a list of {pin net}, and the output pin gets a new net
proc add_cell {name cell pins {output Y}} {
  global eco_prefix eco_flavour new_insts
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$eco_flavour]
  if {$master eq "NULL"} {
    fail "eco: no cell ${cell}_ASAP7_75t_$eco_flavour"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $eco_prefix$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $name]
  [$inst findITerm $output] connect $net
  lappend new_insts $inst
  return $net
}

# A literal with the wanted polarity, through a new inverter if needed
proc literal_net {literal want_inverted name} {
  lassign $literal net inverted
  if {$inverted == $want_inverted} {
    return $net
  }
  return [add_cell ${name}_inv INVx1 [list A $net]]
}

# Equality of two 11-bit buckets given as literals, as a true-high net
proc bucket_equal {name first second} {
  set differ {}
  set bit [llength $first]
  foreach a $first b $second {
    incr bit -1
    lassign $a a_net a_inverted
    lassign $b b_net b_inverted
    set cell [expr {$a_inverted == $b_inverted ? "XOR2x1" : "XNOR2x1"}]
    lappend differ [add_cell ${name}_bit$bit $cell [list A $a_net B $b_net]]
  }
  set low [add_cell ${name}_any0 OR4x1 [list A [lindex $differ 0] B [lindex $differ 1] C [lindex $differ 2] D [lindex $differ 3]]]
  set middle [add_cell ${name}_any1 OR4x1 [list A [lindex $differ 4] B [lindex $differ 5] C [lindex $differ 6] D [lindex $differ 7]]]
  set high [add_cell ${name}_any2 OR3x1 [list A [lindex $differ 8] B [lindex $differ 9] C [lindex $differ 10]]]
  return [add_cell $name NOR3x1 [list A $low B $middle C $high]]
}

proc bucket_literals {prefix} {
  set bits {}
  for {set bit 10} {$bit >= 0} {incr bit -1} {
    lappend bits [register_literal "$prefix\[$bit\]_reg"]
  }
  return $bits
}

# Find the signals

# The COMMIT's bucket, from the registers that take bc_addr
set command_bucket {}
for {set bit 10} {$bit >= 0} {incr bit -1} {
  lappend command_bucket [port_register_literal "bc_addr\[$bit\]"]
}

# The lookups at I4, I5 and I6. I4's bucket is what I5 registers.
set i4_bucket {}
for {set bit 10} {$bit >= 0} {incr bit -1} {
  lappend i4_bucket [d_literal "i5_bucket\[$bit\]_reg"]
}
set i5_bucket [bucket_literals i5_bucket]
set i6_bucket [bucket_literals i6_bucket]

# The slot that I6 registers, and the one it holds: state bits 13 and 12
set i5_state [list [d_literal "i6_slot\[13\]_reg"] [d_literal "i6_slot\[12\]_reg"]]
set i6_state [list [register_literal "i6_slot\[13\]_reg"] [register_literal "i6_slot\[12\]_reg"]]

# The write enable of each bucket bank, and the one input that the four
# drivers share: the activity bit, inverted
set enable_drivers {}
set shared {}
for {set bank 0} {$bank < 4} {incr bank} {
  set net [[ord::get_db_block] findNet [escaped "g_bucket_bank\[$bank\].u_bucket_bank.u_write_gate.enable"]]
  if {$net eq "NULL"} {
    fail "eco: no write enable net for bucket bank $bank"
  }
  set driver [net_driver $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    fail "eco: the write enable of bucket bank $bank has no gate driving it"
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend enable_drivers [$driver getInst]
  if {$bank == 0} {
    set shared $inputs
  } else {
    set shared [lmap name $shared { expr {$name in $inputs ? $name : [continue]} }]
  }
}
if {[llength $shared] != 1} {
  fail "eco: the bucket write enable drivers share [llength $shared] input nets"
}
set idle_net [[ord::get_db_block] findNet [lindex $shared 0]]
set idle_loads [lmap iterm [$idle_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $idle_loads] != 4} {
  fail "eco: the inverted activity bit [$idle_net getName] has [llength $idle_loads] loads, not the four write enables"
}
set idle_driver [net_driver $idle_net]
if {$idle_driver eq "" || [is_register [$idle_driver getInst]]} {
  fail "eco: the inverted activity bit [$idle_net getName] is not driven by a gate"
}
puts "eco: bucket write enables share [$idle_net getName], driven by [[$idle_driver getInst] getName]"

# Build the compares

# Take the COMMIT's bucket through a buffer beside each register. Its
# outputs already feed the activity decode, whose clock gate enables have
# little slack, and three more loads a bit with their wires left 18.7 ps
# of setup missing on the first extraction.
set tapped_bucket {}
set tap_buffers {}
set bit 10
foreach literal $command_bucket {
  lassign $literal net inverted
  set driver [net_driver $net]
  set tapped [add_cell command_tap$bit BUFx2 [list A $net]]
  lappend tap_buffers [list [lindex $new_insts end] [$driver getInst]]
  lappend tapped_bucket [list $tapped $inverted]
  incr bit -1
}
set command_bucket $tapped_bucket

# COMMIT registered: bc_valid_q and bc_op_q == 7
set valid_n [literal_net [register_literal bc_valid_q_reg] 1 commit_valid]
set op_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend op_n [literal_net [register_literal "bc_op_q\[$bit\]_reg"] 1 commit_op$bit]
}
set op_other [add_cell commit_op OR3x1 [list A [lindex $op_n 0] B [lindex $op_n 1] C [lindex $op_n 2]]]
set commit [add_cell commit NOR2x1 [list A $valid_n B $op_other]]

# I4: same bucket, valid, no error
set i4_equal [bucket_equal i4_equal $i4_bucket $command_bucket]
set i4_valid_n [literal_net [register_literal i4_valid_reg] 1 i4_valid]
set i4_error_n [literal_net [register_literal i4_error_reg] 1 i4_error]
set i4_other [add_cell i4_other NAND3x1 [list A $commit B $i4_error_n C $i4_equal]]
set next_d [add_cell next_d NOR2x1 [list A $i4_valid_n B $i4_other]]

# I5: read as migrating, same bucket
set i5_state13 [literal_net [lindex $i5_state 0] 0 i5_state13]
set i5_state12 [literal_net [lindex $i5_state 1] 0 i5_state12]
set i5_read [add_cell i5_read OR2x2 [list A $i5_state13 B $i5_state12]]
set i5_valid_n [literal_net [register_literal i5_valid_reg] 1 i5_valid]
set i5_error_n [literal_net [register_literal i5_error_reg] 1 i5_error]
set i5_stable [add_cell i5_stable NAND2x1 [list A $i5_error_n B $i5_read]]
set i5_migrating [add_cell i5_migrating NOR2x1 [list A $i5_valid_n B $i5_stable]]
set i5_equal [bucket_equal i5_equal $i5_bucket $command_bucket]

# I6: read as migrating, same bucket
set i6_read [add_cell i6_read NAND2x1 [list A [literal_net [lindex $i6_state 0] 1 i6_state13] \
  B [literal_net [lindex $i6_state 1] 1 i6_state12]]]
set i6_valid_n [literal_net [register_literal i6_valid_reg] 1 i6_valid]
set i6_error_n [literal_net [register_literal i6_error_reg] 1 i6_error]
set i6_stable [add_cell i6_stable NAND2x1 [list A $i6_error_n B $i6_read]]
set i6_migrating [add_cell i6_migrating NOR2x1 [list A $i6_valid_n B $i6_stable]]
set i6_equal [bucket_equal i6_equal $i6_bucket $command_bucket]

set either [add_cell either AO22x1 [list A1 $i5_migrating A2 $i5_equal B1 $i6_migrating B2 $i6_equal]]
set match_d [add_cell match_d AND2x2 [list A $commit B $either]]

# The two registers, named as synthesis names them
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flops {}
foreach {name d} [list window_match_q_reg $match_d window_next_q_reg $next_d] {
  set inst [odb::dbInst_create $block $flop_master $name]
  [$inst findITerm D] connect $d
  set net [odb::dbNet_create $block [string map {_reg {}} $name]_n]
  [$inst findITerm QN] connect $net
  lappend new_insts $inst
  lappend flops $inst
}
set match_n [pin_net [lindex $flops 0] QN]
set next_n [pin_net [lindex $flops 1] QN]

# Blocked when the activity bit is set, the COMMIT matched a lookup at I5 or
# I6, or the lookup then at I4 has read its slot as migrating at I5. The
# slot's state bits come last, from the bucket macros, so they enter the
# last gate before the write enables.
set i5_error [literal_net [register_literal i5_error_reg] 0 i5_error]
set next_other [add_cell next_other OR3x1 [list A $next_n B $i5_valid_n C $i5_error]]
set i5_state_stable [add_cell i5_state_stable NOR2x1 [list A $i5_state13 B $i5_state12]]
set window_n [add_cell window_n OA21x2 [list A1 $next_other A2 $i5_state_stable B $match_n]]
set idle_new [add_cell idle OA211x2 [list A1 $next_other A2 $i5_state_stable B $match_n C $idle_net]]
foreach iterm $idle_loads {
  $iterm disconnect
  $iterm connect $idle_new
}

# Reply active: the bit as before, or the window with the reply's valid and
# no reset
set reply [find_inst rp_active_reg]
set reply_d [pin_net $reply D]
set reply_valid_n [literal_net [register_literal reply_valid_q_reg] 1 reply_valid]
set reset_n [literal_net [register_literal reset_q_reg] 1 reset]
set reply_window [add_cell reply_window NOR2x1 [list A $reply_valid_n B $window_n]]
[$reply findITerm D] disconnect
set reply_new [add_cell reply_d AO21x1 [list A1 $reply_window A2 $reset_n B $reply_d]]
[$reply findITerm D] connect $reply_new

# Place each new cell at the middle of the cells it connects to, in the
# order built, then again with the later cells in place
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
foreach pair $tap_buffers {
  lassign $pair buffer register
  $buffer setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
  $buffer setPlacementStatus PLACED
  dict set placed [$buffer getName] 1
}
set tap_names [lmap pair $tap_buffers { [lindex $pair 0] getName }]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    if {[$inst getName] in $tap_names} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[dict exists $placed [$neighbour getName]] && ![dict get $placed [$neighbour getName]]} continue
        lassign [inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
dict for {name done} $placed {
  if {!$done} {
    fail "eco: $name could not be placed"
  }
}

# Clock each new register from the leaf net of the nearest register on the
# ungated tree, and put both into that register's chain ahead of it
proc distance {first second} {
  lassign [inst_center $first] x0 y0
  lassign [inst_center $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set anchor ""
set best 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst in $flops} continue
  if {[string match "u_activity.*" [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [net_driver $clock]
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
  set reach [expr {[distance $inst [lindex $flops 0]] + [distance $inst [lindex $flops 1]]}]
  if {$anchor eq "" || $reach < $best} {
    set anchor $inst
    set best $reach
  }
}
if {$anchor eq ""} {
  fail "eco: no register on a clock buffer's leaf net"
}
set leaf [pin_net $anchor CLK]
set scan_enable [pin_net $anchor SE]
set chain_in [pin_net $anchor SI]
[$anchor findITerm SI] disconnect
set previous $chain_in
foreach flop $flops {
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $previous
  set previous [pin_net $flop QN]
}
[$anchor findITerm SI] connect $previous
puts "eco: new registers on clock leaf [$leaf getName] (driven by [[[net_driver $leaf] getInst] getName]),\
  in the scan chain ahead of [$anchor getName]"
global_connect

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize what is new or resized with every other cell locked, and return
# the names of the cells that changed since a snapshot
proc legalize_changes {old_insts} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Take the wires off every net whose pins changed or moved since a snapshot,
# and route them. Returns the count of nets routed again.
proc route_changes {old_nets changed} {
  global report_dir route_iterations min_routing_layer max_routing_layer min_clock_layer out_dir
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    set touched [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$touched} {
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $report_dir/eco_antennas.rpt
  set violations [detailed_route_num_drvs]
  if {![design_is_routed]} {
    write_db $out_dir/6_route_failed.odb
    fail "eco: some nets are not routed"
  }
  if {$violations > 0} {
    write_db $out_dir/6_route_failed.odb
    fail "eco: $violations router violations, see $report_dir/eco_drc.rpt"
  }
  return $rerouted
}

# Repair what the change made worse. The routed slice met setup with
# 46.7 ps and hold with 8.2 ps (R14), so these margins touch only the new
# paths. The new nets have no wires yet, and the finish stage times them
# once extracted.
report_stage_paths eco_edit
puts "eco: after the edit: [join [timing_lines] {; }]"
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set eco_setup_margin 20
set eco_hold_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use
set changed_insts [legalize_changes $old_insts]

# Route, and write the database before anything extracts it: extraction
# drops the router's patches
set rerouted [route_changes $old_nets $changed_insts]
write_db $out_dir/6_route.odb

# Count the change against the revision A slice
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $old_insts $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set removed 0
dict for {name -} $old_insts {
  if {[$block findInst $name] eq "NULL" && ![string match "FILLER*" [lindex [dict get $old_insts $name] 0]]} {
    incr removed
  }
}
set lines [lmap line $before { string cat "before: " $line }]
lappend lines "cells added $added, removed $removed, resized $resized, moved $moved"
lappend lines "nets routed again $rerouted, router violations 0"
lappend lines "new registers on clock leaf [$leaf getName], scan chain ahead of [$anchor getName]"
write_stage_summary eco $lines
