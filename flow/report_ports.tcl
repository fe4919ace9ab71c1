# SESSION
source [file join [file dirname [info script]] report_session.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scene [sta::cmd_scene]
set failures {}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc femtofarads {value} {
  return [expr {$value * 1e15}]
}

proc fail {message} {
  lappend ::failures $message
}

# Text left-aligned and numbers right-aligned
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

# Net capacitance at the slow corner as the timer reports it: {total wire pins}
proc net_capacitance {net} {
  return [list [femtofarads [$net capacitance $::scene max]] [femtofarads [$net wire_capacitance $::scene max]] \
            [femtofarads [$net pin_capacitance $::scene max]]]
}

proc sta_net {db_net} {
  set nets [get_nets -quiet [$db_net getName]]
  if {[llength $nets] != 1 || [get_full_name $nets] ne [$db_net getName]} {
    error "net [$db_net getName] not found by the timer"
  }
  return $nets
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "%.2f, %.2f" [microns $x] [microns $y]]
}

# PARASITIC ANNOTATION
# The timer's list of drivers whose nets the SPEF did not annotate, whole or in part. A port net counts as
# annotated only when its driver is on neither list.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set listed $section $count
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver $section
    continue
  }
  error "cannot read the parasitic annotation report: '$line'"
}
if {![dict exists $listed unannotated] || ![dict exists $listed "partially unannotated"]} {
  error "the parasitic annotation report has no driver counts"
}
if {[dict size $unannotated] != [tcl::mathop::+ {*}[dict values $listed]]} {
  error "the parasitic annotation report lists [dict size $unannotated] drivers against counts of\
    [join [dict values $listed] { and }]"
}

proc check_annotated {driver net_name} {
  if {[dict exists $::unannotated $driver]} {
    fail "$net_name: no parasitics ([dict get $::unannotated $driver] driver $driver in $::spef)"
  }
}

# PORT GROUPS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

proc port_group {name} {
  if {[dict exists $::clock_ports $name]} {
    return clocks
  }
  switch -glob -- $name {
    smp_* {return "sample bus"}
    ks_* {return keystream}
    res_* {return result}
    *_rst_n {return resets}
    ring_* {return "ring pins"}
    scan_* -
    test_mode {return "scan pins"}
  }
  return ""
}

# BOUNDARY CELLS
# An input's boundary cells are those that its net drives, an output's the cell that drives it. The
# distance runs from the pin's centre to the cell's pin.
set buffer_masters {}
foreach lib_cell [get_lib_cells *] {
  if {[get_property $lib_cell is_buffer]} {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}

set ports {}
foreach port [get_ports *] {
  set bterm [sta::sta_to_db_port $port]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [get_full_name $port]
  set group [port_group $name]
  if {$group eq ""} {
    error "port $name belongs to no port group"
  }
  set direction [string tolower [$bterm getIoType]]
  if {$direction ni {input output}} {
    error "port $name is $direction"
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "port $name is not on the die edge"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  set net [$bterm getNet]
  set cells {}
  foreach term [$net getITerms] {
    if {$direction eq "input" ? ![$term isInputSignal] : ![$term isOutputSignal]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      fail "$name: no shape for the pin [$term getName]"
      continue
    }
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    lappend cells [list $distance $term]
  }
  if {![llength $cells]} {
    fail "$name: no boundary cell"
    set farthest {}
  } else {
    set farthest [lindex [lsort -real -index 0 -decreasing $cells] 0]
  }

  set timer_net [sta_net $net]
  lassign [net_capacitance $timer_net] total wire pins
  set port_load [femtofarads [sta::port_ext_pin_cap $port max]]
  if {$direction eq "input"} {
    check_annotated $name $name
  } elseif {[llength $farthest]} {
    check_annotated [[[lindex $farthest 1] getInst] getName]/[[[lindex $farthest 1] getMTerm] getName] $name
  }

  dict set ports $name [dict create group $group direction $direction edge $edge layer $layer \
    x [microns $pin_x] y [microns $pin_y] cells [llength $cells] farthest $farthest \
    total $total wire $wire pins $pins inside [expr {$total - $port_load}]]
}
if {![dict size $ports]} {
  error "no signal port in $database"
}

# Edge by edge, west to east along the south and north edges and south to north along the others
set keyed {}
dict for {name port} $ports {
  set along [expr {[dict get $port edge] in {south north} ? [dict get $port x] : [dict get $port y]}]
  lappend keyed [list [lsearch {south west north east} [dict get $port edge]] $along $name]
}
set names [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "Ports at $corner, mode $mode"
puts $report ""
puts $report "Database     $database"
puts $report "Parasitics   $spef"
puts $report "Constraints  $sdc with SRR_MODE=$mode"
puts $report "Ports        [dict size $ports] signal ports"
puts $report ""

set rows {}
foreach name $names {
  set port [dict get $ports $name]
  set farthest [dict get $port farthest]
  if {[llength $farthest]} {
    lassign $farthest distance term
    set inst [$term getInst]
    set cell [$inst getName]
    set master [[$inst getMaster] getName]
    set distance [format %.1f $distance]
  } else {
    lassign {none "" ""} cell master distance
  }
  lappend rows [list $name [dict get $port group] [dict get $port direction] [dict get $port edge] \
    [dict get $port layer] [format %.2f [dict get $port x]] [format %.2f [dict get $port y]] \
    $cell $master [dict get $port cells] $distance {*}[lmap key {wire pins total inside} {
      format %.1f [dict get $port $key]
    }]]
}
print_table $report "Boundary cells and port nets" {Port Group Direction Edge Layer "Pin x (um)" "Pin y (um)" \
  "Boundary cell" Master Cells "Distance (um)" "Wire (fF)" "Pins (fF)" "Total (fF)" "In block (fF)"} $rows
puts $report "An input with several boundary cells shows the farthest. Pins (fF) includes the constraints' load on"
puts $report "each output port, and In block (fF) is the total without it."
puts $report ""

# CLOCK ROOTS
set rows {}
foreach name $names {
  set port [dict get $ports $name]
  if {[dict get $port group] ne "clocks"} {
    continue
  }
  set farthest [dict get $port farthest]
  if {[dict get $port cells] != 1
      || ![dict exists $buffer_masters [[[[lindex $farthest 1] getInst] getMaster] getName]]} {
    fail "$name: drives no single root buffer"
    continue
  }
  lassign $farthest distance term
  set root [$term getInst]
  set output {}
  foreach root_term [$root getITerms] {
    if {[$root_term isOutputSignal] && [$root_term getNet] ne "NULL"} {
      set output [$root_term getNet]
      check_annotated [$root getName]/[[$root_term getMTerm] getName] [$output getName]
    }
  }
  if {$output eq ""} {
    fail "$name: root buffer [$root getName] drives nothing"
    continue
  }
  set sinks [expr {[llength [$output getITerms]] - 1}]
  lappend rows [list [dict get $clock_ports $name] $name [$root getName] [[$root getMaster] getName] \
    [location $root] [format %.1f $distance] [format %.1f [dict get $port total]] [$output getName] \
    [format %.1f [lindex [net_capacitance [sta_net $output]] 0]] $sinks]
}
print_table $report "Clock root buffers" {Clock Port "Root buffer" Master "Location (um)" "Distance (um)" \
  "Port net (fF)" "Root output net" "Output net (fF)" Loads} $rows

# SUMMARY
# The flow's bound: a data port's boundary cell within 50 um of its pin and at most 15 fF on the port net in
# the block, a clock port's root buffer within 25 um and at most 25 fF, most of it the buf_16's own input.
proc port_limits {group} {
  return [expr {$group eq "clocks" ? {25.0 25.0} : {50.0 15.0}}]
}
set rows {}
foreach group {"sample bus" keystream result "ring pins" "scan pins" clocks resets} {
  set members {}
  foreach name $names {
    if {[dict get $ports $name group] eq $group} {
      lappend members $name
    }
  }
  if {![llength $members]} {
    fail "no port in the group $group"
    continue
  }
  set far {-1 ""}
  set load {-1 ""}
  foreach name $members {
    set farthest [dict get $ports $name farthest]
    if {[llength $farthest] && [lindex $farthest 0] > [lindex $far 0]} {
      set far [list [lindex $farthest 0] $name]
    }
    if {[dict get $ports $name inside] > [lindex $load 0]} {
      set load [list [dict get $ports $name inside] $name]
    }
  }
  lappend rows [list $group [llength $members] [format %.1f [lindex $far 0]] [lindex $far 1] \
    [format %.1f [lindex $load 0]] [lindex $load 1]]
}
print_table $report "Largest distance and capacitance in the block by port group" \
  {Group Ports "Distance (um)" Port "In block (fF)" Port} $rows

set rows {}
foreach name $names {
  set port [dict get $ports $name]
  set farthest [dict get $port farthest]
  if {![llength $farthest]} {
    continue
  }
  lassign $farthest distance term
  lassign [port_limits [dict get $port group]] distance_limit capacitance_limit
  if {$distance <= $distance_limit && [dict get $port inside] <= $capacitance_limit} {
    continue
  }
  fail [format "%s: boundary cell at %.1f um with %.1f fF in the block, over the bound of %.0f um and %.0f fF" \
    $name $distance [dict get $port inside] $distance_limit $capacitance_limit]

  # What the boundary cell connects to on its far side: the driver of an output's cell, and the loads of
  # an input's cell with their centre
  set inst [$term getInst]
  set far_side {}
  foreach inst_term [$inst getITerms] {
    set net [$inst_term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq [[$block findBTerm $name] getNet]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[dict get $port direction] eq "input" ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend far_side [$other getInst]
      }
    }
  }
  if {[llength $far_side] == 1} {
    set other [lindex $far_side 0]
    set beyond [format "%s %s (%s) at %s" [expr {[dict get $port direction] eq "input" ? "drives" : "driven by"}] \
      [$other getName] [[$other getMaster] getName] [location $other]]
  } elseif {[llength $far_side]} {
    set sum_x 0
    set sum_y 0
    foreach other $far_side {
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $far_side]
    set beyond [format "drives %d cells centred at %.2f, %.2f" $count [microns [expr {$sum_x / double($count)}]] \
      [microns [expr {$sum_y / double($count)}]]]
  } else {
    set beyond "nothing"
  }
  lappend rows [list $name [format %.1f $distance] [format %.1f [dict get $port inside]] [$inst getName] \
    [location $inst] $beyond]
}
print_table $report "Ports over the bound (data ports 50 um and 15 fF in the block, clock ports 25 um and 25 fF)" {Port "Distance (um)" "In block (fF)" "Boundary cell" "Location (um)" \
  "Far side"} $rows

# FAILURES
foreach message $failures {
  puts $report "FAIL $message"
  puts "FAIL $message"
}
close $report
if {[llength $failures]} {
  puts "[llength $failures] failures, report written to $::env(REPORT_FILE)"
  exit 1
}
puts "report written to $::env(REPORT_FILE)"
