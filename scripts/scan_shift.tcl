# Scan shift simulation

source [file join [file dirname [file normalize [info script]]] gate_sim.tcl]

if {[llength $argv] < 1 || [lindex $argv 0] ni {lag_slice lag_top}} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl lag_slice|lag_top \[NETLIST \[SLICE_NETLIST\]\]"
  exit 2
}
lassign $argv level netlist slice_netlist
set started [clock seconds]
set failures {}

# Record a fault and go on
proc fail {message} {
  global failures
  lappend failures $message
  puts "scan: FAIL $message"
}

# Stop with a failure line when a step cannot run
proc stop {message} {
  global level
  puts "scan: $message"
  puts "scan shift $level: FAIL"
  exit 1
}

# Netlist reading

# Return the next token, checking it when an expected value is given
proc next_token {{expected {}}} {
  global tokens position
  set token [lindex $tokens $position]
  incr position
  if {$expected ne {} && $token ne $expected} {
    error "expected '$expected' but found '$token' at token $position"
  }
  return $token
}

proc peek_token {} {
  global tokens position
  return [lindex $tokens $position]
}

# Return the bits of an expression, most significant first
proc read_expression {module} {
  global range
  set token [next_token]
  if {$token eq "\{"} {
    set bits {}
    while 1 {
      lappend bits {*}[read_expression $module]
      set token [next_token]
      if {$token eq "\}"} break
      if {$token ne ","} {
        error "unexpected '$token' in a concatenation"
      }
    }
    return $bits
  }
  if {[regexp {^(\d+)'[sS]?([bBhHdD])(.*)$} $token -> width base digits]} {
    return [constant_bits $width $base $digits]
  }
  if {[peek_token] eq "\["} {
    next_token
    set high [next_token]
    set low $high
    if {[peek_token] eq ":"} {
      next_token
      set low [next_token]
    }
    next_token "\]"
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {$index != $low + $step} {incr index $step} {
      lappend bits "$token\[$index\]"
    }
    return $bits
  }
  if {[info exists range($module|$token)]} {
    lassign $range($module|$token) high low
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {$index != $low + $step} {incr index $step} {
      lappend bits "$token\[$index\]"
    }
    return $bits
  }
  return [list $token]
}

# Return the bits of a sized constant as 1'b0, 1'b1 or 1'bx
proc constant_bits {width base digits} {
  set digits [string tolower [string map {_ {}} $digits]]
  set binary {}
  switch -- [string tolower $base] {
    b { set binary $digits }
    h {
      foreach digit [split $digits {}] {
        if {$digit in {x z}} {
          append binary [string repeat $digit 4]
        } else {
          append binary [format %04b [scan $digit %x]]
        }
      }
    }
    d { set binary [format %0${width}b $digits] }
  }
  set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
  return [lmap bit [split $binary {}] { string cat "1'b" $bit }]
}

# Read a structural netlist into the arrays below, keyed by module
proc read_netlist {path} {
  global tokens position modules ports port_direction range instances cell pins assigns
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {^\s*//.*$} $text {} text
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S} $text]
  set position 0
  set count [llength $tokens]
  set module {}
  while {$position < $count} {
    set token [next_token]
    switch -- $token {
      module {
        set module [next_token]
        lappend modules $module
        set ports($module) {}
        set instances($module) {}
        set assigns($module) {}
        while {[next_token] ne ";"} {}
      }
      endmodule {
        set module {}
      }
      input - output - inout - wire {
        set declared {}
        if {[peek_token] eq "\["} {
          next_token
          set high [next_token]
          next_token :
          set low [next_token]
          next_token "\]"
          set declared [list $high $low]
        }
        while 1 {
          set name [next_token]
          if {$declared ne {}} {
            set range($module|$name) $declared
          }
          if {$token ne "wire"} {
            lappend ports($module) $name
            set port_direction($module|$name) $token
          }
          if {[next_token] eq ";"} break
        }
      }
      assign {
        set left [read_expression $module]
        next_token =
        set right [read_expression $module]
        next_token ";"
        foreach bit $left source $right {
          lappend assigns($module) $bit $source
        }
      }
      default {
        set type $token
        set name [next_token]
        lappend instances($module) $name
        set cell($module|$name) $type
        set connections {}
        next_token (
        while {[peek_token] ne ")"} {
          next_token .
          set pin [next_token]
          next_token (
          set bits {}
          if {[peek_token] ne ")"} {
            set bits [read_expression $module]
          }
          next_token )
          lappend connections $pin $bits
          if {[peek_token] eq ","} {
            next_token
          }
        }
        next_token )
        next_token ";"
        set pins($module|$name) $connections
      }
    }
  }
  unset tokens
}

# Connectivity

# Return the pin names of one connection, most significant bit first. A
# hardened block's pins take its port ranges, and other buses count down to 0.
proc pin_bits {type pin count} {
  global range
  if {[info exists range($type|$pin)]} {
    lassign $range($type|$pin) high low
  } elseif {$count == 1} {
    return [list $pin]
  } else {
    set high [expr {$count - 1}]
    set low 0
  }
  set names {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set index $high} {$index != $low + $step} {incr index $step} {
    lappend names "$pin\[$index\]"
  }
  return $names
}

# Record each net's driver and each instance pin's net for one module
proc connect_module {module} {
  global ports port_direction range instances cell pins assigns driver net_of outputs modules
  foreach port $ports($module) {
    if {$port_direction($module|$port) ne "input"} continue
    foreach bit [pin_bits $module $port 1] {
      set driver($module|$bit) [list port $bit]
    }
  }
  foreach instance $instances($module) {
    set type $cell($module|$instance)
    if {[dict exists $outputs $type]} {
      set driving [dict get $outputs $type]
    } elseif {$type in $modules} {
      set driving [lmap port $ports($type) {
        if {$port_direction($type|$port) ne "output"} continue
        set port
      }]
    } else {
      fail "no simulation model for $type ($instance)"
      continue
    }
    foreach {pin bits} $pins($module|$instance) {
      if {$bits eq {}} continue
      foreach name [pin_bits $type $pin [llength $bits]] bit $bits {
        set net_of($module|$instance|$name) $bit
        if {$pin in $driving} {
          set driver($module|$bit) [list pin $instance $name]
        }
      }
    }
  }
  foreach {bit source} $assigns($module) {
    set driver($module|$bit) [list assign $source]
  }
}

# Follow a net back through buffers and inverters. Return the driving port or
# instance pin and the number of inverters passed.
proc trace_back {module net {through_gates 0}} {
  global driver cell
  set inversions 0
  for {set step 0} {$step < 10000} {incr step} {
    if {[string match "1'b*" $net]} {
      return [list constant $net $inversions]
    }
    if {![info exists driver($module|$net)]} {
      return [list undriven $net $inversions]
    }
    set source $driver($module|$net)
    switch -- [lindex $source 0] {
      port {
        return [list port [lindex $source 1] $inversions]
      }
      assign {
        set net [lindex $source 1]
        continue
      }
    }
    lassign $source kind instance pin
    set type $cell($module|$instance)
    if {[regexp {^(BUF|HB)} $type]} {
      set net [input_net $module $instance A]
    } elseif {[regexp {^(INV|CKINV)} $type]} {
      set net [input_net $module $instance A]
      incr inversions
    } elseif {$through_gates && [regexp {^ICG} $type]} {
      set net [input_net $module $instance CLK]
    } elseif {[regexp {^AND2} $type] && [source_port $module $instance B] eq "scan_en"} {
      # The top holds its scan ports low outside shift with an AND gate
      set net [input_net $module $instance A]
    } else {
      return [list pin "$instance/$pin ($type)" $inversions $instance $pin]
    }
  }
  return [list loop $net $inversions]
}

proc input_net {module instance pin} {
  global net_of
  if {[info exists net_of($module|$instance|$pin)]} {
    return $net_of($module|$instance|$pin)
  }
  return "unconnected $instance/$pin"
}

# Return the port that a pin's net comes from, through buffers and clock gates
proc source_port {module instance pin} {
  lassign [trace_back $module [input_net $module $instance $pin] 1] kind name inversions
  if {$kind ne "port"} {
    return "$kind $name"
  }
  if {$inversions % 2} {
    return "inverted $name"
  }
  return $name
}

# Trace chain k of a module back from scan_out[k] to scan_in[k]. Return a
# dict of the length, the inverting cells, the clock port, the scan flops in
# order from scan_in, and the faults found.
proc trace_chain {module chain} {
  global cell net_of chains modules
  if {[info exists chains($module|$chain)]} {
    return $chains($module|$chain)
  }
  set result [dict create length 0 inverting 0 clock {} flops {} faults {}]
  set net "scan_out\[$chain\]"
  set visited {}
  while 1 {
    lassign [trace_back $module $net] kind name inversions instance pin
    dict incr result inverting $inversions
    if {$kind eq "port"} {
      if {$name ne "scan_in\[$chain\]"} {
        dict lappend result faults "chain ends at port $name"
      }
      break
    }
    if {$kind ne "pin"} {
      dict lappend result faults "chain is cut: $kind $name"
      break
    }
    if {[dict exists $visited $instance]} {
      dict lappend result faults "chain loops at $instance"
      break
    }
    dict set visited $instance 1
    set type $cell($module|$instance)

    # Step through a scan flop from its output to its scan input
    if {[regexp {^SDF} $type] && $pin in {Q QN}} {
      dict incr result length
      if {$pin eq "QN"} {
        dict incr result inverting
      }
      dict set result flops [linsert [dict get $result flops] 0 "$module/$instance"]
      check_flop $module $instance result
      set net [input_net $module $instance SI]
      continue
    }

    # Step through a hardened block's chain
    if {$type in $modules && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      set inner_result [trace_chain $type $inner]
      dict incr result length [dict get $inner_result length]
      dict incr result inverting [dict get $inner_result inverting]
      dict set result flops [concat [lmap flop [dict get $inner_result flops] { string cat $instance/ $flop }] [dict get $result flops]]
      foreach fault [dict get $inner_result faults] {
        dict lappend result faults "$instance: $fault"
      }
      set clock [dict get $inner_result clock]
      if {$clock ne {}} {
        note_clock result [source_port $module $instance $clock] $instance
      }
      set enable [source_port $module $instance scan_en]
      if {$enable ne "scan_en"} {
        dict lappend result faults "$instance/scan_en comes from $enable"
      }
      set net [input_net $module $instance "scan_in\[$inner\]"]
      continue
    }
    dict lappend result faults "chain reaches $name, which is no scan path"
    break
  }
  set chains($module|$chain) $result
  return $result
}

# Check a chain flop's clock and scan enable
proc check_flop {module instance result_name} {
  upvar $result_name result
  note_clock result [source_port $module $instance CLK] $instance
  set enable [source_port $module $instance SE]
  if {$enable ne "scan_en"} {
    dict lappend result faults "$instance/SE comes from $enable"
  }
}

# Record the chain's clock, or a fault where a flop is on another one
proc note_clock {result_name clock instance} {
  upvar $result_name result
  if {$clock ni {clk axi_clk}} {
    dict lappend result faults "$instance is clocked from $clock"
  } elseif {[dict get $result clock] eq {}} {
    dict set result clock $clock
  } elseif {[dict get $result clock] ne $clock} {
    dict lappend result faults "$instance is on $clock, the chain on [dict get $result clock]"
  }
}

# Read the netlists

if {$netlist eq {}} {
  if {[catch {latest_netlist $level} netlist]} {
    stop "no netlist: $netlist"
  }
}
if {![file exists $netlist]} {
  stop "no netlist $netlist"
}
# One folder for each netlist, so that the revisions' checks can run side by
# side: the netlist's path, with its separators replaced
set run_name [string map {/ _ . _} [file rootname $netlist]]
set run_dir $check_dir/scan/${level}_$run_name
file mkdir $run_dir
set modules {}
set cell_models $run_dir/cells.v
write_cell_models $cell_models
set macro_models [lsort [glob -directory $repo_dir/tb/models *.v]]
set outputs [model_outputs [concat [list $cell_models] $macro_models]]

puts "scan: reading $netlist"
if {[catch {read_netlist $netlist} message]} {
  stop "cannot read $netlist: $message"
}
set netlists [list $netlist]

# The top instantiates the hardened slice, so read its netlist too
if {$level eq "lag_top" && "lag_slice" ni $modules} {
  if {$slice_netlist eq {} && [catch {latest_netlist lag_slice} slice_netlist]} {
    stop "no slice netlist: $slice_netlist"
  }
  puts "scan: reading $slice_netlist"
  if {[catch {read_netlist $slice_netlist} message]} {
    stop "cannot read $slice_netlist: $message"
  }
  lappend netlists $slice_netlist
}
if {$level ni $modules} {
  stop "$netlist holds no module $level"
}
foreach module $modules {
  connect_module $module
}

# Trace every chain

if {![info exists range($level|scan_out)]} {
  stop "$level has no scan_out bus"
}
lassign $range($level|scan_out) high low
set chain_count [expr {$high - $low + 1}]
puts "scan: tracing $chain_count chains of $level"
set traced {}
set clock_chains {clk {} axi_clk {}}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set result [trace_chain $level $chain]
  set clock [dict get $result clock]
  if {$clock eq {}} {
    set clock clk
  }
  dict lappend clock_chains $clock $chain
  foreach flop [dict get $result flops] {
    dict incr traced $flop
  }
}

# Check that every flop is a scan flop on exactly one chain and that every
# clock gate's test enable comes from scan_en
proc count_flops {module prefix} {
  global instances cell modules traced
  set counts {scan 0 plain 0 chained 0 gates 0 gates_on_scan_en 0}
  foreach instance $instances($module) {
    set type $cell($module|$instance)
    if {$type in $modules} {
      foreach {key value} [count_flops $type $prefix$instance/] {
        dict incr counts $key $value
      }
    } elseif {[regexp {^SDF} $type]} {
      dict incr counts scan
      if {[dict exists $traced $prefix$module/$instance]} {
        dict incr counts chained
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $type]} {
      dict incr counts plain
    } elseif {[regexp {^ICG} $type]} {
      dict incr counts gates
      if {[source_port $module $instance SE] eq "scan_en"} {
        dict incr counts gates_on_scan_en
      }
    }
  }
  return $counts
}
set flop_counts [count_flops $level {}]
puts [format "scan: %d scan flops, %d of them on chains, %d flops without scan, %d of %d clock gates with SE on scan_en" \
  [dict get $flop_counts scan] [dict get $flop_counts chained] [dict get $flop_counts plain] \
  [dict get $flop_counts gates_on_scan_en] [dict get $flop_counts gates]]
if {[dict get $flop_counts plain] > 0} {
  fail "[dict get $flop_counts plain] flops are not scan flops"
}
if {[dict get $flop_counts chained] != [dict get $flop_counts scan]} {
  fail "[expr {[dict get $flop_counts scan] - [dict get $flop_counts chained]}] scan flops are on no chain"
}
dict for {flop uses} $traced {
  if {$uses > 1} {
    fail "$flop is on $uses chains"
  }
}
if {[dict get $flop_counts gates_on_scan_en] != [dict get $flop_counts gates]} {
  fail "[expr {[dict get $flop_counts gates] - [dict get $flop_counts gates_on_scan_en]}] clock gates have SE off scan_en"
}

# Write the patterns and the testbench

# Shift 128 bits through the longest chain of each clock, so that every flop
# carries 128 pseudo-random bits to scan_out
set longest 0
dict for {key result} [array get chains $level|*] {
  set longest [expr {max($longest, [dict get $result length])}]
}
set cycles [expr {$longest + 128}]
expr {srand(1)}
foreach clock {clk axi_clk} {
  set file [open $run_dir/${clock}_pattern.txt w]
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set word {}
    for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
      set bit 0
      if {$chain in [dict get $clock_chains $clock]} {
        set bit [expr {int(rand() * 2)}]
        lappend pattern($chain) $bit
      }
      append word $bit
    }
    puts $file $word
  }
  close $file
}

proc mask {chains width} {
  set bits [lrepeat $width 0]
  foreach chain $chains {
    lset bits [expr {$width - 1 - $chain}] 1
  }
  return "$width'b[join $bits {}]"
}

set testbench $run_dir/scan_shift_tb.v
set file [open $testbench w]
puts $file "// Scan shift testbench, written by scripts/scan_shift.tcl"
puts $file "`timescale 1ns/1ps"
puts $file "module scan_shift_tb;"
puts $file "  reg clk = 1'b1;"
puts $file "  reg axi_clk = 1'b1;"
puts $file "  always #5 clk = ~clk;"
puts $file "  always #10 axi_clk = ~axi_clk;"
puts $file "  reg \[[expr {$chain_count - 1}]:0\] clk_scan_in = 0;"
puts $file "  reg \[[expr {$chain_count - 1}]:0\] axi_clk_scan_in = 0;"
set connections {}
foreach port $ports($level) {
  set width {}
  if {[info exists range($level|$port)]} {
    set width "\[[join $range($level|$port) :]\] "
  }
  switch -- $port {
    clk - axi_clk {}
    scan_en { puts $file "  wire scan_en = 1'b1;" }
    scan_in {
      puts $file "  wire ${width}scan_in = (clk_scan_in & [mask [dict get $clock_chains clk] $chain_count]) | (axi_clk_scan_in & [mask [dict get $clock_chains axi_clk] $chain_count]);"
    }
    default {
      if {$port_direction($level|$port) eq "input"} {
        puts $file "  wire $width$port = 0;"
      } else {
        puts $file "  wire $width$port;"
      }
    }
  }
  lappend connections ".$port\($port\)"
}
puts $file "  $level dut ([join $connections {, }]);"
puts $file "  integer done = 0;"
foreach clock {clk axi_clk} {
  if {[dict get $clock_chains $clock] eq {}} {
    puts $file "  initial done = done + 1;"
    continue
  }
  puts $file "  reg \[[expr {$chain_count - 1}]:0\] ${clock}_pattern \[0:[expr {$cycles - 1}]\];"
  puts $file "  integer ${clock}_cycle;"
  puts $file "  integer ${clock}_file;"
  puts $file "  initial begin"
  puts $file "    \$readmemb(\"$run_dir/${clock}_pattern.txt\", ${clock}_pattern);"
  puts $file "    ${clock}_file = \$fopen(\"$run_dir/${clock}_out.txt\", \"w\");"
  puts $file "    for (${clock}_cycle = 0; ${clock}_cycle < $cycles; ${clock}_cycle = ${clock}_cycle + 1) begin"
  puts $file "      @(negedge $clock);"
  puts $file "      if (${clock}_cycle > 0) \$fdisplay(${clock}_file, \"%b\", scan_out);"
  puts $file "      ${clock}_scan_in = ${clock}_pattern\[${clock}_cycle\];"
  puts $file "      if (${clock}_cycle % 256 == 255) begin"
  puts $file "        \$display(\"scan: $clock cycle %0d of $cycles\", ${clock}_cycle + 1);"
  puts $file "        \$fflush;"
  puts $file "      end"
  puts $file "    end"
  puts $file "    @(negedge $clock);"
  puts $file "    \$fdisplay(${clock}_file, \"%b\", scan_out);"
  puts $file "    \$fclose(${clock}_file);"
  puts $file "    done = done + 1;"
  puts $file "  end"
}
puts $file "  initial begin"
puts $file "    wait (done == 2);"
puts $file "    \$finish;"
puts $file "  end"
puts $file "endmodule"
close $file

# Simulate

puts "scan: compiling $testbench with [join [lmap path $netlists {file tail $path}] {, }]"
set simulation $run_dir/scan_shift.vvp
if {[catch {exec iverilog -g2012 -o $simulation -s scan_shift_tb $testbench {*}$netlists $cell_models {*}$macro_models \
      > $run_dir/iverilog.log 2>@1} message]} {
  puts [exec tail -n 20 $run_dir/iverilog.log]
  stop "iverilog failed, see $run_dir/iverilog.log"
}
set clocks "clk at 10 ns"
if {"axi_clk" in $ports($level)} {
  append clocks " and axi_clk at 20 ns"
}
puts "scan: shifting $cycles cycles with scan_en at 1, $clocks"
file delete {*}[glob -nocomplain $run_dir/*_out.txt]
set simulation_start [clock seconds]
if {[catch {exec vvp -n $simulation >@ stdout 2>@ stderr} message]} {
  stop "vvp failed: $message"
}
puts "scan: simulation took [expr {[clock seconds] - $simulation_start}] s"

# Compare each chain's output with its pattern

foreach clock {clk axi_clk} {
  if {[dict get $clock_chains $clock] eq {}} continue
  set file [open $run_dir/${clock}_out.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] != $cycles} {
    stop "$run_dir/${clock}_out.txt holds [llength $lines] lines, not $cycles"
  }
  foreach chain [dict get $clock_chains $clock] {
    set position [expr {$chain_count - 1 - $chain}]
    set observed($chain) [lmap line $lines { string index $line $position }]
  }
}

# Return the shift length and inversion under which scan_out repeats the
# pattern, or an empty list. Line j of the output holds scan_out after edge j,
# and a chain of n flops shows the bit taken at edge t after edge t+n-1.
proc shift_length {pattern observed} {
  set count [llength $pattern]
  for {set length 1} {$length <= $count - 64} {incr length} {
    set first [lindex $observed [expr {$length - 1}]]
    if {$first ni {0 1}} continue
    set inverted [expr {$first ^ [lindex $pattern 0]}]
    set match 1
    for {set cycle 0} {$cycle + $length - 1 < $count} {incr cycle} {
      set bit [lindex $observed [expr {$cycle + $length - 1}]]
      if {$bit ni {0 1} || ($bit ^ $inverted) != [lindex $pattern $cycle]} {
        set match 0
        break
      }
    }
    if {$match} {
      return [list $length $inverted]
    }
  }
  return {}
}

puts "scan: chain  clock     flops  inverting  shifted  scan_out    result"
set passed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set result $chains($level|$chain)
  set clock [dict get $result clock]
  if {$clock eq {}} {
    set clock -
  }
  set length [dict get $result length]
  set expected_inversion [expr {[dict get $result inverting] % 2}]
  set shifted [shift_length $pattern($chain) $observed($chain)]
  set faults [dict get $result faults]
  if {$shifted eq {}} {
    lappend faults "the pattern never appears at scan_out\[$chain\]"
    set shifted_text "none"
    set polarity "-"
  } else {
    lassign $shifted shifted_length inversion
    set shifted_text $shifted_length
    set polarity [expr {$inversion ? "inverted" : "true"}]
    if {$shifted_length != $length} {
      lappend faults "shifted through $shifted_length flops, but the netlist chain has $length"
    }
    if {$inversion != $expected_inversion} {
      lappend faults "scan_out is $polarity, but the chain has [dict get $result inverting] inverting cells"
    }
  }
  set verdict [expr {$faults eq {} ? "PASS" : "FAIL"}]
  puts [format "scan: %5d  %-8s %6d %10d %8s  %-10s  %s" $chain $clock $length [dict get $result inverting] $shifted_text $polarity $verdict]
  if {$faults eq {}} {
    incr passed
  }
  foreach fault [lrange $faults 0 4] {
    fail "chain $chain: $fault"
  }
  if {[llength $faults] > 5} {
    fail "chain $chain: [expr {[llength $faults] - 5}] more faults"
  }
}

set seconds [expr {[clock seconds] - $started}]
if {$failures ne {}} {
  puts "scan shift $level: FAIL ($passed of $chain_count chains pass, [llength $failures] faults, $seconds s)"
  exit 1
}
puts "scan shift $level: PASS ($chain_count chains, [dict get $flop_counts chained] flops, $seconds s)"
