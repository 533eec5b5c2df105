# rfc_top routed picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells and the top's own routes on M4 to M7, which cross the
# partitions and run along the strip. The supply straps stay hidden.
# The view must be fitted once before an image can be saved offscreen.
gui::fit
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
source flow/common/picture.tcl
save_picture $::env(PICTURE_FILE) 0.25 \
    "flow/top/picture.tcl (make picture-top) from $::env(PICTURE_DEF)"
exit
