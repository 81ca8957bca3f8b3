# Hold buffer chains against their slack

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set_thread_count 2

proc stop {message} {
  puts "hold chains: FAILED: $message"
  exit 1
}

foreach name {HOLD_CHAINS_DB HOLD_CHAINS_SPEF HOLD_CHAINS_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name names no readable file"
  }
}
set libs [concat [cell_libs FF] $macro_libs]
if {[info exists ::env(HOLD_CHAINS_BLOCK_LIB)] && $::env(HOLD_CHAINS_BLOCK_LIB) ne ""} {
  lappend libs $::env(HOLD_CHAINS_BLOCK_LIB)
}

# Read the fast corner, the routed database and its extracted wires, then
# the functional constraints with scan_en left free as the flow leaves it,
# so that the shift paths are timed too
suppress_message STA 1212
puts "hold chains: reading the FF libraries"
foreach lib $libs {
  if {![file readable $lib]} {
    stop "cannot read $lib"
  }
  read_liberty $lib
}
puts "hold chains: reading $::env(HOLD_CHAINS_DB)"
read_db $::env(HOLD_CHAINS_DB)
read_spef $::env(HOLD_CHAINS_SPEF)
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(HOLD_CHAINS_SDC)
set_propagated_clock [all_clocks]
puts [format "hold chains: hold WNS %.1f ps at FF" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Return the kind of pin that ends a chain
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeregfile_* [$master getName]] ? "macro input" : "slice input"}]
  }
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    return "input port buffer"
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    return [expr {$pin eq "SI" ? "flop scan input" : "flop $pin input"}]
  }
  return "other cell input"
}

# Follow each chain from its first buffer to its last, and take the hold
# slack at the worst pin that the last one drives. Taking the chain's own
# delay off that slack estimates the slack without the chain; the load that
# the chain puts on its driver is left out.
set block [ord::get_db_block]
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  set count 1
  set last $inst
  while {1} {
    set next {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq {}} break
    set last $next
    incr count
  }
  set delay [expr {[get_property [sta::find_pin [$last getName]/Y] arrival_min_rise] \
    - [get_property [sta::find_pin [$inst getName]/A] arrival_min_rise]}]
  set worst {}
  set kind {}
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set kind [end_kind $iterm]
    }
  }
  if {$worst eq {}} {
    set kind "untimed"
    set without 0.0
    set needed 0
  } else {
    set without [expr {$worst - $delay}]
    set step [expr {$delay / $count}]
    set needed [expr {$without >= 0 ? 0 : min($count, int(ceil(-$without / $step)))}]
  }
  foreach {field value} [list chains 1 buffers $count short [expr {$without < 0}] needed $needed] {
    dict update kinds $kind entry {
      dict incr entry $field $value
    }
  }
}

# Print the chains by the pin that they end on
puts ""
puts "hold chains: [$block getName], estimated slack without each chain at FF"
puts [format "  %-20s %8s %8s %16s %16s" "chain ends on" chains buffers "short without" "buffers needed"]
set totals {chains 0 buffers 0 short 0 needed 0}
foreach {kind entry} [lsort -stride 2 -decreasing -command {apply {{a b} {
    expr {[dict get $::kinds $a buffers] - [dict get $::kinds $b buffers]}}}} $kinds] {
  set entry [dict merge {chains 0 buffers 0 short 0 needed 0} $entry]
  puts [format "  %-20s %8d %8d %16d %16d" $kind {*}[dict values $entry]]
  foreach field {chains buffers short needed} {
    dict incr totals $field [dict get $entry $field]
  }
}
puts [format "  %-20s %8d %8d %16d %16d" all {*}[dict values $totals]]
puts "hold chains: done"
