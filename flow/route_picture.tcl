# ROUTED LAYOUT PICTURE
# Signal layers and cells, without fill and without the supply straps on the top metals.
read_db $::env(SRR_ROUTED_ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.0 $::env(SRR_PICTURE)
}
gui::show $view false
