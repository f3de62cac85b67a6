gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {$::env(LAYOUT_VIEW) eq "placement"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
} else {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
save_image -resolution 0.4 $::env(LAYOUT_PNG).full.png
exit
