# PLACED DATABASE
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SRR_PLACED_ODB)
set ::env(SRR_MODE) $::env(SRR_CHECK_MODE)
read_sdc $::env(SRR_SDC)
set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
# The scan flops' SCD and SCE pins stay open until the chains are stitched after placement.
check_setup -unconstrained_endpoints -verbose > $::env(SRR_CHECK_LOG)
set channel [open $::env(SRR_CHECK_LOG)]
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin] || [string match */SCD $pin] || [string match */SCE $pin]} {
    continue
  }
  lappend failures "unconstrained endpoint $pin"
}
close $channel

# MACROS
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [$term getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flow checks passed on [file tail $::env(SRR_PLACED_ODB)] in mode $::env(SRR_MODE)"
