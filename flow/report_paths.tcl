# SESSION
source [file join [file dirname [info script]] report_session.tcl]

set report [open $::env(REPORT_FILE) w]
puts $report "Timing at $corner, mode $mode"
puts $report ""
puts $report "Database     $database"
puts $report "Parasitics   $spef"
puts $report "Constraints  $sdc with SRR_MODE=$mode, clocks propagated, recovery and removal checked"
puts $report ""

# WORST PATHS
# Each path group gives its worst endpoints, and an endpoint timed in two groups keeps its worse path.
proc worst_paths {delay count} {
  set found {}
  foreach group [sta::path_group_names] {
    foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count $count \
                    -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      lappend found [list $slack $group [get_full_name $start] [get_full_name $end] $start $end]
    }
  }
  set paths {}
  set seen {}
  foreach path [lsort -real -index 0 $found] {
    set endpoint [lindex $path 3]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend paths $path
  }
  if {![llength $paths]} {
    error "no $delay paths found at $::corner in mode $::mode"
  }
  return [lrange $paths 0 [expr {$count - 1}]]
}

proc print_paths {report title paths} {
  puts $report $title
  puts $report [format "  %10s  %-12s  %-50s  %s" "Slack (ns)" Group Startpoint Endpoint]
  foreach path $paths {
    lassign $path slack group start end
    puts $report [format "  %10.3f  %-12s  %-50s  %s" $slack $group $start $end]
  }
  puts $report ""
}

set path_count 10
if {[string match slow* $corner]} {
  set setup_paths [worst_paths max $path_count]
  print_paths $report "Worst setup paths, one per endpoint" $setup_paths
} else {
  print_paths $report "Worst hold paths, one per endpoint" [worst_paths min $path_count]
}

# SETUP SLACK DISTRIBUTION
# Each endpoint's worst setup slack in 0.1 ns bins, counted in whole picoseconds so that a slack on a bin
# edge falls into the bin above it. Recovery checks at the reset pins are counted apart.
if {[string match slow* $corner]} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "cannot read the slack of a path to [get_full_name [get_property $path endpoint]]: $slack"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [$path check_role]]
    }
  }

  set unconstrained {}
  foreach endpoint [sta::endpoints] {
    if {[dict exists $worst [get_full_name $endpoint]]} {
      continue
    }
    if {[get_property $endpoint is_port]} {
      dict incr unconstrained port
    } else {
      dict incr unconstrained [get_property [get_cells -of_objects $endpoint] ref_name]
    }
  }

  set bins {}
  set recovery {}
  set near 0
  set period [get_property [get_clocks core_clk] period]
  set near_limit [expr {0.05 * $period}]
  dict for {endpoint found} $worst {
    lassign $found slack role
    if {$role eq "recovery"} {
      lappend recovery $slack
      continue
    }
    dict incr bins [expr {round($slack * 1000.0) / 100}]
    if {$slack < $near_limit} {
      incr near
    }
  }
  if {![dict size $bins]} {
    error "no constrained endpoint at $corner in mode $mode"
  }

  # One row a nanosecond and one column a bin. A run of rows with no endpoint takes one line.
  set first [tcl::mathfunc::min {*}[dict keys $bins]]
  set last [tcl::mathfunc::max {*}[dict keys $bins]]
  set constrained [tcl::mathop::+ {*}[dict values $bins]]
  puts $report "Endpoint setup slack, $constrained endpoints, count per 0.1 ns bin"
  set columns [lmap column {0 1 2 3 4 5 6 7 8 9} {format %6s +0.$column}]
  puts $report [format "  %-10s%s" "Slack (ns)" [join $columns ""]]
  set empty_from ""
  for {set row [expr {$first / 10}]} {$row <= $last / 10} {incr row} {
    set line [format "  %6.1f    " $row]
    set total 0
    for {set column 0} {$column < 10} {incr column} {
      set bin [expr {10 * $row + $column}]
      set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
      incr total $count
      if {$bin < $first || $bin > $last} {
        append line [format %6s ""]
      } else {
        append line [format %6d $count]
      }
    }
    if {$total == 0} {
      if {$empty_from eq ""} {
        set empty_from $row
      }
      continue
    }
    if {$empty_from ne ""} {
      puts $report [format "  %6.1f to %.1f  no endpoint" $empty_from [expr {$row - 0.1}]]
      set empty_from ""
    }
    puts $report [string trimright $line]
  }
  puts $report ""
  if {[llength $recovery]} {
    puts $report [format "Recovery checks at reset pins, not in the bins: %d endpoints, worst slack %.3f ns" \
      [llength $recovery] [tcl::mathfunc::min {*}$recovery]]
  }
  set by_cell {}
  foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $unconstrained] {
    lappend by_cell "$count $cell"
  }
  puts $report "Unconstrained endpoints: [tcl::mathop::+ 0 {*}[dict values $unconstrained]] ([join $by_cell {, }])"
  puts $report [format "Setup endpoints with slack below %.3f ns (5%% of the core_clk period of %.3f ns): %d" \
    $near_limit $period $near]
  puts $report ""

  # CROSSINGS
  # The longest path each way between the asynchronous clocks, against the one-period bound of the
  # constraints. The bound ignores clock latency, so the arrival starts at the launching clock pin.
  if {$mode eq "func"} {
    puts $report "Longest crossing paths (max delay, clock latency excluded)"
    puts $report [format "  %-22s  %10s  %10s  %-50s  %s" Direction "Delay (ns)" "Slack (ns)" Startpoint Endpoint]
    foreach {from to} {ring_clk core_clk core_clk ring_clk} {
      set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "no crossing path found from $from to $to"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set delay [expr {1e9 * [$path data_arrival_time]}]
      puts $report [format "  %-22s  %10.3f  %10.3f  %-50s  %s" "$from to $to" $delay $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report ""
  }

  # WORST SETUP PATH
  lassign [lindex $setup_paths 0] slack group start_name end_name start end
  puts $report "Worst setup path"
  close $report
  # core_clk and ring_clk are asynchronous, so the timer's warning that they share no period stays out of
  # the report.
  suppress_message STA 1010
  report_checks -path_delay max -path_group [list $group] -from $start -to $end \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
} else {
  close $report
}
puts "report written to $::env(REPORT_FILE)"
