# LIBRARIES
# Typical corner, as sign-off's power figure. The timer reads them before the database so that it links.
set out $::env(POWER_OUT)
read_liberty $::env(POWER_LIBERTY)
read_liberty $::env(POWER_SRAM_LIBERTY)

# UNITS
# The placement picture's script reads the database and sorts every cell into its unit, by name and by the
# nearest register for the logic. The map takes its units from there, so both agree; its drawing is left
# in the output folder.
set ::env(FIGURE_DB) $::env(POWER_DB)
set ::env(FIGURE_DRAW) $out/units.mvg
source [file join [file dirname [info script]] .. flow unit_picture.tcl]

# Unit of every instance
set units_file [open $out/units.tsv w]
dict for {instance instance_unit} $unit {
  puts $units_file "[string map {\\ {}} [$instance getName]]\t$instance_unit"
}
foreach sram $srams {
  puts $units_file "[string map {\\ {}} [$sram getName]]\tsram_macro"
}
puts $units_file end
close $units_file

# CLOCK NETS
# Routed length of a net, the sum of its path segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign $point x y
        lassign $last last_x last_y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $length
}

# From the clock pins through buffers, inverters and clock gates
set dbu [$block getDbUnitsPerMicron]
set tree_file [open $out/clock.tsv w]
set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set register_pins {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set net_name [string map {\\ {}} [$net getName]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name port
    set driver_pin port
    set driver_master port
  } else {
    set driver_name [string map {\\ {}} [[$driver getInst] getName]]
    set driver_pin [[$driver getMTerm] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
  }
  puts $tree_file [join [list net $net_name $driver_name $driver_pin $driver_master \
    [format %.3f [expr {[wire_length $net] / double($dbu)}]]] \t]

  # Loads, and the nets below them
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set inst_name [string map {\\ {}} [$inst getName]]
    puts $tree_file [join [list sink $net_name $inst_name $pin $master] \t]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$inst isBlock] || [[$inst getMaster] isSequential]} {
      lappend register_pins "$inst_name/$pin"
    }
  }
}
puts $tree_file end
close $tree_file

# CLOCK PIN SLEWS
# The registers' clock pin energy in Liberty depends on the slew, which the timer gives on sign-off's
# typical parasitics. Ideal clocks with no input transition are enough for the slews below the roots.
read_spef $::env(POWER_SPEF)
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set slew_file [open $out/slews.tsv w]
foreach name $register_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the timer finds no pin $name"
  }
  puts $slew_file [join [list $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}
puts $slew_file end
close $slew_file
puts "clock nets [dict size $seen], register clock pins [llength $register_pins]"
