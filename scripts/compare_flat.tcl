# Flat timing against slack goals and a reference clock

# Arguments: the flat timing folder, the reference file, and the setup and
# hold goals and the clock tolerance in ps
lassign $argv flat_dir reference setup_goal hold_goal tolerance
if {[llength $argv] != 5} {
  puts "compare: usage: tclsh scripts/compare_flat.tcl FLAT_DIR REFERENCE SETUP_PS HOLD_PS TOLERANCE_PS"
  exit 2
}
set errors 0
proc miss {message} {
  global errors
  puts "compare: $message"
  incr errors
}

# Read one run's judged figures
proc figures {run} {
  global flat_dir
  set file $flat_dir/$run/summary.rpt
  if {![file readable $file]} {
    miss "no summary for $run in $file"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {name pattern} {
    setup {setup WNS \(ps\)\s+([-0-9.]+)}
    hold {hold WNS \(ps\)\s+([-0-9.]+)}
    clk_insertion {\nclk insertion from the block pin \(ps\)\s+([-0-9.]+)}
    clk_skew {\nclk skew over the flops \(ps\)\s+([-0-9.]+)}
    axi_clk_insertion {axi_clk insertion from the block pin \(ps\)\s+([-0-9.]+)}
    axi_clk_skew {axi_clk skew over the flops \(ps\)\s+([-0-9.]+)}
  } {
    if {[regexp $pattern "\n$text" -> value]} {
      dict set found $name $value
    } else {
      miss "$run: no $name in $file"
    }
  }
  return $found
}

# Slack goals in every mode and corner
set runs {func_SS func_FF shift_SS shift_FF}
set measured {}
foreach run $runs {
  set values [figures $run]
  dict set measured $run $values
  if {![dict size $values]} continue
  set setup [dict get $values setup]
  set hold [dict get $values hold]
  set verdict [expr {$setup >= $setup_goal && $hold >= $hold_goal ? "PASS" : "FAIL"}]
  puts [format "compare: %-8s setup %7.1f ps (goal %s), hold %6.1f ps (goal %s) %s" $run $setup $setup_goal $hold $hold_goal $verdict]
  if {$verdict eq "FAIL"} {
    incr errors
  }
}

# Clock figures within the tolerance of the reference
set channel [open $reference]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line run name expected
  if {![dict exists $measured $run $name]} {
    miss "$run: no $name to compare"
    continue
  }
  set value [dict get $measured $run $name]
  set difference [expr {$value - $expected}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "compare: %-8s %-18s %6.1f ps against %6.1f ps (%+.1f, tolerance %s) %s" $run $name $value $expected $difference $tolerance $verdict]
  if {$verdict eq "FAIL"} {
    incr errors
  }
}
close $channel

if {$errors} {
  puts "compare: FAIL, $errors figures miss"
  exit 1
}
puts "compare: PASS"
