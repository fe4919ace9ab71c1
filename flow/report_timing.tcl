# DATABASE AND CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(SRR_STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A SPEF for each corner once the design is routed, the placement estimate before that. They are in
# place before the constraints, whose port budgets read the registers' clock arrival.
set spef_files [expr {[info exists ::env(SRR_STAGE_SPEF)] ? $::env(SRR_STAGE_SPEF) : ""}]
if {$spef_files ne ""} {
  foreach corner {slow fast} spef $spef_files {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
set mode $::env(SRR_REPORT_MODE)
set ::env(SRR_MODE) $mode
read_sdc $::env(SRR_SDC)
if {$spef_files eq ""} {
  estimate_parasitics -placement
}

set report [open $::env(SRR_REPORT) w]
puts $report "Timing of [file tail $::env(SRR_STAGE_ODB)] in mode $mode, propagated clocks"

# SLACK
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
  puts $report [format "  %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $corner $setup $tns $hold]
}

# CLOCK ARRIVAL AT THE REGISTERS
# Latency of each register's clock pin, midway between early and late, macros left out.
foreach {clock corners} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin by_corner} $corners {
      if {[dict exists $by_corner $corner]} {
        lappend times [sta::time_sta_ui [dict get $by_corner $corner]]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-8s %-5s insertion mean %.3f ns, min %.3f, max %.3f, spread %.3f ns over %d registers" \
      $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] \
      [llength $times]]
  }
}

# SRAM CLOCKS AGAINST THEIR READ REGISTERS
# Slow corner, midway between early and late.
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *] {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
  set read_pin [lindex [get_pins -of_objects [get_cells [file rootname $name].rdata*] -filter "lib_pin_name == CLK"] 0]
  set arrivals {}
  foreach pin [list $clock_pin $read_pin] {
    set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend arrivals [sta::time_sta_ui [dict get $latency core_clk slow]]
  }
  puts $report [format "  %-28s A_CLK at %.3f ns, read register clock at %.3f ns" $name {*}$arrivals]
}

# CLOCK-PATH OCV
# The slack that the 5% derates on the clock network cost the worst setup endpoint and the WNS.
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set slack [get_property $worst slack]
set start [get_property $worst startpoint]
set end [get_property $worst endpoint]
set wns [sta::worst_slack_scene [sta::find_scene slow] max]
set_timing_derate -early -clock 1.0
set_timing_derate -late -clock 1.0
set plain [get_property [lindex [find_timing_paths -to $end \
  -path_delay max -scenes slow] 0] slack]
set plain_wns [sta::worst_slack_scene [sta::find_scene slow] max]
puts $report [format "  clock-path OCV %.3f ns on the worst path (%s to %s), %.3f ns on the WNS" \
  [expr {$plain - $slack}] [get_full_name $start] [get_full_name $end] \
  [sta::time_sta_ui [expr {$plain_wns - $wns}]]]
close $report
