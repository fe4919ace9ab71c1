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

# RING CLOCK DOMAIN
# The registers and clock gates on ring_clk are set down in a block at the west edge beside the ring pins
# and held fixed through global placement, so that the ring's logic gathers around them. Left to the placer
# they sat beside the shadow and the check, up to 900 um from their pins, and ring_so's driver ended about
# 1,000 um from its pin (run route-read). The shadow stays with the placer, so each crossing's length lands
# between the update register and the shadow, inside the crossing's one-period bound.
source [file join [file dirname [info script]] clock_domain.tcl]
set core [$block getCoreArea]
proc pin_middle {port} {
  set box [$port getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ring_cells {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[clock_port_of [$clock_pin getNet]] eq "ring_clk"} {
    lappend ring_cells $inst
  }
}
if {![llength $ring_cells]} {
  error "no cell is clocked from ring_clk"
}

# Ring pins: ring_clk and every port wired straight to a ring cell and to no register on another clock
set pin_ys [list [pin_middle [$block findBTerm ring_clk]]]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] eq "ring_clk"} {
    continue
  }
  set ring_loads 0
  set other_loads 0
  foreach term [$net getITerms] {
    if {[$term getInst] in $ring_cells} {
      incr ring_loads
    } elseif {[[$term getInst] findITerm CLK] ne "NULL"} {
      incr other_loads
    }
  }
  if {$ring_loads && !$other_loads} {
    lappend pin_ys [pin_middle $port]
  }
}
set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]

# Units in name order, each register followed by the registers that its output loads directly (a shift
# register bit and its update bit), so that such pairs sit side by side.
set units {}
set taken {}
set by_name [lsort -dictionary -index 0 [lmap inst $ring_cells {list [$inst getName] $inst}]]
foreach inst [lmap item $by_name {lindex $item 1}] {
  if {[dict exists $taken $inst]} {
    continue
  }
  set unit [list $inst]
  dict set taken $inst 1
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      set follower [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && $follower in $ring_cells && ![dict exists $taken $follower]} {
        lappend unit $follower
        dict set taken $follower 1
      }
    }
  }
  lappend units $unit
}

# Block size: each cell is followed by a gap of its own width, for the ring's logic, and the block starts
# 20 um inside the west edge, which leaves the port buffers and the ring clock's root buffer room at the pins.
set ring_width 0
foreach inst $ring_cells {
  incr ring_width [expr {2 * [[$inst getMaster] getWidth]}]
}
set block_width [expr {round(240.0 * $dbu / $site_width) * $site_width}]
set block_left [expr {[$core xMin] + round(20.0 * $dbu / $site_width) * $site_width}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set row_count [expr {int(ceil(1.4 * $ring_width / double($block_width)))}]
set block_bottom [expr {max([$core yMin], round($pin_y - $row_count * $row_height / 2.0))}]
set ring_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $block_bottom && [$box xMin] <= $block_left && [$box xMax] >= $block_left + $block_width} {
    lappend ring_rows [$box yMin]
  }
}
set ring_rows [lsort -integer -unique $ring_rows]

# Serpentine fill from the bottom row, east along one row and west along the next
set row_index 0
set row_left $block_left
set placed_ring 0
foreach unit $units {
  set unit_width [expr {2 * [tcl::mathop::+ 0 {*}[lmap inst $unit {[$inst getMaster] getWidth}]]}]
  if {$row_left + $unit_width > $block_left + $block_width} {
    incr row_index
    set row_left $block_left
  }
  if {$row_index >= [llength $ring_rows]} {
    error "the ring's block is full after $placed_ring cells"
  }
  set row_y [lindex $ring_rows $row_index]
  foreach inst $unit {
    set width [[$inst getMaster] getWidth]
    set left $row_left
    if {$row_index % 2} {
      set left [expr {2 * $block_left + $block_width - $row_left - $width}]
    }
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    set row_left [expr {$row_left + 2 * $width}]
    incr placed_ring
  }
}
puts [format "%d ring_clk cells fixed in %d rows from %.1f to %.1f um at the west edge, pins' middle at %.1f um" \
  $placed_ring [expr {$row_index + 1}] [expr {[lindex $ring_rows 0] / double($dbu)}] \
  [expr {([lindex $ring_rows $row_index] + $row_height) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
