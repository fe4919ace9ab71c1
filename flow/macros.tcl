# SRAM PLACEMENT
# Two rows of three, unrotated so that every pin faces south, flush with the core's north and east edges.
# The south row holds COH and ENG above the fold and check, the north row drives its read registers in
# the standard-cell strip between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(SRR_CHANNEL_UM)
set strip $::env(SRR_STRIP_UM)

set macro_rows {
  {u_mem_raw0 u_mem_raw1 u_mem_raw2}
  {u_mem_raw3 u_mem_coh u_mem_eng}
}

set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells $inst
  }
}
if {[llength $sram_cells] != 6} {
  error "expected six SRAMs, found [llength $sram_cells]"
}

set master [[lindex $sram_cells 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

foreach row {0 1} {
  set y [expr {$core_top - ($row + 1) * $height - $row * $strip}]
  foreach column {0 1 2} {
    set role [lindex $macro_rows $row $column]
    set matches [lsearch -all -inline -glob [lmap inst $sram_cells {$inst getName}] "*${role}*"]
    if {[llength $matches] != 1} {
      error "$role matches [llength $matches] SRAMs"
    }
    set x [expr {$core_right - (3 - $column) * $width - (2 - $column) * $channel}]
    place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation R0 -exact
  }
}

foreach inst $sram_cells {
  $inst setPlacementStatus FIRM
}
