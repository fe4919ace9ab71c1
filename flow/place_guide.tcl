# SRAM READ REGISTERS
# Each SRAM's read data registers, its read gate and the read_q register that enables the gate are set down
# in the rows below its pins and held fixed through global placement, so that the placer builds the fold,
# check and read-out around them. Left to the placer, RAW0's read data registers sat up to 300 um east of
# their pins and loaded a 64 fF output with 67.7 fF (run route-outline). The registers that launch into the
# SRAM stay with the placer. Held at their pins as well (run route-guide), the COH write data registers
# spread along 400 um of pins, and the first-segment select into them lost 0.32 ns of setup slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Read data registers below their A_DOUT pins, the gate and read_q below A_CLK
set srams {}
set targets {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  lappend srams $sram
  set gate ""
  foreach term [$sram getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$term getAvgXY] found x y
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        dict set targets [$load getInst] [list $sram $x]
        set gate [[[[$load getInst] findITerm CLK] getNet] getFirstOutput]
      }
    }
  }
  if {$gate eq "" || [[[$gate getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "[$sram getName]: read data registers are not clocked by a clock gate"
  }
  set gate [$gate getInst]
  set read_q [[[$gate findITerm GATE] getNet] getFirstOutput]
  lassign [[$sram findITerm A_CLK] getAvgXY] found x y
  dict set targets $gate [list $sram $x]
  dict set targets [$read_q getInst] [list $sram $x]
}

# Rows below each SRAM, nearest first
proc rows_below {block sram} {
  set box [$sram getBBox]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax]]
    }
  }
  return [lrange [lsort -integer -decreasing -index 0 $rows] 0 7]
}

# Greedy packing on the site grid, each register in the row and place nearest its target
set guided 0
foreach sram $srams {
  set rows [rows_below $block $sram]
  set next_free [lmap row $rows {lindex $row 1}]
  set members {}
  dict for {inst target} $targets {
    if {[lindex $target 0] eq $sram} {
      lappend members [list $inst [lindex $target 1]]
    }
  }

  set worst 0.0
  foreach member [lsort -real -index 1 $members] {
    lassign $member inst target_x
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row_y row_left row_right
      set left [expr {max([lindex $next_free $index], min($target_x - $width / 2, $row_right - $width))}]
      set left [expr {$row_left + (($left - $row_left + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > $row_right} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $target_x) + ([lindex $rows 0 0] - $row_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index $left $row_y]
      }
    }
    if {![llength $best]} {
      error "no room below [$sram getName] for [$inst getName]"
    }
    lassign $best cost index left row_y
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lset next_free $index [expr {$left + $width}]
    set worst [expr {max($worst, $cost / double($dbu))}]
    incr guided
  }
  puts [format "%s: %d read registers fixed below the pins, farthest %.1f um from its target" [$sram getName] \
    [llength $members] $worst]
}
puts "$guided SRAM read registers fixed for global placement"
