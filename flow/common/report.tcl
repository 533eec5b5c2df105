# Stage report

proc report_stage {name} {
    set reports $::env(REPORTS_DIR)
    file mkdir $reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # timing
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
        > $reports/$name.setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 \
        > $reports/$name.hold.rpt
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

    # cells by threshold, taps apart
    set cells 0
    set cell_area 0.0
    set placed_area 0.0
    set vt_count [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set placed_area [expr {$placed_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr vt_count $vt
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $placed_area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}]

    set figures [open $reports/$name.figures w]
    puts $figures [format "wns_ps %.1f" $wns]
    puts $figures [format "tns_ps %.1f" $tns]
    puts $figures [format "hold_ps %.1f" $hold]
    puts $figures [format "utilization_pct %.2f" $utilization]
    puts $figures "cells $cells"
    puts $figures [format "cell_area_um2 %.1f" $cell_area]
    dict for {vt count} $vt_count {
        puts $figures [format "cells_%svt %d %.1f%%" [string tolower $vt] $count [expr {100.0 * $count / $cells}]]
    }
    close $figures
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $name $wns $tns $hold]
    puts [format "%s: %d cells, %.1f um2, utilization %.2f%%, %s" $name $cells $cell_area $utilization \
        [join [lmap {vt count} $vt_count {format "%sVT %.1f%%" $vt [expr {100.0 * $count / $cells}]}] ", "]]
}
