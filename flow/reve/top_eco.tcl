# Revision E: the ECC log keeps the first uncorrectable event
#
# A metal-only change on revision D's final top. Each slice's log loads on
# load = event & (clear | ~log_valid), and revision E adds the term
# uncorrectable & ~log_uncorrectable. The script builds the new load from
# spare cells and puts it in place of the old one at every load of its
# complement, which feeds the log's select and hold terms. No cell is added,
# removed, resized or moved.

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

# Pick the nearest cluster with a free gate of the form and a free inverter
proc pick_cells {register gate} {
  global clusters used
  lassign [centre $register] x y
  set ranked {}
  dict for {cluster cells} $clusters {
    lassign [centre [dict get $cells tie0]] cx cy
    lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $cluster]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance cluster
    set cells [dict get $clusters $cluster]
    if {[dict exists $used [[dict get $cells ${gate}0] getName]]} continue
    foreach inverter {inv0 inv1} {
      if {![dict exists $used [[dict get $cells $inverter] getName]]} {
        return [list $cluster [dict get $cells ${gate}0] [dict get $cells $inverter] $distance]
      }
    }
  }
  return {}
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

# Build each slice's new load. Two forms use one gate and one inverter:
#   oai: new_load = OAI21(~uncorrectable, log_uncorrectable, ~load), and an
#        inverter gives its complement;
#   aoi: an inverter copies load from ~load, and
#        ~new_load = AOI21(uncorrectable, ~log_uncorrectable, load).
# A cluster then serves two slices, one of each form.
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment $top_min_routing_layer-$top_max_routing_layer $routing_adjustment
global_route -start_incremental
set touched {}
set record {}
dict for {slice info} $slices {
  dict with info {}
  set choice {}
  foreach form {oai aoi} {
    set literal [expr {$form eq "oai" ? $log_uncorrectable_true : $uncorrectable_true}]
    if {$literal eq ""} continue
    set cells [pick_cells $register $form]
    if {[llength $cells] && ([llength $choice] == 0 || [lindex $cells 3] < [lindex $choice 4])} {
      set choice [list $form {*}$cells]
    }
  }
  if {![llength $choice]} {
    fail "eco: slice $slice: no cluster has a free gate and inverter for either form"
  }
  lassign $choice form cluster gate inverter distance
  set old_loads [input_loads $load_n]

  if {$form eq "oai"} {
    set new_load [new_net eco_log${slice}_load]
    set new_load_n [new_net eco_log${slice}_load_n]
    use_spare $gate [list A1 $uncorrectable_n A2 $log_uncorrectable_true B $load_n]
    [$gate findITerm Y] connect $new_load
    use_spare $inverter [list A $new_load]
    [$inverter findITerm Y] connect $new_load_n
    set inputs [list $uncorrectable_n $log_uncorrectable_true $load_n]
  } else {
    set load_copy [new_net eco_log${slice}_load_copy]
    set new_load_n [new_net eco_log${slice}_load_n]
    use_spare $inverter [list A $load_n]
    [$inverter findITerm Y] connect $load_copy
    use_spare $gate [list A1 $uncorrectable_true A2 $log_uncorrectable_n B $load_copy]
    [$gate findITerm Y] connect $new_load_n
    set inputs [list $uncorrectable_true $log_uncorrectable_n $load_n]
  }

  # Every old load of ~load takes ~new_load
  foreach iterm $old_loads {
    $iterm disconnect
    $iterm connect $new_load_n
  }
  foreach net [concat $inputs [list $new_load_n]] {
    dict set touched [$net getName] $net
  }
  lappend record [format "slice %d: %s form, cluster %s at %.1f um: %s and %s; %d loads moved from %s" \
    $slice $form $cluster [ord::dbu_to_microns [expr {round($distance)}]] [$gate getName] [$inverter getName] \
    [llength $old_loads] [$load_n getName]]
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
route_held eco $report_dir/eco_drc.rpt [dict keys $touched]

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
