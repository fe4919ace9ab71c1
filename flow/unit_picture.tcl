# DATABASE
read_db $::env(FIGURE_DB)
set block [ord::get_db_block]

# UNITS
# Registers, clock gates and wrappers keep their hierarchical names in the flat netlist, so they are
# sorted by name. The first pattern that matches wins, which puts the SRAM wrappers' read side ahead
# of the back end.
set units {
  sram      {{SRAM pin registers}                 #111111 {^u_back\.u_mem_\w+\.(rdata|read_q|u_rdata_gate)}}
  group     {{lane groups, alternate shades}      #3a6fb0 {^u_front\.g_group\[\d+\]}}
  delay     {{delay line}                         #f08a24 {^u_front\.u_delay_line\.}}
  input     {{input conditioning}                 #3d9a3d {^u_front\.u_input\.}}
  sequencer {{template and sequencer}             #d8352a {^u_front\.u_(template|sequencer)\.}}
  keystream {{keystream}                          #a6d62a {^u_front\.u_keystream\.}}
  drain     {{drain}                              #e8d52a {^u_back\.u_drain\.}}
  fold      {{fold}                               #8c5a3c {^u_back\.u_fold\.}}
  check     {{check}                              #df78c0 {^u_back\.u_check\.}}
  result    {{result}                             #8e5fc0 {^u_back\.u_result\.}}
  ring      {{configuration ring}                 #2bbcc8 {^u_ring\.}}
  shadow    {{shadow}                             #16676e {^u_shadow\.}}
  neutral   {{clock tree, repair, ties and fill}  #c9c9c9 {}}
}
set group_shade #9cc2ea
set sram_pins {A_ADDR A_DIN A_WEN A_MEN A_REN}

proc master_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return sram
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    return flop
  } elseif {[regexp {^sg13g2_slgcp} $name]} {
    return gate
  } elseif {[regexp {^sg13g2_dl[lh]} $name]} {
    return latch
  } elseif {[$master getType] ne "CORE" || [regexp {^sg13g2_(tie|fill|decap|antenna)} $name]} {
    return physical
  }
  return logic
}

proc driver {net} {
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc data_inputs {inst pins} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] in $pins && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLASSIFY BY NAME
set kind {}
set unit {}
set shade {}
set srams {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set kind $inst [master_kind [$inst getMaster]]
  if {[dict get $kind $inst] eq "sram"} {
    lappend srams $inst
    continue
  }
  if {[dict get $kind $inst] eq "physical"} {
    dict set unit $inst neutral
    continue
  }
  if {[regexp {^_\d+_$} $name]} {
    continue
  }
  dict set unit $inst neutral
  dict for {key entry} $units {
    set pattern [lindex $entry 2]
    if {$pattern ne "" && [regexp $pattern $name]} {
      dict set unit $inst $key
      break
    }
  }
  if {[regexp {^u_front\.g_group\[(\d+)\]} $name -> group]} {
    dict set shade $inst $group
  }
}

# SRAM INPUT REGISTERS
# Registers whose outputs reach an SRAM's address, write data, write enable or enable pins through
# logic only join the SRAM pin registers, wherever their names put them.
set moved {}
foreach sram $srams {
  set pending [data_inputs $sram $sram_pins]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    switch [dict get $kind $inst] {
      flop {
        if {[dict get $unit $inst] ne "sram"} {
          dict incr moved [dict get $unit $inst]
          dict set unit $inst sram
        }
      }
      logic {
        lappend pending {*}[inputs $inst]
      }
    }
  }
}

# LOGIC BY ITS NEAREST REGISTER
# The synthesized logic lost its hierarchy in flattening. A breadth-first walk back from every register
# input gives each logic cell the unit of the nearest register, clock gate or SRAM that it feeds. Repair
# buffers on the way are passed through and stay neutral.
set queue {}
foreach sram $srams {
  foreach net [data_inputs $sram $sram_pins] {
    lappend queue [list $net sram {}]
  }
}
dict for {inst inst_kind} $kind {
  switch $inst_kind {
    flop {set pins D}
    gate {set pins GATE}
    default {continue}
  }
  set group [expr {[dict exists $shade $inst] ? [dict get $shade $inst] : {}}]
  foreach net [data_inputs $inst $pins] {
    lappend queue [list $net [dict get $unit $inst] $group]
  }
}

set visited {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net net_unit group
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  if {[dict get $kind $inst] ne "logic" || [dict exists $visited $inst]} {
    continue
  }
  dict set visited $inst 1
  if {![dict exists $unit $inst]} {
    dict set unit $inst $net_unit
    if {$group ne ""} {
      dict set shade $inst $group
    }
  }
  foreach input [inputs $inst] {
    lappend queue [list $input $net_unit $group]
  }
}

set unreached 0
dict for {inst inst_kind} $kind {
  if {$inst_kind ne "sram" && ![dict exists $unit $inst]} {
    dict set unit $inst neutral
    incr unreached
  }
}

# DRAWING
# ImageMagick draw commands, one micron to about one pixel, legend below the block.
set die [$block getDieArea]
set width 1700
set margin 40
set scale [expr {double($width - 2 * $margin) / ([$die xMax] - [$die xMin])}]
set layout_height [expr {round(([$die yMax] - [$die yMin]) * $scale) + 2 * $margin}]
set legend_rows [expr {([dict size $units] + 1) / 2}]
set height [expr {$layout_height + 60 * $legend_rows + 70}]

proc pixel_x {value} {
  return [expr {round($::margin + ($value - [$::die xMin]) * $::scale)}]
}
proc pixel_y {value} {
  return [expr {round($::margin + ([$::die yMax] - $value) * $::scale)}]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc rectangle {box} {
  return "rectangle [pixel_x [$box xMin]],[pixel_y [$box yMax]] [pixel_x [$box xMax]],[pixel_y [$box yMin]]"
}

set colour_of {}
dict for {key entry} $units {
  dict set colour_of $key [lindex $entry 1]
}
set draw [dict create]
set count {}
set group_boxes {}
dict for {inst inst_unit} $unit {
  set box [$inst getBBox]
  set colour [dict get $colour_of $inst_unit]
  if {[dict exists $shade $inst]} {
    set group [dict get $shade $inst]
    if {$group % 2} {
      set colour $group_shade
    }
    if {[dict get $kind $inst] eq "flop"} {
      dict lappend group_boxes $group [centre $box]
    }
  }
  dict lappend draw $colour [rectangle $box]
  if {[dict get $kind $inst] ne "physical"} {
    dict incr count $inst_unit
  }
}

set mvg [open $::env(FIGURE_DRAW) w]
puts $mvg "viewbox 0 0 $width $height"
puts $mvg "fill white"
puts $mvg "rectangle 0,0 $width,$height"
puts $mvg "stroke none"
set neutral [dict get $colour_of neutral]
puts $mvg "fill $neutral"
puts $mvg [join [dict get $draw $neutral] "\n"]
dict for {colour rectangles} $draw {
  if {$colour ne $neutral} {
    puts $mvg "fill $colour"
    puts $mvg [join $rectangles "\n"]
  }
}

# SRAMS AND OUTLINE
puts $mvg "fill none"
puts $mvg "stroke #404040"
puts $mvg "stroke-width 2"
puts $mvg [rectangle $die]
puts $mvg "stroke black"
puts $mvg "stroke-width 4"
foreach sram $srams {
  puts $mvg "fill white"
  puts $mvg [rectangle [$sram getBBox]]
}
puts $mvg "stroke none"
puts $mvg "fill black"
puts $mvg "font DejaVu-Sans"
puts $mvg "font-size 40"
puts $mvg "text-anchor middle"
foreach sram $srams {
  regexp {u_mem_(\w+)\.} [$sram getName] -> memory
  lassign [centre [$sram getBBox]] centre_x centre_y
  puts $mvg "text [pixel_x $centre_x],[expr {[pixel_y $centre_y] + 14}] '[string toupper $memory]'"
}

# LANE GROUP NUMBERS
puts $mvg "font DejaVu-Sans-Bold"
puts $mvg "font-size 44"
puts $mvg "stroke-width 8"
dict for {group centres} $group_boxes {
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    set sum_x [expr {$sum_x + [lindex $centre 0]}]
    set sum_y [expr {$sum_y + [lindex $centre 1]}]
  }
  set label "[pixel_x [expr {$sum_x / [llength $centres]}]],[expr {[pixel_y [expr {$sum_y / [llength $centres]}]] + 16}]"
  puts $mvg "stroke white"
  puts $mvg "text $label '$group'"
  puts $mvg "stroke none"
  puts $mvg "text $label '$group'"
}

# LEGEND
puts $mvg "font DejaVu-Sans"
puts $mvg "font-size 34"
puts $mvg "text-anchor start"
puts $mvg "stroke none"
set row 0
set column 0
dict for {key entry} $units {
  lassign $entry label colour
  set left [expr {$margin + $column * ($width - 2 * $margin) / 2}]
  set top [expr {$layout_height + 60 * $row}]
  puts $mvg "fill $colour"
  if {$key eq "group"} {
    puts $mvg "rectangle $left,$top [expr {$left + 20}],[expr {$top + 40}]"
    puts $mvg "fill $group_shade"
    puts $mvg "rectangle [expr {$left + 20}],$top [expr {$left + 40}],[expr {$top + 40}]"
  } else {
    puts $mvg "rectangle $left,$top [expr {$left + 40}],[expr {$top + 40}]"
  }
  puts $mvg "fill black"
  puts $mvg "text [expr {$left + 56}],[expr {$top + 33}] '$label'"
  incr row
  if {$row == $legend_rows} {
    set row 0
    incr column
  }
}
puts $mvg "fill #404040"
puts $mvg "font-size 28"
set database [string map [list [pwd]/ {}] $::env(FIGURE_DB)]
puts $mvg "text $margin,[expr {$height - 24}] 'Cells of [file tail $database] by unit, drawn by flow/unit_picture.tcl (make figure-place)'"
close $mvg

# SUMMARY
dict for {key entry} $units {
  puts [format "%-36s %6d cells" [lindex $entry 0] [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
}
dict for {key registers} $moved {
  puts "SRAM input registers named in $key: $registers"
}
puts "logic cells reaching no register input, drawn neutral: $unreached"
puts "drawing written to $::env(FIGURE_DRAW)"
