# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Metal1 rails fed straight from TopMetal1 straps, which are also the block's supply pins. TopMetal2 and
# any ring on it belong to the SoC. The core carries no Metal5 straps: they would run parallel to the
# rails and only take signal tracks.
# The drop is set by the rail length between straps, not by the strap width: at the placement, a
# vectorless estimate gave 1.9% with straps every 75.6 um and 0.7% every 50.4 um.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6 -spacing 23.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, VDD! in the lower third and VDDARRAY! above it, VSS! over the
# full height. Metal5 straps every 12.5 um cross both bands and climb to the TopMetal1 straps.
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0 -spacing 10.5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
