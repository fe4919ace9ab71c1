# SRAM PIN REGISTERS
# The registers fixed for global placement are released, so that legalization and repair can move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
