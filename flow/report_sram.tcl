# SESSION
source [file join [file dirname [info script]] report_session.tcl]

# SRAM PINS
# The pins that the design drives or reads, by group. The clock, the tied pins and an A_DOUT bit that
# nothing reads are left out.
proc pin_group {name} {
  switch -glob -- $name {
    A_DOUT* {return read}
    A_DIN* {return data}
    A_ADDR* {return address}
    A_WEN -
    A_MEN -
    A_REN {return control}
  }
  return ""
}

set srams {}
set unread {}
foreach cell [get_cells -filter "ref_name == $sram" *] {
  set name [regsub {\.u_macro$} [get_full_name $cell] ""]
  dict set unread $name 0
  foreach pin [get_pins -of_objects $cell] {
    set group [pin_group [get_property $pin lib_pin_name]]
    if {$group eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      if {$group ne "read"} {
        error "[get_full_name $pin] is not connected"
      }
      dict incr unread $name
      continue
    }
    dict lappend srams $name [list $pin $group]
  }
}
if {![dict size $srams]} {
  error "no $sram instance in $database"
}
set names [lsort -dictionary [dict keys $srams]]

proc pin_name {pin} {
  return [get_property $pin lib_pin_name]
}

# Worst of a pin property over the pins of the given groups: {value pin}
proc worst {pins groups property side} {
  set best {}
  foreach entry $pins {
    lassign $entry pin group
    if {$group ni $groups} {
      continue
    }
    set value [get_property $pin $property]
    if {$value eq "INF"} {
      continue
    }
    if {![llength $best] || ($side eq "max" ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
      set best [list $value $pin]
    }
  }
  if {![llength $best]} {
    set cell [get_cells -of_objects [lindex $pins 0 0]]
    error "no $property at the [join $groups { and }] pins of [get_full_name $cell]"
  }
  return $best
}

# Rows of name and value columns; text left-aligned, numbers right-aligned
proc print_table {report title headings rows} {
  set widths [lmap heading $headings {string length $heading}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  puts $report $title
  foreach row [linsert $rows 0 $headings] {
    set line " "
    foreach cell $row width $widths {
      set align [expr {[string is double -strict $cell] ? "" : "-"}]
      append line [format " %${align}*s" $width $cell]
    }
    puts $report [string trimright $line]
  }
  puts $report ""
}

set report [open $::env(REPORT_FILE) w]
puts $report "SRAM pins at $corner, mode $mode"
puts $report ""
puts $report "Database     $database"
puts $report "Parasitics   $spef"
puts $report "Constraints  $sdc with SRR_MODE=$mode, clocks propagated, recovery and removal checked"
puts $report "Pins         A_DOUT bits that a register reads, A_DIN, A_ADDR and the controls A_WEN, A_MEN, A_REN"
puts $report ""

# HOLD
# The fast corner gives the hold figures alone.
if {[string match fast* $corner]} {
  set rows {}
  set raw_worst {}
  foreach name $names {
    set pins [dict get $srams $name]
    lassign [worst $pins data slack_min min] data_slack data_pin
    lassign [worst $pins {address control} slack_min min] other_slack other_pin
    lappend rows [list $name [format %.3f $data_slack] [pin_name $data_pin] [format %.3f $other_slack] \
                    [pin_name $other_pin]]
    if {[string match *raw* $name] && (![llength $raw_worst] || $data_slack < [lindex $raw_worst 0])} {
      set raw_worst [list $data_slack $name [pin_name $data_pin]]
    }
  }
  print_table $report "Hold slack (ns) at the inputs" {SRAM A_DIN Pin "Other inputs" Pin} $rows
  if {![llength $raw_worst]} {
    error "no RAW SRAM in $database"
  }
  print_table $report "RAW write data (A_DIN of the RAW SRAMs)" {Figure Value SRAM Pin} \
    [list [list "Worst hold slack (ns)" [format %.3f [lindex $raw_worst 0]] {*}[lrange $raw_worst 1 2]]]
  close $report
  puts "report written to $::env(REPORT_FILE)"
  exit
}

# ROUTED WIRE LENGTH
# The router's own length of each pin net, from the database's wires.
set nets {}
foreach name $names {
  foreach entry [dict get $srams $name] {
    lappend nets [get_nets -of_objects [lindex $entry 0]]
  }
}
set length_file [file rootname $::env(REPORT_FILE)]_wire_length.csv
report_wire_length -net [lsort -unique $nets] -detailed_route -file $length_file
set lengths {}
set file [open $length_file]
while {[gets $file line] >= 0} {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> net length]} {
    dict set lengths $net $length
  }
}
close $file

set rows {}
foreach name $names {
  set longest {}
  foreach entry [dict get $srams $name] {
    set pin [lindex $entry 0]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $lengths [$net getName]]} {
      error "no routed length for net [$net getName] at [get_full_name $pin]"
    }
    set length [dict get $lengths [$net getName]]
    if {![llength $longest] || $length > [lindex $longest 0]} {
      set longest [list $length [pin_name $pin]]
    }
  }
  lappend rows [list $name [format %.1f [lindex $longest 0]] [lindex $longest 1]]
}
print_table $report "Longest pin net, routed wire" {SRAM "Length (um)" Pin} $rows

# CAPACITANCE AND SLEW
set rows {}
set raw_worst {}
foreach name $names {
  set pins [dict get $srams $name]
  set load {}
  foreach entry $pins {
    lassign $entry pin group
    if {$group ne "read"} {
      continue
    }
    set capacitance [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
    if {![llength $load] || $capacitance > [lindex $load 0]} {
      set load [list $capacitance $pin]
    }
  }
  lassign [worst $pins {data address control} slew_max max] slew slew_pin
  lappend rows [list $name [format %.1f [lindex $load 0]] [pin_name [lindex $load 1]] [format %.3f $slew] \
                  [pin_name $slew_pin]]
  if {[string match *raw* $name]} {
    lassign [worst $pins data slew_max max] data_slew data_pin
    if {![llength $raw_worst] || $data_slew > [lindex $raw_worst 0]} {
      set raw_worst [list $data_slew $name [pin_name $data_pin]]
    }
  }
}
print_table $report "Load on A_DOUT and slew at the inputs" \
  {SRAM "A_DOUT load (fF)" Pin "Input slew (ns)" Pin} $rows

# SETUP
set rows {}
foreach name $names {
  set pins [dict get $srams $name]
  lassign [worst $pins read slack_max min] read_slack read_pin
  lassign [worst $pins {data address control} slack_max min] write_slack write_pin
  lappend rows [list $name [format %.3f $read_slack] [pin_name $read_pin] [format %.3f $write_slack] \
                  [pin_name $write_pin]]
}
print_table $report "Setup slack (ns) of the read paths through A_DOUT and the write paths into the inputs" \
  {SRAM Read Pin Write Pin} $rows

# REGISTERS BEHIND THE PINS
# Each A_DOUT pin is followed forward to its read data register and each input back through its logic to
# the registers that launch it. A buffer or delay cell on the way counts once for each pin, and once in the
# SRAM's total.
set buffer_cells {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_cells [get_name $cell] 1
  }
}

proc trace {term toward} {
  set registers {}
  set buffers {}
  set seen {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach next [$net getITerms] {
      if {$toward eq "fanin" ? ![$next isOutputSignal] : ![$next isInputSignal]} {
        continue
      }
      set inst [$next getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set registers $inst 1
        continue
      }
      if {[dict exists $::buffer_cells [$master getName]]} {
        dict set buffers $inst 1
      }
      foreach onward [$inst getITerms] {
        if {[$onward getNet] eq "NULL"} {
          continue
        }
        if {$toward eq "fanin" ? [$onward isInputSignal] : [$onward isOutputSignal]} {
          lappend nets [$onward getNet]
        }
      }
    }
  }
  return [list [dict keys $registers] [dict keys $buffers]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set fed {}
set traced {}
foreach name $names {
  foreach entry [dict get $srams $name] {
    lassign $entry pin group
    set term [sta::sta_to_db_pin $pin]
    lassign [trace $term [expr {$group eq "read" ? "fanout" : "fanin"}]] registers buffers
    if {![llength $registers]} {
      error "no register behind [get_full_name $pin]"
    }
    lassign [$term getAvgXY] found x y
    set distance 0.0
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      set distance [expr {max($distance, (abs($register_x - $x) + abs($register_y - $y)) / double($dbu))}]
      if {$group ne "read"} {
        dict set fed $register $name 1
      }
    }
    dict lappend traced $name [list $pin $group $registers $buffers $distance]
  }
}

set rows {}
foreach name $names {
  set all {}
  set read {}
  set write {}
  set most {}
  foreach entry [dict get $traced $name] {
    lassign $entry pin group registers buffers
    foreach buffer $buffers {
      dict set all $buffer 1
      if {$group eq "read"} {
        dict set read $buffer 1
      } else {
        dict set write $buffer 1
      }
    }
    if {![llength $most] || [llength $buffers] > [lindex $most 0]} {
      set most [list [llength $buffers] [pin_name $pin]]
    }
  }
  lappend rows [list $name [dict size $all] [dict size $read] [dict size $write] {*}$most]
}
print_table $report "Buffer and delay cells between the pins and their registers" \
  {SRAM Total "On A_DOUT" "On inputs" "Most on a pin" Pin} $rows

set rows {}
foreach name $names {
  set farthest {read 0.0 data 0.0 address 0.0 control 0.0}
  foreach entry [dict get $traced $name] {
    lassign $entry pin group registers buffers distance
    dict set farthest $group [expr {max([dict get $farthest $group], $distance)}]
  }
  lappend rows [list $name {*}[lmap group {read data address control} {
    format %.1f [dict get $farthest $group]
  }]]
}
print_table $report "Farthest register per pin group (um), Manhattan from the pin to the register origin" \
  {SRAM "A_DOUT to read" "A_DIN to launch" "A_ADDR to launch" "Controls to launch"} $rows

set rows {}
foreach name $names {
  set read {}
  set launch {}
  foreach entry [dict get $traced $name] {
    lassign $entry pin group registers
    foreach register $registers {
      if {$group eq "read"} {
        dict set read $register 1
      } else {
        dict set launch $register 1
      }
    }
  }
  set shared 0
  foreach register [dict keys $launch] {
    if {[dict size [dict get $fed $register]] > 1} {
      incr shared
    }
  }
  set pins [llength [lsearch -all -index 1 [dict get $srams $name] read]]
  lappend rows [list $name "$pins of [expr {$pins + [dict get $unread $name]}]" [dict size $read] \
                  [dict size $launch] $shared]
}
print_table $report "Registers at the pins; a shared register also launches into another SRAM's pins" \
  {SRAM "A_DOUT pins read" "Read registers" "Launching registers" Shared} $rows

# RAW WRITE DATA
if {![llength $raw_worst]} {
  error "no RAW SRAM in $database"
}
print_table $report "RAW write data (A_DIN of the RAW SRAMs)" {Figure Value SRAM Pin} \
  [list [list "Worst slew (ns)" [format %.3f [lindex $raw_worst 0]] {*}[lrange $raw_worst 1 2]]]
close $report
puts "report written to $::env(REPORT_FILE)"
