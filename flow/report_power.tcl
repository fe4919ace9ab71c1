# LIBRARIES AND DATABASE
# Typical corner, as sign-off's power figure, with placement parasitics on a flow stage's database.
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
foreach file [list $database $activity] {
  if {![file exists $file]} {
    error "cannot read $file: no such file"
  }
}
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_db $database

set ::env(SRR_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The activity file holds toggle rate and duty of every pin of the netlist that sign-off simulated, by
# name. Cells that the stage added or renamed since (clock and repair buffers) are not in it; a buffer's
# pins take the activity of the first annotated pin upstream, so a gated branch toggles with its gate.
namespace eval ::so {}
source $activity
set annotated 0
set inherited 0
set missing {}
proc upstream_activity {pin} {
  set seen 0
  while {$seen < 64} {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      return $::so::activity($name)
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return {}
    }
    if {[get_property $pin direction] eq "input"} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $drivers]} {
        set port [get_ports -quiet -of_objects $net]
        if {$port ne "" && [info exists ::so::activity([get_full_name $port])]} {
          return $::so::activity([get_full_name $port])
        }
        return {}
      }
      set pin [lindex $drivers 0]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
        return {}
      }
      set pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    }
    incr seen
  }
  return {}
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    incr annotated
    continue
  }
  set found [upstream_activity $pin]
  if {[llength $found]} {
    sta::set_power_pin_activity $pin {*}$found
    incr inherited
  } else {
    lappend missing [get_full_name $pin]
  }
}

# Sign-off asks the workload for 95% of the pins, and so does this estimate.
set total [expr {$annotated + $inherited + [llength $missing]}]
if {$annotated + $inherited < 0.95 * $total} {
  error "the activity covers [expr {$annotated + $inherited}] of $total pins, under 95%"
}

# REPORT
set out [open $report w]
puts $out "Stage power estimate: [file tail $database], typical corner, placement parasitics"
puts $out "activity: [file normalize $activity]"
puts $out [format "pins: %d annotated, %d from upstream, %d propagated by the timer" $annotated $inherited \
  [llength $missing]]
close $out
report_power >> $report
set out [open $report a]
foreach pin [lrange $missing 0 19] {
  puts $out "propagated: $pin"
}
close $out
puts "report written to $report"
