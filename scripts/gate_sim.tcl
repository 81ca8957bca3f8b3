# Gate-level simulation inputs

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/settings.tcl
set check_dir $repo_dir/build/checks

# Return the netlist of a level's latest stage database, writing it with
# OpenROAD when the database is newer than the netlist
proc latest_netlist {level} {
  global repo_dir check_dir
  set databases [glob -nocomplain -directory $repo_dir/build/$level {[0-9]_*.odb}]
  if {$databases eq {}} {
    error "no stage database in build/$level"
  }
  set latest [lindex [lsort -command compare_stages $databases] end]
  set netlist $check_dir/${level}_[file rootname [file tail $latest]].v
  if {[file exists $netlist] && [file mtime $netlist] >= [file mtime $latest]} {
    return $netlist
  }

  file mkdir $check_dir
  set script $check_dir/write_${level}_netlist.tcl
  set channel [open $script w]
  puts $channel "read_db $latest"
  puts $channel "write_verilog $netlist.tmp"
  close $channel
  puts stderr "netlist: writing $netlist from [file tail $latest]"
  exec openroad -no_init -no_splash -exit -threads 4 $script >@ stderr 2>@ stderr
  file rename -force $netlist.tmp $netlist
  return $netlist
}

# Order stage databases by stage number, then by age
proc compare_stages {a b} {
  scan [file tail $a] %d stage_a
  scan [file tail $b] %d stage_b
  if {$stage_a != $stage_b} {
    return [expr {$stage_a - $stage_b}]
  }
  return [expr {[file mtime $a] - [file mtime $b]}]
}

# Write the kit's cell models once for each threshold flavour. The kit ships
# them for RVT only, and the other flavours have the same functions.
proc write_cell_models {path} {
  global platform_dir cell_lefs
  set model_dir $platform_dir/verilog/stdcell
  set text {}
  foreach name [lsort [glob -directory $model_dir asap7sc7p5t_*.v]] {
    set channel [open $name]
    append text [read $channel]
    close $channel
  }
  set channel [open $model_dir/empty.v]
  append text [read $channel]
  close $channel

  # Keep the user-defined primitives once
  set primitives [regexp -all -inline {\nprimitive .*?endprimitive} $text]
  set primitives [lsort -unique $primitives]
  regsub -all {\nprimitive .*?endprimitive} $text {} text

  # Drop the timing checks and the gates that only serve them, and drive the
  # delayed copies of the inputs directly, as a simulator without timing
  # checks would. This makes the simulation several times faster.
  regsub -all {// Timing\n.*?(?=endmodule)} $text {} text
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*wire\s+delayed_} $line]} {
      regsub -all {delayed_([A-Za-z0-9]+)(?=\s*[,;])} $line {delayed_\1 = \1} line
    }
    lappend lines $line
  }
  set text [join $lines \n]

  # Delay every flop and latch output by 20 ps, because gated and buffered
  # clocks arrive some delta cycles after the ungated ones in a zero-delay
  # simulation, and data would otherwise race through a chain
  regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.02 (\2, \3);} text

  # Add an empty module for each physical cell that the kit has no model for
  set modelled {}
  foreach {match name} [regexp -all -inline -line {^module\s+([A-Za-z0-9_]+)} $text] {
    dict set modelled $name 1
  }
  set physical {}
  foreach lef $cell_lefs {
    set channel [open $lef]
    set macro {}
    foreach line [split [read $channel] \n] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set signal_pins 0
      } elseif {[regexp {^\s*PIN (\S+)} $line -> pin] && $pin ni {VDD VSS}} {
        incr signal_pins
      } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $macro && $signal_pins == 0} {
        regsub {_ASAP7_75t_[A-Z]+$} $macro {_ASAP7_75t_R} twin
        if {![dict exists $modelled $twin]} {
          lappend physical "module $macro;\nendmodule"
        }
      }
    }
    close $channel
  }

  set output [open $path w]
  puts $output "// ASAP7 cell models for simulation, made from the kit's RVT models"
  puts $output "`timescale 1ns/10ps"
  puts $output [join $primitives \n]
  foreach flavour {R L SL} {
    regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" flavour_text
    puts $output $flavour_text
  }
  puts $output [join $physical \n]
  close $output
}

# Return a dict of each model's output pins
proc model_outputs {paths} {
  set outputs {}
  foreach path $paths {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach body [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
      if {![regexp {\mmodule\s+([A-Za-z_][A-Za-z0-9_]*)} $body -> module]} continue
      set pins {}
      foreach {match list} [regexp -all -inline {\moutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_, ]*)} $body] {
        foreach name [split $list ", "] {
          if {$name ne "" && $name ni {input output inout reg wire}} {
            lappend pins $name
          }
        }
      }
      dict set outputs $module $pins
    }
  }
  return $outputs
}

# Run as a command: print a level's latest netlist, or write the cell models
if {[info script] eq $::argv0} {
  lassign $argv command argument
  switch -- $command {
    netlist { puts [latest_netlist $argument] }
    models { write_cell_models $argument }
    default {
      puts stderr "usage: tclsh scripts/gate_sim.tcl netlist LEVEL | models FILE"
      exit 2
    }
  }
}
