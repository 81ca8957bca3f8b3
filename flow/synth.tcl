# Slice synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the cells and macros as black boxes
set ss_libs [cell_libs SS $synth_flavours]
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set options {}
foreach include $::env(INCLUDES) {
  lappend options -I$include
}
foreach define $::env(DEFINES) {
  lappend options -D$define
}
foreach file $::env(RTL_FILES) {
  read_verilog -sv -defer {*}$options $file
}
hierarchy -check -top $top

# Elaborate and flatten without ABC
synth -flatten -top $top -noabc
opt -purge

# Name each register after the signal it drives, so that the netlist
# compares register by register with the RTL
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map the flops to the flops' flavour. Every flop becomes a DFFHQN, which has
# a scan twin, so its inverted output is taken back by an inverter that ABC
# can fold into the logic.
set seq_lib [lindex [lsearch -all -inline $ss_libs *SEQ_LVT*] 0]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map the logic for delay, with buffering and resizing
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set abc_liberty {}
foreach lib $ss_libs {
  lappend abc_liberty -liberty $lib
}
abc {*}$abc_liberty {*}$dont_use_args -constr $constraint_file -D $clock_period_ps \
  -script "+strash;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Tie constants and tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean -purge

# Report
tee -o $report_dir/synth_check.rpt check
set stat_libs {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# Count the cells of each flavour
set channel [open $out_dir/1_synth.v]
set netlist [read $channel]
close $channel
set counts {L 0 R 0 SL 0 macro 0}
foreach {line flavour} [regexp -all -inline -line {^\s+\S+_ASAP7_75t_(L|R|SL)\s} $netlist] {
  dict incr counts $flavour
}
dict set counts macro [llength [regexp -all -inline -line {^\s+fakeregfile_\S+\s} $netlist]]
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set channel [open $report_dir/synth_flavours.rpt w]
puts $channel [format "%-8s %7s %6s" flavour cells share]
foreach flavour {L R SL} {
  set count [dict get $counts $flavour]
  puts $channel [format "%-8s %7d %5.1f%%" [dict get $vt_names $flavour] $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-8s %7d" cells $total]
puts $channel [format "%-8s %7d" macros [dict get $counts macro]]
close $channel
puts "synth: $total cells and [dict get $counts macro] macros"
