# PLACED LAYOUT PICTURE
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 1.0 $::env(SRR_PICTURE)

# LANE GROUPS
# One highlight colour a group, to judge the strip's order from the placed picture.
gui::set_display_controls "Layers/*" visible false
set group 0
while {[select -type Inst -name "u_front.g_group*${group}*u_group*" -highlight $group]} {
  incr group
}
save_image -resolution 1.0 [file rootname $::env(SRR_PICTURE)]_lanes.png
