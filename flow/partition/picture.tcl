# Picture of a level from its DEF; PICTURE_LAYERS names the layers shown

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {Metal1 TopMetal1}}]
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width 2400 $::env(IMAGE_FILE)
