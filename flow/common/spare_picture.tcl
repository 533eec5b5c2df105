# Layout picture with the spare clusters

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution $::env(PICTURE_RESOLUTION)

# highlight groups and colours of the grid and block clusters, the names'
# size in pixels and their gap to the middle in um
set spare_picture_groups {grid 1 block 2}
set spare_picture_colours {grid yellow block cyan}
set spare_picture_size 14
set spare_picture_gap 1.5

# The view must be fitted once before an image can be saved offscreen.
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A grid cluster's name is a letter and its column and row (g01, s10, b00).
proc spare_picture_class {cluster} {
    return [expr {[regexp {^[a-z]\d\d$} $cluster] ? "grid" : "block"}]
}

# Spares that an ECO used, read from its record, are drawn in a group of
# their own, with the nets that the ECO routed.
set used {}
if {[info exists ::env(PICTURE_USED)]} {
    set channel [open $::env(PICTURE_USED)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] > 0} {
            lappend used [lindex $line 0]
        }
    }
    close $channel
    set channel [open $::env(PICTURE_NETS)]
    foreach name [split [read $channel] \n] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} {
            gui::highlight_net $name 4
        }
    }
    close $channel
}

# spare cells, by cluster
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_[a-z0-9]+_\d+$} $name -> cluster]} continue
    if {$name in $used} {
        gui::highlight_inst $name 3
    } else {
        gui::highlight_inst $name [dict get $spare_picture_groups [spare_picture_class $cluster]]
    }
    dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
    error "spare picture: $::env(PICTURE_DEF) holds no spare cell"
}

# The names' boxes in um, from the font's size: a character is about 0.7 of
# the size wide and a line 1.2 of it high.
set line [expr {1.2 * $spare_picture_size * $resolution}]
set placed {}
proc spare_picture_clear {x0 y0 x1 y1} {
    foreach box $::placed {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# the middles, each marked by a cross that the names keep clear of
set middles {}
dict for {cluster insts} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $insts] / $dbu}]
    set y [expr {$sum_y / [llength $insts] / $dbu}]
    dict set middles $cluster [list $x $y]
    set colour [dict get $spare_picture_colours [spare_picture_class $cluster]]
    add_label -position [list $x $y] -anchor center -color $colour -size $spare_picture_size +
    set half [expr {$line / 2}]
    lappend placed [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    puts [format "spare picture: cluster %s, %d cells, middle at %.2f %.2f um" $cluster [llength $insts] $x $y]
}

# the names: above the middle, else below it, else a line farther out
dict for {cluster middle} $middles {
    lassign $middle x y
    set colour [dict get $spare_picture_colours [spare_picture_class $cluster]]
    set half [expr {0.35 * $spare_picture_size * $resolution * [string length $cluster]}]
    set bottom ""
    for {set step 0} {$step < 6 && $bottom eq ""} {incr step} {
        foreach candidate [list [expr {$y + $spare_picture_gap + $step * $line}] \
                [expr {$y - $spare_picture_gap - ($step + 1) * $line}]] {
            if {[spare_picture_clear [expr {$x - $half}] $candidate [expr {$x + $half}] [expr {$candidate + $line}]]} {
                set bottom $candidate
                break
            }
        }
    }
    if {$bottom eq ""} {
        set bottom [expr {$y + $spare_picture_gap}]
    }
    lappend placed [list [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + $line}]]
    add_label -position [list $x $bottom] -anchor "bottom center" -color $colour -size $spare_picture_size $cluster
}

source flow/common/picture.tcl
set picture_command [expr {[info exists ::env(PICTURE_COMMAND)] ? $::env(PICTURE_COMMAND) : "make picture-spare"}]
save_picture $::env(PICTURE_FILE) $resolution \
    "flow/common/spare_picture.tcl ($picture_command) from $::env(PICTURE_DEF)"
exit
