# Slack of revision E's changed paths, before and after the ECO
#
# Reads one top database (PATHS_DB, with its final.spef beside it) and, for
# each pin that the ECO rewired (the "drive PIN/A in place of NET" clauses of
# PATHS_SUMMARY, the ECO's eco_summary.rpt), reports the worst setup slack at
# the slow corner and the worst hold slack at the fast corner of the paths
# through that pin, in functional mode (scan_en at 0). Run it once on
# revision D's top (before) and once on revision E's (after). The paths
# themselves go to the file beside PATHS_OUT named *_paths.rpt. It fails when
# the summary names no pin, when a pin is missing or when a pin has no path.
#
# Usage: OUT_DIR=dir SDC=... SLICE_ABSTRACT_DIR=... PATHS_DB=dir/final.odb
#        PATHS_SUMMARY=eco_summary.rpt PATHS_OUT=file openroad -exit reve_paths.tcl

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow openroad.tcl]
source [file join $script_dir .. flow top settings.tcl]
set_thread_count $openroad_threads

set db_file $::env(PATHS_DB)
set summary $::env(PATHS_SUMMARY)
set out_file $::env(PATHS_OUT)

# The rewired pins, one for each slice
set pins {}
set f [open $summary]
foreach line [split [read $f] "\n"] {
  if {[regexp {^slice ([0-9]+): .* drives? (\S+)/(\S+) in place of ([^\s;]+)} $line -> slice inst pin old]} {
    lappend pins [list $slice $inst $pin $old]
  }
}
close $f
if {[llength $pins] == 0} {
  puts "paths: no rewired pin found in $summary"
  exit 1
}

read_views
read_slice_views
read_db $db_file
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner [file join [file dirname $db_file] final.spef]
}
set_case_analysis 0 [get_ports scan_en]

# The worst path through a pin, as report_checks prints it
proc report_checks_string {through delay corner} {
  set file [file tempfile name]
  close $file
  report_checks -through $through -path_delay $delay -corner $corner -format full_clock_expanded -digits 1 > $name
  set f [open $name]
  set text [read $f]
  close $f
  file delete $name
  return $text
}

set details [open [file rootname $out_file]_paths.rpt w]
set status 0
set lines [list "paths through the rewired pins of [file normalize $db_file]"]
foreach entry $pins {
  lassign $entry slice inst pin old
  set name [string map {[ \\[ ] \\]} $inst]/$pin
  set through [get_pins -quiet $name]
  if {[llength $through] == 0} {
    lappend lines "slice $slice: pin $inst/$pin is missing"
    set status 1
    continue
  }
  set driver [get_full_name [get_nets -of_objects $through]]
  # A later search frees the paths of an earlier one: read each slack at once
  set setup_path [lindex [find_timing_paths -through $through -path_delay max -corner slow] 0]
  set setup [expr {$setup_path eq "" ? "" : [get_property $setup_path slack]}]
  set hold_path [lindex [find_timing_paths -through $through -path_delay min -corner fast] 0]
  set hold [expr {$hold_path eq "" ? "" : [get_property $hold_path slack]}]
  if {$setup eq "" || $hold eq ""} {
    lappend lines "slice $slice: no timed path through $inst/$pin"
    set status 1
    continue
  }
  lappend lines [format "slice %s: %s/%s on net %s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
    $slice $inst $pin $driver $setup $hold]
  puts $details "slice $slice: $inst/$pin"
  puts $details [report_checks_string $through max slow]
  puts $details [report_checks_string $through min fast]
}
close $details
set f [open $out_file w]
puts $f [join $lines "\n"]
close $f
puts [join $lines "\n"]
exit $status
