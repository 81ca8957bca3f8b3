# Hand-off constraints of one mode

source [file join [file dirname [info script]] settings.tcl]

set db_path $::env(HANDOFF_DB)
set sdc_path $::env(HANDOFF_SDC)
set out_path $::env(HANDOFF_OUT)
read_db $db_path

# Load the cells, and the slice's view at the top, so that every name resolves
suppress_message STA 1212
set libs [concat [cell_libs SS] $macro_libs]
if {[info exists ::env(SLICE_ABSTRACT_DIR)]} {
  lappend libs $::env(SLICE_ABSTRACT_DIR)/lag_slice_SS.lib
}
foreach lib $libs {
  read_liberty $lib
}

# Read the mode as sign-off reads it. The flow's session leaves scan_en
# switching, which no signed-off mode does, so its own constraints are not
# shipped.
utl::teeStringBegin
set failed [catch {read_sdc $sdc_path} message]
set log [utl::teeStringEnd]
if {$failed} {
  puts "FAILED: $sdc_path: $message"
  exit 1
}
set misses [regexp -all -inline -line {^.*WARNING STA.*not found.*$} $log]
if {[llength $misses]} {
  puts "FAILED: $sdc_path: [llength $misses] names match nothing"
  exit 1
}

# Write it with every name resolved against the routed netlist
file mkdir [file dirname $out_path]
write_sdc -no_timestamp $out_path
if {![file exists $out_path] || [file size $out_path] == 0} {
  puts "FAILED: $out_path was not written"
  exit 1
}
puts "handoff sdc: wrote $out_path from $sdc_path"
