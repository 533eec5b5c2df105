# rfc_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# Rails and M5 straps reach only the rows of the strip and the band, because
# the partitions obstruct M1 to M5. M6 and M7 cross the whole die, and the M8
# and M9 mesh carries the bumps' current. Each rail has an M8 and an M9 strap
# every 6 um, so that every 16 um bump pad covers two or three straps of its
# own rail.
# The platform gives M8 and M9 no resistance, so OpenROAD's own drop analysis
# stops on this grid (PSM-0021) until they get a set_layer_rc. Sign-off's drop
# check takes its own values.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
dict for {layer strap} $straps {
    lassign $strap width spacing pitch offset
    if {$layer eq "M5"} {
        add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    } else {
        add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
            -extend_to_boundary
    }
}

# vias
# pdngen's default cut arrays break the V6 and V8 spacing rules, so those two
# connections get the cut pitches of the closing notes.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M5 straps over the full height, which the top's M6
# straps cross.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# capture macros
# Their supply pins are M4 bars across the whole macro. The strip's M5 straps
# run on over them and take vias down to every bar.
define_pdn_grid -name captures -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid captures -layers {M4 M5}

pdngen

# Stop on a supply that is cut off
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "power grid: parts of $net are cut off"
    }
}
