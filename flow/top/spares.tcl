# rfc_top spare cells, after the logic's detailed placement

source flow/top/config.tcl
source flow/top/spare_plan.tcl
source flow/top/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl
source flow/top/rows.tcl

read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/common/spares.tcl
check_placement -verbose

estimate_parasitics -placement
report_stage spares
report_rows spares
save_stage spares
