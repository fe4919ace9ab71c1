# DATABASE
read_db $::env(FIGURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 2000
set margin 40
set scale [expr {double($width - 2 * $margin) / [$die dx]}]
set layout_height [expr {int([$die dy] * $scale) + 2 * $margin}]
set height [expr {$layout_height + 150}]

proc pixel_x {x} {
  return [format %.1f [expr {$::margin + ($x - [$::die xMin]) * $::scale}]]
}

proc pixel_y {y} {
  return [format %.1f [expr {$::layout_height - $::margin - ($y - [$::die yMin]) * $::scale}]]
}

proc rectangle {box} {
  return "rectangle [pixel_x [$box xMin]],[pixel_y [$box yMax]] [pixel_x [$box xMax]],[pixel_y [$box yMin]]"
}

# ECO CELLS AND NETS
# The fix's cells are named eco_gate_N. Its nets are every net on their pins: the new ones, the peak bits
# and the old next state.
set eco_insts {}
set eco_nets {}
foreach inst [$block getInsts] {
  if {[string match eco_gate_* [$inst getName]]} {
    lappend eco_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
}
if {[llength $eco_insts] == 0} {
  puts "ECO PICTURE FAIL: no eco_gate cell in $::env(FIGURE_DB)"
  exit 1
}

set mvg [open $::env(FIGURE_DRAW) w]
puts $mvg "viewbox 0 0 $width $height"
puts $mvg "fill white"
puts $mvg "rectangle 0,0 $width,$height"
puts $mvg "stroke none"
puts $mvg "fill #d8d8d8"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
    puts $mvg [rectangle [$inst getBBox]]
  }
}

# WIRES
# Metal2 and Metal4 run upright, Metal3 and Metal5 across; each net keeps one colour.
set colours {#d62728 #1f77b4 #2ca02c #9467bd #ff7f0e #17becf #8c564b #e377c2}
set index 0
puts $mvg "fill none"
puts $mvg "stroke-width 3"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set colour [lindex $colours [expr {[string match eco_net_* $name] ? 0 : 1 + $index % ([llength $colours] - 1)}]]
  incr index
  puts $mvg "stroke $colour"
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $mvg [rectangle $shape]
      }
    }
  }
}

# CELLS, SRAMS AND OUTLINE
puts $mvg "stroke black"
puts $mvg "stroke-width 2"
puts $mvg "fill #ffd700"
foreach inst $eco_insts {
  lassign [list [pixel_x [[$inst getBBox] xMin]] [pixel_y [[$inst getBBox] yMin]]] x y
  puts $mvg "rectangle [expr {$x - 7}],[expr {$y - 7}] [expr {$x + 7}],[expr {$y + 7}]"
}
puts $mvg "fill none"
puts $mvg "stroke #404040"
puts $mvg [rectangle $die]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $mvg [rectangle [$inst getBBox]]
  }
}

# LEGEND
puts $mvg "stroke none"
puts $mvg "font DejaVu-Sans"
puts $mvg "font-size 34"
set top [expr {$layout_height + 10}]
puts $mvg "fill #ffd700"
puts $mvg "rectangle $margin,$top [expr {$margin + 40}],[expr {$top + 40}]"
puts $mvg "fill black"
puts $mvg "text [expr {$margin + 56}],[expr {$top + 33}] '[llength $eco_insts] cells of the fix (eco_gate_N), enlarged'"
puts $mvg "fill [lindex $colours 0]"
puts $mvg "rectangle [expr {$width / 2}],$top [expr {$width / 2 + 40}],[expr {$top + 40}]"
puts $mvg "fill black"
puts $mvg "text [expr {$width / 2 + 56}],[expr {$top + 33}] 'new nets; other colours: the nets that gain loads'"
puts $mvg "fill #404040"
puts $mvg "font-size 28"
set database [string map [list [pwd]/ {}] $::env(FIGURE_DB)]
puts $mvg "text $margin,[expr {$height - 24}] 'The ECO in [file tail $database] of run $::env(FIGURE_RUN), drawn by flow/eco_picture.tcl (make figure-eco)'"
close $mvg
puts "ECO picture: [llength $eco_insts] cells, [dict size $eco_nets] nets, drawing written to $::env(FIGURE_DRAW)"
