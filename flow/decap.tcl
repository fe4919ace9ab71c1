# DECOUPLING
# Decap cells go into the whitespace after the last repair and before detailed routing, where the kit's
# Metal1 spacing stays clean (inserted after routing they broke M1.b). Every gap takes them, keeping eight
# sites free for an ECO buffer, and the fill cells take what is left. Fill cells carry little Activ and
# sign-off allows no Activ fill over a cell, so with decap only beside the clock drivers, the lanes, the
# SRAMs and every other small gap, Activ reached 34.07% of the die against the kit's 35% (run ring-lift
# with its density fill). An ECO removes a decap cell where it needs the room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_sites 8

set decap_large [[ord::get_db] findMaster sg13g2_decap_8]
set decap_small [[ord::get_db] findMaster sg13g2_decap_4]
set large_width [$decap_large getWidth]
set small_width [$decap_small getWidth]

# Cells of each row, west to east
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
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
  lappend cells [list [$box xMax] [$box xMax]]
  foreach cell $cells {
    lassign $cell left right
    set gap [expr {$left - $previous_end}]
    if {$gap > 0} {
      incr whitespace $gap
      incr gaps
      set usable [expr {$gap - $keep_sites * $site_width}]
      if {$usable >= $small_width} {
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
  }
}
global_connect

set area_um2 [expr {$decap_area / double($dbu) / $dbu}]
set whitespace_um2 [expr {$whitespace * double($row_height) / $dbu / $dbu}]
puts [format "decap cells %d, %.0f um2, %.1f%% of %.0f um2 whitespace in %d gaps (%d used)" $decaps $area_um2 \
  [expr {100.0 * $area_um2 / $whitespace_um2}] $whitespace_um2 $gaps $chosen]
