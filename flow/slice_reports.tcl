# Slice stage reports

# Return {setup WNS, setup TNS, hold WNS} in ps: setup at the slow corner,
# hold at the fast one
proc stage_slack {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

# Write the worst setup and hold paths of a stage
proc report_stage_paths {stage} {
  global report_dir
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_hold.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_electrical.rpt
}

# Return the clock arrival of every register clock pin at one corner in ps,
# midway between early and late, as {kind {pin ps ...}}. The kinds are the
# macros, the activity flops behind their clock gates and the other flops.
proc clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {macro {} activity {} flop {}}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} continue
    set time [expr {[dict get $arrivals clk $corner] * 1e12}]
    if {[string match fakeregfile_* $cell]} {
      set kind macro
    } elseif {[string match *u_activity* [sta::get_full_name $pin]]} {
      set kind activity
    } else {
      set kind flop
    }
    dict lappend found $kind [sta::get_full_name $pin] $time
  }
  return $found
}

# Write the insertion delay and skew of the tree at both corners, and return
# {mean flop arrival, skew over the flops, macro lead} at the slow corner
proc report_clock_tree {file} {
  set channel [open $file w]
  set summary {}
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $corner]
    puts $channel "corner $corner, clock arrival in ps from the clk pin"
    foreach kind {flop activity macro} {
      set times [dict values [dict get $arrivals $kind]]
      if {![llength $times]} continue
      set times [lsort -real $times]
      puts $channel [format "  %-9s %5d pins  min %6.1f  mean %6.1f  max %6.1f" $kind [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    set flops [concat [dict values [dict get $arrivals flop]] [dict values [dict get $arrivals activity]]]
    set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    set macros [dict values [dict get $arrivals macro]]
    set lead [expr {[llength $macros] ? [tcl::mathfunc::min {*}$flops] - [tcl::mathfunc::max {*}$macros] : 0.0}]
    puts $channel [format "  skew %.1f ps over the flops, latest macro %.1f ps ahead of the earliest flop" $skew $lead]
    if {$corner eq "slow"} {
      set summary [list $flop_mean $skew $lead]
    }
  }

  # The worst clock pin slew at the slow corner
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [sta::get_full_name $pin]
    }
  }
  puts $channel [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]
  close $channel
  return $summary
}

# Count the cells of each threshold flavour, taps and fill aside
proc flavour_counts {} {
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  return $flavours
}

# Stop the stage if timing repair took too many SLVT cells
proc check_slvt_share {stage} {
  global slvt_limit
  set flavours [flavour_counts]
  set share [expr {double([dict get $flavours SL]) / ([dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL])}]
  if {$share > $slvt_limit} {
    fail [format "%s: SLVT share %.1f%% is over %.0f%%" $stage [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  }
}

# Write the stage summary and print it
proc write_stage_summary {stage lines} {
  global report_dir
  set channel [open $report_dir/${stage}_summary.rpt w]
  foreach line $lines {
    puts $channel $line
    puts "$stage: $line"
  }
  close $channel
}

# Return the summary lines that every stage from the clock tree on reports
proc timing_lines {} {
  lassign [stage_slack] setup_wns setup_tns hold_wns
  set flavours [flavour_counts]
  set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  return [list \
    [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" $setup_wns $setup_tns] \
    [format "hold WNS %.1f ps at the fast corner" $hold_wns] \
    [format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%)" $cells \
      [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
      [expr {100.0 * [dict get $flavours SL] / $cells}]]]
}
