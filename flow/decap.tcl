# DECOUPLING
# Decap cells go into the whitespace after the last repair and before detailed routing, where the kit's
# Metal1 spacing stays clean (inserted after routing they broke M1.b). They take the gaps beside the clock
# tree's drivers, between lane cells and around the SRAMs, where the supply current is drawn at the clock
# edge, and every other gap up to 40 um wide elsewhere. Each gap keeps eight sites free for an ECO buffer,
# and the rest of the whitespace, open areas away from the logic among it, is left to the fill cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_sites 8
set clock_reach [expr {20 * $dbu}]
set sram_reach [expr {30 * $dbu}]
set open_gap [expr {40 * $dbu}]

set decap_large [[ord::get_db] findMaster sg13g2_decap_8]
set decap_small [[ord::get_db] findMaster sg13g2_decap_4]
set large_width [$decap_large getWidth]
set small_width [$decap_small getWidth]

# Clock drivers and SRAM outlines
set clock_drivers {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      lassign [$inst getLocation] x y
      lappend clock_drivers [list $x $y]
      break
    }
  }
}

proc near_any {points x y reach} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) <= $reach && abs([lindex $point 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc near_box {boxes x y reach} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left - $reach && $x <= $right + $reach && $y >= $bottom - $reach && $y <= $top + $reach} {
      return 1
    }
  }
  return 0
}

# Cells of each row, west to east
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}

# Bucket the clock drivers by row height, so that each gap looks only at its neighbourhood
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_buckets {}
foreach point $clock_drivers {
  dict lappend clock_buckets [expr {[lindex $point 1] / $row_height}] $point
}
proc clock_near {buckets row_height x y reach} {
  set span [expr {$reach / $row_height + 1}]
  set row [expr {$y / $row_height}]
  for {set index [expr {$row - $span}]} {$index <= $row + $span} {incr index} {
    if {[dict exists $buckets $index] && [near_any [dict get $buckets $index] $x $y $reach]} {
      return 1
    }
  }
  return 0
}

set decaps 0
set decap_area 0
set whitespace 0
set gaps 0
set chosen 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set cells {}
  if {[dict exists $row_cells $y]} {
    foreach cell [dict get $row_cells $y] {
      if {[lindex $cell 0] < [$box xMax] && [lindex $cell 1] > [$box xMin]} {
        lappend cells $cell
      }
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set previous_end [$box xMin]
  set previous_name ""
  lappend cells [list [$box xMax] [$box xMax] ""]
  foreach cell $cells {
    lassign $cell left right name
    set gap [expr {$left - $previous_end}]
    if {$gap > 0} {
      incr whitespace $gap
      incr gaps
      set centre [expr {$previous_end + $gap / 2}]
      set lane_gap [expr {[string match u_front.g_group* $previous_name] && [string match u_front.g_group* $name]}]
      set wanted [expr {$lane_gap || ($gaps % 2 == 0 && $gap <= $open_gap) || [near_box $sram_boxes $centre $y $sram_reach] \
        || [clock_near $clock_buckets $row_height $centre $y $clock_reach]}]
      set usable [expr {$gap - $keep_sites * $site_width}]
      if {$wanted && $usable >= $small_width} {
        incr chosen
        set x [expr {$previous_end + $keep_sites * $site_width / 2}]
        while {$usable >= $small_width} {
          set master [expr {$usable >= $large_width ? $decap_large : $decap_small}]
          set inst [odb::dbInst_create $block $master decap_$decaps]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set width [$master getWidth]
          incr x $width
          incr usable -$width
          incr decap_area [expr {$width * $row_height}]
          incr decaps
        }
      }
    }
    set previous_end [expr {max($previous_end, $right)}]
    set previous_name $name
  }
}
global_connect

set area_um2 [expr {$decap_area / double($dbu) / $dbu}]
set whitespace_um2 [expr {$whitespace * double($row_height) / $dbu / $dbu}]
puts [format "decap cells %d, %.0f um2, %.1f%% of %.0f um2 whitespace in %d gaps (%d used)" $decaps $area_um2 \
  [expr {100.0 * $area_um2 / $whitespace_um2}] $whitespace_um2 $gaps $chosen]
