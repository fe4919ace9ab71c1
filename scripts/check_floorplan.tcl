# TARGETS
set target_utilization 52.0
set utilization_tolerance 5.0
set target_aspect 1.6
set min_channel_um 40.0
set strip_um 50.0
set north_row {raw0 raw1 raw2}
set south_row {raw3 coh eng}
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set scan_chains 8

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(\S.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# DATABASE
set database $::env(FLOORPLAN_DB)
if {[file extension $database] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  }
  if {[$master isBlock] || [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}

# UTILIZATION AND OUTLINE
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core (cells and SRAMs), target %.0f%%" $utilization $target_utilization]

set aspect [expr {[$core dx] / double([$core dy])}]
result outline [expr {abs($aspect - $target_aspect) < 0.02 && [$die dx] > [$die dy]}] \
  [format "core %.2f x %.2f um, %.3f:1" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# SRAM ORIENTATION AND POSITION
result sram_count [expr {[llength $srams] == 6}] "[llength $srams] SRAMs"
set rotated {}
foreach inst $srams {
  if {[$inst getOrient] ne "R0"} {
    lappend rotated [$inst getName]
  }
}
result sram_orientation [expr {![llength $rotated]}] "R0 with pins facing south; rotated: [join $rotated]"

set right 0
set top 0
foreach inst $srams {
  set right [expr {max($right, [[$inst getBBox] xMax])}]
  set top [expr {max($top, [[$inst getBBox] yMax])}]
}
result sram_flush [expr {$right == [$core xMax] && $top == [$core yMax]}] \
  [format "block ends %.2f um from the east and %.2f um from the north edge" \
    [expr {([$core xMax] - $right) / $dbu}] [expr {([$core yMax] - $top) / $dbu}]]

proc row_of {srams names} {
  set row {}
  foreach name $names {
    set inst [lsearch -inline -glob -all [lmap inst $srams {$inst getName}] "*u_mem_${name}*"]
    if {[llength $inst] != 1} {
      return {}
    }
    lappend row [[ord::get_db_block] findInst $inst]
  }
  return $row
}
set rows [list [row_of $srams $north_row] [row_of $srams $south_row]]
set arranged [expr {[llength [lindex $rows 0]] == 3 && [llength [lindex $rows 1]] == 3}]
set channels {}
if {$arranged} {
  foreach row $rows {
    set bottom [[[lindex $row 0] getBBox] yMin]
    foreach left [lrange $row 0 end-1] next [lrange $row 1 end] {
      set arranged [expr {$arranged && [[$next getBBox] yMin] == $bottom}]
      lappend channels [list [$left getBBox] [$next getBBox]]
    }
  }
  set gap [expr {([[[lindex $rows 0 0] getBBox] yMin] - [[[lindex $rows 1 0] getBBox] yMax]) / $dbu}]
  set arranged [expr {$arranged && abs($gap - $strip_um) < 1.0}]
}
result sram_rows $arranged "north [join $north_row], south [join $south_row], west to east, with a $strip_um um strip between"

# KEEP-OUTS
set narrowest 1e9
set covered 1
foreach pair $channels {
  lassign $pair left next
  set width [expr {([$next xMin] - [$left xMax]) / $dbu}]
  set narrowest [expr {min($narrowest, $width)}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$next xMin] &&
        [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
      set found 1
    }
  }
  set covered [expr {$covered && $found}]
}
result channels [expr {[llength $channels] == 4 && $narrowest >= $min_channel_um}] \
  [format "narrowest %.2f um, at least %.0f" $narrowest $min_channel_um]
result channel_blockages $covered "a soft placement blockage over every channel"

set halo [expr {round([dict get $settings SRR_HALO_UM] * $dbu)}]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
}
result halos [expr {$halo > 0 && !$intruders}] \
  "[dict get $settings SRR_HALO_UM] um around every SRAM, rows inside: $intruders"

# PINS
set edge ""
set order {south {} west {}}
set channel [open $::env(PIN_ORDER)]
foreach line [split [read $channel] "\n"] {
  if {[string match "#S*" $line]} {
    set edge south
  } elseif {[string match "#W*" $line]} {
    set edge west
  } elseif {[string trim $line] ne ""} {
    dict lappend order $edge [string trim $line]
  }
}
close $channel

set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
result pin_order_file [expr {[llength [dict get $order south]] + [llength [dict get $order west]] == $ports}] \
  "[llength [dict get $order south]] south and [llength [dict get $order west]] west of $ports signal ports"

foreach {edge layer axis} {south Metal4 x west Metal3 y} {
  set misplaced {}
  set previous -1
  set ordered 1
  foreach name [dict get $order $edge] {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
      lappend misplaced $name
      continue
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
      lappend misplaced $name
    }
    set position [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
    set ordered [expr {$ordered && $position > $previous}]
    set previous $position
  }
  result ${edge}_pins [expr {![llength $misplaced]}] "on the $edge edge on $layer; misplaced: [lrange $misplaced 0 4]"
  result ${edge}_order $ordered "in the order file's order"
}

# ROUTING LAYERS
set layers [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
result signal_layers [expr {$layers eq $signal_layers}] "[join $layers { to }], top signal layer [lindex $signal_layers 1]"

set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq $supply_pin_layer && !$top_metal2}] \
  "VDD and VSS pins on [join $supply_layers], shapes on TopMetal2: $top_metal2"

# SCAN
set chains [dict get $settings SRR_SCAN_CHAINS]
set scan_ports 1
foreach name {scan_en test_mode} {
  set scan_ports [expr {$scan_ports && [$block findBTerm $name] ne "NULL"}]
}
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  set scan_ports [expr {$scan_ports && [$block findBTerm "scan_in\[$bit\]"] ne "NULL" && [$block findBTerm "scan_out\[$bit\]"] ne "NULL"}]
}
result scan_settings [expr {$chains == $scan_chains && $scan_ports}] \
  "$chains chains set, $scan_chains wanted; scan_en, test_mode, scan_in and scan_out present: $scan_ports"

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
result scan_flops [expr {!$plain}] "flops not yet replaced by scan flops: $plain"

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
