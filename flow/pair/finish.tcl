# rfc_pair finishing

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Only the plain fillers go in, of each threshold, since the placer matches a
# gap's implant to its neighbours. The decap cells carry M1 shapes that the
# router has not seen, so after routing they could break spacing to its wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 6_final

# extraction
# One set of extraction rules serves every corner of the kit.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# timing by corner
set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $reports/6_final.$corner.hold.rpt
    puts [format "6_final: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.limits.rpt
puts "6_final: wrote $::env(RESULTS_DIR)/6_final.spef"
