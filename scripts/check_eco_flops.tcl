# New registers of an ECO on the existing clock leaves and scan chains

set start_odb $::env(ECO_START_ODB)
set final_odb $::env(ECO_FINAL_ODB)
set expected [expr {[info exists ::env(ECO_NEW_REGISTERS)] ? $::env(ECO_NEW_REGISTERS) : 2}]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "eco flops: pass: $message"
  } else {
    puts "eco flops: FAIL: $message"
    incr failures
  }
}

proc stop {message} {
  puts "eco flops: FAIL: $message"
  puts "eco flops: FAIL"
  exit 1
}

foreach file [list $start_odb $final_odb] {
  if {![file exists $file]} {
    stop "no database $file"
  }
}

# Read the final database as the design, and the start beside it
read_db $final_odb
set final [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start [[$start_db getChip] getBlock]

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "SDF*" $master] || [string match "DFF*" $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a net back through buffers to the cell or port that drives it
proc source_of {net} {
  while 1 {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return [list port [$net getName]]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Return the registers and ports that a net reaches through buffers
proc loads_of {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found [list [[$iterm getMTerm] getName] $inst]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers that the start lacks
set new_registers {}
foreach inst [$final getInsts] {
  if {[is_register $inst] && [$start findInst [$inst getName]] eq "NULL"} {
    lappend new_registers $inst
  }
}
check [expr {[llength $new_registers] == $expected}] \
  "[llength $new_registers] new registers, $expected expected: [lmap inst $new_registers { $inst getName }]"

# No cell that drives a register's clock pin is new
set clock_drivers {}
foreach inst [$final getInsts] {
  if {![is_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    dict set clock_drivers [$driver getName] $driver
  }
}
set new_drivers [lmap name [dict keys $clock_drivers] { expr {[$start findInst $name] eq "NULL" ? $name : [continue]} }]
check [expr {[llength $new_drivers] == 0}] \
  "[dict size $clock_drivers] cells drive register clock pins, [llength $new_drivers] of them new [lrange $new_drivers 0 4]"

foreach inst $new_registers {
  set name [$inst getName]

  # Clocked from a leaf net of the start's tree, driven by the same buffer
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    check 0 "$name has no clock"
    continue
  }
  set driver [driver_of $clock]
  set old_net [$start findNet [$clock getName]]
  set old_driver [expr {$old_net eq "NULL" ? "" : [driver_of $old_net]}]
  check [expr {$driver ne "" && $old_driver ne "" && [$driver getName] eq [$old_driver getName] \
      && [string match "BUF*" [[$driver getMaster] getName]]}] \
    "$name is clocked by [$clock getName], a leaf net of the start's tree driven by [expr {$driver eq "" ? "nothing" : [$driver getName]}]"

  # Shifted from a register or a scan input, and into a register's scan input
  # or a scan output
  set scan_enable [[$inst findITerm SE] getNet]
  check [expr {$scan_enable ne "NULL" && [$start findNet [$scan_enable getName]] ne "NULL"}] \
    "$name takes its scan enable from an existing net"
  lassign [source_of [[$inst findITerm SI] getNet]] kind source
  set from_chain [expr {($kind eq "inst" && [is_register $source]) || ($kind eq "port" && [string match "scan_in*" $source])}]
  check $from_chain "$name shifts in from [expr {$kind eq "inst" ? [$source getName] : $source}]"
  set onward 0
  foreach load [loads_of [[$inst findITerm QN] getNet]] {
    lassign $load pin target
    if {($pin eq "SI" && [is_register $target]) || ($pin eq "port" && [string match "scan_out*" $target])} {
      incr onward
    }
  }
  check [expr {$onward == 1}] "$name shifts out to $onward scan inputs or outputs"
}

if {$failures} {
  puts "eco flops: FAIL ($failures checks failed)"
  exit 1
}
puts "eco flops: PASS"
