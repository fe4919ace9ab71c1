# SRAM CLOCKS
# Each SRAM clock joins the register tree on the net that clocks its read data gate, so it arrives a gate
# and a leaf buffer ahead of the read data registers. That early clock gives the read path its margin and
# the write pins their hold.
set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set read_register ""
  foreach term [[[$sram findITerm {A_DOUT[0]}] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "D"} {
      set read_register [$term getInst]
    }
  }
  set driver [[[$read_register findITerm CLK] getNet] getFirstOutput]
  while {[[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate_clock [[[$driver getInst] findITerm CLK] getNet]
  [$sram findITerm A_CLK] connect $gate_clock
  puts "[$sram getName] clocked from [$gate_clock getName], [llength [$gate_clock getITerms]] pins"
}

estimate_parasitics -placement

# CROWDED AND LONG CLOCK NETS
# Where a gate's registers sit close together the tree builder can collapse the upper levels of their
# branch and leave 16 buffers on one net, twice the kit's fanout limit. The free-running registers are few
# and far apart, and a leaf net of theirs ran 790 um to the SRAMs' read_q registers, whose clock slew read
# 156 ps at the typical corner against 150. Loads over 8 are split west to east into groups of 8, and the
# registers of a leaf net longer than 400 um into a west and an east half, each group behind a buffer at
# its centre. These buffers stay buf_16: a half can still span 500 um, and with a buf_4 such a group read
# 175 ps of clock slew at the typical corner (clock-tree stage, chain-end's placement).
set dbu [$block getDbUnitsPerMicron]
set splits {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  set leaf 0
  lassign [$driver getAvgXY] found left bottom
  set right $left
  set top $bottom
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    lappend loads [list $x $y [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    set master [[$term getInst] getMaster]
    set leaf [expr {$leaf || ([$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1")}]
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set span [expr {($right - $left + $top - $bottom) / double($dbu)}]
  if {[llength $loads] > 8} {
    set size 8
  } elseif {$leaf && $span > 400 && [llength $loads] > 1} {
    set size [expr {([llength $loads] + 1) / 2}]
  } else {
    continue
  }
  lappend splits [list [$net getName] $size [lsort -integer -index 0 $loads]]
}
foreach split $splits {
  lassign $split name size loads
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name ${name}_split_[expr {$first / $size}] -net_name ${name}_split
  }
  puts "$name: [llength $loads] loads split into groups of $size"
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SRR_SDC)

# FREE-RUNNING REGISTERS
# The tree builder gives the registers without a clock gate a tree of their own and, not seeing the
# latency below the gates, clocks them about 0.4 ns ahead of the rest, among them the smp_valid and
# ks_valid pin registers. Delay buffers go ahead of that tree's root until its registers reach the mean
# of their clock at the slow corner.
proc registers_below {net} {
  set registers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      # Names as the timer prints them, without the database's escapes
      lappend registers [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]
    } elseif {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      foreach output [$inst getITerms] {
        # The tree builder's dummy loads drive nothing.
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[registers_below [$output getNet]]
        }
      }
    }
  }
  return $registers
}

# Mean slow-corner latency of the clock's registers inside and outside the free-running tree.
proc latency_lag {free} {
  foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set inside {}
    set outside {}
    dict for {pin corners} $pins {
      if {[get_full_name $pin] in $free} {
        lappend inside [dict get $corners slow]
      } else {
        lappend outside [dict get $corners slow]
      }
    }
    if {[llength $inside]} {
      set mean_inside [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
      set mean_outside [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
      return [sta::time_sta_ui [expr {$mean_outside - $mean_inside}]]
    }
  }
  return 0.0
}

set delay_master sg13g2_buf_16
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_* [$root getName]]} {
    continue
  }
  set free [registers_below [[$root findITerm X] getNet]]
  for {set step 0} {$step < 8} {incr step} {
    set lag [latency_lag $free]
    puts [format "%s: %d free-running registers %.3f ns ahead" [$root getName] [llength $free] $lag]
    if {$lag < 0.06} {
      break
    }
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$root getName]/A] \
      -buffer_name [$root getName]_delay_$step -net_name [$root getName]_delay
    estimate_parasitics -placement
  }
}
# DEEP GATED BRANCHES
# Gates whose registers lie far apart (the configuration shadow, the ring copies, the fold) get branches of up
# to six levels, and their registers are clocked up to 0.8 ns after the clock's mean. Such a gate is hooked
# one level up its own branch, where that net has room under the fanout limit of 8, when the level's delay
# is less than twice its lag. The lags are measured again after each round of moves, because a level's
# delay depends on the tree's buffers (0.12 ns with buf_16, about 0.18 ns with buf_8, 0.25 ns with buf_4)
# and a moved gate loads the net it joins. A fixed 0.12 ns a level left gates of a buf_4 tree up to 0.65 ns
# early and others 0.6 ns late.
proc gate_lags {} {
  set lags {}
  foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set by_name {}
    dict for {pin corners} $pins {
      dict set by_name [get_full_name $pin] [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $by_name]] / [dict size $by_name]}]
    foreach gate [[ord::get_db_block] getInsts] {
      if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
      }
      set sum 0.0
      set count 0
      foreach pin [registers_below [[$gate findITerm GCLK] getNet]] {
        if {[dict exists $by_name $pin]} {
          set sum [expr {$sum + [dict get $by_name $pin]}]
          incr count
        }
      }
      if {$count} {
        dict set lags $gate [sta::time_sta_ui [expr {$sum / $count - $mean}]]
      }
    }
  }
  return $lags
}

# Slow-corner clock arrival at an instance's pin
proc slow_arrival {inst terminal} {
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/$terminal"]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  error "no clock arrives at [$inst getName]/$terminal"
}

for {set round 0} {$round < 12} {incr round} {
  set moved 0
  dict for {gate lag} [gate_lags] {
    set net [[$gate findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    # An SRAM clocked from the gate's net moves with the gate, to stay ahead of its read registers.
    set srams {}
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend srams $term
      }
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[llength [$upper getITerms]] + [llength $srams] > 8} {
      continue
    }
    set level [expr {[slow_arrival $gate CLK] - [slow_arrival [$driver getInst] A]}]
    if {$lag < $level / 2} {
      continue
    }
    foreach term [list [$gate findITerm CLK] {*}$srams] {
      $term connect $upper
    }
    incr moved
    puts [format "%s: registers %.3f ns after the mean, gate moved up a level of %.3f ns to %s" [$gate getName] \
      $lag $level [$upper getName]]
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# RING TREE DELAY
# In shift both clocks come from the tester in phase. The ring's registers sit beside the ring_clk pin, so
# their tree arrives well ahead of core_clk's, and in run ring-west the update register's paths into the
# shadow missed hold in shift by up to 0.252 ns at the slow corner, crossing delay cells included. Delay
# buffers go between the ring's root buffer and its tree until the ring's registers reach the mean arrival
# of the core_clk registers at the slow corner.
proc mean_latencies {} {
  set means {}
  foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
      lappend values [dict get $corners slow]
    }
    dict set means $clock [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
}

estimate_parasitics -placement
set ring_tree [[[$block findInst ring_clock_root] findITerm X] getNet]
for {set step 0} {$step < 24} {incr step} {
  set means [mean_latencies]
  set lag [expr {[dict get $means core_clk] - [dict get $means ring_clk]}]
  puts [format "ring_clk registers %.3f ns ahead of the core_clk registers" $lag]
  if {$lag < 0.06} {
    break
  }
  set loads {}
  foreach term [$ring_tree getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name ring_clock_delay_$step \
    -net_name ring_clock_delay
  estimate_parasitics -placement
}
detailed_placement

# The port budgets are set again from the balanced tree's mean arrival.
estimate_parasitics -placement
source $::env(SRR_SDC)

# SRAM INPUT DELAY CELLS
# The SRAM inputs allow 0.595 ns of slew. The RAW write data reaches all four RAW SRAMs on one net, and the
# wires to the north row cross the south row. Extracted, up to 8 of those pins missed the limit by up to
# 0.18 ns, even with a slew margin of 65% at global route (run route-slew). Where only nets longer than
# 50 um were buffered, the address and enable gates beside the pins drove them at up to 0.577 ns (run
# route-guide). Each SRAM input that logic drives therefore gets a cell of its own below its pin. That cell
# is a delay cell, because the SRAM asks 0.35 ns of hold at the fast corner and its write data registers
# can sit beside it: in run ring-west COH's A_DIN[9] missed hold by 0.054 ns there and by 0.124 ns at the
# slow corner, while repair had seen 0.06 ns to spare. The write paths had at least 4 ns of setup slack
# in run route-read, so the cell's 0.6 ns at the slow corner costs nothing.
set buffered 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach term [$sram getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set pin [get_pins "[$sram getName]/[[$term getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) - 10.0}]] -buffer_name sram_input_$buffered -net_name sram_input
    incr buffered
  }
}
detailed_placement
estimate_parasitics -placement
puts "delay cells at $buffered SRAM inputs"

# REPAIR
repair_timing_helper
detailed_placement
