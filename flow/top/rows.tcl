# Rows of the strip and the band

# The stage report counts the partitions and macros in its utilization, so
# each stage adds the share of the top's own rows that its cells and taps
# fill. Fill and decap cells are left out.
proc report_rows {name} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set rows_used [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
    set dbu [$block getDbUnitsPerMicron]
    set figures [open $::env(REPORTS_DIR)/$name.figures a]
    puts $figures [format "rows_utilization_pct %.2f" $rows_used]
    puts $figures "placed_cells $cells"
    puts $figures [format "placed_cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
    close $figures
    puts [format "%s: %d cells and the taps fill %.2f%% of the top's rows" $name $cells $rows_used]
}
