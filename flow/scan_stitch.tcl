# SCAN FLOPS AND THEIR CLOCKS
# Every scan flop is traced from its clock pin through clock gates back to its clock port.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_domain.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict set flops $inst $port
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage, so that it feeds no other
# flop and never ends a chain, where the crossing check would see it drive a port.
set second_stage [dict create]
foreach inst [dict keys $flops] {
  if {![string match *meta_q* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flops [$load getInst]]} {
      dict set second_stage $inst [$load getInst]
    }
  }
  if {![dict exists $second_stage $inst]} {
    error "no second stage found for [$inst getName]"
  }
}

# Units are single flops or synchronizer pairs, placed where their first flop is.
proc scan_units {insts second_stage} {
  set followers [dict values $second_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# Serpentine order: horizontal stripes about 30 um high, east on the first, west on the next. An even
# number of stripes brings the chain back to the west edge, where the scan pins are.
proc serpentine {units} {
  if {![llength $units]} {
    return {}
  }
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set bottom [lindex $ys 0]
  set height [expr {max(1, [lindex $ys end] - $bottom + 1)}]
  set stripes [expr {2 * max(1, round($height / (60.0 * [[ord::get_db_block] getDbUnitsPerMicron])))}]
  set keyed {}
  foreach unit $units {
    set stripe [expr {min($stripes - 1, int(($stripes * double([lindex $unit 1] - $bottom)) / $height))}]
    set x [lindex $unit 0]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] [lindex $unit 2]]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# CHAIN SIZES
set chain_count $::env(SRR_SCAN_CHAINS)
set ring [dict keys [dict filter $flops value ring_clk]]
set core [dict keys [dict filter $flops value core_clk]]
set total [dict size $flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# RING CHAIN
# The ring's flops share one chain with the core flops nearest to them, entered and left through core
# flops, so that every scan port sees a core_clk register and only this chain changes clock.
set ring_units [scan_units $ring $second_stage]
set sum_x 0
set sum_y 0
foreach unit $ring_units {
  set sum_x [expr {$sum_x + [lindex $unit 0]}]
  set sum_y [expr {$sum_y + [lindex $unit 1]}]
}
set centre_x [expr {$sum_x / [llength $ring_units]}]
set centre_y [expr {$sum_y / [llength $ring_units]}]
set by_distance {}
foreach unit [scan_units $core $second_stage] {
  lassign $unit x y
  lappend by_distance [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $unit]
}
set needed [expr {[lindex $sizes 0] - [llength $ring]}]
set near {}
set far {}
foreach item [lsort -real -index 0 $by_distance] {
  set unit [lindex $item 1]
  if {$needed > 0} {
    lappend near $unit
    incr needed -[llength [lindex $unit 2]]
  } else {
    lappend far $unit
  }
}
set near_order [serpentine $near]
set half [expr {[llength $near_order] / 2}]
if {[dict exists $second_stage [lindex $near_order [expr {$half - 1}]]]} {
  incr half
}
set chains [list [list [lrange $near_order 0 [expr {$half - 1}]] [serpentine $ring_units] \
  [lrange $near_order $half end]]]
set chain_y [list $centre_y]

# CORE CHAINS
# The other core flops are cut into bands of equal count from south to north.
set far [lsort -integer -index 1 $far]
set start 0
foreach size [lrange $sizes 1 end] {
  set band {}
  set count 0
  while {$count < $size && $start < [llength $far]} {
    set unit [lindex $far $start]
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    incr start
  }
  lappend chains [list [serpentine $band]]
  lappend chain_y [lindex $band [expr {[llength $band] / 2}] 1]
}
if {$start != [llength $far]} {
  error "[expr {[llength $far] - $start}] scan units left over"
}

# Chain 0 takes the northmost band, as scan_in[0] and scan_out[0] are the highest pins of their groups.
set chains [lmap index [lsort -integer -decreasing -indices $chain_y] {lindex $chains $index}]

# CHAIN ENDS
# A scan output shows its chain's last register, so that register must have a reset: a register without
# one (its RESET_B on a tie cell) leaves the scan output unknown after reset, which the four-state run of
# the final netlist rejects (release-1.1 ended chains 6 and 5 on shadow registers so). Where the place
# order ends on such a register, the nearest register before it in the chain that has a reset, the same
# clock and no synchronizer pair moves to the end.
proc has_reset {inst} {
  set term [$inst findITerm RESET_B]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  set driver [[$term getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set paired [concat [dict keys $second_stage] [dict values $second_stage]]
set ended {}
foreach chain $chains {
  set order [concat {*}$chain]
  set last [lindex $order end]
  if {![has_reset $last]} {
    set moved ""
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[has_reset $inst] && $inst ni $paired && [dict get $flops $inst] eq [dict get $flops $last]} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "chain ending on [$last getName] has no register with a reset to end on"
    }
    puts "chain end: [$moved getName] moved to the end, after [$last getName], which has no reset"
    set order [concat [lreplace $order $index $index] [list $moved]]
  }
  lappend ended [list $order]
}
set chains $ended

# NEW CELLS
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$scan_enable_buffer findITerm X] getNet]
set core_left [[$block getCoreArea] xMin]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# STITCH
set record [open $::env(SRR_SCAN_RECORD) w]
puts $record "# chain position instance clock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Scan input buffer beside its pin
  set pin [$block findBTerm "scan_in\[$chain\]"]
  set pin_y [[$pin getBBox] yMin]
  set input [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  place_near $input $core_left $pin_y
  [$input findITerm A] connect [$pin getNet]
  set previous_net [new_net "scan_in_buffered_$chain"]
  [$input findITerm X] connect $previous_net
  set previous_clock core_clk
  set previous_flop ""
  set position 0

  foreach segment [lindex $chains $chain] {
    foreach flop $segment {
      set clock [dict get $flops $flop]
      if {$clock ne $previous_clock} {
        # Lockup latch, transparent while the launching clock is low, so the next domain takes the bit
        # half a cycle late whatever the skew between the two trees.
        lassign [$previous_flop getLocation] x y
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
        place_near $latch $x $y
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
        place_near $tie $x $y
        set tie_net [new_net "scan_lockup_reset_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set previous_net [new_net "scan_lockup_out_$lockups"]
        [$latch findITerm Q] connect $previous_net
        puts $record "$chain - [$latch getName] $previous_clock lockup"
        incr lockups
      }
      [$flop findITerm SCD] connect $previous_net
      [$flop findITerm SCE] connect $scan_enable
      set previous_net [[$flop findITerm Q] getNet]
      set previous_clock $clock
      set previous_flop $flop
      puts $record "$chain $position [string map {\\ {}} [$flop getName]] $clock"
      incr position
    }
  }
  if {[dict exists $second_stage $previous_flop]} {
    error "chain $chain ends on the synchronizer stage [$previous_flop getName]"
  }

  # Scan output buffer beside its pin, in place of the RTL's tie-low
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set pin_net [$pin getNet]
  foreach term [$pin_net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  set output [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  place_near $output $core_left [[$pin getBBox] yMin]
  [$output findITerm A] connect $previous_net
  [$output findITerm X] connect $pin_net
  puts "scan chain $chain: $position flops"
}
close $record
puts "scan chains: $chain_count, $lockups lockup latches, $total flops"

# SUPPLIES, SCAN ENABLE TREE AND LEGAL PLACES
# The fanout repair builds the scan enable tree from the smallest buffers, which miss the flow's 2.6 ns
# input budget on scan_en by up to 2.2 ns. Sizing a few of them up closes it.
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence sizeup
detailed_placement
