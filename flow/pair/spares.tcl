# rfc_pair spare cells, after the logic's detailed placement

source flow/pair/config.tcl
source flow/pair/spare_plan.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/common/spares.tcl
check_placement -verbose

estimate_parasitics -placement
report_stage spares
save_stage spares
