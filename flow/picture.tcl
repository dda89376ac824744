# Picture of the placed design, drawn by openroad from the DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros without wires; the view only exists inside the hidden window
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(WIDTH) $::env(IMAGE)
}
gui::show $view false
