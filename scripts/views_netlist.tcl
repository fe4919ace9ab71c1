# LIBRARIES AND NETLIST
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# CONSTRAINTS
# Each mode's hand-off constraints must name only objects of this netlist. A name that is not found stops
# the read, so the message is printed and the ports are still listed.
foreach sdc $::env(VIEWS_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    puts "[file tail $sdc]: $message"
  }
}

# PORTS AND CELLS
# A cell that no Liberty file defines is linked as a black box, which the comparison counts as a failure.
set result [open $::env(VIEWS_RESULT) w]
foreach port [get_ports *] {
  puts $result [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach instance [get_cells *] {
  set cell [$instance cell]
  set kind [expr {[$cell liberty_cell] eq "NULL" ? "unresolved" : "cell"}]
  puts $result [join [list $kind [get_full_name $instance] [get_property $instance ref_name]] \t]
}
close $result
