# rfc_pair ECO picture

source flow/pair/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, and highlight the cells that the ECO added.
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set channel [open $::env(PICTURE_CELLS)]
set added 0
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
        select -type Inst -name [lindex $line 1] -highlight 0
        incr added
    }
}
close $channel
puts "picture: $added added cells highlighted"
source flow/common/picture.tcl
save_picture $::env(PICTURE_FILE) 0.06 \
    "flow/pair/eco_picture.tcl (make picture-pair-eco1) from $::env(PICTURE_DEF)"
exit
