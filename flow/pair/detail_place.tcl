# rfc_pair detailed placement

source flow/pair/config.tcl
source flow/common/libraries.tcl
source flow/common/save.tcl
source flow/common/report.tcl

read_db $::env(RESULTS_DIR)/global_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# improve
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage placed
save_stage placed
