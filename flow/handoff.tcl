# HAND-OFF VIEWS
# One session per corner, since with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(SRR_VIEW_CORNER)
set out $::env(SRR_HANDOFF)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $sram_dir/${sram}_$sram_corner($corner).lib
read_db $::env(SRR_FINAL_ODB)

# PARASITICS
source $platform/setRC.tcl
if {[info exists ::env(SRR_FINAL_SPEF)] && [file exists $::env(SRR_FINAL_SPEF)]} {
  read_spef $::env(SRR_FINAL_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
set mode $::env(SRR_VIEW_MODE)
set ::env(SRR_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SRR_SDC_FILE)
if {$mode eq "shift"} {
  write_sdc $out/srr_rx_shift.sdc
  return
}
set_propagated_clock [all_clocks]
# The SoC drives the clock pins itself, so the view leaves the port's driving cell out of every arc.
set_drive 0 [get_ports {core_clk ring_clk}]

write_timing_model -library_name srr_rx_$stdcell_corner($corner) $out/srr_rx_$stdcell_corner($corner).lib

# LEF, NETLIST AND SDC
# Written once, from the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/srr_rx.lef
  write_verilog $out/srr_rx.v
  write_sdc $out/srr_rx_func.sdc
}
