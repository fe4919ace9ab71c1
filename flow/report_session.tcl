# SESSION
# One corner and one mode per session, as sign-off times them.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set sdc $::env(REPORT_SDC)
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    error "cannot read $file: no such file"
  }
}

# LIBRARIES AND DATABASE
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
array set sram_corner {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
read_db $database
read_spef $spef

# CONSTRAINTS
# The port budgets in the constraints read the registers' clock arrival, so the SPEF is read first.
set ::env(SRR_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Recovery, removal and clock-gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
