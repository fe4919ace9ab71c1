# ROWS AND HALOS
# No rows within the halo of an SRAM, so that its Metal2 pins and supply straps stay reachable.
set halo $::env(SRR_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL BLOCKAGES
# The placer fills the channels between neighbouring SRAMs, and global routing then overflows at their
# mouths. A soft blockage over each channel keeps global placement out and still lets buffers in.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  }
}

set previous {}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
  lassign $box bottom left right top
  if {[llength $previous] && [lindex $previous 0] == $bottom} {
    set blockage [odb::dbBlockage_create $block [lindex $previous 2] $bottom $left $top]
    $blockage setSoft
  }
  set previous $box
}
