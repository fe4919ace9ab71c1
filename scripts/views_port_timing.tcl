# PORT GROUPS
set groups {
  sample    {input  {smp_data* smp_valid}}
  keystream {input  {ks_data* ks_valid}}
  ks_ready  {output {ks_ready}}
  result    {output {res_data* res_valid}}
  res_ready {input  {res_ready}}
  ring_in   {input  {ring_si ring_shift ring_capture ring_update}}
  ring_out  {output {ring_so}}
  scan_in   {input  {scan_in*}}
  scan_out  {output {scan_out*}}
}
set mode $::env(VIEWS_MODE)
if {$mode ne "shift"} {
  set groups [dict remove $groups scan_in scan_out]
}
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set result [open $::env(VIEWS_RESULT) w]

proc fail {message} {
  puts "FAIL $message"
  exit 2
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
array set sram_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib

if {$side eq "flat"} {
  # FLAT DATABASE
  # Sign-off's order: parasitics, the committed constraints with the mode's variables, propagated clocks,
  # then the parasitics again, since a load set by the constraints reaches the nets only on a new read.
  read_liberty ${sram_lib}_$sram_corner($corner).lib
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  set ::env(SRR_MODE) $mode
  read_sdc $::env(VIEWS_FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # REFERENCE REGISTERS
  # The timer's own copy of the constraints names the register that each clock's budgets count from.
  set written $::env(VIEWS_RESULT).sdc
  write_sdc -no_timestamp $written
  set references {}
  set reader [open $written]
  while {[gets $reader line] >= 0} {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $reader
  file delete $written

  sta::worst_slack_cmd max
  dict for {clock pin} $references {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    puts $result [join [list reference $clock $pin [format %.6f [expr {$late * 1e9}]] [format %.6f [expr {$early * 1e9}]]] \t]
  }
  if {[lsort [dict keys $references]] ne {core_clk ring_clk}} {
    fail "reference registers found for [dict keys $references] only"
  }
} else {
  # MODEL TOP
  # srr_rx as one instance of its Liberty cell, each pin on a top port of the same name
  read_liberty $::env(VIEWS_LIBERTY)
  set cell [sta::find_liberty_cell srr_rx]
  if {$cell eq "NULL"} {
    fail "no cell srr_rx in $::env(VIEWS_LIBERTY)"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      regexp {\[\d+:\d+\]$} [$port bus_name] range
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set top_file $::env(VIEWS_RESULT).v
  set top [open $top_file w]
  puts $top "module handoff_top ([join $names {, }]);"
  puts $top [join $declarations "\n"]
  puts $top "  srr_rx u_block ([join $connections {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design handoff_top

  # MODEL CONSTRAINTS
  # Every input has the flow's driving cell, the clock ports too, as in flat timing. The 5% derates reach
  # the model's delay arcs as any cell's, and its input checks already carry them.
  set core_period [expr {$mode eq "shift" ? 50.0 : 7.299}]
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
  set_propagated_clock [all_clocks]

  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.02 [all_outputs]

  # PORT BUDGETS
  # Flat timing counts each budget from its reference register's clock arrival, late for -max and early
  # for -min, so the top adds that arrival as flat timing saw it.
  set reader [open $::env(VIEWS_FLAT_RESULT)]
  set references {}
  while {[gets $reader line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lrange $fields 3 4]
    }
  }
  close $reader
  if {[lsort [dict keys $references]] ne {core_clk ring_clk}} {
    fail "reference arrivals missing in $::env(VIEWS_FLAT_RESULT)"
  }
  proc budget {direction clock ports late_budget early_budget} {
    lassign [dict get $::references $clock] late early
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set_${direction}_delay -clock $clock -max [expr {$late_budget + $sign * $late}] [get_ports $ports]
    set_${direction}_delay -clock $clock -min [expr {$early_budget + $sign * $early}] [get_ports $ports]
  }
  budget input core_clk {smp_data* smp_valid} 2.6 0.0
  budget input core_clk {ks_data* ks_valid} 3.6 0.0
  budget output core_clk ks_ready 3.6 0.0
  budget output core_clk {res_data* res_valid} 3.3 0.0
  budget input core_clk res_ready 3.3 0.0
  budget input ring_clk {ring_si ring_shift ring_capture ring_update} 20.0 0.0
  budget output ring_clk ring_so 20.0 0.0
  set scan_input_budget [expr {$mode eq "shift" ? 20.0 : 2.6}]
  set scan_output_budget [expr {$mode eq "shift" ? 20.0 : 3.3}]
  budget input core_clk scan_in* $scan_input_budget 0.0
  budget output core_clk scan_out* $scan_output_budget 0.0
}

# WORST SLACK BY GROUP
proc worst {direction ports delay} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $through [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set worst [list $slack "$start -> $end"]
    }
  }
  return $worst
}

dict for {group selection} $groups {
  lassign $selection direction ports
  set setup [worst $direction $ports max]
  set hold [worst $direction $ports min]
  if {![llength $setup] || ![llength $hold]} {
    fail "$side $mode $corner: port group $group has no constrained path"
  }
  puts $result [join [list group $group [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $hold 1]] \t]
  puts [format "%-5s %-5s %-16s %-10s setup %8.3f  hold %8.3f" $side $mode $corner $group [lindex $setup 0] [lindex $hold 0]]
}
close $result
