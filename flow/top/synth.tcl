# Top synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]

# Read the cells and macros as black boxes
set ss_libs [cell_libs SS]
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
foreach file $::env(TOP_RTL_FILES) {
  read_verilog -sv -defer -Irtl $file
}
hierarchy -check -top $top_design

# Keep the slice as a black box, which the top places as a hardened block
blackbox $slice_design
hierarchy -check -top $top_design

# Elaborate and flatten without ABC
synth -flatten -top $top_design -noabc
opt -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map the flops
set seq_lib [lindex [lsearch -all -inline $ss_libs *SEQ_LVT*] 0]
set dont_use_args {}
foreach pattern $top_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map the logic for delay
setundef -zero
set constraint_file $build_dir/abc.constr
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
set report_dir $build_dir/reports
file mkdir $report_dir
tee -o $report_dir/synth_check.rpt check
set stat_libs {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
