# Port budgets of one level as its constraints set them

set level $::env(BUDGET_LEVEL)
source flow/$level/config.tcl
if {$level eq "top"} {
    source flow/top/libraries.tcl
} else {
    source flow/common/libraries.tcl
}
set mode $::env(BUDGET_MODE)
set out $::env(BUDGET_OUT)
set sdc constraints/$design.sdc

read_db $::env(BUDGET_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUDGET_SPEF_[string toupper $corner])
}

# Names the objects among a command's arguments
proc object_names {values} {
    lmap value $values {
        if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|LibertyCell|LibertyPort)$} $value -> kind]} {
            expr {$kind eq "Clock" ? [get_name $value] : [get_full_name $value]}
        } else {
            set value
        }
    }
}

# Record each budget command with its line in the constraints. The commands
# are wrapped rather than read back, so that a row gives the value as the
# file computes it, expressions and all.
set records [open $out w]
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_max_delay set_false_path} {
    rename $command ::budget_$command
    proc $command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        set fields [lmap value $args { join [object_names $value] }]
        puts $::records [join [list $line COMMAND {*}$fields] \t]
        ::budget_COMMAND {*}$args
    }]
}

# constraints of the mode after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# clock references
foreach clock {clk ring_clk} {
    set reference [lindex [object_names [at_mean_arrival $clock]] end]
    set means [lmap corner {slow fast} { format %.1f [mean_clock_arrival $clock $corner] }]
    puts $records [join [list 0 reference $clock $reference {*}$means] \t]
    puts "budgets: $clock counts from $reference, mean arrival [join $means { ps at SS and }] ps at FF"
}
close $records
puts "budgets: wrote $out for $design in mode $mode"
