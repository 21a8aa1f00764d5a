# Sourced in the offscreen GUI by picture.tcl: cells, the ECO's routed nets and new cells highlighted, other nets
# and fill hidden
lassign $::eco_picture area routed new_cells
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
foreach name $routed {
  select -type Net -name $name -highlight 0
}
foreach name $new_cells {
  select -type Inst -name $name -highlight 1
}
gui::clear_selections
save_image -area $area -width 1000 $::env(ECO_PICTURE_PNG)
