# rfc_pair power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the regfiles' supply bars
# Both regfiles stand flush against the core's east edge, so every bar of
# either one covers the span of the narrower one.
set grid_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bars_west 0.0
set bars_east $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set bars [$iterm getBBox]
        set bars_west [expr {max($bars_west, double([$bars xMin]) / $dbu)}]
        set bars_east [expr {min($bars_east, double([$bars xMax]) / $dbu)}]
    }
}

# rails
# All M5 straps are the partition's supply pins. The top joins them from its
# own M6 straps, so they run the full core height.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# regfile straps
# A bar joins a strap through a single row of V4 cuts, so the cuts limit the
# regfiles' current more than the metal does. Wide straps get five cuts on
# each bar, and the pairs are spread evenly from one end of the bars to the
# other, one M5 track in from each end. A strap's offset is that of its
# centre.
set track [expr {double([[[$block getTech] findLayer M5] getPitch]) / $dbu}]
set regfile_west [expr {$bars_west + $track}]
set regfile_pair [expr {2 * $regfile_strap_width + $strap_spacing}]
set regfile_pitch [expr {($bars_east - $track - $regfile_west - $regfile_pair) / ($regfile_strap_pairs - 1)}]
add_pdn_stripe -grid core -layer M5 -width $regfile_strap_width -spacing $strap_spacing \
    -pitch $regfile_pitch -offset [expr {$regfile_west + $regfile_strap_width / 2 - $grid_west}] \
    -number_of_straps $regfile_strap_pairs
puts [format "power grid: %d regfile strap pairs from %.3f um, %.3f um apart" \
    $regfile_strap_pairs $regfile_west $regfile_pitch]

# logic straps
# They stop half a pitch short of the regfile straps, which keeps the
# coefficient RAM's pin channel nearly free of them.
set logic_first [expr {$grid_west + $strap_pitch / 2.0 - $strap_width / 2}]
set logic_pair [expr {2 * $strap_width + $strap_spacing}]
set logic_pairs [expr {int(floor(($regfile_west - $strap_pitch / 2.0 - $logic_pair - $logic_first) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}] -number_of_straps $logic_pairs
puts [format "power grid: %d logic strap pairs, %.1f um apart" $logic_pairs $strap_pitch]

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# regfiles
# Their supply pins are M4 bars across the whole macro, which take vias up
# to every strap that crosses them.
define_pdn_grid -name regfiles -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
