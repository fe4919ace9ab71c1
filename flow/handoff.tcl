# LIBRARIES
# One corner a session, since with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set sram_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib

read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# The mode's resolved constraints without their driving cells, since write_timing_model would count a
# driver's delay into every arc of its port. Each input gets the transition that the driver gave it.
set constraints $work/${mode}_$corner.sdc
set reader [open $::env(HANDOFF_SDC)]
set writer [open $constraints w]
while {[gets $reader line] >= 0} {
  if {![string match {set_driving_cell *} $line]} {
    puts $writer $line
  }
}
close $reader
close $writer
read_sdc $constraints
if {[info exists ::env(HANDOFF_EXTRA_SDC)]} {
  read_sdc $::env(HANDOFF_EXTRA_SDC)
}

set reader [open $::env(HANDOFF_TRANSITIONS)]
while {[gets $reader line] >= 0} {
  lassign [split $line \t] transition_corner port rise fall
  if {$transition_corner eq $corner} {
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
  }
}
close $reader

# PARASITICS
# Sign-off's own extraction at this corner
read_spef $::env(HANDOFF_SPEF)

# OUTPUT DRIVERS
# Each output's limit is that of the cell that drives it inside the block. The script also reads the port
# net's capacitance from the SPEF itself, to fail a view whose block already loads a driver past its limit,
# because asking the timer for it here changes the output arcs that write_timing_model gives afterwards.
set block [ord::get_db_block]
set scene [sta::find_scene default]
set drivers $work/${mode}_$corner.drivers
set writer [open $drivers w]
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set sources [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $sources] != 1} {
    puts "FAIL $port is driven by [llength $sources] pins inside the block"
    exit 1
  }
  set internal 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set internal [expr {$internal + [[$load liberty_port] capacitance $scene max]}]
  }
  puts $writer [join [list $port [get_full_name $net] [get_full_name $sources] \
    [get_property [get_cells -of_objects $sources] ref_name] [get_property $sources lib_pin_name] \
    [format %.6f [expr {$internal * 1e12}]]] \t]
}
close $writer

# INPUT RECEIVERS
# Each input's max_transition is the kit's limit at the cell pins that the port drives inside the block.
set receivers $work/${mode}_$corner.receivers
set writer [open $receivers w]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    puts $writer [join [list $port [get_full_name $load] [get_property [get_cells -of_objects $load] ref_name] \
      [get_property $load lib_pin_name]] \t]
  }
}
close $writer

# TIMING MODEL
set nominal $work/${mode}_$corner.lib
write_timing_model -library_name srr_rx_${mode}_$corner -cell_name srr_rx $nominal

# INPUT CHECKS WITH OCV
# write_timing_model leaves the 5% derates out. The SoC derates the model's delay arcs like any cell's, but
# a setup or hold check at an input needs late data against an early clock, or the reverse, which no derate
# on the model can give. Each input's checks are therefore timed here with the derates, as data delay to
# the check less the capture clock's delay plus the margin, and replace the model's values.
set measured [open $work/${mode}_$corner.checks w]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        set worst {}
        set bounded 0
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                       -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay]} {
            set bounded 1
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set capture [$end target_clk_delay]
          set margin [$end margin]
          set value [expr {($check eq "setup" ? $data - $capture : $capture - $data) + $margin}]
          if {![llength $worst] || $value > $worst} {
            set worst $value
          }
        }
        if {[llength $worst]} {
          puts $measured [join [list $port $clock $check $edge [format %.5f [expr {$worst * 1e9}]]] \t]
        } elseif {$bounded} {
          puts $measured [join [list $port $clock $check $edge bounded] \t]
        }
      }
    }
  }
}
close $measured

set checked $work/${mode}_$corner.checked.lib
exec python3 $::env(HANDOFF_SCRIPTS)/views_liberty_checks.py $nominal $work/${mode}_$corner.checks \
  $checked >@ stdout 2>@ stderr

# SUPPLIES, AREA AND PIN LIMITS
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER  { set power [$bterm getName] }
    GROUND { set ground [$bterm getName] }
  }
}
exec python3 $::env(HANDOFF_SCRIPTS)/views_liberty_cell.py --liberty $checked --output $::env(HANDOFF_LIBERTY) \
  --kit-liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib --drivers $drivers --receivers $receivers \
  --spef $::env(HANDOFF_SPEF) \
  --corner $corner --die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  --power $power --ground $ground >@ stdout 2>@ stderr

# ABSTRACT AND CDL
# Written once, from the session that names them. The CDL refers to the kit's cell and SRAM subcircuits,
# which stay in the kit.
if {[info exists ::env(HANDOFF_LEF)]} {
  # The writer takes each pin's USE from the port's signal type, which the database holds as SIGNAL on the
  # clock ports too. The constraints' clock sources are marked CLOCK first.
  foreach port [lsort -unique $clock_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      puts "FAIL clock source $port is not a port of the block"
      exit 1
    }
    $bterm setSigType CLOCK
  }
  puts "USE CLOCK on [join [lsort -unique $clock_ports] {, }]"

  # The writer bloats each occupied layer only to the extent of the block's shapes, which stops short of
  # the die in the core margins. The obstructions are redrawn over the whole die, with every pin shape
  # left open on its own layer.
  set abstract $work/srr_rx.abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  exec python3 $::env(HANDOFF_SCRIPTS)/views_lef_obstructions.py $abstract $::env(HANDOFF_LEF) >@ stdout 2>@ stderr
}
# The decap cells hold transistors, so the SoC's LVS needs them, and the fill cells come along with them.
if {[info exists ::env(HANDOFF_CDL)]} {
  write_cdl -include_fillers -masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
    $sram_dir/cdl/$sram.cdl] $::env(HANDOFF_CDL)
}
