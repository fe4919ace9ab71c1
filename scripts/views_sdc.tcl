# LIBRARIES
# All three corners are loaded, so that the port budgets' reference register is the one nearest the mean
# clock arrival at every corner.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
define_corners {*}[dict keys $corners]
dict for {corner sram_corner} $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner ${sram_lib}_$sram_corner.lib
}

# DATABASE AND PARASITICS
read_db $::env(VIEWS_DB)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(VIEWS_SPEF_DIR)/$corner.spef
}

# CONSTRAINTS
set mode $::env(VIEWS_MODE)
set ::env(SRR_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FLOW_SDC)
set_propagated_clock [all_clocks]

# INPUT TRANSITIONS
# The Liberty views are written without driving cells, so that no arc carries a driver's delay. Each input
# then gets the transition that the constraints' driving cell gives it here, corner by corner.
if {[info exists ::env(VIEWS_TRANSITIONS)]} {
  sta::worst_slack_cmd max
  set transitions [open $::env(VIEWS_TRANSITIONS) w]
  puts $transitions "# corner\tport\trise_ns\tfall_ns"
  foreach corner [dict keys $corners] {
    set scene [list [sta::find_scene $corner]]
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
      set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
      set rise [$vertex slew_scenes_string rise $scene max 0 6]
      set fall [$vertex slew_scenes_string fall $scene max 0 6]
      puts $transitions [join [list $corner $port $rise $fall] \t]
    }
  }
  close $transitions
}

# RESOLVED COPY
# The timer writes what it holds, so the budgets come out with their reference pin and nothing is sourced.
# The clock ports' driving cell is dropped, because the SoC drives those pins itself and the timing model
# would otherwise carry the driver's delay in every arc.
set resolved $::env(VIEWS_SDC).full
write_sdc -no_timestamp $resolved

set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set reader [open $resolved]
set writer [open $::env(VIEWS_SDC) w]
set dropped {}
while {[gets $reader line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    lappend dropped $port
    continue
  }
  puts $writer $line
}
close $reader
close $writer
file delete $resolved

if {[lsort $dropped] ne $clock_ports} {
  puts "FAIL driving cell found on [lsort $dropped], expected on the clock ports $clock_ports"
  exit 1
}

# SELF-CONTAINED
# The copy must read alone on another machine: no sourced file, environment variable or local path.
set reader [open $::env(VIEWS_SDC)]
set text [read $reader]
close $reader
if {[regexp -line {^\s*(source|read_sdc|include)\s.*$|^.*::env.*$|^.*\s/(opt|work|var|tmp|home|usr)/.*$} $text line]} {
  puts "FAIL the resolved constraints still depend on this machine: $line"
  exit 1
}
puts "$mode constraints written to $::env(VIEWS_SDC), without the driving cell on [join $clock_ports {, }]"
