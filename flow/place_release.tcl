# SRAM PIN REGISTERS
# The registers fixed for global placement are released, so that legalization and repair can move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUFFERS AT THEIR PINS
# Each port's own buffer is moved beside its pin, just inside the core, and legalized with the rest. The
# placer left them beside their loads: in run route-read the sample bus's upper bits had their first cell
# up to 119 um from the pin, and the scan enable's buffer stood 379 um east of its pin with 55 fF on the
# port net. A port net of a few micrometres keeps the timing views close to flat timing and the pin's load
# small for the SoC. The clock ports' root buffers are placed at their pins by the clock-tree script.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$port getBBox]
  set width [[$inst getMaster] getWidth]
  if {[$pin xMin] <= [$core xMin]} {
    set x [$core xMin]
    set y [expr {max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2)}]
  } else {
    set x [expr {max([$core xMin], ([$pin xMin] + [$pin xMax]) / 2 - $width / 2)}]
    set y [$core yMin]
  }
  $inst setLocation $x $y
  incr moved
}
puts "$moved port buffers moved beside their pins"

# IDLE FLAG BESIDE THE NCO
# The input conditioning's copy of the sequencer's idle state selects the NCO's start phase ahead of its
# 16-bit adder, so it goes to the middle of the NCO registers and the long wire from the sequencer ends at
# its input. The placer had left it 94 um from the sequencer's state register and up to 440 um from the
# NCO, with 121 fF on its output (clock-tree stage of run span-tree).
set idle_flag [$block findInst {u_front.u_input.idle_q$_DFF_PN1_}]
if {$idle_flag eq "NULL"} {
  error "no register u_front.u_input.idle_q in the placed netlist"
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match {u_front.u_input.nco_q*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  error "no NCO registers u_front.u_input.nco_q* in the placed netlist"
}
$idle_flag setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "idle flag moved to the middle of %d NCO registers" [llength $xs]]
