# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib

# DATABASE
set database $::env(ENABLE_DB)
if {[catch {read_db $database} message]} {
  puts "cannot read $database: $message"
  exit 2
}
set clock_tree [expr {[llength [get_nets -quiet clknet_*]] > 0}]
if {$clock_tree} {
  set ::clock_tree_built 1
}

# CONSTRAINTS WITHOUT EXCEPTIONS
# Exceptions are held back while the constraints are read, then applied one at a time after a first
# timing pass. An exception that removes a path of either group or changes its timing covers it.
set held {}
proc hold_exception {command args} {
  lappend ::held [list [file tail [info script]] $command $args]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command {}
  interp alias {} ::$command {} hold_exception $command
}

set ::env(SRR_MODE) func
foreach sdc $::env(ENABLE_SDC) {
  read_sdc $sdc
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted parasitics, one SPEF a corner, when ENABLE_SPEF_SLOW and ENABLE_SPEF_FAST are given
if {[info exists ::env(ENABLE_SPEF_SLOW)] && [info exists ::env(ENABLE_SPEF_FAST)]} {
  set parasitics "read from [file tail $::env(ENABLE_SPEF_SLOW)] and [file tail $::env(ENABLE_SPEF_FAST)]"
  read_spef -corner slow $::env(ENABLE_SPEF_SLOW)
  read_spef -corner fast $::env(ENABLE_SPEF_FAST)
} else {
  set parasitics "estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# PATH GROUPS
# Each startpoint is timed on its own, so that an exception on one of several startpoints of an
# endpoint cannot hide behind the worst path.
set enable_from [get_cells {u_front.u_input.smp_valid_q* u_front.u_sequencer.fifo_ne_q* u_front.u_sequencer.flush_q*}]
set broadcast_from [get_cells u_front.u_template.tmpl_q*]
set broadcast_to [get_cells u_front.g_group*.u_group.tmpl_q*]
set groups [dict create enable [list $enable_from {}] broadcast [list $broadcast_from [list -to $broadcast_to]]]

# The second broadcast stage starts at each group's template register and at the add and first flags
# that the group retimes from it. It ends at the data pins of the lanes' registers and the enable pins
# of their clock gates, because the scan chains join neighbouring groups through the scan data pins.
set lanes_from [get_cells {u_front.g_group*.u_group.tmpl_q* u_front.g_group*.u_group.acc_add_q*
  u_front.g_group*.u_group.acc_first_q*}]
set lanes_to [get_pins {u_front.g_group*.u_group.g_lane*.u_lane.*/D u_front.g_group*.u_group.g_lane*.u_lane.*/GATE}]
dict set groups lanes [list $lanes_from [list -to $lanes_to]]

proc time_group {starts to} {
  set found {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      foreach start $starts {
        foreach path [find_timing_paths -from $start {*}$to -path_delay $delay -corner $corner \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set key [list $corner $delay [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
          set required [format %.4f [sta::time_sta_ui [$path data_required_time]]]
          set arrival [format %.4f [sta::time_sta_ui [$path data_arrival_time]]]
          dict set found $key [list [get_property $path slack] $required $arrival]
        }
      }
    }
  }
  return $found
}

set timed {}
dict for {group selection} $groups {
  dict set timed $group [time_group {*}$selection]
}

# EXCEPTIONS ONE BY ONE
proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    set names {}
    foreach item $argument {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        lappend names [expr {$type in {Pin Instance Net} ? [get_full_name $item] : [get_name $item]}]
      }
    }
    if {![llength $names]} {
      lappend words $argument
    } elseif {[llength $names] > 2} {
      lappend words "{[lindex $names 0] and [expr {[llength $names] - 1}] more}"
    } else {
      lappend words "{[join $names { }]}"
    }
  }
  return [join $words]
}

set failures {}
foreach exception $held {
  lassign $exception where command arguments
  ::sta::$command {*}$arguments
  dict for {group selection} $groups {
    set before [dict get $timed $group]
    set after [time_group {*}$selection]
    set touched {}
    dict for {key value} $before {
      if {![dict exists $after $key] || [lrange [dict get $after $key] 1 2] ne [lrange $value 1 2]} {
        dict set touched [lrange $key 2 3] 1
      }
    }
    if {[dict size $touched]} {
      lappend failures "$where $command [describe $arguments] covers [dict size $touched] $group paths"
    }
    dict set timed $group $after
  }
}

# SUMMARY
set rows {}
set lane_groups {}
set lane_group_counts {}
set lanes_reached {}
set lanes_crossed {}
dict for {group paths} $timed {
  set endpoints {}
  set worst {}
  dict for {key value} $paths {
    lassign $key corner delay start end
    set slack [lindex $value 0]
    if {![dict exists $worst $corner $delay] || $slack < [dict get $worst $corner $delay]} {
      dict set worst $corner $delay $slack
    }
    if {$corner eq "slow" && $delay eq "max"} {
      dict set endpoints $end 1
      if {$group eq "lanes"} {
        regexp {g_group\[(\d+)\]} $start -> start_group
        regexp {g_group\[(\d+)\]\.u_group\.g_lane\[(\d+)\]} $end -> end_group lane
        if {$start_group == $end_group} {
          dict set lanes_reached $end_group $lane 1
        } else {
          dict set lanes_crossed "$start_group to $end_group" 1
        }
      }
    }
  }

  set gates 0
  foreach end [dict keys $endpoints] {
    set pin [get_pins $end]
    if {[get_property [$pin instance] ref_name] eq "sg13g2_slgcp_1"} {
      incr gates
    }
    if {$group eq "broadcast" && [regexp {g_group\[(\d+)\]} $end -> lane_group]} {
      dict incr lane_groups $lane_group
    }
  }
  set count [dict size $endpoints]
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      if {[dict exists $worst $corner $delay]} {
        lappend slacks [format %.3f [dict get $worst $corner $delay]]
      } else {
        lappend slacks -
      }
    }
  }
  lappend rows [format "%-10s %9d %12d %9d %10s %10s %10s %10s" $group $count $gates [expr {$count - $gates}] {*}$slacks]
  if {$count == 0} {
    lappend failures "group $group has no path"
  }
}

set group_count [llength [lsort -unique [lmap cell $broadcast_to {regsub {\].*} [get_full_name $cell] {]}}]]]
foreach lane_group [lsort -integer [dict keys $lane_groups]] {
  lappend lane_group_counts "$lane_group: [dict get $lane_groups $lane_group]"
}
if {[dict size $lane_groups] < $group_count} {
  lappend failures "broadcast reaches [dict size $lane_groups] of $group_count lane groups"
}

set lane_counts {}
for {set lane_group 0} {$lane_group < $group_count} {incr lane_group} {
  set reached [expr {[dict exists $lanes_reached $lane_group] ? [dict size [dict get $lanes_reached $lane_group]] : 0}]
  lappend lane_counts "$lane_group: $reached"
  if {$reached < 4} {
    lappend failures "lane group $lane_group's template registers reach $reached of its 4 lanes"
  }
}
foreach crossing [dict keys $lanes_crossed] {
  lappend failures "lane broadcast runs from lane group $crossing"
}

# REPORT
set report_file $::env(ENABLE_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Enable and template broadcast paths, func mode"
puts $report ""
puts $report "Database     $database"
puts $report "Constraints  [join $::env(ENABLE_SDC) {, }]"
puts $report "Corners      slow (setup and hold), fast (setup and hold)"
puts $report "Parasitics   $parasitics"
puts $report "Clocks       [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $report ""
puts $report [format "%-10s %-58s %s" Group From To]
puts $report [format "%-10s %-58s %s" enable "u_input.smp_valid_q, u_sequencer.fifo_ne_q, flush_q" "every endpoint"]
puts $report [format "%-10s %-58s %s" broadcast "u_template.tmpl_q" "g_group\[*\].u_group.tmpl_q"]
puts $report [format "%-10s %-58s %s" lanes "g_group\[*\].u_group.tmpl_q, acc_add_q, acc_first_q" \
  "D and GATE pins of the group's own g_lane\[*\]"]
puts $report ""
puts $report "Slack in ns, worst over the group's endpoints"
puts $report ""
puts $report [format "%-10s %9s %12s %9s %10s %10s %10s %10s" Group Endpoints "Gate enables" Registers \
  "Setup slow" "Hold slow" "Setup fast" "Hold fast"]
puts $report [join $rows "\n"]
puts $report ""
puts $report "Broadcast endpoints by lane group: [join $lane_group_counts {, }]"
puts $report "Lanes reached by each lane group's registers: [join $lane_counts {, }]"
puts $report ""
puts $report "Exceptions in the constraints: [llength $held]"
foreach exception $held {
  lassign $exception where command arguments
  puts $report "  $where $command [describe $arguments]"
}
puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
} else {
  puts $report "No exception covers an enable or broadcast path."
}
close $report

# WORST PATHS
foreach {group corner delay} {enable slow max enable fast min broadcast slow max broadcast fast min
                               lanes slow max lanes fast min} {
  lassign [dict get $groups $group] from to
  if {![llength $from]} {
    continue
  }
  report_checks -from $from {*}$to -corner $corner -path_delay $delay -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report_file
}

puts [join $rows "\n"]
foreach failure $failures {
  puts "FAIL $failure"
}
puts "report written to $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
