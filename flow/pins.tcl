# PIN PLACEMENT
# The order file lists the south edge west to east and the west edge south to north. Each group of pins
# is spread over its own stretch of the edge, under the logic that it feeds: the sample bus at the
# south-west beside input conditioning, the keystream just west of the middle below the expander, the
# result port east of it beside the result register, and core_clk at two thirds of the width.
set south_spans {
  smp_       {0.02 0.22}
  ks_        {0.40 0.495}
  res_       {0.51 0.655}
  core_clk   {0.667 0.667}
  core_rst_n {0.68 0.68}
}
set west_span {0.10 0.55}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ORDER FILE
set edge ""
set south {}
set west {}
set order [open $::env(SRR_PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {[string match "#S*" $line]} {
    set edge south
  } elseif {[string match "#W*" $line]} {
    set edge west
  } elseif {$line ne ""} {
    lappend $edge $line
  }
}
close $order

set ports [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]
if {[llength $south] + [llength $west] != [llength $ports]} {
  error "the pin order file names [expr {[llength $south] + [llength $west]}] of [llength $ports] ports"
}

# SOUTH EDGE, METAL4
dict for {prefix span} $south_spans {
  set group [lsearch -all -inline -glob $south "${prefix}*"]
  lassign $span first last
  set count [llength $group]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $group {
    set x [expr {$core_left + ($first + $index * $step) * $core_width}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# WEST EDGE, METAL3
lassign $west_span first last
set step [expr {($last - $first) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [expr {$core_bottom + ($first + $index * $step) * $core_height}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  incr index
}
