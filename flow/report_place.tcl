# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks, scan flops and clock gates in, 5% OCV and the sign-off uncertainty from the constraints.
set flow_dir [file dirname [file normalize [info script]]]
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SRR_PLACED_ODB)
set ::env(SRR_MODE) func
read_sdc $::env(SRR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(SRR_REPORT) w]
puts $report "Placed timing, slow corner, func mode, ideal clocks: [file tail $::env(SRR_PLACED_ODB)]"
puts $report ""

# WORST PATH OF EACH GROUP
set summary {}
foreach group {enable broadcast core_clk ring_clk asynchronous} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    lappend summary [format "%-14s %10s" $group "no path"]
    continue
  }
  set path [lindex $paths 0]
  lappend summary [format "%-14s %10.3f  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "Group          Slack (ns)  Worst path"
puts $report [join $summary "\n"]
puts $report ""
puts $report "WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# CELL COUNT
set cells 0
set buffers 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    incr buffers
  }
  if {[$master isSequential]} {
    incr flops
  }
}
puts $report "Cells $cells, without buffers [expr {$cells - $buffers}], sequential $flops"
close $report

foreach group {enable broadcast core_clk} {
  report_checks -path_group $group -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(SRR_REPORT)
}

# PICTURE
gui::show "source $flow_dir/picture.tcl" false
