# DATABASE AND CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_CONE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_report [open $::env(ECO_REPORT) w]

proc report_line {text} {
  puts $::eco_report $text
  puts "ECO: $text"
}

proc stop {text} {
  report_line "ECO FAIL $text"
  close $::eco_report
  exit 1
}

# START
report_line "start [file tail $::env(ECO_START_ODB)]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Fill cells come out ahead of routing, as in the flow, and go back at the end. Those in unchanged places
# come back under their old names. remove_fillers would take the decap cells too, since their masters are
# spacers as well.
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
report_line "fill cells removed: $fill_count"
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
# Cone nets take the names eco_net_N. Leaves are the pins of unchanged registers, which keep their names, and
# the old next state at a changed register's D pin, which the new cells take over.
set touched_nets {}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# The database keeps the Verilog names of the registers with their brackets escaped.
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind value
  switch $kind {
    n {
      set name "eco_net_$value"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    r {
      set slash [string last / $value]
      set inst [find_inst [string range $value 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        stop "leaf register [string range $value 0 [expr {$slash - 1}]] is not in the database"
      }
      set iterm [$inst findITerm [string range $value [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[$inst getName]_[$iterm getName]"]
        $iterm connect $net
      }
    }
    d {
      set inst [find_inst $value]
      if {$inst eq "NULL"} {
        stop "register $value is not in the database"
      }
      set net [[$inst findITerm D] getNet]
    }
    p {
      set net [[$block findBTerm $value] getNet]
    }
    default {
      stop "constant leaf $reference needs a tie cell"
    }
  }
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
}

# REGISTER INPUTS
set dead_nets {}
foreach root $eco_roots {
  lassign $root register pin reference
  set iterm [[find_inst $register] findITerm $pin]
  lappend dead_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# DEAD LOGIC
# The old next-state logic is removed from the former register inputs backwards, as far as a gate drives
# nothing else. Antenna diodes on a dead net go with it.
proc is_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![string match "*antenna*" [$master getName]]}]
}

set removed_cells {}
while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [[$iterm getNet] getName]
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    lappend removed_cells "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
report_line "cone: [llength $eco_cells] cells added, [llength $removed_cells] cells of the old logic removed"
foreach cell $removed_cells {
  report_line "  removed $cell"
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of its neighbours: the registers that drive or take its nets, and the
# other new cells, which start at the centre of those registers.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $new_insts {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend neighbours [$other_inst getName]
      } elseif {[string match eco_net_* [$net getName]] || [$other isOutputSignal]} {
        lassign [center $other_inst] x y
        lappend neighbours [list $x $y]
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed_count
      }
    }
  }
  dict set neighbour_list [$inst getName] $neighbours
}
foreach inst $new_insts {
  dict set target [$inst getName] [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}

# The old next state arrives late, so every cell on its way to the register inputs sits at the changed
# registers, and the rest of the fix, whose inputs come early from unchanged registers, moves towards them.
set late {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  foreach {pin reference} $pins {
    if {[string match d:* $reference]} {
      dict set late $name 1
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {[dict exists $late $name]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $late [[$other getInst] getName]]} {
          dict set late $name 1
          set grown 1
        }
      }
    }
  }
}
set register_x 0.0
set register_y 0.0
foreach root $eco_roots {
  lassign [center [find_inst [lindex $root 0]]] x y
  set register_x [expr {$register_x + $x / [llength $eco_roots]}]
  set register_y [expr {$register_y + $y / [llength $eco_roots]}]
}
foreach name [dict keys $late] {
  dict set target $name [list $register_x $register_y]
}
report_line "cells on the old next state's path, placed at the changed registers: [dict size $late]"

for {set pass 0} {$pass < 50} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $late [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set neighbours [dict get $neighbour_list [$inst getName]]
    foreach neighbour $neighbours {
      if {[llength $neighbour] == 2} {
        lassign $neighbour x y
      } else {
        lassign [dict get $target $neighbour] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set target [$inst getName] [list [expr {$sum_x / [llength $neighbours]}] [expr {$sum_y / [llength $neighbours]}]]
  }
}

# FREE ROOM
# Decap cells are the only cells that make room. A span is a stretch of a row between two other cells, and
# a new cell may take any part of it on the site grid.
set margin [expr {60 * $dbu}]
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
dict for {name point} $target {
  lassign $point x y
  set window_x0 [expr {min($window_x0, $x - $margin)}]
  set window_y0 [expr {min($window_y0, $y - $margin)}]
  set window_x1 [expr {max($window_x1, $x + $margin)}]
  set window_y1 [expr {max($window_y1, $y + $margin)}]
}

set removable {}
set blockers {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master_name]} {
    lappend removable [list [$box xMin] [$box xMax] [$box yMin] $inst]
  } else {
    lappend blockers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  if {$row_y1 <= $window_y0 || $row_y0 >= $window_y1} {
    continue
  }
  set x0 [expr {max([$box xMin], int($window_x0))}]
  set x1 [expr {min([$box xMax], int($window_x1))}]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x0 [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
  set edges {}
  foreach blocker $blockers {
    lassign $blocker left right bottom top
    if {$top > $row_y0 && $bottom < $row_y1} {
      lappend edges [list $left $right]
    }
  }
  set start $x0
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$left > $start} {
      lappend spans [list $start [expr {min($left, $x1)}] $row_y0 $row_y1 [$row getOrient] $origin $site_width]
    }
    set start [expr {max($start, $right)}]
  }
  if {$x1 > $start} {
    lappend spans [list $start $x1 $row_y0 $row_y1 [$row getOrient] $origin $site_width]
  }
}

proc wire_boxes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set point [$path_shape cget -point]
      foreach box [[$shape getTechVia] getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
          [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# HELD SHAPES
# Metal1 and Metal2 of every net that keeps its wire, in 5 um bins. A new cell whose pins lie under such
# wires can only be reached by moving them (runs/eco_stage.rst, eco-4), so the placement looks for room where
# each pin has a free via landing. A wide wire (the trunk's rule) needs more spacing, so its shapes count
# 1 um larger.
set bin [expr {5 * $dbu}]
set held_bins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set wide 0
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer [[$db getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING" && [$layer_rule getWidth] > [$layer getWidth]} {
        set wide [expr {round(1.0 * $dbu)}]
      }
    }
  }
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    set x0 [expr {$x0 - $wide}]
    set y0 [expr {$y0 - $wide}]
    set x1 [expr {$x1 + $wide}]
    set y1 [expr {$y1 + $wide}]
    set layer_name [$layer getName]
    if {($layer_name ne "Metal1" && $layer_name ne "Metal2") || $x1 < $window_x0 || $x0 > $window_x1
        || $y1 < $window_y0 || $y0 > $window_y1} {
      continue
    }
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend held_bins "$bx $by" [list $layer_name $x0 $y0 $x1 $y1]
      }
    }
  }
}

proc held_overlap {layer_name x0 y0 x1 y1} {
  set bin $::bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $::held_bins "$bx $by"]} {
        continue
      }
      foreach shape [dict get $::held_bins "$bx $by"] {
        lassign $shape name sx0 sy0 sx1 sy1
        if {$name eq $layer_name && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Signal pins of a cell placed at x, y that have no free via landing on a Metal2 track, or that a held
# Metal1 wire comes within spacing of. A landing needs 0.4 um of free Metal2 round the via.
set track_pitch [expr {round(0.48 * $dbu)}]
set landing [expr {round(0.4 * $dbu)}]
set m1_space [expr {round(0.2 * $dbu)}]
set y_step [expr {round(0.42 * $dbu)}]
proc blocked_pins {master x y orient} {
  set height [$master getHeight]
  set blocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set reachable 0
    set clear 1
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set x0 [expr {$x + [$box xMin]}]
        set x1 [expr {$x + [$box xMax]}]
        if {$orient eq "FS"} {
          set y0 [expr {$y + $height - [$box yMax]}]
          set y1 [expr {$y + $height - [$box yMin]}]
        } else {
          set y0 [expr {$y + [$box yMin]}]
          set y1 [expr {$y + [$box yMax]}]
        }
        if {[held_overlap Metal1 [expr {$x0 - $::m1_space}] [expr {$y0 - $::m1_space}] \
              [expr {$x1 + $::m1_space}] [expr {$y1 + $::m1_space}]]} {
          set clear 0
        }
        for {set tx [expr {int(ceil(double($x0) / $::track_pitch)) * $::track_pitch}]} {$tx <= $x1} {incr tx $::track_pitch} {
          for {set ty [expr {$y0 + $::y_step / 2}]} {$ty <= $y1} {incr ty $::y_step} {
            if {![held_overlap Metal2 [expr {$tx - $::landing}] [expr {$ty - $::landing}] \
                  [expr {$tx + $::landing}] [expr {$ty + $::landing}]]} {
              set reachable 1
            }
          }
        }
      }
    }
    if {!$reachable || !$clear} {
      incr blocked
    }
  }
  return $blocked
}

# DRIVE STRENGTH
# A new cell can drive a net across the block, from the peak register to the code registers, and at its
# smallest size be too weak for it (eco_gate_9, a NOR4, had 3.08 ns of slew against the limit of 2.51 in run
# eco-6). Each new cell stands at its target for a placement estimate, and one whose output slew passes 80%
# of the slow Liberty's default limit takes the next larger size of its function.
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set liberty [open [lindex $::env(SLOW_LIB_FILES) 0]]
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $liberty] -> slew_limit
close $liberty
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $new_insts {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slew [get_property $output slew_max]
    if {$slew <= 0.8 * $slew_limit} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set bigger "NULL"
    if {[regexp {^(.*_)(\d+)$} $master_name -> base size]} {
      foreach larger [list [expr {$size * 2}] [expr {$size * 4}]] {
        set bigger [$db findMaster "$base$larger"]
        if {$bigger ne "NULL"} {
          break
        }
      }
    }
    if {$bigger eq "NULL"} {
      report_line "drive strength: [$inst getName] $master_name has [format %.2f $slew] ns of slew at its target and no larger size"
      continue
    }
    $inst swapMaster $bigger
    report_line "drive strength: [$inst getName] $master_name to [$bigger getName], [format %.2f $slew] ns of slew at its target (limit [format %.2f $slew_limit])"
    incr resized
  }
  if {$resized == 0} {
    break
  }
}

# PLACEMENT
# Widest cells first, each in the position nearest its target, within 60 um, where every pin can be reached.
# The decap cells under it are removed, and what is left of them becomes room for the next cell and for fill.
set removed_room {}
set placed_distance 0.0
set blocked_total 0
set order {}
foreach inst $new_insts {
  lappend order [list [[$inst getMaster] getWidth] $inst]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  lassign $entry width inst
  lassign [dict get $target [$inst getName]] target_x target_y
  set candidates {}
  set index 0
  foreach span $spans {
    lassign $span left right bottom top orient origin site_width
    set first [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
    set last [expr {$origin + int(floor(double($right - $width - $origin) / $site_width)) * $site_width}]
    set row_cost [expr {abs(($bottom + $top) / 2.0 - $target_y)}]
    if {$last >= $first && $row_cost < $margin} {
      for {set x $first} {$x <= $last} {incr x $site_width} {
        set cost [expr {abs($x + $width / 2.0 - $target_x) + $row_cost}]
        if {$cost < $margin} {
          lappend candidates [list $cost $index $x]
        }
      }
    }
    incr index
  }
  # The nearest position whose pins are all reachable, else the nearest with the fewest blocked pins.
  set best ""
  set best_blocked 1000
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost index x
    lassign [lindex $spans $index] left right bottom top orient
    set blocked [blocked_pins [$inst getMaster] $x $bottom $orient]
    if {$blocked < $best_blocked} {
      set best_blocked $blocked
      set best_cost $cost
      set best [list $index $x]
    }
    if {$blocked == 0} {
      break
    }
  }
  set blocked_total [expr {$blocked_total + $best_blocked}]
  if {$best eq ""} {
    stop "no room for [$inst getName] within [expr {$margin / $dbu}] um of its target"
  }
  lassign $best index x
  lassign [lindex $spans $index] left right bottom top orient origin site_width
  set kept {}
  foreach cell $removable {
    lassign $cell cell_left cell_right cell_bottom cell_inst
    if {$cell_bottom == $bottom && $cell_left < $x + $width && $cell_right > $x} {
      lappend removed_room "[$cell_inst getName] [[$cell_inst getMaster] getName]"
      odb::dbInst_destroy $cell_inst
    } else {
      lappend kept $cell
    }
  }
  set removable $kept
  set spans [lreplace $spans $index $index [list $left $x $bottom $top $orient $origin $site_width] \
    [list [expr {$x + $width}] $right $bottom $top $orient $origin $site_width]]
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus PLACED
  set placed_distance [expr {$placed_distance + $best_cost / $dbu}]
}
report_line "placement: [llength $new_insts] cells placed, mean distance from target [format %.1f [expr {$placed_distance / [llength $new_insts]}]] um, $blocked_total pins under held wires, [llength $removed_room] decap cells removed"
foreach cell $removed_room {
  report_line "  removed $cell"
}
check_placement -verbose
global_connect

# TIMING AT GLOBAL ROUTE
# The nets whose pins changed lose their wires and are routed again, the rest keep theirs.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line "nets to route: [dict size $touched_nets]"

global_route -end_incremental
estimate_parasitics -global_routing
set eco_pins [get_pins -of_objects [get_cells eco_gate_*] -filter "direction == output"]
report_checks -path_delay max -through $eco_pins -format full_clock_expanded -digits 3
report_checks -path_delay min -through $eco_pins -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETAILED ROUTE
# Read back from the database, each clock net with the trunk's double-spacing rule breaks that rule against
# its own driver's Metal1 (2,032 markers with no change at all), and the router would route every such net
# again and move its neighbours. Taking the rule off the nets rewrites their wires, so the rule's spacing is
# set to the layers' own for the router and put back after it. The new nets may therefore pass a clock net
# at single spacing.
set relaxed {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [[$db getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
report_line "spacing rules relaxed for routing: [llength $relaxed]"

# KEPT WIRES
# The router rips up and reroutes neighbours of the nets that it routes, and rewrites the wires of nets that
# it only reads: a clock net's tapered segments lose their taper, and core_clk and clock_trunk lost the
# segment that joins their pins. Holding the other nets as special nets for the router left 110 markers
# after 50 rounds and crashed the router as it wrote back its access points (runs/eco_stage.rst, eco-hold).
# So every net whose pins did not change keeps a copy of its start wire, an unattached wire in the same
# block. After the first routing every such net that differs from its copy gets the copy back, and the
# router routes again, so that it moves a neighbour only where the ECO's wires need its room. After that
# routing a net whose shapes are all in its start wire (a rewritten encoding or a dropped segment) gets its
# start wire back, and a net with a new shape stays rerouted and is named.
set start_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire]
  dict set start_wires [$net getName] $copy
}
report_line "start wires kept: [dict size $start_wires]"

proc same_wire {wire other} {
  set length [$wire length]
  if {$length != [$other length]} {
    return 0
  }
  for {set index 0} {$index < $length} {incr index} {
    if {[$wire getOpcode $index] != [$other getOpcode $index] || [$wire getData $index] != [$other getData $index]} {
      return 0
    }
  }
  return 1
}

# The wire's shapes: segments with their layer and box, vias with their name and box.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set name [[$shape getTechVia] getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      dict set shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" 1
    }
  }
  return $shapes
}

proc changed_nets {} {
  set changed {}
  dict for {name copy} $::start_wires {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL" || ![same_wire $wire $copy]} {
      lappend changed $name
    }
  }
  return $changed
}

proc restore_wire {name} {
  set net [$::block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set copy [dict get $::start_wires $name]
  set kept [odb::dbWire_create $::block 0]
  $kept append $copy
  $copy attach $net
  dict set ::start_wires $name $kept
}

proc route {} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    incr antenna_rounds
  }
}

# Nets with a rule wider than the layers' own (the trunk's: clock_trunk and core_clk) are kept from the router.
# It redraws their pin stubs at the default width and twice dropped the segment that joins a pin, and giving
# clock_trunk its start wire back after routing shorted it with a new net (runs/eco_stage.rst, eco-2). Such a
# net without a port is a special net for the router, its instance pins are disconnected, and each of its
# shapes is a routing obstruction. The router stops on a port whose net is special or missing (core_clk), so a
# net with a port is routed with the rest and gets its start wire back after the second routing.
set wide_rule_nets {}
foreach name [dict keys $start_wires] {
  set rule [[$block findNet $name] getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach layer [[$db getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING" && [$layer_rule getWidth] > [$layer getWidth]} {
      dict set wide_rule_nets $name 1
      break
    }
  }
}

set held_terms {}
set held_obstructions {}
set held_wires {}
foreach name [dict keys $wide_rule_nets] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    lappend held_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  foreach iterm [$net getITerms] {
    lappend held_terms [list $iterm $name]
    $iterm disconnect
  }
  $net setSpecial
  odb::dbWire_destroy [$net getWire]
  dict set held_wires $name [dict get $start_wires $name]
  dict unset start_wires $name
}
report_line "nets held out of routing: [dict size $held_wires] ([join [dict keys $held_wires] {, }]), [llength $held_obstructions] obstructions"

route
set first [changed_nets]
foreach name $first {
  restore_wire $name
}
report_line "first routing: [llength $first] nets that the ECO does not touch changed, all given their start wires back"

# Each later routing starts with every moved net on its start wire again, so that the router finds room
# for the ECO's wires elsewhere where it can. A net whose shapes all lie in its start wire gets it back
# after every routing, and so does a net with a wide rule.
set last_routing 4
for {set round 2} {1} {incr round} {
  route
  set moved {}
  set restored 0
  foreach name [changed_nets] {
    set wire [[$block findNet $name] getWire]
    set start_shapes [wire_shapes [dict get $start_wires $name]]
    set new_shapes {}
    if {$wire ne "NULL"} {
      set new_shapes [wire_shapes $wire]
    }
    set added 0
    foreach shape [dict keys $new_shapes] {
      if {![dict exists $start_shapes $shape]} {
        incr added
      }
    }
    if {$added == 0 || [dict exists $wide_rule_nets $name]} {
      restore_wire $name
      incr restored
    } else {
      lappend moved $name
    }
  }
  report_line "routing $round: $restored nets with no new shape or with a wide rule given their start wires back, [llength $moved] moved"
  if {[llength $moved] == 0 || $round == $last_routing} {
    break
  }
  foreach name $moved {
    restore_wire $name
  }
}
report_line "nets that the ECO does not touch and the router moved: [llength $moved]"
foreach name $moved {
  report_line "  moved $name"
}

# The held nets get their terminals and start wires back.
foreach obstruction $held_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $held_terms {
  lassign $entry term name
  $term connect [$block findNet $name]
}
foreach name [dict keys $held_wires] {
  [$block findNet $name] clearSpecial
}
dict for {name copy} $held_wires {
  $copy attach [$block findNet $name]
}
dict for {name copy} $start_wires {
  odb::dbWire_destroy $copy
}
foreach entry $relaxed {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_line "end: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
close $eco_report
write_db $::env(ECO_OUT_ODB)
