# Hand-off constraints of one level and mode

source flow/$::env(HANDOFF_LEVEL)/config.tcl
if {$::env(HANDOFF_LEVEL) eq "top"} {
    source flow/top/libraries.tcl
} else {
    source flow/common/libraries.tcl
}

# final layout
read_db $::env(RESULTS_DIR)/6_final.odb

# Resolve the mode and the budgets from the mean clock arrival on the built
# tree, so that the written file stands alone.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints as resolved
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT) for $design in mode $mode"
