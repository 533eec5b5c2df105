# rfc_pair layout picture

source flow/pair/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and the M5 straps, since no signal is routed yet.
# The view must be fitted once before an image can be saved offscreen.
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
source flow/common/picture.tcl
save_picture $::env(PICTURE_FILE) 0.13 \
    "flow/pair/picture.tcl (make picture-pair) from $::env(PICTURE_DEF)"
exit
