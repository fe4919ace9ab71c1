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
# The extraction rules are nominal. Maximum and minimum RC take their capacitance times 1.12 and 0.88,
# which the SPEF's capacitance unit carries.
array set cap_scale {slow 1.12 typ 1.0 fast 0.88}
set spef $out/srr_rx_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line [format "*C_UNIT %s PF" [expr {[lindex $line 1] * $cap_scale($corner)}]]
  }
  puts $scaled $line
}
close $nominal
close $scaled
file delete $spef.nominal
read_spef $spef

# CONSTRAINTS
set mode $::env(SRR_VIEW_MODE)
set ::env(SRR_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SRR_SDC_FILE)
write_sdc $out/srr_rx_$mode.sdc

# TIMING MODEL
# Functional mode only. The SoC drives the clock pins itself, so the view leaves the port's driving cell
# out of every arc.
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  set_drive 0 [get_ports {core_clk ring_clk}]
  write_timing_model -library_name srr_rx_$stdcell_corner($corner) $out/srr_rx_$stdcell_corner($corner).lib
}

# LEF AND NETLIST
# Written once, from the slow session.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/srr_rx.lef
  write_verilog $out/srr_rx.v
}
