# Revision E: the ECC log keeps the first uncorrectable event
#
# A metal-only change on revision D's final top. Each slice's log loads on
# load = event & (clear | ~log_valid), and revision E adds the term
# uncorrectable & ~log_uncorrectable. The script builds ~log_valid | t from
# spare cells and wires it in place of ~log_valid at the gate that forms
# the load term. No cell is added, removed, resized or moved.

source [file join [file dirname [info script]] .. openroad.tcl]
source [file join [file dirname [info script]] .. slice_reports.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. revd spares.tcl]
source [file join [file dirname [info script]] .. revd held_route.tcl]
set_thread_count $openroad_threads

set start_dir $::env(ECO_START)
read_views
read_slice_views
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Netlist queries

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

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The nets at the inputs of a register's D-pin logic, two gates deep
proc d_cone {inst} {
  set nets {}
  set frontier [list [pin_net $inst D]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# An existing inverter of a net, looking through buffers: its output net,
# or "" if there is none
proc inverted_copy {net} {
  foreach iterm [input_loads $net] {
    set master [master_of [$iterm getInst]]
    if {[string match INV* $master]} {
      return [pin_net [$iterm getInst] Y]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [inverted_copy [pin_net [$iterm getInst] Y]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find each slice's log load, its complement, and the register literals

set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  set prefix "u_ecc_status.g_slice\[$slice\]"
  set log_uncorrectable [find_inst "$prefix.log_uncorrectable_reg"]
  set uncorrectable [find_inst "$prefix.uncorrectable_reg"]

  # The load select is the one net that the D-pin logic of the flag and of
  # all eleven bucket bits shares and that an inverter drives
  set shared [d_cone $log_uncorrectable]
  for {set bit 0} {$bit < 11} {incr bit} {
    set cone [d_cone [find_inst "$prefix.log_bucket\[$bit\]_reg"]]
    set shared [dict filter $shared script {name net} { dict exists $cone $name }]
  }
  set selects [dict filter $shared script {name net} {
    set driver [net_driver $net]
    expr {$driver ne "" && [string match INV* [master_of [$driver getInst]]]}
  }]
  if {[dict size $selects] != 1} {
    fail "eco: slice $slice: the log registers share [dict size $selects] inverted nets, not one: [dict keys $selects]"
  }
  set load [lindex [dict values $selects] 0]
  set load_inverter [[net_driver $load] getInst]
  set load_n [pin_net $load_inverter A]

  # Register literals: QN pins, and the existing inverters of them
  set uncorrectable_n [pin_net $uncorrectable QN]
  set log_uncorrectable_n [pin_net $log_uncorrectable QN]
  set uncorrectable_true [inverted_copy $uncorrectable_n]
  set log_uncorrectable_true [inverted_copy $log_uncorrectable_n]
  puts "eco: slice $slice: load [$load getName] ([llength [input_loads $load]] loads) from [$load_inverter getName],\
    complement [$load_n getName] ([llength [input_loads $load_n]] loads)"
  dict set slices $slice [dict create register $log_uncorrectable load $load load_n $load_n \
    uncorrectable_n $uncorrectable_n log_uncorrectable_n $log_uncorrectable_n \
    uncorrectable_true $uncorrectable_true log_uncorrectable_true $log_uncorrectable_true]
}

# The changed paths before the change: setup and hold at the log registers,
# on revision D's extracted wires
foreach corner [dict keys $corners] {
  read_spef -corner $corner $start_dir/final.spef
}
proc log_registers {} {
  return [get_cells -quiet {u_ecc_status.g_slice*.log_*_reg}]
}
proc log_slack {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [get_property [lindex [find_timing_paths -to [get_pins -of_objects [log_registers] -filter "name == D"] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_pins -of_objects [log_registers] -filter "name == D"] -path_delay min] 0] slack]
  unset_case_analysis [get_ports scan_en]
  return [list $setup $hold]
}
set before [log_slack]
set log_pins [get_pins -of_objects [log_registers] -filter "name == D"]
report_checks -to $log_pins -path_delay max -format full_clock_expanded -digits 1 > $report_dir/eco_before_setup.rpt
report_checks -to $log_pins -path_delay min -format full_clock_expanded -digits 1 > $report_dir/eco_before_hold.rpt
puts [format "eco: before: log registers' setup %.1f ps, hold %.1f ps" [lindex $before 0] [lindex $before 1]]

# Spare clusters, nearest first for each slice

proc cluster_cells {cluster} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${cluster}_(\[a-z\]+\[0-9\]+)\$" [$inst getName] -> kind]} {
      dict set cells $kind $inst
    }
  }
  return $cells
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]+)_tie0$} [$inst getName] -> cluster]} {
    dict set clusters $cluster [cluster_cells $cluster]
  }
}
set used {}

# The free spare cells of a kind in a cluster
proc free_cells {cluster kind} {
  global clusters used
  set free {}
  dict for {name inst} [dict get $clusters $cluster] {
    if {[regexp "^${kind}\[0-9\]+\$" $name] && ![dict exists $used [$inst getName]]} {
      lappend free $inst
    }
  }
  return $free
}

# The nearest cluster to an instance with a free cell of a kind: the
# cluster, the cell and the distance to the cluster's tie cell
proc pick_cell {inst kind} {
  global clusters
  lassign [centre $inst] x y
  set ranked {}
  dict for {cluster cells} $clusters {
    lassign [centre [dict get $cells tie0]] cx cy
    lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $cluster]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance cluster
    set free [free_cells $cluster $kind]
    if {[llength $free]} {
      return [list $cluster [lindex $free 0] $distance]
    }
  }
  fail "eco: no cluster has a free $kind cell"
}

# Take a spare off its tie and connect its pins
proc use_spare {inst pins} {
  global used
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  dict set used [$inst getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "eco: net $name exists already"
  }
  return $net
}

# Build each slice's new load. In the netlist
#   ~load = AO21(~corrected, ~uncorrectable, NOR2(~log_valid, clear)),
# where the registers give ~corrected, ~uncorrectable and ~log_valid at
# their QN pins and clear comes late from the command decode. With
# t = uncorrectable & ~log_uncorrectable, revision E's complement is
# ~load & ~t. The first term of the AO21 already implies ~t, so only the
# NOR2 term changes: its input ~log_valid becomes ~log_valid | t. That
# input has about 500 ps of slack, and clear's path, the late one, keeps
# its gates and wires. The load's inverter, the log registers' selects and
# hold terms and the log_valid logic then follow by themselves. One of
# four forms gives ~log_valid | t, with y = ~log_valid:
#   oai:      OAI21(~uncorrectable, log_uncorrectable, ~y)
#   aoi_inv:  INV(AOI21(uncorrectable, ~log_uncorrectable, y))
#   nand:     NAND2(~y, NAND2(uncorrectable, ~log_uncorrectable))
#   nor_inv:  INV(NOR2(y, NOR2(~uncorrectable, log_uncorrectable)))
# ~y, uncorrectable and log_uncorrectable are existing inverters of the QN
# pins where synthesis made them, else spare inverters. Each slice takes its
# form from one cluster, the nearest to its NOR2 that still holds one, pair
# by pair over all slices. Two earlier forms changed ~load itself, one spare
# gate or two in series on the late path and the hold select's input, which
# shares clear's buffer: they left the log registers 75 and 161 ps short of
# setup.
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment $top_min_routing_layer-$top_max_routing_layer $routing_adjustment
global_route -start_incremental
set touched {}
set record {}

# Connect a spare to its inputs and a new net at its output. Returns the net.
proc spare_gate {inst pins name} {
  global touched
  use_spare $inst $pins
  set net [new_net $name]
  [$inst findITerm Y] connect $net
  dict set touched $name $net
  return $net
}

# The forms, each with the cells that it takes, with and without ~y
set forms {
  oai      {{oai 1} {oai 1 inv 1}}
  aoi_inv  {{aoi 1 inv 1} {aoi 1 inv 1}}
  nand     {{nand 2} {nand 2 inv 1}}
  nor_inv  {{nor 2 inv 1} {nor 2 inv 1}}
}

# The cells of the first form that a cluster still holds, or ""
proc cluster_form {cluster has_y_n} {
  global forms
  foreach {form entry} $forms {
    set needs [lindex $entry [expr {$has_y_n ? 0 : 1}]]
    set cells {}
    foreach {kind count} $needs {
      set free [free_cells $cluster $kind]
      if {[llength $free] < $count} {
        set cells ""
        break
      }
      dict set cells $kind [lrange $free 0 [expr {$count - 1}]]
    }
    if {$cells ne ""} {
      return [list $form $cells]
    }
  }
  return ""
}

# The NOR2 of each slice's load term: the driver of the AO21 input that is
# not a register's QN. Its input y is the one that log_valid_reg drives.
proc load_term {slice load_n} {
  set ao21 [[net_driver $load_n] getInst]
  if {![string match AO21* [master_of $ao21]]} {
    fail "eco: slice $slice: ~load [$load_n getName] comes from [master_of $ao21], not an AO21"
  }
  set nor2 [[net_driver [pin_net $ao21 B]] getInst]
  if {![string match NOR2* [master_of $nor2]]} {
    fail "eco: slice $slice: the AO21's B input comes from [master_of $nor2], not a NOR2"
  }
  foreach pin {A B} {
    set driver [net_driver [pin_net $nor2 $pin]]
    if {$driver ne "" && [string match "*g_slice?${slice}?.log_valid_reg" [string map {\\ {}} [[$driver getInst] getName]]]} {
      return [list $nor2 $pin]
    }
  }
  fail "eco: slice $slice: no input of [$nor2 getName] comes from log_valid_reg"
}

# Each slice's NOR2 and home cluster, nearest pairs first
set anchors {}
dict for {slice info} $slices {
  dict with info {}
  lassign [load_term $slice $load_n] nor2 y_pin
  set y [pin_net $nor2 $y_pin]
  dict set slices $slice nor2 $nor2
  dict set slices $slice y_pin $y_pin
  dict set slices $slice y $y
  dict set slices $slice y_n [inverted_copy $y]
  dict set anchors $slice $nor2
}
set pairs {}
dict for {slice nor2} $anchors {
  lassign [centre $nor2] x y
  dict for {cluster cells} $clusters {
    lassign [centre [dict get $cells tie0]] cx cy
    lappend pairs [list [expr {hypot($x - $cx, $y - $cy)}] $slice $cluster]
  }
}
set homes {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance slice cluster
  if {[dict exists $homes $slice]} continue
  set choice [cluster_form $cluster [expr {[dict get $slices $slice y_n] ne ""}]]
  if {$choice eq ""} continue
  lassign $choice form cells
  dict for {kind list} $cells {
    foreach cell $list {
      dict set used [$cell getName] 1
    }
  }
  dict set homes $slice [list $cluster $form $distance $cells]
}
if {[dict size $homes] != [dict size $slices]} {
  fail "eco: no cluster holds a form for [expr {[dict size $slices] - [dict size $homes]}] slices"
}

dict for {slice info} $slices {
  dict with info {}
  lassign [dict get $homes $slice] home form distance cells
  set notes {}

  # Literals: existing inverters of the QN pins, else spare inverters
  if {$log_uncorrectable_true eq ""} {
    set cell [lindex [pick_cell $register inv] 1]
    set log_uncorrectable_true [spare_gate $cell [list A $log_uncorrectable_n] eco_log${slice}_log_uncorrectable]
    lappend notes "[$cell getName] gives log_uncorrectable"
  }
  if {$uncorrectable_true eq ""} {
    set cell [lindex [pick_cell $register inv] 1]
    set uncorrectable_true [spare_gate $cell [list A $uncorrectable_n] eco_log${slice}_uncorrectable]
    lappend notes "[$cell getName] gives uncorrectable"
  }
  set inverters [expr {[dict exists $cells inv] ? [dict get $cells inv] : {}}]
  if {$y_n eq "" && $form in {oai nand}} {
    set cell [lindex $inverters 0]
    set inverters [lrange $inverters 1 end]
    set y_n [spare_gate $cell [list A $y] eco_log${slice}_log_valid]
    lappend notes "[$cell getName] gives log_valid"
  }

  # ~log_valid | t
  switch $form {
    oai {
      set gate [lindex [dict get $cells oai] 0]
      set y_new [spare_gate $gate [list A1 $uncorrectable_n A2 $log_uncorrectable_true B $y_n] eco_log${slice}_log_valid_n]
      set used_cells [list $gate]
    }
    aoi_inv {
      set gate [lindex [dict get $cells aoi] 0]
      set inverter [lindex $inverters 0]
      set y_new_n [spare_gate $gate [list A1 $uncorrectable_true A2 $log_uncorrectable_n B $y] eco_log${slice}_log_valid_term]
      set y_new [spare_gate $inverter [list A $y_new_n] eco_log${slice}_log_valid_n]
      set used_cells [list $gate $inverter]
    }
    nand {
      lassign [dict get $cells nand] gate term_gate
      set term_n [spare_gate $term_gate [list A $uncorrectable_true B $log_uncorrectable_n] eco_log${slice}_term_n]
      set y_new [spare_gate $gate [list A $y_n B $term_n] eco_log${slice}_log_valid_n]
      set used_cells [list $term_gate $gate]
    }
    nor_inv {
      lassign [dict get $cells nor] gate term_gate
      set inverter [lindex $inverters 0]
      set term [spare_gate $term_gate [list A $uncorrectable_n B $log_uncorrectable_true] eco_log${slice}_term]
      set y_new_n [spare_gate $gate [list A $y B $term] eco_log${slice}_log_valid_term]
      set y_new [spare_gate $inverter [list A $y_new_n] eco_log${slice}_log_valid_n]
      set used_cells [list $term_gate $gate $inverter]
    }
  }
  [$nor2 findITerm $y_pin] disconnect
  [$nor2 findITerm $y_pin] connect $y_new

  foreach net [list $y $uncorrectable_n $uncorrectable_true $log_uncorrectable_n $log_uncorrectable_true] {
    dict set touched [$net getName] $net
  }
  if {$y_n ne ""} {
    dict set touched [$y_n getName] $y_n
  }
  lappend record [format "slice %d: %s form from cluster %s, %.1f um from %s: %s drive %s/%s in place of %s%s" \
    $slice $form $home [ord::dbu_to_microns [expr {round($distance)}]] [$nor2 getName] \
    [join [lmap cell $used_cells { $cell getName }] { and }] [$nor2 getName] $y_pin [$y getName] \
    [expr {[llength $notes] ? "; [join $notes {, }]" : ""}]]
  puts "eco: [lindex $record end]"
}

# The tie nets that gave up pins are routed again with the changed nets
foreach name [dict keys $used] {
  set cluster [lindex [split $name _] 1]
  set tie_net [pin_net [find_inst spare_${cluster}_tie0] L]
  dict set touched [$tie_net getName] $tie_net
}
foreach net [$block getNets] {
  if {[string match eco_log* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $used] spare cells used, [dict size $touched] nets to route"

# Route the changed nets in metal only, on the top's layers, with every
# other wire held as it is (held_route.tcl)
global_route -end_incremental
# The repair route routes again the nets around the flop whose scan enable
# pin the router finds no access to (DRT-1231, R29 and R31)
set no_access [list {u_staging.g_entry\[44\].entry_q\[25\]_reg}]
route_held eco $report_dir/eco_drc.rpt [dict keys $touched] 64 16 0.2 $no_access

# Write the database, DEF, netlist and constraints before extraction, which
# drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}
set after [log_slack]
report_checks -to $log_pins -path_delay max -format full_clock_expanded -digits 1 > $report_dir/eco_after_setup.rpt
report_checks -to $log_pins -path_delay min -format full_clock_expanded -digits 1 > $report_dir/eco_after_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage_paths eco
unset_case_analysis [get_ports scan_en]

set lines $record
lappend lines [format "log registers' setup %.1f ps before, %.1f ps after" [lindex $before 0] [lindex $after 0]]
lappend lines [format "log registers' hold %.1f ps before, %.1f ps after" [lindex $before 1] [lindex $after 1]]
lappend lines "nets routed again: [join [lsort [dict keys $touched]] {, }]"
lappend lines {*}[top_timing_lines]
write_stage_summary eco $lines
