# SESSION
source [file join [file dirname [info script]] report_session.tcl]

# WORST SETUP AND HOLD
# One line each: check, slack in ns, endpoint. An empty session is an error, never a slack.
set report [open $::env(REPORT_FILE) w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path at $corner in mode $mode"
  }
  set path [lindex $paths 0]
  puts $report [format "%s %.3f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "report written to $::env(REPORT_FILE)"
